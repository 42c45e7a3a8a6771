Clock gates in six units and trunk cells on track crossings
===========================================================

Two flow runs on the clock-gated RTL (commit ad43dfd), each from synthesis
to the views and GDS at 8 threads, with the power grid of ``route-grid`` and
the result FIFO macro grid. ``route-gates`` is the RTL change alone;
``route-trunk`` (commit 88e050d) adds the fourth attempt at the trunk layers.
Figures are the flow's own after the ECO stage (SS setup, FF hold, with the
functional constraints).

The DEF after the ECO stage of ``route-trunk`` is byte for byte the one that
``signoff-3`` built from a clean clone, so its layout is the picture of that
record:

.. image:: pictures/signoff-3.png

Flow report lines after the ECO stage::

    route-gates  before the ECO: setup 14.0 ps, hold 6.0 ps, 0 slew or load misses, 0 router markers
    route-trunk  before the ECO: setup 33.9 ps, hold 8.8 ps, 1 slew or load misses, 0 router markers
                 router markers after the ECO: 0
                 clock slew: worst 49.5 ps at u_timestamp.s2_tag[90]$_DFF_P_/CLK, 0 pins over 60 ps
    trunk check  route-gates  FAIL: 98.413% of the trunk wire length on M6/M7, 193.261 um elsewhere
                 route-trunk  FAIL: 99.416% of the trunk wire length on M6/M7, 74.453 um elsewhere

Clock gating
------------

Only 59.8% of the flip-flops were behind a clock gate. The ingress, beat
buffer, classifier, result FIFO head, merger and table loader loaded their
data registers through enables on the free clock. Every such group of about
8 bits or more now loads through ``clock_gate``: 86 gates more, 91.2% of the
16,028 flip-flops gated, 79,451 synthesized cells against 86,693. The share by
unit, from the final netlist of ``route-trunk`` (``make
check-clock-gating-final``):

::

    unit                           flops   gated    share  gates
    u_beat_buffer                   2249    2212    98.4%    134
    u_classifier                     651     633    97.2%      2
    u_ingress                        559     552    98.7%      2
    u_merger                        1161    1149    99.0%      3
    u_result_fifo                    382     363    95.0%      1
    u_scheduler                     3298    2645    80.2%     25
    u_table_loader                   167     128    76.6%      4
    u_timestamp                     1484    1283    86.5%      9
    u_decimal_0                     1794    1725    96.2%      9
    u_control                        192       0     0.0%      0
    u_register_port                   84       0     0.0%      0
    total                          16028   14618    91.2%    204

The control registers, the register port and the two reset synchronizers stay
on the free clocks, as the specification's clock gating section gives.

Trunk layers
------------

The trunk check had failed three times at about 98.6 to 98.8%: short via-stack
jogs on M2 to M5 at the trunk cells' pins. ``flow/trunk_access.tcl`` reads
the track grids of M2 to M6 from the database, models each trunk pin's access
point, and moves every cell on a trunk net to the free legal site within ten
rows and 48 sites where the jog from its pins to a free M6 track is least,
then fixes it. The clock tree, routing and ECO stages call it again for cells
that the repairs grew or added. The moves lengthened a few nets below clock
gates, which left six gate outputs at up to 68.7 ps against the 60 ps clock
limit; the clock driver sizing now also takes the gates from x1 up to x5 and
runs again after the moves.

=======================================  ================  ================
Figure                                   ``route-gates``   ``route-trunk``
=======================================  ================  ================
trunk wire on M6 and M7 (own check)      98.41%            99.42%
trunk wire on M2 to M5                   193.3 um          74.5 um
setup slack, SS (flow)                   +14.0 ps          +33.9 ps
hold slack, FF (flow)                    +6.0 ps           +8.8 ps
worst clock slew, SS (flow)              n/a               49.5 ps
router markers                           0                 0
=======================================  ================  ================

The rest cannot be reached by placement. In this database M3 tracks lie at
x = 9 + 36k nm and M5 tracks at x = 12 + 48k nm, which come no closer than
3 nm; M2 and M4 stay 3 nm apart at best, and M4 and M6 4 nm. So every pin's
stack keeps some nanometres of wire on M2 to M5; in a trial on the earlier
RTL, 1,363 stacks of about 34 nm each made most of what was left. The item stays in ``signoff/pending``
with its four attempts. The flow's setup slack moved by up to 20 ps between
otherwise equal trials of the cell moves, so the difference in setup between
the two runs is not taken as a gain of the moves.
