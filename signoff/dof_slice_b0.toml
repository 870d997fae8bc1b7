# ============================================================================
# dof_slice_b0.toml
# Sign-off configuration of the slice's B0 timing ECO
# ============================================================================

include = "signoff/dof_slice.limits.toml"
design  = "designs/dof_slice.json"
name    = "dof_slice_b0"
patience = 3

[files]
synth = "build/dof_slice/1_synth.v"
def   = "build/dof_slice_b0/round1/round.def"
gds   = "build/dof_slice_b0/round1/round.gds"

[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# B0 runs the core clock at 1.48 GHz. The functional constraints take the
# period from PERIOD, and this entry holds them to it.
[[timing.clock]]
name      = "clk"
modes     = ["func"]
period_ns = 0.675

# The bench clocks every run at the first clock's A0 period, so the power
# workload is given B0's period, which its first +period_ns takes over the one
# added after it.
[power]
workload = "test=workload +period_ns=0.675"

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

# The slice keeps A0's shares: an input keeps 30% of the period inside and an
# output 25%, so at 675 ps the top owns 472.5 ps before an input and
# 506.3 ps after an output, more than the 270 ps and 338 ps that the chip's
# own ports are given. An input changes no earlier than 5% of the period after
# the mean register arrival (33.75 ps).
[[timing.port]]
name       = "*"
input_pct  = [5, 70]
output_pct = [0, 75]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dof_slice_func.sdc"]
vars = { PERIOD = "675" }

[[mode]]
name = "shift"
sdc  = ["constraints/dof_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after placement"

# ----------------------------------------------------------------------------
# Frozen A0 layout
# ----------------------------------------------------------------------------

# Threshold swaps keep every cell in its site, so the fill of round 1 stands
# where A0's does and no cell is excepted. A round that adds or resizes cells
# lays its fill again, and then lists FILLER_* under except with that reason.
[frozen]
start  = "build/dof_slice/6_final.def"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline", "placement"]
