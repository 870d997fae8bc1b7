# cebu-dof: depth-of-field engine

The depth-of-field (bokeh) engine of a phone camera ISP blurs video by depth.
It builds a summed-area table of each 128-column stripe and forms every output
pixel as the normalized sum of a disc of boxes, dropping bands that are nearer
than the center by more than a threshold. Twelve pipelines, two in each of six
hardened slices (`dof_slice`), share one AXI4-Stream input and output at the
top level (`dof_top`). The design targets ASAP7 at 1.42 GHz (A0), and
1.48 GHz (B0) by timing ECO on the A0 databases.

![Routed top: the six slices light blue, the ingress in the west strip and the egress in the east strip, the channel stages between the slice rows](doc/images/dof_top_route.png)

![Routed slice: pipeline 0 blue, pipeline 1 green, table sets orange, macros dark grey, M6 bands kept for the top yellow](doc/images/dof_slice_route.png)

**Status: the slice is signed off at A0; the top is not.** Both levels are
routed to GDS with 0 router violations, and the RTL is frozen (see the
specification, section RTL freeze). The slice's whole sign-off run gave
SIGNOFF PASS (run R20). The top's whole run (R25, commit d542ad7) gave
SIGNOFF FAIL: 26 checks passed, setup at func SS misses by -22.6 ps on the
input ports (pending), 52 ports met logic without a buffer (now 4, record
R26, pending), and the drop check failed at the slices' lumped supply
current (pending as a fault of the command; the top's own cells drop 0.49%
and 0.72%). The figures of R26 come from the layout of this commit's flow.
There are no B0 ECO scripts yet.

## Targets and results

Each row names the run behind its figure (see Runs, in the runs folder); the
commit of each run is in the runs table. Figures that rest on the SRAM's
typical-only timing view (paths through the macros, power, IR drop) are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate (FIGURE mpix_per_s, 0.704 ns) | at least 681 Mpix/s | 797.3 Mpix/s | R20, bench test=workload |
| Slice whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | R20 |
| Slice setup slack, sign-off, func SS / TT / FF | at least 0 | +23.9 / +76.6 / +98.4 ps | R20 |
| Slice hold slack, sign-off, func SS / TT / FF | at least 0 | +23.1 / +15.9 / +10.1 ps | R20 |
| Slice hold slack, sign-off, shift SS / TT / FF | at least 0 | +1.5 / +7.0 / +7.8 ps | R20 |
| Slice router DRC violations | 0 | 0 | R16, R20 |
| Slice static IR drop (sign-off, 176.2 mW at SS) | at most 1.0% | 0.32% | R20 |
| Slice SLVT share, routed | at most 32% | 11.7% | R16 |
| Slice SRAM clock lead at FF (routed, extracted) | at least 40 ps | 69.6 ps (124.9 ps at SS) | R21 |
| Slice cells after synthesis | at most 156,000 | 45,986 | R20 |
| Slice outline, starting utilization | 58%, about 1.6:1 | 342.414 x 216.0 um, 57.4%, 1.585:1 | R20 |
| Slice die area | | 73,961 um2 | R20 |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 passed; ir, electrical failed; slack open | R25 |
| Top setup / hold slack, sign-off, func SS | at least 0 | -21.9 ps (open) / +21.7 ps | R26, R22 |
| Top hold slack, sign-off, func FF / shift FF | at least 0 | +7.9 / +7.9 ps | R22 |
| Top ports with a buffer (sign-off electrical) | every port | all but scan_out[0] to [3] (open) | R26 |
| Top static IR drop, sign-off, VDD / VSS | at most 1.5% | 2.96% / 1.66% at the slices' lumped current (open, tool) | R25 |
| Top static IR drop at its own cells, VDD / VSS | at most 1.5% | 0.49% / 0.72% | R25, make cell-drop-top |
| Top power, sign-off workload | | 1,067 mW | R25 |
| Top router DRC violations | 0 | 0 | R25, R26 |
| Top setup slack at 704 ps, the flow's own timing, SS | at least 0 | -133.3 ps aimed, -24.0 ps by the tables (open) | R26 |
| Top hold slack at 704 ps, the flow's own timing, FF | at least 0 | +2.5 ps | R26 |
| Top SLVT share, routed | at most 32% | 27.1% | R26 |
| Top die area | | 761.184 x 700.380 um, 533,117 um2 | R19 |
| Flat timing across both levels, func SS setup | at least 0 | -35.8 ps (open, top input ports) | R26 layout, make flat-timing |
| Flat timing, func hold SS / FF | at least 0 | +21.5 / +8.0 ps | R26 layout, make flat-timing |
| Flat timing, shift setup SS, hold SS / FF | at least 0 | +1,471 / +21.5 / +8.0 ps | R26 layout, make flat-timing |
| Clock skew across both levels, registers, SS / FF | | 37.5 / 30.0 ps | R21 |
| Equivalence, last netlists against RTL | proved | proved: slice and top after their timing ECO | R23 |
| CI on a clean checkout | passes, aim 30 minutes | passed in 40 minutes | R23 |

## Open items

The open items stand in signoff/pending with their figures:

- The top's s_axis input-port paths into the ingress skid buffer miss setup
  at func SS by -21.9 ps at sign-off (R26). The top's tree is deep
  (registers at about 726 ps at SS), and the derates on it take about 70 ps
  of the input budget. Three attempts (record R24) missed it; a tree with less
  latency to the slices was not tried.
- The top's four scan outputs are driven straight by the slices' scan_out
  pins, with no buffer at the port (sign-off electrical, R26).
- Sign-off loads each slice's power at single points of its supply straps,
  which reads 2.96% of drop there (R25). This is listed as a fault of the
  command's model; the project's own check on the same run's pin voltages
  (make cell-drop-top) reads 0.49% and 0.72% at the top's own cells.
- The top's whole sign-off has not been run again since the port buffers
  changed (R26 ran its timing, electrical, clock and routing checks).
- Two of the slice's mutants survive (the slice arbiter's last grant, an
  output FIFO entry reset), and three of the top's; each is argued in Runs,
  records R09 and R17.
- There are no B0 ECO scripts yet, and no run at the B0 period past placement.
- CI took 40 minutes against its 30-minute aim (record R23), 34 of them in the
  top's mutation run.

## Using the repository

The test command is `make ci`, which `.ci/run` calls on a clean checkout.

| Target | What it does |
|---|---|
| `make ci` | lock; in one lane the function checks (bench, mutants and coverage at the top, bench and coverage at the slice, four-state reset check); in the other both levels from RTL to routed GDS and views, early sign-off, floorplan, flow-slack and routed-slack checks, flat timing and clock report, equivalence, scan flush, and each own check on a damaged copy |
| `make signoff` | every level from a clean checkout to GDS, each level's whole sign-off run, and every own check; fails unless every level gives SIGNOFF PASS |
| `make bench`, `make bench-p1` | the testbench at 12 pipelines, and at 6 (PIPES_PER_SLICE = 1) |
| `make layout-slice views-slice` | the slice from synthesis through placement, and its views |
| `make final-slice` | the slice through clock tree, routing, timing ECO, fill, GDS and final views |
| `make layout-top` | the top from synthesis through placement (after the slice views exist) |
| `make final-top` | the top through clock tree, routing, timing ECO, fill, GDS and its hand-off views |
| `make flat-timing clock-report` | timing of both levels flat, and insertion delay and skew across them |
| `make equiv-slice equiv-top xcheck scan-flush-slice scan-flush-top` | the project's own checks |
| `make pictures pictures-routed` | the layout pictures in doc/images |

The project needs the installed `signoff` command, which is its sign-off, the
tools named in the tools folder (synthesis, place and route, simulation and
equivalence, with their versions and steps), OpenROAD, KLayout and Verilator.
`build/` may be a link to a folder outside the checkout.

## Documents

- doc/spec.rst: the specification, with its floorplan, clocking, derived sizes and the RTL freeze
- doc/interface.rst: ports, formats, configuration, sender rules and reset
- doc/design_review.rst: the review findings and the test or run covering each
- doc/integration.rst: notes for chip integration
- runs/README.rst: the table of runs and the records of the runs that decided something
- tools/README.rst: the tools, their versions and the step each runs
