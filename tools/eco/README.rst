=====================
Tools of the B0 ECO
=====================

.. sectnum::

The B0 rounds on the routed slice run in laypnr, which takes the OpenROAD
commands of ``eco/round.tcl``. This folder holds the hook that the rounds
source through ``ECO_HOOKS``, kept apart from ``tools/hooks`` because the
slice flow's input records hash every file there.

Steps
=====

The following table gives the tool of each B0 step.

=================================  ==========  ===============================
Step                               Tool        Script
=================================  ==========  ===============================
Round: repair, reroute, fill       laypnr      ``eco/round.tcl``,
                                               ``eco/settings.tcl``,
                                               ``constraints.tcl`` here
Timing on sign-off parasitics      OpenROAD    ``scripts/b0_timing.tcl``
Round GDS                          KLayout     ``flow/slice/gds.py``
Equivalence, round to RTL and A0   eqcheck     ``tools/equiv.mk``,
                                               ``eco/eco.mk``
=================================  ==========  ===============================

Notes
=====

The A0 database keeps the flow's ``set_signoff_aim``, and ``constraints.tcl``
here turns it off, so that a round repairs by the tables as sign-off times.

The timing on sign-off parasitics runs in OpenROAD's timer. In laypnr 0.25.0
the same script read shift SS setup 20.5 ps below sign-off (1,006.9 against
1,027.4 ps), func SS setup +24.0 against +23.9 ps at 704 ps and func SS hold
23.0 against 23.1 ps. laypnr's session takes the other branch of sign-off's
SDC procedures, picks another register as the reference of the port budgets
(``u_tables.g_set[1].g_kernel[10].g_entry[10].word_q[1]`` against
``u_pipe0.u_in_fifo.g_entry[3].value[23]``), and times an output's reference
with its early arrival and a reconvergence credit. OpenROAD repeats every
sign-off slack of the A0 slice to 0.1 ps.
