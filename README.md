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

**Status: release 1.0 is made (tag v1.0, commit 0225040).** At that commit,
`make signoff SIGNOFF_RELEASE=--release` (run R41) ran every level's whole
sign-off with the release bars and gave SIGNOFF PASS for dof_slice and
dof_top at A0 and at B0, each run's figures within 2% of runs/signoff.csv,
with every own check passing and the hand-off views written, in 4 h 36 min (16,590 s).
It ran on the build folder of R35 to R38 on the same machine, whose stages
matched the committed files, so it rebuilt no layout. A run that had started
before it was stopped, after its B0 slice run had been ended by a lack of
memory (see R41).

Since the release, main holds a stronger tables test (R42) and a clock
balance in the ECO stage of the routed top (R43), which brings every slice's
registers within 6.4 ps of the top's at SS. The slice's layout is that of
release 1.0. The top's layout is not: its own checks, flat timing, the B0
round's checks and sign-off's slack check pass on it, but **its whole
sign-off runs at A0 and B0 have not been made, so dof_top on main is not
signed off.** The figures below come from the runs named in each row, and
their commits are in the runs table.

## Targets and results

Each row names the run behind its figure (see runs/README.rst). Figures that
rest on the SRAM's typical-only timing view (paths through the macros, power,
IR drop) are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Whole sign-off, dof_slice A0, release bars | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (record included) | R41 |
| Whole sign-off, dof_top A0, release bars | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed (levels and record included) | R41 |
| Whole sign-off, dof_slice B0 (675 ps), release bars | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed (record included) | R41 |
| Whole sign-off, dof_top B0 (675 ps), release bars | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed (levels, record and the 710 Mpix/s goal included) | R41 |
| make signoff, A0 and B0 of both levels | within 6 h | 4 h 36 min (16,590 s) in one piece with the release bars, on a build whose layouts were up to date (R35 built them from an empty folder in 2 h 38 min) | R41 |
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
| Flat timing across both levels, func SS setup, hold SS / FF | at least 0 | release 1.0 +17.5 ps; +26.4 / +7.7 ps. Main +23.4 ps; +26.4 / +10.1 ps | R35, R43 |
| Flat timing, shift SS setup | at least 0 | release 1.0 +1,272.8 ps, main +1,224.6 ps | R35, R43 |
| Slice clock pins' spread, SS / FF | at most 20 ps | release 1.0 10.4 / 9.6 ps, main 3.2 / 5.0 ps | R36, R43 |
| Largest slice register mean against the top's, SS / FF | at most 20 ps | release 1.0 22.7 ps (missed) / 15.8 ps, main 6.4 / 10.2 ps | R36, R43 |
| Top clock at the slice pins, routed, SS | bound 239 ps | release 1.0 238.2 to 247.8 ps, main 245.3 to 248.5 ps (missed by 9 ps in both) | R29, R43 |
| SLVT share, routed | at most 32% | slice 11.7% (B0 11.5%), top 6.7% | R16, R28, R29 |
| B0 instances touched | at most 5% | slice 4 of 59,182; top 1 of 17,320 at release 1.0, 15 of 17,339 on main | R35, R43 |
| Top standard cells, routed | | 17,313 at release 1.0 (9,099 from synthesis), 17,332 on main | R29, R43 |
| Die area, slice / top | at most 74,000 / 533,200 um2 | 73,961 / 533,117 um2 | R35 |
| Equivalence of the final netlists and both B0 rounds to the RTL | proved | proved | R35 |
| Hand-off views, A0 and B0 of both levels | built | 4 folders of 11 views, with manifests, at release 1.0 | R40, R41 |
| Bench runs together, sign-off's bench check | under 40 s | 35.4 s at a load of about 11 (R42); 40 s and 41 s in the CI run of commit 360b022 | R42 |
| Top mutants caught, all / control logic | at least 85% / 70% | 28 of 30 / 20 of 20; survivors 19 and 25, both proved to change no output | R42 |
| CI on a clean checkout | passes, aim 30 minutes | passed in 21 min 18 s (.ci/run on a clean clone of commit 360b022, empty HOME) | R43 |

## Open items

The open items are listed here. signoff/pending holds no row on main.

- dof_top on main is not signed off. The clock balance of R43 changed its
  A0 layout and its B0 round, and their whole sign-off runs, flat B0 timing
  and hand-off views have not been made. Release 1.0 holds the signed-off
  top, whose slice offset of 22.7 ps at SS missed the project's 20 ps limit
  (clock_offset_ss, then on the pending list).
- The trunk's farthest slice pin lies at 248.0 ps in release 1.0 and at
  248.5 ps on main (SS, flat), about 9 ps over the specification's bound of
  239 ps.
- R43 costs the top's own timing against the slice views 15 ps of setup at
  A0 (+28.2 ps) and 3.5 ps of hold at FF (+6.4 ps), on input paths from
  m_axis_tready, and 1.6 ps of setup at B0 (+19.0 ps).
- The top's 3,325 hold buffers were not cut further.
- Sign-off's bench check took 40 s and 41 s in the CI run of 360b022 under
  load, at its 40 s note. make bench, which compiles with -Os, takes about
  54 s.
- make signoff has not run from an empty build folder since R35, and make
  handoff not at all from one.
- In R42, the slice's mutation run and gate-level simulation were not
  repeated, and no mutant bench was built at six pipelines.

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
