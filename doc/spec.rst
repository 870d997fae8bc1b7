========================================
Depth-of-field engine: specification
========================================

.. sectnum::

The depth-of-field engine blurs each video frame by depth. It forms each output
pixel as the normalized sum of a disc of boxes, read from a summed-area table
(SAT) of the pixel's stripe. The stripe fetch delivers a frame as vertical
stripes 128 columns wide, with 11 halo columns on each side and no halo rows, so
a stripe gives 106 output columns. Each stripe runs whole in one of twelve
pipelines, two in each of six identical slices (dof_slice). The top level
(dof_top) steers input beats to the pipelines and merges their output into one
stream. What is seen at the ports of both levels is specified in
Depth-of-field engine: interface.

RTL freeze
==========

The RTL is frozen. Its last change is commit 72d6e2e (relay and reset stages
in the channels, for the top's cross-die hops), and the frozen files are
rtl/ as of that commit. The first full pass (routing, GDS and whole sign-off
at both levels, flat timing across them) called for no RTL change: each miss
it met was closed in the constraints or the flow, as the run records R14 to
R19 give (see Runs). Any later RTL change needs a reason from a report, a
review finding or a failing test, named in its commit.

Design
======

The engine is built in ASAP7 and signed off first at 1.42 GHz (stepping A0). The
1.48 GHz point (stepping B0) is reached by timing ECO on the A0 databases,
without changes to the RTL, the floorplan, the power grid or the clock tree. The
main figures are given in the following table.

==========================  =====================================================
Item                        Value
==========================  =====================================================
Core clock, A0              1.42 GHz (704 ps)
Core clock, B0              1.48 GHz (675 ps)
Scan shift clock            200 MHz (5.0 ns)
Slices                      6, with PIPES_PER_SLICE = 2, so 12 pipelines
SRAMs                       144 fakeram_256x128, 24 per slice
Cells (estimate)            52,000 per slice, 22,000 at the top, 335,000 in all
Rate limit                  25 cycles per input pixel (681 Mpix/s at A0)
Rate of the schedule        20.9 cycles per input pixel (816 Mpix/s at A0)
Setup corner                SS, 0.63 V, 100 C, with 5% OCV
Hold corners                SS and FF, with 5% OCV
==========================  =====================================================

Rates are counted in input pixels, halo columns included. In this unit 4K60 needs
3,840 x 128/106 x 2,160 x 60 = 601 Mpix/s.

Arithmetic
==========

SAT entry
---------

A SAT entry holds four running sums, 78 bits in all: R, G and B at 20 bits each
and depth at 18 bits. The entry of column c and row y of a stripe is
S(c, y) = rowsum(c, y) + S(c, y-1), where rowsum(c, y) is the sum of row y from
column 0 to column c. Row -1 and column -1 read as zero.

The sums wrap modulo 2^20 and 2^18. A difference of wrapped entries is exact as
long as the true box sum fits the width. The largest box is 23 x 23 = 529 pixels,
set by the largest half-size of 11, and its sums fit as the following table
shows.

=========  =============  =======================  ==========  =============
Channel    Pixel range    Largest box sum          Width       Modulus
=========  =============  =======================  ==========  =============
R, G, B    0 to 1,023     529 x 1,023 = 541,167    20 bits     1,048,576
Depth      0 to 255       529 x 255 = 134,895      18 bits     262,144
=========  =============  =======================  ==========  =============

Box sums and banks
------------------

A box of half-width a and half-height b centered on (x, y) has the sum::

    S(x+a, y+b) - S(x-a-1, y+b) - S(x+a, y-b-1) + S(x-a-1, y-b-1)

Its corner columns differ by 2a+1 and its corner rows by 2b+1. Both are odd, so
the four corners take all four combinations of row parity and column parity.
Entries are stored in four banks by (row parity, column parity), and each box
reads each bank once. Two reads of one box do not contend for a macro.

The two added corners differ in both parities, so they fall in one diagonal pair
of banks, either {00, 11} or {01, 10}. The combiner forms
(bank 00 + bank 11) - (bank 01 + bank 10) on each channel and negates the result
when the corner (x+a, y+b) lies in bank 01 or 10. No crossbar is placed between
the banks and the combiner.

Clipping
--------

A box that reaches above row 0 or below the last row H-1 is clipped to the
stripe. Columns need no clipping, because output columns 11 to 116 with
half-widths up to 11 reach columns -1 to 127 only.

Clipped corners keep one read in each bank, as follows:

* A bottom corner row beyond H-1 becomes H-1 or H, whichever differs in parity
  from the top corner row (either, when the top corner is clipped too). After the last input row the builder writes row H of
  zero pixels, so S(c, H) = S(c, H-1) and either row gives the same sum.
* A top corner row below 0 reads as zero. Such corners, and corners in column
  -1, are not stored and not read. A zero top corner takes the row parity
  opposite to the bottom corner row, so the combiner puts its zeros in the two
  banks that the box does not read.

Note that a top corner fixed at row -1 would put its zeros in the banks of the
bottom corners whenever the bottom row is odd (for example y = 0 and b = 1), and
the combiner's sign rule would then fail. The area of a clipped box is::

    (2a+1) x (min(y+b, H-1) - max(y-b-1, -1))

Near-depth test and normalizer
------------------------------

Depth codes grow with distance, and the rule for dropping a band is given in
Depth-of-field engine: interface, section 4.2. The test compares the band's depth
sum with (dc - T) x A and needs no division. The factor dc - T lies in -255 to
255 and the band area A is at most 529, so the product and the comparison fit
19 bits signed.

The centered box is never dropped and always holds the center pixel, so the
accepted area is 1 to 529 (10 bits), and the color sums stay below 2^20. The
normalizer divides each of the three color sums by the accepted area, rounded to
nearest, in three pipelined dividers.

Pipeline
========

Units
-----

A pipeline contains the units of the following table, in data-flow order. The
two table sets are shared by the slice's pipelines, with a read port for each.

=================  =============================================================
Unit               Function
=================  =============================================================
Input FIFO         4 beats of dispatch data, one credit returned per beat taken
SAT builder        running row sum in a one-cycle loop, adds the entry above,
                   writes one entry per input pixel
Banks 0 to 3       768 words of 78 bits, three macros behind a 3:1 read mux
Sequencer          center read, radius lookup, kernel walk, corner addresses
                   and clipping
Table sets 0, 1    depth-to-radius table, kernel table and threshold
Combiner           four registered corner reads to one box sum, with the sign
                   fix
Near-depth test    band difference, then the compare against (dc - T) x A
Accumulator        color sums and accepted area, in a one-cycle loop with the
                   band-drop select
Normalizer         three pipelined dividers
Output FIFO        pairs two pixels of one line into a beat with the stripe's
                   TID, and holds 4 beats
=================  =============================================================

The row sum and the accumulator are one-cycle loops and cannot be pipelined.
Everything that feeds them (the corner reads, the band difference, the multiply
and the compare) is registered ahead of the loop, so each loop holds only its
adders and a select.

Schedule
--------

Each pipeline cycle is one of three kinds:

* A write cycle writes one SAT entry into one bank.
* A center cycle reads the 1 x 1 box of the next output pixel to obtain its
  depth.
* A box cycle reads one box of the current kernel.

The kernel of radius r is a centered box followed by its bands, each band two
boxes. The center cycle of pixel n+1 is issued during the kernel walk of pixel
n, so the radius lookup and the kernel table read add no idle cycles. Halo
columns cost their write cycle only.

Cycle budget
------------

The worst case is radius 11 everywhere with 11 bands, 23 boxes a pixel. The cost
of one stripe row is given in the following table.

==============  =========================  ==========
Cycles          Count                      Total
==============  =========================  ==========
Write           128 columns                128
Center          106 pixels                 106
Box             106 pixels x 23 boxes      2,438
Row                                        2,672
==============  =========================  ==========

A row therefore costs 2,672/128 = 20.9 cycles per input pixel. Twelve pipelines
take 12 x 128/2,672 = 0.575 input pixels a cycle, which is 816 Mpix/s at A0 and
851 Mpix/s at B0. The limit of 25 cycles per input pixel allows 3,200 cycles a
row, 681 Mpix/s at A0 and 710 Mpix/s at B0, so the schedule keeps 528 cycles a
row (16.5%) in reserve.

Over a whole stripe of H rows the builder writes H+1 rows (the input rows and the
zero row), so a stripe costs (H+1) x 128 + H x 2,544 cycles. The rows written
before the first output row are paid back by the last output rows, which have no
rows left to write.

The schedule assumes that input is waiting whenever the builder needs it. The
write run after each output row (section 4.2) needs 12 beats in 24 cycles,
three times the input FIFO, so the rest of the run waits for beats that come
over the shared input stream. These waits and the start of each stripe are paid
from the reserve of 528 cycles. The sustained workload of the testbench
measures the result. It loads radius 11 with 11 bands for every depth code,
sends 2N + 1 one-row stripes for N pipelines one after another, each whole,
with m_axis_tready high, and counts the data beats taken from the first beat of
stripe N + 1 to the first beat of stripe 2N + 1, a round in which every
pipeline is busy.

The ports carry the load easily. At the schedule's rate the input takes 0.29
beats a cycle and the output 12 x 53/2,672 = 0.24 beats a cycle.

Memories
========

Banks
-----

Each bank holds the entries of one row parity and one column parity of the
24-row window, 12 rows x 64 columns = 768 entries, in three fakeram_256x128
macros of four rows each. Bits 78 to 127 of each word are unused and written as
zero. An entry (c, y) is placed as the following table gives.

====================  ========================================
Field                 Value
====================  ========================================
Bank                  (y mod 2, c mod 2)
Window row            w = y mod 24
Macro in the bank     (w div 2) div 4, from 0 to 2
Word address          ((w div 2) mod 4) x 64 + (c div 2)
====================  ========================================

The macro is single-ported. Its only timing view is typical, with 218 ps from
clock to read data and 50 ps of setup and hold, and sign-off derates such a view
by 10%, to 240 ps and 55 ps. Figures that rest on these values are estimates.
Read data is undefined while ce_in is low, so it is used only in the cycle after
an enabled read. The wrapper dof_sram is the only module that names the macro.
Note that the kit's behavioral model ORs a written word into the old one, so the
testbench uses a macro model that overwrites.

Window and write order
----------------------

While output row y is produced, the window holds rows y-12 to y+11, which covers
the corner rows of half-heights up to 11. The builder writes row y+12 into the
storage of row y-12, the same window row.

Column c of row y-12 is read by output pixels c-11 to c+12, last by pixel c+12.
The builder therefore writes column c of row y+12 only after pixel c+12 of row y
has issued its last box, 13 columns behind the sequencer. Columns 0 to 103 are
written one per kernel walk, during pixels 13 to 116. Columns 104 to 127 follow
the last pixel of the row as a write run of 24 cycles. Column c of row y+12 is
first read by pixel c-11 of row y+1, so the run must reach column 104 before row
y+1 reaches pixel 93.

Before the first output row the builder fills rows 0 to 11 (or 0 to H, for a
stripe of H < 12 rows) with write cycles alone. Row H-1 is written during output
row H-13 and the zero row during output row H-12. The builder thus learns from
s_axis_tlast that row H-1 is the last before the sequencer starts output row
H-11, the first that is clipped at the bottom.

Entry above
-----------

In write cycles the builder reads the entry five columns ahead, S(c+5, y-1), into
a five-entry queue. Every macro input is registered, so a read takes four cycles
to reach the queue, and back-to-back writes need a lead of at least four
columns. The lead is odd, so the entry read has the other column parity and the
other row parity than the one written, and never lies in the bank being written.
No path runs from a macro through the adders into a macro in one cycle. The
reads that run past the end of a row wrap to the first five columns of the next
row, so those columns need no registers of their own.

Top logic
=========

Ingress
-------

The ingress takes the input stream through a skid buffer and decodes
configuration beats. Its stripe table holds the state of each of the 64 TIDs
(free, open or draining) and the pipeline of each open stripe. A stripe is given
to the lowest-numbered free pipeline at its first beat, with its TID and its
table set, and the TID then travels with the stripe through the pipeline and
returns on each output beat. Each data beat is broadcast with its pipeline
number to all slices. The ingress registers the beat once more for each slice
row, in the west strip, so no top wire spans more than one slice and one channel
in a cycle.

A pipeline is free once its last output beat has left the slice. Its TID stays
reserved until that beat is accepted at m_axis, so a new stripe with the same
TID cannot overtake the old one in the egress.

Credits
-------

Flow control into and out of the slices uses the credits of the following table.
No ready signal crosses the die within a cycle.

=====================  ========  =====================  ==================  ==================
Loop                   Depth     Counter after reset    First credits       Round trip
=====================  ========  =====================  ==================  ==================
Input, per pipeline    4 beats   0, in the top          4, when the slice   8 cycles (slice 0)
                                                        leaves reset        to 14 (slice 5)
Output, per slice      4 beats   4, in the slice        none                5 cycles (east
                                                                            column), 9 (west)
=====================  ========  =====================  ==================  ==================

A round trip runs from the cycle in which a beat spends a credit to the first
cycle in which that credit can be spent again, while no FIFO on the way holds
the beat back. The input round trip grows by 2 cycles for each further register
stage between the ingress and a slice, one each way (section 12). The input
FIFO holds one turn of the sender (four beats of a stripe), so a turn to an
empty FIFO is taken without stalling the stream, and four credits over a round
trip of up to 14 cycles carry a stripe sent alone at one beat every 3.5 cycles,
the first-row rate of Depth-of-field engine: interface, section 7. A slice
needs 2 x 53/2,672 = 0.04 output beats a cycle, and four credits over a round
trip of up to 9 cycles sustain 0.44.

Egress
------

The egress holds a FIFO of 4 beats for each slice and forwards their beats to
m_axis round-robin. It tells the stripe table when a stripe's last beat is
accepted. s_axis_tready and m_axis_tvalid come from registers.

Table sets
----------

Each slice keeps both table sets, held in clock-gated flops and shared by its
pipelines. A set holds a depth-to-radius table of 256 entries of 4 bits, a kernel
table of 12 radii with 12 entries each, and an 8-bit threshold. Configuration
beats are sent to all slices and need no credit. The top counts the open and
draining stripes of each set and keeps a configuration packet waiting while its
set is held, as Depth-of-field engine: interface, section 3.2 describes.

Clocking
========

The engine has one clock, clk, timed in the modes of the following table. No
clock is generated or divided inside the engine.

===========  =========  =======  ==========  ===========================
Mode         Period     scan_en  scan_mode   Uncertainty, setup and hold
===========  =========  =======  ==========  ===========================
func, A0     704 ps     0        0           20 ps, 8 ps
func, B0     675 ps     0        0           20 ps, 8 ps
shift        5.0 ns     1        1           20 ps, 8 ps
===========  =========  =======  ==========  ===========================

Each slice builds a clock tree from its clk pin. The SRAM clock pins are reached
a designed offset ahead of the logic, at least 40 ps at FF. The offset moves time
from the paths into the macros to the paths out of them, as the following table
shows at B0 with the derated macro figures (estimates).

===============================  ================  ================
Path                             No offset         40 ps offset
===============================  ================  ================
Macro read into corner register  415 ps            455 ps
Logic into macro                 600 ps            560 ps
Hold at macro, 55 ps + 8 ps      63 ps             23 ps
===============================  ================  ================

The first row is the time left for the bank mux, the wire and the register's
setup. The second is the time for the logic and wire ahead of the macro's setup.
The last is the hold time that the data path into the macro must supply, which a
flop's clock-to-output nearly covers alone.

The SRAM clock pins stand at the north and south edges of the slice, as far
from the clk pin as any register, so no tap of the register tree reaches them
40 ps early. The flow therefore builds the SRAMs a tree of their own from a
root buffer beside the register tree's root, and delays the register tree's
root by buffer stages until the smallest lead at FF reaches 50 ps on the
placement estimate. The tree step fails if any macro's lead at FF lies outside
40 to 80 ps. The SRAM tree is mostly wire and the register tree mostly cells,
so the offset is not the same at every corner: at SS it is about twice that at
FF. The following table gives the leads of the tree step, on the placement
estimate, of the routed slice of record R14 (see Runs).

===========================  ===============  ===============
Figure                       FF               SS
===========================  ===============  ===============
Mean register arrival        220.6 ps         357.5 ps
SRAM lead, least to most     57.5 to 62.5 ps  112.1 to 116.7 ps
===========================  ===============  ===============

The larger offset at SS leaves less hold on the macro read paths there, which
the hold repair covers.

The top's clock enters at the clk pin in the middle of the south edge, at the
foot of the channel between the slice columns. From there a trunk of SLVT
buffers (BUFx16f) runs up that channel to the middle row channel, and from
there down to the south strip and up to the upper row channel, and along
each of these to the six slice clk pins, which lie on the slices' south edges.
Every slice pin sits behind seven buffers about 115 um apart, the longest
way that keeps the slew at the end of each wire under its limit. The pin on
the middle row, which has no spine wire to cover, gets its two spine buffers
beside the centre, and delay buffers in front of the earlier pins take up the
difference that the wires leave. The trunk's nets are routed at double width
and spacing. After routing, only the threshold of some trunk buffers changes
(see below), and the B0 ECO keeps the trunk as it is.

The top's registers hang on taps of the trunk. They are grouped by the
100 um square they stand in (small groups join the nearest large one), and
each group gets a chain of buffers from the nearest slice pin driver, through
the strips and channels only, to its centre. Registers and clock gates of a
group get separate taps. The tree builder then builds the clusters below
each register tap and below each clock gate, and each tap, and each gate, is
delayed until its registers reach the mean arrival at the slice pins plus the
slices' own mean register arrival behind their pins (325 ps at SS, 203 ps at
FF, from the slice's views), so that paths across a slice edge see the skew
of a flat tree.

The trunk's insertion budget follows from the input ports. Their budget
(input_pct 0 to 40) counts from a top register at the mean arrival, with no
pessimism removed between that register's branch and the capturing
register's. The 5% derates therefore cost an input path about 0.10 ps of
setup at SS for each picosecond of register latency, and about as much hold
at FF, which the hold delay repays at about 1.9 times its FF delay at SS.
The trunk is part of that latency at a share of about 0.67 at FF, so each
picosecond of trunk costs an input path about 0.23 ps of setup at SS. With
the stock tree (409 ps to the slice pins at SS) the input paths missed by
22 ps at A0 (record R24), and B0 leaves them a further 17 ps less (29 ps of
period less 12 ps of input budget). The trunk must therefore be at least
39 / 0.23 = 170 ps shorter, a bound of 239 ps at SS to the farthest slice
pin. The output budget counts from the same mean arrival, so a picosecond of
trunk costs an output path the same 0.10 ps of setup through its launching
register's derate, and the outputs, which met with the stock tree, set no
tighter bound. The routed trunk reaches its farthest slice pin at 247.8 ps
(record R29), 9 ps over the bound, which by the same rates costs the input
paths about 2 ps. They still meet 675 ps (+7.2 ps in the flow's timing of
R29, +20.6 ps in sign-off's timing of R31), because the top's repair now
works on sign-off's timing and no longer pads the input paths' hold, which
took part of the 22 ps of R24. The clock report of the tree step and of the
routed top gives the figures at SS and FF (see Runs).

The tree step balances on estimated wires. Routed and extracted, the trunk
reached the slice pins about 10 ps later than estimated and 9.6 ps apart,
and the register trees about 6 ps sooner, so the top's registers lay 14 ps
ahead of their aim and one slice's registers 22.7 ps behind the top's
(record R36). The ECO stage of the routed top therefore balances the clock
again on its own extraction, with threshold swaps only, which keep every
footprint and wire. Each slice pin more than 2 ps ahead of the latest first
takes slower thresholds on its own trunk buffers (SLVT to LVT to RVT, the
driver first), and then each tap brings its registers to the aim by turning
its series buffers (its delay buffers, then the tap buffer) from LVT to RVT.
A swap that leaves a pin or a group farther from its aim is taken back.
The swaps move the latest slice pin by less than 1 ps, so the trunk bound
above stays missed by the same 9 ps (record R43).

Clock gating uses one wrapper, dof_clock_gate, an integrated clock gate whose test
enable is scan_en. It gates the table sets, the FIFOs and each pipeline stage
that stalls.

Timing plan
===========

Port budgets
------------

Port budgets at the top are 40% of the period for inputs and 50% for outputs,
against the mean clock arrival at the registers, in both modes. The outputs get
the larger share because the ISP's blend stage sits farther away than the stripe
fetch. The budgets in func mode are given in the following table.

=======================================  ==========  ==========
Budget                                   A0          B0
=======================================  ==========  ==========
Period                                   704 ps      675 ps
Input delay, outside the engine (40%)    282 ps      270 ps
Input pin to first register              402 ps      385 ps
Output delay, outside the engine (50%)   352 ps      338 ps
Last register to output pin              332 ps      317 ps
=======================================  ==========  ==========

The inside figures are the period less the outside share and the 20 ps setup
uncertainty. The input and output registers sit in the west and east strips,
next to their pins.

Every slice port is registered inside the slice within 20 um of its pin, so the
top owns most of the cycle on its wires. The slice's own budgets, also against
its mean register arrival, are given in the following table.

=======================================  ==========  ==========
Slice budget                             A0          B0
=======================================  ==========  ==========
Input, outside the slice (70%)           493 ps      473 ps
Input, earliest change (5%, at most      35 ps       34 ps
35 ps)
Output, outside the slice (75%)          528 ps      506 ps
=======================================  ==========  ==========

An input's path inside the slice bears the derates on two clock branches of
about 300 ps each at SS, so it keeps 30% of the period against 25% for an
output. The earliest change is the clock-to-Q and wire of the top's channel
register on a tree balanced to the slice's mean arrival, and it spares the
slice its input hold buffers. The top buffers where a slice input, a scan
input included, would change earlier; the top's timing of the slice's views
and the flat timing across both levels check it. The longest of them crosses a
slice in its M6 bands and cannot be buffered there. From the kit's M6 resistance
and capacitance, 335 um of M6 is about 90 ps (an estimate), well inside the
cycle.

Critical paths
--------------

The critical paths are expected in the slice:

* the SRAM read through the bank mux into the corner registers,
* the builder's path from the entry-above queue through the adders into the
  macros,
* the row-sum loop and the accumulator loop.

Margins for B0
--------------

B0 may not change the RTL, so the RTL is pipelined until the slice's placed slack
at the B0 period is within 5% of that period (34 ps). The A0 flow signs off at
704 ps but repairs to a setup margin of 30 ps, which leaves its paths at 674 ps,
about the B0 period. The B0 ECO then closes only the paths that this margin did
not cover, within its limits of 5% of a level's instances touched, no flop
added and at most 32% SLVT.

The A0 share of SLVT cells at each level follows from those limits. The ECO's
strongest move is a swap to SLVT, which keeps the footprint and the wires, and
at most 5% of the instances may be touched, new buffers included. A round
that spends its whole touch budget on swaps and SLVT buffers raises the share
by at most 5 points, so A0 must stay under 27%. A0 aims at 20% at most, which
leaves room for a second round and for cells that the ECO removes.

Flat timing
-----------

Sign-off times the top with the slice's Liberty model, which leaves out the
paths inside the slices and the slices' own clock trees. Both levels are
therefore also timed flat. The top's netlist is linked with a copy of the
routed slice netlist in each of the six instances, and each copy reads the
slice's SPEF. The top's SDC of each mode is read with propagated clocks and
its 5% derates. The SRAMs stand only in the slices, so they keep the 10%
derates of the slice's SDC for their typical-only view.

Each mode and corner is timed in a session of its own, with the checks of the
following table.

=====  ======  ============
Mode   Corner  Checks
=====  ======  ============
func   SS      setup, hold
func   FF      hold
shift  SS      setup, hold
shift  FF      hold
=====  ======  ============

Each failing endpoint is counted in one of three classes. A path lies inside a
slice when both its ends are in the same slice, on the top only when neither
end is in a slice, and crosses the levels otherwise. A negative worst slack
fails the check unless it is listed as pending under the key
flat_CHECK_MODE_CORNER (for example flat_hold_func_ff). A missing file, a
loaded net without parasitics, or a SPEF that names a net or pin that the
netlist lacks stops the session.

Note that the port budgets then count from the mean arrival over every
register of the flat design, the slices' included, whereas the top's sign-off
counts the top's own registers alone.

The clock is measured in the same flat sessions, in func mode at SS and FF. The
insertion delay and skew are reported at the top's registers, at each slice's
clk pin, and at the registers and SRAM clock pins inside each slice. For each
slice the report also gives the insertion behind its clk pin, its register mean
against the top's, and the lead of its SRAMs over its registers.

The slice clk pins may spread by at most 20 ps, and each slice's register mean
may lie at most 20 ps from the top's, at SS and at FF. The limit is the
constraints' setup uncertainty, which each level already reserves for skew
between two of its registers, so that a path across a slice edge sees no more
skew than a path inside one level. The clock report fails a figure over the
limit unless signoff/pending lists it under clock_spread_CORNER or
clock_offset_CORNER.

Floorplan
=========

The outlines of both levels are fixed at RTL freeze. The slice's comes from
the area measured on its scan netlist before placement, and the top's from the
slices, the channels and the strips.

Slice outline
-------------

The slice is sized at 58% starting utilization, counted as standard-cell and
macro area over core area on the scan netlist before placement, in a rectangle of
about 1.6:1, long east-west. The flow's floorplan step computes the outline from
the measured area and writes it to its report. The following table gives the
derivation, from the floorplan report of the CI run on the frozen RTL.

==========================================  ==================
Item                                        Area or size
==========================================  ==================
One macro, 16.72 x 84 um                    1,404.5 um2
24 macros                                   33,707.5 um2
Standard cells of the scan netlist          8,782.9 um2
Sum                                         42,490.4 um2
Core at 58%                                 73,259 um2
Core at 1.6:1                               342.37 x 213.97 um
Width on the 0.054 um site grid             342.414 um
Height in whole steps of 2.16 um            216.000 um
Slice outline and die, no margin            342.414 x 216.000 um
Die area                                    73,961.4 um2
Starting utilization on that outline        57.4%
Aspect ratio                                1.585:1
==========================================  ==================

Rounding the height up to whole 2.16 um steps takes the utilization from 58%
to 57.4%. Before any layout the plan estimated about 7,000 um2 of standard
cells (52,000 cells) and an outline of about 335 x 210 um.

The outline holds the macro rows. Two rows of 84 um leave a central band of
48 um in 216 um. Across the slice each pipeline takes six macros and three pin
channels, 6 x 16.72 + 3 x 12 = 136.3 um, and the two pipelines leave a gap of
69.8 um for the table sets between them.

Macros
------

Each half of the slice holds one pipeline. Its 12 macros stand in two rows, six
flush with the north core edge and six flush with the south core edge. Banks of
even row parity take the north row and banks of odd row parity the south row,
each bank three adjacent macros.

All pins of the macro lie on one long edge, on M4. The following table gives
where the pins in use lie, measured from the macro's lower edge in its frame.

====================================  ================
Pins                                  From lower edge
====================================  ================
Read data, rd_out[77:0]               0 to 22 um
Write data, wd_in[77:0]               39 to 61 um
Address, enables and clock            78 to 84 um
====================================  ================

Macros are paired back to back, with a pin channel of about 12 um between the
two pin edges of a pair. The orientations of the following table bring the read
pins of both rows next to the central band.

=======  ====================  ================
Row      Banks                 Orientations
=======  ====================  ================
North    00, 01                R0 and MY
South    10, 11                MX and R180
=======  ====================  ================

The write data, address and clock nets therefore run up the pin channel to the
far end of the macro, while the read data leave at the band.

Central band and pins
---------------------

The central band, about 42 um tall and as wide as the slice, holds the logic.
Each pipeline's combiner sits at the center of its half, equally far from its
four bank muxes, which sit at the mouths of the pin channels. The shared table
sets sit between the two halves. Dispatch pins are on the west edge and output
pins on the east edge, both at the height of the central band. Scan pins, clk
and rst_n are on the south edge. The slice routes on M1 to M6.

M6 reservation
--------------

The top reserves a third of the slice's M6 tracks. The slice keeps them as
horizontal bands spread evenly over its height, about 2.3 um of every 7 um,
free of the slice's wires and straps. Its M6 straps lie between the bands, so
each cell and macro stays within a few microns of an M6 strap.

At the M6 pitch of 64 nm, 7 um holds 109 tracks, of which the band takes 36. The
30 bands of a 210 um slice hold about 1,090 tracks. The top's bus across one
slice is at most about 90 wires (88 dispatch bits and 2 credit returns across a
west-column slice, 70 output bits and 1 credit across an east-column slice).

Top
---

The top places the six slices, all R0, in two columns and three rows, with
channels of 12 um between them. A strip of 30 um along the west edge holds the
ingress and one along the east edge the egress (15 um strips overflowed beside
the stream pins). The top routes on M1 to M7.

The top's outline follows from the slices, as the following table shows. The
floorplan step computes it and writes it to its log.

==========================================  ==================
Item                                        Size
==========================================  ==================
Width: west strip, two slices, one          30 + 2 x 342.414 + 12 + 30
channel, east strip                         = 756.828 um
Height: south strip, three slices, two      12 + 3 x 216 + 2 x 12 + 12
channels, north strip                       = 696.000 um
Core on the site and row grid               756.864 x 696.060 um
Core margin on each side                    2.16 um
Die                                         761.184 x 700.380 um
Die area                                    533,117 um2
==========================================  ==================


A bare wire across a slice (about 342 um) delays a signal by about 93 ps on
M6 and 82 ps on M7 (0.38 RC of the kit's layer resistance and capacitance),
and its far end rises in about 220 ps and 194 ps (0.9 RC), before the
driver's own share. No buffer can stand over a slice, so such a wire could
not be repaired against slew or coupling, and no register-to-register hop may
cross a slice.
Every cross-die stage is placed in a horizontal channel instead, where its wire
runs straight and can be buffered. The dispatch to the east column and its
credits pass one relay stage halfway along the channel, and the output of the
west column and its credits pass two, the second in the east strip. The egress
takes its reset through a stage in the channel and one in the east strip, and
the east-column slices take one more reset stage than the west column.

Power
=====

The power grid is built of the layers in the following table.

==========  ========================================  ====================================
Layer       Slice                                     Top
==========  ========================================  ====================================
M1, M2      cell rails                                cell rails
M5          straps across the macros' M4 supply pins  --
M6          straps between the reserved bands,        --
            which are the slice's supply pins
M7          --                                        straps over the slices, landing on
                                                      the slices' M6 straps
M8, M9      --                                        grid fed at points on a bump pitch
==========  ========================================  ====================================

The slice hangs from the top's grid, so their static drops add. The limit of
2.5% per rail at SS (15.8 mV at 0.63 V) is split into 1.0% (6.3 mV) for the slice
and 1.5% (9.5 mV) for the top, because the top's grid carries the current of all
six slices. A slice was planned at about 80 mW, counting 2.5 mW for each of its
24 SRAMs and about 20 mW for its logic. Its own sign-off run (record R20) reads
176.2 mW on the workload, which is 280 mA per rail at 0.63 V (an estimate, since
the SRAMs have a typical view only).

The slice's abstract gives each supply pin its M6 straps and the M6 landing of
every M5 to M6 via on them (3,937 a rail), so that the top's drop analysis takes
each slice's load in where the slice's own grid delivers it.

Scan
====

Every flop is a scan flop. The engine has 28 chains, 4 in each slice and 4 in
the top, with scan_in and scan_out on the south edge of the top and of each
slice. Shift runs at 200 MHz with scan_en and scan_mode high. The clock gates'
test enable is scan_en, so gated flops are clocked during shift. scan_mode high
holds the internal reset inactive, so rst_n does not disturb a shift.

Reset
=====

ASAP7 has no scan flop with an asynchronous reset, so all resets inside the
engine are synchronous. rst_n passes a two-flop synchronizer (dof_sync) in the
top. The behavior at the ports is given in Depth-of-field engine: interface,
section 6. The lengths below are derived from the stages that a reset must
cover, which the following table lists.

==============================================  ===============
Stage                                           Cycles
==============================================  ===============
rst_n synchronizer                              2
Reset distribution to a slice's logic           1 to 4
Reset distribution to the egress                2
Top registers, ingress to a slice and back      1 to 4 each way
Top registers, slice to the egress and back     0 to 2 each way
Slice port registers                            1 each way
==============================================  ===============

rst_n must be held low for at least 3 cycles of a running clk. The first edge
after rst_n falls may sample it in a metastable state. The second edge samples
it cleanly, and the third cycle is margin for the skew of rst_n against clk.

The synchronizer stretches the internal reset to 16 cycles after the
synchronized rst_n rises. The egress leaves reset 2 cycles after the rest of
the top, through its own stages, and a second two-flop synchronizer of rst_n
beside it clears the output port from the third edge after rst_n falls.

A slice's reset passes r stages in slice row r (0 to 2), one more in the centre
channel for the east column, and the slice's own reset register. Each slice
therefore enters and leaves reset 1 to 4 cycles after the top (slice 0 first,
slice 5 last), and is in reset together with the top for at least 16 - 4 = 12
cycles. Between the ingress and a slice, a beat passes up to three row
registers and the centre-channel relay of the east column, and an input credit
passes that relay and up to three credit registers. Between a slice and the
egress, a beat or an output credit passes the two relays of the west column.
The longest path in flight between the top and a slice is therefore 4 + 1 = 5
cycles each way, and the longest credit round trip is 14 cycles (section 6.2),
less than the top's reset of at least 16 cycles. A beat or credit sent just
before its sender entered reset therefore reaches its receiver before the
receiver leaves reset, and none survives the reset.

After the reset, the top sends no beat to a slice before that slice has returned
its input credits. s_axis_tready stays low until every slice has done so, so no
configuration beat reaches a slice in reset. The egress returns no output
credits after reset, because each slice's counter starts full.

Sizing parameter
================

The sizing parameter PIPES_PER_SLICE (range 1 to 2, planned 2) lives in the
package dof_pkg, which both levels import. The top instantiates the slice without
override and derives its pipeline count, stripe table, credits and the sender's
limit of open stripes from the same constant. It stays at 2 unless the first
synthesis shows that 1 comes nearer the planned size. Both levels stay under the
110,000 cells that sign-off handles in one ASAP7 level. The two settings compare
as the following table shows.

================================  ==================  ==================
Figure                            2 (planned)         1
================================  ==================  ==================
Pipelines, open-stripe limit      12                  6
SRAMs                             144                 72
Cells (estimate)                  335,000             200,000
Rate of the schedule, A0          816 Mpix/s          408 Mpix/s
Rate at the limit, A0             681 Mpix/s          341 Mpix/s
Covers                            4K60 (601 Mpix/s)   4K30 (300 Mpix/s)
Slice outline (planned)           335 x 210 um        150 x 240 um
================================  ==================  ==================

At 1 a slice holds one pipeline, both table sets and 12 macros (16,854 um2), and
about 30,000 cells (4,000 um2, an estimate). At 58% and 1.6:1 that gives about
240 x 150 um, and neither two macro rows (168 um tall) nor one row (273 um long)
fits it lying east-west. The same arrangement of one pipeline fits with the long
side north-south, about 150 x 240 um, with a central band of about 70 um.

B0 timing ECO
=============

B0 runs the core clock at 675 ps (1.48 GHz) on A0's routed slice and top. It
is made by timing ECO rounds on A0's routed databases alone, and the RTL, the
netlist function, the floorplan, macro placement, pins, power grid and clock
tree stay as A0 has them. A round may resize a cell, change its threshold, or
add or move a buffer. The functional constraints are read with PERIOD at 675,
which scales the port budgets of Port budgets. Scan shift stays at 200 MHz.
The slice's round comes first, and the top is timed and repaired with the B0
slice's views (make b0 builds both levels from A0).

Round
-----

A round reads A0's routed database and the parasitics that A0's sign-off
extracted for each corner, and it times by the tables with 5% OCV, as sign-off
does. It takes the fill out, repairs setup at SS and hold at SS and FF, and
places new and resized cells around all others, which keep their places. Every
net whose pins changed, moved or are new loses its wires and is routed again.
A change of threshold alone keeps the wires, since the three thresholds of a
cell share one layout. The fill is then laid again and the round writes its
database, DEF, netlist and SPEF. The aims of the repair are given in the
following table.

=============================  ==========  ==========  =========================
Aim                            Slice       Top         Moves
=============================  ==========  ==========  =========================
Setup slack, func SS           24 ps       20 ps       size, Vt, buffer
Hold slack, func SS and FF     2 ps        3 ps        buffer, size
=============================  ==========  ==========  =========================

No round swaps pins, copies gates, rebuilds logic or removes buffers. The
slice aims at A0's setup slack at sign-off and at the hold margin of A0's own
timing ECO. The top's worst setup paths are its input-port paths, whose slack
the clock latency of their registers sets (see Clocking), so the top aims at
the setup aim of its own layout steps at the B0 period (20 ps) and at the hold
margin of its A0 timing ECO. At the top a repair runs
only where an endpoint lies under its aim, because the hold repair otherwise
pads endpoints that already meet it. Every cell of the trunk and of the
clusters below it (clktrunk_*, clkpin_*, clkdelay_*, clkbuf_*) and every clock
net is kept from the repair by do-not-touch.

The top reads the B0 slice's Liberty at each corner, written from the slice
round's database and SPEF in one session a corner, from a copy of the slice's
functional constraints without set_driving_cell and without the false paths
of the scan ports, as A0's views are written (make b0-views-slice). The slice
round keeps every pin and the outline, so the top keeps A0's abstract of the
slice.

Limits
------

Each round is held to the limits of the following table against A0's routed
layout of its level, by the project's own check (make b0-check-slice,
b0-check-top).

===========================  =================================================
Limit                        Rule
===========================  =================================================
Instances touched            at most 5% of A0's instances, rounded down
Flops                        none added
Clock tree                   the same clock nets, with the same drivers and
                             sinks, and every cell on them that is no
                             register, SRAM or slice keeps its master and place
SLVT share                   at most 32% of the standard cells
Supply wiring                the SPECIALNETS of the DEF unchanged
===========================  =================================================

A0's instances are the standard cells, SRAMs and slices of A0's routed DEF,
fill and tap cells aside (59,182 in the slice and 17,320 at the top, so at
most 2,959 and 866 touched). An instance counts as touched when it is added,
removed, or changed in master (size or threshold), place, orientation or
placement status, so that a buffer added counts once and a resized cell that
also moved counts once. Fill and tap cells are never counted. A flop is any
cell whose master begins with SDF, DFF, DHL, DLL, ICG or ASYNC. The SLVT
share counts the standard cells of the round's DEF, fill and taps aside, whose
masters end in _ASAP7_75t_SL.

Each round's netlist is proved equal to A0's netlist and to the RTL, the top's
with the slice as a black box (make b0-equiv-a0, b0-equiv-rtl,
b0-equiv-top-a0, b0-equiv-top-rtl). Each level's round is signed off by its
own configuration, which holds the same limits, times func at 675 ps and
compares the layout with A0's routed DEF of that level under [frozen] (make
signoff-b0).

Derivative: one pipeline a slice
================================

The derivative for 4K30 is the same RTL with PIPES_PER_SLICE = 1: six slices
of one pipeline each, 72 SRAMs in all, timed at 704 ps only. Its levels keep
the module names dof_slice and dof_top, and are signed off as dof_slice_p1
and dof_top_p1. The make variable PART chooses the part (main by default, p1
for the derivative). A part's settings file in flow/parts holds its level
names, its pipeline count and its floorplan figures, and the layout steps and
the floorplan check read them from there. The derivative is synthesized from
rtl/ with a copy of dof_pkg generated in the build folder, so rtl/ keeps the
main part's value. Both levels are routed to GDS in a first pass (records R49
and R50).

First synthesis
---------------

The following table gives the first synthesis of both levels at 704 ps
(make PART=p1 synth-slice synth-top). The top was synthesized with the slice
as a black box without a timing view, so its figures leave the slice out.

==========================  ==================  ==================
Figure                      Slice               Top
==========================  ==================  ==================
Cells                       27,341              8,731
Registers                   10,417              3,705
Area, cells and macros      21,520.7 um2        1,533.1 um2
Macros                      12                  none
==========================  ==================  ==================

Slice outline
-------------

The slice is sized by the main part's rule, at 58% starting utilization and
1.6:1, but long north-south. Lying east-west the outline would be about
150 um tall, short of two macro rows (168 um) and the central band. The
following table gives the derivation from the floorplan report of the first
synthesis. The outline is fixed in the part's settings from these figures.

==========================================  ==================
Item                                        Area or size
==========================================  ==================
12 macros                                   16,853.8 um2
Standard cells of the scan netlist          5,768.8 um2
Sum                                         22,622.6 um2
Core at 58%                                 39,004 um2
Core at 1:1.6                               156.13 x 249.81 um
Width on the 0.054 um site grid             156.168 um
Height in whole steps of 2.16 um            250.560 um
Slice outline and die, no margin            156.168 x 250.560 um
Die area                                    39,129.5 um2
Starting utilization on that outline        57.8%
Aspect ratio                                1:1.604
==========================================  ==================

The one pipeline keeps the arrangement of the main part's west half. Its six
north macros (banks 00 and 01, R0 and MY) and six south macros (banks 10 and
11, MX and R180) stand flush with the core edges, paired back to back with
12 um pin channels, so every read pin faces the central band of 82.6 um. The
macro block, 136.3 um wide, stands flush with the west edge. The 19.8 um span
east of it gives the south edge its pin gap for the scan pins, clk and
rst_n. Dispatch pins are on the west edge and output pins on the east edge,
at the height of the band. The M6 bands are the main part's, 38 tracks of
every 110 over the whole slice (1,330 of 3,915 tracks, 34.0%).

Top outline
-----------

The top keeps the main part's grid: the six slices, all R0, in two columns
and three rows (slice s in column s mod 2 and row s div 2), the 30 um west
and east strips, the 12 um south and north strips, the bump pitch and the
drop split. The clock pin stands at the foot of the centre channel on the
south edge. The following table gives the outline from the floorplan step.

==========================================  ==================
Item                                        Size
==========================================  ==================
Width: west strip, two slices, one          30 + 2 x 156.168 + 12 + 30
channel, east strip                         = 384.336 um
Height: south strip, three slices, two      12 + 3 x 250.56 + 2 x 12 + 12
channels, north strip                       = 799.680 um
Core on the site and row grid               384.372 x 799.740 um
Core margin on each side                    2.16 um
Die                                         388.692 x 804.060 um
Die area                                    312,532 um2
==========================================  ==================

Snapped to the 0.192 um track pitch, the channels come out at 11.83 um between
the columns and 11.90 um between the rows. No top wire crosses more than one
slice: dispatch to the east column crosses one west-column slice in the
reserved M6 bands, and the outputs of the west column cross one east-column
slice on their way to the east strip.

Pins
----

The slice keeps the main part's pin sides. Dispatch pins (89) stand on the
west edge and output pins (71) on the east edge, between 88.0 and 162.6 um,
and the twelve scan, clock and reset pins in the 11.8 um south pin gap. The
derivative's pins stand eight M4 tracks (0.384 um) apart, where the main
part's stand two apart. With two tracks, the top's router reached some output
pins only by vias inside the pins, and the M5 stubs of neighbouring pins
shorted. The band holds about 190 pins an edge at the wider pitch.

Clock
-----

The top's trunk is built by the main part's script for this die (see
Clocking): from the clk port at the foot of the centre channel, up the channel
to the middle row, and along the row channels and strips to the six slice
pins. The main part's insertion bound of 239 ps at SS includes 17 ps that B0
takes from the input paths. The derivative is timed at A0 only, so by the
same rate of 0.23 ps of input setup for each picosecond of trunk, its bound
at SS is 239 + 17 / 0.23, about 313 ps to the farthest slice pin. The
following table gives the routed figures from the clock report across both levels (record R49).

==========================================  ==============  ==============
Figure                                      SS              FF
==========================================  ==============  ==============
Slice clock pins, routed                    285.1-297.4 ps  201.6-209.9 ps
Spread of the slice pins                    12.3 ps         8.4 ps
Slice's insertion behind its pin            330.3-331.2 ps  205.6-206.1 ps
Largest slice register mean against top's   6.9 ps          9.8 ps
Top's mean register arrival                 621.8 ps        405.8 ps
Register skew, flat                         34.5 ps         27.0 ps
==========================================  ==============  ==============

Supply and budgets
------------------

The grid, the bump pitch and the drop split (1.0% in the slice, 1.5% in the
top's grid) are the main part's. The top's supply sources are the bump points
of its own grid (signoff/dof_top_p1_bumps.toml, 2,772 VDD and 2,700 VSS
points). The port budgets are the main part's, and the throughput goal is
340 Mpix/s on the sustained workload (six pipelines at the 25-cycle limit).
