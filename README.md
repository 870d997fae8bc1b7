# cebu-dof: depth-of-field engine

The depth-of-field (bokeh) engine of a phone camera ISP blurs video by depth.
It builds a summed-area table of each 128-column stripe and forms every output
pixel as the normalized sum of a disc of boxes, dropping bands that are nearer
than the centre by more than a threshold. Twelve pipelines, two in each of six
hardened slices (`dof_slice`), share one AXI4-Stream input and output at the
top level (`dof_top`). The design targets ASAP7 at 1.42 GHz (A0), and
1.48 GHz (B0) by timing ECO on the A0 databases.

![Placed slice: pipeline 0 blue, pipeline 1 green, table sets orange, macros grey, M6 bands kept for the top yellow](doc/images/dof_slice_place.png)

**Status: not signed off.** Both levels are placed. Neither level is routed
yet, and no whole sign-off run has been made. See "Open items" below.

## Targets and results

The figures below come from commit `FIGURES_COMMIT`. Each names the run that
made it (runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate (FIGURE mpix_per_s, 0.704 ns) | at least 681 Mpix/s | 797.3 Mpix/s | bench test=workload, sign-off bench group |
| Slice placed setup slack at 675 ps (B0), SS, OCV | at least -34 ps | +8.2 ps | R03 |
| Slice placed setup slack at 704 ps (A0) | at least 0 | +29.7 ps | R03 |
| Top placed setup slack at 675 ps | at least -34 ps | -532 ps (open) | R04 |
| Slice cells after synthesis | 104,000 x 1.5 | 46,010 | R01 |
| Top cells after synthesis | 44,000 x 1.5 | 8,087 | R01 |
| Slice starting utilization, outline | 58%, about 1.6:1 | 57.4%, 342.4 x 216.0 um (1.585) | R02 |
| SLVT share, slice (placed) | at most 32% | 12.6% | R03 |
| Static IR drop, slice (placement estimate) | at most 1.0% | 0.91% (estimate) | R03 |
| Static IR drop, top (placement estimate) | at most 1.5% | 0.48% (estimate) | R04 |
| Routing, DRC, LVS, sign-off timing | SIGNOFF PASS | not run yet | |

Figures at placement use ideal clocks and estimated parasitics. Figures that
rest on the SRAM's typical-only timing view are estimates.

## Open items

The open items are listed in signoff/pending with their figures. In short:

- The top misses placed timing at 675 ps by 532 ps, on the reset fan-out from
  the west strip to the egress and on wires that cross a whole slice in one
  cycle. The RTL needs relay registers in the centre channel and a local reset
  stage in the egress.
- Clock trees, routing, GDS, hand-off views and whole sign-off runs have not
  been made at either level. The B0 ECO scripts do not exist yet.

## Using the repository

The test command is `make ci`, which `.ci/run` calls on a clean checkout.

| Target | What it does |
|---|---|
| `make ci` | lock, design, bench and mutants; both layouts through placement; early sign-off; floorplan, scan and flow-slack checks |
| `make bench`, `make bench-p1` | the testbench at 12 pipelines, and at 6 (PIPES_PER_SLICE = 1) |
| `make layout-slice views-slice` | the slice from synthesis through placement, and its abstract and timing views |
| `make layout-top` | the top from synthesis through placement (after the slice views exist) |
| `make check-floorplan` | placed layouts against the floorplan and scan plan |
| `make pictures` | the layout pictures in doc/images |

The project needs the installed `signoff` command (its sign-off), the tools
listed in tools/README.rst (synthesis, place and route, simulation,
equivalence), OpenROAD, KLayout and Verilator. `build/` may be a link to a
folder outside the checkout.

## Documents

- doc/spec.rst: the specification, with its floorplan, clocking and derived sizes
- doc/interface.rst: ports, formats, configuration, sender rules and reset
- doc/design_review.rst: the review findings and the test or run covering each
- doc/integration.rst: notes for chip integration
- runs/README.rst: the table of runs and the records of the runs that decided something
