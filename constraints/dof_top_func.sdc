# ============================================================================
# dof_top_func.sdc
# Engine top constraints, functional mode
# ============================================================================

# Times in ps and loads in fF, as in the kit's Liberty. The B0 runs set PERIOD
# to 675 before reading this file.
if {![info exists ::PERIOD]} {
  set ::PERIOD 704
}
set period $::PERIOD

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: no shift
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test mode off, so the reset acts
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Stream and scan ports
# ----------------------------------------------------------------------------

# The stripe fetch leaves 40% of the period on inputs and the blend stage,
# which sits farther away, 50% on outputs.
set input_budget  [expr {0.40 * $period}]
set output_budget [expr {0.50 * $period}]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "rst_n"} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max $input_budget $inputs
set_input_delay  {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# ----------------------------------------------------------------------------
# Reset input
# ----------------------------------------------------------------------------

set_input_delay 0 -clock clk [get_ports rst_n]

# rst_n is asynchronous to clk and enters only the two-flop synchronizer.
# Its wire to the first stage is bounded by one period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
# The synchronizer resolves any arrival time, so hold is not checked on rst_n.
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Scan ports in functional mode
# ----------------------------------------------------------------------------

# With scan_en held low, scan_in reaches only the deselected scan inputs of the
# flops, which the equivalence check with scan_en at 0 proves, and scan_out is
# defined only in shift mode. Both are timed in the shift mode. Slices in the
# upper rows have their scan pins 240 to 470 um from the die's south edge, over
# slices where no buffer can stand, so no functional budget can hold there.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
