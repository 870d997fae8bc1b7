===============================================
Depth-of-field engine: integration notes
===============================================

.. sectnum::

The depth-of-field engine (dof_top) is a hard block of the camera ISP in ASAP7.
It holds six placed copies of the slice (dof_slice) and the top logic, on a die of
761.184 x 700.380 um (533,117 um2). Stepping A0 runs at 1.42 GHz. Stepping B0 runs at
1.48 GHz and is made from the A0 databases by timing ECO, with the same
function, floorplan, pins, power grid and clock tree. The design is described in
Depth-of-field engine: specification, and its ports in Depth-of-field engine:
interface.

Deliverables
============

The hand-off views are built by the Makefile from a clean checkout. They are
listed in the following table, for each level (dof_slice and dof_top).

================================  ===================================================
View                              Contents
================================  ===================================================
GDS                               layout, the top's with the slices merged
LEF                               abstract of each level
Liberty                           timing model of each level, at SS (0.63 V, 100 C)
                                  and at FF
Netlist                           Verilog, with scan chains and clock tree
SPEF                              extracted parasitics, at each corner
SDC                               one file for each mode (func and shift)
Databases                         the routed A0 databases of both levels
ECO scripts                       the B0 timing ECO rounds, run on the A0 databases
Sign-off results                  A0 at 1.42 GHz and B0 at 1.48 GHz
================================  ===================================================

B0 is delivered as its ECO scripts. They rebuild its databases from those of A0,
and its views are made from them in the same way as A0's.

Clock
=====

The engine has one clock, clk, in the middle of the south edge. It runs at 1.42 GHz for A0,
1.48 GHz for B0 and 200 MHz in scan shift. The engine generates and divides no
clock, and it has no other clock input. Its tree balances the six slices and the
top's registers internally. The insertion delay from the clk pin to the
registers is given in the Liberty models, and the chip balances its clock
against it.

Reset
=====

rst_n is asynchronous to clk and active low. It must be held low for at least 3
cycles while clk runs. The engine synchronizes it and stretches the internal
reset, so s_axis_tready rises some cycles after rst_n does. The behavior at the
ports during and after reset is given in the interface, section 6. While
scan_mode is high the internal reset is held inactive.

Port timing
===========

The chip's logic may use 40% of the period ahead of the engine's inputs and 50%
after its outputs, in both modes. Both budgets count from the mean clock arrival
at the engine's port registers, so the chip's constraints must use the same
reference. The figures for each stepping are given in the specification,
section Timing plan, Port budgets. s_axis_tready and m_axis_tvalid come straight from registers, and
no ready signal depends on a valid within the cycle.

Pins and layers
===============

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

The slices route on M1 to M6 and the top on M1 to M7. Over the engine the chip
must route no signal on M1 to M7. M8 and M9 over the engine hold its power
grid, which the chip's grid continues.

Power
=====

The top's grid has M7 straps over the slices and M8 and M9 above them. The chip
feeds the M8 and M9 grid from bumps of 16 um on a 40 um pitch for each rail,
with the VDD and VSS bumps offset by half a pitch (342 VDD and 323 VSS bumps on
the present die). The feed points lie on the M9 straps under each bump.

The engine holds its static drop to 2.5% of the supply per rail, counted from
those feed points at the SS corner with 2.5 mW for each SRAM. The drop in the
package and in the chip's grid ahead of the feed points is not part of that
figure.

Scan
====

The engine has 28 scan chains: 4 in each slice and 4 in the top. Their inputs
and outputs are on the south edge. Shift runs at up to 200 MHz with scan_en and
scan_mode high, and the shift mode has its own SDC. scan_en is also the test
enable of the engine's clock gates. scan_mode high holds the internal reset
inactive, so rst_n has no effect in test mode. The scan ports are timed in the
shift mode only: scan_out is defined only while shifting, and scan_in has no
effect while scan_en is low.

Stripe fetch
============

The ISP's stripe fetch must keep the sender rules of the interface, section 5.1.
They limit the number of open stripes, require that the stripes of a frame be
closed before the next configuration packet, and ask for open stripes to be
interleaved in short turns. A fetch that breaks the last rule still gets correct
output, but at a lower rate. Sending a whole line of a stripe in one turn, for
example, stalls the input stream on one pipeline for most of an output row.

Status
======

The slice is signed off at A0; the top is not yet. The README gives the
targets against the measured results and names the run behind each figure,
and each target that is still missed is listed with its figure in the
sign-off configuration. The outlines of both levels are fixed (see the
specification, section Floorplan): the die of the engine is 761.184 x
700.380 um. Figures that rest on the SRAM's typical-only timing model are
estimates.
