Release 1.4.1
=============

Release 1.4.1 is metal revision 1 of release 1.4: the read-only register
``REVISION`` at local address 0x006 reads 1, made in metal alone on the
spare cells that 1.4 placed, so that a chip whose base layers carry 1.4 can
take it. ``VERSION`` keeps 0x0001_0002 and nothing else changes at any port or
register. Two runs judged the release on one build, in a clean clone of
commit bfe4c5d with ``build/`` empty:

* ``make signoff`` (run ``release-1.4.1``): synthesis, the flow and views of
  1.4, the sign-off command on level ``galeforce_pce`` with ``--record`` and
  the own checks, then the base check, the metal-only stage, its views, the
  sign-off command on level ``galeforce_pce_eco`` with ``--record`` and the
  own checks of the change; 127 minutes.
* ``signoff run signoff/galeforce_pce_eco.toml --release -j 4`` on the same
  build, with the release bars, 48 minutes.

::

    make signoff       SIGNOFF PASS galeforce_pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
                       SIGNOFF PASS galeforce_pce_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    release run        PASS  record       19 of 19 items passed
                       SIGNOFF PASS galeforce_pce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff`` ended with exit status 2, because of the one own
check listed as open, the trunk layers (99.444% on both levels). Every other
own check of both levels passed.

.. image:: pictures/release-1.4.1-edit.png

The layout around the change (``make eco-picture``): the wiring of the 11
edited nets in red over the signal metals, the four used cells of
``u_spare_31`` (bottom) and ``u_control.read_data[0]`` (left) ringed in
yellow. The window is 23.8 by 35.8 um.

.. image:: pictures/release-1.4.1.png

The layout of 1.4.1 at full size (``make picture`` on the change's views),
which shows no difference from 1.4's at this scale.

The edit
--------

The registers whose next state the patch changes were found by the
equivalence checker on the 1.4 netlist and the patched one, registers paired
by name, every point decided (``make eco-registers``): ``u_control.read_data[0]``
alone, as the plan expected. Bits 31 to 1 of ``REVISION`` read 0, as the
default of the read multiplexer gives them. In the decode state of a read of
0x006, 1.4 loads 0 into ``read_data[0]``, so its new next value is the old one
OR a decode of that read. The decode is the AND of four nets that the 1.4
netlist already holds, found by evaluating every net of the address-decode
cone over its 15 register inputs:

================  ==========  ==================================================
Net               Driver      Function
================  ==========  ==================================================
``_055423_``      AND3x1      decode state, ``access_we`` low, ``access_addr[11:9]`` zero
``_022090_``      AND5x1      ``access_addr[7:3]`` zero, ``access_addr[2]`` set
``_022087_``      AND2x2      ``access_addr[1]`` set, ``access_addr[0]`` clear
``_000223_``      SDFHx1 QN   ``access_addr[8]`` clear
================  ==========  ==================================================

Four gates of ``u_spare_31`` form it (``eco/edit_list.txt``): a NAND2 and an
AOI22 with one product held low give the two halves inverted, an inverter
gives the old next value inverted, and an OAI22 with B2 left on its low tie
joins them into the new next value, which takes the flip-flop's D pin:

==================  ========  ====  ============  ==========================
Spare cell          Group     Pin   Net in 1.4    Net in 1.4.1
==================  ========  ====  ============  ==========================
``u_nand2``         31        A     ``_032004_``  ``_055423_``
``u_nand2``         31        B     ``_032004_``  ``_022090_``
``u_nand2``         31        Y     ``_051945_``  ``eco_revision_upper_n``
``u_aoi22``         31        A1    ``_032004_``  ``_022087_``
``u_aoi22``         31        A2    ``_032004_``  ``_000223_``
``u_aoi22``         31        B1    ``_032004_``  ``_031867_`` (low tie)
``u_aoi22``         31        Y     ``_052042_``  ``eco_revision_lower_n``
``u_inv_1``         31        A     ``_031867_``  ``_073890_``
``u_inv_1``         31        Y     ``_051876_``  ``eco_read_data_0_hold_n``
``u_oai22``         31        A1    ``_031867_``  ``eco_revision_upper_n``
``u_oai22``         31        A2    ``_031867_``  ``eco_revision_lower_n``
``u_oai22``         31        B1    ``_031867_``  ``eco_read_data_0_hold_n``
``u_oai22``         31        Y     ``_051967_``  ``eco_read_data_0_next``
==================  ========  ====  ============  ==========================

The flip-flop ``u_control.read_data[0]`` moves its D pin from ``_073890_`` to
``eco_read_data_0_next``. ``_032004_`` and ``_031867_`` are the group's high
and low tie nets, and ``_051945_``, ``_052042_``, ``_051876_`` and
``_051967_`` the one-pin nets of the open outputs, which the stage removes.
The sign-off ``equiv`` check proves the final netlist equal to the patched
RTL's synthesized netlist register by register, and ``rtl`` to the patched
RTL.

Which group
-----------

The plan names ``u_spare_2``, beside the control registers, as the first
group to use. It stands at (102.8, 65.6) um, 20 um below the decode logic
(the four nets' drivers lie at y = 84.8 to 92.9 um), while the grid group
``u_spare_31`` stands at (106.4, 75.3) um, 11 um from it. The same edit on
``u_spare_2`` (candidate ``eco-spare2``) routed 144 um of wire, 101 um of it
on M5, and the sign-off ``electrical`` check failed: 11 pins at SS above the
120 ps limit, worst ``u_spare_2.u_nand2/A`` at 127.8 ps, the AND3x1 and
AND5x1 decode outputs driving the 20 um wire to the group. On ``u_spare_31``
the route is 92 um and every pin is within the limit (candidate
``eco-spare31``, a whole sign-off run of the ECO level: 29 checks passed, the
record check not run). ``u_spare_0`` and ``u_spare_1`` stand beside the
register port, 40 um away.

How the change was routed
-------------------------

The stage (``make metal-eco``, ``flow/metal_eco.mk``) runs in five steps, on
eight threads:

* The base check compares the rebuilt 1.4 views with the hand-off checksums
  in the 1.4 record. The edit list must rewire the data inputs of exactly the
  registers that the equivalence checker names.
* ``flow/metal_eco.tcl`` moves each listed pin on the routed 1.4 database,
  after checking that it is on the net the list gives for 1.4, removes the
  four nets left without pins and the wiring of the 11 edited nets, and
  writes the patched database and DEF.
* ``scripts/held_wiring.py hold`` writes a scratch DEF in which each of the
  other 98,788 nets is a special net whose wiring is the same 1,969,332 wires
  and vias as special wiring. The router keeps special wiring as it is.
* ``flow/metal_eco_route.tcl`` routes the 11 edited nets in the scratch
  design on M2 to M7; ``route-check`` finds every held net written back
  unchanged.
* ``flow/metal_eco_finish.tcl`` adds the routed wiring to the patched
  database, so that every other object and its order stay those of 1.4, and
  checks placement, router markers and antennas. ``compare`` then finds the
  98,788 other nets and both supply nets written exactly as in the 1.4 DEF.

A first version read the patched DEF with the new wiring spliced in as a new
database. Its abstract LEF listed the supply pins first, in the DEF's order,
and differed from 1.0's byte for byte, although the same in content; the
wiring is now added to the patched database instead.

Frozen figures
--------------

The sign-off ``frozen`` check of level ``galeforce_pce_eco`` compared the
final DEF with the rebuilt 1.4 DEF (``build/flow/views``), every routing and
via layer from M1 to Pad held, the 11 edited nets excepted:

=========================  ===========  ======================================
Figure                     1.4.1        Goal
=========================  ===========  ======================================
cells added                0            0
cells removed              0            0
cells resized              0            0
cells moved                0            0
nets rerouted              11           the 11 nets of the edit, excepted
placed instances           93,478       93,478, as 1.4
=========================  ===========  ======================================

Every item passed with no change outside the exceptions: ``ports``,
``placement``, ``base_layers``, ``clock_tree``, ``pins``, ``pin_order``,
``outline`` and each of the 19 layers, and ``listed`` found no exception that
matches no change. The excepted nets are the four new nets
(``eco_revision_upper_n``, ``eco_revision_lower_n``,
``eco_read_data_0_hold_n``, ``eco_read_data_0_next``), the group's two tie
nets, which lose spare inputs, and ``_055423_``, ``_022090_``, ``_022087_``,
``_000223_`` and ``_073890_``, which gain a spare input or lose the
flip-flop. ``make check-eco-except`` finds the exceptions equal to the nets
that the stage routed. No neighbour was moved: the stage's own comparison
found the other 98,788 nets and both supply nets written exactly as in the
1.4 DEF. The edited nets took 92 um of wire (3 um on M2, 3 on M3, 23 on M4,
55 on M5, 6 on M6) and 151 vias.

Timing of the changed paths
---------------------------

The worst path through each edited net, by the router's timer on the views
of the base and of the change (``make eco-paths``), in ps:

==========================  ==========  ==========  ==========  ==========  ========================================
Net                         SS, 1.4     SS, 1.4.1   FF, 1.4     FF, 1.4.1   Worst setup end in 1.4.1
==========================  ==========  ==========  ==========  ==========  ========================================
``_055423_``                +121.0      +77.2       +72.1       +73.8       ``u_control.read_data[3]/D``
``_022090_``                +90.7       +70.8       +70.1       +56.7       ``u_control.overflow_count[30]/D``
``_022087_``                +187.9      +164.2      +92.3       +70.5       ``u_control.quote[3]/D``
``_000223_``                +145.1      +115.2      +22.2       +32.5       ``u_control.format_error_count[9]/D``
``_073890_``                +308.2      +209.9      +46.8       +68.8       ``u_control.read_data[0]/D``
``eco_revision_upper_n``    absent      +475.9      absent      +56.7       ``u_control.read_data[0]/D``
``eco_revision_lower_n``    absent      +544.7      absent      +50.6       ``u_control.read_data[0]/D``
``eco_read_data_0_hold_n``  absent      +209.9      absent      +68.8       ``u_control.read_data[0]/D``
``eco_read_data_0_next``    absent      +209.9      absent      +50.6       ``u_control.read_data[0]/D``
==========================  ==========  ==========  ==========  ==========  ========================================

The tie nets ``_031867_`` and ``_032004_`` carry no timed path. The setup
slack through ``_055423_`` falls most, by 43.8 ps to +77.2 ps, since its
AND3x1 now also drives the 11 um wire to the NAND2; the path ends at
``read_data[3]``, which the change does not touch. The new logic itself keeps
over 200 ps at SS.

Every changed path keeps at least 70.8 ps of setup slack at SS and
32.5 ps of hold slack at FF. The block's worst paths lie elsewhere and
are those of 1.4.

Figures against the targets
---------------------------

Level ``galeforce_pce_eco`` of run ``release-1.4.1`` (sign-off) and its
own checks (own), against the 1.4 figures of run ``release-1.4``:

====================================  ===========================  ===========================  =================
Target                                1.4.1                        1.4                          Met
====================================  ===========================  ===========================  =================
SIGNOFF PASS, both levels             29 and 28 passed             28 passed                    yes
release bars on the ECO level         30 passed, record 19 of 19   29 passed                    yes
``REVISION`` and ``VERSION``          1 and 0x0001_0002, every     0 (unmapped) and             yes
                                      bench run passes (patched)   0x0001_0002
cells added, removed, resized, moved  0, 0, 0, 0                   n/a                          yes
placed instances                      93,478                       93,478                       yes
frozen exceptions                     the 11 edited nets, none     n/a                          yes
                                      unused
setup func SS / FF                    +43.1 / +218.1 ps            +43.1 / +218.2 ps            yes
hold func SS / FF                     +27.5 / +10.5 ps             +27.5 / +10.5 ps             yes
setup / hold shift SS                 +4.789 ns / +27.5 ps         +4.789 ns / +27.5 ps         yes
setup / hold shift FF                 +4.819 ns / +10.5 ps         +4.819 ns / +10.5 ps         yes
data transition at SS (120 ps)        108.8 ps                     108.8 ps                     yes
clock slew, own (60 ps)               55.2 ps SS, 43.5 FF, 46.6    55.2 ps SS                   yes
                                      TT
IR drop VDD / VSS (3%)                2.56% / 1.92% (estimate)     2.56% / 1.92%                yes
DRC (kit deck, 107 windows), LVS      clean                        clean                        yes
M7 bands, own                         33.83%, 22 open, 1,430       the same                     yes
                                      chip wires, 0 markers
SLVT share (35%)                      6.84% of 93,478              6.84%                        yes
chains and shift simulation           16 of 1,010 to 1,011, SCAN   the same                     yes
                                      PASS
spare check with the edit list        PASS, 4 cells used           PASS                         yes
LEF and pin order against 1.0         equal by checksum            equal                        yes
workload power at TT (121.1 mW)       120.51 mW (estimate)         120.51 mW                    yes
trunk on M6 and M7 (100%)             99.444%, listed              99.444%                      open, listed
utilization (48%)                     45.84%, listed               45.84%                       open, listed
====================================  ===========================  ===========================  =================

The scan-enable timing is unchanged (+6.230 ns setup at SS, +91.6 ps hold at
FF on 16,367 SE pins), the Liberty views agree with the layout within the
limit, and the four-state reset runs pass on the patched RTL and the final
netlist (534 checks each). Hold cells on the shift hops (57) and cells on
``scan_en`` (471) are those of 1.4, since no cell changed.

Base comparison
---------------

Before the change, ``make check-eco-base`` compared the 1.4 views that this
checkout rebuilt with the hand-off checksums in the 1.4 record
(``runs/release-1.4.rst``), the GDS by its checksum with the dates of
writing zeroed, which the 1.4 GDS file of run ``release-1.4`` still gave::

    same: galeforce_pce.gds, apart from the dates of writing
    same: galeforce_pce.lef
    same: galeforce_pce.pins
    same: galeforce_pce.v
    same: galeforce_pce_FF.lib
    same: galeforce_pce_FF.spef
    same: galeforce_pce_SS.lib
    same: galeforce_pce_SS.spef
    PASS: 8 files compared with the record, 0 differ or are missing

The level ``galeforce_pce`` of the same run gave the 1.4 figures again, and
its rows in ``runs/signoff.csv`` did not change. ``make selftest-eco-base``
fails, as it should, on a copy of the views with one byte added to the
netlist.

Report excerpts
---------------

From the ECO level's report of ``make signoff`` (``build/signoff/galeforce_pce_eco``)::

    PASS  frozen       27 of 27 items passed, 215 s
            note: layer/M1: frozen.except allows 11 changes
    PASS  equiv        6 of 6 items passed, 1179 s
    PASS  electrical   13 of 13 items passed, 907 s
    PASS  slack        36 of 36 items passed, 910 s
    PASS  bench        16 of 16 items passed, 1172 s
    PASS  drc          3 of 3 items passed, 2653 s
            note: the deck ran on 107 of the die's 532 windows; --seed draws others
    PASS  goals        7 of 7 items passed, 0 s

Items of those checks, from its ``report.json``::

    frozen     layer/M1 ... layer/Pad: 0 changes; listed: 0 frozen.except names that match no change
    goals      cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0 each)
    equiv      16300 of 16300 registers' next states proved equal to the synthesised netlist
    rtl        15474 of 16081 registers' next states proved equal to the RTL
    electrical slew/func/SS: 0 pins over; worst _126617_/B 0.1088 ns (at most 0.12)
    slack      setup/func/SS: 0.043085 ns, lane_1.u_decimal_1.s1_class[68] to lane_1.u_decimal_1.s2_shift[5]
    ir         drop/VDD: 2.5604 % (at most 3); drop/VSS: 1.9216 %
    power      120.5 mW on the run test=workload,case=workload, mode func, corner TT

The register run of the patched bench (``build/eco/src/tb``)::

    case registers: 29 beats, 11 records, 33 slots, 85 setup and 25 check operations
    test registers, core_clk 0.870 ns, reg_clk 5.000 ns
    BENCH PASS

From the stage's log::

    edit applied: 14 pins, 11 nets to route, 4 removed
    held: 98788 nets with 1969332 wires and vias as special wiring; routed: 11 edited nets
    routed: 11 edited nets written to build/eco/flow/10_metal_eco_routing.txt; held nets unchanged in routing: 98790
    router markers: 0
    PASS: 98788 nets and 2 special nets as in the base, 11 edited nets as routed, 4 nets left without pins removed

From the own checks of the ECO level::

    PASS: clock slew at or below 60.0 ps
    FAIL: 99.444% of the trunk wire length on M6/M7, 74.563 um elsewhere
    PASS: 0.3383 of the M7 tracks reserved in 22 bands, nothing inside
    SCAN PASS: 16 chains of 1010 to 1011 flip-flops
    PASS  edit list: 13 of 13 pins of 4 used spare cells on their listed nets, each input listed from its group's tie net of the RTL's level
    PASS  edit list: 14 of 14 pins on their listed 1.4 nets in build/flow/views/galeforce_pce.def
    PASS: spare groups, 0 failed
    PASS: 2 files compared with the record, 0 differ or are missing
    PASS: the 11 excepted nets of signoff/galeforce_pce_eco.toml are the nets the change reroutes

Hand-off set
------------

``make handoff`` on the same build, after ``make signoff``, wrote the set of
1.4.1 in ``build/eco/flow/handoff``. Its LEF and pin order have the checksums
of the 1.0 hand-off, its scan chain order is that of 1.4, and the spare list
ends each line with ``used`` for the four cells of ``u_spare_31`` and ``-``
for the other 832::

    e5cc8a818be4682edcf15f2705a5f5739f762cd043f88bebbe35591e671c4e6e  galeforce_pce.gds
    f18d505b6c163cb14b205c50bf8d650b11d4379e85d0c57387ef27edeee54ac3  galeforce_pce.lef
    62774e3990bd04795b9d12599b632d76cb93f4391618e314db3f3ec53c94d787  galeforce_pce_SS.lib
    e5de05a84bafb222f5907199adc16f0dbc54e35e16a6ff9b2b12e6dc028d9f5d  galeforce_pce_FF.lib
    a09ff9a8397140489f9d607bfade3e0cb655af5d9e0f8c2ff0c8f991d5707360  galeforce_pce.v
    4a09536cd1ba72c88eafb2a0544a510a45739a28c0bf507a7290aa42ef34414b  galeforce_pce_SS.spef
    6233e42f3249efdabfde0d5ad7e597cbf96853333510eee04a1dbdb9c42a26ea  galeforce_pce_FF.spef
    9bf1d19bc93936adbaf87a1a3c528066b1890e37e4a4ef3ea1e31ad4ee3d975f  galeforce_pce.pins
    f790cc08033a9ade3cbbc9e16a864e0f5f27b548c5e7572223205816b0ee640e  galeforce_pce_func_SS.sdc
    91619a373075a874db0a6b13700b695619626e94bac4a8a970e5bd34b72de22a  galeforce_pce_func_FF.sdc
    44ece1b076789d90e10a5354d37be9861028aa48e2a762bf25165ff441284e13  galeforce_pce_shift_SS.sdc
    ec06a5f3b750a2ed224600a29e00b110e6670649bfa5033e09f61a52b9403066  galeforce_pce_shift_FF.sdc
    2c6fa80abf650ad1233d0c9366babdc860903130c5ea4c15de731f2ae874652e  galeforce_pce.clock_layers.txt
    e17f3a413f9562f60d12b7aaca7cededb7f78844bd9be8c7673bab1145c943d4  galeforce_pce.scan_chains.txt
    dfd4db95019f9cb8057fbd540da9d811910f200c9b1433c245ac3f74134e1b20  galeforce_pce.spares.txt

The GDS with its dates zeroed, for the base check of a later change on
1.4.1::

    ec97a482898714accb1426b849c13f421b0c5530fad76c1763aff4dbbca7d635  galeforce_pce.gds (dates zeroed)

``make handoff-base`` on the same build wrote the set of 1.4 again: every
file has the checksum of the 1.4 record but the GDS, whose checksum with the
dates zeroed is the record's (cc33770f...).

Self-tests
----------

``make -k check-selftest`` on the release build, after the hand-off, ended
with status 0: every own check failed on its broken input as it should, 57
cases in all. Those of the change: the base with one byte of the netlist
changed; the abstract with one pin moved by a track; a comment-only RTL
patch, a renamed register and a cut sweep for the register list; an edit
list checked against another register; the frozen exceptions with one net
left out; one held wire moved in the scratch route and in the final layout;
``REVISION`` at 2 in the unit bench, the register run and the model test; the
base's vectors and a changed line of another case; and for the spare check
a used spare left out of the list, a listed spare left on its ties, bad lines
and a wrong 1.4 net. The build's commit did not yet set the register list
the self-test compares with, so that comparison was made afterwards on
commit 4905fff, where ``make selftest-eco-registers`` found
``u_control.read_data[0]`` exactly.

What failed or went unchecked
-----------------------------

* The trunk layers: 99.444% of the clock trunk wire on M6 and M7, 74.6 um
  elsewhere, on both levels (``signoff/pending``); the change leaves every
  clock wire of 1.4 in place.
* Utilization after the scan swap is 45.84%, below 47%, the listed miss
  (``signoff/pending``); the change adds no cell.
* The first group, ``u_spare_2``, failed the slew limit (candidate
  ``eco-spare2`` above), so the change uses ``u_spare_31``.
* The sign-off DRC ran the kit's deck on the 107 of 532 windows that the
  command draws by default. This record does not establish which of them hold
  the edited wiring. The router's own check over the whole layout found no
  marker, and LVS traced the whole GDS.
* In the scratch design the held clock nets are special wiring and carry no
  non-default rule, so the router kept the kit's spacing, not the trunks'
  double spacing, from them. The edited nets run 6 um on M6 and none on M7,
  and the sign-off routing and DRC checks passed.
* The sign-off ``rtl`` check rests 607 of 50,668 compare points of the ECO
  level (602 on the 1.4 level), in the decimal lanes, on random cycles; the
  ``equiv`` check proved all 16,300 registers of the ECO level against the
  patched synthesized netlist.
* The timing of the changed paths is the router's timer on the views; the
  sign-off slack check covers every path of the block.
* No change was made on a chip. The frozen comparison and the base check are
  against the database that this checkout rebuilds, which equals the 1.4
  hand-off by its checksums.
* Tester patterns for the chain order and the capture protocol are as in
  1.4: not generated and not checked. ``make prove-decimal`` (the whole
  miter) still gives no answer at its output cycle.
