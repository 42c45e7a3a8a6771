trial-1.3: the RTL of release 1.2 at 870 ps
============================================

Release 1.3 closes the block with ``core_clk`` at 870 ps. Before any change to
the RTL, the RTL of release 1.2 was laid out at that period to list what fails
and where. Two figures were taken.

* The routed database of release 1.2 (run ``release-1.2``, built for 952 ps)
  timed again at 870 ps by the router's timer on its own parasitics, which
  shows what 1.2 leaves short.
* Run ``trial-1.3``: commit 2f0ce85, which holds the RTL, testbench and flow of
  1.2 with the period set to 870 ps in the design file, synthesized and laid
  out to the routed database of the ECO stage. Its views were timed by the
  flow (``make endpoint-table``) and by the sign-off command
  (``--only slack,clocks,electrical,power,sdc,constrained``).

The endpoint tables come from ``scripts/failing_endpoints.tcl`` and
``scripts/endpoint_kinds.py``: every functional setup endpoint at SS below a
slack, grouped by the unit of the endpoint and by the kind of path, with the
worst path's cells, full adders and data delay. Both reruns are deterministic;
the trial was built twice with the same figures.

Release 1.2 timed at 870 ps
---------------------------

397 endpoints fail, worst -55.1 ps.

======================  ====================  =====  ========  ===============================================  ============
Unit                    Kind                  Count  Worst ps  Worst path                                       Cells, FA
======================  ====================  =====  ========  ===============================================  ============
``u_timestamp``         carry chain           19     -55.1     ``s6_days`` to ``s7_seconds``                    28, 9
``lane_1.u_decimal_1``  carry-save tree       52     -53.4     ``s6_group`` to ``s7_sum``                       23, 10
``lane_1.u_decimal_1``  carry chain           18     -52.3     ``s4_group`` to ``s5_group``                     21, 12
``u_decimal_0``         field scan            4      -51.2     ``s1_class`` to ``s2_shift``                     23, 5
``u_scheduler``         scheduler selection   113    -49.8     ``beat_started`` to ``open_length``              21, 0
``u_timestamp``         descriptor steering   38     -48.0     ``mask_length`` to ``s1_tag``                    18, 0
``u_decimal_0``         carry-save tree       69     -47.1     ``s7_top`` to ``s8_sum``                         18, 6
``lane_1.u_decimal_1``  descriptor steering   3      -46.4     ``u_control.quote`` to ``s1_other``              22, 0
``u_decimal_0``         carry chain           25     -39.7     ``s8_minus`` to ``out_value``                    20, 2
``u_timestamp``         field scan            31     -38.3     ``s1_tag`` to ``s2_tag``                         22, 5
``u_classifier``        quote loop            5      -31.1     ``mark_parity`` to ``column_step``               19, 9
``u_merger``            clock-gate enable     1      -28.1     ``m_axis_tready`` to ``u_gate_output`` ENA       5, 0
``u_merger``            port                  2      -27.8     ``m_axis_tready`` to ``m_axis_slot_valid``       10, 0
``lane_1.u_decimal_1``  field scan            2      -22.0     ``s1_class`` to ``s2_error``                     18, 0
``u_scheduler``         clock-gate enable     8      -21.1     ``head_onehot`` to a slot gate's ENA             16, 0
``u_decimal_0``         descriptor steering   3      -17.3     ``u_control.quote`` to ``s1_other``              25, 0
``u_beat_buffer``       clock-gate enable     2      -4.4      ``u_scheduler.head_onehot`` to a queue gate      17, 0
``u_control``           scheduler selection   1      -4.1      ``u_scheduler.head_onehot`` to
                                                               ``beats_in_flight``                              22, 0
``lane_1.u_aligner_1``  aligner rotation      1      -0.9      ``u_scheduler.view_base`` to ``stage_bytes``     16, 0
======================  ====================  =====  ========  ===============================================  ============

By kind: carry-save tree 121 (-53.4 ps), scheduler selection 114 (-49.8), carry
chain 62 (-55.1), descriptor steering 44 (-48.0), field scan 37 (-51.2),
clock-gate enable 11 (-28.1), quote loop 5 (-31.1), port 2 (-27.8), aligner
rotation 1 (-0.9). No macro access and no crossing fails.

The trial at its routed database
--------------------------------

Synthesized for 870 ps, the same RTL meets setup at SS on its own layout: no
endpoint fails, in the flow's timing (+15.0 ps) or the sign-off command's
(+25.5 ps). The 408 endpoints within 60 ps:

======================  ====================  =====  ========  ===============================================  ============
Unit                    Kind                  Count  Worst ps  Worst path                                       Cells, FA
======================  ====================  =====  ========  ===============================================  ============
``u_decimal_0``         carry-save tree       153    +15.0     ``s7_top`` to ``s8_sum``                         21, 5
``u_timestamp``         descriptor steering   9      +17.9     ``mask_length`` to ``s1_error``                  25, 0
``lane_1.u_decimal_1``  carry-save tree       149    +18.7     ``s6_group`` to ``s7_sum``                       19, 7
``u_timestamp``         carry chain           20     +25.5     ``s6_days`` to ``s7_seconds``                    20, 3
``u_decimal_0``         field scan            3      +27.8     ``s1_class`` to ``s2_shift``                     22, 5
``u_timestamp``         field scan            14     +28.2     ``s1_tag`` to ``s2_tag``                         22, 7
``u_decimal_0``         carry chain           13     +31.6     ``s5_group`` to ``s6_group``                     20, 6
``lane_1.u_decimal_1``  carry chain           15     +34.3     ``s5_group`` to ``s6_group``                     24, 5
``u_merger``            clock-gate enable     1      +35.8     ``m_axis_tready`` to ``u_gate_output`` ENA       4, 0
``lane_1.u_decimal_1``  descriptor steering   2      +40.9     ``u_control.quote`` to ``s1_null``               21, 0
``u_decimal_0``         descriptor steering   2      +42.9     ``u_control.quote`` to ``s1_other``              23, 0
``u_merger``            port                  1      +47.8     ``m_axis_tready`` to ``in_ready``                7, 0
``u_classifier``        quote loop            2      +49.0     ``mark_delimiter`` to ``column_step``            20, 4
``u_scheduler``         scheduler selection   22     +49.1     ``beat_started`` to ``finish``                   23, 0
``u_control``           scheduler selection   1      +50.7     ``u_scheduler.head_onehot`` to
                                                               ``beats_in_flight``                              22, 0
``u_beat_buffer``       clock-gate enable     1      +59.0     ``u_scheduler.head_onehot`` to a queue gate      15, 0
======================  ====================  =====  ========  ===============================================  ============

``m_axis_tready`` reaches the output merger's clock-gate enable through 4
cells and 80.5 ps of data, with +35.8 ps in the trial and -28.1 ps on the 1.2
layout; the plan's estimate was about +26 ps.

The price of the closure is in the setup repair on legal places, which started
at -231 ps and ended at +31 ps by inserting 16,961 buffers and removing 3,009:

========================================  ==============  ==============  ==================
Figure                                    1.2 at 952 ps   trial, 870 ps   1.3 target
========================================  ==============  ==============  ==================
setup, func, SS (sign-off)                +32.1 ps        +25.5 ps        at least 0
setup, func, TT and FF (sign-off)         +195.6, +267.3  +161.3, +220.6  at least 0
hold, func, SS, TT, FF (sign-off)         +28.6, +17.8,   +28.1, +17.8,   at least 0
                                          +11.3 ps        +10.8 ps
setup, shift, SS (sign-off)               4.790 ns        4.785 ns        at least 0
placed cells                              94,482          106,907         at most 103,930
cell area                                 14,321.3 um2    14,795.4 um2    at most 15,753
workload power at TT (sign-off)           110.51 mW       120.36 mW       at most 127.0 mW
energy per ``core_clk`` cycle             105.2 pJ        104.7 pJ        at most 110.5 pJ
rebuffers from the setup repairs          890             15,899
cells left with no load                   0               82
SLVT share                                9.10%           12.66%          at most 35%
========================================  ==============  ==============  ==================

The sign-off command's slack, clocks, electrical, power, constraints and SDC
checks passed on the trial's views (run in 1,392 s). Hold, IR, DRC, LVS and
the rest were not run on it.

What the trial decided
----------------------

* The placed-cell target fails by 2,977 cells, all of them the placement
  stage's setup buffers, most on paths that met. The setup repair there now
  adds no buffers, as the repairs after the tree already did, and cells that
  a logic rebuild leaves with no load are removed (commit 0dd294f). On the same
  RTL that gives 97,153 placed cells and 14,354.2 um2, with +10.5 ps in the
  flow's timing (run ``flow-1.3``).
* The carry-save trees of the decimal lanes (stages 7 and 8) hold 302 of the
  408 endpoints within 60 ps and the worst of them. They are the first RTL
  change: fewer rows into the trees.
* Stage 1 of the timestamp parser, where the quote character and the mask
  length decide the content length before the field is checked, is the next
  worst, with the same quote path in both decimal lanes.
* The carry chain from days to seconds in the timestamp parser, the field
  scans and the rest are left as they are unless a later layout shows them
  short.

The layout picture of the trial is ``runs/pictures/trial-1.3.png``.

Not checked on the trial: hold repair's count of delay cells against the
shift-hop target, IR drop at 2.2 mW a macro, DRC, LVS, the bench and the
gate-level runs.
