# cebu-dof: depth-of-field engine

The depth-of-field (bokeh) engine of a phone camera ISP blurs video by depth.
It builds a summed-area table of each 128-column stripe and forms every output
pixel as the normalized sum of a disc of boxes, dropping bands that are nearer
than the center by more than a threshold. Twelve pipelines, two in each of six
hardened slices (`dof_slice`), share one AXI4-Stream input and output at the
top level (`dof_top`). The design targets ASAP7 at 1.42 GHz (A0), and
1.48 GHz (B0) by timing ECO on the A0 databases.

![Routed slice: pipeline 0 blue, pipeline 1 green, table sets orange, macros dark grey, M6 bands kept for the top yellow](doc/images/dof_slice_route.png)

**Status: not signed off.** Both levels are placed and meet placed timing at
675 ps. The slice is routed with no router violation, and its whole sign-off
run passed every check but slack (hold on input-port paths, -17 ps at FF) and
electrical (scan_en slew), before it ended without a verdict. The top is not
routed. There are no B0 ECO scripts yet.

## Targets and results

Unless a row names another run, the figures come from the CI run R13 on a
clean checkout of commit 0906db8 (see Runs, in the runs folder). Placement figures use
ideal clocks and estimated parasitics. Figures that rest on the SRAM's
typical-only timing view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate (FIGURE mpix_per_s, 0.704 ns) | at least 681 Mpix/s | 797.3 Mpix/s | R13, bench test=workload |
| Slice placed setup slack at 704 ps (A0), SS, OCV | at least 0 | +31.6 ps | R13 |
| Slice placed setup slack at 675 ps (B0) | at least -34 ps | +11.0 ps | R13 |
| Top placed setup slack at 675 ps (trial global route) | at least -34 ps | +62.6 ps (+46.0 in R10 from the same inputs) | R13 |
| Slice routed setup slack at 704 ps, SS | at least 0 | -21.7 ps (open) | R13 |
| Slice routed hold slack, FF | at least 0 | -23.9 ps (open) | R13 |
| Slice sign-off hold slack, FF / TT / SS | at least 0 | -17.1 / -14.6 / -9.7 ps (open) | R12 |
| Slice router DRC violations | 0 | 0 | R13 |
| Slice static IR drop (VDD, sign-off, 175 mW) | at most 1.0% | 0.44% | R12 |
| Top static IR drop at placement (estimate) | at most 1.5% | 0.43% | R10 |
| Slice cells after synthesis | at most 156,000 | 46,010 | R10 |
| Top cells after synthesis | at most 66,000 | 9,294 | R10 |
| Slice starting utilization and outline | 58%, about 1.6:1 | 57.9%, 342.4 x 216.0 um (1.585) | R10 |
| SLVT share, routed slice | at most 32% | 11.2% | R11 |
| Equivalence, last netlist against RTL | proved | proved: routed slice, placed top | R13 |
| Whole sign-off, both levels | SIGNOFF PASS | not reached | |

## Open items

The open items stand in signoff/pending with their figures:

- The slice's input-port paths miss setup (-21.7 ps at SS) and hold (-23.9 ps
  at FF) after routing. The input budget leaves about 85 ps once OCV is
  applied to 320 ps of clock latency, so a hold buffer there costs setup.
- 52 pins of the slice's scan_en buffer tree exceed the 320 ps slew limit, and
  in_valid has no port buffer.
- The slice's SRAM clock pins are balanced with the registers instead of
  reaching them 40 ps early as planned. Hold into the macros is met by buffers.
- The top is placed but has no clock tree or routing, and no whole sign-off
  run. The B0 ECO scripts, the hand-off views of the top and `make signoff`
  do not exist yet.
- Three mutants survive (a reset value of the accumulator, the sequencer's
  reset, one bubble in the builder). Each is argued unobservable at the ports
  in Runs, record R09.

## Using the repository

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
took about 55 minutes on this machine under load, against an aim of 30, most
of it in the mutation run.

| Target | What it does |
|---|---|
| `make ci` | lock, design, bench and mutants; both levels through placement and the slice through routing and GDS; early sign-off; floorplan, scan, flow-slack and routed-slack checks; equivalence; four-state reset check; scan flush; each own check on a damaged copy |
| `make bench`, `make bench-p1` | the testbench at 12 pipelines, and at 6 (PIPES_PER_SLICE = 1) |
| `make layout-slice views-slice` | the slice from synthesis through placement, and its views |
| `make final-slice` | the slice through clock tree, routing, fill, GDS and final views |
| `make layout-top` | the top from synthesis through placement (after the slice views exist) |
| `make equiv-slice equiv-top xcheck scan-flush-slice scan-flush-top` | the project's own checks |
| `make pictures pictures-routed` | the layout pictures in doc/images |

The project needs the installed `signoff` command, which is its sign-off, the
tools named in the tools folder (synthesis, place and route, simulation and
equivalence, with their versions and steps), OpenROAD, KLayout and Verilator.
`build/` may be a link to a folder outside the checkout.

## Documents

- doc/spec.rst: the specification, with its floorplan, clocking and derived sizes
- doc/interface.rst: ports, formats, configuration, sender rules and reset
- doc/design_review.rst: the review findings and the test or run covering each
- doc/integration.rst: notes for chip integration
- runs/README.rst: the table of runs and the records of the runs that decided something
- tools/README.rst: the tools, their versions and the step each runs
