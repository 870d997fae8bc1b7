==================
Runs
==================

.. sectnum::

Table of runs
=============

The runs are listed in the following table. Slack is setup slack at SS with 5%
OCV and 20 ps of uncertainty, with ideal clocks at placement. Hold is at the
same stage. A dash means the stage did not give the figure. Runs R01 to R09
and R11 to R12 were made on working trees while the files were written. The commit named is
the first that holds the scripts of the run, and the RTL may differ from it in
the top logic. Run R24 tried script changes that did not land, on a
copy of the build, and its record describes them. Its row gives the best
attempt's setup by the tables (the aim lifted).

===  =========  =========  =============  ========  ==========  ========  ===  ===================  =======
Run  Level      Stage      WNS (ps)       TNS (ps)  Hold (ps)   Overflow  DRC  Cells, area          Commit
===  =========  =========  =============  ========  ==========  ========  ===  ===================  =======
R01  both       synthesis  -107 (est.)    --        --          --        --   46,010 / 8,087       6c7b68c
R02  dof_slice  floorplan  --             --        --          --        --   57.4% start util.    6c7b68c
R03  dof_slice  placement  +8.2 at 675    0         --          none      --   63,841 placed        6c7b68c
R04  dof_top    placement  -532 at 675    -454,000  +9          --        --   11,538 placed        42790f3
R05  both       bench      --             --        --          --        --   9 of 9 runs fail     1d19ac0
R06  dof_slice  placement  -997           --        --          --        --   no rows in channels  6c7b68c
R07  dof_top    placement  --             --        --          229%      --   15 um strips         42790f3
R08  dof_top    placement  +62.6 at 675   0         +4.6        --        --   channel stages       6d9328c
R09  both       mutants    --             --        --          --        --   3 survivors          2264905
R10  both       CI         +31.6 / +46.0  0         --          none      --   46,010 / 9,294       2264905
R11  dof_slice  route      -21.7 at 704   -357.6    -23.9 (FF)  0         0    60,567, SLVT 11.2%   0906db8
R12  dof_slice  sign-off   met at SS      --        -17.1 (FF)  --        0    no verdict           0906db8
R13  both       CI         +31.6 / +62.6  --        -23.9 (FF)  none      0    routed slice         0906db8
R14  dof_slice  route      +4.8 at 704    0         +3.3 (FF)   none      0    62,886, SLVT 18.6%   5803c0d
R15  dof_slice  sign-off   +23.4 (SS)     --        +9.1        --        0    FAIL: stale rows     5803c0d
R16  dof_slice  route      +6.9 at 704    0         +4.6 (FF)   none      0    57,958, SLVT 11.7%   205c7a2
R17  both       bench      --             --        --          --        --   2 of 4 survivors     e6a4548
R18  both       flat       -48.8 (SS)     --        -108.2      --        --   top routed, trial    b73a87c
R19  dof_top    route      -92.7 at 704   -19,488   +2.8 (FF)   none      0    23,060, SLVT 26.8%   56a3eb4
R20  dof_slice  sign-off   +23.9 (SS)     --        +1.5        --        0    SIGNOFF PASS         a5cd0d0
R21  both       flat       -33.6 (SS)     -3,090    +5.3 (FF)   --        --   173 top endpoints    56a3eb4
R22  dof_top    sign-off   -22.6 (SS)     --        +7.9 (FF)   --        0    see record           6f1430e
R23  both       CI         passed         --        --          --        0    both levels routed   2a5ec86
R24  dof_top    route      +22.5 (tbl.)   --        +7.5 (FF)   none      0    SLVT 35.9%, dropped  d542ad7
R25  dof_top    sign-off   -22.6 (SS)     --        +7.9 (FF)   --        0    SIGNOFF FAIL         d542ad7
R26  dof_top    route      -24.0 (tbl.)   --        +8.0 (FF)   none      0    port buffers, 27.1%  see R26
R27  dof_slice  B0 gap     +15.2 at 675   0         +1.5        --        --   0 failing endpoints  f9b1567
R28  dof_slice  B0 ECO     +16.2 at 675   0         +1.5        --        0    4 of 59,182, 11.5%   ba5a411
===  =========  =========  =============  ========  ==========  ========  ===  ===================  =======

Records
=======

R01 Synthesis of both levels
----------------------------

The slice was synthesized alone and the top with the slice as a black box,
timed by the placed slice's slow view. The slice gave 46,010 cells with 14,069
registers, against 52,000 planned and 156,000 allowed (1.5 times the
specification's 104,000). The top gave 8,087 cells with 3,153 registers,
against 22,000 planned. The engine thus has about 284,000 cells, against
335,000 planned. PIPES_PER_SLICE = 1 would give about 146,000, so 2 stays
nearest the plan. The top is smaller than planned because its stripe table and
FIFOs need fewer cells than the estimate, and no logic was added to reach a
size.

The synthesis estimate reported -107 ps on the slice's in_credit register to
port paths, because before the clock tree it counts the tree's latency against
output ports. Placement (R03) meets these paths.

R03 Placed slice
----------------

The slice was placed at 342.4 x 216.0 um with its 24 macros in two rows, and
repaired at 704 ps with the B0 figure read at 675 ps. The stage summary reads:

.. code-block:: text

   Worst setup slack, flow period         29.7 ps
   Worst setup slack at 675 ps             8.2 ps
   Standard cells                        63841
   Utilization                            58.6 %

The worst path at 675 ps is the accumulator loop (pixel_color[0] to [19], 22
cells, arriving at 604 ps), then the normalizer's divider stages (17 levels,
600 ps) and the sequencer's box_down. No path runs from a macro into a macro,
and the SRAM reads into the corner registers have 167 ps or more to spare. The
scan chains hold 3,517 to 3,518 flops each. Nothing was routed, so congestion
is judged only by a trial global route, which showed no overflow.

R04 Placed top
--------------

The top was placed with the placed slice's views. At 675 ps, timed on a trial
global route, it misses by 532 ps, with 2,139 failing endpoints. The causes
are given in the following table.

============================================================  ==============  ==========
Cause                                                         Worst slack     Endpoints
============================================================  ==============  ==========
stretched reset from the west strip to the egress FIFOs       -532 ps         1,632
slice-wide crossings on M6                                    -190 to -350    about 190
egress output and round robin                                 -260 ps         about 140
release relay                                                 -234 ps         8
ingress pipeline decision                                     -205 ps         4
============================================================  ==============  ==========

An unbuffered wire across a slice (about 360 um) takes 540 to 600 ps at SS,
and no buffer can stand over a slice. The plan's rule of one slice width and a
channel per cycle therefore does not fit 675 ps. The fix is in the RTL: a local
reset stage for the egress, and relay registers in the centre channel for the
east column's dispatch and the west column's output. It is open.

R05 Bench after the table read was lengthened
---------------------------------------------

The table sets' reads were lengthened from one cycle to two, because the
288:1 kernel select missed 675 ps by about 160 ps in trial synthesis. The
pipeline still expected one cycle, and every bench run failed on the first
output pixel of each stripe:

.. code-block:: text

   BENCH FAIL workload_p2 cycle 9093: TID 0 row 0 column 11: got (487 515 526)
   (414 510 539) tuser 1 tlast 0, expected (488 513 528) (488 521 531)

The sequencer now holds the centre depth and threshold one cycle longer and
counts two reads in flight against its entry buffer (commit a960dfa). All nine
runs pass again, and the workload still gives 797.3 Mpix/s.

R06 Slice placement without rows in the pin channels
----------------------------------------------------

With no rows in the 12 um pin channels, repair placed address buffers there
and legalization moved them up to 87 um, which cost the slice 997 ps of slack.
The channels now have rows, with a soft blockage that keeps general logic out,
at the cost of about 7,500 end-cap cells (R03).

R07 Top placement with 15 um strips
-----------------------------------

With 15 um strips the ingress and egress stretched over 120 um along the edges,
and the trial global route reached 229% of capacity beside the stream pins.
The strips are now 30 um wide, which widens the die from about 720 to 761 um
(R04).

R08 Top with channel stages
---------------------------

The RTL now keeps every cross-die hop inside a horizontal channel (review
finding 17): one relay stage for the east column's dispatch and credits, two
for the west column's output, local reset stages for the egress and the east
column, and a second synchronizer for the egress port. The scan ports are
timed in shift mode only. The placed top then meets 675 ps, as the following
table shows.

=====================================================  ===============  ==========
Cause                                                  Before (R04)     After
=====================================================  ===============  ==========
reset from the west strip to the egress                -532 ps          +70 ps
slice-wide crossings                                   -190 to -350 ps  +2 ps
egress output and round robin                          -260 ps          +36 ps
release relay                                          -234 ps          +54 ps
ingress pipeline decision                              -205 ps          met
scan ports in functional mode                          -262 ps          not timed
=====================================================  ===============  ==========

The stage summary reads ``Worst setup slack, flow period 62.6 ps`` with no
negative slack, and hold at placement is +4.6 ps.

R09 Mutation run and the survivors
----------------------------------

The mutation run of the top's testbench passed its bars, with seven survivors.
Better tests then caught four of them: a run that reads every table word back
through pixels (test=tables) caught three table-word enables stuck at 1, and
resets during kernel walks caught the sequencer's reset stuck inactive in one
pipeline. Three survive, and the reasoning for each follows.

* A reset value of one accumulator bit: every pixel loads its centered box into
  the accumulator before any output uses it, so no port sees the value.
* The sequencer's reset stuck inactive for one pixel slot's stripe_last: the
  register reloads through its clock gate in every reset cycle from inputs
  that hold their reset values, so a reset of the specified length ends with
  the right value.
* One extra bubble in the builder's write loop: the workload still measures
  797.2 Mpix/s against 797.3, because the kernel walks hide it. The
  specification sets only the 25-cycle limit, which the run checks.

The slice's own whole run (R12) drew four other survivors (a table-word clock
gate, the slice arbiter's last grant, one table bit, an output FIFO reset).
Record R17 gives what became of them.

R10 CI on a clean checkout
--------------------------

The CI target ran on a clean checkout of commit 2264905 with an empty HOME and
passed in about 48 minutes under load, 32 of them in the mutation run. The
slice placed at +31.6 ps at 704 ps and +11.0 ps at 675 ps, and the top at
+46.0 ps at 675 ps. Both early sign-off runs gave SIGNOFF PARTIAL with lock,
placement, sdc, constrained and exceptions passing. Equivalence proved both
placed netlists equal to the RTL, the four-state run showed no unknown control
output after reset, and all 28 scan chains flushed. Each own check failed as
expected on its damaged copy.

R11 Routed slice
----------------

The slice went through the clock tree, repair, global and detailed routing,
fill and GDS in about 8 minutes on 8 threads. The stage summary reads:

.. code-block:: text

   Router violations                   0
   Worst setup slack, SS                     -21.7 ps
   Worst hold slack, FF                      -23.9 ps
   Standard cells                            60567
   Cells in SL                                11.2 %

The clock tree has about 440 buffers, 306 to 324 ps of latency at SS and 18 ps
of skew, with clock slew at the registers under 55 ps. About 5,700 hold
buffers were added, mostly for the SRAMs' 50 ps hold. Every remaining miss is
on an input-port path. Input delays count from the mean clock arrival, so the
5% derate on about 320 ps of clock latency costs about 33 ps on each side and
leaves about 85 ps for the input path at SS, while hold at FF needs 35 to 42
ps. A fix for one breaks the other. The plan's SRAM clock lead of 40 ps was
tried by hanging the macros on earlier tree nets, but the resistive M5 made
them later, not earlier, so the tree now balances them with the registers.
These items are open.

R12 Whole sign-off of the routed slice
--------------------------------------

The whole sign-off run of the routed slice ended after its power check and
during the VSS drop analysis, without a verdict, so it is not a sign-off
result. Its lines read:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   FAIL  electrical   10 of 13 items passed
   FAIL  slack        30 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        3 of 3 items passed
   PASS  mutants      2 of 2 items passed

Slack fails on hold only, all on input-port paths: -17.1 ps at FF (in_data[52]
to data_q[52], 94 endpoints), -14.6 ps at TT and -9.7 ps at SS. Electrical
fails on 52 pins of the scan_en buffer tree at up to 355 ps of slew against
320 ps, and on in_valid, which meets logic with no port buffer. The VDD drop
was 0.44% at 175 mW. DRC counted 90,476 markers in 12 rules that stock blocks
also break, on 154 of 770 windows.

R13 CI through the routed slice
-------------------------------

CI on a clean checkout of commit 0906db8 took the slice through routing and
GDS as well, and passed in about 55 minutes. The routed slice repeated R11
exactly (0 router violations, -21.7 ps setup at SS and -23.9 ps hold at FF,
both listed as pending), and equivalence proved the routed slice and the
placed top equal to the RTL. The slice placed as in R10, but the top placed at
+62.6 ps where R10 gave +46.0 ps from the same RTL, scripts and slice views,
so the top's placement does not yet repeat exactly from run to run. The cause
is not known.

R14 Slice port budgets and the routed timing ECO
------------------------------------------------

R11 left the routed slice at -21.7 ps setup at SS and -23.9 ps hold at FF, all
on input-port paths. The sign-off hold report of R12 shows the cause:

.. code-block:: text

   0.1783   clock network delay (reference register, early)
   0.0000   input external delay
   0.2022 v data_q[52]$_DFF_P_/D     data arrival
   0.2079 ^ data_q[52]$_DFF_P_/CLK   (late)
  -0.0171   slack (VIOLATED)

With an earliest input change of 0 ps at the mean register arrival, the
derates on two clock branches of about 200 ps at FF took the whole hold
margin, and the buffers that mended hold cost the same paths their setup. The
fix gave the slice's inputs an earliest change of 5% of the period (35 ps,
the clock-to-Q and wire of the top's channel register on a balanced tree,
which the top must now supply) and 30% of the period inside in place of 25%.
Every switching input got a port buffer, the scan enable's tree was repaired
on the global routes with a 20% slew margin, scan_in and scan_out were timed in
shift mode only (as at the top), and a scripted ECO stage (5_2_eco) now
repairs setup and hold on the extracted routed slice and routes the touched
nets again. The first run of these changes without the scan exceptions still
missed by -25.2 ps, on scan_out in func mode, input ports and three divider
stages, since the repair on global routes was taken back (it ended worse on
pessimistic estimates). With all of them:

=================================  ===========  ===========
Figure                             R11          R14
=================================  ===========  ===========
Setup slack at SS, routed          -21.7 ps     +4.8 ps
Hold slack at FF, routed           -23.9 ps     +3.3 ps
Hold slack at SS, routed           -24.8 ps     +19.5 ps
Router violations                  0            0
Nets routed again in the ECO       --           725
Standard cells                     60,567       62,886
Cells in SLVT                      11.2%        18.6%
=================================  ===========  ===========

R15 First whole sign-off of the routed slice
--------------------------------------------

The whole run of the R14 slice (signoff run signoff/dof_slice.toml, 72
minutes under load) reached a verdict:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  power        3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row dof_slice:electrical: remove the row
   FAIL  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row dof_slice:slack: remove the row
   ERROR record       0 of 1 items passed
   figures: ... power_mw=175.23 period_ns=0.704 setup_slack_ns=0.023445 hold_slack_ns=0.009124
   SIGNOFF FAIL dof_slice (not signed off): 25 passed; failed: slack, electrical, record

Every check of the design passed: slack and electrical failed only because
their pending rows had become stale, and record because runs/signoff.csv had
no row yet. The rows were removed. The drc check ran on 154 of the die's 770
windows and left 88,988 markers of 13 rules that stock blocks break too
unjudged, as it says. The SRAMs have a typical view only, so paths through
them and their power are estimates.

R16 SRAM clock lead
-------------------

The plan asks for the SRAM clock pins to be reached at least 40 ps ahead of
the registers at FF. The tree builder gave each macro a leaf buffer at the
registers' depth, and every macro was 1 to 10 ps late. The macros stand at
the slice's north and south edges, about as far from the clk pin as any
register: a tree for the 24 macros alone reaches them at about 162 ps at FF,
the same as a tree for the registers alone (161 ps), so no tap of the
register tree can make them early. The tree step now disconnects the macro
clock pins, builds the register tree, builds the macros a tree of their own
from a root buffer beside the register root, and inserts buffer stages at
the register root until the least lead at FF reaches 50 ps (5 stages here);
it fails if any macro lies outside 40 to 80 ps. It was seen to fail with no
stages (all 24 macros at -4.2 to +1.1 ps) and with the stage count capped at 2
(16.4 ps).

=================================  ===========  ==================
Figure                             R14          R16
=================================  ===========  ==================
SRAM lead at FF, tree step         -10 to +1    57.5 to 62.5 ps
SRAM lead at SS, tree step         --           112.1 to 116.7 ps
Mean register arrival, FF / SS     205 / 325    220.6 / 357.5 ps
Setup slack at SS, routed          +4.8 ps      +6.9 ps
Hold slack at FF / SS, routed      +3.3 / +19.5 +4.6 / +13.4 ps
Standard cells, routed             62,886       57,958
Cells in SLVT                      18.6%        11.7%
=================================  ===========  ==================

The lead halved the hold buffers after the tree (about 8,600 to 4,300 at
global route in a trial from the R11 placement) and the routed slice has
about 4,900 fewer cells. The lead at SS is about twice that at FF, since the
macro tree is mostly wire and the register tree mostly cells; the macro read
paths then keep less hold at SS (17 ps at global route in that trial). The
lead is checked on the placement estimate only and grew by about 10 ps by
global route in the trial.

R17 Better tests for the slice's survivors
------------------------------------------

Each of the four survivors of R12 was applied by hand to slice 0 in a copy of
the RTL, and the ten bench runs were made against it.

* The table-word clock gate's enable inverted: caught by test=tables, which
  the bench of R12 did not yet hold (it was built minutes before that run was
  added). ``BENCH FAIL tables_p2 cycle 3055: TID 1 row 0 column 15``.
* One table bit stuck at 0 (a half-height bit): the tables case wrote only
  half-heights of 0 and 1, so no height bit above bit 0 was ever 1. The case
  now adds three turns per set whose half-heights rotate through 2, 4 and 8.
  ``BENCH FAIL tables_p2 cycle 36059: TID 49 row 0 column 15``.
* The slice arbiter's last grant stuck at 1: this gives pipeline 0 fixed
  priority when both pipelines hold a beat. Pixel values, marks, TIDs and the
  order within a stripe are unchanged; only the order of beats of different
  stripes changes, which the interface leaves free (Depth-of-field engine:
  interface, section 4.1). The priority cannot hang the engine, since
  pipeline 0 stays valid only while it produces, and the workload measures
  797.3 Mpix/s with or without it. No test written from the specification can
  fail on it, so it stays a survivor.
* The output FIFO's entry reset lost: the count and out_valid still reset, so
  an entry is read as valid only after a push since reset. A k-induction run
  on the FIFO alone (clock gates modelled as enables, so not a proof of the
  gated netlist) showed the outputs equal whenever out_valid is high. It
  stays a survivor.

The tables run grew from 20,953 to 61,675 cycles. A sample from the model
shows that about half of the stuck-at faults on the kernels' width fields are
still seen by no run, since each width field holds only two values per set.

R18 Flat timing on the first routed top
---------------------------------------

The flat timing (the top's netlist with the six slices' netlists and
parasitics, one session for each mode and corner) ran on a first routed top,
made while the top's flow was written, with the R11 slice. It takes about 40 s
a session and 2.1 GB.

=============  ==========  ==========  ==========================================
Session        Setup       Hold        Failing endpoints (top / crossing / slice)
=============  ==========  ==========  ==========================================
func SS        -48.8 ps    -6.5 ps     setup 70/0/0, hold 9/0/0
func FF        --          -17.7 ps    53/0/0
shift SS       +1554 ps    -108.2 ps   12/8/0
shift FF       --          -74.1 ps    55/8/0
=============  ==========  ==========  ==========================================

No path inside a slice failed (+59.3 ps setup, +11.0 ps hold at FF), and the
slice's input paths passed as crossing paths. The misses are the top's:
m_axis_tready into the output skid buffer (setup), the skid registers to
m_axis_tdata (hold), and the scan inputs into the first scan flops in shift
mode. The slices' register means sat up to 14.7 ps later than the top's at
SS. These figures come from a trial top, not from the flow as committed.

R19 Routed top
--------------

The top was routed on M2 to M7 against the routed slice of R16, in about 9
minutes on 6 threads from synthesis to views. Three runs decided its form.

* Against the slice of R16 with its raw abstract, the router ended with 7
  spacing violations, one at the same pin of each slice and one more, where
  an obstruction of the abstract covered part of a pin window and ended at the
  pin's edge (the slice's own wire runs along the die edge into the pin).
* Opening every pin window in the obstructions gave 51 violations, since it
  cut slivers out of the covers that the router reaches pins through.
* Growing each obstruction that runs through a pin window over the window,
  with 0.2 um to spare, gave 0 violations. flow/slice/pin_access.py does
  this on the abstract that the views write.

The top's tree balances its registers against the slice's mean register
arrival, which the slice's views now write for each corner (325.0 ps at SS,
202.9 ps at FF, on the extracted slice). The shift-mode hold stage repairs the
scan inputs against the slice's scan pins, which the views now time (record
R21). A timing ECO on the extracted top repairs the scan enable's slew and
takes spare slack back from SLVT: the share fell from 34.3% in the first
routed top to 25.7% (26.8% in the last run). The stage summary reads:

.. code-block:: text

   Router violations                   0
   Nets routed again (ECO)          3458
   Worst setup slack, SS, at 704 ps          -92.7 ps
   Worst hold slack, FF, at 704 ps             2.8 ps
   Standard cells                            23060
   Cells in SL                                26.8 %
   Register arrival after the slice pins  318.1 ps (SS)  196.5 ps (FF)
   Slice insertion delay (aim)            325.0 ps (SS)  202.9 ps (FF)

The flow's own timing adds pessimism to aim at sign-off, and repairs at the
B0 period; the setup miss lies on the s_axis input-port paths into the
ingress skid buffer (record R21).

R20 Whole sign-off of the slice: SIGNOFF PASS
---------------------------------------------

The whole run of the R16 slice with the tests of R17 (signoff run
signoff/dof_slice.toml --record, 62 minutes under load) passed. A first
attempt was ended by the machine's memory limit after 17 minutes, while other
runs shared the machine. Its lines read:

.. code-block:: text

   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   figures: ... power_mw=176.22 period_ns=0.704 setup_slack_ns=0.023883 hold_slack_ns=0.001486
   SIGNOFF PASS dof_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=============  ==========  ==========
Mode, corner   Setup       Hold
=============  ==========  ==========
func SS        +23.9 ps    +23.1 ps
func TT        +76.6 ps    +15.9 ps
func FF        +98.4 ps    +10.1 ps
shift SS       +1,027 ps   +1.5 ps
shift TT       +1,094 ps   +7.0 ps
shift FF       +1,132 ps   +7.8 ps
=============  ==========  ==========

Lines 99.9% and branches 99.7% covered; 93.3% of mutants caught (survivors:
the slice arbiter's last grant and the output FIFO entry reset, record R17);
static drop 0.32% (2.0 mV) on VDD at 176.2 mW; clock skew 17.1 ps and clock
slew 29.7 ps; 59,158 placed cells, 59.8% utilization. The drc check ran on
154 of the die's 770 windows and left 90,094 markers of 12 rules that stock
blocks break too unjudged, as it says. The SRAMs have a typical view only, so
paths through them, their power and the drop are estimates. The runs of the
bench took 205 s in all under load, and sign-off notes that over 40 s makes
gatesim and mutants slow.

R21 Flat timing on the routed top
---------------------------------

The flat timing of the R19 top with the six R16 slices (each with its own
netlist and parasitics) gave:

=============  ==========  ==========  ==========================================
Session        Setup       Hold        Failing endpoints (top / crossing / slice)
=============  ==========  ==========  ==========================================
func SS        -33.6 ps    +22.1 ps    setup 173/0/0
func FF        --          +5.3 ps     none
shift SS       +1,424 ps   +22.1 ps    none
shift FF       --          +5.3 ps     none
=============  ==========  ==========  ==========================================

A run before the slice's views kept its scan arcs showed the top's scan
inputs missing hold into the slices' first scan flops by up to -92.0 ps in
shift mode (8 crossing endpoints), which the top's own timing could not see;
the views now keep those arcs and the misses are gone. Every failing setup
endpoint is a top-only s_axis input-port path into the ingress skid buffer.
The flat session counts the port budgets from the mean over both levels'
registers, about 8 ps later than the top's own mean. The worst path reads:

.. code-block:: text

   789.2 ^ u_slice2/.../word_q[7]$_DFF_P_/CLK   (reference register, late)
  1070.8 v input external delay                  (281.6 ps, 40% of the period)
  1118.2 v hold18515/Y (BUFx2_ASAP7_75t_R)
   ...     six more hold buffers, 40 ps each
  1379.2 v u_ingress.u_input_skid.spare_data[52]$_DFFE_PP_/D
   -33.6   slack (VIOLATED)

The specification's input budget allows no earliest change after the mean
arrival (input_pct [0, 40]), and the top's registers sit about 726 ps down a
tree that must match the slices' insertion, so the 5% derates on the reference
branch and on the capture branch (no pessimism is removed between them) take
about 70 ps of hold, which seven hold buffers (about 280 ps at SS) repay at
the cost of setup. A shallower clock branch for the input stage, or a tree
with less latency, is the next step; neither was tried.

The clock report of the same session reads, at SS and FF:

===================================  ==========  ==========
Figure                               SS          FF
===================================  ==========  ==========
Slice clk pins, mean                 406.3 ps    268.6 ps
Insertion behind a slice clk pin     328.2 ps    204.9 ps
Latest slice mean past the top's     16.0 ps     14.8 ps
SRAM lead over the slice registers   124.9 ps    69.6 ps
Register skew across both levels     37.5 ps     30.0 ps
===================================  ==========  ==========

R23 CI on a clean checkout, both levels routed
----------------------------------------------

CI ran on a clean checkout of commit 2a5ec86 with an empty HOME and passed in
40 minutes, against an aim of 30. The function lane (bench, mutants and
coverage at the top, bench and coverage at the slice, four-state reset)
ran beside the layout lane, and the top's mutation run took 34 minutes of it.
The layout lane repeated the figures of R16, R19 and R21 exactly: the slice
at +6.9 ps setup at SS and +4.6 ps hold at FF, the top with 0 router
violations, -92.7 ps setup at 704 ps in the flow's own timing (pending) and
+2.8 ps hold, the flat timing at -33.6 ps setup at func SS (pending) and
+5.3 ps hold at FF. The placed top read +12.9 ps at 675 ps. Equivalence
proved the slice's ECO netlist and the top's ECO netlist equal to the RTL,
the four-state runs showed no unknown control output after reset, all 28 scan
chains flushed on the routed netlists, and each own check failed as expected
on its damaged copy. An earlier CI run of commit 56a3eb4 stopped at the top's
views, since make had no rule for the top's 6_final.v on a clean build.

R22 Sign-off of the routed top
------------------------------

A run of the timing, electrical and clock checks alone on the R19 top
(signoff run signoff/dof_top.toml --only slack,electrical,clocks,ir, its own
output folder; it was stopped before its ir check ended, to free the machine)
gave these slacks:

=============  ==========  ==========
Mode, corner   Setup       Hold
=============  ==========  ==========
func SS        -22.6 ps    +21.7 ps
func TT        +105.6 ps   +13.0 ps
func FF        +165.4 ps   +7.9 ps
shift SS       +1,486 ps   +21.7 ps
shift TT       +1,811 ps   +13.0 ps
shift FF       +1,983 ps   +7.9 ps
=============  ==========  ==========

The setup miss lies on the s_axis input-port paths into the ingress skid
buffer (record R21), and stands in signoff/pending. No pin breaks a slew or
capacitance limit: the scan enable's pins, which broke the 320 ps limit in
the first routed top, now reach 247 ps at most. The first whole run failed
structure on 53 unread inputs and 4 constant outputs, all bits that the
interface leaves unused, which are now listed under allow with that reason;
the second was stopped when its crossings check found the top's untimed scan
inputs reaching the slices' scan pins in func mode, now a listed static
crossing.

The third whole run (signoff run signoff/dof_top.toml --record, on commit
261ee41) was stopped after 75 minutes, when this work had to end, without a
verdict. The lines it had written read:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        13 of 13 items passed, 495 s
   PASS  coverage     3 of 3 items passed, 688 s
   PASS  gatesim      20 of 20 items passed, 702 s
   PASS  crossings    4 of 4 items passed, 780 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 1800 s
   PASS  mutants      2 of 2 items passed, 2865 s
   PASS  grid         7 of 7 items passed, 4026 s

drc, routing, lvs, power, ir, macros, levels and the timing checks of that run
did not report, so the top has no sign-off verdict, and its static drop
against the bumps is not measured. The grid check alone took 67 minutes; a
whole run of the top needs about two hours on this machine.

R24 Input-port setup at the top: three attempts
-----------------------------------------------

The top's last setup miss lies on the s_axis input-port paths into the
ingress skid buffer (records R21 and R22). Timing the R19 layout with the
layout's timing aim lifted, as the final report of the top now does, gives
-22.1 ps of setup at SS, +8.0 ps of hold at FF and +22.1 ps at SS, within
0.5 ps of sign-off. The aimed figures read about 70 ps worse on these paths,
since the aim counts coupling on the wire from the skid buffer's multiplexer
into each register's D pin. The 145 failing endpoints keep 30 to 43 ps of
hold at FF by the tables, and each carries a chain of six to nine hold
buffers. With the aim, the same endpoints keep about 18 ps less, because the
aim also counts coupling on early edges.

Three attempts were made on copies of the top's build, each judged on the
routed and extracted top. None landed.

=====================================  ==========  ==========  ==========  ======
Attempt                                Setup SS,   Hold FF,    Hold FF,    SLVT
                                       tables      tables      aimed
=====================================  ==========  ==========  ==========  ======
R19 layout, as landed                  -22.1 ps    +8.0 ps     +2.8 ps     26.8%
Hold chains trimmed in the ECO         -7.5 ps     +8.0 ps     -9.8 ps     26.8%
Hold repair before routing at -0.01    -2.0 ps     +4.4 ps     -10.5 ps    30.5%
Ingress registers clocked earlier      +22.5 ps    +7.5 ps     +0.8 ps     35.9%
The same, no SLVT repair buffers       +3.1 ps     +7.4 ps     -2.9 ps     12.6%
=====================================  ==========  ==========  ==========  ======

* Trimming the chains in the ECO (a buffer inside each chain taken out while
  the endpoint kept the hold margin on estimated wires, then a hold repair on
  the extracted routes) removed 137 buffers. Once extracted, the joined nets
  read faster on their early edges, and hold missed by -9.8 ps at FF at the
  egress skid buffer's m_axis_tready and output paths, which the second hold
  repair could not mend without breaking setup.
* A hold margin just under zero before routing stops the router's hold repair
  from padding endpoints beyond the aim. The repairs then took a different
  course (5,589 nets routed again in the ECO), the SLVT share rose and hold
  missed by -10.5 ps in the aimed timing.
* Hanging the skid buffer's 173 registers from a higher point of their
  branch (a buffer for each of their ten leaf nets) eased their input hold,
  and setup at SS came to +22.5 ps. The repairs then took the SLVT share to
  35.9%, over the limit of 32%, mainly in repair buffers (1,080 BUFx2 and
  1,237 BUFx6f in SLVT). With SLVT buffers kept out of repair the share fell
  to 12.6%, but setup came to +3.1 ps and aimed hold to -2.9 ps. The skid
  registers then sat 27 ps (SS) ahead of the mean register arrival, the
  earliest 43 ps ahead, outside the window in which sign-off holds port
  registers to the mean (5% of the period or 30 ps).

The miss stays listed in signoff/pending at its sign-off figure. A tree with
less latency to the slices (the trunk to the slice clk pins takes 409 ps at
SS, and the 5% derates on the 726 ps to the registers take about 70 ps of the
input budget) is the remaining remedy; it was not tried.

R25 Whole sign-off of the top: SIGNOFF FAIL
-------------------------------------------

The whole run of the R19 top (signoff run signoff/dof_top.toml --record, on
commit d542ad7, 2 hours 20 minutes) reached a verdict:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 5927 s
         fail port_buffers: 52 ports meet logic with no buffer or pad between: m_axis_tready, rst_n, s_axis_tdata[0], ...
   OPEN  slack        35 of 36 items passed, 5927 s
         fail setup/func/SS: -0.022556 ns (at least 0), s_axis_tdata[78] to u_ingress.u_input_skid.spare_data[52]$_DFFE_PP_/D
   FAIL  ir           0 of 2 items passed, 7693 s
         fail drop/VDD: 2.959 % (at most 1.5), 18.6 mV at u_slice0 (203.463, 122.241)
         fail drop/VSS: 1.6578 % (at most 1.5), 10.4 mV at u_slice2 (203.463, 350.184)
   SIGNOFF FAIL dof_top (not signed off): 26 passed; failed: ir, electrical; open: slack

The 26 other checks passed, among them lock, size, structure, design, equiv,
rtl, coverage, bench, gatesim, crossings, grid, macros, placement, mutants,
lvs, power (1,067 mW), parasitics, corners, drc, constrained, clocks,
exceptions, sdc, routing, levels and goals.

* electrical: the top never buffered its ports, and hold repair happened to
  put buffers behind most of them. The timing ECO now puts a buffer beside
  the logic of each such port and takes out the first hold buffer behind
  that logic on each of its paths (record R26).
* ir: the drop reads high only at the six slice instances, at single points
  on each slice's centre line. The current file shows each slice's power
  entering its M6 supply straps at those points (about 5 mA a strap), while
  every cell of the top drops at most 3.06 mV on VDD (0.49%) and 4.56 mV on
  VSS (0.72%). In the slice itself the current enters all along the rails,
  and the slice's own run reads 0.32%. The item stands in signoff/pending as
  a fault of the command's model of a hardened block, and
  scripts/check_cell_drop.py (make cell-drop-top) holds the top's own cells
  to the top's share of 1.5% on the same run's pin voltages. It was seen to
  fail on a copy with one cell at 15 mV (make check-cell-drop-fault).
* slack: as in record R22.

R26 Port buffers on the routed top
----------------------------------

With the port buffers of record R25 added in the timing ECO, the flow
rebuilt the top from its routed database (make final-top) and a run of
signoff run signoff/dof_top.toml --only electrical,slack,clocks,routing
(its own output folder) gave:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.021936 ns (at least 0), s_axis_tdata[92] to u_ingress.u_input_skid.main_data[66]$_DFFE_PP_/D
   PASS  clocks       10 of 10 items passed
   PASS  routing      5 of 5 items passed

=========================================  ==========  ==========
Figure                                     R19         R26
=========================================  ==========  ==========
Ports on logic (sign-off)                  52          4
Setup, sign-off, func SS                   -22.6 ps    -21.9 ps
Hold, sign-off, FF                         +7.9 ps     +7.9 ps
Setup, flow, SS at 704 ps, tables          -22.1 ps    -24.0 ps
Hold, flow, FF at 704 ps, aimed            +2.8 ps     +2.5 ps
SLVT share                                 26.8%       27.1%
Router violations                          0           0
=========================================  ==========  ==========

The four scan outputs are driven straight by the slices' scan_out pins,
which the ECO step passes over because their driver is a hardened block.
They stand in signoff/pending. A first try that buffered every port ahead
of the repairs came to -2.7 ps by the tables but took the SLVT share to
34.6%, and one with a plain BUFx4 at each port lost 26 ps; neither was kept.

On the same layout, make check-route-top, flat-timing, equiv-top and
scan-flush-top passed against the pending list: flat setup at func SS
-35.8 ps (pending, the same input-port paths), flat hold +21.5 ps at SS and
+8.0 ps at FF, shift setup +1,471 ps, the top's ECO netlist proved equal to
the RTL, and every top scan chain flushed. The top's whole sign-off run and
CI were not run again on this layout.

R27 B0 gap of the routed A0 slice
---------------------------------

The routed A0 slice (its final netlist, with the parasitics that R20's
sign-off extracted for each corner) was timed at 675 ps with the slice's own
constraints, one corner a session (make b0-gap-slice). The same session at
704 ps read +23.9 ps of setup and +23.1 ps of hold at func SS, R20's figures,
before the 675 ps figures were taken. At 675 ps no endpoint fails in any mode
or corner:

=============  ==========  ==========
Mode, corner   Setup       Hold
=============  ==========  ==========
func SS        +15.2 ps    +21.9 ps
func TT        +67.9 ps    +15.9 ps
func FF        +89.7 ps    +10.1 ps
shift SS       +1,027 ps   +1.5 ps
shift TT       +1,094 ps   +7.0 ps
shift FF       +1,132 ps   +7.8 ps
=============  ==========  ==========

Setup at func SS lost 8.7 ps, not the 29 ps of the shorter period, because
the worst paths are input-port paths, which keep 30% of the period inside:
202.5 ps at 675 ps against 211.2 ps at 704 ps. No register-to-register path
comes within 25 ps of failing at 675 ps, as the flow's repair to a 30 ps
margin intended (specification, section Margins for B0). Hold does not
depend on the period, apart from the earliest input change of 5% (33.75 ps
in place of 35 ps). The endpoints under the ECO round's aims (24 ps of setup,
2 ps of hold) are these:

=========================================  =========  ==========
Paths                                      Endpoints  Worst
=========================================  =========  ==========
in_data[*] to data_q[*], func SS setup     28         +15.2 ps
out_credit to out_credit_q, func SS setup  1          +19.9 ps
in_valid to valid_q, func SS setup         1          +21.0 ps
scan_in[2] to its chain's first flop,      1          +1.5 ps
shift SS hold
=========================================  =========  ==========

Their paths hold 122 cells, against 2,959 allowed (5% of 59,182): on the
setup paths 42 BUFx2 and 21 BUFx4 port and hold buffers, 25 SLVT buffers, two
SLVT AND2x4 and the 30 input registers, and on the hold path its register and
one buffer. The worst input path is a port buffer and two hold buffers (75 ps)
into a register whose early clock edge comes at 310 ps, against the reference
register's late edge at 368 ps. The clock tree and the hold buffers of the
earliest-change budget, not the sizes of its cells, set its slack.

A first version of the session in the layout tool's timer read the shift
modes up to 20.5 ps off sign-off (1,006.9 ps of setup at shift SS). That
session picks another register as the reference of the port budgets, and
the sessions now run in OpenROAD's timer, which repeats every R20 slack of
the table above to 0.1 ps (see the tools notes). A run without LEF views
also counted the SRAMs in the mean clock arrival, and one with the kit's
register libraries left the registers behind the clock gates untimed in
shift mode, where SE is held at 1. The sessions read the LEF views, and a
copy of the register libraries without the condition on the clock gate's
falling arc, as sign-off's own copy does.

R28 B0 ECO round 1 of the slice
-------------------------------

The first round (make b0-round-slice) read A0's routed database and R20's
parasitics at SS and FF, and repaired at 675 ps towards 24 ps of setup and
2 ps of hold, with sizing, threshold swaps and buffering only. It swapped
four input-port buffers from RVT to LVT (input10551, input10563, input10577
and input10593, on in_data[25], [36], [49] and [63]) and could do no more:

.. code-block:: text

   [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0033] No hold violations found.

A swap of threshold keeps a cell's layout, so the round destroyed no wire.
The router re-made the pin access on four nets of two of the swapped
buffers, and its check found no violation. An earlier run of the round that
routed the eight nets of the swapped cells again gave the same cells and
0 violations too. The figures before and after, all at 675 ps:

==========================================  ==========  ==========
Figure                                      A0 (R27)    Round 1
==========================================  ==========  ==========
Setup, func SS, sign-off                    +15.2 ps    +16.2 ps
Hold, func FF, sign-off                     +10.1 ps    +10.1 ps
Hold, func SS, sign-off                     +21.9 ps    +21.9 ps
Setup, shift SS, sign-off                   +1,027 ps   +1,027 ps
Hold, shift FF, sign-off                    +7.8 ps     +7.8 ps
Hold, shift SS, sign-off                    +1.5 ps     +1.5 ps
Instances touched (limit 2,959)             --          4
SLVT share of the standard cells            11.5%       11.5%
Router violations                           0           0
Nets with new wires (sign-off frozen)       --          4
==========================================  ==========  ==========

signoff run signoff/dof_slice_b0.toml --only slack,electrical,clocks,frozen
(its own output folder) gave:

.. code-block:: text

   FAIL  frozen       7 of 8 items passed, 244 s
         fail listed: 1 frozen.except names that match no change: FILLER_*
   PASS  electrical   13 of 13 items passed, 512 s
   PASS  slack        36 of 36 items passed, 514 s
   PASS  clocks       10 of 10 items passed, 876 s
   figures: period_ns=0.675 setup_slack_ns=0.016183 hold_slack_ns=0.001486

The round laid its fill exactly where A0's stood, so the fill exception was
taken out of the configuration, and a run of frozen alone then passed 7 of 7
items (cells_resized 4, none added, removed or moved). The project's checks
(make b0-check-slice) passed: 4 of 59,182 instances touched, no flop added,
1,593 clock nets and 1,592 tree cells unchanged, 11.5% SLVT and the supply
wiring unchanged. Each was seen to fail on its damaged case (make
check-b0-fault). The round's netlist was proved equal to the RTL in 19 s and
to A0's netlist in 44 s (make b0-equiv-rtl, b0-equiv-a0).

The round gained 1.0 ps. The input registers' clock arrival, which the round
may not change, sets the input paths' slack, and the 24 ps aim is not within
reach of cell changes. The shift-mode hold of scan_in[2] (+1.5 ps) is not
repaired, since the round times func mode only. The whole B0 sign-off run was
not made: its bench runs at the design file's 704 ps, and runs/signoff.csv
has no row for dof_slice_b0, so record would fail.

