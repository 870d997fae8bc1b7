=========================================
Depth-of-field engine: design review
=========================================

.. sectnum::

The plan was reviewed against the requirements before design work began. The
review worked concrete cases through the plan and kept only the faults that it
could show, each with its failing case. A second review of the fixed plan found
three more cases. The plan now carries the fixes below.

Findings
========

The findings are listed in the following table. Tests are runs of the top-level
testbench, named by their plusarg (test=NAME). The specification is
Depth-of-field engine: specification, and the interface is Depth-of-field
engine: interface.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Under output back-pressure the last beats of a stripe waited in the
       egress FIFO while their pipeline was handed to a new stripe. The egress
       looked the TID up by pipeline, so those beats left under the new TID.
     - serious
     - The TID travels with the stripe through the pipeline and returns on
       each output beat.
     - test=handover
   * - 2
     - The plan assumed 11 halo rows above and below each stripe, which the
       stripe fetch does not send. A stripe of 2,160 rows gave 2,138 output
       rows.
     - serious
     - Boxes are clipped to the stripe's rows and divided by the clipped area.
       A zero row after the last row keeps one read per bank.
     - test=heights
   * - 3
     - Tables were written in place. A packet sent right after a frame changed
       the last rows of up to 12 stripes still running, and a write during a
       kernel walk mixed two kernels in one disc. Draining the pipelines before
       each packet instead cut the rate to about 525 Mpix/s.
     - serious
     - Two table sets. A packet writes the set that no stripe holds, a stripe
       keeps the set that was current at its first beat, and a packet waits
       while both sets are held.
     - test=config
   * - 4
     - With the sizing parameter private to the slice, a top at
       PIPES_PER_SLICE = 1 gave a stripe to a pipeline that did not exist. A
       sender allowed twelve open stripes deadlocked the six pipelines.
     - serious
     - One package constant sets both levels and the sender's limit of open
       stripes.
     - make bench-p1
   * - 5
     - In a write run the entry above went from a macro through the bank mux,
       150 um of wire and a 20-bit adder into the next macro in one cycle,
       about 655 of the 675 ps at B0.
     - serious
     - The builder reads the entry above ahead of use into a queue, from a
       bank that is not being written (five columns ahead, because every
       macro input is registered).
     - placed timing of the slice at the B0 period, with no macro-to-macro
       path
   * - 6
     - A stripe of fewer than 23 rows produced no output and never freed its
       pipeline, so twelve of them hung the engine. A TID reused at once let
       two stripes' beats leave under one TID.
     - serious
     - With clipping every stripe of one row or more completes. A first beat on
       a draining TID waits, and the other sender errors end in the outcomes of
       the interface, section 5.2.
     - test=heights, test=handover, test=errors
   * - 7
     - After a two-cycle reset the top was clean while the far slice, three
       register stages behind, still sent beats of an old stripe, and its
       credit returns pushed a counter past its FIFO's depth.
     - serious
     - The internal reset is stretched over the distribution, input credits
       start at zero and are returned when each slice leaves reset, and rst_n
       has a minimum length (specification, section 11).
     - test=reset
   * - 8
     - A single reserved M6 band of 70 um over the central band left the
       logic's 32 mA per rail to arrive over M5 from up to 35 um away, about
       1.5% of drop against the slice's 1.0%.
     - serious
     - The reserved third is spread over the slice as bands of 2.3 um in every
       7 um, with the slice's M6 straps between them.
     - static IR drop of the slice
   * - 9
     - A radius code of 12 to 15 selected a kernel that does not exist, and a
       half-size of 13 read rows that the window had already overwritten.
     - minor
     - Values above 11 are stored as 11.
     - test=config
   * - 10
     - The plan's 25 cycles per pixel and its 20.9 cycles per input pixel
       counted different pixels. Per output pixel the schedule costs 25.2
       cycles.
     - minor
     - Rates are counted in input pixels, halo columns included. The limit is
       25 cycles per input pixel.
     - specification, section 3.3, and test=workload
   * - 11
     - With the south macro row oriented like the north row, its read pins lay
       62 to 84 um from the central band.
     - minor
     - The south row is placed MX and R180.
     - make check-floorplan
   * - 12
     - At PIPES_PER_SLICE = 1 the outline at 58% and 1.6:1 is about
       240 x 150 um, which neither two macro rows (168 um) nor one row
       (273 um) fits.
     - minor
     - The outline is turned, long side north-south, to about 150 x 240 um.
     - specification, section 12
   * - 13
     - A reused TID overtook the old stripe's last beat at the egress. That
       beat waited in one slice's egress FIFO while the new stripe with the
       same TID ran on another slice, and round-robin sent the new stripe's
       beats first.
     - serious
     - A TID stays reserved until its last beat is accepted at m_axis.
     - test=handover
   * - 14
     - The 4K60 rate depended on an input order that the plan never required.
       A sender of whole stripes, or of a line per turn, blocked the single
       input stream on one pipeline's 4-beat FIFO while that pipeline took its
       line at one pixel per kernel walk.
     - serious
     - The interface (section 5.1) requires that open stripes be interleaved,
       at most four beats of a stripe per turn. One line per turn would not
       reach the rate with 4-beat FIFOs, because a line of 64 beats is taken
       over a whole output row of about 2,672 cycles, so twelve turns take
       twelve rows.
     - test=workload, sending one beat per turn
   * - 15
     - Egress credits and configuration beats could reach slices still in
       reset, because the slices leave reset up to four cycles after the top.
     - serious
     - Each slice's output credit counter starts at the egress FIFO's depth and
       the egress returns none after reset. s_axis_tready stays low after reset
       until every slice has returned its first input credits.
     - test=reset
   * - 16
     - A configuration packet waited for every stripe that held the set it
       writes. A sender that broke the rule of closing older stripes first
       left an open stripe on that set, whose remaining beats queued behind
       the waiting packet, so the input hung.
     - serious
     - The packet waits only for draining stripes, which need no input. The
       open stripe's pixel values are then undefined (interface, section 5.2).
     - test=errors
   * - 17
     - The top's first placement (runs, R04) showed that one slice width and a
       channel per cycle does not fit 675 ps. An unbuffered wire across a slice
       takes 540 to 600 ps at SS, and no buffer stands over a slice. The
       stretched reset also reached the egress, across the die, in one cycle.
     - serious
     - Relay registers in the centre channel for the east column's dispatch
       and the west column's output, and a local reset stage for the egress.
     - open: the top's placed timing at 675 ps

Finding 12 is covered by the specification alone, because the flow runs at
PIPES_PER_SLICE = 2.

Top clock trunk and floorplan
=============================

The top's clock trunk, its register taps and the clock port's new place on
the south edge (specification, section Clocking) were reviewed against the
requirements in the same way, on the tree step's figures and the first
routed top of record R29. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 18
     - The clock port stands on the south edge, at x = 379.7 um, while the
       interface, the integration notes and the floorplan check still put it
       on the west edge. The check failed on the placed top with
       ``FAIL pin sides 1 on a wrong side ['clk:south']``.
     - serious
     - The interface, the integration notes and the check give the south
       edge.
     - make check-floorplan
   * - 19
     - The slice pins were trimmed on the tree step's estimate (227.4 to
       235.0 ps at SS), and the first routed top spread them from 238.9 to
       262.6 ps at SS and by 23.2 ps at FF. The tap chains loaded the pin
       drivers' nets with their long wires.
     - serious
     - Each tap chain starts with a buffer beside its pin driver. The routed
       top of record R29 spreads the pins by 9.6 ps at SS and 8.7 ps at FF
       at the pins' drivers, and by 10.4 ps and 9.6 ps in the flat clock
       report, whose limit of 20 ps now fails make clock-report.
     - make clock-report, with a fault case (a slice's clock wire made
       1,000 times as resistive)
   * - 20
     - The middle row's pins lacked the spine's 228 um of wire, which delay
       cells sized at SS stood in for, so the row arrived 10.4 ps (SS) and
       17.3 ps (FF) early on the first routed top.
     - serious
     - The middle row's spine runs the same wire up the middle channel and
       back, so every pin has the same buffers and wires.
     - clock report of the routed top (R29)
   * - 21
     - Each slice meets the top at its own pin's offset from the mean, so on
       the first routed top slice 5's registers ran 21.3 ps (SS) after the
       top's mean.
     - serious
     - Findings 19 and 20 bring the largest offset to 15.8 ps at FF in the
       flat clock report of R29, where the stock tree gave 14.8 ps. At SS it
       is 22.7 ps (u_slice4), over the 20 ps limit that make clock-report
       now sets, because the top's taps reach 311 ps behind the slice pins
       against the slices' 325 ps. The miss is listed as pending
       (clock_offset_ss) and is not fixed.
     - make clock-report, flat timing
   * - 22
     - The insertion budget's bound is 239 ps, but its aim reads 240 to
       250 ps, and the derivation covers the input ports only.
     - serious
     - The specification now gives 239 ps as the bound, covers the outputs,
       and states that the routed top's 247.8 ps (SS) is 9 ps over it. Both
       the input and the output ports meet 675 ps in the flow's timing
       (+7.2 ps, R29) and in sign-off's timing (+20.6 ps, R31).
     - top's final report at 675 ps, B0 gap (R31)
   * - 23
     - The slice origins snapped up to the 0.192 um grid, which left channels
       of 12.018 and 12.096 um against the requirements' 12 um.
     - serious
     - The upper column and rows snap down: channels of 11.83 and 11.90 um.
     - make check-floorplan
   * - 24
     - Only the trunk and pin buffers carried do-not-touch, so the B0 ECO
       could have resized the 151 delay buffers of the taps.
     - serious
     - The delay buffers carry do-not-touch too. The B0 checks compare the
       clock tree's cells and sinks with A0's.
     - make b0-check-slice
   * - 25
     - The top's placed drop estimate loaded each slice with 120 mW, against
       the 176.2 mW that the slice's sign-off run measured.
     - minor
     - The estimate loads each slice with 176 mW.
     - top's placed drop estimate
   * - 26
     - The specification's 540 to 630 ps for a bare wire across a slice
       does not follow from the kit's M6 and M7 resistance and capacitance,
       which give about 82 to 93 ps for 342 um.
     - minor
     - The specification gives the wire's delay and transition from the
       kit's figures, and keeps the rule for its reason, that no buffer can
       stand over a slice.
     - specification, section Floorplan

Derivative
==========

The derivative (specification, section Derivative: one pipeline a slice) was
reviewed against the requirements, the main part's specification, its RTL and
its run records in the same way. The findings are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 27
     - With three slice columns and two rows, dispatch from the west strip to
       the east column runs about 324 um, some 300 um of it over slices where
       no buffer can stand. The top's row relays are built for two columns and
       three rows, so slices 2 and 3 would also lose theirs.
     - serious
     - The derivative keeps two columns and three rows in the main part's
       slice order. No top wire crosses more than one slice.
     - make PART=p1 crossings-top on the routed top (R49)
   * - 28
     - The flat timing session and the floorplan check named the main part's
       levels, expected 24 macros and an outline long east-west, with one
       pipeline in each half and a centre gap for the south pins.
     - serious
     - The scripts take the part's figures from its settings file (macro
       count, outline and orientation, macro rows, pin gaps, level names).
     - every own check run with PART=p1, and its damaged-input run (R50)
   * - 29
     - An RTL edit for the derivative would synthesize the main part again,
       while the placement's name patterns, the B0 frozen table and the touch
       counts are taken against A0's routed database.
     - serious
     - rtl/ stays as released. The derivative's package is a copy generated in
       its build folder. After a flow change the main part is rebuilt and its
       routed DEF and GDS are compared with the released ones.
     - R46 and R51
