# dof_slice_p1: the specification's limits for the slice of the one-pipeline derivative

kind = "block"
kit = "asap7"
cells = 60000                           # twice the planned 30,000

[limits]
ir_drop_pct = 1.0                       # the slice's share of the 2.5% static drop

[routing]
top_layer = "M6"

[power]
corner = "SS"                           # targets hold at SS, 0.63 V, 100 C
macro_mw.fakeram_256x128 = 2.5

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.704                       # 1.42 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                         # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.020]
