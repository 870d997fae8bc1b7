# ============================================================================
# synth.tcl
# Synthesis of one level for gatesyn
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs from make
# ----------------------------------------------------------------------------

set design     $::env(DESIGN)
set out_dir    $::env(OUT_DIR)
set rtl_files  $::env(RTL_FILES)
set sdc_file   $::env(SDC_FILE)
set lib_files  $::env(LIB_FILES)
set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}]
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]
set dont_use   $::env(DONT_USE)
set resets     [expr {[info exists ::env(RESET_INPUTS)] ? $::env(RESET_INPUTS) : ""}]
if {[info exists ::env(PERIOD)] && $::env(PERIOD) ne ""} {
  set ::PERIOD $::env(PERIOD)
}

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first file sets the time unit, so standard cells come before macros.
read_liberty -dont_use $dont_use {*}$lib_files
if {[llength $macro_libs]} {
  read_liberty {*}$macro_libs
}

# ----------------------------------------------------------------------------
# Register and polarity rules
# ----------------------------------------------------------------------------

# Every register of the RTL keeps its own flop and polarity, so the rtl check
# of sign-off and the equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[llength $resets]} {
  set_reset_inputs $resets
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set read_options [list -top $design]
foreach module $blackboxes {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/1_synth.stages

# ----------------------------------------------------------------------------
# Netlist and reports
# ----------------------------------------------------------------------------

write_netlist $out_dir/1_synth.v
report_results > $out_dir/1_synth.results.rpt
report_cell_usage > $out_dir/1_synth.cells.rpt
report_estimate > $out_dir/1_synth.estimate.rpt
report_checks -group_path_count 20 > $out_dir/1_synth.timing.rpt
