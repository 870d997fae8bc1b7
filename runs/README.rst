==================
Runs
==================

.. sectnum::

Table of runs
=============

The runs are listed in the following table. Slack is setup slack at SS with 5%
OCV and 20 ps of uncertainty, with ideal clocks at placement. Hold is at the
same stage. A dash means the stage did not give the figure. Runs R01 to R07
were made on working trees while the files were written. The commit named is
the first that holds the scripts of the run, and the RTL may differ from it in
the top logic.

=====  =========  ==========  ===========  ============  ==========  ========  =====  =================  ==========
Run    Level      Stage       WNS (ps)     TNS (ps)      Hold (ps)   Overflow  DRC    Cells, area        Commit
=====  =========  ==========  ===========  ============  ==========  ========  =====  =================  ==========
R01    both       synthesis   -107 (est.)  --            --          --        --     46,010 / 8,087     6c7b68c
R02    dof_slice  floorplan   --           --            --          --        --     57.4% start util.  6c7b68c
R03    dof_slice  placement   +8.2 at 675  0             --          none      --     63,841 placed      6c7b68c
R04    dof_top    placement   -532 at 675  -454,000      +9          --        --     11,538 placed      42790f3
R05    both       bench       --           --            --          --        --     9 of 9 runs fail   1d19ac0
R06    dof_slice  placement   -997         --            --          --        --     no rows in         6c7b68c
                                                                                      channels
R07    dof_top    placement   --           --            --          229%      --     15 um strips       42790f3
=====  =========  ==========  ===========  ============  ==========  ========  =====  =================  ==========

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
