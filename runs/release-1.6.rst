Release 1.6
===========

Release 1.6 is a new layout of the RTL of 1.5 with one change of function: a
register access that a register-port reset abandons after it has reached the
core is performed with the address, write flag and write data of the edge
that sampled its request, in place of those that the host drives one edge
later. The outline, pins, pin order, M7 bands and power grid are those of
1.0, ``core_clk`` runs at 870 ps under the same locked limits, and the 64
spare groups are placed again. Two runs judged the release on one build, in
a clean clone of commit e7eee18 with ``build/`` empty:

* ``make signoff`` (run ``release-1.6``): synthesis, the flow, the views, the
  sign-off command with ``--record`` and the project's own checks;
  111 minutes, with CI beside it for its first 38 minutes.
* ``signoff run signoff/galeforce_pce.toml --release -j 4`` on the same
  build, with the release bars, 52 minutes, beside the own checks of ``make
  signoff``.

::

    make signoff       SIGNOFF PASS galeforce_pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    release run        PASS  record       19 of 19 items passed
                       SIGNOFF PASS galeforce_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` ended with exit status 2, because of the two own checks
listed as open, the trunk layers (99.426%) and latency with the FIFOs empty
(268 cycles). Every other own check passed: clock slew, M7 bands and chip
wires, SLVT share, reset X check, scan chains, clock gating, the abstract's
DRC and its equality with 1.0, Liberty against the layout, clock figures, the
held ``ENABLE`` sweep (59 offsets), ``scan_en`` timing, the timestamp parser's
proof against 1.2, the decimal unit bench and its stage-by-stage proof, every
unit bench, the spare check, the discard test and the register-reset test at
``LANES`` = 2 and 1.

.. image:: pictures/release-1.6.png

The layout of 1.6 (``make picture``). The macros, bands and straps lie as in
1.0 to 1.5.

.. image:: pictures/release-1.6-units.png

The placement by unit (``make unit-picture``, on the placed design), with
the 64 spare groups in black.

Report excerpts
---------------

From the report of ``make signoff``'s sign-off run::

    slack       setup/func/SS : 0.023512 ns (at least 0), u_decimal_0.s4_group[42]$_DFF_P_/QN to u_decimal_0.s5_group[53]$_DFF_P_/D
    slack       hold/func/FF : 0.008766 ns (at least 0), reg_wdata[2] to u_register_port.request_wdata[2]$_DFFE_PP_/D
    electrical  slew/func/SS : 0 pins over; worst _119896_/A 0.1101 ns (at most 0.12)
    ir          drop/VDD : 2.5609 % (at most 3), 17.9 mV at u_result_fifo.u_ram_ts_0.u_macro (246.212, 127.656)
    ir          drop/VSS : 1.9197 % (at most 3), 13.4 mV at u_result_fifo.lane_1.u_ram_d1_0.u_macro (212.836, 18.72)
    drc         note: the deck ran on 107 of the die's 532 windows; --seed draws others
    lvs         opens : 0 of 96705 nets open
    routing     rules : 0 violations
    rtl         registers : 15481 of 16085 registers' next states proved equal to the RTL
    rtl         random : 0 differences from the RTL in 64 random runs of 20000 cycles
    mutants     all : 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 2 set aside)
    mutants     control : 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    coverage    branches : 99.119 % (at least 90), 450 of 454 covered
    figures: cell_area_um2=13946 power_mw=120.49 period_ns=0.87 setup_slack_ns=0.023512 hold_slack_ns=0.008766 timed_endpoints=84762

From the project's own checks in the same run::

    clock_slew SS func: 19060 pins, worst 51.0 ps at clkbuf_leaf_1__017440_/A, 0 over 60 ps
    FAIL: 99.426% of the trunk wire length on M6/M7, 74.614 um elsewhere
    test=latency_worst                       FAIL  8.431 s
        BENCH FAIL cycle 88117: latency 268 cycles with the FIFOs empty is over 23 (record 3, column 255)
    PASS: scan_en setup at SS, 16369 SE pins timed, worst slack 6216.7 ps
    PASS: scan_en hold at FF, 16369 SE pins timed, worst slack 83.8 ps
    prove-decimal-split PROVED
    cut cases at LANES = 2: 14 run, 0 failed
    edge cases at LANES = 2: 40 run, 0 failed
    edge cases at LANES = 1: 40 run, 0 failed

The defect and the mend
-----------------------

The register port holds the request's address, write flag and write data in
registers for the crossing. In releases 1.0 to 1.5 they loaded at every
``reg_clk`` edge at which the request level was low, and the level rises one
edge after the edge that first samples ``reg_req``, so the fields were those
of edge 2. A host that ``reg_rst_n`` also resets may drop ``reg_req`` just
after edge 1 and drive its reset values there. The core then performed the
access that those values give: a read of address 0 in place of a
``CHARACTERS`` write, or, with ``reg_we`` high, a write to whatever address
the host then drove.

In 1.6 the fields load only while the level is low and either ``reg_req`` is
sampled high or the edge before sampled no request (``fields_load`` in
``register_port``). A request raised while ``reg_ack`` is still high keeps
loading its own fields until its level rises, and no flip-flop is added.
``git diff 7a4dfb4 bcc57f3 -- rtl`` shows the whole RTL change: 8 lines added
and 1 removed in ``rtl/register_port.v``. The 45 held-field registers change
their next state through the load enable, so the change could not be made as
a metal-only revision (design review, section Release 1.6, row E5).

A first form of the mend loaded the fields only while no request had been
sampled. It left a request raised while ``reg_ack`` was still high without
its fields, and the core served the previous access again; the sign-off
bench raises no such request and passed it.

The test on the old and the mended RTL
--------------------------------------

``+test=reset_edge_write`` of the directed bench (``make
check-reset-edge-write`` and ``check-reset-edge-write-lanes1``) has 66 cases.
Forty raise a ``CHARACTERS`` write of 0x384D or a ``CONTROL`` write of 0
with ``ENABLE`` set, let ``reg_rst_n`` fall 0.1, 0.9, 2.5, 4.0 or 4.6 ns
after the raise in the same ``reg_clk`` cycle, hold it 6 to 10 cycles, and
have the host drop ``reg_req`` 0.1 ns after edge 1 and drive its reset
values, a read of 0xE4B, or a write to a mask word, a descriptor word or
``CHARACTERS``. Eight raise a request one or two cycles after the drop of a
completed write, while ``reg_ack`` is still high. Eighteen let the reset meet
such a waiting write. Each case reads back the register and every location
that a stray access could reach.

========================================  ==========================  ==========================
RTL                                       ``LANES`` = 2               ``LANES`` = 1
========================================  ==========================  ==========================
1.5 (7a4dfb4)                             66 run, 40 failed           66 run, 40 failed
first form of the mend                    66 run, 4 failed            66 run, 4 failed
1.6 (bcc57f3)                             66 run, 0 failed            66 run, 0 failed
========================================  ==========================  ==========================

On the 1.5 RTL every one of the first 40 cases fails, and every stray write
lands::

    BENCH FAIL cycle 791: edge case CHARACTERS = 0000384d, fall 0.1 ns after the raise, reg_rst_n low 6 cycles, host then reset values: CHARACTERS reads 0000222c after the reset, expected 0000384d

The first form of the mend fails the four requests raised one cycle after the
drop, each served as the previous write::

    edge case waiting CHARACTERS = 00007c3b raised 1 cycle after the drop of a write of 0a5005a0 to MASK[37][3]: CHARACTERS reads 00002709, expected 00007c3b

The build at e7eee18 that ``make signoff`` judged held the first 40 cases
(40 of 40 passed at both ``LANES`` values there); the 26 cases of requests
raised while ``reg_ack`` is high came in 242ea5f and ran on the same RTL in
the working tree. The bench's locked four-phase check takes a request that
is high when ``reg_ack`` falls for the acknowledged one, so the test holds
that check off from such a raise to the edge after the fall.

Control mutant 103 of the sign-off run (``~request_q`` inverted in
``fields_load``) survives the sign-off bench, whose files are locked. The
directed test kills it: on that mutant the first 40 cases give "BENCH FAIL
60 errors".

Trial
-----

Before the release run the layout of the mended RTL was built in the
working tree (``make views``, 4 minutes at eight threads), and the sign-off
command's timing group was run on it (``--only timing``, 20 minutes): 8 of 8
passed, setup +23.5 ps at SS and hold +8.8 ps at FF, the figures of the
release build. The flow's own figures were +17.0 ps and +6.7 ps. The
trial's final DEF is byte-equal to the release build's.

Figures against 1.5
-------------------

The sign-off figures are those of ``make signoff``; the release run's record
check found its figures within 2% of them (19 of 19), each equal. Own figures are from the same run's
``make checks`` and, for the inserted cells, ``make inserted-cells`` on the
same build.

=======================================  ==================  ==============  ==============
Figure                                   Bound               1.6             1.5
=======================================  ==================  ==============  ==============
setup slack, func, SS                    at least 0          +23.5 ps        +29.7 ps
hold slack, func, SS / FF                at least 0          +25.9 / +8.8    +27.0 / +9.8
setup slack, shift, SS                   at least 0          +4.762 ns       +4.785 ns
data transition at SS                    at most 120 ps      110.1 ps        102.1 ps
clock transition at SS (own)             at most 60 ps       51.0 ps         57.1 ps
``scan_en`` setup at SS / hold at FF     at least 0          +6.22 ns /      +6.22 ns /
                                                             +83.8 ps        +83.8 ps
placed cells                             at most 95,000      91,400          94,852
cell area                                at most 14,190 um2  13,946.3 um2    14,101.7 um2
synthesized cells                        none                76,625          76,603
workload power at TT                     at most 121.7 mW    120.49 mW       121.25 mW
static IR drop, VDD / VSS                at most 3%          2.56% / 1.92%   2.56% / 1.92%
SLVT share                               at most 35%         6.75%           8.65%
hold cells on shift hops                 at most 400         53              76
cells on the ``scan_en`` net             at most 600         467             471
clock trunk on M6 and M7 (own)           100%                99.426%         99.316%
utilization after the scan swap          48% within 1 point  45.85%          45.85%
coverage, lines / branches               90%                 99.8% / 99.1%   99.8% / 99.1%
mutants, all / control                   26 of 30 / 14 of    29 / 19         29 / 20
                                         20
=======================================  ==================  ==============  ==============

The worst setup path at SS runs inside the first decimal lane, from
``s4_group[42]`` to ``s5_group[53]``, and the worst hold path at FF from
``reg_wdata[2]`` into the register port's held fields. The new placement
needed fewer repairs than 1.5's: the placement stage's setup repair found
940 violating endpoints against 1,465 and resized cells without inserting a
buffer, where in 1.5 it inserted 4,149 and removed 1,137. The layout
therefore has 3,452 placed cells fewer (5,371 slew buffers and 1,122
rebuffers, against 4,385 and 4,046), and the power falls by 0.76 mW. The
utilization figure is taken before those repairs and does not move.

The surviving control mutant is described above; the surviving mutant of the
"all" draw is the inverted write clock of one result FIFO macro, as in every
release. Coverage leaves out ``control_registers`` lines 141 and 142 (the
state machine's default), the two saturating counter branches and the
discard mend's branch in ``stream_ingress``, as in 1.5.

Clock trunk account
-------------------

Run ``trunk-account-1.6``: ``make trunk-account`` on the release build gives
the trunk and its wire off M6 and M7 by cause. The tree of 1.6 has 467 trunk
nets and 1,902 trunk pins, against 664 and 2,370 in 1.5.

===========================================  =========  =======  ========
Part                                         um         of low   of trunk
===========================================  =========  =======  ========
forced minimum (grids and pin shapes)        28.624     38.4%    0.220%
escape around M5 and M6 straps               6.097      8.2%     0.047%
nearer tracks taken by other wiring          13.327     17.9%    0.103%
pin jog above the minimum                    18.815     25.2%    0.145%
detour at a pin                              6.407      8.6%     0.049%
bridge touching no trunk pin                 1.136      1.5%     0.009%
wiring shared by trunk pins                  0.208      0.3%     0.002%
total off M6 and M7                          74.614     100.0%   0.574%
===========================================  =========  =======  ========

The trunk is 12,995.594 um, of which 99.426% is on M6 and M7. No pin needs an
off-track pad, and every pin but the two ports needs at least 10 nm.

Release 1.6 against 1.5
-----------------------

A sweep of the synthesized netlists of 1.5 (release build of 974c337) and
1.6 (release build of e7eee18) by the equivalence checker, registers paired
by name and every point swept once from any state (the job of the metal
revisions' changed-register list, written by hand outside make as a job
file in the build folder), decided all 35,483 compare points. Exactly 45
differ, the data inputs of the held fields ``request_we``,
``request_addr[11:0]`` and ``request_wdata[31:0]`` of ``u_register_port``,
and every other point is proved equal, so 1.6 differs from 1.5 in the load
of the held fields alone. The checker ran with its check of glitches on
clocks and resets off and compared the 14 macros at their pins.

Self-test and hand-off
----------------------

``make check-selftest`` on the same build, after the release run, at
ee15a1a, ran each own check on its broken inputs and ended with status 0 in
41 minutes, with 41 lines that report a broken input failing, stopping or
being refused as it should. The first attempt would have failed: the trunk
account's self-test renamed the cell of ``clkbuf_leaf_20_core_clk`` only if
it was a BUFx6f, the size in 1.5's layout, and in 1.6 that buffer is a
BUFx12f, so the edit would have changed nothing and stopped on its own
guard. Commit ee15a1a renames any size, and the self-test then stopped the
account on the unknown cell as it should. ee15a1a changes no script that
``make signoff`` ran other than that self-test and the directed bench's
build sharing.

``make handoff`` on the same build, beside the release run, wrote the set in
``build/flow/handoff``.
Its LEF and pin order have the checksums of the 1.0 hand-off (f18d505b...
and 9bf1d19b...), so a chip built around 1.0 to 1.5 takes it without a
change of placement or routing::

    5f5d3bf3f59b95aa20b4c1764280a6eb4983abe5670227972a98c6b9400c47ef  galeforce_pce.gds
    f18d505b6c163cb14b205c50bf8d650b11d4379e85d0c57387ef27edeee54ac3  galeforce_pce.lef
    9ffaf79bfc5c1eb4726a8d917599916340eebc1be296e29928961a793eedf998  galeforce_pce_SS.lib
    0f50ef9ecd173e8043bd7104c78cfa5c12e3d5a9e43c5038744f237b7247ec31  galeforce_pce_FF.lib
    0b32258c0922a4fa04ed11d03c62c2a053016443ccd7cc568dafa55b131b51e8  galeforce_pce.v
    90e851b3938b2f70a63f32b4e32b2661992c5ac45936108b66159ceda236d295  galeforce_pce_SS.spef
    f8c215a93c7c65fda8590c4de715c03e3e4562ac327003d087513b85532a82a4  galeforce_pce_FF.spef
    9bf1d19bc93936adbaf87a1a3c528066b1890e37e4a4ef3ea1e31ad4ee3d975f  galeforce_pce.pins
    b1dbe591f2aac405e512a7974f5f313fdfaa185cf9f7539adbac83dfab927d63  galeforce_pce_func_SS.sdc
    d32b1fda7ec2dbe3f5a6b988a315036d3add61955ba7127e7371f0856daac413  galeforce_pce_func_FF.sdc
    d82f5b20d9196138537f469cd1a3a4236c5e404794bd1837c963ffb89d0156dc  galeforce_pce_shift_SS.sdc
    82a0f8eee07d4c3597d1c86356fe9c82d04754c7a0c1ef312489c024893068ba  galeforce_pce_shift_FF.sdc
    554670ae0a1aa8047f1f31f43851f8faadfe42fd7a1220d60861c8a29bd45fc7  galeforce_pce.clock_layers.txt
    95dab8ea23b11664b3aba86f0a0f4c708f927d5470185745d3762887103694b8  galeforce_pce.scan_chains.txt
    fe9c6adab59aa6992f7fb05f8db1b2f550a429ce8a708259cd2c79cb75701c96  galeforce_pce.spares.txt

What failed or went unchecked
-----------------------------

* The trunk check: 99.426% against 100% (listed in ``signoff/pending``).
* The latency check: 268 cycles against 23 outside the latency condition
  (listed in ``signoff/pending``).
* Utilization after the scan swap 45.85% against 48% (a known miss of the
  floorplan check, listed in ``signoff/pending``).
* The sign-off bench reaches neither the mend's case nor a request raised
  while ``reg_ack`` is high, and its files are locked; only the directed
  bench does, which the sign-off command's coverage and mutants do not count.
  Control mutant 103 survives there for that reason.
* The bench's four-phase check flags a request raised while ``reg_ack`` is
  high, which the interface allows, so the directed test holds it off around
  such requests.
* A request sampled at one edge only, as the previous request's level falls,
  and raised during a core reset by a host that then drops it in a
  register-port reset, would be served with the previous fields (design
  review, row E4). No run reaches it.
* The boundary at which a waiting request is lost (``reg_ack`` still high at
  the fall of ``reg_rst_n``) depends on the core's acknowledge round trip
  within one ``reg_clk`` cycle; it was simulated at the design's clocks only.
* The sign-off DRC ran on 107 of the die's 532 windows.
* The sign-off ``rtl`` check rests 604 of 50,676 compare points on random
  cycles (1.5: 610 of 50,675).
* No tester patterns were generated for the new chains.
