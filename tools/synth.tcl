# ============================================================================
# synth.tcl : gatesyn synthesis of one level to ASAP7 gates
# ============================================================================
source $::env(SETUP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# ============================================================================
# Libraries
# ============================================================================
# Cell libraries come first, since the first file sets the time unit (ps).
# LVT leads so that flops and clock cells default to the base threshold.
read_liberty {*}$::setup(libs,slow)
read_liberty {*}$::setup(macro_libs)
set_dont_use [concat $::setup(dont_use) $::setup(dont_use,synthesis)]
set_tie_cells -high $::setup(tie_high) -low $::setup(tie_low)

read_lef $::setup(tech_lef)
read_lef {*}$::setup(cell_lefs) {*}$::setup(macro_lefs)
flow_source $::setup(layer_rc)

# ============================================================================
# Design
# ============================================================================
set parameters {}
foreach assignment $::env(SYNTH_PARAMS) {
  lappend parameters -parameter $assignment
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_FILES)

# Registers pair by name with the RTL for the sign-off proofs, and keep the
# polarity of their source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ============================================================================
# Synthesis
# ============================================================================
synthesize -stages $out/1_stages

# ============================================================================
# Results
# ============================================================================
write_netlist $out/1_synth.v
write_register_record $out/1_synth.registers.tsv
report_results                 > $out/1_synth.results.rpt
report_cell_usage -flat        > $out/1_synth.cells.rpt
report_checks -path_count 20   > $out/1_synth.timing.rpt
report_estimate -path_count 4  > $out/1_synth.estimate.rpt
report_self_check              > $out/1_synth.proof.rpt
