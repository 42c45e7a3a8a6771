Recovery trials
===============

Release 1.2 keeps the RTL of 1.1 and changes how the flow orders the scan
chains and buffers. The baseline is the merged RTL through the flow as it stood
at commit e62d0fa. Each trial below was run from the floorplan to the ECO stage
on its own build folder and judged on the routed layout, since the whole flow
took under three minutes. The counts come from ``make inserted-cells``
(``scripts/inserted_cells.py``) on ``9_eco.def``. Setup at SS and hold at FF
are the flow's figures at the start of the ECO stage, in the functional mode.
Trials named by a commit ran that commit. The others ran the commit before the
change named, with that change alone added in a scratch worktree, and what was
kept landed in the commit given in the last column.

Figures
-------

==========================  ==========  =========  =========  ===========  =============  ============  ==========  =================  =========
Trial                       Hold shift  Hold func  Slew func  Rebuf. func  scan_en cells  Placed cells  Area (um2)  Setup / hold (ps)  Kept in
==========================  ==========  =========  =========  ===========  =============  ============  ==========  =================  =========
``baseline-1.2`` (e62d0fa)  6,916       4,556      5,682      959          1,015          102,304       14,932.4    +19.5 / +7.6       reference
``order``                   46          5,349      5,926      6,141        1,017          100,456       14,651.6    +17.0 / +8.5       3e8760f
``route-no-buffers``        47          5,401      6,114      966          1,017          95,575        14,406.2    +18.1 / +9.4       87d2cc0
``hold-delay-cells``        45          3,921      6,310      0            1,021          93,464        14,254.1    +20.8 / +9.6       87d2cc0
``synth-buffers-out``       38          4,493      4,747      17,068       1,497          109,118       14,813.4    +17.3 / +8.5       dropped
``flop-sizes``              33          4,207      4,576      12,624       1,605          105,660       14,749.6    +34.5 / +9.3       979004b
``cts-no-buffers``          41          4,178      5,077      3,024        1,607          96,583        14,338.6    +22.6 / +9.3       dropped
``cts-few-cells``           34          4,506      5,688      757          1,024          94,889        14,345.2    +18.2 / +4.0       dropped
``cts-sizing-only``         37          4,271      5,798      0            1,020          94,383        14,366.1    +26.7 / +8.6       87d2cc0
``integrated`` (f806842)    34          4,114      5,805      988          453            94,524        14,333.5    +19.6 / +6.4       f806842
``macro-hosts`` (23422de)   39          4,133      5,834      890          453            94,482        14,321.3    +26.9 / +9.6       23422de
==========================  ==========  =========  =========  ===========  =============  ============  ==========  =================  =========

The designed scan-enable tree was judged in its own record (``scan-enable-tree``)
and landed in f6e7c16 before ``integrated``.

Hold shift counts hold cells whose loads are all on the scan path, hold func
those with no load there. Slew func and Rebuf. count slew buffers and
rebuffers whose root driver is not ``scan_en``. The scan_en column counts
every cell between the port and the SE pins.

The routed layout of ``macro-hosts`` is the one that run ``release-1.2``
rebuilt from a clean clone (the same inserted-cell counts, and the clock tree
stage's hook gave a byte-identical DEF), so its picture is that of the
release record. The layouts of the other trials were not kept.

.. image:: pictures/release-1.2.png

Causes and fixes
----------------

``order`` stitches the chains again after the clock tree, by its topology.
Hops whose two flip-flops share a final clock buffer need no hold cell, and of
the 16,015 hops 15,070 now do; 661 join sibling leaves, 186 split two levels
up, 57 three and 40 four or more. Hold cells on shift hops fell from 6,916 to
46. A first run without a slew repair after the new stitch left 3,168 long
hops and their flip-flops' functional paths slow (TNS -837 ps before the tree's
setup repair), so the stage now repairs slew before timing. The rebuffers rose
to 6,141: the setup repair on global routes inserted 6,988 buffers from a worst
slack of +4.8 ps, aiming past zero for the wires to come.

``route-no-buffers`` keeps that repair to sizing, and ``hold-delay-cells``
frees the kit's delay cells (HB1xp67 to HB4xp67, the RVT flavour) by name for
the hold repair only. The repair took 2,827 HB1, 220 HB2, 522 HB3 and 303 HB4
and 93 buffers, in chains of at most four where the buffers had formed chains
of up to six. Setup at SS checks each of them, since the hold repair keeps
setup at both corners.

``synth-buffers-out`` took the synthesis buffer trees out at the floorplan.
Setup repair at placement then rebuilt them as 17,068 rebuffers, so synthesis
keeps its trees.

Lifting the scan flip-flops' dont-use for the slew repair at placement changed
nothing, since the repair never resizes a register. ``flop-sizes`` sizes each
scan flip-flop whose output net is slower than 110 ps at SS, from SDFHx1 up to
SDFHx4, before the slew repair: 500 flip-flops grew and the slew buffers
behind flip-flops fell from 1,400 to 945. In that run the setup repair after
the tree inserted 13,350 buffers from a worst slack of -22.3 ps. The repair's
own switch against buffering (``cts-no-buffers``) still let its final sizing
pass insert 3,671 buffers, and a mode that changes only the cells of failing
paths (``cts-few-cells``) left hold at +4.0 ps with four slew misses.
``cts-sizing-only`` limits that repair to sizing, pin swaps, threshold swaps
and logic rebuilds, which closed setup with no buffer.

``integrated`` adds the designed scan-enable tree of 453 cells (record
``scan-enable-tree``). Its clock check failed: six macro clock buffers hung on
one trunk net put that net's slew at 61.0 ps at SS, against the 60 ps clock
limit. ``macro-hosts`` allows three a trunk net, which gives 51.0 ps, with the
macros clocked from 309.7 to 369.5 ps against the registers' mean of 333.9 ps.

Where each kind went
--------------------

Against ``baseline-1.2``, ``macro-hosts`` has 6,877 fewer hold cells on shift
hops, 423 fewer on functional paths (more of them HB delay cells), 562 fewer
cells on ``scan_en``, 152 more functional slew buffers and 69 fewer
rebuffers. The functional slew buffers stay at about 5,800, behind these
drivers:

========================  ============  =========
Root driver               Slew buffers  Rebuffers
========================  ============  =========
SDFH (flip-flop)          1,089         413
INV                       1,268         174
BUF                       1,176         203
FA                        898           5
AO32                      687           1
========================  ============  =========

On the baseline's placement the buffered nets read as follows. The
flip-flop row now holds the nets that the sizing left slow and those that the
setup repair at placement rebuffered. The BUF and INV rows are synthesis
buffers and inverters, with a median fanout of 68 and 8 over 47 and 40 um,
which the slew repair splits by placement. FAx1 is the kit's only full adder,
and the repair buffers its outputs (SN on 678 of 938 nets) with a median of
one load 6 um away, so one buffer follows it wherever the adder trees chain.
The AO32 nets have two loads at a median of 158 um, which were not traced
further. These drivers were read, not changed, in release 1.2.
