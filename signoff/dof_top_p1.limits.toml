# dof_top_p1: the specification's limits for the top level of the one-pipeline derivative

kind = "block"
kit = "asap7"
cells = 44000                           # twice the planned 22,000

[limits]
ir_drop_pct = 1.5                       # the top's share of the 2.5% static drop

[routing]
top_layer = "M7"

[power]
corner = "SS"                           # targets hold at SS, 0.63 V, 100 C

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

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 50]

[[goal]]
figure = "bench_mpix_per_s"             # sustained workload, six pipelines at 25 cycles per pixel at 1.42 GHz
min = 340
