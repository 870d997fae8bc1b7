# ============================================================================
# dof_slice_p1.toml
# Sign-off configuration of the derivative's slice
# ============================================================================

include = "signoff/dof_slice_p1.limits.toml"
design  = "designs/dof_slice_p1.json"
patience = 3

[files]
synth = "build/dof_slice_p1/1_synth.v"
def   = "build/dof_slice_p1/6_final.def"
gds   = "build/dof_slice_p1/6_final.gds"

[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

# Every slice port is registered within its edge. An input keeps 30% of the
# period inside and an output 25%, and the top owns the rest on its wires.
# An input changes no earlier than 5% of the A0 period after the mean
# register arrival, the clock-to-Q and wire of the top's channel register on
# a balanced tree; the top's timing of the slice's view holds it to that.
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

[[mode]]
name = "shift"
sdc  = ["constraints/dof_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Pipeline select at one pipeline a slice
# ----------------------------------------------------------------------------

# PIPE_BITS stays one bit wide at one pipeline a slice, so the port keeps
# its width. Its register has no reader and is removed by synthesis.
[[allow]]
what   = "unread_input"
names  = ["in_pipe"]
reason = "with one pipeline a slice every data beat goes to pipeline 0, so the pipeline select is not decoded"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after placement"
