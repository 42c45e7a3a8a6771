Power grid without stacked M6-to-M9 vias
========================================

The second whole sign-off (``signoff-2``) failed only on DRC in the power
grid: pdngen's stacks from the M6 straps to the M9 mesh drew V6 as
288 x 32 nm bars 34 nm apart (V6.S.1-2-3) and M7 landings as wide as the
1.6 um M9 straps (M7.W.2). The grid now has two 544 nm M7 stripes under each
M9 strap, outside the reserved bands, and connects M6 to M7, M7 to M8 and M8
to M9 by separate via arrays, each with its own cut pitch. The RTL and
netlist are those of ``route-ports`` (commit 5b5cbe3 RTL), so the layout
changes only through the grid.

.. image:: pictures/route-grid.png

Via definitions of one stack, from the DEF of the power-grid stage before and
after the change:

::

    before  via6_7_1600_288_3_5_322_114 + VIARULE M7_M6widePWR1p152 + CUTSIZE 288 32
            + LAYERS M6 V6 M7 + CUTSPACING 34 82 + ROWCOL 3 5
    after   via6_7_544_288_4_7_78_78 + VIARULE M7_M6 + CUTSIZE 32 32
            + LAYERS M6 V6 M7 + CUTSPACING 46 46 + ROWCOL 4 7

Two runs were made, each through the flow to the views and GDS (a few
minutes at 8 threads), with the sign-off command's ``--only`` on the checks
that the grid touches.

``route-grid`` (commit 32c6f85)
    The grid change alone. ``--only drc,ir,power,grid,routing,slack``:
    grid, slack, power and routing pass; drc fails only on the two pending
    rows, which no marker falls under any more; ir fails on VDD.

``route-fifo-grid`` (commit 36c360b)
    The result FIFO macros get an M5 strap of each supply every 1.08 um, and
    the M7 stripes still stand 48 nm off their final tracks. ``--only ir``
    passes.

::

    route-grid       FAIL  drc  3 of 5 items passed
                       fail pending/rule/V6.S.1-2-3: nothing fails under the pending row ...: remove the row
                       fail pending/rule/M7.W.2: nothing fails under the pending row ...: remove the row
                     FAIL  ir   1 of 2 items passed
                       fail drop/VDD: 3.141 % (at most 3), 22 mV at u_result_fifo.u_ram_d0_1.u_macro (246.212, 161.256)
    route-fifo-grid  PASS  ir   2 of 2 items passed
                       (VDD 2.35 %, VSS 1.83 %)

=====================================  ==============  ==============  ===============
Figure                                 ``signoff-2``   ``route-grid``  ``route-fifo-grid``
=====================================  ==============  ==============  ===============
V6.S.1-2-3 markers (sampled windows)   1,828           0               not run
M7.W.2 markers (sampled windows)       167             0               not run
static drop VDD                        2.96%           3.14%           2.35%
static drop VSS                        2.57%           2.75%           1.83%
worst VDD point                        n/a             FIFO macro      FIFO macro
setup slack, func, SS (sign-off)       +26.0 ps        +37.0 ps        not run
router markers                         0               0               0
=====================================  ==============  ==============  ===============

The thinner V6 arrays (28 square cuts where 15 bars stood) raised the drop
everywhere a little, and most at the eight result FIFO macros
(``fakeregfile_128x64``), which draw 2 mW each through 45 M4 rails across an
8.4 um width. The core's M5 straps stand 5.4 um apart, so one strap of each
supply or two crossed each macro, and the whole current went through a few
V4 cuts into a 120 nm strap. The drop maps of VDD, the worse rail, before and
after the macro grid show it; each square is the worst terminal in 2 um, on
a scale from zero (blue) to that run's worst drop (red), so the colours of
the two maps are not on one scale. Macros show as single points at their
origins.

.. image:: pictures/route-grid-vdd-drop.png

.. image:: pictures/route-fifo-grid-vdd-drop.png

The maps were drawn by ``scripts/drop_map.py`` from the voltage tables of the
sign-off IR check. The DRC deck ran on 107 of the die's 532 windows, as
sign-off samples them.
