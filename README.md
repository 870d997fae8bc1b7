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

**Status: the slice is signed off at A0; the top is not yet.** Both levels
are routed to GDS with 0 router violations, and the RTL is frozen (see the
specification, section RTL freeze). The slice's whole sign-off run gave
SIGNOFF PASS (run R20). The top now has a clock trunk of its own (record
R29), and its whole sign-off run on that layout (R30, layout of commit
201e2c8) met every timing, electrical and clock item: setup +43.3 ps and hold
+25.9 ps at func SS, hold +9.9 ps at FF. Its drop check passed too (0.46% and
0.47%). Its verdict was SIGNOFF FAIL, because the pending rows of its slack
and electrical checks were still listed while those checks passed, and
because no slice run has judged the slice's GDS file as make wrote it again
(the same layout, pending). The slack, electrical and drop rows are now
gone. The slice abstract now carries the slice's via landings (R33), which
leaves the top's layout byte for byte the same; no whole run has been made
with it. B0 rounds exist for both levels (R28, R32), and their whole B0
sign-off runs have not been made. The figures below come from
the runs named in each row; the flow of this commit rebuilds the R29 top
layout exactly.

## Targets and results

Each row names the run behind its figure (see Runs, in the runs folder); the
commit of each run is in the runs table. Figures that rest on the SRAM's
typical-only timing view (paths through the macros, power, IR drop) are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate (FIGURE mpix_per_s, 0.704 ns) | at least 681 Mpix/s | 797.3 Mpix/s on the tall-stripe workload; 743.6 Mpix/s on the shorter workload of this commit | R20, R34, bench test=workload |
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
| Top whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 passed; slack and electrical failed only on stale pending rows, levels on the slice's rewritten GDS | R30 |
| Top setup slack, sign-off, func SS / TT / FF | at least 0 | +43.3 / +137.8 / +192.4 ps | R30 |
| Top hold slack, sign-off, func SS / TT / FF | at least 0 | +25.9 / +15.4 / +9.9 ps | R30 |
| Top setup / hold slack, sign-off, shift SS / FF | at least 0 | +1,299.5 / +9.9 ps (hold at FF) | R30 |
| Top ports with a buffer (sign-off electrical) | every port | every port | R30 |
| Top static IR drop, sign-off, VDD / VSS | at most 1.5% | 0.46% / 0.47% (R30, old abstract); 0.41% / 0.49% with the via-landing abstract on the R26 top | R30, R33 |
| Top static IR drop at its own cells, own check, VDD / VSS | at most 1.5% | 0.46% / 0.47% | R30 outputs, make cell-drop-top |
| Top grid drop at the slices, own check, VDD / VSS | at most 1.5% | 0.47% / 0.42%; with the slice's own drop 0.79% / 0.74% (at most 2.5%) | R30 outputs, make slice-drop-top |
| Top router DRC violations | 0 | 0 | R29, R30 |
| Top setup slack, the flow's own timing, SS, 704 / 675 ps | at least 0 | +35.6 / +7.2 ps | R29 |
| Top hold slack, the flow's own timing, FF | at least 0 | +10.1 ps | R29 |
| Top clock at the slice pins, routed, SS / FF | about 250 ps at SS | 238.2 to 247.8 / 172.3 to 181.0 ps | R29 |
| Top register latency, routed, SS / FF | slices' mean | 554.4 / 370.7 ps (311.1 / 193.8 ps after the slice pins) | R29 |
| Top SLVT share, routed | at most 32% | 6.7% | R29 |
| Top standard cells, routed | | 17,313 (9,099 from synthesis) | R29 |
| Top die area | at most 533,200 um2 | 761.184 x 700.380 um, 533,117 um2 | R29 |
| Flat timing across both levels, func SS setup | at least 0 | +17.5 ps | R29 layout, make flat-timing |
| Flat timing, func hold SS / FF | at least 0 | +26.4 / +7.7 ps | R29 layout, make flat-timing |
| Flat timing, shift setup SS, hold SS / FF | at least 0 | +1,272.8 / +26.4 / +7.7 ps | R29 layout, make flat-timing |
| Largest slice register mean against the top's, flat, FF | | 15.8 ps | R29 layout, make clock-report |
| B0 slice at 675 ps, sign-off timing, func SS setup / FF hold | at least 0 | +16.2 / +10.1 ps after round 1 (4 cells touched, SLVT 11.5%) | R27, R28 |
| B0 top at 675 ps, sign-off timing, func SS setup / FF hold | at least 0 | +20.6 / +9.9 ps after round 1 (1 cell touched, SLVT 6.7%) | R31, R32 |
| Equivalence, last netlists against RTL | proved | proved: slice and top after their timing ECO, and both B0 rounds | R23, R28, R32 |
| CI on a clean checkout | passes, aim 30 minutes | passed in 40 minutes (function lane alone 30 minutes in R34) | R23, R34 |
## Open items

The open items stand in signoff/pending with their figures, or are listed
here:

- No whole sign-off run of the top has passed. R30 failed only because the
  rows for its slack and electrical checks were still listed while those
  checks passed. The next whole run, on this commit, with the new slice
  abstract, is the next step.
- B0: both levels have a round, their limit checks and equivalence proofs,
  and sign-off's slack, electrical, clocks and frozen checks at 675 ps
  passed. No whole B0 run was made, the slice's B0 bench still runs at
  704 ps, and make b0 has not run end to end. There is no hand-off build of
  the B0 views, no integration notes for B0 and no release.
- The top's 3,325 hold buffers were not cut further, and the trunk's pin
  spread (9.6 ps at SS) and the taps' offset from the slices' insertion
  (14 ps early at SS after routing) have no limit that fails the flow (design
  review, findings 19 to 22).
- Two of the top's mutants survive: an accumulator bit's reset value, and the
  sequencer's stripe_last reset, whose proof was undecided after 25 minutes
  (record R34). The slice's lost output FIFO entry reset is proved to change
  no output.
- The bench's runs take 42 s against sign-off's 40 s, and CI was not brought
  under its 30-minute aim (record R34). make signoff for A0 and B0 of both
  levels has not been run or timed.
- Nothing was run of the new bench cases in the six-pipeline build
  (make bench-p1).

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
| `make b0`, `make signoff-b0` | the B0 rounds of both levels from the A0 databases, with their limit checks and equivalence, and the B0 sign-off runs |
| `make cell-drop-top slice-drop-top` | the drop at the top's own cells and of the top's grid at each slice, on the top's sign-off outputs |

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
