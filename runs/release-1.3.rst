Release 1.3
===========

Release 1.3 is the 1.15 GHz speed grade of release 1.2: ``core_clk`` at
870 ps at the same long-life grade (SS at 0.63 V and 100 C with 5% OCV and
4% aging, hold at SS and FF), with the port budgets kept in absolute time. It
is a drop-in for 1.2, with the outline, pins, pin order, M7 bands and power
grid of 1.0 and the function and cycle behaviour of 1.2 at every port. The
limits are locked at 870 ps and 2.2 mW a macro. The trial that listed what
fails at 870 ps is ``trial-1.3.rst``. Two runs judged the release on one
build, in a clean clone of commit 805abec with ``build/`` empty:

* ``make signoff`` (run ``release-1.3``): synthesis, the flow, the views, the
  sign-off command with ``--record`` and the project's own checks; 62
  minutes.
* ``signoff run signoff/galeforce_pce.toml --release -j 4`` on the same build,
  with the release bars, 42 minutes.

::

    make signoff       SIGNOFF PASS galeforce_pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    release run        PASS  record       19 of 19 items passed
                       SIGNOFF PASS galeforce_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` ended with exit status 2, because of the one own check that
is listed as open, the trunk layers (99.347%). Every other own check passed,
the timestamp unit's equivalence with 1.2 and the decimal unit testbench
among them. Its figures are in ``runs/signoff.csv``, and the release run's
record check compared its own with them.

.. image:: pictures/release-1.3.png

The layout of 1.3 (``make picture``). The macros, bands and straps lie as in
1.0 to 1.2.

What changed
------------

======================  ==============================================  ==============================  =======================
Unit                    Change                                          Registers                       Check against 1.2
======================  ==============================================  ==============================  =======================
``decimal_converter``   stages 7 and 8: the high group added once a     same names and widths; the      ``make prove-decimal``:
                        signed digit of 10^16 (12 rows in place of      stored sum and carry differ,    no answer at the output
                        21), the top six digits once a signed digit     with the same total             cycle in 30 minutes,
                        of 10^32 (29 sparse rows in place of 22), a                                     listed; ``make
                        constant row for the inversions, and a                                          check-decimal-unit``,
                        column (Dadda) tree: 5 levels of full adders                                    required, passes
                        in each stage in place of 7
``timestamp_parser``    stage 1: the token match, position checks and   unchanged in place and content  ``make equiv-timestamp``,
                        digits formed for the field as written and for                                  proved register by
                        its quoted content side by side, the quote                                      register
                        decision last; later year positions counted
                        as flags of one, two and three
flow, placement stage   setup repair with ``-skip_buffering`` and the   none                            the bench, gate-level
                        router's settings, as after the tree; cells                                     runs, ``equiv`` and
                        left with no load removed after each repair                                     ``rtl`` of the sign-off
flow, routing stage     10% of M2 to M5 kept for the detailed router    none                            sign-off ``routing``,
                        in place of 15%                                                                 ``drc``, ``lvs``
======================  ==============================================  ==============================  =======================

The decimal proof (``tests/formal``) runs both units on every input from a
reset and compares all outputs whenever ``out_valid`` is set, over 12 cycles,
which cover an item that enters after reset and so any later one, since the
unit is a feed-forward pipeline whose stage registers are loaded by the valid
chain. Yosys merges the logic that both copies share, so the solver sees only
stages 7 to 9. Steps 0 to 9 close; the output cycle does not, and the two
stages' trees compared alone did not close in 20 to 25 minutes either. The
value path of the decimal converter is therefore not formally proved, which
``signoff/pending`` lists. The unit testbench with seeds 1 to 3 checks 3,153
fields a seed against its own 128-bit model, 80 of them directed fields of 33
to 38 digits that set each of the 20 bits of the top six digits with both
signs; a copy of the converter with 10^32 changed by one gave 135 errors. The
workload of the locked bench reaches these bits in 19 of its 19,820 slots.

Candidates
----------

Each candidate was built from synthesis to the routed database of the ECO
stage and judged there, the whole flow taking about four minutes at eight
threads. The flow's figures are at SS for setup and at FF for hold; the
sign-off figures come from ``signoff run --only slack,clocks,electrical,power``
on the candidate's views.

.. list-table::
   :header-rows: 1
   :widths: 22 34 11 11 9 9 8

   * - Run
     - Change
     - Flow setup, hold (ps)
     - Sign-off setup, hold (ps)
     - Placed cells
     - Cell area (um2)
     - Power at TT (mW)
   * - ``trial-1.3`` (2f0ce85)
     - the RTL and flow of 1.2 at 870 ps
     - +15.0, +9.7
     - +25.5, +10.8
     - 106,907
     - 14,795.4
     - 120.36
   * - ``flow-1.3-buffered``
     - the placement's setup repair with ``-skip_buffering``
     - +6.8, +8.4
     - not run
     - 97,158
     - 14,354.4
     - not run
   * - ``flow-1.3-moves``
     - the placement's setup repair by the move list alone
     - -9.4, +8.8
     - not run
     - 94,333
     - 14,311.3
     - not run
   * - ``flow-1.3`` (0dd294f)
     - ``-skip_buffering`` with the router's settings, cells with no load removed
     - +10.5, +9.3
     - +14.8, +10.7
     - 97,153
     - 14,354.2
     - 120.75
   * - ``timestamp-1.3`` (e145db2)
     - and the timestamp parser's stage 1
     - +14.2, +7.3
     - +30.0, +9.0
     - 94,808
     - 14,420.3
     - 121.09
   * - ``decimal-1.3-try``
     - and the decimal trees
     - stopped at global route, one gcell edge one track over
     - not run
     - n/a
     - n/a
     - not run
   * - ``decimal-1.3`` (0481c3e)
     - and 10% of M2 to M5 kept for the detailed router
     - +20.0, +8.4
     - +25.3, +10.3
     - 93,511
     - 13,907.9
     - 120.44

* ``trial-1.3`` met timing but not the placed-cell target: the setup repair on
  legal places inserted 16,961 buffers for 76 ends that its sizing had left
  short, most of them on paths that met (run record *trial-1.3*).
* Without the placement's own buffering, setup repair there still inserted
  4,941 buffers in the router's final sizing pass and kept +6.8 ps. With the
  move list alone (sizing, pin swaps, threshold swaps and logic rebuilds) it
  inserted none, and the layout ended 9.4 ps short at
  ``u_timestamp.s1_error``, the timestamp parser's stage 1. The placement
  stage now reads the router's settings, as the later stages do, which turns
  off its crosstalk buffering; that gave +10.5 ps and 97,153 cells
  (``flow-1.3``). The setup repair after the tree had left 33 inverters with
  no load from logic rebuilds; they are removed after each repair.
* The timestamp parser's stage 1 lost seven cells on its worst path
  (19 in place of 26), and sign-off's setup at SS rose from +14.8 to +30.0 ps.
* The decimal trees took 2,942 cells and 377 um2 out of synthesis
  (78,665 to 75,723 cells), and no carry-save path remains within 30 ps of
  the period. Their first route stopped on one overflowing gcell edge beside
  the mask memory's pins, with every layer at 12 to 23% of its tracks. With
  10% of M2 to M5 kept for the detailed router in place of 15%, the route has
  no overflow and detailed routing no violation. Setup at sign-off is
  +25.3 ps, 4.7 ps less than the timestamp candidate's, within the run-to-run
  spread of the repairs (the flow's own figure rose from +14.2 to +20.0 ps),
  with 1,297 fewer cells, 512 um2 less area and 0.65 mW less power.
  ``decimal-1.3`` became the release.

Endpoints within 30 ps at SS in the flow's timing of ``decimal-1.3``, by unit
and kind, against the trial's (run record *trial-1.3*):

.. list-table::
   :header-rows: 1
   :widths: 24 22 13 13 13 13

   * - Unit
     - Kind
     - Trial, count
     - Trial, worst ps
     - 1.3, count
     - 1.3, worst ps
   * - ``u_decimal_0``
     - carry-save tree
     - 15
     - +15.0
     - 0
     - 
   * - ``lane_1.u_decimal_1``
     - carry-save tree
     - 20
     - +18.7
     - 0
     - 
   * - ``u_timestamp``
     - descriptor steering
     - 1
     - +17.9
     - 0
     - 
   * - ``u_timestamp``
     - carry chain
     - 1
     - +25.5
     - 2
     - +21.5
   * - ``u_timestamp``
     - field scan
     - 1
     - +28.2
     - 11
     - +21.5
   * - ``u_decimal_0``
     - field scan
     - 1
     - +27.8
     - 0
     - 
   * - ``u_decimal_0``
     - carry chain
     - 0
     - 
     - 3
     - +23.7
   * - ``lane_1.u_decimal_1``
     - carry chain
     - 0
     - 
     - 3
     - +20.0
   * - ``u_scheduler``
     - scheduler selection
     - 0
     - 
     - 13
     - +26.4
   * - all
     - 
     - 39
     - +15.0
     - 32
     - +20.0

Timing beside release 1.2
-------------------------

Sign-off slack by mode and corner, from the release run's report (the same
build as ``make signoff``). The trial column is the 1.2 RTL laid out at
870 ps (``trial-1.3``), the 1.2 column run ``release-1.2`` at 952 ps.

==================  ==========  ==========  ==========
Slack               1.2, 952    trial, 870  1.3, 870
==================  ==========  ==========  ==========
setup, func, SS     +32.1 ps    +25.5 ps    +25.3 ps
hold, func, SS      +28.6 ps    +28.1 ps    +28.3 ps
setup, func, TT     +195.6 ps   +161.3 ps   +176.0 ps
hold, func, TT      +17.8 ps    +17.8 ps    +18.0 ps
setup, func, FF     +267.3 ps   +220.6 ps   +233.1 ps
hold, func, FF      +11.3 ps    +10.8 ps    +10.3 ps
setup, shift, SS    +4.790 ns   +4.785 ns   +4.775 ns
hold, shift, SS     +28.6 ps    +28.1 ps    +28.3 ps
setup, shift, FF    +4.818 ns   +4.815 ns   +4.810 ns
hold, shift, FF     +11.3 ps    +10.8 ps    +10.3 ps
timed endpoints     84,300      84,300      84,356
==================  ==========  ==========  ==========

The ten worst setup endpoints at SS and hold endpoints at FF in the
functional mode (``make worst-paths``, the flow's timing on the final views,
which reads setup 5.3 ps below the sign-off command at the worst end):

====  ========  ======================================================  ==================================================
Rank  Slack ps  Startpoint                                              Endpoint
====  ========  ======================================================  ==================================================
1        +20.0  ``lane_1.u_decimal_1.s4_group[14]/QN``                  ``lane_1.u_decimal_1.s5_group[23]/D``
2        +20.5  ``lane_1.u_decimal_1.s3_coefficient[120]/QN``           ``lane_1.u_decimal_1.s4_group[111]/D``
3        +21.5  ``u_timestamp.s1_tag[20]/QN``                           ``u_timestamp.s2_tag[165]/D``
4        +21.5  ``u_timestamp.s7_seconds[1]/QN``                        ``u_timestamp.s8_microseconds[43]/D``
5        +22.7  ``u_timestamp.s1_tag[70]/QN``                           ``u_timestamp.s2_tag[122]/D``
6        +23.6  ``u_timestamp.s1_tag[15]/QN``                           ``u_timestamp.s2_tag[146]/D``
7        +23.7  ``u_decimal_0.s3_coefficient[120]/QN``                  ``u_decimal_0.s4_group[111]/D``
8        +24.3  ``u_timestamp.s1_tag[15]/QN``                           ``u_timestamp.s2_tag[151]/D``
9        +25.0  ``u_timestamp.s1_tag[20]/QN``                           ``u_timestamp.s2_tag[167]/D``
10       +26.0  ``u_timestamp.s1_tag[9]/QN``                            ``u_timestamp.s2_tag[155]/D``
====  ========  ======================================================  ==================================================

====  ========  ======================================================  ==================================================
Rank  Slack ps  Startpoint                                              Endpoint
====  ========  ======================================================  ==================================================
1        +11.3  ``reg_wdata[10]``                                       ``u_register_port.request_wdata[10]/D``
2        +11.4  ``u_beat_buffer.g_side[34].count[1]/QN``                ``u_beat_buffer.g_side[32].count[5]/SI``
3        +11.6  ``reg_wdata[2]``                                        ``u_register_port.request_wdata[2]/D``
4        +11.6  ``reg_wdata[27]``                                       ``u_register_port.request_wdata[27]/D``
5        +11.8  ``u_beat_buffer.g_side[98].count[0]/QN``                ``u_beat_buffer.g_side[100].last/SI``
6        +11.8  ``reg_wdata[31]``                                       ``u_register_port.request_wdata[31]/D``
7        +12.2  ``u_beat_buffer.g_side[20].count[4]/QN``                ``u_beat_buffer.g_side[17].count[0]/SI``
8        +12.3  ``u_beat_buffer.g_side[33].count[4]/QN``                ``u_beat_buffer.g_side[34].count[3]/SI``
9        +12.3  ``reg_wdata[30]``                                       ``u_register_port.request_wdata[30]/D``
10       +12.4  ``u_beat_buffer.g_side[101].count[5]/QN``               ``u_beat_buffer.g_side[103].count[1]/SI``
====  ========  ======================================================  ==================================================

The worst setup ends are now the decimal lanes' stage 4 and 5 sums and the
timestamp parser's stage 2 and 8, none of them in the carry-save trees or the
first stage that 1.3 changed. The worst hold ends at FF are the register
port's write data from its pins and shift hops in the beat buffer. The shift
mode times the functional paths at the shift period as in 1.2.

Cells, area and energy
----------------------

``make inserted-cells`` on the final layouts of 1.2 (``release-1.2``), of the
trial (``trial-1.3``, the 1.2 RTL at 870 ps) and of 1.3 (``release-1.3``):

================================  ========  ========  ========
Kind                              1.2       Trial     1.3
================================  ========  ========  ========
hold, shift hops                  39        n/a       51
hold, functional paths            4,133     n/a       4,572
slew buffers, functional          5,834     n/a       4,070
rebuffers, functional             890       15,899    5,249
designed scan-enable tree         453       454       455
cells on ``scan_en``              453       454       455
placed cells                      94,482    106,907   93,511
cell area (um2)                   14,321.3  14,795.4  13,907.9
================================  ========  ========  ========

The trial's layout left 82 inverters with no load, which the count stops on,
so its rows come from the cell names (``rebuffer`` for the repairs' rebuffers)
and the placed cells and area from the LEF sizes of the same set. Synthesis at
870 ps gives 75,723 cells, against 80,321 for the RTL of 1.2 at the same
period: the timestamp parser's first stage took out 1,656 and the decimal
trees 2,942. The placement's setup repair still inserted buffers in the router's
final sizing pass, hence the rebuffers. The hold repair used 4,591 delay
cells (3,009 HB1, 212 HB2, 753 HB3, 617 HB4).

=======================================  ==================  ============  ====
Target of 1.3 (against ``release-1.2``)  Bound               1.3           Met
=======================================  ==================  ============  ====
placed cells                             at most 103,930     93,511        yes
cell area                                at most 15,753 um2  13,907.9 um2  yes
workload energy per ``core_clk`` cycle   at most 110.5 pJ    104.8 pJ      yes
workload power at TT                     at most 127.0 mW    120.44 mW     yes
hold cells on shift hops                 at most 400         51            yes
cells on the ``scan_en`` net             at most 600         455           yes
=======================================  ==================  ============  ====

Power on the workload at TT is 120.44 mW at 870 ps, of which the memories'
100.68 mW come from their Liberty and stated figures and are an estimate; per
``core_clk`` cycle that is 104.8 pJ against 105.2 pJ for 1.2 at 952 ps
(110.51 mW). The logic's share rose from 18.5 to 19.8 mW, 17.6 to 17.2 pJ a
cycle, on a clock that runs 9% faster.

Chains and scan enable
----------------------

The chains stay 16, of 1,001 to 1,002 flip-flops, on the same ``scan_in`` and
``scan_out`` pins, ordered by the clock tree as in 1.2, with one lockup latch
where chain 0 passes from ``reg_clk`` to ``core_clk``. Hold cells on shift
hops are 51 (target 400). ``scan_en`` has its tree of 455 cells and no
repair cell on it.

``make check-scan`` is a four-state simulation of shifting alone. It runs the
final routed netlist (``build/flow/views/galeforce_pce.v``) with the kit's
cell models and no delays (no SDF, ``-nospecify``), holds ``scan_en`` at 1
and both resets inactive, clocks ``core_clk`` and ``reg_clk`` together at
100 MHz, and passes a pattern through each of the 16 chains from
``scan_in`` to ``scan_out``, with each chain's length and inversion traced
from the netlist; it checks 1,011 to 1,012 bits a chain. It does not capture,
and it does not time the shift: shift timing is the sign-off command's shift
mode (+4.775 ns setup at SS, +10.3 ps hold at FF) and ``make
check-scan-enable`` for the change of ``scan_en``::

    SCAN PASS: 16 chains of 1001 to 1002 flip-flops
    PASS: scan_en setup at SS, 16235 SE pins timed, worst slack 6215.0 ps
    PASS: scan_en hold at FF, 16235 SE pins timed, worst slack 87.3 ps

Drop, DRC and LVS
-----------------

The static drop at 2.2 mW a macro is 2.56% on VDD (17.9 mV, at the result
FIFO memory ``u_ram_ts_0``) and 1.92% on VSS (13.4 mV), against 3%; 1.2 had
2.34% and 1.76% at 2 mW a macro. The kit's DRC deck ran its 258 rules on 107
of the die's 532 windows, as the sign-off command samples them, with no
violation; 65,667 markers in 14 rules that stock blocks break too were not
judged. LVS traced every pin and port to its net, with 0 router markers. The
worst data transition at SS is 103.9 ps (limit 120 ps), the worst clock
transition at SS 56.7 ps at a leaf buffer (own check, limit 60 ps; 47.7 ps at
FF, 49.7 ps at TT). Wire length is 692,401 um (711,720 um in 1.2).

From the release run's report::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       19 of 19 items passed
    ir: drop/VDD 2.56 % (at most 3), 17.9 mV at u_result_fifo.u_ram_ts_0.u_macro
    ir: drop/VSS 1.9206 % (at most 3), 13.4 mV at u_result_fifo.lane_1.u_ram_d1_0.u_macro
    mutants: 29 of 30 caught (2 others proved equivalent, 2 set aside); control 20 of 20
    figures: power_mw=120.44 period_ns=0.87 setup_slack_ns=0.025273 hold_slack_ns=0.010297 timed_endpoints=84356

The bench ran its 16 items at the design file's period; the workload run's
banner reads::

    test workload, core_clk 0.870 ns, reg_clk 5.000 ns

and the held-enable sweep and the four-state reset run of ``make checks``
report ``core_clk 0.870 ns`` too. Coverage is 99.8% of lines and 99.3% of
branches. Two of the 30 mutants fell in the decimal column tree and were
caught. The one survivor is the inverted write clock of a result FIFO memory,
as in every release.

Hand-off set
------------

``make handoff`` on the same build wrote the set in ``build/flow/handoff``,
with Liberty at SS and FF, each written in a session of its own, and the
constraints resolved at 870 ps. Its LEF and pin order have the checksums of
the 1.0 hand-off::

    ac3d785d746b0529017b7ed35c4556521aa456404489ef6421638ed1466d7e0d  galeforce_pce.gds
    f18d505b6c163cb14b205c50bf8d650b11d4379e85d0c57387ef27edeee54ac3  galeforce_pce.lef
    68e0c869139471c29c70e0670bea6e49ee833ab87a112c8b27985e5f7d500bd2  galeforce_pce_SS.lib
    1e941a47e27d0f4c1a3aa211e625d64bdde8a81e22ac6f9a41e41da0abea858f  galeforce_pce_FF.lib
    59a7a8bc3a234f63e4ae0dca745dbb55e89f0b5332af65690cbded398a922144  galeforce_pce.v
    84db4b7ead48b7bb90dc11e32f16b805a66abca7b2554603d52daab477ca768d  galeforce_pce_SS.spef
    0bc021dd73ab8faf35ac51b3921bd01e52c7d683f5a69ac3c20360f4600e17c9  galeforce_pce_FF.spef
    9bf1d19bc93936adbaf87a1a3c528066b1890e37e4a4ef3ea1e31ad4ee3d975f  galeforce_pce.pins
    49bbc2608f57cd5b71852d02cbe3670bf835822a5e3fdc5c7b2147bbd1010bea  galeforce_pce_func_SS.sdc
    48bf51f57a0e7d8507d9bbc7de7ec9b69eee8d50404f86db070491b122c5b4b8  galeforce_pce_func_FF.sdc
    be408a342bfea888ca1f037cc912744e5386c5d678247fa927d603b0e52d0b3d  galeforce_pce_shift_SS.sdc
    22cc324fd50bbfdeb7ca58bca21c9ca261631a6003fa1f13a5490aa0c89705b6  galeforce_pce_shift_FF.sdc
    d0df4be0b94e75a3e1213946eabaf6b7cb0b3ca4828a3fe6433b506247844164  galeforce_pce.clock_layers.txt
    91f7d916d0a7f78cb25f2ae282471ae96a8af24c36933cf73a5ffd208f19ea88  galeforce_pce.scan_chains.txt

Own checks
----------

::

    PASS: clock slew at or below 60.0 ps                     (56.7 ps worst at SS)
    FAIL: 99.347% of the trunk wire length on M6/M7, 87.236 um elsewhere
    PASS: 0.3383 of the M7 tracks reserved in 22 bands, nothing inside
    PASS: SLVT 6.59% of 93511 instances, limit 35%
    RESET-X PASS: 534 checks after the minimum reset
    SCAN PASS: 16 chains of 1001 to 1002 flip-flops
    clock gating: 14,618 of 16,031 flip-flops behind 204 gates (91.2%)
    PASS: 1430 chip wires in 22 reserved bands, no short or marker against the block
    PASS: 2 files compared with the record, 0 differ or are missing   (LEF and pin order against 1.0)
    PASS: every arc of the four interface groups within the limit      (0.9 ps worst)
    test=reset_held_enable,max_errors=100000 pass
    PASS: scan_en setup at SS, 16235 SE pins timed, worst slack 6215.0 ps
    PASS: scan_en hold at FF, 16235 SE pins timed, worst slack 87.3 ps
    Verdict: EQUIVALENT (exit 0) ...            (timestamp parser against 1.2, both jobs)
    decimal_converter_tb PASSED                 (seeds 1, 2 and 3, 3153 fields each, 0 errors)

``make check-selftest`` on the same build ran its 16 targets in 7 minutes:
each of the 27 bad inputs failed as it should, among them the over-full and
in-band copies of the sized layout (49.50% and 48.00%), the timestamp unit
with a wrong separator (refused with exit code 2 at ``s1_error``) and the
decimal converter with bit 0 of 10^16 set (a counterexample at the output
cycle in 282 s).

Closed by the release
---------------------

Release 1.3 closed timing at 870 ps with the placement's setup buffers
removed from the flow, set the period once in the design file for every run,
and bounded the listed utilization miss to figures below 47% (design review,
section Release 1.3).

Rebuilding
----------

Release 1.3 is rebuilt by ``make signoff`` in a clean checkout of 805abec.
Its figures stand under the name ``galeforce_pce_1_3`` in
``runs/signoff.csv``. The locked limits have not changed since, and that
rebuild was not run again for release 1.4.

Failed or not checked
---------------------

* ``make prove-decimal`` gives no answer at the output cycle in 30 minutes,
  so the decimal converter's value path is not formally proved against 1.2.
  It is listed in ``signoff/pending``; the unit testbench stands in as the
  required check. A run with a bound of three and a half hours, started
  beside the release runs, still had no answer at the output cycle after two
  hours and 10 minutes, when this record was written.
* The trunk check fails as listed (99.347%, 99.50% in 1.2).
* Utilization after the scan swap is 45.60%, listed, with the 1.0 outline
  kept.
* The sign-off command's ``rtl`` check proved 50,015 of its 50,618 compare
  points and left 603, in the decimal lanes (``s1_minus``, ``s2_error`` and
  ``s4_group`` bits among them), to 20,000 random cycles.
* The register port's unit testbench (``tests/unit/run_back.sh``) reports
  25 errors ("enable written right after reset") on the register-side RTL,
  which 1.3 does not change, at 952 ps as at 870 ps. No make target or CI
  step runs it, and the cause was not looked into.
* The DRC deck ran on 107 of 532 windows, and the memories are black boxes
  with their LEF pins. Power and drop on the memories are estimates.
* A tester's patterns for the chain order of 1.3 were not generated, and the
  capture protocol that the shift constraints assume is stated, not checked.
