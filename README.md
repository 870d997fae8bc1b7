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

**Status: release 1.0 (tag v1.0, commit 0225040) is the last release. Main's
top, with the clock balance of R43, is signed off at A0 and B0, but not yet in
one make signoff run, so release 1.1 is not made.** On a build folder rebuilt
from empty at commit 6e67520, `make signoff SIGNOFF_RELEASE=--release` (run
R44) gave SIGNOFF PASS with the release bars for dof_slice, dof_top and
dof_slice_b0, with every own check and B0 check passing, in 2 h 46 min. Its
dof_top_b0 run failed sign-off's frozen check on one cell that the B0 round
moves since R43, and its hand-off step did not run. With that cell listed
as an ECO change (commit c4408d1), the B0 top's whole run on the same build
gave no verdict yet: when this was written, every check it had finished had passed (frozen, slack, drc, lvs, power, clocks and 20 more), its drop check then passed too (4,701 s), and its routing check was still running (R45), and make handoff then wrote all four folders of hand-off views from that build.
The figures below come from the runs named in each row, and their commits
are in the runs table.

## Targets and results

Each row names the run behind its figure (see runs/README.rst). Figures that
rest on the SRAM's typical-only timing view (paths through the macros, power,
IR drop) are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Whole sign-off, dof_slice A0, release bars | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (record included) | R44 |
| Whole sign-off, dof_top A0, release bars | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed (levels and record included), top of R43 | R44 |
| Whole sign-off, dof_slice B0 (675 ps), release bars | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed (record included) | R44 |
| Whole sign-off, dof_top B0 (675 ps), release bars | SIGNOFF PASS | no verdict yet (R45): frozen, slack (36 of 36), drc, lvs, power and clocks among the checks passed so far; R44's first run failed frozen | R44, R45 |
| make signoff from an empty build, A0 and B0 of both levels | within 6 h, in one piece | 2 h 46 min (9,940 s), three levels SIGNOFF PASS; the B0 top failed frozen on one moved cell and the hand-off did not run. With the two top runs one after the other, as now planned, the run would take about 4 h 40 min | R44 |
| Sustained rate (FIGURE mpix_per_s, 704 ps) | at least 681 Mpix/s | 743.6 Mpix/s | R44 |
| B0 sustained rate at 675 ps | at least 710 Mpix/s | 775.5 Mpix/s (743.6 scaled by the periods) | R38 |
| Slice setup / hold, func SS | at least 0 | A0 +23.9 / +23.1 ps; B0 +16.2 / +21.9 ps | R44 |
| Slice setup / hold, func TT | at least 0 | A0 +76.6 / +15.9 ps; B0 +67.9 / +15.9 ps | R44 |
| Slice setup / hold, func FF | at least 0 | A0 +98.4 / +10.1 ps; B0 +89.7 / +10.1 ps | R44 |
| Slice hold, shift SS / TT / FF | at least 0 | +1.5 / +7.0 / +7.8 ps (A0 and B0) | R44 |
| Top setup / hold, func SS | at least 0 | A0 +28.2 / +25.9 ps; B0 slack check passed (R45), figures not yet written | R44, R45 |
| Top setup / hold, func TT | at least 0 | A0 +136.7 / +15.4 ps; B0 as func SS | R44, R45 |
| Top setup / hold, func FF | at least 0 | A0 +195.2 / +6.4 ps; B0 as func SS | R44, R45 |
| Top setup, shift SS / TT / FF | at least 0 | A0 +1,320.5 / +1,683.9 / +1,894.3 ps; B0 as func SS | R44, R45 |
| Slice setup, shift SS / TT / FF | at least 0 | +1,027.4 / +1,093.8 / +1,131.7 ps (A0 and B0) | R44 |
| Router DRC violations, both levels | 0 | 0 | R44 |
| Slice static IR drop, sign-off | at most 1.0% | A0 0.32% (170.5 mW), B0 0.33% (174.9 mW) | R44 |
| Top static IR drop, sign-off, VDD / VSS | at most 1.5% | A0 0.48% / 0.50% at 1,032.4 mW with the slices counted; B0 B0 drop check still running (R45) | R44, R45 |
| Top grid drop at the slices, own check, VDD / VSS | at most 1.5%, with the slice's own at most 2.5% | 0.47% / 0.41%; 0.79% / 0.73% with the slice's | R44 |
| Flat timing across both levels, func SS setup, hold SS / FF | at least 0 | A0 +23.4 ps; +26.4 / +10.1 ps. B0 at 675 ps +17.9 ps; +26.4 / +10.1 ps (release 1.0: +17.5 ps; +26.4 / +7.7 ps) | R44 |
| Flat timing, shift SS setup | at least 0 | A0 +1,224.6 ps, B0 +1,224.4 ps (release 1.0 +1,272.8 ps) | R44 |
| Slice clock pins' spread, SS / FF | at most 20 ps | 3.2 / 5.0 ps (release 1.0 10.4 / 9.6 ps) | R44 |
| Largest slice register mean against the top's, SS / FF | at most 20 ps | 6.4 / 10.2 ps (release 1.0 22.7 ps, missed, / 15.8 ps) | R44 |
| Top clock at the slice pins, routed, SS | bound 239 ps | 245.3 to 248.5 ps, missed by 9 ps (release 1.0 238.2 to 247.8 ps) | R44 |
| SLVT share, routed | at most 32% | slice 11.7% (B0 11.5%), top 6.7% | R16, R28, R29 |
| B0 instances touched | at most 5% | slice 4 of 59,182; top 15 of 17,339 (release 1.0: 1 of 17,320) | R44 |
| Top standard cells, routed | | 17,313 at release 1.0 (9,099 from synthesis), 17,332 on main | R29, R43 |
| Die area, slice / top | at most 74,000 / 533,200 um2 | 73,961 / 533,118 um2 | R44 |
| Equivalence of the final netlists and both B0 rounds to the RTL | proved | proved | R44 |
| Hand-off views, A0 and B0 of both levels | built | 4 folders of 11 views, with manifests, of main's top (make handoff HANDOFF_FROM on R44's build, 979 s) | R45 |
| Bench runs together, sign-off's bench check | under 40 s | 35.4 s at a load of about 11 (R42); 40 s and 41 s in the CI run of commit 360b022 | R42 |
| Top mutants caught, all / control logic | at least 85% / 70% | 28 of 30 / 20 of 20; survivors 19 and 25, both proved to change no output | R42 |
| CI on a clean checkout | passes, aim 30 minutes | passed in 17 min 28 s (.ci/run on a clean clone of commit d1d160f, empty HOME) | R46 |

## Open items

The open items are listed here. signoff/pending holds no row on main.

- Release 1.1 is not made: no single make signoff has yet given SIGNOFF PASS
  at all four levels with the hand-off views. In R44 the B0 top failed its
  frozen check on rebuffer2873, which the B0 round moves by 1 um since R43
  and which is now listed as an ECO change. The planning figures now run the
  two top runs one after the other (each held 26 to 27 GB), which makes the
  whole command about 4 h 40 min from an empty build.
- The trunk's farthest slice pin lies at 248.5 ps (SS, flat), about 9 ps
  over the specification's bound of 239 ps (248.0 ps in release 1.0).
- R43 costs the top's own timing against the slice views 15 ps of setup at
  A0 (+28.2 ps) and 3.5 ps of hold at FF (+6.4 ps), on input paths from
  m_axis_tready.
- The top's 3,325 hold buffers were not cut further.
- Sign-off's bench check took 40 s and 41 s in the CI run of 360b022 under
  load, at its 40 s note. make bench, which compiles with -Os, takes about
  54 s.
- make handoff has not run from an empty build folder.
- In R42, the slice's mutation run and gate-level simulation were not
  repeated, and no mutant bench was built at six pipelines.
- The derivative with one pipeline a slice (PART=p1) is built through
  synthesis and floorplan at both levels only. Its placement, routing and
  sign-off configurations do not exist yet, and its top floorplan rests on a
  stand-in slice abstract. See the specification's section on the
  derivative.

## Using the repository

The test command is `make ci`, which `.ci/run` calls on a clean checkout.

| Target | What it does |
|---|---|
| `make ci` | lock; in one lane the function checks (bench, mutants and coverage at the top, bench and coverage at the slice, four-state reset check); in the other both levels from RTL to routed GDS and views, early sign-off, floorplan, flow-slack and routed-slack checks, flat timing and clock report, equivalence, scan flush, and each own check on a damaged copy |
| `make signoff` | A0 and B0 of every level from a clean checkout to GDS, the four whole sign-off runs, every own check, flat timing of both steppings and the hand-off views, each step started when the steps it waits for have passed and its planned peak memory (flow/signoff_steps.tsv) fits; each step's log, time and sampled peak in build/signoff-steps; fails unless every level gives SIGNOFF PASS |
| `make bench`, `make bench-p1` | the testbench at 12 pipelines, and at 6 (PIPES_PER_SLICE = 1) |
| `make PART=p1 ...` | the derivative with one pipeline a slice; synthesis, floorplan and check-floorplan-start so far |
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
| `make power-breakdown` | each whole run's power by cell group, for the integration notes |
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
