=====================
Tools of the B0 ECO
=====================

.. sectnum::

The B0 rounds on the routed slice and top run in laypnr, which takes the
OpenROAD commands of ``eco/round.tcl`` and ``eco/top_round.tcl``. This
folder holds the hook that the rounds source through ``ECO_HOOKS``, kept
apart from ``tools/hooks`` because the flows' input records hash every file
there.

Steps
=====

The following table gives the tool of each B0 step.

=================================  ==========  ===============================
Step                               Tool        Script
=================================  ==========  ===============================
Round: repair, reroute, fill       laypnr      ``eco/round.tcl``,
                                               ``eco/settings.tcl``,
                                               ``eco/top_round.tcl``,
                                               ``eco/top_settings.tcl``,
                                               ``constraints.tcl`` here
B0 slice views                     laypnr      ``eco/slice_views.tcl``
B0 top views                       laypnr      ``eco/top_views.tcl``
Timing on sign-off parasitics      OpenROAD    ``scripts/b0_timing.tcl``
Round GDS                          KLayout     ``flow/slice/gds.py``,
                                               ``flow/top/gds.py``
Equivalence, round to RTL and A0   eqcheck     ``tools/equiv.mk``,
                                               ``eco/eco.mk``, ``eco/top.mk``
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

At the top, the B0 timing of the A0 top in OpenROAD's timer repeats the
shift SS slack of the top's A0 sign-off run exactly (1,299.5 ps of setup and
25.9 ps of hold). laypnr's timer reads func SS setup 4.8 ps below it at
675 ps on sign-off's parasitics (15.8 against 20.6 ps), and 3.3 ps above it
at 704 ps on the flow's own parasitics (35.6 against 32.3 ps).

``repair_timing -hold`` in laypnr 0.25.0 pads endpoints that already meet the
hold margin against coupling (RSZ-9495), unless the margin is negative. On
the A0 top it padded 144 endpoints with no hold violation, and a first run of
the top's round (``build/dof_top_b0/trial_padded``) added 54 hold buffers and
resized 19 cells so. ``eco/top_round.tcl`` therefore calls each repair only
where an endpoint lies under its aim.
