Galeforce-PCE integration
=========================

Galeforce-PCE is a flat hard block on ASAP7 with 14 SRAM macros, placed once
per scan pipeline, 16 times on the chip. It runs its datapath on ``core_clk``
at 1.15 GHz (870 ps) from release 1.3, at 1.05 GHz (952 ps) in releases 1.0
to 1.2, and its register port on ``reg_clk`` at 200 MHz. This document
gives what the chip needs to place, route, power, clock and time the copies.
The behaviour at the ports is specified in *Galeforce-PCE interface* and the
design behind it in *Galeforce-PCE specification*.

Layout figures below come from the closing run ``signoff-3`` (commit
7388777), the layout of release 1.0, unless another run is named.

Release 1.1 is the layout of release 1.0 with one functional change, made as
an ECO on the routed database of 1.0 (see `Register port`_). It has the same
outline, pins, pin order, LEF abstract and clock tree as 1.0, so a chip built
around 1.0 takes 1.1 without a change of placement or routing. Its hand-off
views are written from the ECO database, and its LEF abstract and pin order
are byte for byte those of 1.0. Its sign-off record is ``release-1.1``. Every
layout figure here is that of 1.0 unless 1.1 is named, and the 1.1 figures
that differ are set beside the 1.0 ones in that record.

Release 1.2 is a new layout of the RTL of 1.1. Its outline, pins, pin order,
LEF abstract, M7 bands and power grid are those of 1.0, and its clock trees
are built by the same scripts, so a chip built around 1.0 places, routes and
powers 1.2 without a change. Its placement, clock trees, scan chains and
timing views are its own. The scan chains are ordered anew (see `Scan`_), so a
tester's patterns must be regenerated for 1.2. What this document gives for
1.1 at the ports and the register port holds for 1.2, and no layout figure
here is one of 1.2.

Release 1.3 is the speed grade of 1.2: ``core_clk`` runs at 870 ps at the
same long-life grade, and the port budgets stay in absolute time (380 ps on
the input stream, 430 ps on the output stream, 2.0 ns on the register port),
so the chip's own launch and capture budgets do not change. Its outline, pins,
pin order, LEF abstract, M7 bands and power grid are those of 1.0, and its
function and cycle behaviour at every port those of 1.2, so a chip built
around 1.2 takes 1.3 without a change of placement, routing or software. Its
placement, clock trees, scan chains and timing views are its own, so a
tester's patterns must be generated again for 1.3 too. The static drop is
judged at 2.2 mW a macro, 2 mW at 1.05 GHz scaled to 1.15 GHz.

Release 1.4 is release 1.3 with spare cells for metal-only changes (see
`Metal-only changes`_). Its outline, pins, pin order, LEF abstract, M7 bands
and power grid are those of 1.0, its function and cycle behaviour at every
port and its ``core_clk`` period those of 1.3, so a chip built around 1.3
takes 1.4 without a change of placement, routing or software. The spare
flip-flops are in the scan chains, so the chains are longer by them and a
tester's patterns must be generated again for 1.4.

Release 1.5 is a new layout of the RTL of 1.4 with one change of function:
a discard ends a record that ``ENABLE`` = 0 cut (*Galeforce-PCE interface*,
section Control and status). Its outline, pins, pin order, LEF abstract, M7
bands and power grid are those of 1.0, and its ``core_clk`` period that of
1.3, so a chip built around 1.4 or 1.4.1 takes 1.5 without a change of
placement or routing. Its placement, clock trees, scan chains, spare cells'
places and timing views are its own, so a tester's patterns must be generated
again, and a metal-only change made for 1.4 does not apply to it. It has no
``REVISION`` register, and address 0x006 reads 0 as in 1.4.

Release 1.6 is a new layout of the RTL of 1.5 with one change of function: a
register access that a register-port reset abandons after it reached the core
is performed with the address and data of the edge that sampled its request
(*Galeforce-PCE interface*, section Resets). It keeps the outline, pins, pin
order, LEF abstract, M7 bands, power grid and ``core_clk`` period of 1.5, so a
chip built around 1.4 to 1.5 takes it without a change of placement or
routing. Its placement, clock trees, scan chains, spare cells' places and
timing views are its own, as for 1.5, and address 0x006 reads 0.

Outline
-------

The origin is the lower-left corner of the die. The abstract has no ``ORIGIN``
offset and its ``FOREIGN`` point is at 0, 0.

=======================  ====================================  ==================
Box                      Corners (um)                          Size (um)
=======================  ====================================  ==================
die                      (0, 0) to (270.54, 180.36)            270.54 x 180.36
core rows                (2.16, 2.16) to (268.38, 178.20)      266.22 x 176.04
=======================  ====================================  ==================

The core holds 652 rows of 0.27 um, each of 4,930 sites of 0.054 um, and is
inset by 2.16 um (eight rows) on every side. The die area is 48,794.6 um2.

The block's track grids start at the kit's offsets from its origin: M4 at
y = 0.012 + 0.048 n, M5 at x = 0.012 + 0.048 n and M7 at x = 0.016 + 0.064 n.
A copy whose origin lies on a multiple of 0.192 um in x and of 0.048 um in y,
on a chip whose tracks have the same offsets, keeps every pin and every
reserved M7 track on the chip's tracks.

The abstract carries no ``SYMMETRY`` statement, so the orientation of each
copy is set in the chip's placement.

===========  ==========  ============================================================
Orientation  Allowed     Reason
===========  ==========  ============================================================
R0           yes         the orientation in which the views were written and checked
MX           yes         x is kept, so the M7 bands and M9 straps stay in place and
                         the south pins move to the north edge on the same tracks
MY, R180     no          the bands are not symmetric about the die's centre line, and
                         mirrored they fall 0.300 um off, between the M7 tracks of an
                         R0 copy at the same x
R90, R270    no          the bands would lie across M7's routing direction
===========  ==========  ============================================================

Only R0 was checked with chip wires in the bands (see `M7 reservation`_); MX
is allowed by the geometry alone.

Pins
----

There are 837 signal pins, all on the west, east and south edges, and none
on the north edge. Each pin is a 0.024 um by 0.084 um shape at the die edge,
on M4 on the west and east edges and on M5 on the south edge. The groups and
their spans are set in ``flow/pin_order.cfg``. Within a span the ports are
spread evenly in the order given and then moved to the nearest track, so the
pitch alternates between two track multiples. Positions are the pin centres
along the edge, from the lower or left end, on ``signoff-3``.

=====  =====  ========================================================  ==================  ============
Edge   Layer  Ports, in order                                           Position (um)       Pitch (um)
=====  =====  ========================================================  ==================  ============
west   M4     ``s_axis_tdata[0:255]``                                   52.140 to 121.356   0.240, 0.288
west   M4     ``s_axis_tkeep[0:31]``                                    121.644 to 130.044  0.240, 0.288
west   M4     ``s_axis_tlast``, ``s_axis_tvalid``,                      130.332 to 130.860  0.240, 0.288
              ``s_axis_tready``
east   M4     slot 1: ``m_axis_value[128:255]``,                        3.228 to 60.780     0.384, 0.432
              ``m_axis_column[8:15]``, ``m_axis_status[4:7]``
east   M4     slot 2: ``m_axis_value[256:383]``,                        61.212 to 117.708   0.384, 0.432
              ``m_axis_column[16:23]``, ``m_axis_status[8:11]``
east   M4     ``m_axis_slot_valid[0:2]``, ``m_axis_slot_record[0:2]``,  118.140 to 121.788  0.384, 0.432
              ``m_axis_tvalid``, ``m_axis_tready``,
              ``m_axis_tlast``, ``m_axis_restart``
east   M4     slot 0: ``m_axis_value[0:127]``,                          122.220 to 179.772  0.384, 0.432
              ``m_axis_column[0:7]``, ``m_axis_status[0:3]``
south  M5     ``reg_addr[0:11]``, ``reg_wdata[0:31]``, ``reg_we``,      40.428 to 109.548   0.864
              ``reg_req``, ``reg_ack``, ``reg_rdata[0:31]``,
              ``reg_rst_n``, ``reg_clk``
south  M5     ``core_rst_n``, ``core_clk``                              115.020, 121.020    6.000
south  M5     ``scan_en``, ``scan_in[0:15]``, ``scan_out[0:15]``        145.980 to 209.004  1.968, 2.016
=====  =====  ========================================================  ==================  ============

The west edge carries 291 pins, the east edge 430 and the south edge 116. The
full list, one line a port with its name, edge, layer and position, is the
pin order view ``galeforce_pce.pins``.

M7 reservation
--------------

One third of the M7 tracks over the block belong to the chip, for its buses
between pipelines. They lie in 22 vertical bands that run the full height of
the die. The block draws nothing on M7 inside them, and the abstract
obstructs M7 everywhere else.

The positions follow from ``flow/settings.tcl``. The die holds 4,227 M7 tracks
(x = 0.016 + 0.064 n). They are split into 22 periods of 192 tracks, and each
period has a band of 65 tracks (a third, rounded up) in its middle, from its
track 63 to its track 127. A band's edges lie a quarter pitch (0.016 um)
outside its outer tracks.

===============================  ===========================================
Item                             Value
===============================  ===========================================
bands                            22, band k from x = 4.032 + 12.288 k to
                                 x = 8.160 + 12.288 k (k = 0 to 21)
width, pitch                     4.128 um, 12.288 um
tracks in band k                 192 k + 63 to 192 k + 127, 65 tracks
first and last band              4.032 to 8.160 um, 262.080 to 266.208 um
reserved tracks                  1,430 of 4,227 (33.83%)
===============================  ===========================================

These 22 boxes agree with the 22 M7 blockages in the ``signoff-3`` DEF and
with the 22 openings between the 23 M7 obstruction strips of its abstract.

The chip may route M7 wires in the vertical direction on the kit's M7 tracks
inside the bands, and nothing else on M7 over the block. M6 and M8 are
obstructed over the whole die, so a wire in a band crosses the block without
a via. The check ``make check-abstract-drc`` draws a 32 nm wire on every band
track (1,430 wires), merges them with the block's GDS and runs the kit's deck
on M6 to M8 around them. On ``signoff-3`` it found no marker on a test wire
and no short to the block's M7, V6 or V7, and the nearest block M7 lay 96 nm
from a test wire.

Power
-----

The block's only supply pins are its M9 straps. They are vertical, 1.6 um
wide and span y = 2.151 to 178.209 um. VDD and VSS alternate every
12.288 um (one band period), so each net repeats every 24.576 um. Each strap
is centred on the period boundary between two bands, in the free tracks.

=====  =====  ========================================================================
Net    Count  Strap centres, x (um)
=====  =====  ========================================================================
VDD    11     12.304, 36.880, 61.456, 86.032, 110.608, 135.184, 159.760, 184.336,
              208.912, 233.488, 258.064
VSS    10     24.592, 49.168, 73.744, 98.320, 122.896, 147.472, 172.048, 196.624,
              221.200, 245.776
=====  =====  ========================================================================

Below them, and internal to the block, are horizontal M8 straps 1.6 um wide
(16 per net, VDD at y = 5.565 + 10.8 n and VSS at y = 10.965 + 10.8 n), two
M7 stripes of 0.544 um under each M9 strap and outside the bands, straps on
M6 and M5 at 5.4 um and followpins on M1 and M2. None of these is a pin, and
the abstract obstructs M8 and M9 over the whole die.

The chip's mesh must land on the M9 straps, along their length, with VDD on
VDD and VSS on VSS. The block has no supply pin below M9.

The sign-off IR check fed each rail over its M9 pin shapes as ideal sources
(VDD over 11 shapes, VSS over 10) and took each SRAM macro as 2 mW. On
``signoff-3`` it gave a static drop of 2.34% on VDD (16.4 mV, at
``u_result_fifo.u_ram_ts_0.u_macro``) and 1.76% on VSS (12.4 mV, at
``u_result_fifo.lane_1.u_ram_d1_0.u_macro``), against a limit of 3% per
rail, at 0.7 V and a workload power of 110.87 mW at TT. The worst points lie
at the result FIFO macros near the east edge. The chip's own drop up to the
M9 straps adds to these figures, and so does the strap's resistance wherever
the chip feeds a strap at fewer points than its length.

Clocks
------

Both clock ports are on the south edge, ``core_clk`` at x = 121.020 um and
``reg_clk`` at x = 109.548 um. The block was timed with every input port,
the clock ports among them, driven by a ``BUFx4_ASAP7_75t_R``. On
``route-grid`` that driver gave a transition at the port of 20.0 ps on
``core_clk`` and 48.8 ps on ``reg_clk`` at SS (10.2 ps and 23.6 ps at FF), in
a session of its own that no make target repeats; the pin and its port buffer
are the same in ``signoff-3``.
The chip's clock edge at each port should be no slower. The constraints limit
the transition at every clock pin inside the block to 60 ps.

The figures below are the rising-edge latency from the clock port to each
sink, from ``make clock-figures`` on ``signoff-3`` with the port driven by an
ideal edge. Registers count every flip-flop and latch clock pin (clock gates
are tree cells). "With" holds the functional mode's derates and "without"
none, and skew is the latest late arrival less the earliest early one.

======  ============  =========  =====  ==============  ======  ==============  ======
Corner  Clock         Sinks      Count  With (ps)       Skew    Without (ps)    Skew
======  ============  =========  =====  ==============  ======  ==============  ======
SS      ``core_clk``  registers  15942  251.5 to 352.8  101.4   264.7 to 324.4  59.7
SS      ``core_clk``  macros     22     262.3 to 340.4  78.1    276.1 to 313.6  37.5
SS      ``reg_clk``   registers  90     71.4 to 93.8    22.4    75.1 to 86.3    11.2
FF      ``core_clk``  registers  15942  150.1 to 203.4  53.3    158.0 to 193.7  35.7
FF      ``core_clk``  macros     22     165.1 to 205.4  40.3    173.8 to 195.6  21.9
FF      ``reg_clk``   registers  90     46.9 to 58.8    11.9    49.4 to 56.0    6.6
======  ============  =========  =====  ==============  ======  ==============  ======

The spread at the ``core_clk`` registers is wider than at a free-running tree
because 204 clock gates each root a tree of their own below the gate.

The 22 macro clock pins belong to the 14 macros and are fed by the
``core_clk`` tree. No macro is on ``reg_clk``, whose 90 sinks are 86
flip-flops and the 4 scan lockup latches. Release 1.1 adds three flip-flops and
three lockup latches on the ``reg_clk`` tree of 1.0, whose buffers it keeps,
so ``reg_clk`` reaches 96 sinks. On ``release-1.1`` their latency at FF with
derates is 47.0 to 60.0 ps (skew 13.0 ps) and at SS 71.5 to 94.5 ps (skew
23.0 ps); the ``core_clk`` figures are those of 1.0. Release 1.2 has the
registers of 1.1 and builds both trees with the same scripts on its own
placement, so its latencies differ from those above. The timing model refers every arc
to the clock port and already holds this latency. The chip's tree builder
takes it as the insertion delay behind each copy's clock pin, and the chip's
timing does not add it again.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous and active low. Each enters
a two-flop synchronizer in its own domain, and ``core_rst_n`` a second one on
``reg_clk``. Each reset must be held low for at least 32 ``core_clk`` cycles
and at least 6 ``reg_clk`` cycles, with both clocks running
(*Galeforce-PCE interface*, section Resets, which *Galeforce-PCE
specification*, section Resets, derives). The constraints bound the delay from
each reset port to its synchronizers to one ``core_clk`` period (870 ps from
release 1.3, 952 ps before) and
check no hold on it, so the chip may assert and release either reset in any
phase of either clock.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``, given in
*Galeforce-PCE interface*, section Register port. The host sets
``reg_addr``, ``reg_we`` and ``reg_wdata``, raises ``reg_req`` and holds all
four until ``reg_ack`` rises. Read data on ``reg_rdata`` is valid while
``reg_ack`` is high (0 for a write). The host then drops ``reg_req``, the
block drops ``reg_ack``, and the next request may be raised once ``reg_ack``
is low. The inputs and outputs each have a budget of 2,000 ps of the 5 ns
period outside the block (see `Constraints`_).

Three cases at resets matter to the chip's host. For either reset,
``reg_ack`` may still be high after the first and second ``reg_clk`` edges
after the raw fall, and an acknowledge that rises there reports a completed
access. After ``core_rst_n`` the reset then clears what that access set. A
request still held after a register-port reset is served again, so a write is
applied twice. A ``CONTROL`` write sets ``ENABLE`` after a core reset only when
its request was raised after the reset, and the edge from which it counts as
raised after depends on the reset.

In the table, edge 1 is the first ``reg_clk`` rising edge after the raw rise
of ``core_rst_n`` (both resets rise together), edge 0 the last one at or before
it, and a host raises its request at edge j when it drives ``reg_req`` high
after edge j. A request raised before the edge of the "either" column leaves
``ENABLE`` clear. *Galeforce-PCE interface*, section Resets, gives the full
rule.

====================  ========================  ========  ==================  ==========
Reset                 Host                      Release   ``ENABLE`` set      Either
====================  ========================  ========  ==================  ==========
``core_rst_n`` alone  outside the reset         all       j >= 0              j = -1
both together         in or outside the resets  1.1, 1.2  j >= 1              j = 0
both together         in or outside the resets  1.0       every request
``reg_rst_n`` alone   in or outside the reset   all       every request
====================  ========================  ========  ==================  ==========

In releases 1.1 and 1.2 a ``CONTROL`` write that a host holds across both
resets falling together is served once after them with ``ENABLE`` clear, as
after ``core_rst_n`` alone, so a write of 0x3 reads 0x2 afterwards. Release 1.0
sets ``ENABLE`` there, which is its known defect (13 of 60 offsets of the reset
sweep, run ``reset-sweep``). A host on ``reg_rst_n`` drops its request and
does not meet it in any release. Software that reloads the tables after a
core reset and then writes ``CONTROL`` raises that write well past these
edges. ``VERSION`` reads the same in all three releases, so software cannot
tell them apart by it.

Output stream restart
---------------------

``m_axis_restart`` is 1 on the first output beat after a core reset ends, the
first beat after power-up included, and 0 on every other beat. When the
receiver sees it, it must drop any unfinished record that it holds, because
the core reset cut that record and will not end it. Record numbering, and with
it ``m_axis_slot_record``, starts again from 0 on that beat. A register-port
reset does not touch the output stream.

Scan
----

====================  ===  =====  =================================================
Port                  Dir  Width  Use
====================  ===  =====  =================================================
``scan_en``           in   1      shift enable, and test enable of every clock gate
``scan_in[15:0]``     in   16     chain inputs, ``scan_in[i]`` starts chain i
``scan_out[15:0]``    out  16     chain outputs, ``scan_out[i]`` ends chain i
====================  ===  =====  =================================================

The 16,028 registers form 16 chains of 1,001 to 1,002 registers (12 of 1,002
and 4 of 1,001, chains 12 to 15, on ``signoff-3``). Chains 3 to 6 start with
the ``reg_clk`` registers (25, 29, 27 and 5 of them) and pass to their
``core_clk`` registers through one lockup latch each (``DLLx1_ASAP7_75t_R``,
``scan_lockup_3`` to ``scan_lockup_6``), clocked by ``reg_clk``. Each register
passes its scan data on from its inverting output, so the data is inverted at
every register. The order of every chain of 1.0 and 1.1 is written to
``scan_chains.txt`` in the flow folder when the chains are stitched, and from
release 1.2 on the hand-off set carries it as its chain file (see `Views`_).

In release 1.1 each of the three ``reg_clk`` flip-flops that the ECO adds heads
one of chains 12 to 14 and passes to that chain's ``core_clk`` registers through
a lockup latch of its own, clocked by ``reg_clk``. Chains 12 to 14 then hold
1,002 registers, chain 15 keeps 1,001, and the other chains are unchanged.

Release 1.2 stitches its chains again after the clock tree is built, by the
tree's topology: the registers under each final clock buffer stay together,
and the groups are walked so that neighbours in a chain sit under sibling
buffers. It keeps 16 chains of 1,001 to 1,002 registers on the same
``scan_in`` and ``scan_out`` pins, and has a lockup latch only where a chain
passes from ``reg_clk`` to ``core_clk`` registers. The order of its chains is
not fixed by this document. It is given by the chain file of its hand-off, and
a tester's patterns for 1.0 or 1.1 do not apply to 1.2.

In shift both clocks run at 10 ns (100 MHz) and are driven in phase,
``scan_en`` is 1, and both resets are held high. Each clock takes its capture
pulse alone. The shift constraints give the scan ports, and every other port,
3 ns of the 10 ns period outside the block. On ``signoff-3`` the sign-off
command gave a shift setup slack of +4.769 ns at SS and a hold slack of
+9.1 ps at FF.

In releases 1.0 and 1.1 neither mode times a change of ``scan_en``. The
functional constraints hold it at 0 and the shift constraints at 1 by case
analysis, and its input budget of 0.3 of the period (285.6 ps functional at
their 952 ps, 261 ps at the 870 ps of release 1.3 on, 3 ns shift) applies only
to those constant values. A change of
``scan_en`` must therefore settle through the block's scan-enable tree before
the next active clock edge, and the chip's test timing allows for it.

From release 1.2 the shift constraints leave ``scan_en`` free, so its change
from shift to capture is timed at the shift clock. From its 3 ns input budget
it must reach the SE pin of every flip-flop and clock gate within the 10 ns
period at SS, and it must not reach one before that edge's hold at FF. The
functional paths that this opens are timed at the shift period too. Because
each clock captures alone, hold across the two clocks into the core's access
registers and the request synchronizer is excepted in the shift mode, as
before. ``make check-scan-enable`` reports the worst SE pin at each corner.

Metal-only changes
------------------

From release 1.4 the block carries 64 spare groups (*Galeforce-PCE
specification*, section Spare cells), so that a fix found after the chip's
base layers are made can be built in metal. Each group holds two scan
flip-flops on ``core_clk`` (two more on ``reg_clk`` in ``u_spare_0`` and
``u_spare_1``, beside the register port), inverters and buffers of two
drives, a two-input NAND and NOR, a four-input AND-OR-invert and OR-AND-invert,
an exclusive OR, and one tie-low and one tie-high cell. The hand-off set lists
every spare cell with its group, cell type, location, clock and chain place
(``galeforce_pce.spares.txt``, see `Views`_). No row site lies farther than
25 um from a group.

A metal-only change may alter the signal wiring on M2 to M7 and the vias V1
to V6 that join it to the cells' M1 pins. It must keep everything below: every
cell and every fill, decap and tap cell in its place and orientation, the
cells' own M1, and the M1 and M2 followpins. It must also keep the block's
outline, pins and pin order, the supply straps on M5 to M9, and the M7 bands
reserved for the chip, so that the LEF abstract does not change.

A spare gate is taken into use by moving its inputs from the group's tie net
to the new drivers and giving its output its loads. A spare flip-flop keeps
its clock pin, its SE on the scan-enable tree and its place in the chain:
only its D moves from the tie net to the new logic, and its output QN, which
already drives the next register's scan input, gains the functional loads.
The output is inverted, as every scan output of the block is. A ``reg_clk``
spare stands in the ``reg_clk`` section of its chain ahead of the lockup
latch, so a change of 1.1's kind needs no new latch. A change that reroutes
nets must not shorten the chains' shift hops below their hold: the hold
cells on them are cells of the base layers and stay in place.

The change is described by an edit list with one line for each pin whose net
changes, spare or not. A line gives the instance and pin as the DEF names
them without its backslash escapes, then the net before and the net after the
change, with ``-`` for an open pin. Lines that start with ``#`` are comments.
A used spare's input goes from its group's tie net, and its output from open,
which the layout writes as a net that holds the output alone and which the
change removes. Release 1.4.1's list (``eco/edit_list.txt``) reads, for
example::

    u_spare_31.u_aoi22 A1 _032004_ _022087_
    u_spare_31.u_aoi22 Y  _052042_ eco_revision_lower_n

The spare check takes the used spares from the list when ``SPARE_EDIT_LIST``
names it (``make check-spares`` and the hand-off spare list). Every listed pin
must be on its new net, and every pin that the list does not name must be as
inserted, so a used spare missing from the list fails, and so does a listed
spare left on its ties. A tie cell and a spare flip-flop's clock, scan enable,
scan input and output must not be listed. ``SPARE_BASE_DEF`` names the
release's own DEF, on which each line's earlier net is checked. The spare list
of such a hand-off ends each line with ``used`` or ``-``.

Such a change is signed off against the release's routed database with the
sign-off command's frozen-layout item: ``[frozen]`` with ``start`` set to the
release's database, ``keep`` naming ``ports``, ``placement``, ``base_layers``
(the same cells in the same places, fill included), ``clock_tree``, ``pins``,
``pin_order`` and ``outline``, ``layers`` naming every routing and via layer,
and ``except`` naming exactly the nets that the change routes again, with
their reason. A new connection to a spare's M1 pin needs a new V1 via, which
the comparison counts on M1 and V1, so only the excepted nets may change
there. A change that needs a cell in a place where no spare stands is not
metal-only.

Release 1.4.1 is the first change made this way: four gates of
``u_spare_31`` give ``REVISION`` its value (run record *Release 1.4.1*). Its
stage routes the edited nets in a scratch design in which every other net is
held as special wiring, and adds their wiring to the routed 1.4 database, so
that every other wire and via of 1.4, the clock and supply nets included,
stays as it was. Its hand-off set is written by ``make handoff``, with the
LEF abstract and pin order of 1.0 and the used spares marked in the spare
list.

Views
-----

``make views`` writes the layout views into ``build/flow/views``. The hand-off
views of release 1.1 are written from the ECO database, with the LEF abstract
and pin order of 1.0. Those of release 1.2 are written from its own database,
and ``make check-abstract-1.0`` compares its LEF abstract and pin order with
the checksums of the 1.0 hand-off.
``make handoff`` runs ``make views``, then copies the chip's set into
``build/flow/handoff``, writes the files the views lack and lists the
checksums in ``SHA256SUMS``. The set of release 1.4.1 is written from the
database of its metal-only change by ``make handoff`` at its commit, with the
spares that the change uses marked in the spare list.

=====================================  =======  ===============================================
File                                   Target   Use
=====================================  =======  ===============================================
``galeforce_pce.lef``                  views    abstract with the signal pins, the M9 supply
                                                pins and obstructions on every layer except
                                                the M7 bands
``galeforce_pce.gds``                  views    layout, with the SRAM macros as black boxes
``galeforce_pce.v``                    views    netlist without fillers, decaps and taps
``galeforce_pce.pins``                 views    pin order, with name, edge, layer and position
``galeforce_pce_<corner>.lib``         views    timing model at SS and at FF, each written in
                                                a session that holds its corner alone
``galeforce_pce_<corner>.spef``        views    parasitics from the kit's one set of extraction
                                                rules, the same at both corners
``galeforce_pce_<mode>_<corner>.sdc``  handoff  constraints of ``func`` and ``shift`` resolved
                                                at SS and FF, with the port budgets fixed
                                                against the routed tree, without driving
                                                cells, and standing alone
``galeforce_pce.clock_layers.txt``     handoff  clock layer report, the share of the
                                                ``core_clk`` trunk wire on M6 and M7
``galeforce_pce.scan_chains.txt``      handoff  chain file, traced from the netlist: each
                                                chain's flip-flops and lockup latches from
                                                ``scan_in`` to ``scan_out``, one a line with
                                                chain, position, kind and instance
``galeforce_pce.spares.txt``           handoff  spare cells for metal-only changes, traced
                                                from the DEF by the spare check, which must
                                                pass: one a line with instance, group, cell,
                                                lower left corner in um, orientation, clock
                                                and chain place of each flip-flop, and after
                                                a metal-only change whether it uses the cell
=====================================  =======  ===============================================

The views folder also holds the DEF and database of the layout and a plain
copy of each mode's constraints (``galeforce_pce_func.sdc``,
``galeforce_pce_shift.sdc``). These copies source a file of the sign-off
command (``/opt/signoff/sdc.tcl``) to place the port budgets, so the chip
takes the resolved files.

A Liberty model is written at SS and at FF in separate sessions, because with
both corners loaded the fast model would take the slow clock-to-output delays.
Each is made from the functional constraints without their driving-cell
lines, so no arc counts a driver on the clock port. There is no model of the
shift mode.

The clock layer report goes to the chip with its verdict, and only a report
that cannot be read stops ``make handoff``. On ``signoff-3`` it reads 99.42%
on M6 and M7 (74.5 um of short jogs on M2 to M5 at the trunk cells' pins),
which is an open item.

Three more targets check the set and write their reports into the hand-off
folder: ``make check-abstract-drc`` (chip wires in the bands, see
`M7 reservation`_), ``make clock-figures`` (see `Clocks`_) and
``make check-liberty`` (see `Timing model against the layout`_).

Constraints
~~~~~~~~~~~

The functional budgets outside the block are counted from the mean clock
arrival at the block's registers, with a minimum of 0 on every port.

=======================================================================  ============  ================
Ports                                                                    Clock         Max (ps)
=======================================================================  ============  ================
``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tvalid``  ``core_clk``  380 in
``s_axis_tready``                                                        ``core_clk``  380 out
``m_axis_*`` outputs                                                     ``core_clk``  430 out
``m_axis_tready``                                                        ``core_clk``  430 in
``scan_en``, ``scan_in``, ``scan_out``                                   ``core_clk``  261 in and out
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``                     ``reg_clk``   2,000 in
``reg_ack``, ``reg_rdata``                                               ``reg_clk``   2,000 out
=======================================================================  ============  ================

The block was timed with 4 fF on every output and 10 fF on the output
stream. The two clocks are asynchronous, and each crossing inside the block
has a maximum delay of one ``core_clk`` period.

SRAM macros
~~~~~~~~~~~

The GDS holds no layout for the SRAM macros. The 14 instances of
``fakeram7_64x256``, ``fakeram_256x64``, ``fakeram_256x128`` and
``fakeregfile_128x64`` are empty cells of those names, placed and oriented,
and the chip merges the macros' own GDS into them.

The macros have typical timing views only. The block's internal setup and hold
slack on every macro path, its power and its IR drop (2 mW per macro) rest on
them and are estimates. The model's interface arcs do not, because every port
meets a flip-flop through a buffer. The macro clock-pin latencies above use the
typical pin capacitance.

Timing model against the layout
-------------------------------

``make check-liberty`` times the layout at each corner with its SPEF and the
functional constraints, and compares every interface arc with the model. An
arc fails where the two differ by more than 5 ps and by more than 1% of the
layout's value. On ``signoff-3`` all 3,328 arcs of each corner were within
that limit, the largest difference being 0.8 ps.

==============  =========================  =====  ================  =========  ================  =========
Group           Arc                        Arcs   SS model, ps      SS diff    FF model, ps      FF diff
==============  =========================  =====  ================  =========  ================  =========
input stream    setup                      580    -128.8 to -31.0   +0.0       -87.5 to -54.5    -0.0
input stream    hold                       580    163.2 to 214.0    -0.0       106.7 to 132.1    +0.0
input stream    clock to output, late      2      566.1 to 566.6    +0.8       310.0 to 311.3    +0.5
input stream    clock to output, early     2      529.9 to 531.4    -0.4       293.2 to 294.5    -0.1
output stream   setup                      2      49.4 to 51.1      -0.0       -11.9 to 1.0      +0.0
output stream   hold                       2      194.0 to 197.6    -0.0       128.0 to 130.1    -0.0
output stream   clock to output, late      858    411.9 to 497.0    +0.8       233.9 to 282.6    +0.5
output stream   clock to output, early     858    390.2 to 470.7    -0.4       223.5 to 269.3    -0.2
register port   setup                      92     17.7 to 55.4      -0.0       -2.5 to 11.3      -0.0
register port   hold                       92     6.1 to 38.6       +0.0       15.0 to 34.7      +0.0
register port   clock to output, late      66     210.0 to 325.8    +0.3       117.3 to 169.5    +0.2
register port   clock to output, early     66     198.0 to 315.0    -0.3       111.1 to 164.1    -0.1
scan            setup                      32     -128.4 to 93.9    -0.0       -93.7 to 6.2      +0.0
scan            hold                       32     29.0 to 219.5     -0.0       27.9 to 140.7     -0.0
scan            clock to output, late      32     419.7 to 633.5    +0.8       237.9 to 343.3    +0.4
scan            clock to output, early     32     393.3 to 598.4    -0.6       225.5 to 326.3    -0.2
==============  =========================  =====  ================  =========  ================  =========

The input stream group includes ``s_axis_tready`` and the output stream group
``m_axis_tready``. Clock and data ports are driven by ideal edges and the
outputs carry the constraints' loads. The setup and hold arcs hold the
functional mode's derates, and the clock-to-output arcs hold none. The chip
applies its own derates to the model's arcs, as to any cell. The scan arcs are
those of the functional mode, and the shift mode has no model, so the chip
times shift from the netlist, the SPEF and the resolved shift constraints.
