# ============================================================================
# scan_replace.tcl
# Netlist read and swap of flops to scan flops
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_kit
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

# ----------------------------------------------------------------------------
# Swap DFFHQN for SDFH
# ----------------------------------------------------------------------------

# The kit's scan flop has pins that the plain flop lacks, so each flop is
# rebuilt under its own name with its connections carried over. SE goes to
# scan_en now and SI is stitched after the first placement.
set db       [ord::get_db]
set block    [ord::get_db_block]
set scan_en  [[$block findBTerm scan_en] getNet]
set swapped  0
set by_size  [dict create]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp $plain_flop_pattern [$master getName] -> size flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  set name        [$inst getName]
  set nets        [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en

  dict incr by_size [$scan_master getName]
  incr swapped
}

# ----------------------------------------------------------------------------
# Check and save
# ----------------------------------------------------------------------------

# Every register must now be a scan flop. Clock gates and macros are the only
# other sequential cells.
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]
      && ![regexp $scan_flop_pattern [$master getName]]
      && ![string match ICG* [$master getName]]} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
if {[llength $left] > 0 || $swapped == 0} {
  error "scan swap: $swapped flops swapped, [llength $left] registers without scan: [lrange $left 0 9]"
}

set report [open $report_dir/2_1_scan.rpt w]
puts $report "Scan flops after the swap: $swapped"
dict for {master count} $by_size {
  puts $report [format "  %-24s %7d" $master $count]
}
close $report

save_stage 2_1_scan
