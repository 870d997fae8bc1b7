===============================================
Depth-of-field engine: integration notes
===============================================

.. sectnum::

The depth-of-field engine (dof_top) is a hard block of the camera ISP in ASAP7.
It holds six placed copies of the slice (dof_slice) and the top logic, on a die of
761.184 x 700.380 um (533,117 um2). Each slice is 342.414 x 216.000 um. Stepping
A0 runs at 1.42 GHz. Stepping B0 runs at 1.48 GHz and is made from the A0
databases by timing ECO, with the same function, floorplan, pins, power grid
and clock tree. The design is described in Depth-of-field engine:
specification, and its ports in Depth-of-field engine: interface. Each measured
figure below names the run that gave it (see Runs).

Clock
=====

The engine has one clock input, clk, in the middle of the south edge. It
generates and divides no clock. The modes and periods are given in the
following table.

===========  =========  =======  ==========  ===========================
Mode         Period     scan_en  scan_mode   Uncertainty, setup and hold
===========  =========  =======  ==========  ===========================
func, A0     704 ps     0        0           20 ps, 8 ps
func, B0     675 ps     0        0           20 ps, 8 ps
shift        5.0 ns     1        1           20 ps, 8 ps
===========  =========  =======  ==========  ===========================

A trunk of buffers carries clk from the pin up the channel between the slice
columns to the six slice clk pins, and taps of the trunk feed the top's
registers. The top's registers are delayed to match the slices' own insertion,
so the engine's registers form one balanced tree behind the clk pin. The
insertion delays of R44, from the clock report of both levels flat on the
flow's extraction, are given in the following table.

===============================================  ==========  ==========  ======
Figure                                           SS          FF          Run
===============================================  ==========  ==========  ======
Clock at the slice clk pins, mean                247.2 ps    178.6 ps    R44
Clock at the slice clk pins, latest              248.5 ps    181.1 ps    R44
Spread over the six slice clk pins               3.2 ps      5.0 ps      R44
Mean register arrival behind a slice clk pin     329.4 ps    205.5 ps    R44
Mean register arrival at the top's registers     571.7 ps    376.3 ps    R44
===============================================  ==========  ==========  ======

The clock skew inside the slice was 17.1 ps at its sign-off run (R20), and
the top's sign-off runs passed all 10 items of their clock check (R44, R45).
Flat, over both levels, the register skew is 29.7 ps (SS) and 28.7 ps (FF),
and the largest slice offset from the top's mean is 6.4 ps (SS) and 10.2 ps
(FF) (R44). The Liberty models of each level give the insertion from clk to the
earliest and the latest register as min_clock_tree_path and
max_clock_tree_path arcs at each corner, and the chip balances its clock
against those.

Reset
=====

rst_n is asynchronous to clk and active low. It must be held low for at least
3 cycles while clk runs, because the first edge may sample it metastable, the
second samples it cleanly and the third covers its skew against clk. The
engine synchronizes rst_n in two flops and stretches the internal reset to 16
cycles after the synchronized rst_n rises. The behavior at the ports, with the
edge at which s_axis_tready rises, is given in Depth-of-field engine:
interface, section Reset. While scan_mode is high the internal reset is held
inactive.

Port timing
===========

The chip's logic may use 40% of the period ahead of the engine's inputs and
50% after its outputs, in both modes. Both budgets count from the mean clock
arrival at the engine's own registers. The budgets in func mode are given in
the following table.

=======================================  ==========  ==========
Budget                                   A0          B0
=======================================  ==========  ==========
Period                                   704 ps      675 ps
Input delay, outside the engine (40%)    282 ps      270 ps
Output delay, outside the engine (50%)   352 ps      338 ps
=======================================  ==========  ==========

In the hand-off SDC each port delay names the register nearest the mean
arrival at all three corners as its reference pin, so the chip's constraints
must count from the same point. s_axis_tready and m_axis_tvalid come straight
from registers, and no ready depends on a valid within the cycle. rst_n has
no budget. Its wire to the synchronizer is bounded by one period, and its hold
is not checked.

The top's sign-off slacks are given in the following table, for A0 at
704 ps from its whole run (R44) and for B0 at 675 ps from its whole run on
round 1 (R45), whose report was not yet written when these notes were
(its slack check passed, 36 of 36 items).

=============  ============  ==========  ============  ==========
Mode, corner   A0 setup      A0 hold     B0 setup      B0 hold
=============  ============  ==========  ============  ==========
func SS        +28.2 ps      +25.9 ps    --            --
func TT        +136.7 ps     +15.4 ps    --            --
func FF        +195.2 ps     +6.4 ps     --            --
shift SS       +1,320.5 ps   +25.9 ps    --            --
=============  ============  ==========  ============  ==========

Pins, layers and keep-outs
==========================

The ports lie on the edges of the following table.

=======  ======================================================================
Edge     Ports
=======  ======================================================================
West     rst_n, s_axis_tvalid, s_axis_tready, s_axis_tdata, s_axis_tuser,
         s_axis_tid, s_axis_tlast
East     m_axis_tvalid, m_axis_tready, m_axis_tdata, m_axis_tid, m_axis_tuser,
         m_axis_tlast
South    clk, scan_en, scan_mode, scan_in[27:0], scan_out[27:0]
=======  ======================================================================

The slices route on M1 to M6 and the top on M1 to M7. Each slice keeps a third
of its M6 tracks for the top, as horizontal bands of about 2.3 um in every
7 um of its height, free of the slice's own wires and straps. The top's
dispatch and output buses cross the slices in these bands, and its M7 straps
land on the slices' M6 straps between them. Over the engine the chip must
route no signal on M1 to M7, even where the abstract shows free tracks,
because the engine was timed and checked without wires above it. M8 and M9
over the engine hold its power grid, which the chip's grid continues, and the
abstract gives their shapes as obstructions.

Power
=====

The engine's grid has M5 and M6 straps in each slice, M7 straps over the
slices and M8 and M9 over the whole die. The chip feeds the M8 and M9 grid from
bumps of 16 um on a 40 um pitch for each rail, with the VDD and VSS bumps offset
by half a pitch. The feed points lie on the M9 straps under each bump.

The static drop limit of 2.5% per rail at SS (15.8 mV at 0.63 V) is split
between the levels, since their drops add. The shares and the measured
figures are given in the following table.

=======================================  ==============  ===============  ======
Figure                                   Share           Measured         Run
=======================================  ==============  ===============  ======
Slice's own drop, VDD                    1.0% (6.3 mV)   0.32% (2.0 mV)   R44
Top, sign-off, VDD and VSS               1.5% (9.5 mV)   0.48%, 0.50%     R44
Top's grid at the slices, VDD and VSS    1.5% (9.5 mV)   0.47%, 0.41%     R44
Both levels at the slices, VDD and VSS   2.5% (15.8 mV)  0.79%, 0.73%     R44
=======================================  ==============  ===============  ======

The figures count from the bump feed points. The drop in the package and in
the chip's grid ahead of the feed points is not part of them.

Each slice draws 170.5 mW on the sign-off workload at A0, which is about
270 mA per rail at 0.63 V, and 174.9 mW at B0. Sign-off's power figure adds
the specification's 2.5 mW for each SRAM to the power that the SRAM's own
model gives, and the drop analysis of both levels used that sum. The
following table gives one slice's power by cell group at SS (run R44, make
power-breakdown). Buffers and inverters include the clock tree.

================================  =======  ===============  ===============
Group                             Cells    A0 (mW)          B0 (mW)
================================  =======  ===============  ===============
SRAMs, from their model           24       94.9             98.7
Buffers and inverters             16,976   8.4              8.7
Registers                         14,069   4.7              4.9
Clock gates                       945      1.3              1.3
Other logic                       27,168   1.2              1.2
Standard cells in all             59,158   15.6             16.2
Added, 2.5 mW for each SRAM       24       60.0             60.0
Slice, sign-off's figure                   170.5            174.9
================================  =======  ===============  ===============

Of the SRAMs' 94.9 mW at A0, 91.7 mW is the model's internal power and
3.1 mW its leakage. The standard cells leak 0.85 mW. Taken alone, without the
model's own power, the specification's 2.5 mW for each SRAM gives 60.0 mW a
slice, and about 75.6 mW with the standard cells. The whole engine reads
1,032.4 mW at A0 and 1,059.3 mW at B0 (R44), each slice counted with its own
run's power. Power and drop rest on the SRAM's typical-only model and are
estimates.

Scan
====

The engine has 28 scan chains, 4 in each slice and 4 in the top, with all
inputs and outputs on the south edge. Slice s carries chains 4s to 4s+3 on
scan_in and scan_out bits 4s to 4s+3, and the top's own chains take bits 24
to 27. Each slice chain held 3,517 to 3,518 flops at the placed slice of R03.
The slice's stitching report and the top's placement log of each build give
the lengths and the polarity of each scan output.

Shift runs at up to 200 MHz with scan_en and scan_mode high, and has its own
SDC. scan_en is also the test enable of every clock gate, so gated flops shift.
scan_mode high holds the internal reset inactive, so rst_n has no effect in
test mode. The scan ports are timed in shift mode only, because scan_out is
defined only while shifting and scan_in has no effect while scan_en is low.

Stripe fetch
============

The ISP's stripe fetch must keep the sender rules of Depth-of-field engine:
interface, section Sender rules and errors. They limit the number of open
stripes, bound how long a stripe may stay open across configuration packets,
and ask for open stripes to be interleaved in short turns. A fetch that breaks
the last rule still gets correct output, but at a lower rate. Sending a whole
line of a stripe in one turn, for example, stalls the input stream on one
pipeline for most of an output row.

Hand-off views
==============

make handoff builds both levels of both steppings and collects their views
into build/handoff/a0 and build/handoff/b0, one folder for each level
(dof_slice and dof_top). Each folder holds the files of the following table
and a manifest (manifest.txt) with each file's size and sha256. The target
fails on a view that is missing or empty, or that lacks the first record of
its format, and then writes no folder.

===========================  ==================================================
File                         Contents
===========================  ==================================================
LEVEL.gds                    layout, the top's with its stepping's slices
                             merged
LEVEL.lef                    abstract
LEVEL_ss.lib, _tt.lib,       timing model at SS (0.63 V, 100 C), TT and FF
_ff.lib
LEVEL.v                      netlist, with scan chains and clock tree
LEVEL_ss.spef, _tt.spef,     sign-off's extraction at each corner
_ff.spef
LEVEL_func.sdc,              constraints of each mode, with the period
LEVEL_shift.sdc              resolved
===========================  ==================================================

Each view is taken from the build files of the following table. A0's come from
build/dof_slice, build/dof_top and build/signoff. B0's come from the rounds in
build/dof_slice_b0/round1 and build/dof_top_b0/round1.

==========  =================================  ==================================
View        A0                                 B0
==========  =================================  ==================================
GDS         6_final.gds of each level          round.gds of each level's round
Abstract    views/LEVEL.lef                    the slice keeps A0's abstract,
                                               the top's is written from its
                                               round (dof_top_b0/views)
Liberty     views/LEVEL_CORNER.lib             the slice's from its round
                                               (dof_slice_b0/views), the top's
                                               from its round (dof_top_b0/views)
Netlist     6_final.v of each level            round.v of each level's round
SPEF        parasitics of the slack-only runs  parasitics of the whole B0 runs
            signoff/a0-slice-slack and         signoff/dof_slice_b0 and
            signoff/a0-top-slack               signoff/dof_top_b0
SDC         handoff/sdc, from constraints/     handoff/sdc, from constraints/
==========  =================================  ==================================

Each timing model is written in a session of its own corner, from a copy of
the functional constraints without set_driving_cell, on the level's own
extraction. At the top each slice is timed by its own stepping's slice model
of the same corner. A session with several corners loaded would give the fast
model the slow corner's delays and hide hold misses.

Each SDC is written by the timer from the constraints of its mode, read on the
routed netlist and sign-off's extraction at SS, TT and FF. The func files hold
704 ps (A0) or 675 ps (B0), and the shift files 5.0 ns. The port delays are
written against the reference register that the budgets of Port timing count
from, so the files need no PERIOD and none of sign-off's procedures. The
session stops, and writes no file, if the clock is not at the stepping's
period, if a port delay other than rst_n's names no reference register, or if
a SPEF names a net that the netlist lacks. The written reason of each timing
exception stands in the constraints of the repository, which the written files
repeat without comments.

The GDS, netlist and SPEF of a level describe that level alone. At the top each
slice is a macro, and the top's chip-level timing takes the slice's views of
the same stepping. The routed A0 databases (6_final.odb of each level) and
the B0 rounds' databases (round.odb) stay in the build folders.

B0 from A0
==========

B0 is delivered as its ECO scripts in eco/, which rebuild its databases from
A0's routed ones. make b0 runs them in order:

#. The slice's round (eco/round.tcl) reads A0's routed slice and sign-off's
   extraction of it at SS and FF, and repairs at 675 ps by resizing, threshold
   swaps and buffering only.
#. The B0 slice's timing views (eco/slice_views.tcl) are written from the
   round, one session a corner.
#. The top's round (eco/top_round.tcl) reads A0's routed top, its sign-off
   extraction and the B0 slice's views, keeps every clock cell and clock net
   as built, and repairs at 675 ps.
#. Each round's GDS is written, and each round is held to the ECO limits and
   proved equal to A0's netlist and to the RTL.

The B0 top's views (eco/top_views.tcl) are written by make handoff. The
rounds' results are given in the following table.

===================================  ==================  ==================
Figure at 675 ps                     Slice, round 1      Top, round 1
                                     (R28)               (R32)
===================================  ==================  ==================
Setup, func SS, sign-off             +16.2 ps            +20.6 ps
Hold, func FF, sign-off              +10.1 ps            +9.9 ps
Instances touched (limit)            4 (2,959)           1 (866)
SLVT share (limit 32%)               11.5%               6.7%
Router violations                    0                   0
===================================  ==================  ==================

Each level's round is signed off by its own configuration, with A0's limits,
func at 675 ps and A0's routed layout of that level as the frozen start (make
signoff-b0).

Status
======

Release 1.0 (tag v1.0) is the last release. Main's top carries the clock
balance of R43, which the ECO stage of the routed top makes on its own
extraction: the slice clk pins lie 3.2 ps apart (245.3 to 248.5 ps at SS),
and the top's mean register arrival is 571.7 ps (SS, flat), within 6.4 ps of
every slice's. On a build rebuilt from an empty folder, every level passed
its whole sign-off run with the release bars (R44, R45), and the figures of
these notes come from those runs. They did not pass within one make signoff
run, so release 1.1 is not made. The hand-off views of all four folders, 11 views each, were written from R44's build by make handoff with HANDOFF_FROM naming it (R45). Figures that rest on the
SRAM's typical-only timing model are estimates.
