# ============================================================================
# write_netlist.tcl
# Logical netlist of a layout database
# ============================================================================

read_db $::env(DATABASE)

# Taps, fill and decaps carry no logic and have no simulation model.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

file mkdir [file dirname $::env(NETLIST)]
write_verilog -remove_cells $physical $::env(NETLIST)
