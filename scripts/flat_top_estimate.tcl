# ============================================================================
# flat_top_estimate.tcl
# Placed top's stand-in netlist and parasitics
# ============================================================================

set out_dir $::env(OUT_DIR)
file mkdir $out_dir

foreach lib [concat $::env(LIB_FILES) $::env(SLICE_LIB)] {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(TOP_SDC)

# ----------------------------------------------------------------------------
# Stand-in clock tree
# ----------------------------------------------------------------------------

# The placed top has no tree, and one bare clock net to some 1,900 pins
# would swamp every propagated figure. A tree built here, on M5 wires as in
# the slice, stands in until the routed top exists. The database is not
# written back.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M6

clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -max_skew 20 -max_slew 55
detailed_placement

# ----------------------------------------------------------------------------
# Parasitics and netlist
# ----------------------------------------------------------------------------

global_route -allow_congestion
estimate_parasitics -global_routing -spef_file $out_dir/dof_top.spef

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/dof_top.v

report_clock_latency -digits 1
