Galeforce-PCE specification
===========================

Galeforce-PCE is the string-to-decimal and timestamp cast engine of the
projection stage in the query accelerator. The chip carries one copy per scan
pipeline. A copy takes delimited text records on a 256-bit AXI4-Stream at 32
bytes per cycle, finds the fields, converts decimal fields into 128-bit signed
coefficients at the column's scale and timestamp fields into signed 64-bit epoch
microseconds, and returns up to three results per cycle. It is a flat block on
ASAP7 at 1.15 GHz from release 1.3 (1.05 GHz in releases 1.0 to 1.2),
qualified for seven years of service at high junction temperature, with about
50,000 instances and 14 SRAM macros.

The behaviour at the ports, the register map and the outcome of every collision
are given in *Galeforce-PCE interface*. This document gives the design behind
them: the pipeline and its latency, the memories, the clocks and resets, the
floorplan and the throughput.

The text holds for releases 1.0 to 1.6. Release 1.1 is the layout of 1.0
with one change to the register side, made as an ECO: a mark that the host has
dropped its request since the core reset, taken into the core's test of a new
request (see `Stale requests`_). Release 1.2 is a new layout of the RTL of 1.1,
so every rule given for 1.1 holds for it, and `Floorplan`_ gives what its
layout keeps of 1.0. Release 1.3 runs ``core_clk`` at 870 ps with the
behaviour of 1.2 at every port and the same stages in every unit; `Timing`_
gives what changed inside the units for it. Release 1.4 adds spare cells for
metal-only changes (see `Spare cells`_) and keeps the behaviour of 1.3 at
every port. Release 1.4.1 is the first metal revision of 1.4 and adds the
read-only register ``REVISION`` (see `Metal revisions`_). Release 1.5 is a new
layout of the RTL of 1.4 in which a discard ends a record that ``ENABLE`` = 0
cut (``stream_ingress`` and ``byte_classifier``, see `Pipeline`_ and `Field
scheduling`_). Release 1.6 is a new layout of the RTL of 1.5 in which the
register port takes a request's address, write flag and write data at the edge
that samples the request (``register_port``, see `Crossings`_). Where a
rule holds for some releases only the text names them.
Netlist and layout figures are those of release 1.0 unless `Timing`_ names
release 1.3 or `Spare cells`_ release 1.4.

Design parameter
----------------

``LANES`` sets the number of decimal lanes, 1 or 2, and is 2. The field rate is
``LANES`` decimal fields and one timestamp field per cycle, and the macro
counts of the descriptor copies (``LANES`` + 1) and result FIFOs
(3 x ``LANES`` + 2) follow from it. Every figure below is for ``LANES`` = 2.

Pipeline
--------

The stream enters at one beat per cycle and leaves as one output beat per
dispatch group. A group is the set of fields dispatched in one cycle, and every
lane has the same depth, so a group's results are written to the result FIFO
together and leave together as one beat.

.. list-table::
   :header-rows: 1
   :widths: 22 48 10 10

   * - Unit (instance)
     - Function
     - Cycles
     - Valid at
   * - ``stream_ingress`` (``u_ingress``)
     - registered input slice with a two-entry skid buffer, discard window
       (from release 1.5 a discard that starts in an open record passes its
       ``tlast`` beat with no bytes)
     - 1
     - 1
   * - ``beat_buffer`` (``u_beat_buffer``)
     - 128-beat elastic buffer in two macros, bypassed when empty
     - 1
     - 2
   * - ``byte_classifier`` (``u_classifier``)
     - byte classes, quote state, field ends, column numbers
     - 2
     - 4
   * - ``field_scheduler`` (``u_scheduler``)
     - field records (1 cycle), group and view selection (1 cycle)
     - 2
     - 6
   * - ``field_aligner`` (``u_aligner_0``, ``u_aligner_1``, ``u_aligner_ts``)
     - rotates the 64-byte view and left-justifies 40 bytes
     - 2
     - 8
   * - ``decimal_converter`` (``u_decimal_0``, ``u_decimal_1``)
     - quotes, null token, sign and point, scale shift, rounding, precision,
       38 digits to 128 bits
     - 9
     - 17
   * - ``timestamp_parser`` (``u_timestamp``)
     - format mask, field values, range checks, days from the civil date,
       epoch microseconds, padded to the decimal depth
     - 9
     - 17
   * - ``result_fifo`` (``u_result_fifo``)
     - 128 groups over the lanes' 1R1W macros, bypassed when empty
     - 1
     - 18
   * - ``output_merger`` (``u_merger``)
     - three-slot beat, registered output with a two-entry skid buffer
     - 2
     - 20

The register side is ``register_port`` (``u_register_port``) on ``reg_clk``,
and ``control_registers`` (``u_control``) and ``table_loader``
(``u_table_loader``) on ``core_clk``.

Latency
~~~~~~~

Latency is counted from the cycle in which the beat that holds a field's first
byte is accepted (cycle 0) to the cycle in which the output beat that carries
its slot is accepted. The requirement is at most 23 cycles with the FIFOs
empty, and it is met only under the latency condition: a field of up to 40
bytes (the view's length) that meets every queue empty, which means that its
record's beats arrive back to back at an idle block with ``m_axis_tready`` high,
its group waits for no other group, and its end is extracted in the first cycle
its beat reaches the scheduler, so that it is dispatched in the first cycle its
bytes are in the view. Under this condition the latency is 20 cycles plus the
number of beats from the field's first byte to its end. A field of up to 40
bytes ends at most two beats after its first byte, so it leaves by cycle 22.
Outside it a field of up to 40 bytes can take up to 268 cycles, and a longer
one grows with its length, as given below.

The column "Valid at" above gives the cycle in which each unit's output is valid
for a field that lies within one beat, and the table below gives every step.

.. list-table:: Field that ends in its first beat
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 0
     - the beat is accepted at the port
   * - 1
     - ingress port register valid
   * - 2
     - beat buffer front entry valid, loaded through the bypass
   * - 3
     - classifier mark stage valid
   * - 4
     - classifier output valid, and the scheduler takes the beat into its ring
       and forms the records of its first four field ends
   * - 5
     - the group is chosen at the queue head and dispatched
   * - 6
     - dispatch registers and view valid
   * - 7, 8
     - aligner stages
   * - 9 to 17
     - lane stages 1 to 9, and the last one writes the result FIFO
   * - 18
     - result FIFO head valid, loaded through the bypass
   * - 19
     - merger skid entry valid
   * - 20
     - ``m_axis_tvalid`` high, and the beat is accepted

A field's record is formed when the scheduler extracts the beat that holds the
field's end, which is its delimiter or, for the last field of a record, the
``tlast`` beat. The scheduler extracts one beat per cycle and forms at most four
records per cycle. A beat with n ends, the record end of a ``tlast`` beat
included, therefore takes max(1, ceil(n / 4)) extract cycles, and the record of
its end of rank r (from 0) is formed floor(r / 4) cycles after the beat's first
extract cycle. With beat j of a record accepted in cycle a(j), its first extract
cycle is

* E(0) = a(0) + 4,
* E(j) = max(a(j) + 4, E(j - 1) + max(1, ceil(n(j - 1) / 4))).

A group is dispatched in the cycle after its records are formed, or in the cycle
after the group ahead of it if that is later, and every group leaves as one
output beat 15 cycles after its dispatch. A field whose end is the end of rank r
in beat j is therefore accepted at the output in cycle
max(E(j) + floor(r / 4) + 16, P + 1), where P is the cycle in which the previous
output beat of its record is accepted (none for the first beat), counted in the
same cycles as a(j). Its latency is that cycle minus the accept cycle of the beat
that holds its first byte. A field of up to 40 bytes meets the condition above
when E(j) + floor(r / 4) = a(j) + 4, an extract wait of 0, and P + 1 is not the
larger term. A table read or commit holds dispatch for one cycle, which delays
a group due in that cycle, and the groups behind it, by a cycle.

The worst case under the condition is a field that ends two beats after its
first byte. The latency run measures 22 cycles on one such field, a 40-byte
decimal field at bytes 24 to 63 of record 115, column 4, behind four field ends
in its first beat, whose delimiter is the first byte of the third beat. The
steps are these.

.. list-table:: Worst case under the condition
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 0, 1, 2
     - the three beats are accepted
   * - 4
     - first beat extracted, records of columns 0 to 3
   * - 5
     - second beat extracted, which holds no end
   * - 6
     - third beat extracted, records of columns 4 and 5
   * - 7
     - group of columns 4 and 5 dispatched
   * - 8 to 19
     - dispatch registers, aligner and decimal lane, as above plus 2
   * - 20, 21
     - result FIFO head, merger skid entry
   * - 22
     - output beat accepted

A field outside the condition leaves in the cycle that the account above gives,
even with every FIFO empty, and its extra wait falls into these cases.

* The fields of one beat can need more than one group, because a group takes at
  most ``LANES`` decimal fields and one timestamp field. The group of index k
  (from 0) leaves k cycles after the first one, so the last of 16 one-digit
  decimal fields in one beat (8 groups) leaves at cycle 27. The worst case is a
  beat of empty timestamp fields, one group each. The last of the 32 fields of
  such a beat leaves at cycle 51, and each further beat of 32 such fields in
  the record adds 31 cycles. Column 255, the last with a slot, starts in the
  eighth beat at the earliest and its group follows at most 255 others, so by
  the account a field of up to 40 bytes leaves at most 268 cycles after the
  beat of its first byte (275 after the record's first beat).
* A field behind more than four field ends of a beat, or behind a beat of its
  record that took more than one extract cycle, waits in extraction. The
  latency run measures 23 cycles on two fields at column 5 that end two beats
  after their first byte, one of 42 bytes at bytes 29 to 70 of record 14 and
  one of 40 bytes at bytes 24 to 63 of record 113. The first beat of each record
  holds five field ends ahead of the field, so it takes two extract cycles and
  every later beat is extracted one cycle late, as the account gives.
* Record 114 holds 24 empty fields in bytes 0 to 23 of its first beat and a
  40-byte decimal field at bytes 24 to 63 (column 24), whose delimiter is the
  first byte of the third beat. The first beat takes six extract cycles, so the
  field's record is formed in cycle 11, 5 cycles late, and extraction alone
  would give 27 cycles. Columns 0 to 23 of case ``random`` include 11 timestamp
  columns, so the record needs 11 groups and the field's group is the last of
  them. It leaves at cycle 30, as the account gives, and the latency run
  (``test=latency``, case ``random``) measures 30 cycles.
* A field longer than 40 bytes does not fit the view and is reported as a
  format error. It is dispatched only when its end is extracted, so its latency
  grows by one cycle for every beat it spans, and one that ends four or more
  beats after its first byte leaves after cycle 23. The latency run measures
  22 cycles on twelve fields of 41 to 44 bytes that end two beats after their
  first byte.

The latency run sends every record of case ``random`` alone into an idle block,
with the next record held back until the last output beat has left. It checks
every field against the account above and fails on any difference. It reports
the largest latency of the fields under the condition as
``FIGURE latency_cycles`` and fails if that is over 23 cycles. Fields outside
the condition are not counted in the figure, and their number and largest
latency are given on a line of their own (``latency outside the condition``).
The run also fails unless it finds a field under the condition at 22 cycles
that ends two beats after its first byte, two fields at 23 cycles that end two
beats after their first byte behind one extract cycle, and a field that ends two
beats after its first byte behind at least five extract cycles.

The run ``test=latency_worst`` (``make check-latency-empty-fifos``, outside
the sign-off runs) sends into an idle block one record of a beat of 32 empty
timestamp fields, records of 2, 4 and 8 such beats, and one beat of 32 empty
fields in alternating decimal and timestamp columns. It times every slot,
checks it against the account, reports the largest latency of each record and
of the run as ``FIGURE latency_empty_fifos_cycles``, and fails while that is
over 23 cycles.

The workload run reports as ``FIGURE latency_cycles`` the largest latency on
its first output beat, which carries the first group of the first record and so
meets an idle block. It is a sample under the condition, not a worst case, and
the run fails if it is over 23 cycles.

.. list-table:: Latency measured by the testbench
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Fields
     - Latency (cycles)
   * - ``test=latency``, case ``random``, under the condition
     - 654 of 850
     - 20 to 22, figure 22
   * - ``test=latency``, case ``random``, outside the condition
     - 196 of 850: 48 with an extract wait, 36 longer than 40 bytes, the rest
       behind other groups
     - at most 30, on record 114
   * - ``test=workload``, case ``workload``
     - first output beat
     - figure 20
   * - ``test=latency_worst``, beats of 32 empty timestamp fields
     - 32, 64, 128 and 256 in records of 1, 2, 4 and 8 beats
     - first slot 20, largest 51, 82, 144 and 268, figure 268
   * - ``test=latency_worst``, alternating decimal and timestamp columns
     - 32 in one beat
     - first slot 20, largest 35

Field scheduling
~~~~~~~~~~~~~~~~

The classifier delivers each beat with a mask of field-ending delimiters, the
column of the field that holds byte 0 and ``cls_quote_open``, set on a ``tlast``
beat that ends inside quotes or, from release 1.5, holds no bytes. The quote state is the one loop
that spans a whole beat. Its prefix parity per byte and the delimiter counts of
the beat and of every prefix are computed a stage ahead for both values of the
incoming quote state, so the loop itself is a 2:1 select, an XOR and a 9-bit
add.

The scheduler keeps a ring of 8 classified beats, refilled at one beat per
cycle. It forms up to 4 field records per cycle (start, length saturated at 41,
column, type, record end, open quote, beyond column 255) into a record queue.
The type is read from a 256-entry table of 2-bit types in flip-flops when the
record is formed. Each cycle one group is formed from the head of the queue,
under these rules.

* Fields are taken in order, at most 4 of them, at most ``LANES`` decimal and
  one timestamp.
* The group ends before any field, skip and beyond-255 fields included, that
  would finish a second record.
* The view is 64 bytes of the ring at a 16-byte aligned base, the start of the
  group's first field that needs the view, rounded down. A field of up to 40
  bytes waits for the next group unless it lies wholly in the view. Skip fields,
  fields beyond column 255 and fields longer than 40 bytes need no view.
* The view base can move anywhere in the ring, so the view can advance by two
  beats in one cycle and catch up after a beat of many short fields.

A credit count starts at 128, the depth of the result FIFO. Every dispatched
group takes one credit, whether or not it holds a slot, and a credit returns
when a group leaves the result FIFO. With no credit left nothing is dispatched.
A table read or commit holds dispatch for one cycle to use the macro ports. The
lane column addresses the descriptor copies and the mask macro in the dispatch
cycle, and the macro data reaches each lane one cycle before the aligned field,
where the lane's first stage registers it.

Throughput
----------

The input carries 32 bytes per cycle sustained when fields average 16 bytes or
more and, over each record, the stream holds at most ``LANES`` decimal fields
and one timestamp field per 32 bytes, with the types interleaved in column
order (for example two decimal columns, then one timestamp column, repeated).
Then each beat needs at most one group on average, one group is dispatched per
cycle, and the beat buffer only absorbs short bursts.

Because groups take fields in order and end at the second record end, a long
run of one type needs more groups than beats. The clustered order, in which
each record holds all its decimal columns ahead of its timestamp columns with
the same field population, falls below 32 bytes per cycle. Its figure is
measured by the workload run, see the run records.

The rate is measured at the output in steady state. The testbench counts the
input bytes of the records completed between two record ends at the output and
divides them by the cycles between those two ``tlast`` beats, in a run long
enough to fill the 128-beat buffer twice at the slower rate, and reports
``FIGURE bytes_per_cycle``. A rate taken at the input would read 32 until the
buffer is full.

A record of 12 beats whose beats 1 to 4 hold four 8-byte decimal fields each
and whose beats 5 to 12 hold one 32-byte decimal field each (delimiters
included) needs 8 groups for its first 4 beats and 4 groups for the other 8.
It runs at 32 bytes per cycle only because the view catches up by two beats in
one cycle, and the testbench runs it well past the buffer's capacity.

Timing
------

``core_clk`` is set once, in the design file, at 870 ps from release 1.3.
Setup is timed at SS (0.63 V, 100 C) with 5% OCV and the 4% aging derate,
with 29 ps of setup and 8 ps of hold uncertainty, and hold at SS and FF. The
port budgets stay in absolute time when the period changes, because the
neighbours' launch and capture delays do not shrink with it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Interface
     - Budget outside the block
     - Left inside at 870 ps
   * - input stream (``s_axis_*``)
     - 380 ps
     - 490 ps
   * - output stream (``m_axis_*``)
     - 430 ps
     - 440 ps
   * - register port (``reg_*``, on ``reg_clk``)
     - 2.0 ns
     - 3.0 ns
   * - crossings and asynchronous reset inputs
     - bounded at one ``core_clk`` period, 870 ps
     -

At 870 ps the RTL of 1.2 leaves the lanes' arithmetic and the first stage of
the lanes shortest in time. Release 1.3 changes two units, each stage doing
the same work as before, so no unit gains or loses a stage:

* ``decimal_converter``, stages 7 and 8. The high group of sixteen digits is
  added once for each signed digit of 10^16 (11 rows, negative digits as the
  inverted group) where 1.2 added it once for each set bit (20 rows), and the
  top six digits once for each signed digit of 10^32 (26 rows of 20 bits)
  where 1.2 added a row for each of their bits. The inversions' constant
  falls into one constant row of stage 8. The carry-save tree reduces by
  columns, counting only the bits that can be set, so stage 7 takes 5 levels
  of full adders in place of 7, and stage 8 takes 5 in place of 7. The
  stored sum and carry differ from those of 1.2, and their total is the
  same.
* ``timestamp_parser``, stage 1. The token match, the position checks and the
  digits are formed for the field as written and for its quoted content side
  by side, and the quote decision selects between them last. The count of
  later year positions is formed as flags of one, two and three. Every
  register keeps its content.

Run ``release-1.3`` gives the worst paths of the final layout in its record.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 16 38

   * - Use
     - Macro
     - Count
     - Size (um)
     - Organization
   * - beat buffer
     - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.80
     - even beats in ``u_ram_even``, odd beats in ``u_ram_odd``. Each macro
       alternates write and read cycles, so single-port macros pass one beat in
       and one out per cycle. Byte counts and ``tlast`` flags sit in flip-flops
       beside them.
   * - column descriptors
     - ``fakeram_256x64``
     - 3
     - 16.72 x 42.00
     - one copy per lane (``u_desc_ram_0``, ``u_desc_ram_1``,
       ``u_desc_ram_ts``), all written in the same cycle
   * - format masks
     - ``fakeram_256x128``
     - 1
     - 16.72 x 84.00
     - one 128-bit mask per column (``u_mask_ram``)
   * - result FIFO
     - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.60
     - three words per decimal lane entry (value, status, column, record bit),
       two for the timestamp lane entry (which also carries the group flags),
       one pointer pair for all

The macros take 8,871 um2 in all. Each stands behind a wrapper (``sram_64x256``,
``sram_256x64``, ``sram_256x128``, ``fifo_ram_128x64``) whose macro instance is
``u_macro``. The simulation models are the project's own, written to the LEF
pin names, and the SRAM contents are never reset.

The macros have typical timing views only. Their arcs carry a 10% derate each
way and 1.144 late at the slow corner (5% OCV compounded with 4% aging), every
macro output is registered at once, and a path from a macro output keeps about
70 ps of margin at the slow corner. Every figure that rests on these views is an
estimate. Each macro is taken as 2 mW at full rate for the IR-drop analysis,
and as 2.2 mW from release 1.3, the same figure scaled to 1.15 GHz.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 870 ps (952 ps in releases 1.0 to 1.2)
     - the whole datapath, ``control_registers`` and ``table_loader``
   * - ``reg_clk``
     - 5 ns
     - ``register_port`` only, asynchronous to ``core_clk``

In scan shift both clocks run at 10 ns, ``scan_en`` is 1 and both resets are
held inactive.

Clock gating
~~~~~~~~~~~~

The datapath register groups that load only under a valid or an enable are
clocked through ``clock_gate`` instances (``u_gate_*``), one per group. Each is
an ICG cell whose enable is the group's load condition and whose test enable is
``scan_en``. The gated clock drives that group's registers and nothing else, so
each register holds in exactly the cycles in which an enabled register would
hold. Gated data registers have no reset. In scan shift ``scan_en`` opens every
gate, so the chains shift through gated registers on every clock. The spare
flip-flops of release 1.4 hang on the ungated roots (see `Spare cells`_).

.. list-table::
   :header-rows: 1
   :widths: 22 44 10 24

   * - Instance
     - Registers
     - Bits
     - Enable
   * - ``u_ingress``
     - ``port_data``, ``port_keep``, ``port_last``
     - 289
     - ``s_axis_tready``
   * - ``u_ingress``
     - ``skid_data``, ``skid_count``, ``skid_last``
     - 263
     - ``port_skid``
   * - ``u_beat_buffer``
     - ``hold_data``
     - 256
     - ``new_hold``
   * - ``u_beat_buffer``
     - byte count and last flag of each of the 128 side entries (``g_side``)
     - 7 each
     - ``to_memory`` at ``alloc_pointer``
   * - ``u_beat_buffer``
     - ``fetch_odd``, ``fetch_count``, ``fetch_last``
     - 8
     - ``read_enable``
   * - ``u_beat_buffer``
     - ``front_data``, ``front_count``, ``front_last``
     - 263
     - ``from_queue`` or ``push_front``
   * - ``u_beat_buffer``
     - each of the three queue entries (``g_queue``)
     - 263 each
     - ``push_behind`` at ``queue_tail``
   * - ``u_classifier``
     - ``mark_data``, ``mark_count``, ``mark_last``, ``mark_delimiter``,
       ``mark_parity``, ``mark_beat_parity``
     - 328
     - ``mark_free`` and ``in_valid``
   * - ``u_classifier``
     - ``cls_data``, ``cls_count``, ``cls_last``, ``cls_end_mask``,
       ``cls_column``, ``cls_quote_open``
     - 305
     - ``mark_move``
   * - ``u_scheduler``
     - each of the 8 ring slots (``g_ring``)
     - 256 each
     - ring write to that slot
   * - ``u_scheduler``
     - each of the 16 record queue entries (``g_entry``)
     - 33 each
     - ``entry_fill`` of that entry
   * - ``u_scheduler``
     - ``lane_offset``, ``lane_length``, ``lane_too_long``,
       ``lane_quote_open``, ``lane_column``, ``lane_record``
     - 69
     - ``dispatch``
   * - ``u_aligner_0``, ``u_aligner_1``, ``u_aligner_ts``
     - first stage, then output registers
     - 396 and 337 (398 and 339 in ``u_aligner_ts``)
     - ``in_valid``, then ``stage_valid``
   * - ``u_decimal_0``, ``u_decimal_1``, ``u_timestamp``
     - each of the 9 stages
     - 73 to 371
     - the stage's incoming valid
   * - ``u_result_fifo``
     - head register (``out_last``, ``out_slot_valid``, ``out_record``,
       ``out_status``, ``out_column``, ``out_value``)
     - 363
     - ``read_take`` or ``bypass``
   * - ``u_merger``
     - each of the two skid entries (``g_skid``)
     - 363 each
     - ``push`` at ``skid_tail``
   * - ``u_merger``
     - ``m_axis_slot_record``, ``m_axis_value``, ``m_axis_column``,
       ``m_axis_status``
     - 423
     - ``advance``
   * - ``u_table_loader``
     - ``desc_stage``, and each of ``mask_stage_0`` to ``mask_stage_2``
     - 32 each
     - staging write of that word

The following registers are clocked by ``core_clk`` or ``reg_clk`` directly.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Registers
     - Reason
   * - valid, ready, state, pointer, occupancy and credit registers of every
       unit, ``quote_state``, ``column_state`` and ``column_step`` of the
       classifier, ``access_rdata`` of the table loader
     - control registers, most with a synchronous reset
   * - descriptor and format mask captures in the lanes (``desc_*``,
       ``mask_code``, ``mask_length``)
     - load in every cycle
   * - type table of the scheduler (``type_row``)
     - cleared by the core reset
   * - ``held_count``, ``held_last`` and ``held_quote_open`` of the scheduler
     - 8 bits, not gated
   * - ``register_port`` and ``control_registers``
     - control registers of the register side, and in releases 1.1 and 1.2 the
       three flip-flops of the request mark, which have no reset

Crossings
~~~~~~~~~

Apart from the core reset, two levels cross between the domains, each through a
two-flop ``synchronizer``. They are the request level from ``reg_clk`` to
``core_clk`` and the acknowledge level back. The address, write data, write flag and read data are
held in registers without reset for the whole handshake, so they are stable
whenever the other side samples them. Releases 1.1 and 1.2 add one qualified
level, the request mark, which the core takes only in its request capture
register.

The request level rises one ``reg_clk`` edge after the edge that first samples
``reg_req`` high, once the acknowledge level is low. From release 1.6 the held
address, write flag and write data load at every edge at which the level is
low and either ``reg_req`` is sampled high or no request was sampled at the
edge before. They therefore come from the last edge at which the host held
the request, even when a register-port reset makes the host drop it and change
them at the edge at which the level rises. Releases 1.0 to 1.5 load them at
every edge at which the level is low, that edge included.

.. list-table::
   :header-rows: 1
   :widths: 22 30 18 30

   * - Signal
     - Captured by
     - Release
     - Kind
   * - ``request_level``
     - ``u_control.u_request_sync``
     - all
     - two-flop synchronizer
   * - ``ack_level``
     - ``u_register_port.u_ack_sync``
     - all
     - two-flop synchronizer
   * - ``request_we``, ``request_addr``, ``request_wdata``
     - ``u_control.access_we``, ``access_addr``, ``access_wdata``
     - all
     - held while the request level is high
   * - ``read_data``
     - ``u_register_port.reg_rdata``
     - all
     - held while the acknowledge level is high
   * - ``request_dropped``
     - ``u_control.access_stale``
     - 1.1, 1.2
     - changes only while ``reg_req`` is low or the core reset is seen on
       ``reg_clk``

The request capture register loads while the synchronized request level is
high and before the core acknowledges, and the host holds ``reg_req`` high from
the edge before the request level rises until ``reg_ack`` rises. At the capture
the mark can therefore change only under the core reset. Where the capture can
meet such a change, either the test of release 1.0 already finds the request
stale, or the request was raised at an edge at which *Galeforce-PCE
interface*, section Resets, allows both outcomes.

Every crossing has a maximum delay of one ``core_clk`` period and no hold
check. In shift mode a scan flip-flop ignores its D pin, so the shift
constraints leave out the hold check from ``reg_clk`` to the D pins of the
core's access registers (``access_*``) and of the first stage of the request
synchronizer. ``access_stale`` is one of them, so the same exception covers the
mark. The chains cross between the clocks at the lockup latches, which keep
their hold checks.

Resets
~~~~~~

Each reset pin feeds a ``reset_synchronizer`` of two plain flip-flops in its own
domain, and every other flip-flop takes the synchronized reset synchronously.
The core reset also feeds a second ``reset_synchronizer`` on ``reg_clk``. While
that copy is low, ``reg_ack`` and the acknowledge synchronizer are held clear,
so a request still held high is served once after the reset. The copy acts at
the third ``reg_clk`` edge after the raw fall, so an acknowledge can still rise
at the first or second edge for an access that the reset then undoes. In
releases 1.1 and 1.2 the same copy also steers the request mark (see
`Stale requests`_).
*Galeforce-PCE interface*, section Resets, states these windows for both
resets, and the reset runs sweep them over every cycle of a handshake.

A core reset clears the pipeline, the FIFO pointers, the counters, ``CONTROL``,
``CHARACTERS`` and the type table, so the tables must be loaded again. A
register-port reset clears only the register port. The outcome at each port is
given in *Galeforce-PCE interface*, section Resets.

A reset must be low long enough for every synchronizer that it feeds to see it,
and for every handshake level that it clears to reach the other domain. A
synchronizer sees a falling edge within one cycle, plus one more when the edge
falls inside the sampling window, and then takes two cycles to pass it on. The
core side finishes any register access within 16 ``core_clk`` cycles of
sampling its request (a table read, the longest, takes about 7).

.. list-table:: Core reset
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - ``core_clk``
     - ``reg_clk``
   * - the core synchronizer sees the reset and the core clears its
       acknowledge level
     - 4
     -
   * - the ``reg_clk`` copy of the reset is asserted
     -
     - 3
   * - the acknowledge synchronizer and ``reg_ack`` see the cleared level
       while held
     -
     - 3
   * - total
     - 4
     - 6

.. list-table:: Register-port reset
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - ``core_clk``
     - ``reg_clk``
   * - the ``reg_clk`` synchronizer sees the reset and drops the request level
     -
     - 3
   * - the core sees the request fall
     - 3
     -
   * - the core finishes an access it had sampled
     - 16
     -
   * - the core drops its acknowledge level
     - 1
     -
   * - release of the synchronized reset after the pin rises
     -
     - -2
   * - total
     - 20
     - 1

So ``core_rst_n`` must be low for at least 6 ``reg_clk`` cycles, and
``reg_rst_n`` for at least 1 ``reg_clk`` cycle plus 20 ``core_clk`` cycles. At
the functional ratio 6 ``reg_clk`` cycles are 34.5 ``core_clk`` cycles, so
there the ``reg_clk`` bound is the longer one. Both resets are specified as
low for at least 32 ``core_clk`` cycles and at least 6 ``reg_clk`` cycles,
with both clocks running. This covers both tables at any ratio of the two
clocks, because max(6 r, 32 c) >= r + 20 c for every pair of periods r and c.

Stale requests
~~~~~~~~~~~~~~

A request that the core serves after a core reset sets ``ENABLE`` only when it
is new, which means that the host raised it after the reset. The core decides
this when it takes the request into its capture register, which loads
``access_we``, ``access_addr``, ``access_wdata`` and ``access_stale`` from the
held fields while the state is idle, the synchronized request level is high and
the acknowledge level is low. A ``CONTROL`` write then always writes
``DISCARD``, and writes ``ENABLE`` only when ``access_stale`` is 0.

The test of release 1.0 is ``request_fresh`` in ``control_registers``. The core
reset clears it, and it is set from the third ``core_clk`` edge after the reset
ends at the first edge at which the synchronized request level is low, which
is the level that the request synchronizer sampled two edges before. It stays
set until the next core reset, and ``access_stale`` is loaded with
``~request_fresh``. A register-port reset clears the request level, so with
both resets together the core sees a low that the host never made, and takes a
request held across them as new (the defect of release 1.0, known as
``reset_held_enable``).

Releases 1.1 and 1.2 add three flip-flops to ``register_port`` on ``reg_clk``
and keep the test of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Register
     - Reset
     - Next value
   * - ``request_history[1:0]``
     - none
     - ``{request_history[0], reg_req}`` at every edge
   * - ``request_dropped``
     - none
     - while the core reset is seen (``core_reset_n`` of
       ``u_core_reset_seen`` low), ``~(reg_req & request_history[0] &
       request_history[1])``. After that, 1 when ``reg_req`` is low, and
       unchanged otherwise.
   * - ``access_stale`` (``control_registers``)
     - none
     - ``~(request_fresh & request_dropped)``, at the capture

The mark is a live level. While the core reset is seen on ``reg_clk`` it follows
the last three samples of ``reg_req`` and is set if any of them was low, so a
request held across the reset, or raised well inside it, leaves it clear. Once
the end of the reset is seen, any low sample sets it until the next core reset.
No reset touches the three flip-flops, so they record what the host drove while
the register port was held. With ``reg_req`` low through a power-up reset, the
mark is set by the end of the reset.

The ``reg_clk`` copy of the core reset takes the raw rise at edge 1 (case A) or,
when the rise falls inside the setup window of edge 1, at edge 2 (case B), with
the edges numbered from the raw rise as in *Galeforce-PCE interface*, section
Resets. The core reset is seen up to and including edge 2 in case A and edge 3
in case B. The last mark written under the reset therefore takes the samples
of edges 0 to 2 (case A) or 1 to 3 (case B). With both resets, the request level
rises only after the register-port reset has ended, at edge 4 at the earliest,
so the core captures the mark after its last change under the reset. A request
raised at edge 0, first sampled high at edge 1, is then new in case A and stale
in case B, whether or not ``reg_rst_n`` held its host. A zero-delay simulation
always gives case A, so the testbench accepts either outcome at the edges where
the interface allows both.

With ``core_rst_n`` alone the request level is not cleared. For a request
raised at edge j it rises at edge j + 2, and a core that has left its reset
captures the request within four ``core_clk`` cycles, counting the crossing's
maximum delay of one period, or five when the request synchronizer resolves
late (4.35 ns). For j = 0 that is before edge 3, at which case B clears the
mark, so the outcome at j = 0 rests on a ``reg_clk`` period longer than five
``core_clk`` cycles, as at the specified clocks (5 ns). At the other edges the
outcome is that of release 1.0, except that at j = -1, where both are allowed,
a late capture can find the mark cleared at edge 2.

Floorplan
---------

The outline is a rectangle 1.5 times as wide as it is tall, fixed at RTL freeze
from 48% utilization of the core rows. The utilization counts the standard cells
after the scan swap, the tap cells and the macros. The core rows are inset by
2.16 um (eight rows) on every side, which leaves room for pin access and the
boundary cells.

The RTL is frozen at the netlist that the table below measures (86,693
synthesized cells, 16,028 flip-flops). The areas come from the floorplan of
that netlist after the scan swap, with each master's LEF size. One change
followed the freeze: the datapath register groups of the ingress, beat buffer,
classifier, result FIFO head, merger and table loader were found ungated and
now load through clock gates (see Clock gating). That netlist has 79,451 cells
and the same 16,028 flip-flops, and the outline was kept, so the utilization
after the scan swap is 46.47%, below the 48% that sized the outline.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - standard cells after the scan swap (86,679)
     - 13,358.0 um2
   * - tap cells (6,660)
     - 194.2 um2
   * - macros (14)
     - 8,870.6 um2
   * - sum
     - 22,422.7 um2
   * - core area at 48%
     - 46,714 um2
   * - core rows, as fixed
     - 266.22 x 176.04 um (652 rows of 4,930 sites), 46,865.4 um2
   * - die
     - 270.54 x 180.36 um, 48,794.6 um2
   * - utilization of the rows
     - 47.85%

The rows are an even number so that the followpins keep their order at both
edges, and the die is exactly 1.5 times as wide as it is tall. The plan's
estimate of 9,600 um2 of cells was low by 39%, mostly in the field scheduler,
the timestamp lane and the inverters that keep every register's polarity, so
the die is 25% larger than the plan's 240 by 160 um.

Data flows from west to east. The input stream (291 pins) is on the west edge,
the output stream (430 pins) on the east edge, and the register port, clocks,
resets and scan ports (116 pins) on the south edge. The east edge therefore
carries a pin every 0.38 um on average and stays free of macros.

Every macro has its pins on one edge, on M4, and blocks M1 to M4. A pin edge
faces open logic with a channel of at least 25 um and never faces another
macro. The beat-buffer macros sit in the north-west and south-west corners,
mirrored or turned by 90 degrees so that their pin edges face the ingress and
classifier logic between them. The lane descriptor copies stand against the
north and south edges at least 25 um east of them, pins facing the scheduler.
The timestamp descriptor copy and the mask macro sit together in the middle of
the west half with a halo that keeps a channel around them. The result FIFO
macros stand against the north and south edges in the east quarter in
face-to-face pairs, each pair's pin edges facing each other across one channel.
Macros are placed by a script that finds them by instance name, flush with an
edge where possible so that no short row is left without taps.

Signals use M1 to M7, and M8 and M9 carry only power. One third of the M7
tracks over the block are reserved for the chip's buses between pipelines, as
evenly spaced vertical bands. The hand-off LEF shows M7 as obstructed everywhere
except these bands, which stay open for the chip. The power grid has M1 and M2
followpins, straps on M5 and M6 that also reach every macro's M4 supply pins,
and an M8 and M9 mesh whose vias through M7 stay outside the reserved bands.

The ``core_clk`` tree starts at the south pin. Every net above the final buffer
level runs on M6 and M7 only, and only the final level drives registers and
macros on the lower layers. These trunk nets carry a non-default rule of
double spacing at the default width. The kit allows no M6 or M7 width between
32 nm and 160 nm, so the double width of the plan cannot be drawn, and the
router dropped the spacing of a rule that asked for it. The macros' clock pins join the register tree.
Clock slew stays at or below 60 ps at the slow corner at every pin of the tree.

Release 1.2 keeps the outline, the rows, the pins and their order, the M7 bands
and the power grid of 1.0, and builds its trees with the same scripts, except
that each trunk net of ``core_clk`` takes at most three macro clock buffers
(six on one net put its slew over 60 ps). Its scan
chains are stitched again once the clock tree is built, in the order of the
tree's branches, so that each chain walks neighbouring leaves (*Galeforce-PCE
integration*, section Scan).

Spare cells
-----------

From release 1.4 the block carries spare cells, so that a fix found after the
chip's base layers are made can be built in metal alone. Releases 1.0 to 1.3
have none: a change the size of 1.1's (three flip-flops and 14 gates, 29 cells
with their buffers) would have needed new base layers for the whole chip.

A spare group is the module ``spare_group``, which instantiates kit cells by
name as ``clock_gate`` does, and the top level holds 64 of them,
``u_spare_0`` to ``u_spare_63``. Synthesis keeps every cell of every group,
so the netlist, the equivalence checks and the layout see the same cells under
the same names. Every gate input is tied to the group's own tie-low or
tie-high cell, and every output is open.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Cell
     - Per group
     - Connection
   * - ``SDFHx1_ASAP7_75t_L`` (``DFFHQNx1`` in the RTL, given its scan
       twin by the scan swap)
     - 2
     - ``core_clk`` root, D on the tie-low cell, SE on the scan-enable tree,
       in a chain
   * - the same, on ``reg_clk`` (``u_spare_0`` and ``u_spare_1`` only)
     - 2
     - ``reg_clk`` root, in the ``reg_clk`` section of its chain
   * - ``INVx1``, ``INVx2``, ``BUFx2``, ``BUFx4``
     - 1 each
     - input on the tie-low cell
   * - ``NAND2x1``, ``AOI22x1``
     - 1 each
     - inputs on the tie-high cell
   * - ``NOR2x1``, ``OAI22x1``, ``XOR2x1``
     - 1 each
     - inputs on the tie-low cell
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the group's ties, themselves spare constants

All cells are of the LVT flavour, the flavour of the design's registers. A
group holds 13 cells, 1.73 um2 (the two ``reg_clk`` groups 15 cells,
2.46 um2); the 64 groups hold 836 cells and 132 flip-flops (128 on
``core_clk``, 4 on ``reg_clk``), 112.5 um2.

The spare flip-flops are clocked from the roots of the trees, not behind a
clock gate, so that no register of the layout is unclocked in timing and a
change that takes one into use adds no leaf to a tree. The clock-gating share
(see `Clock gating`_) counts them as ungated registers and is also given
without them, when it is the share of release 1.3 (91.2% of 16,031
flip-flops; the release record gives both).

The spare flip-flops are scan flip-flops in the chains like every other, with
only D tied. The scripts that stitch and order the chains take every scan
flip-flop, a flip-flop with SE tied would load its tied D in shift and break
its chain, and one outside the chains would need its SE, a chain place and,
on ``reg_clk``, a lockup latch at the time of the change, which metal cannot
give. The 16 chains stay balanced with the spares counted, and the four
``reg_clk`` spares join the ``reg_clk`` section of their chain ahead of its
lockup latch. Taking a spare flip-flop into use then changes only its D and
its output wiring.

The groups are placed by the floorplan script, found by name, after the
macros, the grid and the taps and before global placement, and fixed. A group
is packed into two abutting rows (three for the ``reg_clk`` groups) of at most
3.4 um.

The spacing follows from the 25 um that a change may have to reach. On a
square grid the point farthest from the groups at the corners of a cell is
its centre, half the diagonal away, and a site between the outermost groups
and the core's edge lies at most half a pitch from a group in each direction,
so no farther. A grid of 8 columns by 5 rows over the core rows (266.22 by
176.04 um) has cells of 33.28 by 35.21 um and leaves 24.22 um at a centre,
0.78 um short of the limit, and a point that falls on a macro or its halo must
move to the nearest free place: on the layout of that grid four points stood
2.3 um east of the result FIFO halos and left a site 25.07 um from a group,
and on a grid of 9 by 5 (23.0 um at a centre) a point moved 11 um off a
descriptor macro left 25.11 um. The grid is therefore 9 columns by 6 rows,
cells of 29.58 by 29.34 um and 20.8 um at a centre, which leaves 4.2 um for
the moved points: 54 groups, ``u_spare_10`` to ``u_spare_63``, numbered by
row from the south-west. Ten more groups, ``u_spare_0`` to ``u_spare_9``,
stand where later fixes are likeliest, at places read from the release 1.3
placement by unit (the middle of each unit's cells, die coordinates):

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Group
     - Point (um)
     - Region
   * - ``u_spare_0``
     - (68.0, 37.0)
     - register port, west half (its cells: x 57 to 101, y 21 to 60)
   * - ``u_spare_1``
     - (100.0, 36.0)
     - register port, east half
   * - ``u_spare_2``
     - (102.0, 66.0)
     - control registers (x 60 to 109, y 27 to 72)
   * - ``u_spare_3``
     - (101.0, 104.0)
     - table loader (x 65 to 104, y 88 to 114)
   * - ``u_spare_4`` to ``u_spare_6``
     - (135.3, 37.4), (168.6, 37.4), (135.3, 72.6)
     - scheduler (x 66 to 197, y 25 to 92)
   * - ``u_spare_7`` to ``u_spare_9``
     - (262.0, 37.4), (262.0, 90.2), (262.0, 143.0)
     - output merger, the strip east of the result FIFOs (x 254 to 264, y 17
       to 162)

The ranges are the 10th to 90th percentiles of the unit's cells in the 1.3
placement. The flow keeps the groups: their gates, ties and tie nets are held
``dont_touch``, so no repair resizes, buffers or removes them, the removal of
cells without load and the flip-flop sizing pass them by, and fill goes around
them. The spare flip-flops stay free for the clock tree builder.

The floorplan and scan check on the placed design (``make check-floorplan``,
in CI) and ``make check-spares`` on the final layout hold the groups to this
section: the groups and their cells by kind against the RTL, the farthest row
site from a group's centre at most 25 um, every spare gate input and D on its
own group's tie net, every spare output open, and every spare flip-flop on its
clock root, on the scan-enable tree and in exactly one chain, the ``reg_clk``
ones ahead of their chain's lockup latch.

Metal revisions
---------------

A release number names the base layers of a layout. A change made in metal
alone on those layers keeps the number and raises the metal revision, which is
0 at each release of new base layers and counts the metal-only changes made on
them since. Release 1.4.1 is revision 1 of 1.4, and releases 1.5 and 1.6, new
layouts, are each revision 0 of their base layers. The register ``REVISION``
reads the metal revision in bits 7:0 (*Galeforce-PCE interface*, section
Register map), while ``VERSION`` keeps its value. Releases 1.0 to 1.4 read 0
at its address.

A metal revision is made as an ECO on the routed database of its base
release, whose RTL and scripts stay as they are, so that make rebuilds that
database:

* The RTL change is a patch that make applies to a copy of the base RTL,
  beside the patches of the testbench, the model, the vectors and the unit
  benches, which run on the patched copies (``make eco-source-checks``).
* The base and the copy are synthesized by the same script, and the registers
  whose next state the patch changes are found by the equivalence checker on
  the two netlists, registers paired by name. A patch that changes the RTL
  and no register stops the change.
* The new next-state logic of those registers is built from spare cells (see
  `Spare cells`_) of the nearest groups, written as an edit list: which
  existing nets drive which spare pins, and which net each used spare output
  drives. The edit must rewire the data inputs of exactly the changed
  registers.
* The router connects the edit on M2 to M7 and V1 to V6 and holds every other
  wire.
* The revision is signed off with the limits of the base, and with a frozen
  comparison against the rebuilt base database that holds its base layers,
  pins and outline and names the spares taken into use.

*Galeforce-PCE integration*, section Metal-only changes, gives what such a
change may alter, how a spare gate or flip-flop is taken into use, and the
frozen comparison's settings.

Verification
------------

The reference model in ``model/galeforce_model.py`` applies the rules of
*Galeforce-PCE interface* to whole records and register transfers. Given the
setup transfers and the beats it returns each record's slots and the register
values, and its unit checks run with ``python3 -m unittest``. The vectors in
``tests/cases`` are written by ``python3 model/gen_cases.py``, which also
checks every case against the model, and ``--check`` compares the committed
files with it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Case
     - Contents
   * - ``workload``
     - sustained records of whole beats with the types interleaved, fields of
       16 bytes on average
   * - ``clustered``
     - the same field population with each record's columns clustered by type
   * - ``catchup``
     - 12-beat records of sixteen 8-byte fields followed by eight 32-byte fields
   * - ``random``
     - random records, types, lengths, quotes and statuses, partial last beats,
       then three records of a 40-byte field behind five, 24 and four field ends
       of its first beat for the latency run
   * - ``statuses``
     - directed limits of every rule, the 300-field record, open quotes,
       quoted delimiters across a beat boundary
   * - ``manyfields``
     - beats of 16 one-digit fields and runs of one-column records
   * - ``registers``
     - table loads and read-back, changed characters, counters and their
       clearing
   * - ``reset``
     - independent records of 4 to 8 fields for the reset runs

Three directed tests stand outside the sign-off bench, whose top is fixed and
holds twelve runs at most: ``tests/run_bench.sh`` with ``BENCH_DIRECTED``
builds them into a copy of the bench's top with ``LANES`` a parameter. The
test ``discard_cut`` (``make check-discard-cut`` and
``check-discard-cut-lanes1``, ``LANES`` = 2 and 1) cuts a record by
``ENABLE`` = 0 inside a field, after a delimiter, inside quotes, at a record
end, in a timestamp or skip column and beyond column 255, discards the
upstream's tail and checks every slot and counter after it. The test
``reset_edge_write`` (``make check-reset-edge-write`` and
``check-reset-edge-write-lanes1``) raises ``CHARACTERS`` and ``CONTROL``
writes in the ``reg_clk`` cycle in which ``reg_rst_n`` falls, from a host
that the reset holds and that changes its outputs as it drops ``reg_req``
after edge 1, and requests raised while ``reg_ack`` is still high, with and
without that reset; it reads back every location that a stray access could
reach. The test ``latency_worst`` (``make check-latency-empty-fifos``) is
described in `Latency`_.

The units that release 1.3 changed have checks of their own against their
text of release 1.2 (commit 481594d), beside the top-level bench, which runs
unchanged at 870 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Unit
     - Check
     - Status
   * - ``timestamp_parser``
     - registers keep their place and content: proved equal to 1.2 register
       by register by the equivalence checker (``make equiv-timestamp``)
     - proved
   * - ``decimal_converter``
     - stored sums differ: a bounded sequential check of the outputs at the
       unit's depth against 1.2, on smtbmc with z3 (``make prove-decimal``),
       with the gated stage registers modelled as registers loaded by their
       gate's enable
     - not closed: no answer at the output cycle within 30 minutes, nor in a
       run of over two hours
   * - ``decimal_converter``
     - equal to 1.2 at its outputs, proved stage by stage
       (``make prove-decimal-split``): the other registers have the same next
       values, the digit and group ranges of stages 1 to 6 hold by
       induction, and the sums and carries of stages 7 and 8 and the result
       of stage 9 of each unit are proved against the values they stand for
       by backward rewriting of its gate netlist; the parts are joined
       through the registers by the argument written in the target's header,
       and the gated stage registers are modelled as registers loaded by
       their gate's enable
     - proved (run ``decimal-split``)
   * - ``decimal_converter``
     - unit testbench, seeds 1 to 3, 3,153 fields a seed, among them 80
       directed fields of 33 to 38 digits that set each bit of the top six
       digits, with both signs (``make check-decimal-unit``)
     - passes, in ``make checks`` and CI

Release 1.4 changes the RTL of 1.3 only by the spare groups, and has these
checks of its own.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Scope
     - Check
     - Status
   * - top level
     - equal to 1.3 (commit 93d6fea, read from git) at every output port and
       every functional register, on both clocks, registers paired by name,
       by the equivalence checker; the only registers without a partner must
       be the spare flip-flops (``make equiv-1.3``)
     - proved
   * - spare groups
     - ``make check-floorplan`` on the placed design and ``make
       check-spares`` on the final layout, as `Spare cells`_ states
     - passes
   * - every unit
     - the unit testbenches of the front (ingress to aligner), the back
       (clock gate, register port, result FIFO, output merger) and the lanes
       (``make check-unit-benches``), in ``make checks`` and CI
     - passes


The block is signed off when one ``make signoff`` from a clean checkout gives
SIGNOFF PASS from the sign-off command at every level and every own check
that it runs passes. Until then each miss stands in ``signoff/pending`` with
its figure and cause, and the README says that the block is not signed off.
A run in which the command passed and an own check failed has passed the
sign-off command; it has not signed the block off.
