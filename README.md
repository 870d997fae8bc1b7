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

**Status: A0 and B0 are signed off at both levels.** One `make signoff` on an
empty build folder (run R35, commit 975156b, 2 h 38 min) rebuilt both levels
to GDS and gave SIGNOFF PASS for dof_slice and dof_top, with every own check
passing. Its B0 slice run failed on the power workload's clock period; with
that fixed (commit c5d9eb0) the slice's whole B0 run passed (R37) and the
top's whole B0 run gave SIGNOFF PASS as well (R38). Release 1.0 has not been made:
a release run compares its figures with runs/signoff.csv, which these runs
have just written, and `make release` has not been run. The figures below
come from the runs named in each row; their commits are in the runs table.

## Targets and results

Each row names the run behind its figure (see runs/README.rst). Figures that
rest on the SRAM's typical-only timing view (paths through the macros, power,
IR drop) are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Whole sign-off, dof_slice A0 | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | R35 |
| Whole sign-off, dof_top A0 | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (levels included) | R35 |
| Whole sign-off, dof_slice B0 (675 ps) | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | R37 |
| Whole sign-off, dof_top B0 (675 ps) | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed (levels and the 710 Mpix/s goal included) | R38 |
| make signoff, A0 and B0 of both levels | within 6 h | 2 h 38 min for the A0 runs, with the slice built 5 min before; the B0 slice run failed there and was rerun (42 min), and the B0 top ran by hand (2 h 9 min): 4 h 21 min of wall time from the empty build in all. One run in the present order (B0 top after A0 top, then the hand-off) is estimated at about 5 h and has not been made in one piece | R35, R37, R38 |
| Sustained rate (FIGURE mpix_per_s, 704 ps) | at least 681 Mpix/s | 743.6 Mpix/s | R35 |
| B0 sustained rate at 675 ps | at least 710 Mpix/s | 775.5 Mpix/s (743.6 scaled by the periods) | R38 |
| Slice setup / hold, func SS | at least 0 | A0 +23.9 / +23.1 ps; B0 +16.2 / +21.9 ps | R35, R37 |
| Slice setup / hold, func TT | at least 0 | A0 +76.6 / +15.9 ps; B0 +67.9 / +15.9 ps | R35, R37 |
| Slice setup / hold, func FF | at least 0 | A0 +98.4 / +10.1 ps; B0 +89.7 / +10.1 ps | R35, R37 |
| Slice hold, shift SS / TT / FF | at least 0 | +1.5 / +7.0 / +7.8 ps (A0 and B0) | R35, R37 |
| Top setup / hold, func SS | at least 0 | A0 +43.3 / +25.9 ps; B0 +20.6 / +25.9 ps | R35, R38 |
| Top setup / hold, func TT | at least 0 | A0 +137.8 / +15.4 ps; B0 +120.4 / +15.4 ps | R35, R38 |
| Top setup / hold, func FF | at least 0 | A0 +192.3 / +9.9 ps; B0 +174.9 / +9.9 ps | R35, R38 |
| Top setup, shift SS / TT / FF | at least 0 | +1,299.5 / +1,677.6 / +1,892.3 ps (A0 and B0) | R35, R38 |
| Slice setup, shift SS / TT / FF | at least 0 | +1,027.4 / +1,093.8 / +1,131.7 ps (A0 and B0) | R35, R37 |
| Router DRC violations, both levels | 0 | 0 | R35 |
| Slice static IR drop, sign-off | at most 1.0% | A0 0.32% (170.5 mW), B0 0.33% (174.9 mW) | R35, R37 |
| Top static IR drop, sign-off, VDD / VSS | at most 1.5% | A0 0.48% / 0.50% at 1,032 mW with the slices counted; B0 0.49% / 0.52% at 1,059 mW | R35, R38 |
| Top grid drop at the slices, own check, VDD / VSS | at most 1.5%, with the slice's own at most 2.5% | 0.47% / 0.41%; 0.79% / 0.73% with the slice's | R35, make slice-drop-top |
| Flat timing across both levels, func SS setup, hold SS / FF | at least 0 | +17.5 ps; +26.4 / +7.7 ps | R35, make flat-timing |
| Flat timing, shift SS setup | at least 0 | +1,272.8 ps | R35 |
| Slice clock pins' spread, SS / FF | at most 20 ps | 10.4 / 9.6 ps | R36, make clock-report |
| Largest slice register mean against the top's, SS / FF | at most 20 ps | 22.7 ps (missed, pending) / 15.8 ps | R36 |
| Top clock at the slice pins, routed, SS / FF | bound 239 ps at SS | 238.2 to 247.8 / 172.3 to 181.0 ps | R29 (same layout in R35) |
| SLVT share, routed | at most 32% | slice 11.7% (B0 11.5%), top 6.7% | R16, R28, R29 |
| B0 instances touched | at most 5% | slice 4 of 59,182, top 1 of 17,320 | R35 (rounds of R28, R32) |
| Top standard cells, routed | | 17,313 (9,099 from synthesis) | R29 |
| Die area, slice / top | at most 74,000 / 533,200 um2 | 73,961 / 533,117 um2 | R35 |
| Equivalence of the final netlists and both B0 rounds to the RTL | proved | proved | R35 |
| Hand-off views, A0 and B0 of both levels | built | 4 folders of 11 views, with manifests | R40 |
| Bench runs together | under 40 s | 32.5 s at a load of about 11 | R39 |
| CI on a clean checkout | passes, aim 30 minutes | passed in 18 min (.ci/run on a clean clone of commit 6e8af7e, empty HOME); the last landing passed in 21 min | R39 |

## Open items

The open items stand in signoff/pending with their figures, or are listed
here:

- Release 1.0 is not made. `make release` runs every level's whole sign-off
  with the release bars and needs about 5 hours; no run of it has been made.
- clock_offset_ss (pending): u_slice4's registers lie 22.7 ps after the top's
  at SS, against the 20 ps limit, because the top's taps reach 311 ps behind
  the slice pins where the slices' registers reach 325 ps (R36). The trunk's
  farthest pin, at 247.8 ps (SS), is 9 ps over the specification's bound.
- The top's 3,325 hold buffers were not cut further.
- The top's mutant 100 (a kernel word's write enable stuck on, control logic)
  survives the bench; the mutants check passes at 28 of 30 and 19 of 20
  (R39). The top's two earlier survivors and the slice's are proved to change
  no output.
- The six-pipeline bench (make bench-p1) fails test=handover ("TID 1 sent
  twice in a row"), whose vectors assume two pipelines a slice (R39).
- The bench's time was measured at a load of about 11, not at R34's 18.
- make handoff has not run from an empty build folder; it was run on the
  build of R35 to R38 and wrote all four folders (R40).
- An earlier hand-off attempt was discarded. The 20 ps clock limits of R36
  were added after the own checks of R35 ran.

## Using the repository

The test command is `make ci`, which `.ci/run` calls on a clean checkout.

| Target | What it does |
|---|---|
| `make ci` | lock; in one lane the function checks (bench, mutants and coverage at the top, bench and coverage at the slice, four-state reset check); in the other both levels from RTL to routed GDS and views, early sign-off, floorplan, flow-slack and routed-slack checks, flat timing and clock report, equivalence, scan flush, and each own check on a damaged copy |
| `make signoff` | A0 and B0 of every level from a clean checkout to GDS, the four whole sign-off runs side by side where memory allows, every own check and the hand-off views; each step's log and time in build/signoff-steps; fails unless every level gives SIGNOFF PASS |
| `make bench`, `make bench-p1` | the testbench at 12 pipelines, and at 6 (PIPES_PER_SLICE = 1) |
| `make layout-slice views-slice` | the slice from synthesis through placement, and its views |
| `make final-slice` | the slice through clock tree, routing, timing ECO, fill, GDS and final views |
| `make layout-top` | the top from synthesis through placement (after the slice views exist) |
| `make final-top` | the top through clock tree, routing, timing ECO, fill, GDS and its hand-off views |
| `make flat-timing clock-report` | timing of both levels flat, and insertion delay and skew across them |
| `make equiv-slice equiv-top xcheck scan-flush-slice scan-flush-top` | the project's own checks |
| `make pictures pictures-routed` | the layout pictures in doc/images |
| `make b0`, `make signoff-b0` | the B0 rounds of both levels from the A0 databases, with their limit checks and equivalence, and the B0 sign-off runs |
| `make handoff` | the hand-off views of A0 and B0 at both levels in build/handoff/{a0,b0}/{dof_slice,dof_top}: GDS, LEF, Liberty at SS, TT and FF, netlist, sign-off's SPEF per corner, SDC of func and shift with the period resolved, and a manifest each |
| `make release` | every level's whole sign-off run with the release bars, after a run with SIGNOFF_RECORD=--record |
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
