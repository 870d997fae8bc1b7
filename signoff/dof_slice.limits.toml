# dof_slice: the specification's limits for the slice partition

kind = "block"
kit = "asap7"
cells = 104000                          # twice the planned 52,000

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
period_ns = 0.704                       # 1.42 GHz, A0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                         # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.020]

[[goal]]
figure = "die_area_um2"                 # outline at RTL freeze: 58% starting utilization, 342.414 x 216.0 um (1.585:1)
max = 74000
