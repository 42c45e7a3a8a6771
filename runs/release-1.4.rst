Release 1.4
===========

Release 1.4 is release 1.3 with spare-cell groups for metal-only changes, and
a drop-in for it: the outline, pins, pin order, M7 bands and power grid of
1.0, the function and cycle behaviour of 1.3 at every port, and ``core_clk``
at 870 ps under the same locked limits. Two runs judged the release on one
build, in a clean clone of commit a67db2d with ``build/`` empty:

* ``make signoff`` (run ``release-1.4``): synthesis, the flow, the views, the
  sign-off command with ``--record`` and the project's own checks; 79
  minutes.
* ``signoff run signoff/galeforce_pce.toml --release -j 4`` on the same build,
  with the release bars, 54 minutes.

::

    make signoff       SIGNOFF PASS galeforce_pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    release run        PASS  record       19 of 19 items passed
                       SIGNOFF PASS galeforce_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` ended with exit status 2, because of the one own check that
is listed as open, the trunk layers (99.444%). Every other own check passed,
among them the spare check, the equivalence of the top level with 1.3, the
decimal converter's stage-by-stage proof against 1.2 and every unit
testbench. Its figures are in ``runs/signoff.csv``, and the release run's
record check compared its own with them.

.. image:: pictures/release-1.4.png

The layout of 1.4 (``make picture``). The macros, bands and straps lie as in
1.0 to 1.3.

.. image:: pictures/release-1.4-units.png

The placement by unit (``make unit-picture``, on the placed design), with
the 64 spare groups in black, each inside a 10 um ring.

What changed
------------

========================  ==============================================  ==============================
Part                      Change                                          Check against 1.3
========================  ==============================================  ==============================
``rtl/spare_group.v``     new: kit cells by name, inputs on the group's   ``make equiv-1.3``: equal at
                          ties, outputs open; two scan flip-flops on      every output and functional
                          ``core_clk``, two more on ``reg_clk`` in        register, only the 132 spare
                          ``u_spare_0`` and ``u_spare_1``                 flip-flops without a partner
``rtl/galeforce_pce.v``   64 instances ``u_spare_0`` to ``u_spare_63``    the same proof; the locked
                                                                          bench passes unchanged
synthesis                 keeps every spare cell (``dont_touch``)         the sign-off ``size``,
                                                                          ``structure`` and ``equiv``
flow, placement stage     the groups placed and fixed before global       spare check on the placed and
                          placement; gates, ties and tie nets held        final layouts
                          ``dont_touch``; cell removal and flip-flop
                          sizing skip them
========================  ==============================================  ==============================

No other RTL line changed: ``git diff 93d6fea a67db2d -- rtl`` shows the new
file, its line in ``rtl/files.f``, and the 64 instances with their comment in
the top level (114 lines added, none removed).

Candidates
----------

Each candidate was built from synthesis to the routed database of the ECO
stage, about two and a half minutes at eight threads, and judged at global
placement, at a trial global route of the placed design (``make congestion``
and ``make spare-surroundings``) and on the routed database. The flow's
figures are at SS for setup and at FF for hold. The farthest site is the
spare check's, on the placed design.

.. list-table::
   :header-rows: 1
   :widths: 18 26 10 10 10 10 8 8

   * - Run
     - Groups
     - Placed setup (ps)
     - Trial route: setup (ps), usage
     - Routed setup, hold (ps)
     - Farthest site (um)
     - Placed cells
     - Cell area (um2)
   * - ``release-1.3`` (805abec)
     - none
     - +35.7
     - +28.6, 13.83%
     - +20.0, +8.4
     - n/a
     - 93,511
     - 13,907.9
   * - ``spares-8x5`` (fb8bee0)
     - grid of 8 by 5 and ten regional groups, 50 groups, 654 cells
     - +38.7
     - +20.3, 14.06%
     - +16.4, +7.6
     - 25.07
     - 93,210
     - 13,965.8
   * - ``spares-9x5``
     - grid of 9 by 5 and ten regional groups, 55 groups
     - n/a
     - not run
     - +18.3, +8.4
     - 25.11
     - n/a
     - n/a
   * - ``spares-9x6`` (efdd372)
     - grid of 9 by 6 and ten regional groups, 64 groups, 836 cells
     - +42.6
     - +16.1, 13.93%
     - +29.0, +9.2
     - 23.15
     - 93,478
     - 13,989.2

No trial route overflowed on any layer. ``spares-8x5`` went through a whole
sign-off run of its own (``signoff run`` into its own folder, no record):
SIGNOFF PASS, 29 passed, setup +21.8 ps at SS, hold +8.8 ps at FF,
120.41 mW at TT, drop 2.56% on VDD. Its farthest site, 25.07 um at
(202.96, 37.40) um, lay between the sixth grid column and the seventh, whose
four points had moved 2.3 um east to clear the result FIFO halos. On 9 by 5
a point on the south descriptor macro moved 11.1 um east and left a site at
(123.80, 2.30) um 25.11 um from a group; that candidate was stopped at its
check and not recorded further. ``spares-9x6`` became the release.

Spare groups
------------

Each group holds two ``SDFHx1_ASAP7_75t_L`` on ``core_clk``, ``INVx1``,
``INVx2``, ``BUFx2``, ``BUFx4``, ``NAND2x1``, ``NOR2x1``, ``AOI22x1``,
``OAI22x1``, ``XOR2x1``, ``TIELOx1`` and ``TIEHIx1`` (all LVT), and
``u_spare_0`` and ``u_spare_1`` two more flip-flops on ``reg_clk``. The spare
check on the final layout (``make check-spares``)::

    INFO  cells by kind: 836 in all, AOI22x1 64, BUFx2 64, BUFx4 64, INVx1 64, INVx2 64, NAND2x1 64, NOR2x1 64, OAI22x1 64, SDFHx1 132, TIEHIx1 64, TIELOx1 64, XOR2x1 64
    PASS  coverage: farthest site at (123.795, 178.065) um in ROW_651_2 is 23.15 um from u_spare_58, limit 25.0 um
    PASS  ties: 1152 gate inputs and 132 flip-flop D pins on their own group's tie net of the RTL's level, 128 tie nets driven by their tie cell alone and loading only their group
    PASS  outputs: 576 gate outputs open
    PASS  flip-flops: 132 of 132 on their RTL clock through buffers alone, 128 on core_clk, 4 on reg_clk
    PASS  flip-flops: 132 of 132 SE pins on scan_en through buffers
    PASS  flip-flops: 132 of 132 spares on exactly one chain
    PASS  flip-flops: 132 of 132 spares in their clock's section, reg_clk ahead of the chain's lockup latch and core_clk after it (128 core_clk, 4 reg_clk)
    PASS: spare groups, 0 failed

======================================  ======  =====  ======================================
Region                                  Groups  Cells  Placed
======================================  ======  =====  ======================================
register port (``u_spare_0``, 1)        2       30     at their points (within 0.13 um)
control registers (``u_spare_2``)       1       13     at its point
table loader (``u_spare_3``)            1       13     0.66 um from its point
scheduler (``u_spare_4`` to 6)          3       39     ``u_spare_4`` 9.0 um north, off the
                                                       south descriptor macro's halo
output merger (``u_spare_7`` to 9)      3       39     at their points
grid of 9 by 6 (``u_spare_10``          54      702    42 within 1 um of their points; 12
to ``u_spare_63``)                                     moved off macros and halos: 22.2 um
                                                       (2, beat buffer macros), 11.1 um (2,
                                                       descriptor macros), 8.9 um (2, the
                                                       mask and table macros), 5.1 um (2),
                                                       1.6 um (2) and 1.0 um (2)
all                                     64      836    112.5 um2 of cells
======================================  ======  =====  ======================================

All 836 spare cells are in the final DEF and netlist, with the kinds and
counts above; the sign-off command found no cell that differs between the GDS
and the database, and its LVS traced every net (see below).

The sign-off command's structure check flagged nothing in the groups (no
constant output, unread input or undriven net among its findings), so the
configuration lists nothing for them; its only ``[[allow]]`` entry is the
lockup latch, as before.

Timing beside release 1.3
-------------------------

Sign-off slack by mode and corner, from the report of ``make signoff``
(the release run on the same build gave the same figures). The 1.3 column is
run ``release-1.3``.

==================  ==========  ==========
Slack               1.3, 870    1.4, 870
==================  ==========  ==========
setup, func, SS     +25.3 ps    +43.1 ps
hold, func, SS      +28.3 ps    +27.5 ps
setup, func, TT     +176.0 ps   +163.5 ps
hold, func, TT      +18.0 ps    +18.5 ps
setup, func, FF     +233.1 ps   +218.2 ps
hold, func, FF      +10.3 ps    +10.5 ps
setup, shift, SS    +4.775 ns   +4.789 ns
hold, shift, SS     +28.3 ps    +27.5 ps
setup, shift, FF    +4.810 ns   +4.819 ns
hold, shift, FF     +10.3 ps    +10.5 ps
timed endpoints     84,356      84,752
==================  ==========  ==========

Setup at SS rose by 17.8 ps: the spare groups take no part in a timed path,
and the gain is the spread of the repairs on a netlist whose optimizer
choices moved. The worst setup ends are now the decimal lanes' stage 2 shift
(+29.0 ps in the flow's timing) and the timestamp parser's stages 2 and 6;
the decimal stage 4 and 5 sums of 1.3 have left the ten worst.

The ten worst setup endpoints at SS and hold endpoints at FF in the
functional mode (``make worst-paths``, the flow's timing on the final views,
which reads setup 14.1 ps below the sign-off command at the worst end):

====  ========  ======================================================  ======================================================
Rank  Slack ps  Startpoint                                              Endpoint
====  ========  ======================================================  ======================================================
1     +29.0     ``lane_1.u_decimal_1.s1_class[68]/QN``                  ``lane_1.u_decimal_1.s2_shift[3]/D``
2     +35.2     ``lane_1.u_decimal_1.s1_class[68]/QN``                  ``lane_1.u_decimal_1.s2_shift[5]/D``
3     +36.2     ``lane_1.u_decimal_1.s1_class[68]/QN``                  ``lane_1.u_decimal_1.s2_shift[4]/D``
4     +36.3     ``lane_1.u_decimal_1.s1_class[68]/QN``                  ``lane_1.u_decimal_1.s2_shift[6]/D``
5     +36.9     ``u_timestamp.s1_tag[15]/QN``                           ``u_timestamp.s2_tag[151]/D``
6     +38.1     ``u_timestamp.s5_century[0]/QN``                        ``u_timestamp.s6_days[14]/D``
7     +40.2     ``u_timestamp.s1_tag[29]/QN``                           ``u_timestamp.s2_tag[186]/D``
8     +40.6     ``u_timestamp.s5_century[0]/QN``                        ``u_timestamp.s6_days[16]/D``
9     +41.5     ``u_decimal_0.s1_class[0]/QN``                          ``u_decimal_0.s2_shift[5]/D``
10    +42.4     ``lane_1.u_decimal_1.s8_minus/QN``                      ``lane_1.u_decimal_1.out_value[98]/D``
====  ========  ======================================================  ======================================================

====  ========  ======================================================  ======================================================
Rank  Slack ps  Startpoint                                              Endpoint
====  ========  ======================================================  ======================================================
1     +11.3     ``reg_wdata[20]``                                       ``u_register_port.request_wdata[20]/D``
2     +11.5     ``u_beat_buffer.g_side[87].count[2]/QN``                ``u_beat_buffer.g_side[86].count[0]/SI``
3     +11.6     ``u_classifier.mark_delimiter[2]/QN``                   ``u_classifier.mark_data[195]/SI``
4     +11.6     ``u_spare_16.u_flop_0/QN``                              ``u_spare_16.u_flop_1/SI``
5     +11.8     ``lane_1.u_aligner_1.stage_bytes[191]/QN``              ``lane_1.u_aligner_1.stage_bytes[114]/SI``
6     +11.9     ``u_beat_buffer.g_side[77].count[0]/QN``                ``u_beat_buffer.g_side[78].count[4]/SI``
7     +11.9     ``reg_wdata[28]``                                       ``u_register_port.request_wdata[28]/D``
8     +11.9     ``u_beat_buffer.g_queue[2].data[129]/QN``               ``u_beat_buffer.g_queue[2].data[133]/SI``
9     +12.1     ``u_beat_buffer.g_side[13].count[3]/QN``                ``u_beat_buffer.g_side[18].count[5]/SI``
10    +12.1     ``reg_addr[0]``                                         ``u_register_port.request_addr[0]/D``
====  ========  ======================================================  ======================================================

The worst hold ends at FF are the register port's write data and address
from their pins and shift hops, one of them the hop between the two
``core_clk`` spare flip-flops of ``u_spare_16`` (+11.6 ps).

Cells, area and energy
----------------------

``make inserted-cells`` on the final layouts of 1.3 (``release-1.3``) and
1.4:

================================  ========  ========
Kind                              1.3       1.4
================================  ========  ========
hold, shift hops                  51        57
hold, functional paths            4,572     4,019
slew buffers, functional          4,070     4,250
rebuffers, functional             5,249     4,711
designed scan-enable tree         455       471
cells on ``scan_en``              455       471
placed cells                      93,511    93,478
cell area (um2)                   13,907.9  13,989.2
================================  ========  ========

Synthesis gives 76,708 cells (75,709 in 1.3), 836 of them the spare cells;
the rest of the netlist comes out 163 cells larger from the same RTL, since
the optimizer's choices moved with the new instances. The placed cells are
33 fewer than in 1.3 with the spares counted, since the repairs inserted
fewer cells.

=======================================  ==================  ============  ====
Target of 1.4 (against ``release-1.3``)  Bound               1.4           Met
=======================================  ==================  ============  ====
placed cells                             at most 95,000      93,478        yes
cell area                                at most 14,190 um2  13,989.2 um2  yes
workload power at TT                     at most 121.7 mW    120.51 mW     yes
hold cells on shift hops                 at most 400         57            yes
cells on the ``scan_en`` net             at most 600         471           yes
spare groups of the stated mix           at least 40         64            yes
farthest row site from a group           at most 25 um       23.15 um      yes
=======================================  ==================  ============  ====

Power on the workload at TT is 120.51 mW at 870 ps, of which the memories'
100.68 mW come from their Liberty and stated figures and are an estimate;
per ``core_clk`` cycle that is 104.9 pJ (1.3: 104.8 pJ). Leakage is
1.96 mW. The clock-gating share is 90.4% of 16,163 flip-flops with the
spares and 91.2% of 16,031 without, as in 1.3.

Chains and scan enable
----------------------

The chains stay 16, now of 1,010 to 1,011 flip-flops with the 132 spares, on
the same ``scan_in`` and ``scan_out`` pins, ordered by the clock tree as in
1.3, with one lockup latch where chain 0 passes from its ``reg_clk`` section to
``core_clk``. That section holds 93 flip-flops, the register port's 89 and
the four ``reg_clk`` spares at places 63, 64, 91 and 92 (from 0), all ahead
of ``scan_lockup_0``. Hold cells on shift hops are 57 (target 400;
51 in 1.3), and ``scan_en`` has its tree of 471 cells and no repair cell on
it. The chains are longer and ordered anew, so a tester's patterns for 1.3
do not apply; none were generated.

``make check-scan`` is a four-state simulation of shifting alone. It runs the
final routed netlist with the kit's cell models and no delays (no SDF,
``-nospecify``), holds ``scan_en`` at 1 and both resets inactive, clocks
``core_clk`` and ``reg_clk`` together at 100 MHz, and passes a pattern
through each of the 16 chains, with each chain's length and inversion traced
from the netlist. It does not capture, and it does not time the shift: shift
timing is the sign-off command's shift mode and ``make check-scan-enable``
for the change of ``scan_en``::

    SCAN PASS: 16 chains of 1010 to 1011 flip-flops
    PASS: scan_en setup at SS, 16367 SE pins timed, worst slack 6230.4 ps
    PASS: scan_en hold at FF, 16367 SE pins timed, worst slack 91.8 ps

Drop, DRC and LVS
-----------------

The static drop at 2.2 mW a macro is 2.56% on VDD (17.9 mV, at the result
FIFO memory ``u_ram_ts_0``) and 1.92% on VSS (13.5 mV), against 3%, as in
1.3. The kit's DRC deck ran its 258 rules on 107 of the die's 532 windows, as
the sign-off command samples them, with no violation; 65,812 markers in 14
rules that stock blocks break too were not judged. LVS traced every pin and
port to its net (0 of 98,801 nets open, 0 shorts), with 0 router markers.
The worst data transition at SS is 108.8 ps (limit 120 ps; 103.9 ps in 1.3),
the worst clock transition at SS 55.2 ps at a leaf buffer (own check, limit
60 ps; 43.5 ps at FF, 46.6 ps at TT). Wire length is 696,222 um (692,401 um
in 1.3).

Checks of the change
--------------------

* ``make equiv-1.3``: the 1.3 text (commit 93d6fea, from git) and the 1.4
  text each proved against one netlist of the 1.4 text, registers paired by
  name, both clocks::

      base     EQUIVALENT     16235      0, 132      479    3153      23
      revised  EQUIVALENT     16367        0, 0      479    3417      26
      PASS every register and output of the base paired and proved; only the spare flip-flops unmatched

  The checker runs on elaborated copies of both texts, which give the RTL's
  open values (an index past the end of a vector in the beat buffer) by one
  fixed rule; the elaboration itself is not proved, and glitches and
  crossings are not looked for (``control_rule`` off).
* The locked testbench, unchanged: 16 of 16 items at 0.870 ns, gate-level
  runs 24 of 24 on the synthesized and final netlists.
* The sign-off ``rtl`` check rests 602 of 50,668 compare points, in the
  decimal lanes, on 64 random runs of 20,000 cycles (603 of 50,618 in 1.3).

Unit testbenches
----------------

``make check-unit-benches`` (in ``make checks`` and CI) ran every unit bench
in ``tests/unit`` on the 1.4 RTL:

======================================  ==================================================
Bench                                   Result
======================================  ==================================================
front slice                             6,580 ingress beats, 8,394 buffer beats, 0 errors
front chain, 2 lanes and 1 lane         1,500 records, 15,433 beats, 16,639 slots, 0 errors
front rate, 2 lanes and 1 lane          32.00 bytes per cycle (2 lanes), 23.27 (1 lane)
back: clock gate, register port,        PASS, PASS, PASS (5,586 writes), PASS (3,247
result FIFO, output merger              beats)
timestamp parser                        6,057 fields checked, 0 errors
decimal converter, seeds 1, 2, 3        3,153 fields checked a seed, 0 errors
======================================  ==================================================

The register port bench had reported 25 errors up to 1.3: it left the request
mark ``request_dropped`` unconnected on both the register port and the
control registers, so the core took every request as stale and no
``CONTROL`` write set ``ENABLE``. With the mark connected as the top level
connects it, it passes with seeds 1 to 12. The cause was the bench, and no
RTL fault was found. The front benches had stopped at their lint step on one
width warning of the scheduler, which is now waived for that file alone.
``make selftest-unit-back`` inverts the request mark in a copy of the control
registers and sees the register port bench fail with 25 errors.

Decimal converter against 1.2
-----------------------------

``make prove-decimal-split`` closed in 80 s on the release build (run record
*decimal-split* describes its parts)::

    prove-decimal-split: 11 parts in 80 s, verdicts in build/formal/decimal_split/verdicts.txt
    prove-decimal-split PROVED

It is the third method tried on this equality, after the whole bounded
miter on smtbmc with z3 (steps 0 to 9 closed, the output cycle had no answer
in 30 minutes nor in over two hours) and the stage 7 and 8 trees compared
alone (no answer in 20 to 25 minutes). The pending row
``decimal_sequential_proof`` is closed.

Report excerpts
---------------

From the release run's report::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       19 of 19 items passed
    ir: drop/VDD 2.5604 % (at most 3), 17.9 mV at u_result_fifo.u_ram_ts_0.u_macro (246.212, 127.656)
    ir: drop/VSS 1.9216 % (at most 3), 13.5 mV at u_result_fifo.lane_1.u_ram_d1_0.u_macro (212.836, 18.72)
    mutants: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 2 set aside)
    figures: cell_area_um2=13989 power_mw=120.51 period_ns=0.87 setup_slack_ns=0.043085 hold_slack_ns=0.010512 timed_endpoints=84752

The bench ran its 16 items at the design file's period; the workload run's
banner reads::

    test workload, core_clk 0.870 ns, reg_clk 5.000 ns

Coverage is 99.8% of lines and 99.3% of branches. The one surviving mutant is
the inverted write clock of a result FIFO memory, as in every release.

Hand-off set
------------

``make handoff`` on the same build, after the release run, wrote the set in
``build/flow/handoff``, with Liberty at SS and FF, each written in a session
of its own, the constraints resolved at 870 ps, and the new spare list
``galeforce_pce.spares.txt``: one line for each of the 836 spare cells with
its group, cell, place, orientation and, for the 132 flip-flops, clock,
chain and place in the chain, traced from the final DEF by the spare check,
which must pass before the list is written. Its LEF and pin order have the
checksums of the 1.0 hand-off (f18d505b... and 9bf1d19b...), so
``check-abstract-1.0`` passes::

    0e5ebdb81685255bb3b533238e64494603b782bf59f146b5837ec3dcdc2e5cb7  galeforce_pce.gds
    f18d505b6c163cb14b205c50bf8d650b11d4379e85d0c57387ef27edeee54ac3  galeforce_pce.lef
    fcd5eb193bd97e1c67e33dfb88cec8c40c1ebdfbc1967c613b541e0af92886fb  galeforce_pce_SS.lib
    c7c5666a29270935243062cd56d989e2a6d49cfd5fdb7b0f90e5f3d43655c006  galeforce_pce_FF.lib
    a39221f278860eda163c52699e5318f569548d7bdf4317d8cda97a8b5f8a22e3  galeforce_pce.v
    ff241d48905798747effca3749d786b739c88450aceaf6dbb1ffd03d33815821  galeforce_pce_SS.spef
    1689ff1b16b3428e1391c3597c86aca7247e8956bbb61fe0f0054b483c400280  galeforce_pce_FF.spef
    9bf1d19bc93936adbaf87a1a3c528066b1890e37e4a4ef3ea1e31ad4ee3d975f  galeforce_pce.pins
    07f64f3cc78489e8a6878f2934e1a40931ef8760680d6864a1d215efe861b6ce  galeforce_pce_func_SS.sdc
    d6656383bfbda0563a1cf142dbc378decbf7f0e86be743707b85f72a04874ca0  galeforce_pce_func_FF.sdc
    c3716e0185b504dc474a8da6c2991e207f5b1f8186c23395c7161824375d3b25  galeforce_pce_shift_SS.sdc
    1508f7b70fd5d4a5eac12ad3066ed41e121249a0ea49db9fa3448c440d716cbf  galeforce_pce_shift_FF.sdc
    4381f087cebd5c34e5cd6c50d47c56ec62869822cb1a1519856f90bb1a1080b1  galeforce_pce.clock_layers.txt
    e17f3a413f9562f60d12b7aaca7cededb7f78844bd9be8c7673bab1145c943d4  galeforce_pce.scan_chains.txt
    75ee6c1517c3a718ae7c57d37c1c8450997470031b88590fa3d66ee4702862b2  galeforce_pce.spares.txt

The GDS holds the time it was written in its library and structure headers,
so a rebuild of the same layout differs from it in those bytes alone. Its
checksum with those dates set to zero, taken from the hand-off file of this
run by ``scripts/check_eco_base.py --content``, is what the base check of a
metal-only change on 1.4 compares a rebuilt GDS with::

    cc33770f45356f82622b27ce30c6ddd0aa393c44c827fad1ff67ce6a5b3d8d0a  galeforce_pce.gds (dates zeroed)

Own checks
----------

``make checks`` on the release build passed every check but the listed trunk
layers: clock slew (55.2 ps at SS), M7 bands (33.83%, nothing inside), SLVT
share (6.84%), the four-state reset runs on the RTL and the final netlist
(534 checks each), the shift simulation, the clock-gating share, chip wires
in the bands (1,430, no marker), the LEF and pin order against 1.0, the
Liberty against the layout (0.8 ps at worst), the clock figures, the
held-enable sweep (59 offsets, ``ENABLE`` clear after all 14 writes served
after the reset), the change of ``scan_en`` (16,367 SE pins), the timestamp
unit's equivalence with 1.2, the top level's with 1.3, the decimal unit
testbench, the decimal proof, the unit testbenches and the spare check::

    FAIL: 99.444% of the trunk wire length on M6/M7, 74.563 um elsewhere
    PASS: spare groups, 0 failed
    unit benches: front, back, timestamp and decimal passed
    prove-decimal-split PROVED
    PASS every register and output of the base paired and proved; only the spare flip-flops unmatched

The floorplan and scan check on the placed design of the same build (the one
that CI runs) passed with its one known miss, utilization after the scan
swap at 45.84%, and with the spare check on the placed groups.

Self-tests
----------

``make -k check-selftest`` on the release build, after the hand-off: 35
broken inputs failed their checks as they should, among them
the new ones: the spare check on a copy of the placed design without
``u_spare_12``, the top-level equivalence on three changed copies (a credit
reset, a spare flip-flop driving ``scan_out[0]``, a renamed group), the
stage-by-stage decimal proof on four broken copies, each disproved in its own
part, and the register port bench with the request mark inverted (25 errors).
The target itself ended with status 2: the spare self-test still looked for
the count of 50 groups in the failure line of the removed group, where the
release has 64, after the spare check had failed as it should. The harness
was corrected at commit e94df3e, and ``make selftest-spares`` on the same
design then passed both broken copies (the removed group and a spare input
moved onto ``reg_addr[0]``, the 36th bad input).

What failed or went unchecked
-----------------------------

* The trunk layers: 99.444% of the clock trunk wire (``core_clk`` and ``reg_clk``) on M6 and M7,
  74.6 um elsewhere (``signoff/pending``; 99.35% in 1.3).
* Utilization after the scan swap is below 47%, the listed miss
  (``signoff/pending``).
* No metal-only change was made with the spares or judged by the sign-off
  command. The procedure in the integration notes, section Metal-only
  changes, and the frozen-layout check it names were not tried on this layout.
* The shift simulation shifts only; it does not capture and has no delays.
* Tester patterns for the 1.4 chain order were not generated.
* ``make prove-decimal`` (the whole miter) still gives no answer at the
  output cycle; the stage-by-stage proof rests on a project script for the
  arithmetic and on a written argument that joins its parts.
