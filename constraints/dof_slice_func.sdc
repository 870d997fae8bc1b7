# ============================================================================
# dof_slice_func.sdc
# Slice constraints, functional mode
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

# The SAT bank macro has a typical view only, so its arcs take 10% either
# way in place of 5%, and its setup and hold checks both grow by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x128]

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
# Dispatch, output, reset and scan ports
# ----------------------------------------------------------------------------

# Every slice port meets a register within 20 um of its pin. Inside, a scan
# flop's clock-to-QN (80 ps at SS), a port buffer (45 ps) and the uncertainty
# take about 145 ps, so the slice keeps 25% of the period on each side (169 ps
# at B0) and the top owns the other 75% on its wires.
set slice_share 0.25
set outside_delay [expr {(1.0 - $slice_share) * $period}]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max $outside_delay $inputs
set_input_delay  {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $outside_delay $outputs
set_output_delay {*}$outside -min 0 $outputs
