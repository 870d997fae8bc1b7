# ============================================================================
# crossings.tcl
# Top wires across a slice, with length and slack
# ============================================================================

source [file join [file dirname [info script]] stages.tcl]

set ::clock_tree_built 1
load_stage_corners 6_final {SS}
set_propagated_clock [all_clocks]
read_spef -corner SS $build_dir/6_final.spef

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Slice outlines
# ----------------------------------------------------------------------------

set outlines [dict create]
foreach name [slices] {
  dict set outlines $name [[$block findInst $name] getBBox]
}

proc overlap {box llx lly urx ury} {
  expr {[$box xMin] < $urx && [$box xMax] > $llx && [$box yMin] < $ury && [$box yMax] > $lly}
}

# ----------------------------------------------------------------------------
# Nets on slice pins
# ----------------------------------------------------------------------------

# A net crosses a slice when the box of its pins overlaps the outline of a
# slice that it does not connect to. The slices own M1 to M6 inside their
# outline, so such a wire runs over the slice in the reserved M6 bands or M7
# with no buffer.
set classes [dict create dispatch {} output {} other {}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set joined {}
  set slice_pins {}
  set llx 1e12
  set lly 1e12
  set urx -1e12
  set ury -1e12
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set llx [expr {min($llx, [$box xMin])}]
    set lly [expr {min($lly, [$box yMin])}]
    set urx [expr {max($urx, [$box xMax])}]
    set ury [expr {max($ury, [$box yMax])}]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend joined [[$iterm getInst] getName]
      lappend slice_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $slice_pins] == 0} {
    continue
  }
  set crossed {}
  dict for {name box} $outlines {
    if {$name ni $joined && [overlap $box $llx $lly $urx $ury]} {
      lappend crossed $name
    }
  }
  if {[llength $crossed] == 0} {
    continue
  }
  set pin [lindex $slice_pins 0]
  set class other
  if {[string match */in_* $pin]} {
    set class dispatch
  } elseif {[string match */out_* $pin]} {
    set class output
  }
  set length 0.0
  if {[$net getWire] ne "NULL"} {
    set length [um [[$net getWire] getLength]]
  }
  set span [expr {[um [expr {$urx - $llx}]] + [um [expr {$ury - $lly}]]}]
  dict lappend classes $class [list [$net getName] $pin $crossed $span $length]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $report_dir/6_final_crossings.rpt w]
puts $report [format "%-10s %6s %10s %10s %10s %12s" Class Nets "Span (um)" "Wire (um)" "Slices" "Setup (ps)"]
dict for {class entries} $classes {
  if {[llength $entries] == 0} {
    puts $report [format "%-10s %6d" $class 0]
    continue
  }
  set span 0.0
  set wire 0.0
  set crossed {}
  set pins {}
  foreach entry $entries {
    lassign $entry net pin slices net_span net_wire
    set span [expr {max($span, $net_span)}]
    set wire [expr {max($wire, $net_wire)}]
    set crossed [lsort -unique [concat $crossed $slices]]
    lappend pins $pin
  }
  set path [lindex [find_timing_paths -through [get_pins $pins] -path_delay max] 0]
  set slack [expr {$path eq "" ? "none" : [format %.1f [expr {[get_property $path slack] * 1.0}]]}]
  puts $report [format "%-10s %6d %10.1f %10.1f %10s %12s" $class [llength $entries] $span $wire [llength $crossed] $slack]
}
puts $report ""
puts $report "Span: longest half perimeter of a crossing net's pins. Wire: longest routed"
puts $report "length. Slices: how many slices the class crosses. Setup: worst SS path through"
puts $report "the class's slice pins, in the top's timing with the slice views."
close $report
puts "crossings: written $report_dir/6_final_crossings.rpt"
