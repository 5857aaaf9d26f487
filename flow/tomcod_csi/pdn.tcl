# ============================================================================
# pdn.tcl : power grid of tomcod_csi, M1 to M9
# ============================================================================

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Rails on M1 and M2 follow the rows. M5 and M6 carry the stock ASAP7 straps
# at 5.4 um. M7 straps step up to M8 and M9, which carry power alone and form
# the mesh under the chip's bumps (one per rail every 50 um). At a 5.4 um
# pitch every 16 um pad covers two or three straps of its net. M7 takes the
# same pitch so that both rails reach M7 over the 5.5 um accumulator; at
# 10.8 um its ground had to cross over on M6 and dropped twice as much. The
# block's supply pins are its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4  -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.100 -pitch 5.4  -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.100 -pitch 5.4  -offset 2.000 \
  -extend_to_boundary

# Via arrays
# The default arrays break the cut spacing of V6 and V7 (0.045 um) and the
# wiring rules of V8, so the cut pitch is given from M6 up.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grids
# ============================================================================

# Every SRAM has horizontal VDD and VSS stripes on M4 across its full width.
# The macro grid lays M5 straps over each macro at a fifth of the core
# pitch, so that even the 5.5 um accumulator gets five pairs, drops vias
# from them onto the stripes and joins them to the core M6 straps. Macros
# are never turned, so one grid for the R0 and MY copies covers all nine.
# Vias are skipped (PDN-0110) where a strap meets only the end of a stripe
# at the pin edge.
define_pdn_grid -name sram -macro -default -voltage_domains CORE \
  -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
