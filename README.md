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

**Status: release 1.1 at commit 378cc10.** On a clean clone of that commit,
with build/ linked to an empty folder, one `make signoff SIGNOFF_RELEASE=--release`
(R48) built A0 and B0 of both levels, gave SIGNOFF PASS with the release bars
at dof_slice, dof_top, dof_slice_b0 and dof_top_b0, passed every own, B0 and
drop check, and wrote the hand-off views, in 5 h 11 min. The
derivative with one pipeline a slice (PART=p1) is routed clean to GDS at both
levels. Its slice gave SIGNOFF PASS, and its top's whole run has no verdict
yet (see the derivative's table). Commits after 378cc10 change only the derivative's settings, checks,
CI and documents, and a rebuild of the main part at commit 31e8a37 gave the
same synthesis netlists, routed DEF, final netlists and GDS geometry at both
levels (R51). The figures below come from the runs named in each row, and
their commits are in the runs table.

## Targets and results

Each row names the run behind its figure (see runs/README.rst). Figures that
rest on the SRAM's typical-only timing view (paths through the macros, power,
IR drop) are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Whole sign-off, dof_slice A0, release bars | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (record included) | R48 |
| Whole sign-off, dof_top A0, release bars | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed (levels and record included), top of R43 | R48 |
| Whole sign-off, dof_slice B0 (675 ps), release bars | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed (record included) | R48 |
| Whole sign-off, dof_top B0 (675 ps), release bars | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed (frozen and record included) | R48 |
| make signoff from an empty build, A0 and B0 of both levels | within 6 h, in one piece | 5 h 11 min (18,670 s), four levels SIGNOFF PASS, every own check passed, hand-off views written; the derivative's runs and one CI run ran beside it | R48 |
| Sustained rate (FIGURE mpix_per_s, 704 ps) | at least 681 Mpix/s | 743.6 Mpix/s | R48 |
| B0 sustained rate at 675 ps | at least 710 Mpix/s | 775.5 Mpix/s (743.6 scaled by the periods) | R38 |
| Slice setup / hold, func SS | at least 0 | A0 +23.9 / +23.1 ps; B0 +16.2 / +21.9 ps | R48 |
| Slice setup / hold, func TT | at least 0 | A0 +76.6 / +15.9 ps; B0 +67.9 / +15.9 ps | R48 |
| Slice setup / hold, func FF | at least 0 | A0 +98.4 / +10.1 ps; B0 +89.7 / +10.1 ps | R48 |
| Slice hold, shift SS / TT / FF | at least 0 | +1.5 / +7.0 / +7.8 ps (A0 and B0) | R48 |
| Top setup / hold, func SS | at least 0 | A0 +28.2 / +25.9 ps; B0 +19.0 / +25.9 ps | R48 |
| Top setup / hold, func TT | at least 0 | A0 +136.7 / +15.4 ps; B0 +125.1 / +15.4 ps | R48 |
| Top setup / hold, func FF | at least 0 | A0 +195.2 / +6.4 ps; B0 +179.0 / +6.4 ps | R48 |
| Top setup, shift SS / TT / FF | at least 0 | A0 +1,320.5 / +1,683.9 / +1,894.3 ps; B0 the same | R48 |
| Slice setup, shift SS / TT / FF | at least 0 | +1,027.4 / +1,093.8 / +1,131.7 ps (A0 and B0) | R48 |
| Router DRC violations, both levels | 0 | 0 | R48 |
| Slice static IR drop, sign-off | at most 1.0% | A0 0.32% (170.5 mW), B0 0.33% (174.9 mW) | R48 |
| Top static IR drop, sign-off, VDD / VSS | at most 1.5% | A0 0.48% / 0.50% at 1,032.4 mW with the slices counted; B0 0.49% / 0.52% at 1,059.3 mW | R48 |
| Top grid drop at the slices, own check, VDD / VSS | at most 1.5%, with the slice's own at most 2.5% | 0.47% / 0.41%; 0.79% / 0.73% with the slice's | R48 |
| Flat timing across both levels, func SS setup, hold SS / FF | at least 0 | A0 +23.4 ps; +26.4 / +10.1 ps. B0 at 675 ps +17.9 ps; +26.4 / +10.1 ps (release 1.0: +17.5 ps; +26.4 / +7.7 ps) | R48 |
| Flat timing, shift SS setup | at least 0 | A0 +1,224.6 ps, B0 +1,224.4 ps (release 1.0 +1,272.8 ps) | R48 |
| Slice clock pins' spread, SS / FF | at most 20 ps | 3.2 / 5.0 ps (release 1.0 10.4 / 9.6 ps) | R48 |
| Largest slice register mean against the top's, SS / FF | at most 20 ps | 6.4 / 10.2 ps (release 1.0 22.7 ps, missed, / 15.8 ps) | R48 |
| Top clock at the slice pins, routed, SS | bound 239 ps | 245.3 to 248.5 ps, missed by 9 ps (release 1.0 238.2 to 247.8 ps) | R48 |
| SLVT share, routed | at most 32% | slice 11.7% (B0 11.5%), top 6.7% | R16, R28, R29 |
| B0 instances touched | at most 5% | slice 4 of 59,182; top 15 of 17,339 (release 1.0: 1 of 17,320) | R48 |
| Top standard cells, routed | | 17,313 at release 1.0 (9,099 from synthesis), 17,332 on main | R29, R43 |
| Die area, slice / top | at most 74,000 / 533,200 um2 | 73,961 / 533,118 um2 | R48 |
| Equivalence of the final netlists and both B0 rounds to the RTL | proved | proved | R48 |
| Hand-off views, A0 and B0 of both levels | built | 4 folders of 11 views, with manifests, written by make signoff from the empty build (1,002 s) | R48 |
| Bench runs together, sign-off's bench check | under 40 s | 35.4 s at a load of about 11 (R42); 40 s and 41 s in the CI run of commit 360b022 | R42 |
| Top mutants caught, all / control logic | at least 85% / 70% | 28 of 30 / 20 of 20; survivors 19 and 25, both proved to change no output | R42 |
| CI on a clean checkout | passes, aim 30 minutes | passed in 35 min 15 s, of which the top's mutation run took 1,807 s (.ci/run on a clean clone of commit 65d4154, empty HOME, nothing beside it); 19 min 56 s at commit 31e8a37 | R52, R51 |

## Derivative (PART=p1)

The derivative for 4K30 has one pipeline in each of six slices, 72 SRAMs, and
is timed at 704 ps only (specification, section Derivative). Its first full
pass gave the following figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells and area at first synthesis, slice / top | | 27,341 cells, 21,520.7 um2 with 12 macros / 8,731 cells, 1,533.1 um2 | R47 |
| Outlines, slice / top die | | 156.168 x 250.560 um (57.8% at the start) / 388.692 x 804.060 um | R47 |
| Router DRC violations, both levels | 0 | 0 (after the slice pins moved to eight M4 tracks apart) | R49 |
| Whole sign-off, dof_slice_p1 | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed, record written | R50 |
| Whole sign-off, dof_top_p1 | SIGNOFF PASS | no verdict: two whole runs were ended by a memory guard beside the release's top runs; every check that the second finished passed (22 checks, slack 36 of 36, lvs, grid, power, electrical, gatesim, bench and coverage among them), and drc, routing, ir, clocks, sdc, exceptions, constrained, mutants, levels and record did not run to their end | R50 |
| Slice setup / hold, func SS / TT / FF | at least 0 | +27.0 / +19.8, +78.8 / +15.7, +103.6 / +10.0 ps | R50 |
| Slice setup / hold, shift SS / TT / FF | at least 0 | +968.8 / +0.7, +1,056.1 / +1.4, +1,106.0 / +3.8 ps | R50 |
| Top setup / hold, func SS / TT / FF | at least 0 | slack check passed (36 of 36 items, both modes, three corners); its figures were not written. Flow's timing at 704 ps: setup +20.5 ps (SS), hold +13.0 ps (FF) | R50 |
| Top setup / hold, shift SS / TT / FF | at least 0 | within the same passed slack check | R50 |
| Top setup at 675 ps, flow's timing, SS | reported only | -12.6 ps (TNS -675.7 ps) | R49 |
| Flat timing, func SS setup, hold SS / FF | at least 0 | -13.7 ps; +25.9 / -0.5 ps (missed on three egress output paths of the top) | R49 |
| Flat timing, shift SS setup, hold SS / FF | at least 0 | +1,282.7 ps; +25.9 / -0.5 ps | R49 |
| Slice clock pins, routed, SS / FF | bound about 313 ps at SS | 285.1 to 297.4 ps (12.3 apart) / 201.6 to 209.9 ps (8.4 apart) | R49 |
| Largest slice register mean against the top's, SS / FF | at most 20 ps | 6.9 / 9.8 ps | R49 |
| Static IR drop, slice / top, sign-off | at most 1.0% / 1.5% | 0.31% / not run to its end | R50 |
| Power, slice / top, sign-off | | 87.2 mW / power check passed; about 530.5 mW from its instance table (six slices at 87.18 mW, top cells 7.37 mW) | R50 |
| SLVT share, routed, slice / top | at most 32% | 16.3% / 0.9% | R49 |
| Longest top wire across a slice | one slice | 185 um (dispatch), 165 um (outputs) | R49 |
| Sustained rate at six pipelines | at least 340 Mpix/s | 371.8 Mpix/s | R50 |
| Mutants caught at the derivative top, all / control | at least 85% / 70% | 27 of 30 / 18 of 20 | R50 |

## Open items

The open items are listed here. signoff/pending holds no row on main.

- The trunk's farthest slice pin lies at 248.5 ps (SS, flat), about 9 ps
  over the specification's bound of 239 ps (248.0 ps in release 1.0).
- R43 costs the top's own timing against the slice views 15 ps of setup at
  A0 (+28.2 ps) and 3.5 ps of hold at FF (+6.4 ps), on input paths from
  m_axis_tready.
- The top's 3,325 hold buffers were not cut further.
- CI took 35 min 15 s on this machine at commit 65d4154, over its aim of 30
  minutes, because the top's mutation run took 1,807 s (R52).
- Sign-off's bench check took 40 s and 41 s in the CI run of 360b022 under
  load, at its 40 s note. make bench, which compiles with -Os, takes about
  54 s. The derivative's nine bench runs take 53 s together with make
  bench-p1, and 27.4 s in sign-off's own measure.
- make signoff beside other work: in R48 the derivative's sign-off runs and
  CI ran beside it, under a reserve of 8 GB. Free memory fell to under 1 GB
  once, when CI started beside both top runs, and a guard ended the
  derivative top's first whole run (R50).
- Derivative, first pass (R49, R50): flat timing misses by 13.7 ps of setup
  (func SS) and 0.5 ps of hold (FF) on three paths from the top's egress skid
  registers to m_axis ports, which the top's own timing passes; the cause was
  not found. The derivative's B0 gap at 675 ps is -12.6 ps (reported only).
  The slice's shift hold is +0.7 ps at SS. The top's placed drop estimate
  still loads each slice with the main part's 176 mW. Three survivors of the
  top's mutation run (ingress lowest_free[0], a sequencer fetch match, a
  table gate enable) need better tests, and the testbench is locked.
  The derivative top has no whole sign-off verdict (R50), and its drop at the
  slices has not been run.
- The derivative's outlines (slice 156.168 x 250.560 um, top die 388.692 x
  804.060 um) are not yet in its locked limits.

## Using the repository

The test command is `make ci`, which `.ci/run` calls on a clean checkout.

| Target | What it does |
|---|---|
| `make ci` | lock; in one lane the function checks (bench, mutants and coverage at the top, bench and coverage at the slice, four-state reset check); in the second both levels from RTL to routed GDS and views, early sign-off, floorplan, flow-slack and routed-slack checks, flat timing and clock report, equivalence, scan flush, and each own check on a damaged copy; in the third the derivative's bench and coverage at both levels, its synthesis and the floorplan checks with their damaged inputs |
| `make signoff` | A0 and B0 of every level from a clean checkout to GDS, the four whole sign-off runs, every own check, flat timing of both steppings and the hand-off views, each step started when the steps it waits for have passed and its planned peak memory (flow/signoff_steps.tsv) fits; each step's log, time and sampled peak in build/signoff-steps; fails unless every level gives SIGNOFF PASS |
| `make bench`, `make bench-p1` | the testbench at 12 pipelines, and at 6 (PIPES_PER_SLICE = 1) |
| `make PART=p1 ...` | the derivative with one pipeline a slice: the same layout, sign-off and own-check targets with its levels dof_slice_p1 and dof_top_p1; `make PART=p1 crossings-top` lists the top's wires across slices |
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
