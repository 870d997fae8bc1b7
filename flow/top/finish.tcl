# ============================================================================
# finish.tcl
# Top level fill, final database, netlist and parasitics
# ============================================================================

source [file join [file dirname [info script]] stages.tcl]

set ::clock_tree_built 1
load_stage_corners 5_2_eco $repair_corners

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_masters
global_connect
check_placement -verbose

# Every free site must be filled, so no row keeps a gap.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set used_area [expr {$used_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {$used_area < $row_area - 0.01} {
  error "finish: [format %.3f [expr {$row_area - $used_area}]] um2 of rows left empty"
}

# ----------------------------------------------------------------------------
# Database, layout and netlist
# ----------------------------------------------------------------------------

# The layout is written ahead of extraction, which drops the router's patches.
save_stage 6_final 1
write_verilog -remove_cells [concat $fill_masters $tap_master] $build_dir/6_final.v

# The written constraints are those of the A0 period, which sign-off times.
set flow_period $::PERIOD
set ::PERIOD $a0_period
read_constraints
write_sdc $build_dir/6_final.sdc
set ::PERIOD $flow_period
read_constraints

# ----------------------------------------------------------------------------
# Parasitics and final timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/6_final.spef
proc read_parasitics {} {
  foreach corner $::repair_corners {
    read_spef -corner $corner $::build_dir/6_final.spef
  }
}
read_parasitics

clock_report 6_final_clock
stage_summary 6_final

# A0 slack: the same layout under the A0 period, the sign-off clock
# A later set_load is timed wrongly until the parasitics are read again.
set ::PERIOD $a0_period
read_constraints
read_parasitics
set summary [open $report_dir/6_final.rpt a]
puts $summary [format "%-36s %10.1f ps" "Worst setup slack, SS, at $a0_period ps" [worst_slack -max -scene SS]]
puts $summary [format "%-36s %10.1f ps" "Total negative setup slack, SS, at $a0_period ps" [total_negative_slack -max -scene SS]]
puts $summary [format "%-36s %10.1f ps" "Worst hold slack, FF, at $a0_period ps" [worst_slack -min -scene FF]]
close $summary

# The same slack without the layout's timing aim: tables and derates only,
# as sign-off times them. The aim's coupling reads late edges at the ingress
# skid buffer's inputs about 70 ps later than the tables do.
# The views' hook lifts the aim; without it these lines would repeat the
# aimed slack, so they are not written.
if {![info exists ::env(FLOW_HOOKS)] || ![file exists [file join $::env(FLOW_HOOKS) views.tcl]]} {
  error "finish: no hook lifts the timing aim, so the tables' slack cannot be reported"
}
run_hook views
read_parasitics
set summary [open $report_dir/6_final.rpt a]
puts $summary [format "%-36s %10.1f ps" "Worst setup slack, SS, at $a0_period ps, tables" [worst_slack -max -scene SS]]
puts $summary [format "%-36s %10.1f ps" "Worst hold slack, FF, at $a0_period ps, tables" [worst_slack -min -scene FF]]
puts $summary [format "%-36s %10.1f ps" "Worst hold slack, SS, at $a0_period ps, tables" [worst_slack -min -scene SS]]
close $summary
report_checks -path_delay max -scenes SS -group_path_count 5 > $report_dir/6_final_tables_setup.rpt
