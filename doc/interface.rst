====================================
Depth-of-field engine: interface
====================================

.. sectnum::

The engine (dof_top) takes stripes of a frame on an AXI4-Stream input at its west
edge and returns the blurred pixels of each stripe on an AXI4-Stream output at its
east edge. Configuration arrives in-band on the input. The engine has one clock,
clk, and one reset input, rst_n. This document gives what is seen at the ports of
dof_top and of its hardened partition dof_slice, fully enough to verify from.

Ports of dof_top
================

The ports of dof_top are listed in the following table. Every port is timed to
the rising edge of clk. Inputs are sampled and outputs change only on that edge.

================  =====  =====  ======  ==========================================
Port              Dir    Width  Edge    Function
================  =====  =====  ======  ==========================================
clk               in     1      south   core clock
rst_n             in     1      west    reset, active low, asynchronous to clk
s_axis_tvalid     in     1      west    input beat valid
s_axis_tready     out    1      west    input beat accepted
s_axis_tdata      in     128    west    two pixels, or one configuration write
s_axis_tuser      in     3      west    beat marks (see below)
s_axis_tid        in     6      west    stripe number
s_axis_tlast      in     1      west    last beat of a stripe or of a packet
m_axis_tvalid     out    1      east    output beat valid
m_axis_tready     in     1      east    output beat accepted
m_axis_tdata      out    64     east    two output pixels
m_axis_tid        out    6      east    stripe number
m_axis_tuser      out    1      east    first beat of an output line
m_axis_tlast      out    1      east    last beat of a stripe
scan_en           in     1      south   scan shift enable
scan_mode         in     1      south   test mode
scan_in           in     28     south   scan chain inputs
scan_out          out    28     south   scan chain outputs
================  =====  =====  ======  ==========================================

A transfer takes place on a rising edge of clk at which both valid and ready are
high. s_axis_tready and m_axis_tvalid come straight from registers. The engine
never lowers m_axis_tvalid, nor changes the output beat, before the transfer.
Once s_axis_tready has risen after reset (section 6), it is low only while beats
wait in the ingress, so an engine that holds no waiting beat keeps it high.

Input beats
===========

The marks in s_axis_tuser are given in the following table.

=====  =========  =====================================================
Bit    Name       Meaning
=====  =========  =====================================================
0      first      first beat of a stripe
1      line       first beat of a line (not checked by the engine)
2      config     configuration beat
=====  =========  =====================================================

A data beat (config low) carries two adjacent pixels of one line. Lane 0
(s_axis_tdata[63:0]) holds the pixel of the even column 2j and lane 1
(s_axis_tdata[127:64]) the pixel of column 2j+1. The fields of a lane are given in
the following table.

=======  ======  =================================
Bits     Field   Meaning
=======  ======  =================================
9:0      R       red
19:10    G       green
29:20    B       blue
37:30    D       depth code, 0 is nearest
63:38    --      ignored
=======  ======  =================================

Stripe beats
------------

A stripe is 128 columns wide, 11 halo columns on each side included, so a line is
64 beats. Its beats are sent in raster order under one TID (s_axis_tid). The first
beat has the first mark, and the last beat has s_axis_tlast. The engine counts the
beats of a line itself: every 64 beats of a stripe form one line, and the line
mark is not checked. A stripe of B beats has H = ceil(B / 64) rows. If the last
beat ends a line early, the rest of that line is taken as pixels of zero color
and zero depth.

Configuration beats
-------------------

A configuration packet is a run of configuration beats (config high) whose last
beat has s_axis_tlast. Each beat writes one word. Its TID and other marks are
ignored. The fields of a configuration beat are given in the following table.

========  =========  ========================================
Bits      Field      Meaning
========  =========  ========================================
11:0      address    word address (section 3.1)
27:12     data       value written
127:28    --         ignored
========  =========  ========================================

Configuration
=============

Word map
--------

The engine keeps two table sets. Each holds a depth-to-radius table, a kernel
table and a threshold. The words of one set are given in the following table.
Addresses not listed are ignored. Every field value above 11 in the radius and
kernel tables is stored as 11.

================  ====================================  =====================
Address           Word                                  Data bits used
================  ====================================  =====================
0x000 + d         radius of depth code d (0 to 255)     [3:0]
0x100 + 16r + k   kernel entry k (0 to 11) of radius    [15:0], see below
                  r (0 to 11)
0x200             threshold T                           [7:0]
================  ====================================  =====================

The kernel of radius r is a centered box followed by up to 11 bands, each band the
difference of an outer and an inner centered box. A box of half-width a and
half-height b covers 2a+1 columns and 2b+1 rows. The fields of a kernel entry are
given in the following table.

=======  ==========================  ==================================
Bits     Entry 0                     Entries 1 to 11 (band k)
=======  ==========================  ==================================
3:0      half-width a of the box     outer half-width
7:4      half-height b of the box    outer half-height
11:8     number of bands n           inner half-width
15:12    --                          inner half-height
=======  ==========================  ==================================

Bands 1 to n of the kernel are used, in order. A kernel table is legal when each
band's inner box lies within its outer box and no two of the kernel's parts
(the centered box and the bands) overlap. A pixel whose radius selects an illegal
kernel has undefined values. Every other pixel is as specified, and the beats,
marks and TIDs of the output are as specified whatever the tables hold.

After reset both sets hold zeros: radius 0 for every depth code, a 1 x 1 box with
no bands for every radius, and T = 0. Set 0 is current. With these tables the
output pixel equals the input pixel.

Table sets and packets
----------------------

A packet writes the set that is not current, and its last beat makes that set
current. Words that the packet does not write keep the values that that set held
before. A stripe uses the set that was current at its first beat, until its last
output beat has left its slice.

Before writing its first word, a packet waits in the ingress until no draining
stripe uses the set that it writes. Draining stripes need no further input, so
the wait always ends. Under the sender rules of section 5.1 no open stripe holds
that set. If one does (a sender error), the packet does not wait for it, to
avoid a hang, and that stripe's pixel values are undefined. Data beats of open
stripes may be sent between the beats of a packet. They are processed normally,
and a stripe whose first beat comes before the packet's last beat uses the set
current before the packet.

Processing
==========

Output of a stripe
------------------

A stripe of H rows gives H output rows of 106 pixels, columns 11 to 116, in
raster order, two pixels a beat, so 53 beats a row. Lane 0 of m_axis_tdata
(bits 31:0) holds column 11+2j and lane 1 (bits 63:32) column 12+2j. A lane holds
R in bits 9:0, G in 19:10 and B in 29:20; bits 31:30 are zero. m_axis_tuser marks
the first beat of each row, m_axis_tlast the last beat of the stripe, and
m_axis_tid is the stripe's TID on every beat.

Beats of one stripe leave in order. Beats of different stripes may interleave in
any order, except that the beats of one slice leave in the order in which the
slice sent them (section 8). The egress holds up to six beats of each slice, four
in the slice's FIFO and two in its output register.

Pixel value
-----------

Columns c (0 to 127) and rows y (0 to H-1) count within the stripe. For a box of
half-width a and half-height b around output pixel (x, y), its rows are clipped
to the stripe: it covers rows max(y-b, 0) to min(y+b, H-1) and columns x-a to
x+a, and its area is (2a+1) times the number of rows covered. Its sums of R, G, B
and D are taken over the pixels covered.

For output pixel (x, y) with depth code dc:

1. The radius is r = radius table entry dc, of the stripe's set.
2. The color sums C and area A start as those of the centered box (a, b) of
   kernel entry 0 of radius r.
3. For each band k = 1 to n, its sums and area are the outer box's less the
   inner box's. With Sd its depth sum and Ab its area, the band is dropped when
   Sd < (dc - T) x Ab, computed exactly in signed arithmetic. Otherwise its
   color sums are added to C and Ab to A.
4. Each output color is round(C / A), that is floor((2C + A) / (2A)).

For a legal kernel table, A is at least 1 and each output color fits 10 bits.

Sender rules and errors
=======================

Rules
-----

The engine has N = 6 x PIPES_PER_SLICE pipelines (twelve as built, six at
PIPES_PER_SLICE = 1), and each stripe runs in one of them. Pipeline p is
pipeline p mod P of slice p div P, with P = PIPES_PER_SLICE. A stripe is open
from its first beat until its last beat is sent, and it then drains until its
last output beat has been accepted at m_axis. The sender must keep these rules:

* At most N stripes are open at a time.
* A stripe whose first beat comes before a packet's last beat is closed before
  the next packet's first beat.
* For the stated rate, the open stripes are sent interleaved, at most four beats
  of one stripe in a turn. With longer turns the rate falls (see section 7).

Outcomes
--------

Where requests can meet on one resource, the outcome is given in the following
table. TID t is free when no stripe of that TID is open or draining. A beat that
waits is held in the ingress, which takes it and up to two beats behind it
before s_axis_tready falls.

================================================  ================================================
Case                                              Outcome
================================================  ================================================
First beat, TID t free, a pipeline free           the lowest-numbered free pipeline takes the
                                                  stripe, with the current set
First beat, TID t free, no pipeline free, some    the beat waits until a pipeline is free
stripe draining
First beat, TID t free, N stripes open            the stripe is discarded: its beats are
(a sender error)                                  accepted and dropped up to its last beat
First beat, TID t draining                        the beat waits until t's last output beat is
                                                  accepted at m_axis, then as for a free TID
First beat, TID t open (a sender error)           the beat is taken as an ordinary beat of the
                                                  open stripe; its first mark is ignored
Data beat, TID t open                             taken by t's pipeline
Data beat, TID t free or draining (a sender       accepted and dropped
error)
First beat of a packet, the set that it writes    the beat waits until the last output beat of
held by draining stripes                          each of those stripes has left its slice
First beat of a packet, the set that it writes    the packet writes at once (a sender error:
held by an open stripe                            that stripe's pixel values are undefined)
Output back-pressure (m_axis_tready low)          beats wait in the pipelines, and the input
                                                  stalls once their buffers are full
Input pause (s_axis_tvalid low)                   pipelines stall without losing state
================================================  ================================================

A TID stays reserved until the last beat of its stripe has been accepted at
m_axis, although its pipeline is free once that beat has left its slice. A new
stripe with the same TID therefore never overtakes the old one at the output.

Reset
=====

rst_n is asynchronous to clk and is synchronized inside the engine by two flops.
It must be held low for at least 3 cycles of a running clk. From 3 cycles after
rst_n falls until 16 cycles after the synchronized rst_n rises, the top logic is
held in reset. Each slice is held in reset for the same length, 1 to 4 cycles
later (slice 0 first, slice 5 last). A reset clears every stripe, credit and
buffer, and sets both table sets to their reset values. Beats that were inside
the engine are lost; no beat of a stripe that began before the reset leaves
after it.

While the logic behind a port is in reset, that port accepts no transfer.
s_axis_tready stays low during reset and afterwards until every slice has left
reset and returned its input credits. It rises in time for the 36th rising edge
of clk after rst_n rises, or the 37th where the synchronizer resolves late, so a
beat offered from the rise of rst_n on is taken at that edge. The first beat
offered after s_axis_tready rises is accepted at once. m_axis_tvalid stays low
during reset.

scan_mode high holds the internal reset inactive, so that scan shift does not
disturb it.

Rate
====

A pipeline spends one cycle on each SAT write (one per input pixel), one on the
center read of each output pixel, and one on each box of its kernel. At radius 11
everywhere with 11 bands, a stripe row costs 128 + 106 x 24 = 2,672 cycles, or
20.9 cycles per input pixel. Twelve pipelines then take 0.575 input pixels a
cycle, 816 Mpix/s at 1.42 GHz, when the sender interleaves as section 5.1 says.
The limit is 25 cycles per input pixel in each pipeline, 681 Mpix/s for twelve
pipelines at 1.42 GHz. It holds in steady state, with every pipeline on a stripe
at radius 11 and 11 bands, the open stripes sent as section 5.1 says, and
m_axis_tready high.

Before its first output row a pipeline spends write cycles alone. A stripe sent
alone to an idle pipeline, with s_axis_tvalid high, is therefore taken at one
beat every 3.5 cycles or faster over its first 64 beats.

Ports of dof_slice
==================

The slice is hardened once and placed six times. Every slice input is registered
inside the slice before use, and every slice output comes from a register. The
ports of dof_slice are given in the following table, for PIPES_PER_SLICE = P
(1 or 2) and PB = 1 bit of pipeline number.

================  =====  ==========  ==================================================
Port              Dir    Width       Function
================  =====  ==========  ==================================================
clk               in     1           core clock
rst_n             in     1           synchronous reset, active low
in_valid          in     1           beat valid; the top sends only with a credit
in_pipe           in     PB          pipeline of the beat
in_cfg            in     1           configuration write (sent to every slice)
in_first          in     1           first beat of a stripe
in_last           in     1           last beat of a stripe
in_tid            in     6           TID, taken at the first beat
in_set            in     1           table set: of the stripe at its first beat, or
                                     written by a configuration beat
in_data           in     76          two pixels (38 bits each, fields as at the top),
                                     or address [11:0] and data [27:12]
in_credit         out    P           one pulse for each beat taken from a pipeline's
                                     input FIFO
out_valid         out    1           output beat valid
out_pipe          out    PB          pipeline of the beat
out_data          out    60          two output pixels (30 bits each)
out_tid           out    6           TID of the stripe
out_line          out    1           first beat of an output row
out_last          out    1           last beat of the stripe
out_credit        in     1           one pulse for each beat freed in the top's egress
                                     FIFO of this slice
scan_en           in     1           scan shift enable
scan_mode         in     1           test mode
scan_in           in     4           scan chain inputs
scan_out          out    4           scan chain outputs
================  =====  ==========  ==================================================

Each pipeline holds up to 4 output beats. When both pipelines of a slice hold an
output beat and the slice has an output credit, the slice sends them in turns:
the pipeline that did not send the slice's last beat goes first, and pipeline 0
goes first after reset.

Input credits: each pipeline's input FIFO holds 4 beats. The top's credit
counter for each pipeline is zero after reset, and the slice returns 4 credits
for each pipeline once its own reset ends. Output credits: the top's egress FIFO
for each slice holds 4 beats. The slice's output credit counter starts at 4 in
reset, and the egress returns a credit for each beat that leaves its FIFO, but
none after reset. A configuration beat needs no credit, and is sent only once
every slice has returned its first credits.
