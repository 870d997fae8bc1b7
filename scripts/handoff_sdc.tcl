# ============================================================================
# handoff_sdc.tcl
# Constraints of one mode, resolved on the routed netlist
# ============================================================================

set design  $::env(DESIGN)
set mode    $::env(MODE)
set corners $::env(CORNERS)
set out     $::env(OUT)
foreach name [concat NETLIST SDC MACRO_LEF SPEF_DIR [lmap corner $corners {string cat LIB_FILES_ $corner}]] {
  foreach file $::env($name) {
    if {![file readable $file]} {
      error "handoff sdc: $name ($file) cannot be read"
    }
  }
}

# ----------------------------------------------------------------------------
# Netlist at every corner
# ----------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival at
# every corner loaded, so all three are loaded and one reference pin serves
# the mode.
define_corners {*}$corners
foreach lef [concat $::env(LEF_FILES) $::env(MACRO_LEF)] {
  read_lef $lef
}
foreach corner $corners {
  foreach lib $::env(LIB_FILES_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(NETLIST)

with_output_to_variable messages [list link_design $design]
foreach line [split $messages "\n"] {
  if {[regexp {STA-0198\].*: (\S+) is neither} $line -> master]
      && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    error "handoff sdc: $master has no timing view"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Sign-off's extraction escapes the brackets of the four scan chain nets,
# which the timer then finds by their pins (STA-3499). Any other message
# means the file belongs to another layout.
foreach corner $corners {
  set spef [file join $::env(SPEF_DIR) $corner.spef]
  with_output_to_variable messages [list read_spef -corner $corner $spef]
  foreach line [split $messages "\n"] {
    if {[string trim $line] eq "" || [regexp {^read \S+ generated-by:} $line]
        || [regexp {STA-3499\].* 4 net\(s\) .*_chain} $line]} {
      continue
    }
    puts $messages
    error "handoff sdc: $spef does not match the netlist"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
if {$mode eq "func"} {
  set ::PERIOD $::env(PERIOD)
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

file mkdir [file dirname $out]
write_sdc -no_timestamp -digits 4 $out.body

# ----------------------------------------------------------------------------
# Checks of the written file
# ----------------------------------------------------------------------------

# The clock must carry the stepping's period, and every port delay but the
# asynchronous reset's must hang on a register, since a budget from the ideal
# clock edge would give the chip the whole clock insertion delay as well.
set source [open $out.body]
set text [read $source]
close $source
file delete $out.body
set expected [expr {$mode eq "func" ? $::env(PERIOD) : [get_property [get_clocks clk] period]}]
if {![regexp {create_clock -name clk -period ([0-9.]+)} $text -> period] || $period != $expected} {
  error "handoff sdc: clk is not written at $expected ps"
}
set port_delays 0
set referenced 0
foreach line [split $text "\n"] {
  if {![regexp {^set_(input|output)_delay } $line] || [string match "*\{rst_n\}*" $line]} {
    continue
  }
  incr port_delays
  if {[string match "* -reference_pin *" $line]} {
    incr referenced
  }
}
if {$port_delays == 0 || $referenced != $port_delays} {
  error "handoff sdc: $referenced of $port_delays port delays name a reference register"
}

# Distance of the reference register from the mean arrival at each corner
if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> reference]} {
  error "handoff sdc: no reference register in the written file"
}
set distances {}
foreach corner $corners {
  with_output_to_variable report [list report_arrival -scene $corner -digits 3 [get_pins $reference]]
  set at [string first "(clk ^) r " $report]
  if {$at < 0 || [scan [string range $report [expr {$at + 10}] end] %f:%f early late] != 2} {
    error "handoff sdc: no clock arrival at $reference at $corner"
  }
  lappend distances [format "%s %+.1f ps" $corner [expr {($early + $late) / 2 - [mean_clock_arrival clk $corner]}]]
}

set header [open $out w]
puts $header "# $design, $::env(STEPPING), mode $mode, clk at $period ps"
puts $header "# Resolved from [file tail $::env(SDC)] on the routed netlist and sign-off's extraction"
puts $header "# at [join $corners {, }]. Port delays count from the register named by -reference_pin,"
puts $header "# whose clock arrives off the mean register arrival by [join $distances {, }]."
puts $header $text
close $header
puts "handoff sdc: $out, clk at $period ps, $port_delays port delays, reference off the mean by [join $distances {, }]"
