Galeforce-PCE design review
===========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each row below gives a failing case that was
shown, its severity, the change made to the plan or the reason for none, and the
testbench run (``+test=NAME``) or flow record that covers it. The later rows
cover the cases settled while the units were being specified, and the last
sections the functional ECO of release 1.1, the new layout of release 1.2,
the 1.15 GHz speed grade of release 1.3, the spare cells of release 1.4, the
metal-only revision of release 1.4.1, the withdrawn plan of via stacks at
the clock trunk pins and the discard mend of release 1.5.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 10 36 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - With groups that stop at every record end, 8 decimal columns followed by
       4 timestamp columns of 16 bytes need 7 groups per 6 beats (27.4 bytes per
       cycle), and the order D D D T T T only 24.
     - serious
     - A group may span one record end, and each slot carries its record's
       parity. The throughput condition is stated per 32 bytes of input, and
       the clustered order has its own measured figure.
     - ``+test=workload``, ``+test=clustered``
   * - A beat of 16 one-digit decimal fields needs 8 groups, so its last slot
       leaves 7 cycles after its first, past the 23-cycle limit.
     - serious
     - None. One group a cycle takes at most ``LANES`` decimal fields and one
       timestamp field, so the later groups of such a beat leave one cycle
       apart, as the specification states. The 23-cycle limit is met only under
       the latency condition, for a field of up to 40 bytes that meets every
       queue empty, counted from the beat that holds its first byte. Outside it
       the limit is missed (51 cycles for the last of 32 empty timestamp fields
       in one beat), and the miss is listed.
     - ``+test=latency``, ``+test=manyfields``, ``+test=latency_worst``
       (directed bench, outside the sign-off runs, run by ``make
       check-latency-empty-fifos``)
   * - A rate measured at the input reads 32 bytes per cycle for about 900 beats
       while the 128-beat buffer hides a scheduler running at 27.4.
     - minor
     - The rate is measured at the output, between two record ends in steady
       state, in a run that fills the buffer twice at the slower rate.
     - ``+test=workload``
   * - A record end (partial ``tkeep`` with ``tlast``) that waits in the beat
       buffer is lost, since a macro word holds only data, and the next record
       continues the old column count.
     - minor
     - ``tkeep`` is contiguous and partial only on a ``tlast`` beat, and a byte
       count and last flag per beat are kept in flip-flops beside the macros.
     - ``+test=random``, ``+test=manyfields``
   * - A beat that starts inside a quote (``orporated",12.50,7.25``) counts its
       delimiters for the wrong quote state, and every later field of the record
       gets the wrong column.
     - minor
     - The counts are precomputed for both incoming quote states and selected on
       the loop.
     - ``+test=statuses``
   * - A record whose last columns are skipped leaves its last slots in a group
       without ``tlast``.
     - minor
     - ``tlast`` marks the beat whose group takes the record's last field of any
       type, and that beat may hold no slot.
     - ``+test=statuses``

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 10 36 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A core reset 0.5 ns after the core raises its acknowledge leaves a 2.86 ns
       pulse that the ``reg_clk`` synchronizer catches in about 57% of phases.
       Then ``reg_ack`` reports a write the reset has erased, and in the other
       phases the write is repeated.
     - serious
     - The core reset is synchronized into ``reg_clk`` and holds ``reg_ack`` and
       the acknowledge synchronizer clear, so a request still held is served
       exactly once after the reset. The minimum reset length covers both
       domains.
     - ``+test=reset_cross``
   * - After a core reset in mid-traffic every column reads skip, so input
       leaves as empty records without an error until the tables are reloaded,
       and the rest of the cut record is parsed from column 0.
     - serious
     - A core reset clears ``ENABLE``, which holds ``s_axis_tready`` low until
       software sets it after reloading the tables. ``DISCARD`` selects whether
       input up to the first ``tlast`` is dropped.
     - ``+test=reset_core``, ``+test=reset_both``
   * - The record ``5,"abc`` with ``tlast`` leaves the quote state set, so every
       later record becomes one format error at column 0.
     - serious
     - The quote state and column clear after every ``tlast`` beat, and a field
       whose quote is open at ``tlast`` ends there with a format error.
     - ``+test=statuses``
   * - Lone signs and points make beats of many short fields, whose later slots
       leave past the latency limit.
     - serious
     - As for the beat of 16 one-digit fields.
     - ``+test=latency``, ``+test=statuses``
   * - A record of 300 fields wraps the 8-bit column, so field 256 uses column
       0's descriptor and leaves as column 0 with a clean status.
     - minor
     - The column saturates, and fields beyond column 255 give no slot and count
       as format errors.
     - ``+test=statuses``, ``+test=registers``

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 10 36 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - The beat-buffer macros have 521 pins on one 46.8 um edge on M4, and the
       descriptor copies stood just east of them, so the data wires and about
       1,300 hold buffers had no channel.
     - serious
     - Every macro pin edge faces open logic across at least 25 um. The beat
       buffers are mirrored or turned to face the classifier, and the
       descriptor copies stand at least 25 um further east.
     - floorplan check of orientation and channels, congestion map in the first
       placement run record
   * - Result FIFO macros in a row of four turn three pin edges towards a
       neighbour's back.
     - minor
     - The FIFO macros stand in face-to-face pairs across one channel.
     - floorplan check of orientation and channels
   * - A planned-size ceiling of 100,000 cells lets synthesis reach 150,000
       logic cells, three times the estimate.
     - serious
     - None. The ceiling is kept at twice the estimate because synthesis
       settings alone move the count by half. ``LANES`` is chosen at the first
       synthesis to come nearest the planned size, and the README tracks the
       measured count against 50,000.
     - first synthesis run record, with cell counts at ``LANES`` 1 and 2
   * - Records of two timestamps alternating with records of four decimals meet
       a per-record condition but need 4 groups per 3 beats (24 bytes per
       cycle).
     - serious
     - As for the clustered order: a group may span one record end, and the
       condition is stated per 32 bytes.
     - ``+test=workload``, ``+test=clustered``
   * - Counted from the beat that holds a 40-byte field's first byte, the 19
       pipeline cycles become 21, which leaves 2 for retiming, not 4.
     - minor
     - Latency is counted from the first-byte beat, and under the latency
       condition the pipeline keeps to 20 cycles plus the beats from the first
       byte to the end, at most 22 for a field of up to 40 bytes.
     - ``+test=latency``
   * - A derate on a library cell replaces the design-wide one, so the macros
       lose the aging derate (1.10 instead of 1.144 at the slow corner), and
       their typical views understate the slow corner by about 70 ps.
     - minor
     - 1.144 late on the macros at the slow corner, every macro output
       registered at once with about 70 ps of margin, and every figure that
       rests on them marked as an estimate.
     - sign-off ``sdc`` and ``slack`` at the slow corner (flow run record)
   * - Sizing the outline before the scan swap and the taps starts the
       floorplan at 51%, not 48%.
     - minor
     - The outline is sized from the scan-swapped netlist plus taps and macros.
     - floorplan check of utilization

Cases settled during the unit specification
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 10 36 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 12-beat records whose beats 1 to 4 hold four 8-byte decimal fields each
       and whose beats 5 to 12 hold one 32-byte field each need 8 groups for
       the first 4 beats. A view that advances one beat per cycle cannot catch
       up, and the rate falls once the beat buffer is full.
     - serious
     - The scheduler keeps a ring of 8 classified beats and the view base can
       move anywhere in it, up to two beats per cycle.
     - ``+test=catchup``
   * - A skip field or a field beyond column 255 that finishes a second record
       is taken into a group that already holds a record end, so two records
       end in one beat.
     - minor
     - A group ends before any field of any kind that would finish a second
       record.
     - ``+test=statuses``, ``+test=manyfields``
   * - The LEF abstract leaves M7 open over the block, so the chip can route
       through the block's own M7 wiring.
     - serious
     - The hand-off LEF obstructs M7 everywhere except the reserved bands, which
       stay open for the chip's buses.
     - M7 reservation check on the hand-off LEF (flow run record)
   * - A ``CONTROL`` write that was pending when a core reset ended is served
       after the reset and sets ``ENABLE`` before the tables are reloaded.
     - serious
     - A request pending at the end of a core reset is served once, but its
       ``ENABLE`` bit is ignored. Only a request raised after the reset can set
       it. With both resets together release 1.0 misses this (row of both
       resets below).
     - ``+test=reset_cross``, ``+test=reset_core``
   * - After a core reset in mid-traffic the receiver cannot tell that the
       record it was assembling will never end.
     - serious
     - ``m_axis_restart`` is 1 on the first output beat after a core reset, and
       the receiver drops any unfinished record when it sees it.
     - ``+test=reset_core``, ``+test=reset_both``
   * - A write acknowledged at the first or second ``reg_clk`` edge after
       ``core_rst_n`` falls is cleared by the reset that follows, because the
       reset reaches ``reg_clk`` through a synchronizer and cannot hold
       ``reg_ack`` before the third edge. ``reg_rst_n`` has the same two-edge
       window.
     - minor
     - Stated. The interface's section Resets gives, for each reset alone and
       both together, the edges at which ``reg_ack`` may be high, what such an
       acknowledge reports, and what becomes of the access for a host inside
       or outside the reset. The reset runs check that outcome at every
       ``core_clk`` and ``reg_clk`` offset of a write and a read. The
       acknowledge stays synchronous (next three rows).
     - ``+test=reset_cross``, ``+test=reset_reg``, ``+test=reset_both``
   * - Forcing ``reg_ack`` low from the raw resets: a reset that falls in the
       last 2 ns of a ``reg_clk`` cycle with ``reg_ack`` high moves the fall
       into the host's setup window, and the host's uses of ``reg_ack`` can
       resolve differently and hang the handshake.
     - serious
     - Rejected. ``reg_ack`` stays a synchronous output, and the window of
       two edges is stated instead.
     - Interface, section Resets
   * - Forcing ``reg_ack`` low from ``core_rst_n``: the path from the reset
       port to ``reg_ack`` has no clock edge to count the 2.0 ns output budget
       from. With the present maximum delay of one ``core_clk`` period on the
       reset ports and the 2,000 ps output delay, its required time is
       -1,048 ps.
     - serious
     - Rejected, as above.
     - Functional-mode constraints: reset ports and register port
   * - Forcing ``reg_ack`` low through a flip-flop with an asynchronous clear:
       the kit's only such flip-flop has no scan input, so ``reg_ack`` would
       leave the scan chains.
     - minor
     - Rejected, as above.
     - Scan shift simulation
   * - With both resets falling together and a host that holds a ``CONTROL``
       write across them, the register-port reset drops the request level and
       raises it again after the reset, the core takes it as a new request,
       and ``ENABLE`` is set before the tables are reloaded (13 of the 60
       offsets swept: each one at which the write was not acknowledged before
       the third edge).
     - serious
     - Open in release 1.0, whose RTL is frozen, fixed in release 1.1 by an ECO
       (section Release 1.1), and fixed in the RTL of release 1.2. The outcome
       is that of a core reset alone (``DISCARD`` written, ``ENABLE`` clear). A
       host that ``reg_rst_n`` also resets drops the request and does not meet
       it.
     - ``+test=reset_held_enable`` (outside the sign-off runs, run by
       ``make check-held-enable``; fails on 1.0)
   * - Six units load their datapath register groups through enables on the
       free-running clock, so only 59.8% of the flip-flops are behind a clock
       gate, where clock gating is asked throughout.
     - serious
     - Every group of about 8 bits or more that loads under a valid or an
       enable is clocked through ``clock_gate``; 91.2% of the flip-flops are
       gated. Control registers and registers that load every cycle stay on
       the free clock, with the reason in the specification.
     - ``make check-clock-gating``, full bench, equivalence of the netlist with
       the RTL
   * - A field behind more than four field ends of one beat waits in the
       scheduler's extraction, which forms four records a cycle, and can exceed
       23 cycles (27 cycles by the extraction rule for a 40-byte field behind 24
       empty fields, in a probe whose case was not kept).
     - serious
     - None, as for the beat of 16 one-digit fields. A field whose extraction
       waits is outside the latency condition and can miss the limit, which is
       listed, and the specification's latency section gives its extra wait.
       The latency run checks every field against that rule. Record 114 of
       case ``random`` holds the 40-byte field behind 24 empty fields, measured
       at 30 cycles, because the record's timestamp columns also put its group
       behind 10 others. In that run no field under the condition exceeds 22
       cycles.
     - ``+test=latency`` (case ``random``, record 114)

Release 1.1 (functional ECO)
----------------------------

Release 1.1 fixes the listed defect of release 1.0 by a change to the register
side, made as an ECO on the routed database of 1.0. The first row gives the
defect and its fix, and the rows after it the cases worked through the plan of
the ECO before its RTL was written. The patched testbench runs in the reset runs
of the 1.1 design, and their results go into record ``release-1.1``.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - ``reset_held_enable``
     - With both resets falling together and a host outside them that holds a
       ``CONTROL`` write of 0x3 across them, ``ENABLE`` is set after the resets
       (0x3 read where 0x2 is expected), at 13 of 60 offsets of the sweep (run
       ``reset-sweep``). The register-port reset drops the request level, so the
       core sees a low that the host never made and takes the request raised
       again as new.
     - serious
     - The register port keeps a mark that the host has dropped ``reg_req``
       since the core reset, and the core's request capture takes it into
       ``access_stale``, so that ``ENABLE`` is written only when the test of
       release 1.0 and the mark both find the request new. The RTL and testbench
       of 1.0 stay as they are, and the change is applied as patches to copies.
     - ``+test=reset_both`` of the patched testbench, sweep of a held
       ``CONTROL`` write (0x2 expected), run ``reset_both``, record
       ``release-1.1``
   * - F1
     - A mark set by any low sample of ``reg_req`` once the core reset is seen
       calls new a request raised well inside a core reset. A host idle at core
       cycle 3 after the fall that raises a ``CONTROL`` write of 0x3 at core
       cycle 4 reads 0x3 afterwards, where the interface gives 0x2 (and release
       1.0 for ``core_rst_n`` alone). A mark set only after the end of the reset
       is seen drops ``ENABLE`` for a host that raises its request at the first
       ``reg_clk`` edge after both resets rise, because the end is seen two or
       three edges late.
     - serious
     - While the core reset is seen on ``reg_clk``, the mark follows the last
       three samples of ``reg_req``, and after its end any low sample sets it.
       The samples are taken by a flip-flop with no reset, so the register-port
       reset does not hide the host's level. Three flip-flops in all. The
       interface states the edge from which a raised request is new, for each
       reset.
     - Sweeps of a request raised at each ``reg_clk`` edge from the fall to two
       edges past the synchronized end, for ``core_rst_n`` alone and for both
       resets, and the directed cases, in the patched testbench (runs
       ``reset_cross`` and ``reset_both``, record ``release-1.1``)
   * - F2
     - A mark frozen with the held request fields stays 1 through a core reset
       alone, because the request level does not fall. Taken as the test of a
       new request, it lets the core serve the held request after its reset and
       set ``ENABLE`` at all 13 served-once offsets of the ``CONTROL`` sweep of
       ``reset_cross`` (run ``reset-sweep``), 0x3 read where 0x2 is expected.
     - serious
     - The mark is a live level and crosses as a qualified signal. ``ENABLE``
       is written only when the test of release 1.0 and the mark both find the
       request new.
     - ``+test=reset_cross`` of the patched testbench, sweep of a ``CONTROL``
       write with the outcomes of release 1.0 (run ``reset_cross``, record
       ``release-1.1``)
   * - F3
     - A new ``reg_clk`` flip-flop stitched into a chain beside the other
       ``reg_clk`` registers joins one of chains 3 to 6, which hold 1,002
       registers while chains 12 to 15 hold 1,001 (``signoff-3``), so the
       lengths differ by 2 and the chain check fails. Put into one of chains 12
       to 15, it needs a lockup latch.
     - serious
     - Each new ``reg_clk`` flip-flop heads one of chains 12 to 14 with a lockup
       latch of its own. Each added cell is a named exception of the comparison
       with the frozen netlist.
     - Chain check and scan shift simulation on the ECO netlist (record
       ``release-1.1``)
   * - F4
     - Committing the netlist of 1.0 as the base of the ECO breaks the rule that
       the frozen design's RTL and scripts stay such that ``make`` rebuilds its
       database. Synthesizing the patched RTL into ``build/synth`` changes the
       flow's netlist, so every stage of the base runs again.
     - serious
     - The patches are applied to copies, which are synthesized into
       ``build/eco/synth``. Before the ECO stage the base database is checked
       against the checksums of the 1.0 hand-off.
     - Base checksum comparison (``make check-eco-base``) and the frozen check
       of the ECO sign-off
   * - F5
     - The mark captured in a new ``core_clk`` flip-flop, or fed straight to
       ``enable``, gives a ``reg_clk`` to ``core_clk`` path outside the hold
       false path of the shift constraints, which names its end pins. At FF
       such a path once failed hold by 40.3 ps (run ``signoff-3a``), and the
       flow repairs hold in the functional mode only.
     - minor
     - The mark is captured only in the request capture register
       (``access_stale``), whose D pin the existing exception names.
     - Sign-off hold in shift mode at FF (record ``release-1.1``)

Release 1.2 (implementation recovery)
-------------------------------------

Release 1.2 lays out the RTL and testbench of release 1.1 afresh, with the
outline, pins, pin order, M7 bands, power grid and clock-tree scripts of 1.0.
It removes the cells that the flow inserted where their causes can be removed
instead. The rows give the cases found in the layout of release 1.0 that
decided what changes and what stays.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - On a chain stitched in the order of clock arrival, every hop is
       launched no later than it is captured, which is the wrong sign for
       hold in shift. Only the clock path that both ends share is credited,
       so in 1.0 a hop between registers under one final clock buffer needed
       no hold cell, and a hop between sibling leaves needed one in about 6%
       of cases, two levels up in 38% and four levels up in 80%.
     - serious
     - The chains are stitched again after the clock tree, by its topology.
       The registers under each final buffer stay together, the groups are
       walked depth first so that neighbouring groups are siblings, and every
       hop between groups runs from the group clocked later to the one
       clocked earlier. The chain check reads the chains from the layout in
       which they are final.
     - Hold cells on shift hops, counted before and after the change;
       sign-off ``slack``, hold in shift mode
   * - R2
     - Fitting the outline again to 48% of the later, clock-gated netlist
       saves only 3% of the area, and moves the M7 bands, the M9 straps and
       the east pins on which the chip relies.
     - serious
     - None. The outline is kept, and its utilization of 46.47% stays a
       listed miss.
     - Floorplan check (``make check-floorplan``), chip wires in the bands
       (``make check-abstract-drc``), ``make check-abstract-1.0``
   * - R3
     - Of the slew buffers and rebuffers that the flow inserted in 1.0, only
       about 1,030 and 600 serve ``scan_en``. The others follow flip-flop outputs,
       full adders and ``AO32`` gates.
     - serious
     - ``scan_en`` gets a designed buffer tree of about 400 leaves, and the
       slew buffers of functional nets are removed at their sources, by the
       drive strength and fanout of the driving cells.
     - Inserted cells counted by kind, before and after the change
   * - R4
     - Building the clock tree again for lower skew would replace about 1,470
       trunk cells that stand fixed on track crossings, and lower skew does
       not remove the hold cells of the shift hops (R1).
     - serious
     - None. The tree and its scripts are kept, and the trunk item stays
       listed.
     - Trunk check (``make check-clock-layers``)
   * - R5
     - The kit's delay cells (``HB1xp67`` to ``HB4xp67``) match the ``*xp*``
       don't-use pattern, and are about twice as slow at SS as at FF.
       ``scan_en`` is held by case analysis in both modes, so its change from
       shift to capture at the SE and TE pins is never timed, and its input
       budget constrains nothing.
     - minor
     - The delay cells are allowed by name where one replaces a chain of hold
       buffers, and are checked at SS. The shift constraints time the change
       of ``scan_en`` from shift to capture at the shift clock.
     - Sign-off ``slack``, sign-off ``constrained`` endpoints

Run ``release-1.2`` gave the figures that close or keep each row. R1: 39 hold
cells on shift hops, against 6,916 on the baseline of the merged RTL, and
shift hold slack of +28.6 ps at SS and +11.3 ps at FF. R2: the outline is
kept and utilization after the scan swap is 46.48%, listed. R3: 453 cells on
``scan_en``, none of them repair buffers. Of the functional slew buffers only
those behind flip-flops were removed at their source, by sizing the scan
flip-flops; 5,834 remain, against 5,682 on the baseline, behind inverters,
synthesis buffers, full adders and ``AO32`` gates (run record *Recovery trials*).
R4: the trunk figure is 99.50%, listed. R5: the hold repair placed 4,091 delay
cells and 81 buffers, setup at SS is +32.1 ps, and ``scan_en`` reaches every SE
pin with 6.25 ns of setup slack at SS and 80.4 ps of hold slack at FF.

Release 1.3 (1.15 GHz speed grade)
----------------------------------

Release 1.3 closes the block with ``core_clk`` at 870 ps at the same grade, as
a drop-in for 1.2: the outline, pins, pin order, M7 bands and power grid of
1.0, and the function and cycle behaviour of 1.2 at every port. No unit gains
or loses a stage. Ordinary timing at 870 ps gave no case beyond the plan's own
gap, 82 ps less period against +32.1 ps of setup in 1.2, which the trial lists
(run record *trial-1.3*).

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - The decimal sum stages (stage 6 to 7 and stage 7 to 8, +48.7 to +54.0
       ps at 952 ps in 1.0, so about -30 ps at 870 ps) are carry-save trees.
       A change that moves or alters their registers needs a proof against
       1.2, and the bench's workload has a magnitude of 10^32 or more in only
       19 of its 19,820 slots, so an error in the top-digit rows or the upper
       bits of the final add is seen by at most 19 vectors.
     - serious
     - A unit whose registers keep their place and content is proved equal to
       1.2 by the equivalence checker. A unit whose stored values change is
       proved by a bounded sequential check of its outputs at the unit's
       depth on smtbmc with z3; where that proof does not close, it is a
       listed miss, and the unit testbench runs as a required check with
       three seeds and directed fields of 33 to 38 digits that set each
       top-digit bit, with both signs.
     - ``make equiv-timestamp`` (timestamp parser, proved);
       ``make prove-decimal`` (decimal converter, no answer at the output
       cycle, listed); ``make check-decimal-unit``
   * - S2
     - The bench and gate-level runs take the period from the design file, and
       the power check wants the workload's clock within 1% of the
       constraints' period. The held-enable sweep, the four-state reset run
       and its testbench had 952 ps written in, so they would have run at
       5.25 ``core_clk`` cycles per ``reg_clk`` cycle where 1.3 runs at 5.75.
     - serious
     - The period is set once, in the design file. The constraints, the bench
       script, the RTL simulation, the four-state reset run and the register
       port's unit bench read it there, and the flow stages hash the design
       file with the constraints.
     - The bench banner ``core_clk 0.870 ns``; the held-enable sweep and the
       reset X run at 0.870 ns (``make checks``)
   * - S3
     - Utilization is a listed miss at 46.48%. Cell growth that takes it
       between 47% and 49% makes the listed miss pass, and growth beyond 49%
       would hide under the row's name.
     - minor
     - The listed miss covers a figure below 47% only; a figure above 49%
       fails as a new miss, with the row listed or not.
     - Floorplan check, seen failing on an over-full copy of the sized
       layout (``make selftest-floorplan``)
   * - S4
     - Limits are upper bounds, so the lock of 1.2 accepts 870 ps without
       holding the design to it, and a macro figure of 2.2 mW cannot be set
       under a locked 2.0 mW. Locked again, the limits make ``make signoff``
       in a clean checkout of 1.2 fail its lock item wherever the new lock is
       present.
     - minor
     - The limits are locked at 870 ps and 2.2 mW. Release 1.2 keeps its
       figures in its record and under its own name in the record file, and
       a rebuild of its commit passes the lock only where no lock is present.
     - ``signoff lock``; the README's releases text
   * - S5
     - ``m_axis_tready`` reaches the output merger's clock-gate enable, not
       only a register at its pin, with about +26 ps at 870 ps by estimate.
     - minor
     - Listed in the trial by kind. It keeps +35.8 ps in the trial, and no
       change was needed; the port's cycle behaviour is unchanged.
     - Trial endpoint table; sign-off ``slack``

Run ``release-1.3`` gave the figures that close or keep each row. S1: the
timestamp parser is proved equal to 1.2 register by register; the decimal
converter's bounded proof gives no answer at its output cycle and is listed,
and its unit testbench passes with seeds 1 to 3 and the directed top-digit
fields. S2: the bench, the held-enable sweep and the four-state reset run
report ``core_clk 0.870 ns``, and the workload's power of 120.44 mW is taken at
870 ps. S3: utilization after the scan swap is 45.60%, under the 47% that the
listed miss covers, and an over-full copy (49.50%) fails with the row listed. S4: ``signoff
lock`` passes with the limits at 870 ps and 2.2 mW, and 1.2's figures stand
under their own name in the record file. S5: ``m_axis_tready`` to the merger's
clock-gate enable keeps +35.8 ps in the trial, and setup at SS is +25.3 ps on
the release.

Release 1.4 (spare cells for metal-only changes)
------------------------------------------------

Release 1.4 adds spare-cell groups to release 1.3 as a drop-in for it: the
outline, pins, pin order, M7 bands and power grid of 1.0, the function and
cycle behaviour of 1.3 at every port, and ``core_clk`` at 870 ps under the
same limits. The budgets of placed instances, area and power were found to
hold with about 50 groups.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - The stitch and order scripts take every scan flip-flop, so a spare
       flip-flop with SE tied low would load its tied D in shift and break its
       chain at the first spare; skipping the spares by name instead leaves
       scan flip-flops on no chain, which the floorplan and scan check and the
       chain check refuse.
     - serious
     - The spare flip-flops are in the chains with SE on the scan-enable tree
       and only D tied low, counted in the balance; the ``reg_clk`` spares in
       the ``reg_clk`` section of their chain.
     - Shift simulation of all 16 chains (``make check-scan``); floorplan and
       scan check; spare check; hold cells on shift hops
   * - P2
     - A square grid of 40 um leaves each cell's centre 28.3 um from its
       groups, and a point moved off a macro along its column only leaves
       more, so the 25 um reach is missed over hundreds of square microns.
     - serious
     - A grid pitch of about 35 um at most, blocked points moved to the
       nearest free place in any direction, and a script that measures the
       farthest row site from any group. The layout showed that 8 by 5
       (24.22 um at a centre) and 9 by 5 (23.0 um) leave too little for the
       moved points (25.07 and 25.11 um), so the grid is 9 by 6 (20.8 um).
     - Spare check on the placed and final layouts, seen failing with a
       group removed (``make selftest-spares``)
   * - P3
     - A change of 1.1's size cannot be made in metal with spares outside
       the chains: 1.1 added three ``reg_clk`` flip-flops, each with a lockup
       latch at a chain head, the groups hold no latch, three spares spliced
       into the one ``reg_clk`` section would unbalance the chains, and each
       used spare would need its SE moved to a scan-enable leaf.
     - serious
     - Spares stitched from the start (as P1), so that taking one into use
       changes only its D and output wiring; the ``reg_clk`` spares ahead of
       their chain's lockup latch.
     - Spare check (clock root, scan enable, chain and section of each spare
       flip-flop); integration notes, section Metal-only changes
   * - P4
     - Groups meant to stand beside the scheduler and the output merger cannot
       be found by a query before global placement, since those units' cells
       have no place until then.
     - minor
     - The regional groups stand at coordinates read from the 1.3 placement
       by unit, stated in the specification's section Spare cells.
     - Specification, section Spare cells; unit picture with the groups
       marked (run record *release-1.4*)

Run ``release-1.4`` gave the figures that close each row. P1: the shift
simulation passes all 16 chains of 1,010 to 1,011 flip-flops with the 132
spares in them, the floorplan and scan check finds every scan flip-flop on
exactly one chain, and the shift hops need 57 hold cells (51 in 1.3). P2: the
farthest row site is 23.15 um from a group on the final layout, and the
self-test with a group removed fails. P3: the spare check finds the four
``reg_clk`` spares ahead of their chain's lockup latch and every spare's SE on
the scan-enable tree. P4: the specification gives the ten regional groups'
places with the 1.3 ranges of their units, and the release record shows the
placement by unit with the groups marked.

Release 1.4.1 (metal-only revision change)
------------------------------------------

Release 1.4.1 adds the read-only register ``REVISION`` at local address 0x006
to release 1.4 as a change in metal alone, on the spare cells that 1.4 placed.
Timing and the crossings were found to hold: the new logic feeds
``u_control.read_data``, a ``core_clk`` register one cycle after
``access_addr``, and no gate lands on the crossing into ``reg_clk``. The first
plan gave ``VERSION`` a revision field; the review led to the register of its
own.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - With the RTL patched alone, the register run still fails on the
       vectors in ``tests/cases/registers/``, which read the old values, since
       the copies held only the RTL and the bench and the bench opens the
       vectors by a fixed path. The model and the register port's unit bench
       hold the old map too.
     - serious
     - Every file that the change touches is a patch in ``eco/``: RTL,
       testbench, vectors, model and unit bench. Make applies them to copies,
       the patched generator must give the patched vectors, and the patched
       bench and ``eco/design.json`` read the copied vectors.
     - The ECO level's bench and gate-level runs; ``make eco-source-checks``
       (model test, vectors, unit bench on the copies), seen failing with
       ``REVISION`` at 2
   * - M2
     - A used spare's open output on M1 needs a new V1 via for its load, and
       the frozen comparison counts that via on M1 and V1 whatever its net,
       so freezing the lower layers with no exception fails every metal-only
       change, while freezing M2 to M7 alone would leave the signal routing
       free.
     - serious
     - The frozen comparison names every routing and via layer, and its
       exceptions are exactly the nets that the change routes; the cells' own
       M1 stays under ``base_layers``.
     - The ECO level's ``frozen`` check under the release bars; ``make
       check-eco-except``, seen failing with one net left out
   * - M3
     - Finding the changed registers by comparing next states over random
       states misses the one changed address in about 95% of runs, writes an
       empty edit and passes.
     - serious
     - The changed registers are found by the equivalence checker on the 1.4
       and the patched synthesized netlists, registers paired by name; the
       stage stops when the patch changes the RTL and no register changed, and
       the edit list must rewire the data inputs of exactly those registers.
     - ``make eco-registers`` naming ``u_control.read_data[0]``; its
       self-test with a comment-only patch; ``scripts/edit_registers.py``,
       seen failing against another register
   * - M4
     - The rebuilt base's GDS carries new dates in its headers, so its raw
       checksum never equals the hand-off's, the base check fails and the
       change never starts.
     - serious
     - The base is compared by the netlist, LEF, pin order, Liberty and SPEF
       checksums of the 1.4 record, and the GDS by its checksum with the dates
       zeroed, which the 1.4 record now lists.
     - ``make check-eco-base`` ahead of the stage, seen failing with the
       netlist changed by one byte
   * - M5
     - Changing ``VERSION`` to carry the revision breaks software that derives
       the lane count from it, or that compares the whole word.
     - serious
     - ``VERSION`` keeps its value and meaning; ``REVISION`` at 0x006 reads the
       metal revision, and 1.0 to 1.4 read 0 there as at every unmapped
       address. The bench's unmapped list drops 0x006.
     - The ECO level's register run reading ``REVISION`` and ``VERSION``
   * - M6
     - ``runs/signoff.csv`` holds the 1.1 ECO level's figures under the name
       that the new level takes, so its release run's record check compares
       with another design.
     - minor
     - The 1.1 rows move under ``galeforce_pce_eco_1_1`` before the new level
       records.
     - The release run's ``record`` check on the ECO level

Run ``release-1.4.1`` gave the figures that close each row. M1: the ECO
level's bench passes every run on the patched bench and vectors, its register
run reading ``REVISION`` as 1, and ``make eco-source-checks`` passes the
patched model test, vectors and unit bench; with ``REVISION`` at 2 the unit
bench, the register run and the model test fail. M2: the ``frozen`` check
passes on all 19 layers with exactly the 11 edited nets excepted and none
unused, and 0 cells added, removed, resized or moved. M3: the equivalence
checker names ``u_control.read_data[0]`` alone, and a comment-only patch
stops the stage. M4: the rebuilt 1.4 views equal the 1.4 hand-off in 8 of 8
files, the GDS with its dates zeroed. M5: ``VERSION`` reads 0x0001_0002 and
``REVISION`` 1 in the register run. M6: the 1.1 rows stand under
``galeforce_pce_eco_1_1``, the new level recorded its own, and the release
run's record check on it passed 19 of 19.

Trunk via-stack plan (withdrawn)
--------------------------------

A release after 1.4.1 was planned to draw one straight V1 to V5 via stack at every clock
trunk pin before routing, so that the router would leave no jog on M2 to M5.
The review of the plan found that such a stack cannot be drawn legally in the
kit, and the plan was withdrawn. The trunk row stays listed in
``signoff/pending``, and the trunk account (run ``trunk-account``) splits its
74.6 um exactly by cause.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - T1
     - A BUFx4 input pin is an 18 nm bar on M1, and a stack on it stands at
       the bar's centre in x, where the M3 and M5 tracks never meet (3 nm
       apart at best). In y the best point (27.081 um) still leaves two of M2, M4
       and M6 off track, M4 by 3 nm and M6 by 7 nm. The kit's technology LEF
       allows preferred-direction shapes on M2 to M7 on track only
       (RIGHTWAYONGRIDONLY) and rectangles only (RECTONLY), and a bare via
       landing is below the minimum area (0.0011 against 0.002 um2 on M4).
       Every stack would break the rules at three levels or more, about 4,100
       shapes in all.
     - serious
     - None. An off-track level is legal only as a wrong-way pad of minimum
       area (37 nm on M2, 84 nm on M4), which is clock metal on M2 to M5 just
       as the jog it replaces. The plan was withdrawn.
     - The trunk account's forced minimum for every pin, from the tracks and
       the pin shapes
   * - T2
     - The CLK pin of a clock gate (ICGx1, ICGx4) has an M2 bar of its own at
       y = 0.153 um in the cell, with its M1 pieces under it, and the stack's
       M2 level must be that bar. The bar lies at an odd nanometre in die
       coordinates while every M6 track lies at an even one, and no M6 level
       can be on track. A stack straight to M7 cannot stand under the
       reserved M7 bands, where about a third of the gates lie.
     - serious
     - None, since the plan was withdrawn.
     - The trunk account, which lists the clock-gate pins with their least
       jog
   * - T3
     - A trunk pin under an M6 power strap (0.288 um wide, with 0.072 um
       wide-metal spacing) has no legal M6 level within 0.464 um, which is
       more than one row (0.27 um). A BUFx4 input under such a strap can only
       leave on M5, with at least 0.171 um of wire.
     - serious
     - None as a stack.
     - The trunk account, which gives each segment's distance to the nearest
       trunk pin and to the straps
   * - T4
     - The planned trial would have judged the stacks by the trunk check, the
       clock slew and the global-route overflow, and none of these sees a
       landing that breaks a rule. The first DRC would have come in the
       release run.
     - minor
     - A change to the trunk wiring is judged in a trial by a detailed route
       of the trunk nets, which must leave no router marker, before the rest
       of the design is globally routed.
     - No run, since the plan was withdrawn
   * - T5
     - 1,363 stacks of about 34 nm in a trial on the earlier RTL (run
       ``route-trunk``) give 46.3 um, but release 1.4 measured 74.6 um off M6
       and M7. About 28 um (0.21% of 13.4 mm of trunk) is explained by no pin
       jog, so the row's cause is incomplete.
     - minor
     - The trunk account splits the 74.6 um into the forced minimum, the pin
       jogs above it and the rest by cause, and the pending row states the
       split.
     - Run ``trunk-account``

Run ``trunk-account`` gave the figures that close each row but T4. T1: the
least wire on the grids of every trunk pin, at least 10 nm at every pin but
the two ports and 29.152 um over all 1,963, none of it needing an off-track
pad. T2: the 204 clock-gate clock inputs need 4.007 um in all (10 to 34 nm a
pin), and another 4.911 um where other nets' wiring holds the nearer tracks.
T3: 44 pins need 4.987 um more to clear the M5 and M6 straps, such as a buffer
input between the VDD and VSS M5 straps that leaves on 231 nm of M4. T5: of
the 74.563 um, 29.076 um is the forced minimum, 17.584 um pin jogs above it,
4.692 um escapes around straps, 13.719 um tracks held by other wiring,
7.695 um detours, 0.920 um bridges and 0.877 um pin-to-pin wiring.

Release 1.5 (discard after a cut record)
----------------------------------------

In releases 1.0 to 1.4.1 a discard that followed ``ENABLE`` = 0 in mid-record
dropped the upstream's tail up to its ``tlast`` beat, and the record held cut
in the block went on with the next record: the cut field ``00000000001999``
and the next record's first field ``41`` left as one value, 199941, with
status 0. Release 1.5 mends ``stream_ingress`` and ``byte_classifier`` and is
laid out anew. The rows give the cases worked through the mend.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - Passing the dropped ``tlast`` beat on with no bytes ends the cut record
       and puts the next records at column 0, but the cut field then leaves
       as the value 1999 with status 0, a truncated field read as valid.
     - serious
     - The classifier treats a ``tlast`` beat of no bytes as a record end
       inside quotes, so the lane gives the field a format error. Such a beat
       cannot come from the port, where ``s_axis_tkeep`` = 0 breaks the
       protocol.
     - ``+test=discard_cut`` of the directed bench (``make
       check-discard-cut``, ``LANES`` = 2 and 1): cut inside a field, inside
       quotes, inside a timestamp field, after a delimiter
   * - D2
     - A cut that falls right after a delimiter leaves an empty field open,
       which an empty null token would report as null.
     - serious
     - The open-quote rule comes before the null check in both lanes, so the
       empty field gives a format error, and the interface says that the last
       field of the cut record is the one open at the cut.
     - ``+test=discard_cut`` (cut after a delimiter)
   * - D3
     - A discard that starts with no record open, because ``ENABLE`` fell at
       a record end, must drop the next record whole and add nothing.
     - serious
     - The ingress keeps whether the last beat that entered the block had
       ``tlast``, and passes the ``tlast`` beat on only while a record is
       open.
     - ``+test=discard_cut`` (cut at a record end, with the output running
       and held)
   * - D4
     - The discard window closes in the cycle that its ``tlast`` beat reaches
       the port register, but that beat can wait there while the skid is full
       and the buffer holds back, and a choice read from the window alone
       would then let it leave with its bytes.
     - serious
     - The choice is made in that first cycle and held with the beat until it
       leaves.
     - front-end unit bench, whose sink holds back at random; not shown to
       stall on that beat
   * - D5
     - The last beat of the cut record can still sit in the port or the skid
       when the write that raises ``ENABLE`` with ``DISCARD`` arrives.
     - minor
     - The open-record mark follows each beat as it enters the block, and the
       port takes a new beat only after the old one has left, so the mark is
       up to date when the first discarded beat is judged.
     - Not shown by a run: in ``+test=discard_cut`` ``ENABLE`` falls at
       least 15 cycles after the cut beat is taken, when it has left the port
   * - D6
     - The mend as a metal-only revision of 1.4 needs two new flip-flops and
       changes the next state of the ingress, beat-buffer and classifier
       registers that take the beat's valid and count, not the data inputs of
       a few registers alone, as the project's metal revisions require.
     - minor
     - Release 1.5 is a new layout of the mended RTL, on the outline, pins,
       bands and grid of 1.0, so its LEF and pin order stay those of 1.0.
     - Run ``release-1.5``
   * - D7
     - ``VERSION`` keeps its value and ``REVISION`` reads 0 at new base
       layers, so software cannot tell 1.5 from 1.4.
     - minor
     - None; adding a register is a new feature. The interface and the
       README state it.
     - None

Release 1.6 (register fields at a register-port reset)
------------------------------------------------------

In releases 1.0 to 1.5 the register port loads the held address, write flag
and write data at every ``reg_clk`` edge at which the request level is low,
and the level rises one edge after the edge that samples the request. A host
that ``reg_rst_n`` holds drops ``reg_req`` just after edge 1 and may drive its
reset values there, so the fields were taken at edge 2 from those values: a
``CHARACTERS`` write of 0x384D became a read of address 0, and with
``reg_we`` high the core would have written another address. Release 1.6
mends ``register_port`` and is laid out anew. The rows give the cases worked
through the mend.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - A write raised in the ``reg_clk`` cycle before edge 1 of
       ``reg_rst_n``, by a host that the reset holds and that changes
       ``reg_we``, ``reg_addr`` and ``reg_wdata`` just after edge 1, is
       replaced by the access that they then give.
     - serious
     - The fields load only at an edge that samples ``reg_req`` high, or at
       an edge whose previous edge sampled no request, and never while the
       level is high.
     - ``+test=reset_edge_write`` of the directed bench (``make
       check-reset-edge-write``, ``LANES`` = 2 and 1)
   * - E2
     - Loading the fields only while no request has been sampled leaves a
       request raised while ``reg_ack`` is still high without its fields: it
       waits with the request sampled and the level low, and the core serves
       the previous access again.
     - serious
     - The fields also load at every edge that samples ``reg_req`` high while
       the level is low, so a waiting request keeps loading its own fields
       until its level rises.
     - ``+test=reset_edge_write``, requests raised one and two cycles after
       the drop; with the fields loaded only before the request is seen, the
       four raised after one cycle fail. The sign-off bench raises no request
       while ``reg_ack`` is high and passes that variant.
   * - E3
     - The interface said that a request high at edge 1 of ``reg_rst_n`` has
       reached the core, but a request still waiting for ``reg_ack`` to fall
       at the fall of the reset never raises its level before the reset
       clears it, so a host in the reset loses it. This holds for every
       release.
     - minor
     - The interface states the exception.
     - ``+test=reset_edge_write``, 18 cases of a waiting write met by the
       reset
   * - E4
     - A request sampled at one edge only, just as the level of the previous
       request falls, has no fields loaded, and would be served with the
       previous access's fields if its level rose at the next edge.
     - minor
     - None. The level can rise there only with the acknowledge level low.
       After an acknowledged request the core holds that level high until it
       has seen the previous level fall, and a host drops a request that is
       not acknowledged only in a reset, in which it raises none. The core
       reset clears the acknowledge synchronizer, so the case remains open
       for a host that raises a request while ``reg_ack`` is high, during a
       core reset, and is itself reset at the next edge.
     - Reasoning only; no run reaches the case
   * - E5
     - The mend as a metal-only revision of 1.5 changes the next state of the
       45 held-field registers through their load enable, not the data inputs
       of a few registers, as the project's metal revisions require.
     - minor
     - Release 1.6 is a new layout of the mended RTL on the outline, pins,
       bands and grid of 1.0, so its LEF and pin order stay those of 1.0.
     - Run ``release-1.6``
   * - E6
     - ``VERSION`` keeps its value and ``REVISION`` reads 0 at new base
       layers, so software cannot tell 1.6 from 1.5 or 1.4.
     - minor
     - None; adding a register is a new feature. The interface and the
       README state it.
     - None
