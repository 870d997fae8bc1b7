# ============================================================================
# write_netlist.tcl
# Logical netlist of a layout database
# ============================================================================

set database $::env(DATABASE)
set netlist  $::env(NETLIST)

# ----------------------------------------------------------------------------
# Kit and database
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
read_db $database

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Taps, fill and decaps carry no logic and have no simulation model.
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}

file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
