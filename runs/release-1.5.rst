Release 1.5
===========

Release 1.5 is a new layout of the RTL of 1.4 with one change of function: a
discard that follows ``ENABLE`` = 0 in mid-record ends the record held cut in
the block, whose open field gives a format error, in place of joining the
next record onto it. The outline, pins, pin order, M7 bands and power grid
are those of 1.0, ``core_clk`` runs at 870 ps under the same locked limits,
and the 64 spare groups of 1.4 are placed again. Two runs judged the release
on one build, in a clean clone of commit 974c337 with ``build/`` empty:

* ``make signoff`` (run ``release-1.5``): synthesis, the flow, the views, the
  sign-off command with ``--record`` and the project's own checks;
  119 minutes, with CI beside it for its first 30 minutes
  and the release run beside its own checks.
* ``signoff run signoff/galeforce_pce.toml --release -j 4`` on the same
  build, with the release bars, 65 minutes.

::

    make signoff       SIGNOFF PASS galeforce_pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    release run        PASS  record       19 of 19 items passed
                       SIGNOFF PASS galeforce_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` ended with exit status 2, because of the two own checks
listed as open, the trunk layers (99.316%) and latency with the FIFOs empty
(268 cycles). Every other own check passed: clock slew, M7 bands and chip
wires, SLVT share, reset X check, scan chains, clock gating, the abstract's
DRC and its equality with 1.0, Liberty against the layout, clock figures, the
held ``ENABLE`` sweep (59 offsets), ``scan_en`` timing, the timestamp parser's
proof against 1.2, the decimal unit bench and its stage-by-stage proof
(11 parts proved), every unit bench, the spare check and the discard test at
``LANES`` = 2 and 1.

.. image:: pictures/release-1.5.png

The layout of 1.5 (``make picture``). The macros, bands and straps lie as in
1.0 to 1.4.

.. image:: pictures/release-1.5-units.png

The placement by unit (``make unit-picture``, on the placed design), with
the 64 spare groups in black.

Report excerpts
---------------

From the report of ``make signoff``'s sign-off run::

    electrical  slew/func/SS : 0 pins over; worst _130151_/B 0.1021 ns (at most 0.12)
    ir          drop/VDD : 2.5626 % (at most 3), 17.9 mV at u_result_fifo.u_ram_ts_0.u_macro (246.212, 127.656)
    ir          drop/VSS : 1.9207 % (at most 3), 13.4 mV at u_result_fifo.lane_1.u_ram_d1_0.u_macro (212.836, 18.72)
    drc         deck : ran 258 rules; note: the deck ran on 107 of the die's 532 windows
    lvs         opens : 0 of 100142 nets open
    routing     rules : 0 violations
    rtl         registers : 15474 of 16084 registers' next states proved equal to the RTL
    rtl         random : 0 differences from the RTL in 64 random runs of 20000 cycles
    mutants     all : 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 2 set aside)
    mutants     survivor 23 (all): rtl/fifo_ram_128x64.v:11: ... inverted at pin wclk of u_result_fifo.lane_1.u_ram_d1_2.u_macro
    coverage    branches : 99.119 % (at least 90), 450 of 454 covered; not ... rtl/stream_ingress.v:92 (cond_then)
    figures: cell_area_um2=14102 power_mw=121.25 period_ns=0.87 setup_slack_ns=0.029722 hold_slack_ns=0.009754 timed_endpoints=84762

From the project's own checks in the same run::

    clock_slew SS func: 19602 pins, worst 57.1 ps at clkbuf_leaf_0__017438_/A, 0 over 60 ps
    FAIL: 99.316% of the trunk wire length on M6/M7, 92.774 um elsewhere
    test=latency_worst                       FAIL  11.344 s
        BENCH FAIL cycle 88117: latency 268 cycles with the FIFOs empty is over 23 (record 3, column 255)
    PASS: scan_en setup at SS, 16369 SE pins timed, worst slack 6216.6 ps
    PASS: scan_en hold at FF, 16369 SE pins timed, worst slack 83.8 ps
    prove-decimal-split PROVED
    cut cases at LANES = 2: 14 run, 0 failed
    cut cases at LANES = 1: 14 run, 0 failed

The defect and the mend
-----------------------

In releases 1.0 to 1.4.1, ``stream_ingress`` dropped the discarded beats, the
``tlast`` beat included, and nothing told the pipeline that the record held
cut in the block had ended. The classifier's quote state and column count
clear only on a ``tlast`` beat that reaches them, and the scheduler keeps the
open field, so the block's record carried on across the dropped tail. With
columns 0 to 15 decimal, a beat ``11,12,13,14,15,16,00000000001999`` cut by
``ENABLE`` = 0, and a discard that drops the tail ``21,...,2,`` and
``31,32``, record 0 left 11 to 16 at columns 0 to 5, the value 199941 at
column 6 (the cut field with the next record's ``41``), 42 and 43 at columns
7 and 8 with ``m_axis_tlast``, then 51 and 52 as record 1, every slot with
status 0.

========================  ==============================================================
Part                      Change
========================  ==============================================================
``stream_ingress``        ``record_open``: the last beat to enter the block had no
                          ``tlast``. A discard whose first ``tlast`` beat arrives while a
                          record is open passes that beat on with a byte count of 0; the
                          choice is made in the beat's first cycle in the port and held
                          (``port_cut_held``) until it leaves. With no record open the
                          beat is dropped as before.
``byte_classifier``       a ``tlast`` beat of no bytes sets ``cls_quote_open`` as a record
                          end inside quotes does, so the lane gives the last field a
                          format error; quote state and column count clear
directed bench            ``+test=discard_cut``, 14 cases, and ``+test=latency_worst``,
                          built by ``tests/run_bench.sh`` with ``BENCH_DIRECTED`` into a
                          copy of the sign-off bench's top, which stays as it is, with
                          ``LANES`` a parameter
``make checks``           ``check-discard-cut`` and ``check-discard-cut-lanes1`` (the
                          test at ``LANES`` = 2 and 1) and
                          ``check-latency-empty-fifos`` (latency with the FIFOs empty,
                          listed as missed); ``equiv-1.3`` left out, since it proves the
                          1.4 text equal to 1.3's
reference model           a discard in an open record ends it, the last field unfinished
unit bench                the front-end bench expects the ``tlast`` beat with no bytes
========================  ==============================================================

``git diff cd68eb9 2c5837a -- rtl`` shows the whole RTL change: 16 lines
added and 3 removed in ``rtl/stream_ingress.v``, 3 added and 1 removed in
``rtl/byte_classifier.v``.

The test on the old and the mended RTL
--------------------------------------

The test sets columns 0 to 15 decimal, takes the beats before the cut,
writes ``CONTROL`` = 0, offers the upstream's tail and new records, each
held until taken, checks that none is taken while ``ENABLE`` is 0, and writes
``CONTROL`` = 3. It checks every slot (column, status, value, record parity,
``tlast``), then ``FORMAT_ERROR_COUNT``, ``OVERFLOW_COUNT``, ``STATUS`` and
``CONTROL``. The cases: the cut inside a field with ``ENABLE`` falling 1, 12,
30 and 60 cycles after the cut beat is taken, right after a delimiter, inside
quotes, at a record end, inside quotes across two beats, with the output held
through the discard (inside a field and at a record end), inside quotes with
random output stalls, inside a timestamp field, inside a skip field, and
beyond column 255.

On the RTL of cd68eb9 (1.4), 12 of the 14 cases fail at ``LANES`` = 2 and at
``LANES`` = 1; the two record-end cases pass, as they should
(``tests/run_bench.sh`` with ``BENCH_DIRECTED``, ``RTL_FILES`` on the old
text, ``+test=discard_cut +max_errors=1000``, 85 errors)::

    test=discard_cut,max_errors=1000         FAIL  7.595 s
        BENCH FAIL cycle 2208: record 0 slot 0: got column 6 status 0 value 00000000000000000000000000030d05, expected column 6 status 8 value 00000000000000000000000000000000
        BENCH FAIL cycle 2208: record 0: unexpected slot 1 (column 7 status 0 value 0000000000000000000000000000002a), all 7 slots already seen
        BENCH FAIL cycle 2209: record 0: unexpected slot 0 (column 8 status 0 value 0000000000000000000000000000002b), all 7 slots already seen
    cut cases at LANES = 2: 14 run, 12 failed

0x30d05 is 199941. On the mended RTL all 14 pass at both ``LANES`` values
(``make check-discard-cut`` and ``check-discard-cut-lanes1``: "cut cases at
LANES = 2: 14 run, 0 failed", the same at 1). In a traced run outside the
project's scripts, the output beat with the cut field's format error and
``m_axis_tlast`` leaves 20 cycles after the ``tlast`` beat is taken, and
the next record follows from column 0 in the next cycle.

What the test does not cover: a cut while the upstream streams back to back
(it is idle at every cut); a register-port reset that abandons the
``ENABLE`` = 0 write; resuming with ``CONTROL`` = 1 after a cut; ``STATUS``
reading discarding while the window is open; an open field longer than 40
bytes at the cut; the ``tlast`` beat waiting in the port while the skid is
full (``port_cut_held``), which only the front-end unit bench's random sink
can reach, and which it was not shown to reach. With ``LANES`` = 1 three
other runs of the bench fail because their cases hold ``LANES`` = 2
expectations (the rate goal of 32 bytes a cycle in ``workload`` and
``catchup``, and ``VERSION`` in ``registers``); only the discard test is run
at ``LANES`` = 1.

Trial
-----

Before the release run, the layout of the mended RTL was built in the
working tree (``make views``, 4 minutes at eight threads) and the sign-off
command's timing group run on it (``--only timing``, 22 minutes): 8 of 8
passed, setup +29.7 ps at SS and hold +9.8 ps at FF. The flow's own figures
were +23.7 ps and +7.2 ps, and the router left 0 markers.

Figures against 1.4
-------------------

The sign-off figures are those of ``make signoff``; the release run's record
check found its figures within 2% of them (19 of 19). Own figures are from the same run's
``make checks`` and, for the inserted cells, ``make inserted-cells`` on the
same build.

=======================================  ==================  ==============  ==============
Figure                                   Bound               1.5             1.4
=======================================  ==================  ==============  ==============
setup slack, func, SS                    at least 0          +29.7 ps        +43.1 ps
hold slack, func, SS / FF                at least 0          +27.0 / +9.8    +27.5 / +10.5
setup slack, shift, SS                   at least 0          +4.785 ns       +4.789 ns
data transition at SS                    at most 120 ps      102.1 ps        108.8 ps
clock transition at SS (own)             at most 60 ps       57.1 ps         55.2 ps
``scan_en`` setup at SS / hold at FF     at least 0          +6.22 ns /      +6.23 ns /
                                                             +83.8 ps        +91.6 ps
placed cells                             at most 95,000      94,852          93,478
cell area                                at most 14,190 um2  14,101.7 um2    13,989.2 um2
synthesized cells                        none                76,603          76,708
workload power at TT                     at most 121.7 mW    121.25 mW       120.51 mW
static IR drop, VDD / VSS                at most 3%          2.56% / 1.92%   2.56% / 1.92%
SLVT share                               at most 35%         8.65%           6.84%
hold cells on shift hops                 at most 400         76              57
cells on the ``scan_en`` net             at most 600         471             471
clock trunk on M6 and M7 (own)           100%                99.316%         99.444%
utilization after the scan swap          48% within 1 point  45.85%          45.84%
coverage, lines / branches               90%                 99.8% / 99.1%   99.8% / 99.3%
mutants, all / control                   26 of 30 / 14 of    29 / 20         29 / 20
                                         20
=======================================  ==================  ==============  ==============

The worst setup paths at SS run inside the second decimal lane, from
``s4_group[70]`` to ``s5_group[80]`` (+23.7 ps by the router's timer on the
views), and the worst hold paths at FF from ``reg_addr[6]`` into the
register port (+9.9 ps). Synthesis gives 105 cells fewer than for 1.4, and
the flow's repairs on the new placement 1,374 placed cells and 112.5 um2
more, within the bounds of 1.4's targets; the power rises by 0.74 mW.

Branch coverage falls from 99.3% to 99.1% because the sign-off bench never
starts a discard in an open record, so the new branch in ``stream_ingress``
(the byte count forced to 0) is not reached there. The directed bench
reaches it, outside the sign-off command's coverage.

Clock trunk account
-------------------

Run ``trunk-account-1.5``: ``make trunk-account`` on the 1.5 layout, built in
the working tree from the same RTL and scripts (its DEF byte-equal to the
release build's, sha256 be34250d...), gives the trunk and its wire off M6
and M7 by cause. The tree that the flow built for 1.5 has 664 trunk nets and
2,370 trunk pins, against 503 and 1,963 in 1.4.

===========================================  =========  =======  ========
Part                                         um         of low   of trunk
===========================================  =========  =======  ========
forced minimum (grids and pin shapes)        35.238     38.0%    0.260%
escape around M5 and M6 straps               6.798      7.3%     0.050%
nearer tracks taken by other wiring          18.461     19.9%    0.136%
pin jog above the minimum                    20.384     22.0%    0.150%
detour at a pin                              10.910     11.8%    0.080%
bridge touching no trunk pin                 0.872      0.9%     0.006%
wiring shared by trunk pins                  0.111      0.1%     0.001%
total off M6 and M7                          92.774     100.0%   0.684%
===========================================  =========  =======  ========

The trunk is 13,565.682 um, of which 99.316% is on M6 and M7. No pin needs an
off-track pad, and every pin but the two ports needs at least 10 nm.

A sweep of the synthesized 1.4 and 1.5 netlists by the equivalence checker,
registers paired by name and every point swept (the job of the metal
revisions' changed-register list, run by hand outside make), stopped at once
without an answer: the two new registers ``u_ingress.record_open`` and
``u_ingress.port_cut_held`` have no partner, and 971 points rest on them. No
proof ties 1.5 to 1.4 outside the two mended units; the RTL diff and the
bench stand for it.

Self-test and hand-off
----------------------

``make check-selftest`` on the same build, after the release run, ran each
own check on its broken inputs and ended with status 0 in 39 minutes, with 41
lines that report a broken input failing, stopping or being refused as it
should; among them are the spare check's
edit lists, whose base nets are now found by role in the layout under test,
since the first attempt stopped on the 1.4 net names that the list held
(``u_spare_2.u_aoi22 A1 is not on _031986_``), the trunk account's three
stops, and the latency check, which passes on beats of four fields (23
cycles) and fails on beats of five (24 cycles). The selftest ran at 94f9805,
whose only change to a script since 974c337 is that of the spare check's
test list.

``make handoff`` on the same build, after the release run, wrote the set in
``build/flow/handoff``: the views with Liberty at SS and FF, each written in a
session of its own, the constraints resolved at 870 ps, the clock layer
report, the chain file and the spare list. Its LEF and pin order have the
checksums of the 1.0 hand-off (f18d505b... and 9bf1d19b...), so a chip built
around 1.0 to 1.4.1 takes it without a change of placement or routing::

    9f9d4ab26e093f17459a0e67f9a867dd2ad489b36dd0fa89041c93e099736e19  galeforce_pce.gds
    f18d505b6c163cb14b205c50bf8d650b11d4379e85d0c57387ef27edeee54ac3  galeforce_pce.lef
    e6673947e3659d5f9cb70b0051c8877e9503ce7d88cb6f115b19ab0b261cdaf7  galeforce_pce_SS.lib
    bf710f169aa18addef44a38d0e32b71f55ef726f1be1614771a43bbe9b4afc03  galeforce_pce_FF.lib
    343ccec4697c5bd3d4794f0a2261535a86683b0da100847e042813d259f89584  galeforce_pce.v
    f4b982ba56f6729cab33a163256187e6417656d247c45a6875f2209a9d329bca  galeforce_pce_SS.spef
    7b1bdb18305bdd447ad700d28e9a88fc040129e076957845f9f3f22f56a62a7c  galeforce_pce_FF.spef
    9bf1d19bc93936adbaf87a1a3c528066b1890e37e4a4ef3ea1e31ad4ee3d975f  galeforce_pce.pins
    e1e218b318ceccf995a8171b3b28ef8f9bbdaf944cf2695fc6252db8872bb472  galeforce_pce_func_SS.sdc
    3085a144680dab42380d8265a139f4cfc58d15caf29df2c3191b1e078f571765  galeforce_pce_func_FF.sdc
    007523663abf96a0b9d9603ca865b0d3093681ed04f861353b938d8de598bac4  galeforce_pce_shift_SS.sdc
    7e40eb3a89e8a320ba305c52d0f30b76c7f08ae8592d93ec7d8b762da17188f9  galeforce_pce_shift_FF.sdc
    2ad8f613d30d7415eefecc745bb31a43c75c144f08b4c501499848d9a1d1fa78  galeforce_pce.clock_layers.txt
    d16cf302ff533d129ab087953dd6bffb3b47ae2ab8f906fa33a23691a989a739  galeforce_pce.scan_chains.txt
    b5f491d8b768ad2f2c6681fdfe01a50161fd65558e4d6e01fcc0329e70ed8933  galeforce_pce.spares.txt

What failed or went unchecked
-----------------------------

* The trunk check: 99.316% against 100% (listed in ``signoff/pending``).
* The latency check: 268 cycles against 23 outside the latency condition
  (listed in ``signoff/pending``).
* Utilization after the scan swap 45.85% against 48% (a known miss of the
  floorplan check, listed in ``signoff/pending``).
* The sign-off bench does not reach the mend's new branch; only the directed
  bench does, and the sign-off command's coverage and mutants do not count
  it.
* The mend's path where the ``tlast`` beat waits in the port
  (``port_cut_held``) was not shown to be reached by any run.
* The sign-off DRC ran on 107 of the die's 532 windows.
* The sign-off ``rtl`` check rests 610 of 50,675 compare points on random
  cycles (1.4: 602 of 50,668).
* The equivalence of 1.5 with 1.4 outside the mended units is not proved.
* No tester patterns were generated for the new chains.
