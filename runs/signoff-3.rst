Closing sign-off
================

One ``make signoff`` from a clean clone with ``build/`` empty, at commit
7388777: synthesis, the flow at 8 threads with its ECO stage, the views and
GDS, the sign-off command at ``-j 4`` with ``--record``, and the project's own
checks. It took 65 minutes from the clone to the last check. The layout is
the one of ``route-trunk`` (the DEF after the ECO stage is byte for byte the
same), with the power grid of ``route-grid`` and the result FIFO macro grid.

.. image:: pictures/signoff-3.png

The sign-off command's verdict::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
          note: survivor 23 (all): rtl/fifo_ram_128x64.v:11: lane_1.u_aligner_1.u_gate_stage1.clk
                inverted at pin wclk of u_result_fifo.lane_1.u_ram_d1_2.u_macro
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS galeforce_pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` itself ended with exit status 2, because one of the
project's own checks failed, as expected::

    PASS: clock slew at or below 60.0 ps                    (49.4 ps worst at SS)
    FAIL: 99.416% of the trunk wire length on M6/M7, 74.453 um elsewhere
    PASS: 0.3383 of the M7 tracks reserved in 22 bands, nothing inside
    PASS: SLVT 7.88% of 103891 instances, limit 35%
    PASS: chains traced and balanced
    PASS: every flip-flop and clock gate clock traced to a gate or to core_clk, reg_clk
    PASS: 1430 chip wires in 22 reserved bands, no short or marker against the block
    PASS: every arc of the four interface groups within the limit

The reset check on RTL and netlist also ran and passed. A first attempt of
this run, at commit f7d7793, was stopped after its slack check failed: shift
mode, FF, -40.3 ps from ``u_register_port.request_level`` to the first stage of
the core's request synchronizer, a D pin that a scan flip-flop ignores while
``scan_en`` is high. The shift constraints now leave that pin's hold check out,
as they did for the core's access registers (commit 7388777), and the slack
and exceptions checks passed on that layout before the run was repeated. That
first attempt is ``signoff-3a`` in the runs table::

    FAIL  slack        33 of 36 items passed
      fail hold/shift/FF: -0.040251 ns (at least 0), u_register_port.request_level$_SDFF_PP0_/QN
           to u_control.u_request_sync.stage1_reg$_SDFF_PP0_/D; 1 of 33549 endpoints miss
    (on the same layout with the fix)
    PASS  slack        36 of 36 items passed
    PASS  exceptions   3 of 3 items passed

Before and after
----------------

=======================================  ====================  ====================
Class                                    ``signoff-2``         ``signoff-3``
=======================================  ====================  ====================
V6.S.1-2-3 (sampled windows)             1,828 markers         0
M7.W.2 (sampled windows)                 167 markers           0
static drop VDD / VSS                    2.96% / 2.57%         2.34% / 1.76%
trunk wire on M6 and M7 (own check)      98.82%                99.42%, open
setup, func, SS, OCV and aging           +26.0 ps              +46.9 ps
hold, func, SS / FF                      +19.0 / +9.4 ps       +20.2 / +9.1 ps
setup / hold, shift                      +4.76 ns / +9.4 ps    +4.77 ns / +9.1 ps
worst data transition, SS                met                   103.7 ps (120)
worst clock transition, SS (own check)   56.5 ps               49.4 ps (60)
flip-flops behind a clock gate           59.8%                 91.2%
workload power, TT                       117.65 mW (1)         110.87 mW
surviving mutants                        2                     1
latency run                              23, not explained     23, explained
synthesized cells                        86,693                79,437
=======================================  ====================  ====================

(1) From run ``route-grid`` (commit 32c6f85), which has the RTL of
``signoff-2`` with the new power grid; ``signoff-2`` gave no power figure in
its record.

The V6 arrays are now 32 nm cuts 46 nm apart, and the M7 shapes of the grid
are 544 nm stripes under the M9 straps (record ``route-grid``). The drop map
of VDD, the worse rail, puts the worst point at the result FIFO macros, which
the macro grid of ``route-fifo-grid`` fed from 3.14% down to 2.34%:

.. image:: pictures/signoff-3-vdd-drop.png

The placement with one colour for each unit (``make unit-picture``) shows the
data flow from the ingress and beat buffer at the west edge through the
classifier and scheduler to the aligners, lanes and timestamp lane, and the
result FIFO and merger at the east edge:

.. image:: pictures/signoff-3-units.png

Timing
------

The ten worst setup endpoints at SS and hold endpoints at FF, functional mode,
from ``flow/worst_paths.tcl`` on the final database with its SPEF (slack in
ps, the flow's own timing with ``scan_en`` held low; the sign-off command's
worst setup is +46.9 ps and its worst FF hold +9.1 ps)::

    1     33.9  u_timestamp.s1_tag[154]$_DFF_P_/QN       u_timestamp.s2_tag[175]$_DFF_P_/D          u_timestamp
    2     36.4  u_timestamp.s1_tag[189]$_DFF_P_/QN       u_timestamp.s2_tag[196]$_DFF_P_/D          u_timestamp
    3     39.5  u_timestamp.s1_tag[104]$_DFF_P_/QN       u_timestamp.s2_tag[180]$_DFF_P_/D          u_timestamp
    4     41.3  u_timestamp.s1_tag[104]$_DFF_P_/QN       u_timestamp.s2_tag[181]$_DFF_P_/D          u_timestamp
    5     42.1  u_timestamp.s1_tag[154]$_DFF_P_/QN       u_timestamp.s2_tag[176]$_DFF_P_/D          u_timestamp
    6     48.7  lane_1.u_decimal_1.s7_top[4]$_DFF_P_/QN  lane_1.u_decimal_1.s8_sum[93]$_DFF_P_/D    lane_1.u_decimal_1
    7     49.1  u_decimal_0.s6_group[74]$_DFF_P_/QN      u_decimal_0.s7_sum[43]$_DFF_P_/D           u_decimal_0
    8     53.3  lane_1.u_decimal_1.s7_top[1]$_DFF_P_/QN  lane_1.u_decimal_1.s8_sum[68]$_DFF_P_/D    lane_1.u_decimal_1
    9     53.5  u_timestamp.s1_tag[189]$_DFF_P_/QN       u_timestamp.s2_tag[197]$_DFF_P_/D          u_timestamp
    10    54.0  lane_1.u_decimal_1.s6_group[85]$_DFF_P_/QN lane_1.u_decimal_1.s7_sum[56]$_DFF_P_/D    lane_1.u_decimal_1

    1      9.4  reg_addr[0]                              u_register_port.request_addr[0]$_DFFE_PP_/D u_register_port
    2      9.9  reg_addr[1]                              u_register_port.request_addr[1]$_DFFE_PP_/D u_register_port
    3     10.0  u_classifier.mark_data[170]$_DFF_P_/QN   u_classifier.mark_data[78]$_DFF_P_/SI      u_classifier
    4     10.2  u_decimal_0.out_value[59]$_DFF_P_/QN     u_decimal_0.out_value[56]$_DFF_P_/SI       u_decimal_0
    5     10.2  u_beat_buffer.g_queue[1].data[130]$_DFF_P_/QN u_beat_buffer.g_queue[1].data[152]$_DFF_P_/SI u_beat_buffer
    6     10.2  u_classifier.mark_data[15]$_DFF_P_/QN    u_classifier.mark_data[18]$_DFF_P_/SI      u_classifier
    7     10.3  u_merger.m_axis_value[330]$_DFF_P_/QN    u_merger.m_axis_value[290]$_DFF_P_/SI      u_merger
    8     10.3  u_beat_buffer.g_queue[2].data[200]$_DFF_P_/QN u_beat_buffer.g_queue[2].data[181]$_DFF_P_/SI u_beat_buffer
    9     10.4  u_ingress.skid_data[27]$_DFF_P_/QN       u_ingress.skid_data[10]$_DFF_P_/SI         u_ingress
    10    10.5  u_beat_buffer.g_side[110].count[3]$_DFF_P_/QN u_beat_buffer.g_side[108].count[3]$_DFF_P_/SI u_beat_buffer

The worst setup path runs from ``u_timestamp.s1_tag`` to ``u_timestamp.s2_tag``
in the timestamp lane's second stage. After 72 ps of clock-to-output it passes
26 cells, most of them full adders, majority and AND-OR gates of one carry
chain, for 823 ps of data delay, so the stage's carry logic bounds the clock.
The worst hold endpoints are the register port's address inputs and scan
shift paths between neighbouring flip-flops, each with about 10 ps.

Clock gating
------------

Share of flip-flops behind a clock gate in the final netlist, by unit
(``make check-clock-gating-final``, own check). The control registers, the
register port and the reset synchronizers stay on the free clocks, as the
specification's clock gating section gives. Gating the six units that loaded
their data registers through enables took the workload power at TT from
117.65 mW (run ``route-grid``) to 110.87 mW, both from the sign-off power
check.

=======================  ======  ======  ======  =====
Unit                     Flops   Gated   Share   Gates
=======================  ======  ======  ======  =====
``lane_1.u_aligner_1``   735     733     99.7%   2
``lane_1.u_decimal_1``   1,794   1,725   96.2%   9
``u_aligner_0``          735     733     99.7%   2
``u_aligner_ts``         739     737     99.7%   2
``u_beat_buffer``        2,249   2,212   98.4%   134
``u_classifier``         651     633     97.2%   2
``u_control``            192     0       0.0%    0
``u_core_reset_sync``    2       0       0.0%    0
``u_decimal_0``          1,794   1,725   96.2%   9
``u_ingress``            559     552     98.7%   2
``u_merger``             1,161   1,149   99.0%   3
``u_reg_reset_sync``     2       0       0.0%    0
``u_register_port``      84      0       0.0%    0
``u_result_fifo``        382     363     95.0%   1
``u_scheduler``          3,298   2,645   80.2%   25
``u_table_loader``       167     128     76.6%   4
``u_timestamp``          1,484   1,283   86.5%   9
**total**                16,028  14,618  91.2%   204
=======================  ======  ======  ======  =====

What failed or went unchecked
-----------------------------

* The trunk check fails at 99.42% (``signoff/pending``), after four attempts.
* The mutant that inverts one result FIFO macro's write clock survives. A
  write half a cycle early carries the same address, data and enable, and the
  credits keep at most 126 of the 128 entries in the macros, so no read meets
  the entry being written; only timing, which sign-off checks, can show it.
* The DRC deck ran on 107 of the die's 532 windows, as sign-off samples them.
* Power, the drop and every macro path rest on typical-only SRAM views and
  2 mW per macro.
* The figures of this run are in ``signoff.csv``, written by its ``--record``.
