# ============================================================================
# flat_session.tcl
# Both levels linked flat with their parasitics
# ============================================================================

# Inputs
set mode   $::env(MODE)
set corner $::env(CORNER)
foreach name {TOP_NETLIST TOP_SPEF TOP_SDC SLICE_NETLIST SLICE_SPEF SLICE_SDC MACRO_LIB} {
  if {![file readable $::env($name)]} {
    error "flat session: $name ($::env($name)) cannot be read"
  }
}
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB)] {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)

# A cell that no library holds is linked as an empty box, and an undriven
# net reads as a constant, so paths would vanish without a word. Taps and
# fill have no timing view and may stay.
with_output_to_variable messages {link_design dof_top}
puts $messages
foreach line [split $messages "\n"] {
  if {[regexp {STA-0198\].*: (\S+) is neither} $line -> master]
      && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    error "flat session: $master has no timing view"
  }
  if {[regexp {STA-9702\]} $line]} {
    error "flat session: a net of the netlists has no driver ([string trim $line])"
  }
}

set slices {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "dof_slice"} {
    lappend slices [get_full_name $cell]
  }
}
if {[llength $slices] == 0} {
  error "flat session: no dof_slice instance in $::env(TOP_NETLIST)"
}
set slices [lsort -dictionary $slices]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# A file that names a net or pin the netlist lacks belongs to another
# layout, so any warning while reading it stops the session.
proc read_parasitics {args} {
  with_output_to_variable messages [list read_spef {*}$args]
  if {[string trim $messages] ne ""} {
    puts $messages
    error "flat session: [lindex $args end] does not match the netlist"
  }
}

read_parasitics $::env(TOP_SPEF)
foreach slice $slices {
  read_parasitics -path $slice $::env(SLICE_SPEF)
}

# Port budgets count from the mean register arrival of the built trees.
set ::clock_tree_built 1
if {$mode eq "func" && [info exists ::env(PERIOD)] && $::env(PERIOD) ne ""} {
  set ::PERIOD $::env(PERIOD)
}
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# The SRAMs stand in the slices alone, so the top's constraints do not derate
# their typical-only view. The slice's own lines for them are applied here.
set constraints [open $::env(SLICE_SDC)]
set macro_derates 0
foreach line [split [read $constraints] "\n"] {
  if {[regexp {^set_timing_derate .*get_lib_cells} $line]} {
    eval $line
    incr macro_derates
  }
}
close $constraints
if {$macro_derates == 0} {
  error "flat session: no macro derate in $::env(SLICE_SDC)"
}

# The constraints set port loads after the parasitics were read, which the
# timer takes up only once the top's file is read again.
read_parasitics $::env(TOP_SPEF)

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# A driver without parasitics counts only where its net has a load. Unused
# input ports, SRAM read bits and adder outputs that nothing reads stay bare.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 0} {
    set driver [get_ports -quiet $name]
  }
  if {[llength $driver] != 1} {
    error "flat session: unannotated driver $name not found in the design"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] == 0} {
    continue
  }
  set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  if {$others > 0} {
    lappend bare $name
  }
}
if {![regexp {Found (\d+) partially} $annotation -> partial]} {
  error "flat session: no annotation count in the timer's report"
}

set listing [open $out_dir/unannotated.txt w]
puts $listing [join $bare "\n"]
close $listing
if {[llength $bare] > 0 || $partial > 0} {
  error "flat session: [llength $bare] loaded nets without parasitics and $partial in part\
    (first: [lindex $bare 0]), listed in $out_dir/unannotated.txt"
}
puts "flat session: [llength $slices] slices, every loaded net annotated"

proc level_of {name} {
  foreach slice $::slices {
    if {[string match "$slice/*" $name]} {
      return $slice
    }
  }
  return top
}
