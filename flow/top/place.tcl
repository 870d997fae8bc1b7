# ============================================================================
# place.tcl
# Top level placement, scan chains and placed timing
# ============================================================================

source [file dirname [info script]]/settings.tcl
source $flow_dir/scan.tcl
set_thread_count $threads

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(SLICE_LEF)

foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $::env(SLICE_LIB)

read_db $build_dir/2_floorplan.odb

read_sdc $::env(TOP_SDC)
run_hook top_constraints

# Wires of consequence at the top cross the slices on M6 and M7, so the
# placement estimate takes M6 for every signal wire. The platform's average
# wire, three times as resistive, buffers these crossings over and over, and
# legalization then drags the buffers off the slices.
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer M6
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set halo   [ord::microns_to_dbu $macro_halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    regexp {u_slice(\d+)} [$inst getName] -> index
    set slice_box($index) [$inst getBBox]
  }
}

# Strips run beside the slice columns, and a row's band is centred on the
# central band of its slices. The middle and centre spans are open only
# within a channel band.
set reach [ord::microns_to_dbu $stage_reach]
set strip_x(west)   [list [$core xMin] [expr {[$slice_box(0) xMin] - $halo}]]
set strip_x(east)   [list [expr {[$slice_box(1) xMax] + $halo}] [$core xMax]]
set strip_x(centre) [list [expr {[$slice_box(0) xMax] + $halo - $reach}] [expr {[$slice_box(1) xMin] - $halo + $reach}]]
foreach {column index} {west_middle 0 east_middle 1} {
  set middle [expr {([$slice_box($index) xMin] + [$slice_box($index) xMax]) / 2}]
  set strip_x($column) [list [expr {$middle - $reach}] [expr {$middle + $reach}]]
}

proc row_band {row height} {
  global slice_box slice_columns
  set box    $slice_box([expr {$row * $slice_columns}])
  set center [expr {([$box yMin] + [$box yMax]) / 2}]
  set half   [ord::microns_to_dbu [expr {$height / 2}]]
  return [list [expr {$center - $half}] [expr {$center + $half}]]
}

# A region holds the cells whose names match, which synthesis keeps for
# registers alone, and then every unnamed gate whose outputs reach nothing but
# cells of the region, so that its decision logic comes along. Cells already
# held by an earlier region stay there.
proc hold_in_region {name x_span y_span patterns} {
  set block   [ord::get_db_block]
  set members {}
  foreach cell [$block getInsts] {
    if {[$cell getGroup] ne "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[regexp $pattern [$cell getName]]} {
        lappend members $cell
        set held($cell) 1
        break
      }
    }
  }
  if {[llength $members] == 0} {
    error "region $name: no cell matches $patterns"
  }

  set queue $members
  while {[llength $queue] > 0} {
    set queue [lassign $queue cell]
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      foreach source [$net getITerms] {
        set driver [$source getInst]
        if {![$source isOutputSignal] || [info exists held($driver)]
            || [$driver getGroup] ne "NULL" || [[$driver getMaster] isSequential]} {
          continue
        }
        if {[loads_within $driver held]} {
          set held($driver) 1
          lappend members $driver
          lappend queue $driver
        }
      }
    }
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $x_span x0 x1
  lassign $y_span y0 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach member $members {
    $group addInst $member
  }
  puts "region $name: [llength $members] cells"
}

proc loads_within {cell held_name} {
  upvar 1 $held_name held
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![info exists held([$load getInst])]} {
        return 0
      }
    }
  }
  return 1
}

# Channel c runs below slice row c, between the slices' halos. The south and
# north strips are channels 0 and slice_rows.
proc channel_band {channel} {
  global slice_box slice_columns slice_rows core halo
  if {$channel == 0} {
    set bottom [$core yMin]
  } else {
    set bottom [expr {[$slice_box([expr {($channel - 1) * $slice_columns}]) yMax] + $halo}]
  }
  if {$channel == $slice_rows} {
    set top [$core yMax]
  } else {
    set top [expr {[$slice_box([expr {$channel * $slice_columns}]) yMin] - $halo}]
  }
  return [list $bottom $top]
}

foreach {name column channel patterns} $stage_regions {
  hold_in_region $name $strip_x($column) [channel_band $channel] $patterns
}

foreach {name strip row height patterns} $module_regions {
  hold_in_region $name $strip_x($strip) [row_band $row $height] $patterns
}

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------

global_placement -density $place_density

scan_stitch_chains $pin_layer_v

global_placement -incremental -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# The regions have gathered each block. They go before repair, since a fence
# keeps out every buffer that repair adds for the block's own nets.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# Wires along the channels land on the lower layers, which the M6 estimate
# takes for faster than they are. Slew and setup are repaired once more on a
# trial route before the checkpoint.
global_route -allow_congestion
estimate_parasitics -global_routing
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Top wires cross the slices on M6 and M7 alone, which the average wire of
# the placement estimate misjudges. The reports therefore time a trial global
# route, made after the checkpoint.
global_route -allow_congestion
estimate_parasitics -global_routing

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  > $build_dir/reports/3_place_setup.rpt
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -format end \
  > $build_dir/reports/3_place_endpoints.rpt
report_checks -path_delay min -group_path_count 5 > $build_dir/reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build_dir/reports/3_place_electrical.rpt
report_worst_slack -max
report_tns
report_design_area

set summary [open $build_dir/reports/3_place.rpt w]
puts $summary [format "%-32s %10.1f ps" "Worst setup slack, flow period" [worst_slack -max]]
puts $summary [format "%-32s %10.1f ps" "Total negative slack" [total_negative_slack -max]]

# B0 slack: the same placement under the B0 period
set ::PERIOD $b0_period
read_sdc $::env(TOP_SDC)
run_hook top_constraints
estimate_parasitics -global_routing
puts $summary [format "%-32s %10.1f ps" "Worst setup slack at $b0_period ps" [worst_slack -max]]
puts $summary [format "%-32s %10.1f ps" "Total negative slack at $b0_period ps" [total_negative_slack -max]]
close $summary
