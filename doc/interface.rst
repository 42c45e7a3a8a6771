Galeforce-PCE interface
=======================

Galeforce-PCE takes delimited text records on a 256-bit AXI4-Stream and returns
the converted fields on a three-slot output stream. Decimal fields become 128-bit
signed coefficients at their column's scale, and timestamp fields become signed
64-bit epoch microseconds. Software loads the column tables and reads the error
counters through a four-phase register port on its own clock. This document
gives everything that can be observed at the ports, with ``LANES`` = 2.

The text holds for releases 1.0 to 1.6. Release 1.2 is a new layout of the
RTL of 1.1, so every rule given for 1.1 holds for 1.2 as well. Release 1.3
runs ``core_clk`` at 870 ps in place of 952 ps and keeps the function and the
cycle behaviour of 1.2 at every port, so every rule given for 1.2 holds for it.
Release 1.4 adds spare cells and keeps the function and cycle behaviour of 1.3
at every port, and release 1.4.1, a metal-only revision of 1.4, adds the
read-only register ``REVISION`` and changes nothing else. Release 1.5 is a new
layout of the RTL of 1.4 that ends a record cut by ``ENABLE`` = 0 when a
discard follows (see `Control and status`_), and changes nothing else.
Release 1.6 is a new layout of the RTL of 1.5 in which a register access that
a register-port reset abandons is performed with the address and data of the
edge that sampled its request (see `Acknowledge after a reset falls`_), and
changes nothing else. Releases 1.0 and 1.1 differ in one case only, the
``ENABLE`` bit of a ``CONTROL`` write served after both resets together (see
`Requests after a core reset`_), and where a rule holds for some releases only
the text names them. ``VERSION`` reads the same in all eight.

Ports
-----

Every input port goes straight into a flip-flop, and every output port is driven
straight from a flip-flop, with no logic between them. In the layout a buffer
stands at every port between the pin and its flip-flop. The stream ports run on
``core_clk``, the register port on ``reg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``s_axis_tdata``
     - in
     - 256
     - core
     - Record bytes, byte 0 at bits 7:0.
   * - ``s_axis_tkeep``
     - in
     - 32
     - core
     - Valid bytes, contiguous from bit 0.
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - Last beat of a record.
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     - Beat valid.
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - Beat accepted when high together with ``s_axis_tvalid``.
   * - ``m_axis_tvalid``
     - out
     - 1
     - core
     - Output beat valid.
   * - ``m_axis_tready``
     - in
     - 1
     - core
     - Output beat accepted when high together with ``m_axis_tvalid``.
   * - ``m_axis_tlast``
     - out
     - 1
     - core
     - The beat holds the last field of a record.
   * - ``m_axis_restart``
     - out
     - 1
     - core
     - First output beat after a core reset.
   * - ``m_axis_slot_valid``
     - out
     - 3
     - core
     - Bit k is set when slot k holds a result.
   * - ``m_axis_slot_record``
     - out
     - 3
     - core
     - Bit k is the parity of the record number of slot k.
   * - ``m_axis_value``
     - out
     - 384
     - core
     - Slot k value at bits 128k+127:128k.
   * - ``m_axis_column``
     - out
     - 24
     - core
     - Slot k column at bits 8k+7:8k.
   * - ``m_axis_status``
     - out
     - 12
     - core
     - Slot k status at bits 4k+3:4k.
   * - ``reg_req``
     - in
     - 1
     - reg
     - Request, held high until ``reg_ack`` rises.
   * - ``reg_we``
     - in
     - 1
     - reg
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 12
     - reg
     - Word address.
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - reg
     - Acknowledge.
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - Read data, valid while ``reg_ack`` is high.
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.15 GHz (870 ps) from release 1.3; 1.05 GHz (952 ps) in
       releases 1.0 to 1.2.
   * - ``reg_clk``
     - in
     - 1
     -
     - Register clock, 200 MHz, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register-port reset, active low.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs. Driven low in the RTL and connected by scan insertion.
       The order of the registers in each chain belongs to the layout of each
       release, not to this interface.

Slot 0 and slot 1 belong to decimal lanes 0 and 1 and slot 2 to the timestamp
lane. A slot whose valid bit is clear carries zero in its value, column, status
and record bits.

Input stream
------------

A record is the sequence of accepted beats up to and including the beat with
``s_axis_tlast``. The byte count of a beat is the number of ones in
``s_axis_tkeep``, from 1 to 32. Only a ``tlast`` beat may be partial. A beat
with ``s_axis_tkeep`` = 0, gaps in ``s_axis_tkeep`` or a partial beat without
``tlast`` breaks the protocol, and the result is not specified.

``s_axis_tready`` is low while the core is in reset and while ``ENABLE`` is 0.
It comes from a register, so it falls one cycle after the block runs out of
room, and a two-entry buffer behind the port takes the beats offered in that
cycle. No accepted beat is ever dropped, except while discarding (see
`Control and status`_).

Fields and columns
~~~~~~~~~~~~~~~~~~

Every byte of a record is classified as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Class
     - Bytes
   * - digit
     - ``0`` to ``9``
   * - sign
     - ``+`` and ``-``
   * - point
     - ``.``
   * - delimiter
     - ``CHARACTERS[7:0]`` (``,`` after reset)
   * - quote
     - ``CHARACTERS[15:8]`` (``"`` after reset)
   * - space
     - 0x20
   * - date separator
     - ``-``, ``/``, ``:`` and ``T`` (``-`` is also a sign, and the lane decides by position)
   * - other
     - every other byte

A quote state is kept across the beats of a record. It toggles on every quote
byte, and a delimiter seen while it is set belongs to the field. A record with N
delimiters outside quotes has N + 1 fields. Field bytes exclude the delimiter,
and the last field ends with the ``tlast`` beat, so it may be empty. The quote
state and the column count clear after every ``tlast`` beat, so each record is
parsed on its own.

The column of a field is its index in the record, counted from 0. The count
saturates at 256. A field at column 256 or above produces no slot and adds one
to ``FORMAT_ERROR_COUNT``, whatever its content.

The delimiter and quote characters must differ. The result of equal characters
is not specified.

Column types
~~~~~~~~~~~~

Every column has a 2-bit type, held in flip-flops, set by a descriptor commit
and cleared to 0 by a core reset.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Type
     - Meaning
   * - 0
     - skip, no slot
   * - 1
     - decimal, converted by a decimal lane
   * - 2
     - timestamp, converted by the timestamp lane
   * - 3
     - reserved, treated as skip

Conversion
----------

The field of a decimal or timestamp column below column 256 gives exactly one
slot. Its status and value follow from the first rule in this list that
applies.

#. The field is longer than 40 bytes, quotes included. Status format error.
#. The field is the last of its record and the quote state is still set at the
   end of the ``tlast`` beat, or, from release 1.5, the record is one that a
   discard ended after a cut (see `Control and status`_). Status format error.
#. Otherwise the enclosing quotes are removed, then the null token is checked,
   then the lane's own rules apply.

The status bits are listed below. When null or format error is set, no other bit
is set and the value is 0. When overflow is set the value is 0 and rounded may
also be set.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bit
     - Name
     - Set when
   * - 0
     - null
     - the field equals the column's null token
   * - 1
     - overflow
     - the decimal coefficient needs more digits than the column's precision
   * - 2
     - rounded
     - a nonzero digit was dropped
   * - 3
     - format error
     - the field does not follow the rules of its type

``OVERFLOW_COUNT`` counts slots with the overflow bit, and ``FORMAT_ERROR_COUNT``
counts slots with the format error bit plus the fields beyond column 255.

Enclosing quotes and null tokens
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a field is at least 2 bytes long and both its first and last bytes are the
quote character, those two bytes are removed. Any quote byte left in the field
is an other byte, so ``"1""2"`` is a format error and ``""`` is an empty field.
Inside a lane the quote character is an other byte even where its value is also
a digit, a sign or a separator. A delimiter character that reached the lane
inside quotes is classified by its byte value.

The null token is held in descriptor bytes t0 to t5. Its length is the index of
the first zero byte, from 0 to 6. A field whose length and bytes equal the token
gets status null. The comparison is made before spaces are removed, so ``NULL``
with a trailing space is not null. An empty field is null when the token is
empty and a format error otherwise.

Decimal lane
~~~~~~~~~~~~

Leading and trailing spaces are ignored. What remains must be an optional sign
followed by digits with at most one point anywhere among them, and at least one
digit. Anything else is a format error. With I the integer digits, F the
fraction digits, s the column's scale and p its precision (each value above 38
acts as 38):

* the coefficient is C = floor(I.F x 10^s), plus 1 when the first dropped
  digit is 5 or more, so rounding is half up on the magnitude;
* rounded is set when any dropped digit is not zero;
* overflow is set when C >= 10^p, so a precision of 0 lets only zero through;
* the value is -C for a ``-`` sign and C otherwise, as 128-bit two's
  complement, and ``-0`` gives 0.

For example ``9.95`` at scale 1 gives overflow and rounded at precision 2, and
the coefficient 100 (10.0) with rounded at precision 3.

Timestamp lane
~~~~~~~~~~~~~~

The column's 128-bit format mask gives a code for each byte position i from 0
to 39 in bits 3i+2:3i, and the maximum field length L in bits 125:120. A value
of L above 40 acts as 40. Only positions below L are used.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Code
     - Position holds
     - Accepted bytes
   * - 0
     - separator
     - date separator, space or point
   * - 1
     - year digit
     - digit
   * - 2
     - month digit
     - digit
   * - 3
     - day digit
     - digit
   * - 4
     - hour digit
     - digit
   * - 5
     - minute digit
     - digit
   * - 6
     - second digit
     - digit
   * - 7
     - fraction digit
     - digit

A mask is valid when it has at least one year, one month and one day position,
at most 4 year positions, and at most 2 positions of each of month, day, hour,
minute and second. An invalid mask gives a format error for every field that
is not null. R is 1 plus the highest position whose code is 1 to 6. With n the
field length after quote removal:

* R <= n <= L must hold, and every position below n must hold a byte accepted
  by its code;
* each of year, month, day, hour, minute and second is its digits read in
  position order, and a part without positions is 0;
* year must be 1 to 9999, month 1 to 12, day 1 to the days of that month in the
  Gregorian calendar, hour 0 to 23, minute 0 to 59 and second 0 to 59;
* the k-th fraction position below n (k from 0) weighs 10^(5-k) microseconds
  for k < 6, and later fraction digits are dropped and set rounded when any of
  them is nonzero;
* the value is (days since 1970-01-01 x 86400 + hour x 3600 + minute x 60 +
  second) x 10^6 + microseconds, sign-extended to 128 bits.

Any other field is a format error. The timestamp lane never sets overflow. No
spaces are removed, so a trailing space is only accepted at a separator
position below L.

Output stream
-------------

Each output beat carries one dispatch group, the fields taken from the input in
one cycle. A group holds fields in field order, at most one per lane, so at
most ``LANES`` decimal fields and one timestamp field, and at most 4 fields of
all types, skip fields included. Lane 0 takes the group's first decimal field.
A group never holds the last field of a second record, so it holds at most one
record end. A group may hold no slot at all (a record of skip columns, or
fields beyond column 255), and it is still sent as a beat.

``m_axis_tlast`` is set on the beat whose group holds the last field of a
record, whatever the field's type, so the number of ``tlast`` beats equals the
number of records. Records are numbered from 0 after each core reset, and
``m_axis_slot_record`` gives bit 0 of a slot's record number, because a
``tlast`` beat can also hold the first slots of the next record.

How fields are grouped depends on timing. What is fixed, and what the testbench
checks, is the following.

* The slots of a record leave in column order, one per non-skip field below
  column 256.
* Every slot of record r leaves no later than the ``tlast`` beat of record r.
* No beat holds a slot of record r after the ``tlast`` beat of record r.

``m_axis_restart`` is 1 on the first output beat after a core reset ends, the
first beat after power-up included, and 0 on every other beat. A receiver drops
any unfinished record it holds when it sees it.

The output follows the AXI4-Stream rules. Once ``m_axis_tvalid`` is high, the
beat is held until ``m_axis_tready`` is high in the same cycle.

Register port
-------------

Transfers use a four-phase handshake on ``reg_clk``.

#. The host sets ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
   ``reg_req``, and holds all four until step 3.
#. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high. For a write it is 0.
#. The host drops ``reg_req``.
#. The block drops ``reg_ack``. The host may raise the next request once
   ``reg_ack`` is low.

A request raised while ``reg_ack`` is still high waits until the block has
dropped it. No read has a side effect, so a read served twice returns the same
data.

Register map
~~~~~~~~~~~~

Addresses are word addresses. The reset values are set by a core reset. A
register-port reset changes none of them.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 14 40

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``CONTROL``
     - rw
     - 0x00000000
     - bit 0 ``ENABLE``, bit 1 ``DISCARD``
   * - 0x001
     - ``STATUS``
     - ro
     - 0x00000004
     - bit 0 enabled (``CONTROL`` ``ENABLE``), bit 1 discarding, bit 2 idle
   * - 0x002
     - ``CHARACTERS``
     - rw
     - 0x0000222C
     - bits 7:0 delimiter, bits 15:8 quote
   * - 0x003
     - ``VERSION``
     - ro
     - 0x00010002
     - 0x00010000 plus ``LANES``
   * - 0x004
     - ``OVERFLOW_COUNT``
     - rw
     - 0x00000000
     - slots with overflow, 32 bits, saturating, cleared by any write
   * - 0x005
     - ``FORMAT_ERROR_COUNT``
     - rw
     - 0x00000000
     - slots with format error and fields beyond column 255, 32 bits,
       saturating, cleared by any write
   * - 0x006
     - ``REVISION``
     - ro
     - 0x00000001
     - bits 7:0 metal revision, release 1.4.1 only (0 elsewhere)
   * - 0x200 + 2c
     - ``DESC_LO[c]``
     - rw
     - none
     - bits 31:0 of the descriptor of column c (c = 0 to 255)
   * - 0x201 + 2c
     - ``DESC_HI[c]``
     - rw
     - none
     - bits 63:32 of the descriptor of column c
   * - 0x400 + 4c + w
     - ``MASK[c][w]``
     - rw
     - none
     - bits 32w+31:32w of the format mask of column c (w = 0 to 3)
   * - other
     -
     -
     - 0x00000000
     - reads 0, writes are ignored

``CONTROL`` reads back bits 1:0 as last written and ``CHARACTERS`` bits 15:0.
Their other bits, and every bit of the read-only registers, read 0 and ignore
writes.

``REVISION`` gives the metal revision of the layout, which counts the
metal-only changes made on the base layers of a release (*Galeforce-PCE
specification*, section Metal revisions). It reads 1 in release 1.4.1, its
bits 31:8 read 0, and writes are ignored. Releases 1.0 to 1.4, 1.5 and 1.6
have no ``REVISION``, and address 0x006 reads 0 there as every unmapped
address does, which is their metal revision. ``VERSION`` does not tell 1.4.1
from 1.4, so software that must know reads ``REVISION``. Neither register
tells 1.4, 1.5 and 1.6 apart, so software cannot learn from the block whether
a discard ends a cut record (see `Control and status`_) or which access a
register-port reset leaves performed (see `Acknowledge after a reset
falls`_).

Control and status
~~~~~~~~~~~~~~~~~~

``ENABLE`` lets the input stream in. When it falls, ``s_axis_tready`` falls at
a beat boundary and the beats already accepted are still converted. When it is
set again without ``DISCARD``, input continues where it stopped, so a record
that was cut continues with its next beat.

``DISCARD`` matters only in the write that raises ``ENABLE``. When that write
also sets ``DISCARD``, every beat up to and including the first ``tlast`` beat is
accepted and dropped, so input resumes at a record start after an upstream that
was left in mid-record. The dropped beats form no record of their own.
Without ``DISCARD`` no beat is dropped, except that ``ENABLE`` = 0 pauses a
discard, which goes on when ``ENABLE`` is set again.

From release 1.5, when a discard starts while a record that ``ENABLE`` = 0
cut is open, that record ends at the discard's ``tlast`` beat. Its last field,
the one open at the cut, gives a format error if its column is decimal or
timestamp, and the beat that carries it has ``m_axis_tlast``. A discard that
starts with no record open adds nothing to the output. In releases 1.0 to
1.4.1 the cut record does not end there: it continues with the first record
after the dropped ``tlast`` beat.

``STATUS`` bit 2 (idle) is 1 when no record is open, no beat or group is held
anywhere in the block and every FIFO is empty. It reads 1 after reset and after
the last output beat of the traffic has been accepted.

Tables
~~~~~~

The descriptor and mask tables live in SRAM. They are not reset, and an entry
that was never written holds an unknown value, so every column of type
decimal or timestamp must have its descriptor written, and every timestamp
column its mask.

A ``DESC_LO`` write goes to a staging register. A ``DESC_HI`` write commits the
high word and the staged low word to every descriptor copy and writes bits 1:0
of the staged word to the type table. Mask words 0 to 2 go to staging registers
in the same way and word 3 commits the 128-bit mask. There is one descriptor
staging register and one set of mask staging registers for all columns, so a
commit takes whatever was staged last, for any column. The staging registers
are not reset, so after any reset the low words are written before the commit
word.

Reads return the committed contents (lane 0's descriptor copy and the mask
macro), never the staging registers. The reserved bits 15:14 of the descriptor
and 127:126 of the mask are stored and read back, and are ignored by the lanes.

.. list-table:: Descriptor (64 bits)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 1:0
     - type
   * - 7:2
     - precision p
   * - 13:8
     - scale s
   * - 15:14
     - reserved
   * - 23:16
     - null token byte t0
   * - 31:24 to 63:56
     - null token bytes t1 to t5

.. list-table:: Format mask (128 bits)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 3i+2:3i
     - code of byte position i, i = 0 to 39
   * - 125:120
     - maximum field length L
   * - 127:126
     - reserved

Resets
------

The two resets are asynchronous inputs, each synchronized into its own clock
domain. Each must be held low for at least 32 ``core_clk`` cycles and at least
6 ``reg_clk`` cycles with both clocks running. *Galeforce-PCE specification*,
section Resets, derives these lengths.

.. list-table:: Effect of one reset alone
   :header-rows: 1
   :widths: 22 39 39

   * - Port or state
     - ``core_rst_n``
     - ``reg_rst_n``
   * - ``s_axis_tready``
     - 0 during the reset and until ``ENABLE`` is written 1 again
     - unchanged
   * - beats and groups in flight
     - lost, and the record being received is cut
     - unchanged
   * - ``m_axis_tvalid``
     - 0 during the reset, then 0 until new input is converted
     - unchanged
   * - ``m_axis_restart``
     - 1 on the first output beat after the reset
     - unchanged
   * - record numbering
     - restarts at 0
     - unchanged
   * - ``CONTROL``, ``CHARACTERS``, counters
     - reset values
     - unchanged
   * - type table
     - every column is skip
     - unchanged
   * - descriptor and mask tables, staging registers
     - unchanged
     - unchanged
   * - ``reg_ack``
     - 0 from the third ``reg_clk`` edge after the fall (see below)
     - 0 from the third ``reg_clk`` edge after the fall (see below)
   * - ``reg_rdata``
     - unchanged
     - 0
   * - request in progress
     - acknowledged, or served once after the reset (see below)
     - acknowledged, abandoned, or served again after the reset (see below)

While the core is in reset, ``s_axis_tready`` and ``m_axis_tvalid`` stay low,
and no port completes a transfer while the logic behind it is in reset. The
register port follows either reset with a delay of two ``reg_clk`` edges, as
stated next.

Acknowledge after a reset falls
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both raw resets reach ``reg_clk`` through two-flop synchronizers, and
``reg_ack`` is a flip-flop cleared synchronously. In this subsection the
``reg_clk`` rising edges are numbered from the first one after the raw reset
falls (edge 1). For ``core_rst_n``, ``reg_rst_n`` and both together:

* ``reg_ack`` may be high after edges 1 and 2, because it was high already or
  because it rises at one of them. It is low after edge 3 and stays low up to
  and including the second ``reg_clk`` edge after the raw reset rises.
* An acknowledge that rises at edge 1 or 2 reports an access that the core
  completed before the reset acted, exactly as in a handshake without a
  reset. For a read, ``reg_rdata`` holds the data read while ``reg_ack`` is
  high.
* A host that sees ``reg_ack`` high there takes the access as complete and
  drops ``reg_req``. A host that the same reset holds ignores it.

For example, with ``reg_rst_n`` falling 0.1 ns before a ``reg_clk`` edge while
the core completes a ``CHARACTERS`` write, ``reg_ack`` can be set at that edge
(edge 1), stay set at edge 2 and clear at edge 3. The write has taken effect.

What becomes of the access depends on the reset and on the host. A host that
is outside the reset holds ``reg_req`` until it is acknowledged. A host that
``reg_rst_n`` also resets drops ``reg_req`` by edge 1.

.. list-table:: Outcome of one access that a reset meets
   :header-rows: 1
   :widths: 18 18 32 32

   * - Reset
     - Host
     - Acknowledged before edge 3
     - Not acknowledged before edge 3
   * - ``core_rst_n``
     - outside the reset
     - Complete. A read returns the value before the reset. The reset then
       returns ``CONTROL``, ``CHARACTERS``, the counters and the type table to
       their reset values, so a write to them is undone.
     - Served once after the reset, against the reset state: a read returns
       the reset value, and a write takes effect, except that a ``CONTROL``
       write sets ``DISCARD`` and leaves ``ENABLE`` clear.
   * - ``reg_rst_n``
     - in the reset
     - Complete, and the write stays. The host does not see an acknowledge at
       edge 1 or 2.
     - Abandoned. A request that was high at edge 1 has reached the core,
       which performs it once with the ``reg_we``, ``reg_addr`` and
       ``reg_wdata`` of edge 1: a write takes effect. The exception is a
       request still waiting for ``reg_ack`` to fall when ``reg_rst_n`` falls,
       which is lost.
   * - ``reg_rst_n``
     - outside the reset
     - Complete, and the write stays.
     - Served again after the reset. A request that was high at edge 1 has
       been performed once already, unless it was still waiting for
       ``reg_ack`` to fall when ``reg_rst_n`` fell, so a write is applied
       twice and a read returns the current value.
   * - both
     - in the reset
     - Complete, and then undone by the core reset as above.
     - Abandoned. Whether or not the core performed it, the core reset leaves
       the registers at their reset values.
   * - both
     - outside the reset
     - Complete, and then undone by the core reset as above.
     - Served once after the resets, as for ``core_rst_n`` alone, so a
       ``CONTROL`` write of 0x3 reads 0x2 afterwards. Release 1.0 departs from
       this for a ``CONTROL`` write: the register-port reset drops the request
       level, the core takes the request that the port raises again as a new
       one, and ``ENABLE`` is set. This is a defect of release 1.0, fixed in
       releases 1.1 and 1.2.

In releases 1.0 to 1.5 the block takes ``reg_we``, ``reg_addr`` and
``reg_wdata`` at edge 2 instead of edge 1. A host in the reset that drops
``reg_req`` just after edge 1 and changes them there has the core perform the
access they then give, a write to any address included, in place of its own.

Every write in the register map gives the same state when applied twice,
except a counter clear, which also drops the events counted in between.

Requests after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``CONTROL`` write sets ``ENABLE`` only when its request is new, which means
that the host raised it after the core reset. Any other request is served once
with its ``ENABLE`` bit ignored. Which request is new is set by the ``reg_clk``
edge at which the host raises it, with the edges numbered from the raw rise of
``core_rst_n`` (with both resets, they rise together):

* edge 1 is the first ``reg_clk`` rising edge after the raw rise, edge 0 the
  last one at or before it, edge -1 the one before, and so on;
* a host raises its request at edge j when it drives ``reg_req`` high after
  edge j, so that edge j + 1 is the first to sample it high, and then holds
  ``reg_req`` until ``reg_ack`` rises;
* a host that ``reg_rst_n`` held and that raises its request at once after the
  rise raises it at edge 0.

.. list-table:: ``ENABLE`` after a ``CONTROL`` write with ``ENABLE`` set, releases 1.1 and 1.2
   :header-rows: 1
   :widths: 18 30 16 12 24

   * - Reset
     - Host
     - ``ENABLE`` clear
     - Either
     - ``ENABLE`` set
   * - ``core_rst_n``
     - outside the reset
     - j <= -2
     - j = -1
     - j >= 0
   * - both
     - outside the resets, holding ``reg_req``
     - j <= -1
     - j = 0
     - j >= 1
   * - both
     - in the resets, ``reg_req`` low by edge 1 after the fall
     -
     - j = 0
     - j >= 1
   * - ``reg_rst_n``
     - in or outside the reset
     -
     -
     - every request

Either value of ``ENABLE`` is a correct outcome at the edges of the middle
column. With ``core_rst_n`` alone it depends on where edge 1 falls among the
``core_clk`` cycles, and with both resets on whether the ``reg_clk``
synchronizer of the core reset takes the rise at edge 1 or at edge 2.

A request held across the fall of a core reset, alone or with the
register-port reset, therefore leaves ``ENABLE`` clear, and a ``CONTROL`` write
of 0x3 reads 0x2 afterwards. So does a request raised well inside a core reset.

Release 1.0 gives the same rows for ``core_rst_n`` alone and for ``reg_rst_n``
alone. With both resets it takes every request that it serves after them as
new and sets ``ENABLE``, held requests included, because the register-port
reset holds the request level low until that reset has ended on ``reg_clk``.
This is the defect of release 1.0 known as ``reset_held_enable``. In the
reset sweep (run ``reset-sweep``) it set ``ENABLE`` at 13 of 60 offsets of a
held ``CONTROL`` write, every one at which the write was not acknowledged
before edge 3 after the fall.

After a core reset the software reloads the descriptors and masks (at least the
descriptor high words, which rewrite the type table), then writes ``CONTROL``
with ``ENABLE`` set, and with ``DISCARD`` set when the upstream may be in
mid-record. The request of that write must be raised after the reset, at
edge 0 or later after ``core_rst_n`` alone and at edge 1 or later after both
resets, and the reload writes ahead of it place it well past these edges. The
first beat offered after that write is accepted in the cycle
``s_axis_tready`` is high. After a register-port reset, a request may be raised
in the first ``reg_clk`` cycle after ``reg_rst_n`` rises, the cycle that
starts at the first edge after the rise. It is held by the handshake until the
port samples it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Table write during traffic
     - The commit takes effect at a group boundary. Dispatch is held for one
       cycle so the commit has the macro ports. Fields in groups dispatched
       after the commit cycle use the new descriptor and mask, and types are
       looked up when the field record is formed, so fields whose records are
       formed after the commit see the new type. Which field is the first to see
       it is free. Software changes a column that is in use only while
       ``STATUS`` reads idle.
   * - Table read during traffic
     - Dispatch is held for one cycle so the read has the macro ports.
   * - Two commits after one staging write
     - Both commit the same staged low word, each to its own column.
   * - ``CHARACTERS`` write during traffic
     - Takes effect at a beat boundary in the classifier. Which beat is the first
       to use it is free. Software writes it only while ``STATUS`` reads idle.
   * - ``CONTROL`` write during traffic
     - ``ENABLE`` = 0 stops input at a beat boundary, which beat is free.
       No beat is accepted after ``reg_ack`` of that write rises. Accepted
       beats are converted.
   * - Register request pending at the end of a core reset
     - ``reg_ack`` is low from the third ``reg_clk`` edge after ``core_rst_n``
       falls until the reset has ended on ``reg_clk``. A request that was not
       acknowledged before then and is still held high when the reset ends is
       served exactly once after it. If it writes ``CONTROL``, its ``ENABLE``
       bit is ignored and ``DISCARD`` is written, so only a request raised
       after the reset can set ``ENABLE``. Release 1.0 misses this when both
       resets fall together, and releases 1.1 and 1.2 keep it (see
       `Requests after a core reset`_). An acknowledge at the first
       or second edge reports a completed access, and the reset then
       overwrites what that write set in ``CONTROL``, ``CHARACTERS`` or the
       counters.
   * - Register request during a register-port reset
     - The handshake is abandoned from the third ``reg_clk`` edge after
       ``reg_rst_n`` falls. A request that was high at the first edge has
       reached the core, which completes it once, unless it was still
       waiting for ``reg_ack`` to fall when ``reg_rst_n`` fell; an acknowledge
       at the first or second edge reports it. A request still held high after the reset is
       served after it, a second time if it had reached the core, so a write
       can be applied twice.
   * - Counter write in the cycle it increments
     - The counter is cleared first and then counts that cycle's events, so no
       event is lost.
   * - Counter at 0xFFFFFFFF
     - It stays there until written.
   * - Full beat buffer
     - ``s_axis_tready`` falls and the beats offered in the next cycle are held
       in the input buffer. No beat is lost, and a record end waiting in the
       buffer keeps its byte count and ``tlast``.
   * - Full result FIFO
     - Never overflows. Every dispatched group takes a credit from a count of
       128 (the FIFO depth) and returns it when the group leaves the FIFO for the
       output stage.
       With no credit the scheduler stops, the beat buffer fills and
       ``s_axis_tready`` falls.
   * - ``m_axis_tready`` low
     - The output beat is held. Results queue in the result FIFO, then the
       credit rule above applies.
