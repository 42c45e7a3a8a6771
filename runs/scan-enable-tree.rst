Scan enable tree
================

One flow run from detailed placement to the ECO stage at 8 threads on the
placement of commit e62d0fa, with the scan enable tree of commits d968943 to
e7f2f3b. The figures before the change come from the same stages of commit
e62d0fa, run again on the same placement and equal to the build that it
left. Slews are at SS with the case analysis on ``scan_en`` lifted, and the
other figures are the flow's own after the ECO stage, with the functional
constraints.

.. image:: pictures/scan-enable-tree.png

The routed layout of that run (``9_eco.def`` of its build, drawn by
``flow/layout_picture.tcl``).

Flow report lines::

    detailed placement, global places  scan enable tree: 449 cells, 406 leaves, 28 branches, 14 trunk buffers and a root
                                       scan enable tree: 10 to 41 sinks a leaf, worst SE slew 74.7 ps at u_classifier.column_state[4]$_DFFE_PP_/SE, worst tree slew 74.7 ps
    detailed placement, end            scan enable tree: 454 cells, 407 leaves, 32 branches, 14 trunk buffers and a root
                                       scan enable tree: 10 to 41 sinks a leaf, worst SE slew 74.5 ps at u_decimal_0.s6_group[81]$_DFF_P_/SE, worst tree slew 74.5 ps
    clock tree                         clock gates whose SE joined a nearer scan enable leaf: 146
    ECO stage                          before the ECO: setup 16.8 ps, hold 8.1 ps, 0 slew or load misses, 0 router markers
                                       scan_en: 454 cells from the port, worst slew 81.7 ps at u_timestamp.mask_code[2]$_DFF_P_/SE
                                       with scan_en free: 0 slew and 0 load misses
    trunk check                        FAIL: 99.337% of the trunk wire length on M6/M7, 86.417 um elsewhere

Before the change::

    ECO stage                          before the ECO: setup 19.5 ps, hold 7.6 ps, 0 slew or load misses, 0 router markers
    trunk check                        FAIL: 99.422% of the trunk wire length on M6/M7, 73.937 um elsewhere

The tree
--------

``scan_en`` drives the SE pins of the 16,031 scan flip-flops and of the 204
clock gates. Before the change the slew repair of detailed placement buffered
the net with 1,001 buffers, and routing added 14 more. Now
``flow/scan_enable_tree.tcl`` builds the tree on the global places, ahead of
the first slew repair. The sinks are split across the wider side of their box
into leaves of at most 41 pins, and a leaf with a pin beyond 25 um of its
centre is halved again. The leaves are grouped the same way into branches of
at most 20 within 45 um, and a trunk carries the root's signal to the
branches. Every buffer stands at the centre of its loads. The port keeps no
buffer of its own, since the port buffering passes over an input under case
analysis, so the root stands on the core edge in front of the port.

The trunk is needed because the root cannot drive the branches over the
266 by 176 um core. At SS, one BUFx16f 90 um from its driver sees 74 ps and
four at 75 um see 100 ps, almost whatever the size of the driver. A first
tree with the root driving 20 branches gave 1,226 ps on the root net. Each
trunk buffer therefore takes half of its branches and stands at their centre,
or 70 um towards it.

The buffers are sized from BUFx4 to BUFx24 in rounds until every tree net is
at or under 75 ps by the placement estimate, once on the global places and
once on the legal ones. Legalizing added up to 20 ps. On the legal places one
leaf and four branches missed the aim with BUFx24 and were split in two.
The tree's cells and nets are then held from the repairs, and the count of
454 cells stayed from detailed placement to the ECO stage.

The clock tree stage moved 114 of the clock gates by more than 5 um and 44 by
more than 20 um, up to 93 um, and left their SE pins on the leaves where they
had been. One leaf then carried 137 um of wire and reached 94.0 ps after
routing. That stage now moves each gate's SE to the nearest leaf, 146 of
them, and the worst SE slew after routing is 81.7 ps.

The placement estimate gives nets of constant value no wires, so a slew on
``scan_en`` taken with the case analysis on counts pin loads alone. The
flow's reports of the tree lift the case analysis first.

Results
-------

===============================================  ==========================  ==========================
Figure                                           e62d0fa                     e7f2f3b
===============================================  ==========================  ==========================
cells on ``scan_en``, port to SE pins            1,015 (``load_slew``)       454 (1 root, 14 trunk,
                                                                             32 branch, 407 leaf)
worst SE slew, SS, placement estimate            99.3 ps                     74.5 ps
worst SE slew, SS, after the ECO stage           100.6 ps                    81.7 ps
slew or load misses with ``scan_en`` free        0                           0
SE arrival after the port, SS                    188 to 409 ps               254 to 335 ps
setup slack, SS                                  +19.5 ps                    +16.8 ps
hold slack                                       +7.6 ps                     +8.1 ps
placed cells without fill, taps included         108,978                     110,841
design area after routing                        23,997 um2 (51%)            23,971 um2 (51%)
``load_slew``, ``rebuffer``, ``hold`` cells      6,697, 959, 11,675          4,437, 4,517, 12,589
trunk wire on M6 and M7 (own check)              99.422%                     99.337%
===============================================  ==========================  ==========================

The tree took 561 cells off ``scan_en``, yet the whole layout has 1,863 cells
more. With the tree in place the setup repair of detailed placement kept a
buffering pass that it had taken back before (4,164 buffers in and 1,388 out,
against 110 in). The slacks move by a few picoseconds for reasons outside
the tree. Two runs of the same placement that differed only in which leaf the
moved clock gates' SE pins hung on, nets that are constant in functional
mode, gave setup +22.2 and +16.8 ps and hold +2.3 and +8.1 ps. The change in
slack, cell count and trunk wire is therefore not taken as a gain or a loss of
the tree.

The placed netlist with the tree is equivalent to the RTL with ``scan_en``
held at 0 (``make equiv EQUIV_SCAN=1`` on ``6_detail_place.v``), and all
16,235 SE pins are reached from the port through buffers alone. The sign-off
command was not run on this layout, and the shift mode was not simulated.
