Trunk account of release 1.4.1
==============================

The own trunk check finds 99.444% of the clock trunk wire on M6 and M7 in
releases 1.4 and 1.4.1, with 74.563 um elsewhere. This run accounts for every
nanometre of that wire. It changes no layout, RTL, constraint or flow
setting.

Run ``trunk-account``: ``make trunk-account`` in a clean clone of commit
adf6a4c, with ``TRUNK_ACCOUNT_DEF`` set to the routed DEF of the 1.4.1 views
that run ``release-1.4.1`` built (clean clone of bfe4c5d; DEF sha256
402b221d...aca57f) and ``TRUNK_ACCOUNT_PREREQ`` empty, so that the
views were read as that run left them and were not rebuilt. In a checkout with
``build/`` empty the same target first builds 1.4, the metal-only change and
its views from the committed scripts. The account took 2 minutes 20 seconds at
one thread; a second run on the same DEF wrote byte-equal files.

The layout read is that of the 1.4.1 record, unchanged:

.. image:: pictures/release-1.4.1.png

``scripts/trunk_account.py`` takes the trunk nets from the trunk check's own
tracing (``trace_trunks`` in ``scripts/clock_layers.py``; the check's output
was byte-equal before and after that function was split out): 503 nets, 1,963
trunk pins (1,256 buffer inputs, 297 buffer outputs, 204 clock-gate clock
inputs, 204 clock-gate outputs and the two clock ports) and 13,401.623 um of
wire. Every wire of them on M1 to M5 is listed (6,479 segments, 74.563 um, the
check's own figure) and joined, through V1 to V4, into 1,966 pieces, each
charged to the trunk pins it touches.

The account stops, with status 2 and no figure, on a layout that it cannot
read whole. ``make selftest-trunk-account`` (part of ``make check-selftest``),
run at 8dc541a on copies of the same DEF, saw it stop on each broken input::

    trunk_account: FAIL, cannot account for the layout: the DEF has no X tracks for M3
    selftest: DEF without M3 tracks stops as it should
    trunk_account: FAIL, cannot account for the layout: cell BUFx6f_ASAP7_75t_Q of clkbuf_leaf_20_core_clk is in no LEF
    selftest: cell missing from the LEF stops as it should
    trunk_account: FAIL, cannot account for the layout: trunk net clknet_leaf_4_core_clk has no wiring
    selftest: trunk net without wiring stops as it should

It also stops when the pieces do not hold all the off-layer wire that the
trunk check counts, and fails with status 1 when a piece is shorter than its
pin's least wire on the grids, which would show the model wrong; neither
happened.

Kit rules that force the minimum
--------------------------------

* The technology LEF gives M2 to M5 ``RIGHTWAYONGRIDONLY`` and ``RECTONLY``:
  wire in a layer's routing direction lies on a track, and a layer's shape is a
  rectangle, so each level of a via stack carries one straight wire at most.
* The tracks of this layout (the DEF's ``TRACKS``, the chip's grid) are M3 at
  x = 9 + 36k nm and M5 at x = 12 + 48k nm, which come no closer than 3 nm;
  M2 at y = 270r + {0, 45, 81, 117, 153, 189, 225} nm and M4 at y = 12 + 48k
  nm, no closer than 3 nm; M4 and M6 (y = 16 + 64k nm) no closer than 4 nm.
* A via landing off its layer's track is legal only as a pad across the
  routing direction of the layer's minimum area, 37 nm on M2 and M3
  (0.000666 um2 at 18 nm), 83.3 nm on M4 and M5 (0.002 um2 at 24 nm).
* A buffer's input is an 18 nm upright M1 bar with short stubs, whose place
  its site fixes; a clock gate's CLK pin is an M2 bar of 406 nm at the middle
  of the cell.

For every trunk pin the account searches the tracks within 1.2 um of the pin
for the least wire on M1 to M5 from the pin's shapes to an M6 track (or to an
M7 track through an M6 pad), with a V1 or V2 cut inside a pin shape of its
lower layer or on a wire, wire on track only and off-track landings as pads
counted at their length. An enumeration of the on-track stacks, run on the
four worked pins below, gives the same figures. No pin's least wire needs a
pad. An on-track M1 pin cannot do better than 10 nm: 3 nm on M4 (M3 to M5 in
x), 3 nm on M3 (M2 to M4 in y) and 4 nm on M5 (M4 to M6 in y). The minimum-area
patches that the router adds to short wires are not wire in the trunk check's
sense and are not counted, here or there.

The split
---------

Each piece is split, in this order: the least wire of its pin on the grids
alone (forced minimum); what the M5 and M6 straps and the reserved M7 bands
add to that least wire, with the wide-metal spacing of 72 nm (escape around
straps); what every other net's wire and via landing on M4 to M6 in the final
layout adds, with the trunk's width and spacing (tracks taken by other
wiring); and the rest, called a pin jog above the minimum where the piece is a
plain stack (one pin, one wire a layer, one exit to M6) and a detour where it
is not. Pieces that touch no trunk pin are bridges, and pieces that join two
trunk pins are shared. From the account's report::

    trunk nets 503, trunk pins 1963, trunk wire 13401.623 um, of it on M1 to M5 74.563 um in 1966 pieces (6479 segments)
    part                                      um   of low  of trunk
    forced minimum (grids and pin shapes)    29.076    39.0%    0.217%
    escape around M5/M6 straps             4.692     6.3%    0.035%
    nearer tracks taken by other wire     13.719    18.4%    0.102%
    pin jog above the minimum             17.584    23.6%    0.131%
    detour at a pin                        7.695    10.3%    0.057%
    bridge touching no trunk pin           0.920     1.2%    0.007%
    wiring shared by trunk pins            0.877     1.2%    0.007%
    total                                 74.563   100.0%    0.556%

==========================================  ==========  ===============  ==================
Part                                        um          of the 74.563    of 13,401.6 um
                                                        um off M6/M7     trunk wire
==========================================  ==========  ===============  ==================
forced minimum                              29.076      39.0%            0.217%
pin jogs above the minimum                  17.584      23.6%            0.131%
rest: escapes around M5 and M6 straps       4.692       6.3%             0.035%
rest: nearer tracks taken by other wiring   13.719      18.4%            0.102%
rest: detours at a pin                      7.695       10.3%            0.057%
rest: bridges between M6 pieces             0.920       1.2%             0.007%
rest: pin to pin on M2 and M3               0.877       1.2%             0.007%
total                                       74.563      100%             0.556%
==========================================  ==========  ===============  ==================

The forced minimum of all 1,963 pins is 29.152 um; 29.076 um of it falls in
single-pin pieces, and the other 76 nm belongs to the four pins of the two
shared pieces.

``make trunk-account`` also writes every segment (net, layer, ends, length,
piece, the piece's largest part, nearest trunk pin of the net and its
distance, and any M5 or M6 strap within 100 nm), every pin's least wire on the
grids, around the straps and around other wiring, and every piece with its
split. The segments of two worked stacks below::

    net,layer,x1_nm,y1_nm,x2_nm,y2_nm,length_nm,piece,part,nearest_pin,pin_distance_nm,strap_beside
    clknet_5_4__f_core_clk,M5,45996,114384,45996,114396,12,1052,strap,clkbuf_leaf_48_core_clk/A,177,M5
    clknet_5_4__f_core_clk,M4,45765,114396,45996,114396,231,1052,strap,clkbuf_leaf_48_core_clk/A,0,M5
    clknet_5_4__f_core_clk,M3,45765,114396,45765,114399,3,1052,strap,clkbuf_leaf_48_core_clk/A,0,M5
    clknet_leaf_41_core_clk,M5,26364,117136,26364,117324,188,1628,pin jog,u_beat_buffer.g_side\[15\].u_gate_side.u_cell/CLK,3,no
    clknet_leaf_41_core_clk,M4,26361,117324,26364,117324,3,1628,pin jog,u_beat_buffer.g_side\[15\].u_gate_side.u_cell/CLK,0,no
    clknet_leaf_41_core_clk,M3,26361,117324,26361,117333,9,1628,pin jog,u_beat_buffer.g_side\[15\].u_gate_side.u_cell/CLK,0,no
    clknet_leaf_41_core_clk,M2,26352,117333,26361,117333,9,1628,pin jog,u_beat_buffer.g_side\[15\].u_gate_side.u_cell/CLK,0,no

Forced minimum by pin kind
--------------------------

====================================  =====  ==========  =======  ==============================  ===============  ==================
Pin kind                              Pins   Forced um   Mean nm  Least wire, nm (pins)           Straps add, um   Other wiring adds,
                                                                                                                   um
====================================  =====  ==========  =======  ==============================  ===============  ==================
buffer input (``A``)                  1,256  17.021      13.6     10 (784), 16 (296), 22 (46),    2.947            7.432
                                                                  34 (38), 18 (30), other (62)
buffer output (``Y``)                 297    4.346       14.6     10 (196), 28 (34), 18 (21),     0.500            0.932
                                                                  16 (17), other (29)
clock-gate clock input (``CLK``)      204    4.007       19.6     10 (46), 16 (45), 22 (33),      0.652            4.911
                                                                  18 (23), other (57)
clock-gate output (``GCLK``)          204    3.778       18.5     10 (51), 16 (48), 22 (41),      0.888            1.494
                                                                  18 (29), other (35)
clock port (M5 pin, south edge)       2      0           0        0 (2)                           0                0
====================================  =====  ==========  =======  ==============================  ===============  ==================

The 10 nm floor at every pin but the ports is 19.610 um; the other 9.542 um of
the forced minimum comes from pins whose site leaves the bar off the M3 grid
or the stubs away from the M2 tracks. In every tree buffer the ``A`` and ``Y``
bars stand an odd number of 54 nm sites apart, so one of the two is 18 nm off
the M3 grid wherever the cell stands (``flow/trunk_access.tcl``), and that pin
costs 34 nm where its stubs do not reach another M3 track. The flow's own
placement model, which allows a cut at the upright bar only and keeps clear of
the straps, gives 34.405 um before and after its cell moves in the route stage
of ``release-1.4.1``; the account's least wire on the grids and around the
straps together is 33.768 um.

Worked stacks
-------------

Coordinates in nm, from the account's ``--worked`` output.

``clkbuf_leaf_4_reg_clk/A`` (BUFx12f input, the 10 nm floor). The upright bar
spans x = 76320 to 76338, centre 76329, which is the M3 track 9 + 36 x 2120.
V1 at (76329, 53775) on the M2 track 53775; M3 up to the M4 track 53772
(3 nm); M4 to the M5 track 76332 (3 nm); M5 to the M6 track 53776 (4 nm). The
router drew exactly this stack, 10 nm, all forced.

``clkbuf_leaf_20_core_clk/A`` (BUFx6f input, 34 nm). The bar spans x = 135450
to 135468, centre 135459, 18 nm from the M3 tracks 135441 and 135477 on either
side, and the stubs reach neither. The least stack is V1 at (135459, 114831),
M2 18 nm to x = 135477, M3 3 nm to the M4 track 114828, M4 9 nm to the M5
track 135468, M5 4 nm to the M6 track 114832. The router drew M2 18, M3 15,
M4 9 and M5 204 nm, to the M6 track 114576, four tracks lower: 246 nm, of which
34 forced, 106 nm explained by other nets' wiring on the nearer tracks (the
least around it is 140 nm) and 106 nm a pin jog above that.

``u_beat_buffer.g_side[15].u_gate_side.u_cell/CLK`` (ICGx1 clock input,
16 nm). The M2 bar spans x = 25825 to 26231 at y = 117333, itself an M2 track.
The least stack leaves the bar at V2 (25929, 117333): M3 9 nm to the M4 track
117324, M4 3 nm to the M5 track 25932, M5 4 nm to the M6 track 117328. The
router entered the pin's M1 piece at x = 26352 instead (V1 at (26352, 117333)),
went M2 9, M3 9 and M4 3 nm to the M5 track 26364, and ran M5 188 nm down to
the M6 track 117136, where the net's own M7 wire ends: 209 nm. The M6 track
117328 above the pin carries another net's M6 wire from x = 25488 to 26556, so
the least wire clear of other wiring is 83 nm; 67 nm of the piece is counted
there and 126 nm is a pin jog above it.

.. image:: pictures/trunk-account-taken.png

The picture shows that piece: M2 light blue, M3 green, M4 orange, M5 red,
over the layout with M5 faint red and M6 faint blue; the other net's M6 wire is
the blue band across the top of the red M5 run.

``clkbuf_leaf_48_core_clk/A`` (BUFx6f input, an escape around straps). The bar
spans x = 45756 to 45774 between the 120 nm M5 straps of VDD at x = 45660 and
VSS at x = 45852. Every M5 track between them (45708, 45756, 45804) lies within
the 72 nm wide-metal spacing of a strap, so the least wire around the straps is
238 nm against 16 nm on the grids: M4 231 nm from x = 45765 to the M5 track
45996, the first clear of the VSS strap (45912 + 72 + 12), then M5 to an M6
track. The router drew exactly that and 8 nm more: 246 nm, of which 16 forced,
222 escape around the straps and 8 pin jog.

.. image:: pictures/trunk-account-strap.png

The orange M4 wire passes under the two faint red M5 straps to the red M5
landing beyond them. Both pictures are written by ``make trunk-account``
(``scripts/trunk_picture.py``, from the account's files and the 1.4.1 GDS)
and copied here.

The rest by cause
-----------------

* Escapes around straps, 4.692 um: 44 pins whose nearest M5 tracks lie
  under or between the 120 nm M5 straps (a VDD and VSS pair stands 192 nm
  apart, 72 nm between their edges) or whose nearest M6 tracks lie under a
  288 nm M6 strap; the straps add 4.987 um to the least wire of those pins. The wire leaves sideways on M4 or upright on M5 to the first
  clear track. Segments within 100 nm of a strap: 4.805 um beside M5 straps,
  3.816 um beside M6 straps, 0.518 um beside both.
* Tracks taken by other wiring, 13.719 um: 555 pins whose least wire grows
  when every other net's M4 to M6 wire and via landing of the final layout is
  kept clear (14.769 um over all pins). This counts the wiring as it stands
  after routing; which net took a track first is not known from the DEF.
* Pin jogs above the minimum, 17.584 um: plain stacks that are longer than
  their least wire clear of the straps and of other wiring. Of the 1,807 plain
  stacks, 957 are exactly their least wire on the grids; in the 850 longer
  ones the longest layer is M5 in 437, M3 in 183, M2 in 174 and M4 in 56, and
  they hold 20.800 um on M5. Their cause is the router's choice among legal
  exits under rules the account does not model (end-of-line, corner and
  via-to-via spacing, the trunk rule's double spacing on M7)
  and its indifference between M5 and M6 or M7 wire when it joins its own
  trunk wire, as at the clock gate above.
* Detours at a pin, 7.695 um: 152 single-pin pieces that are not plain
  stacks: more than one wire on a layer, or more than one exit to M6, such as
  ``clkbuf_0__017387_/Y`` with 270 nm on M2 (500 nm in all).
* Bridges, 0.920 um: five pieces that join two points of the same net's M6
  wiring through M4 and M5, three of them (0.632 um) under a reserved M7 band,
  where the vertical step of the trunk cannot use M7.
* Pin to pin, 0.877 um: two pieces that join two trunk pins without reaching
  M6, the larger the whole of net ``_017439_`` (612 nm on M2 and M3) from
  clock gate ``u_scheduler.g_ring[4].u_gate_slot.u_cell`` to the buffer
  ``clkbuf_0__017439_`` beside it.

By distance to the nearest trunk pin of their net, 50.303 um of the segments
touch the pin's shapes, 22.584 um lie within 100 nm, 0.672 um within 300 nm
and 1.004 um farther.

What a later layout could remove
--------------------------------

These are candidates for a later release; none was made or tried here.

* The forced minimum (29.1 um) stays while the pin layers and M7 bands stay on
  the chip's grid: the 10 nm floor (19.6 um) cannot be removed by any
  placement, and the 9.5 um above it only by sites that put every trunk pin on
  the M3 grid, which the buffers' odd spacing of ``A`` and ``Y`` forbids for
  one pin of each. Moving the M3 or M5 track offsets would break alignment
  with the chip's tracks and the drop-in LEF.
* Escapes around straps (4.7 um): keeping trunk cells out from under and
  between the M5 strap pairs and from under the M6 straps, as release 1.0
  moved them out from under the M7 bands.
* Tracks taken by other wiring (13.7 um) and the pin jogs above the minimum
  (17.6 um): reserving the M5 column and M6 landing above each trunk pin until
  the trunk nets are routed, and judging that by a detailed route of the trunk
  nets alone with no router marker before the rest is routed (the design
  review's T4). How much of either would go is not known.
* Detours, bridges and pin-to-pin wiring (9.5 um): not addressed by any change
  named here.

So at least 29.1 um (0.217% of the trunk) stays under every layout whose grids
match the chip's, and the trunk target of 100% cannot be met with them.

What the account does not cover
-------------------------------

* It ran on release 1.4.1 alone. The metal-only change of 1.4.1 left every
  clock wire as in 1.4 (run ``release-1.4.1``), so the figures hold for 1.4 by
  that comparison, not by a run on 1.4.
* The least wire around other wiring models width and parallel spacing only;
  end-of-line, corner, minimum-step and via-to-via rules are not modelled, and
  wiring on M2 and M3 of other nets is not kept clear. It is therefore a lower
  bound, and no single-pin piece was found shorter than it.
* An off-track pad is taken to cover its via only; a via landing's own extent
  beyond the wire width and the M1 enclosure of a V1 cut on an 18 nm stub are
  not checked.
* M1 wire is allowed on M1 tracks from the pin's shapes; none of the routed
  trunk wire is on M1.
* The split is an order of charging, not a proof of what the router would
  have drawn without the straps or the other wiring.
