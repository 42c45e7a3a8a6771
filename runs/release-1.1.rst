Release 1.1
===========

Release 1.1 is the routed database of release 1.0 with one functional ECO,
the fix of the held ``ENABLE`` write (``reset_held_enable``). The RTL and
testbench of 1.0 stay in ``rtl/`` and ``tb/``; the change is two patches,
``eco/rtl.patch`` and ``eco/tb.patch``, which ``make`` applies to copies under
``build/eco/src``. Two runs judged it on one build, in a clean clone of commit
7dc737b with ``build/`` empty:

* ``make signoff`` (run ``release-1.1``): the 1.0 flow and views, the 1.0
  sign-off command with ``--record`` and its own checks, then the base check,
  the patched copy's synthesis, the ECO stage, the 1.1 views, the sign-off
  command on ``signoff/galeforce_pce_eco.toml`` with ``--record`` and the own
  checks on the 1.1 layout; 140 minutes.
* ``signoff run signoff/galeforce_pce_eco.toml --release -j 4`` on the same
  build, with the release bars, 49 minutes.

::

    make signoff, 1.0    SIGNOFF PASS galeforce_pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff, 1.1    SIGNOFF PASS galeforce_pce_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    release run, 1.1     PASS  record       19 of 19 items passed
                         SIGNOFF PASS galeforce_pce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff`` ended with exit status 2, because of the project's own checks
that are listed as open: the trunk layers (in both releases) and
``check-held-enable`` (release 1.0 only, where it fails as listed). Every other
own check passed for both. The 1.0 half of the run rebuilt the layout of
``signoff-3`` (its views equal the hand-off set, see below) and gave its
figures again. The figures of both are in ``runs/signoff.csv``, and the release run's record
check compared the 1.1 figures with them. The release run gave the same
figures as the ``make signoff`` run.

A first whole sign-off of the ECO configuration on a working build (run
``eco-try``, commit 954ca68, with the bench of 1.0 on the patched RTL) passed
every check but ``record``, which had no row for the configuration yet. A
first clean run at commit 2231d3c was stopped after its 1.0 half, because a
probe of the new logic then showed a mutant that the bench missed (see below),
and because that clone lay where the lock could not be compared.

.. image:: pictures/release-1.1.png

The layout of 1.1 with each cell that the ECO added ringed in red
(``make eco-picture``): the gates and registers by the register port on the
south edge and toward the control registers, and the slew buffers on the nets
to the chain heads.

The patch
---------

``eco/rtl.patch`` changes ``register_port``, ``control_registers`` and the top
level, which carries the new signal between them: 30 lines added and 1
removed (17 of the added lines are code, the rest comments and blank lines),
and three flip-flops. The register port
samples ``reg_req`` twice under no reset (``request_history``) and keeps the
mark ``request_dropped``: while the core reset is seen on ``reg_clk`` it follows
the last three samples and is set if any was low, and after the end any low
sample sets it. The core takes the mark into ``access_stale`` with the held
request fields, so ``ENABLE`` is written only when the 1.0 test and the mark
both find the request new. ``eco/tb.patch`` (312 lines, 228 of them added or
removed) changes the reset sweeps only.

The ECO stage
-------------

``make check-eco-base`` compared the rebuilt 1.0 views with the hand-off
checksums of ``release-1.0`` before the stage ran::

    same: galeforce_pce.gds, apart from the dates of writing
    same: galeforce_pce.lef
    same: galeforce_pce.pins
    same: galeforce_pce.v
    same: galeforce_pce_FF.lib
    same: galeforce_pce_FF.spef
    same: galeforce_pce_SS.lib
    same: galeforce_pce_SS.spef
    PASS: 8 files compared with the record, 0 differ or are missing

The GDS holds its write dates, so it is compared with those dates set to zero
(``release-1.0`` lists that checksum, taken from the hand-off file).

``scripts/eco_cones.py`` compared the 1.0 and patched netlists register by
register, by simulation from 1,024 random states, and found three new
registers and one changed next state; 8,206 registers differ in structure
only, since synthesis places gates differently, and are equal in value. The
cones of the four hold 14 gates. ``flow/functional_eco.tcl`` then ran on the
routed 1.0 database::

    base: setup 33.9 ps, hold 8.8 ps
    patch: 3 registers and 14 gates added
    gates removed as unloaded: 1 (_114123_)
    scan chain 12: u_register_port.request_dropped$_SDFFE_PP1P_ and scan_lockup_12 ahead of lane_1.u_decimal_1.s8_sum\[1\]$_DFF_P_
    scan chain 13: u_register_port.request_history\[0\]$_DFF_P_ and scan_lockup_13 ahead of lane_1.u_decimal_1.out_value\[1\]$_DFF_P_
    scan chain 14: u_register_port.request_history\[1\]$_DFF_P_ and scan_lockup_14 ahead of u_result_fifo.out_value\[135\]$_DFF_P_
    ECO round 1: setup 34.0 ps, hold -13.8 ps over the 8 ps margin, 15 slew or load misses
    ECO round 2: setup 34.0 ps, hold 0.8 ps over the 8 ps margin, 0 slew or load misses
    ECO cells: 29 added, 1 removed, 2 resized, 0 moved

The one gate removed, ``_114123_``, formed the next state of
``access_stale`` in 1.0. Hold was padded only where it missed the 8 ps margin
that lies under every hold slack of the base (three buffers), and slew only on
the six new long nets to the chain heads (six buffers, two cells resized); no
cell moved. A first try of the stage let the hold repair pad every end within
its default margin: 349 buffers and 86 resized cells for one end that missed
by 5.8 ps. The repair now pads only ends that miss, and resizes or moves no
other cell.

Frozen figures
--------------

The ``[frozen]`` table of ``signoff/galeforce_pce_eco.toml`` keeps outline,
pins, pin order, placement and clock tree against the 1.0 DEF; its exceptions
are the removed gate, the three registers and their three lockup latches.

From the sign-off command on the ECO configuration (``release-1.1``)::

    PASS  frozen       6 of 6 items passed
          note: placement: frozen.except allows 1 changes
          note: clock_tree: frozen.except allows 6 changes
    PASS  goals        7 of 7 items passed
          cells_added 29 (at most 60), cells_removed 1 (at most 20),
          cells_moved 0 (at most 0), nets_rerouted 54 (at most 200)

The 29 added cells are the three registers, 14 gates, three lockup latches,
six slew buffers and three hold buffers; two cells were resized in place.
The equivalence checks proved the final netlist against the patched RTL
synthesized (``equiv``) and against the patched RTL (``rtl``).

Timing, power and layout beside release 1.0
-------------------------------------------

Both columns are from the sign-off command in ``release-1.1``, the 1.0 column
from its sign-off of the rebuilt 1.0 layout (which gave the figures of
``signoff-3``).

==================================  ==============  ==============
Figure                              1.0             1.1
==================================  ==============  ==============
setup, func, SS                     +46.9 ps        +46.9 ps
hold, func, SS                      +20.2 ps        +20.2 ps
setup, func, TT                     +235.0 ps       +234.3 ps
hold, func, TT                      +16.6 ps        +16.6 ps
setup, func, FF                     +300.4 ps       +299.5 ps
hold, func, FF                      +9.1 ps         +9.7 ps
setup, shift, SS                    +4.769 ns       +4.760 ns
hold, shift, SS                     +20.2 ps        +20.2 ps
setup, shift, FF                    +4.807 ns       +4.805 ns
hold, shift, FF                     +9.1 ps         +9.7 ps
timed endpoints                     68,059          68,077
endpoints under an exception        226             241
worst data transition, SS           103.7 ps        114 ps
workload power, TT                  110.87 mW       110.88 mW
static drop, VDD / VSS              2.34% / 1.76%   2.34% / 1.76%
DRC (kit deck) and LVS              clean           clean
placed cells                        103,891         103,919
cell area                           14,919.7 um2    14,923.2 um2
wire length                         701,254 um      702,613 um
synthesized cells                   79,437          79,450
==================================  ==============  ==============

Hold at FF moved from +9.1 to +9.7 ps; the two cells that the stage resized
for slew are hold buffers of 1.0 (``hold31925`` and ``hold32163``), and which
end set the 1.0 figure was not traced. The worst data transition of 1.1 is on
the new net into ``u_control.access_stale/D`` (114 ps against the 120 ps
limit): the gate that drives it was placed at the centre of its pins, between
the register port and the control registers. The ECO added 18 timed endpoints,
15 of them under exceptions.

The new crossing, ``u_register_port.request_dropped`` to
``u_control.access_stale``, is held to the 0.952 ns ``max_delay`` of the
functional constraints like the other crossings, and in shift mode the
existing ``set_false_path -hold`` to ``u_control.access_*/D`` covers it, so no
exception was added. A timer probe on the 1.1 views at FF in shift mode
(``report_checks -path_delay min`` from ``request_dropped`` to
``access_stale/D``) found no path; the setup path in shift has 9.92 ns of slack.

Own checks on the 1.1 layout
----------------------------

::

    PASS: floorplan and scan, 0 failed, 1 known misses       (ECO chain list, final DEF)
    same as release 1.0: galeforce_pce.lef
    same as release 1.0: galeforce_pce.pins
    PASS: clock slew at or below 60.0 ps                      (49.4 ps worst at SS)
    FAIL: 99.416% of the trunk wire length on M6/M7, 74.453 um elsewhere
    PASS: 0.3383 of the M7 tracks reserved in 22 bands, nothing inside
    PASS: SLVT 7.88% of 103919 instances, limit 35%
    RESET-X PASS: 535 checks after the minimum reset          (patched RTL and 1.1 netlist)
    SCAN PASS: 16 chains of 1001 to 1002 flip-flops
    PASS: every flip-flop and clock gate clock traced to a gate or to core_clk, reg_clk
    PASS: 1430 chip wires in 22 reserved bands, no short or marker against the block
    PASS: every arc of the four interface groups within the limit (0.8 ps worst)

The trunk figure is that of 1.0, whose tree the ECO keeps; ``signoff/pending``
lists it for both releases. The clock figures of 1.1 give 96 ``reg_clk``
sinks at 47.0 to 60.0 ps at FF with derates (skew 13.0 ps), against 90 at
46.9 to 58.8 ps in 1.0; the ``core_clk`` figures are unchanged. The clock-gate
share is 91.2% of 16,031 flip-flops, the three new registers being on the free
``reg_clk`` as the register port's others are. The base check and the
abstract comparison were each seen to fail on a changed copy
(``make selftest-eco-base``, ``make selftest-eco-abstract``).

Reset sweeps on release 1.1
---------------------------

The patched bench keeps twelve runs (10.4 s on the RTL). Every one of the 602
offsets of ``reset-sweep`` gives the same outcome as on 1.0, line for line:

============  ====================================  =======  ====  ======  ============================  =========
Run           Sweep                                 Offsets  Done  Window  Served after                  Abandoned
============  ====================================  =======  ====  ======  ============================  =========
reset_cross   ``core_rst_n``, write CHARACTERS      60       35    12      13                            0
reset_cross   ``core_rst_n``, write CONTROL         54       29    12      13 (ENABLE clear, 13 of 13)   0
reset_cross   ``core_rst_n``, read CHARACTERS       54       29    12      13                            0
reset_reg     ``reg_rst_n``, write, host in reset   56       24    0       0                             32
reset_reg     ``reg_rst_n``, write, host holding    54       29    12      13 (applied twice)            0
reset_reg     ``reg_rst_n``, read, host in reset    54       22    0       0                             32
reset_reg     ``reg_rst_n``, read, host holding     54       29    12      13 (applied twice)            0
reset_both    both, write, host in reset            54       22    0       0                             32
reset_both    both, write, host holding             54       29    12      13                            0
reset_both    both, read, host in reset             54       22    0       0                             32
reset_both    both, read, host holding              54       29    12      13                            0
============  ====================================  =======  ====  ======  ============================  =========

In every sweep ``reg_ack`` was high after edge 1 in 19 offsets and after edge 2
in 19, rising there in 6 and 6, and never from edge 3 until the reset ended.

The held ``CONTROL`` write across both resets, which set ``ENABLE`` at 13 of
60 offsets on 1.0, now runs inside ``reset_both`` (54 offsets: 29 done, 12 in
the window, 13 served once, ``ENABLE`` clear after all 13). Run alone as
``+test=reset_held_enable`` on the patched bench it passes at all 60 offsets;
``make check-held-enable`` still fails on the 1.0 RTL, as listed.

New sweeps, a ``CONTROL`` write of 0x3 read back afterwards, by the edge at
which the host raises it (numbered from the raw rise, as in the interface),
at two phases of the fall:

=============  ============================================  =======  =====================  ===================================  ========================
Run            Reset and host                                Offsets  ``ENABLE`` clear       Either                               ``ENABLE`` set
=============  ============================================  =======  =====================  ===================================  ========================
reset_cross    ``core_rst_n``, host outside, edges -5 to 4   20       8 (edges -5 to -2)     edge -1: clear at one phase, set at  10 (edges 0 to 4)
                                                                                             the other
reset_both     both, host outside, edges -5 to 4             20       10 (edges -5 to -1)    edge 0: set at both phases           8 (edges 1 to 4)
reset_both     both, host held by ``reg_rst_n``, 0 to 4      10       none                   edge 0: set at both phases           8 (edges 1 to 4)
reset_reg      ``reg_rst_n``, host held, edges 0 to 4        10       none                   none                                 10
reset_reg      ``reg_rst_n``, host outside, edges -5 to 4    20       none                   none                                 20
reset_cross,   directed: raised at core cycle 4 after the    2 + 2    2 (reads 0x2; a later  none                                 2 (reads 0x3)
reset_both     fall, then a later write; raised at edge 1             write reads 0x3)
=============  ============================================  =======  =====================  ===================================  ========================

Seen to fail: the patched bench on the 1.0 RTL fails the folded sweep at its
13 offsets, the both-resets raises at edges -5 to -1 and the directed case
(``raise at edge -5, both resets: CONTROL reads 00000003 afterwards, ENABLE
expected clear``).

Probes of the new logic, each a hand-made change of the patched RTL run
through the four register and reset runs: the mark tied new (the 1.0 test
alone) and the samples cleared by the register-port reset fail
``reset_both``; a mark that a low after the reset no longer sets passed every
run until the directed cases gained the later write, and now fails
``reset_cross`` and ``reset_both`` (``a later write of 00000003 reads
00000002, ENABLE expected set``). A mark of two samples in place of three
changes only the outcome at the "either" edges, which a zero-delay simulation
always resolves as case A, and no run can tell it apart.

The sign-off command's mutants drew none in the new logic; the one survivor
is the write clock of one result FIFO macro, as in 1.0.

Not checked
-----------

* The "either" edges resolve one way in a zero-delay simulation, so the other
  outcome there is stated from the design, not seen.
* Each raise edge ran at two phases of the fall and the minimum reset length.
* Table accesses and requests raised during a reset are not swept.
* ``VERSION`` reads the same in 1.0 and 1.1, so software cannot tell the
  releases apart by it.
