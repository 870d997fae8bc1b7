# ============================================================================
# finish.tcl
# Fill, final database, netlist and parasitics
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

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
set core [$block getCoreArea]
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
write_sdc $build_dir/6_final.sdc

# ----------------------------------------------------------------------------
# Parasitics and final timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef

stage_summary 6_final
