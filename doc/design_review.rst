Galeforce-PCE design review
===========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each row below gives a failing case that was
shown, its severity, the change made to the plan or the reason for none, and the
testbench run (``+test=NAME``) or flow record that covers it. The later rows
cover the cases settled while the units were being specified.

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
     - The 23-cycle limit applies to a field of up to 40 bytes that meets every
       queue empty. Its record's beats arrive back to back at an idle block with
       ``m_axis_tready`` high, its group waits for no other group, and its end
       is extracted in the first cycle its beat reaches the scheduler. Latency
       is counted from the beat that holds its first byte. Later groups of the
       same beat are outside the condition and leave one cycle apart, as the
       specification states.
     - ``+test=latency``, ``+test=manyfields``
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
     - Latency is counted from the first-byte beat for a field that meets every
       queue empty, as for the beat of 16 one-digit fields, and the pipeline
       keeps to 20 cycles plus the beats from the first byte to the end, at
       most 22 for a field of up to 40 bytes.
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
       it. With both resets together this does not hold (last row).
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
     - Open in release 1.0, whose RTL is frozen; to be fixed as an ECO. The
       intended outcome is that of a core reset alone (``DISCARD`` written,
       ``ENABLE`` clear). A host that ``reg_rst_n`` also resets drops the
       request and does not meet it.
     - ``+test=reset_held_enable`` (fails; outside the sign-off runs, run by
       ``make check-held-enable``)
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
     - Settled by the latency condition, as for the beat of 16 one-digit
       fields. A field whose extraction waits is outside the condition, and the
       specification's latency section gives its extra wait. The latency run
       checks every field against that rule. Record 114 of case ``random``
       holds the 40-byte field behind 24 empty fields, measured at 30 cycles,
       because the record's timestamp columns also put its group behind 10
       others. In that run no field under the condition exceeds 22 cycles.
     - ``+test=latency`` (case ``random``, record 114)
