# ============================================================================
# tomcod_csi.period.sdc : the configuration's core period, in ps
# ============================================================================
# Sourced by the mode constraints. Each sign-off configuration sets
# CORE_PERIOD_PS in its own mode tables, and the flow from the configuration
# that the layout is built for. The constraints stop here when it is unset
# or is not a period in ps.
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "CORE_PERIOD_PS is not set: the sign-off configuration's mode tables or the flow set the core period in ps"
}
set core_period $::env(CORE_PERIOD_PS)
if {![string is double -strict $core_period] || $core_period < 500 || $core_period > 2000} {
  error "CORE_PERIOD_PS = '$core_period' is not a core period in ps (500 to 2000)"
}
