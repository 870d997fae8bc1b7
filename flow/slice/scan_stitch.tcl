# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage 3_1_global

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops by place
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [$inst getName]]
  }
}
set flop_count [llength $flops]
if {$flop_count < 3 * $scan_chains} {
  error "scan stitch: $flop_count scan flops for $scan_chains chains"
}

# Each chain starts and ends at the flop nearest its own scan pins, so the
# scan ports' paths stay short in functional mode as well.
proc pin_location {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc take_nearest {pool_name location} {
  upvar $pool_name pool
  lassign $location pin_x pin_y
  set best_index 0
  set best_distance inf
  set index 0
  foreach flop $pool {
    set distance [expr {abs([lindex $flop 1] - $pin_x) + abs([lindex $flop 2] - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_index $index
    }
    incr index
  }
  set flop [lindex $pool $best_index]
  set pool [lreplace $pool $best_index $best_index]
  return $flop
}

set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend heads [take_nearest flops [pin_location $block "scan_in\[$chain\]"]]
  lappend tails [take_nearest flops [pin_location $block "scan_out\[$chain\]"]]
}
set flop_count [llength $flops]

# The other flops go to the chains in equal shares, in strips from west to
# east. Each chain climbs the west half of its strip and comes down the east
# half, so both its long wires to the head and tail stay near the south edge.
set flops [lsort -integer -index 1 $flops]
set bin_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last  [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set strip [lrange $flops $first $last]
  set split [expr {[llength $strip] / 2}]
  set up    [lrange $strip 0 [expr {$split - 1}]]
  set down  [lrange $strip $split end]

  set order [list [lindex $heads $chain]]
  foreach {half direction} [list $up increasing $down decreasing] {
    set keyed {}
    foreach flop $half {
      lassign $flop inst x y
      set bin [expr {$y / $bin_height}]
      set along [expr {$bin % 2 == 0 ? $x : -$x}]
      lappend keyed [list $bin $along $flop]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -$direction -index 0 $keyed]
    foreach entry $keyed {
      lappend order [lindex $entry 2]
    }
  }
  lappend order [lindex $tails $chain]

  # A chain must not end on a synchronizer's first stage.
  if {[string match $sync_first_stage [lindex $order end 3]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  lappend chains $order
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Scan outputs come tied low from the RTL: the constant and its buffers are
# removed, and a buffer after each chain's last flop drives the port.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc free_output {block name} {
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  set cone  {}
  if {$net ne "NULL"} {
    $bterm disconnect
    set cone [list $net]
  }

  # Remove the constant's cone: cells that now drive nothing, back to the tie.
  while {[llength $cone]} {
    set net  [lindex $cone 0]
    set cone [lrange $cone 1 end]
    if {[has_loads $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set busy 0
      set inputs {}
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$other isOutputSignal] && [has_loads $other_net]} {
          set busy 1
        } elseif {[$other isInputSignal]} {
          lappend inputs $other_net
        }
      }
      if {!$busy} {
        odb::dbInst_destroy $inst
        lappend cone {*}$inputs
      }
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  set net [odb::dbNet_create $block "${name}_chain"]
  $bterm connect $net
  return $net
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set buffer_master [$db findMaster $scan_end_buffer]
set report [open $report_dir/3_2_scan.rpt w]
puts $report [format "%-6s %-12s %-12s %7s %s" Chain In Out Length "Scan out"]
set chain 0
foreach order $chains {
  set in_net  [port_net $block "scan_in\[$chain\]"]
  set out_net [free_output $block "scan_out\[$chain\]"]

  set previous $in_net
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $net
    }
    set previous [$qn getNet]
  }

  set last [lindex $order end 0]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  # Every SDFH stage inverts, since SI is loaded from the previous stage's QN.
  set length [llength $order]
  puts $report [format "%-6d %-12s %-12s %7d %s" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
    $length [expr {$length % 2 ? "inverted" : "true"}]]
  incr chain
}

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

# Each chain is followed from its scan input through SI and QN to its scan
# output, and must hold every scan flop exactly once.
proc next_scan_flop {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

set traced 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net  [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set seen 0
  while {[llength [set next [next_scan_flop $net]]] == 1} {
    incr seen
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  if {[llength $next] > 1} {
    error "scan stitch: chain $chain forks after $seen flops"
  }
  set loads [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
  set ends [lsearch -all -inline -exact $loads scan_out_buffer_$chain]
  if {[llength $ends] != 1 || $seen != [llength [lindex $chains $chain]]} {
    error "scan stitch: chain $chain traced over $seen flops and does not reach scan_out\[$chain\]"
  }
  incr traced $seen
}
if {$traced != $flop_count + 2 * $scan_chains} {
  error "scan stitch: chains hold $traced of [expr {$flop_count + 2 * $scan_chains}] scan flops"
}

# ----------------------------------------------------------------------------
# Chain record
# ----------------------------------------------------------------------------

# One line for each flop in shift order, for the scan flush simulation.
puts $report ""
set chain 0
foreach order $chains {
  set position 0
  foreach flop $order {
    puts $report [format "%d %6d %s" $chain $position [string map {\\ ""} [lindex $flop 3]]]
    incr position
  }
  incr chain
}
close $report

global_connect

save_stage 3_2_scan
