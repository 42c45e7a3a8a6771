Release 1.2
===========

Release 1.2 is a new implementation of the RTL and testbench of release 1.1,
which ``rtl/`` and ``tb/`` now hold. It keeps the outline, pins, pin
order, M7 bands, power grid and clock-tree scripts of 1.0, and removes cells
that the flow inserted where their causes can be removed: the scan chains are
stitched again after the clock tree by its topology, ``scan_en`` has a
designed buffer tree, scan flip-flops are sized for their loads before the
slew repair, the repairs after the tree add no buffers for setup, and the hold
repair may use the kit's HB delay cells. The trials that led there are in
``recovery-trials.rst``. Two runs judged it on one build, in a clean clone of
commit 481594d with ``build/`` empty:

* ``make signoff`` (run ``release-1.2``): synthesis, the flow, the views, the
  sign-off command with ``--record`` and the project's own checks; 66
  minutes.
* ``signoff run signoff/galeforce_pce.toml --release -j 4`` on the same build,
  with the release bars, 48 minutes.

::

    make signoff       SIGNOFF PASS galeforce_pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    release run        PASS  record       19 of 19 items passed
                       SIGNOFF PASS galeforce_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` ended with exit status 2, because of the one own check that
is listed as open, the trunk layers (99.497%). Every other own check passed.
Its figures are in ``runs/signoff.csv``, and the release run's record check
compared its own with them and gave the same figures.

A first clean run at commit f806842 (run ``release-1.2-try``) gave SIGNOFF
PASS with 28 checks, and its own clock slew check failed: six macro clock
buffers on one trunk net put that net at 61.0 ps against the 60 ps limit.
Commit 23422de limits a trunk net to three of them (51.0 ps), and 481594d
moves the tree stage's setup repair into the router hook, with a
byte-identical routed layout.

.. image:: pictures/release-1.2.png

The layout of 1.2 (``make picture``). The macros, bands and straps lie as in
1.0 and 1.1.

Inserted cells
--------------

``make inserted-cells`` on the final layout of the baseline (the merged RTL
through the flow of commit e62d0fa), of release 1.1 (``release-1.1``, the 1.0
layout with its ECO) and of 1.2 (``release-1.2``):

================================  ========  ========  ========
Kind                              Baseline  1.1       1.2
================================  ========  ========  ========
hold, shift hops                  6,916     6,311     39
hold, functional paths            4,556     4,658     4,133
hold, shift and functional loads  203       200       0
slew buffers, on ``scan_en``      1,015     1,029     0
slew buffers, functional          5,682     5,108     5,834
rebuffers, on ``scan_en``         0         601       0
rebuffers, functional             959       2,830     890
designed scan-enable tree         0         0         453
clock tree                        1,231     1,268     1,175
port buffers, input and output    834       834       834
lockup latches                    4         7         1
restructured logic                1,748     1,922     1,812
functional ECO gates              0         14        0
inserted, total                   23,148    24,782    15,171
cells on ``scan_en``              1,015     1,630     453
placed cells                      102,304   103,919   94,482
cell area (um2)                   14,932.4  14,923.2  14,321.3
================================  ========  ========  ========

Placed cells and cell area count every standard cell with a logic function,
the set that the sign-off command counts (103,919 and 14,923.2 um2 for 1.1).

Functional slew buffers and rebuffers of 1.2 by root driver (baseline in
parentheses):

================  ===============  =============
Root driver       Slew buffers     Rebuffers
================  ===============  =============
SDFH (flip-flop)  1,089 (1,124)    413 (423)
INV               1,268 (1,175)    174 (174)
BUF               1,176 (1,158)    203 (232)
FA                898 (901)        5 (23)
AO32              687 (657)        1 (2)
OAI21             180 (184)        37 (29)
AND3              168 (172)        29 (38)
================  ===============  =============

Hold cells on shift hops fell because the chains now follow the tree. Of the
16,014 hops from one flip-flop straight to the next (one more passes through
the lockup latch), 15,061 join flip-flops under one final clock buffer, 693
join sibling leaves, 164 split two levels up, 59 three and 37 four or more.
39 hold cells remain on shift hops. The functional
hold cells are now mostly delay cells: 2,634 HB1, 459 HB2, 747 HB3 and 251
HB4 against 81 buffers, in chains of at most four (2,148 single, 753 of two,
134 of three, 29 of four). ``scan_en`` has its tree of 453 cells (one root,
14 trunk buffers, 30 branches and 408 leaves of 10 to 41 pins) and no repair
cell. The functional slew buffers and rebuffers stay near the baseline's; the
causes are given in ``recovery-trials.rst``, and only the flip-flops were
sized at the source.

Targets of 1.2
--------------

==================================  ==================  ==========  ========
Target (against ``release-1.1``)    Bound               1.2         Met
==================================  ==================  ==========  ========
hold cells on shift hops            at most 400         39          yes
cells on the ``scan_en`` net        at most 600         453         yes
placed cells                        at most 95,000      94,482      yes
cell area                           below 14,923 um2    14,321.3    yes
workload power at TT                below 110.88 mW     110.51 mW   yes
==================================  ==================  ==========  ========

Every other target that 1.1 meets is met again in ``release-1.2``; the
figures are in the README's table. The LEF and pin order equal those of the
1.0 hand-off by checksum (``check-abstract-1.0``, seen to fail on a pin moved
by one track and on a closed band). The power target is met by 0.37 mW, of
which the memories' 92.0 mW are an estimate from their Liberty and stated
figures.

Timing beside release 1.1
-------------------------

Sign-off slack in ns (setup) and ps (hold) by mode and corner. The baseline
column is a ``--only slack`` run of the sign-off command on the baseline's
views (run ``baseline-1.2``).

==================  ==========  ==========  ==========
Slack               Baseline    1.1         1.2
==================  ==========  ==========  ==========
setup, func, SS     +25.9 ps    +46.9 ps    +32.1 ps
hold, func, SS      +13.5 ps    +20.2 ps    +28.6 ps
setup, func, TT     +207.9 ps   +235.0 ps   +195.6 ps
hold, func, TT      +16.0 ps    +16.6 ps    +17.8 ps
setup, func, FF     +277.0 ps   +300.4 ps   +267.3 ps
hold, func, FF      +9.2 ps     +9.7 ps     +11.3 ps
setup, shift, SS    +4.750 ns   +4.760 ns   +4.790 ns
hold, shift, SS     +13.5 ps    +20.2 ps    +28.6 ps
setup, shift, FF    +4.796 ns   +4.805 ns   +4.818 ns
hold, shift, FF     +9.2 ps     +9.7 ps     +11.3 ps
timed endpoints     n/a         68,077      84,300
==================  ==========  ==========  ==========

The worst setup path of 1.2 runs from ``u_timestamp.s6_days[1]`` to
``u_timestamp.s7_seconds[30]``. The worst hold at FF is the core reset
synchronizer's shift hop (``stage1_reg`` to ``stage2_reg``/SI), and at SS a
shift hop in the beat buffer. The shift mode of 1.2 times the functional
paths as well, since ``scan_en`` is no longer held, which is where the 16,223
more timed endpoints come from. The baseline's shift mode still held
``scan_en`` at 1. Its figures come from ``signoff run --only slack`` on its
views, a partial run that judged nothing else.

Chains and scan enable
----------------------

The chains stay 16, of 1,001 to 1,002 flip-flops (``check-scan``, traced from
the final netlist), on the same ``scan_in`` and ``scan_out`` pins. The 89
``reg_clk`` flip-flops head chain 0 and pass to its ``core_clk`` flip-flops
through the one lockup latch, ``scan_lockup_0``. The floorplan and scan check
reads the chain file of the clock tree stage, where the chains are final. The
flip-flop-to-flip-flop wire of the chains is 56.6 mm (1.2 um median a hop, 25
hops over 100 um where the tree's subtrees lie apart), against 38.2 mm on the
baseline.

``make check-scan-enable`` in shift mode::

    pins 16235, timed 16235, worst slack 6250.5 ps at u_register_port.reg_rdata[16]$_DFFE_PP_/SE (arrival 3664.1 ps, required 9914.6 ps)
    pins 16235, timed 16235, worst slack 80.4 ps at u_result_fifo.out_valid$_DFFE_PP_/SE (arrival 301.3 ps, required 220.9 ps)

So ``scan_en`` reaches every SE pin 664 ps after its 3 ns budget at SS, well
inside the 10 ns shift period. The worst data transition on its tree is
97.7 ps at FF and TT (``scan_enable_leaf_177/A``), under the 120 ps limit.

Power, drop and layout
----------------------

Power on the workload at TT is 110.51 mW, of which the memories' 92.01 mW
come from their Liberty and stated figures. The static drop is 2.34% on VDD
and 1.76% on VSS (limit 3%), worst at two result FIFO memories. The kit's DRC deck
(258 rules) and LVS found nothing, with 0 router markers and 0 open of
101,007 nets. The worst data transition at SS is 115.5 ps at ``load_slew4699/A``
(limit 120 ps). The clock trunk figure is 99.50%, against 99.42% in 1.1, with
65.3 um of via-stack jogs off M6 and M7. Wire length is 711,720 um (702,613 um
in 1.1).

From the report of ``make signoff``::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    figures: setup_slack_ns=0.032084 hold_slack_ns=0.011286 placed_cells=94482 cell_area_um2=14321.3 power_mw=110.51 ir_drop_pct=2.339

Hand-off set
------------

``make handoff`` on the same build wrote the set in ``build/flow/handoff``.
Its LEF and pin order have the checksums of the 1.0 hand-off::

    f97c1df0a629dcc4a4cd0e292a1e18a0b6f9205476d24a553805862b5313fab7  galeforce_pce.gds
    f18d505b6c163cb14b205c50bf8d650b11d4379e85d0c57387ef27edeee54ac3  galeforce_pce.lef
    47b1cc0704978b6ecd580a0cce098bd0e189ec777c0c0564d13205feb47b3ad6  galeforce_pce_SS.lib
    2cec5f28e54cc22bd735b2ffd9437f4d354b917fdcc7671ab36bff2077cdb752  galeforce_pce_FF.lib
    c12450cdfd27ced6e925f1a397c210ad1ba9e14dabcde4533c4773d6a0d8ae35  galeforce_pce.v
    bdfb2c859328a941394691f9e4ae8dbe27a5c176c75124096f323331aabb4a35  galeforce_pce_SS.spef
    27f1f701e26e18c51c9b3d9a188abf436b71fb2456b7cf1e337dfca4461b781c  galeforce_pce_FF.spef
    9bf1d19bc93936adbaf87a1a3c528066b1890e37e4a4ef3ea1e31ad4ee3d975f  galeforce_pce.pins
    181632303b54b3c827230828dbbc591932bc9f9caf99139f86a2f85c2d33ffae  galeforce_pce_func_SS.sdc
    9a3d1e2fca2ce8d5ffb72e22d47215f890522a9b5d80f6d3bf928af26935fb08  galeforce_pce_func_FF.sdc
    c2cfc3af2ff81d63b317690e860a63a4262a0b1aa7f9bac501d61bdc578a4646  galeforce_pce_shift_SS.sdc
    127327509baeddaa67e51bd1fa822e76c1a1af51845d3d41227066946676c2cf  galeforce_pce_shift_FF.sdc
    6af750f4755a2ccd378cf1144bc1c10b1d0a97b6b3a0a7d2f18280e8115abdda  galeforce_pce.clock_layers.txt
    270a6866a667d316e42002c09688286e8b922906491d507bd9ab2e6b061546e5  galeforce_pce.scan_chains.txt

Own checks
----------

::

    PASS: clock slew at or below 60.0 ps                     (51.0 ps worst at SS)
    FAIL: 99.497% of the trunk wire length on M6/M7, 65.332 um elsewhere
    PASS: 0.3383 of the M7 tracks reserved in 22 bands, nothing inside
    PASS: SLVT 9.10% of 94482 instances, limit 35%
    RESET-X PASS: 535 checks after the minimum reset
    SCAN PASS: 16 chains of 1001 to 1002 flip-flops
    clock gating: 14,618 of 16,031 flip-flops behind 204 gates (91.2%)
    PASS: 1430 chip wires in 22 reserved bands, no short or marker against the block
    PASS: 2 files compared with the record, 0 differ or are missing   (LEF and pin order against 1.0)
    PASS: every arc of the four interface groups within the limit      (0.9 ps worst)
    test=reset_held_enable pass
    PASS: scan_en setup at SS, 16235 SE pins timed, worst slack 6250.5 ps
    PASS: scan_en hold at FF, 16235 SE pins timed, worst slack 80.4 ps

Closed by the release
---------------------

Release 1.2 closed the shift hold cells of the location-ordered chains, the
scan-enable repair buffers, the rebuffering of the setup repairs after the
tree and the untimed change of ``scan_en`` from shift to capture (design
review, section Release 1.2). With the 1.1 RTL in ``rtl/``, ``make
check-held-enable`` sweeps the held ``CONTROL`` write and passes, so the
pending row ``reset_held_enable`` was closed before this release. Release 1.0
keeps the defect.

Rebuilding
----------

Release 1.2 is rebuilt by ``make signoff`` in a clean checkout of 481594d, at
952 ps. Its figures stand under the name ``galeforce_pce_1_2`` in
``runs/signoff.csv``. The limits were locked later at 870 ps and 2.2 mW a
macro, so that rebuild passes the sign-off command's lock item only in a
checkout where no lock is present.

Not checked
-----------

* The trunk check fails as listed in ``signoff/pending`` (99.50%).
* Utilization after the scan swap is 46.48%, listed, with the 1.0 outline kept.
* Of item 7's drivers only the flip-flops were changed at the source. The
  functional slew buffers behind INV, BUF, FA and AO32 drivers stay (5,834
  against the baseline's 5,682), and their causes were read, not removed.
* The chains' order was not run through a shift simulation of its own beyond
  the sign-off gate-level runs and the chain trace of ``check-scan``; a
  tester's patterns for 1.2 were not generated.
* The capture protocol (each clock captures alone) is stated, not checked.
* The DRC deck ran on 107 of the die's 532 windows, as the sign-off command
  samples them, and 66,630 markers in 13 rules that stock blocks break too
  were not judged. The memories are black boxes with their LEF pins.
* Mutants, coverage and the bench are those of 1.1's RTL and testbench, run
  again here; no new test was added.
