Julgoldite-SFU interface
========================

Julgoldite-SFU takes one vector operation per ``clk`` cycle from the vector
register file, evaluates exp2, log2, reciprocal or reciprocal square root on
each of its 32 FP32 operands, and returns the results in issue order with a
fixed latency. Operations are held in a 64-entry operand queue and issued to
four lane-group partitions. Configuration, table loading and sensor readout
use a 16-bit register ring on ``ring_clk``, which is asynchronous to ``clk``.

This page gives everything that can be seen at the ports and in the ring
registers. The arithmetic of each function, and the table formats, are in
:doc:`arithmetic`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Main clock, 1.41 GHz (709 ps) in functional mode, 100 MHz in scan shift.
   * - ``rst_n``
     - Active-low reset of the ``clk`` domain, synchronous to ``clk``.
       Minimum length 32 ``clk`` cycles.
   * - ``ring_clk``
     - Ring clock, 250 MHz (4.0 ns), asynchronous to ``clk``. 100 MHz in
       scan shift.
   * - ``ring_rst_n``
     - Active-low reset of the ``ring_clk`` domain, synchronous to
       ``ring_clk``. Minimum length 8 ``ring_clk`` cycles.

Every input is sampled on the rising edge of its clock and every output
changes after the rising edge of its clock. A reset counts from the first
rising edge of its clock at which it is sampled low, and ends at the first
rising edge at which it is sampled high. The ``rst_n`` minimum covers three
``ring_clk`` cycles, so the ring side of each handshake sees the ``clk`` side
cleared before the reset ends.

Operation interface
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``op_valid``
     - in
     - 1
     - An operation is presented in this cycle.
   * - ``op_data``
     - in
     - 1024
     - Operands, FP32, lane *i* in bits ``[32*i+31:32*i]``.
   * - ``op_func``
     - in
     - 2
     - Function: 0 exp2, 1 log2, 2 reciprocal, 3 reciprocal square root.
   * - ``op_mask``
     - in
     - 32
     - Lane *i* is computed when bit *i* is set. A masked lane returns +0.0.
   * - ``op_tag``
     - in
     - 8
     - Returned unchanged with the result.
   * - ``credit_return``
     - out
     - 1
     - One-cycle pulse for each operation that has left the operand queue
       or the bypass register on its last pass.
   * - ``res_valid``
     - out
     - 1
     - A result is presented in this cycle.
   * - ``res_data``
     - out
     - 1024
     - Results, lane *i* in bits ``[32*i+31:32*i]``.
   * - ``res_mask``
     - out
     - 32
     - ``op_mask`` of the operation.
   * - ``res_tag``
     - out
     - 8
     - ``op_tag`` of the operation.

The interface has no ready signal. The register file may send an operation
only while it holds a credit. It holds 64 credits after ``rst_n``, resets its
count with the same reset, spends one for each ``op_valid`` and gets one back
for each ``credit_return`` pulse. Operations are accepted in every cycle
outside reset. An ``op_valid`` sampled at the same edge that first samples
``rst_n`` high is accepted.

An operation is *held* from the edge after the one that samples its
``op_valid`` until the edge that samples its ``credit_return`` pulse, so an
``op_valid`` sampled at the same edge as a credit pulse finds that credit
returned. The queue occupancy in ``STATUS`` counts held operations in the
same way. The unit can hold 64 operations. An ``op_valid`` sampled while 64
operations are held breaks the credit protocol: the operation is dropped,
gets no result and no credit, and sets ``ERROR.queue_overflow``.

A vector takes ``ceil(8 / LANES)`` issue passes of one cycle each (one pass
at the planned ``LANES`` of 8). A pass is issued at the edge at which it
enters the west-bar issue register, its issue edge. ``credit_return`` is
driven after the issue edge of an operation's last pass, so the register file
samples the pulse at the next edge. Credits are returned in issue order, one
pulse at most per cycle.

Results leave in the order in which the operations were accepted, each
exactly once, on one ``res_valid`` cycle carrying all 32 lanes. The latency
from the edge that samples ``op_valid`` to the edge at which the testbench
first samples ``res_valid`` for it is 16 cycles when the queue is empty and
no stall is active, for every lane, plus one cycle for each extra pass. Of
these, the last 14 cycles run from the operation's issue edge (two edges
after the edge that sampled ``op_valid`` when the queue is empty) to the edge
at which the testbench first samples ``res_valid``, whatever the queue did
before. The port output register is loaded 13 edges after the issue edge.

Issue order and stalls
----------------------

The sequencer issues at most one slot per cycle. The oldest held operation
issues at the first edge at which it is ready, which is two edges after the
edge that sampled its ``op_valid`` and after the last pass of the operation
before it, unless a table-write slot or a droop stall takes that edge. A
table write (see Ring registers) takes a slot of its own, with priority over
the queue, but a table-write slot never falls between the passes of one
operation. Every operation therefore sees exactly the tables written in slots
issued before its own. Between a table write and operations that travel at
the same time, the order is free, with two bounds: an operation whose result
left the pins before the ``TABLE_WRITE`` request reached the ring node used
the old entry, and one accepted at the pins after the ``ring_clk`` edge of
slot 3 (slots as in Command timing), at which the next node samples the
response's data flit, uses the new entry.

Droop alert
-----------

The sensor's ``droop_alert`` output is asynchronous. Any pulse of at least
50 ps is caught and held by a set-dominant capture stage ahead of a two-stage
synchronizer, so even pulses shorter than one ``clk`` period stall issue and
are counted. Issue from the queue stops no later than the fifth ``clk`` edge
after the alert rises: that edge and later ones load no new queue operation
into the issue register until the stall ends. With more than one pass, the
passes of an operation that has started issuing are never split, so they
complete during the stall. The stall ends no later than five
``clk`` edges after the alert falls and its capture has been seen.

While stalled, operations are still accepted into the queue up to its
capacity, credits stop because nothing leaves the queue, and table-write
slots still issue. ``CONTROL.droop_stall_enable`` low turns the stall off.
``DROOP_COUNT`` counts the rising edges of the synchronized alert, so it
agrees with the number of stalls. Pulses that arrive while an earlier one is
still held merge into one stall and one count. An alert that falls at least
two ``clk`` cycles before ``rst_n`` is first sampled high is cleared by the
reset and leaves no stall and no count. One that falls later can still be
caught, and it then stalls issue and is counted once after the reset, like
any other alert.

Resets
------

Table contents survive both resets. Data registers are not reset. While a
reset is low, the ports behind it accept nothing, and its outputs are
inactive.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_n``
     - Clears the queue, the bypass and issue registers, every pipeline valid
       bit, the credit logic, the droop stall and capture, ``ERROR``,
       ``DROOP_COUNT`` and the ``clk`` side of both handshakes, but for a
       table write or error clear that it has taken. Held and
       in-flight operations are lost, with no result and no credit.
       ``credit_return`` and ``res_valid`` stay low and ``op_valid`` is
       ignored while it is low. The ring keeps running: registers in the
       ring domain keep their values, reads are answered, and a
       ``TABLE_WRITE`` or ``ERROR`` write that reaches the node while the
       ring side sees the ``clk`` domain in reset is refused. The ring side
       sees the reset up to three ``ring_clk`` edges late through its
       synchronizer. A table write accepted before
       the reset that had not reached the table-read stage stays pending and
       is issued after the reset, ahead of any operation accepted after it.
   * - ``ring_rst_n``
     - Clears the ring node, every ring register to its reset value (sensor
       disabled, trim 0), the status snapshot and the ring side of both
       handshakes. Packets in flight through the node are lost.
       ``ring_out_valid`` is low while it is low. After it ends, the node
       ignores flits until it has seen an idle slot (``ring_in_valid``
       low, sampled at or after the edge at which the reset ends). The
       ``clk`` side has taken every table write or error clear accepted
       before the reset, and makes it. Operations are not affected.

Both resets together, in any order, overlap and length, leave a table write
accepted before them made whole in every group, after ``rst_n`` ends and
ahead of any operation accepted after it. No reset clears the ``clk`` side's
copy of a command before it is made. At power-up, apply both resets at their
minimum lengths or longer, in any order. The copy then holds an unknown
command, which may be made once after ``rst_n`` ends, ahead of any operation
and table load. The tables have no defined content at power-up, so this
changes nothing that an operation uses after the tables are loaded, but an
operation accepted in the first cycle after the power-up reset can then
issue one cycle late, as behind any table write.

In a four-state simulation from an unknown start, assert ``ring_rst_n`` no
later than ``rst_n``, and send no operation before the eighth ``clk`` edge
after the edge at which ``rst_n`` ends. An earlier operation leaves
``credit_return`` and the queue unknown until the next ``rst_n``. At gate
level, a later ``ring_rst_n`` leaves the command copy unknown, and with it the
status of every ``TABLE_WRITE``. Hardware needs neither limit.

Ring interface
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``ring_in_valid``
     - in
     - 1
     - A flit is present on ``ring_in_data``. Low marks an idle slot.
   * - ``ring_in_data``
     - in
     - 16
     - Flit from the previous node.
   * - ``ring_out_valid``
     - out
     - 1
     - A flit is present on ``ring_out_data``.
   * - ``ring_out_data``
     - out
     - 16
     - Flit to the next node.

The node registers every flit in and out, so a flit sampled at one
``ring_clk`` edge is driven on ``ring_out_data`` after the next edge, one
cycle later than a wire would give, in the same slot order. A packet is two
flits in consecutive slots, a header and a data flit, and packets are
separated by at least one idle slot. A packet starts on the first valid flit
after an idle slot. A packet cut short by an idle slot or by ``ring_rst_n``
is dropped, and flits after the second of a packet are dropped (their slots
leave idle).

.. list-table:: Header flit
   :header-rows: 1

   * - Bits
     - Request
     - Response
   * - ``[15:14]``
     - Opcode: 0 read request, 1 write request
     - Opcode: 2 read response, 3 write response
   * - ``[13:8]``
     - Hop count
     - Status
   * - ``[7:0]``
     - Register address
     - Register address

The node claims a request whose hop count is zero, and forwards a request
with a non-zero count with the count lowered by one and its data flit
unchanged. Responses are forwarded untouched. A claimed request is answered
by a response packet in the request's own two slots, so a response never
collides with traffic passing the node. The response data flit holds the
register's value for a read and the written data for a write.

.. list-table:: Response status bits (header bits ``[13:8]``)
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``busy``
     - The write was refused because the ``clk`` handshake was busy.
   * - 1
     - ``in_reset``
     - The write was refused because the ``clk`` domain was in reset.
   * - 2
     - ``bad_address``
     - No register at the address, or a write to a read-only register.
       A read returns 0 and a write changes nothing.

A write's status is decided when its header arrives. A claimed write that is
cut short after its header is not made.

Ring registers
--------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5F01
     - Block identification.
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0001
     - ``[0]`` droop_stall_enable.
   * - 0x02
     - ``STATUS``
     - RO
     - 0x0000
     - ``[0]`` clk_in_reset, ``[1]`` queue_empty (no operation held,
       occupancy 0), ``[2]`` droop_stalled,
       ``[3]`` table_write_pending, ``[14:8]`` queue occupancy (0 to 64,
       held operations including the one in the bypass register).
   * - 0x03
     - ``ERROR``
     - RW1C
     - 0x0000
     - ``[0]`` queue_overflow, sticky.
   * - 0x04
     - ``TABLE_ADDR``
     - RW
     - 0x0000
     - ``[8]`` table (0 main, 1 offset), ``[7:0]`` entry index.
   * - 0x05 to 0x08
     - ``TABLE_DATA0`` to ``TABLE_DATA3``
     - RW
     - 0x0000
     - Table word bits ``[15:0]``, ``[31:16]``, ``[47:32]``, ``[63:48]``.
   * - 0x09
     - ``TABLE_WRITE``
     - WO
     - n/a
     - Any write launches the table write. Reads return 0.
   * - 0x0A
     - ``SENSOR_CONTROL``
     - RW
     - 0x0000
     - ``[0]`` enable, ``[4:1]`` trim.
   * - 0x0B
     - ``SENSOR_DATA``
     - RO
     - 0x0000
     - ``[9:0]`` temperature, ``[10]`` temperature_valid.
   * - 0x0C
     - ``DROOP_COUNT``
     - RO
     - 0x0000
     - Droop events, wrapping at 16 bits.

Unlisted bits read 0 and ignore writes. A write to ``CONTROL``,
``TABLE_ADDR``, ``TABLE_DATA0`` to ``TABLE_DATA3`` or ``SENSOR_CONTROL``
takes effect before the next packet, so a read in the next packet returns
it, and so does the increment of ``TABLE_ADDR`` after a ``TABLE_WRITE``.

``STATUS.clk_in_reset`` follows ``rst_n`` through a synchronizer. The other
``STATUS`` fields, ``ERROR`` and ``DROOP_COUNT`` are a snapshot of the
``clk`` domain that is renewed continuously, so a read can be up to 20
``ring_clk`` cycles old. While ``rst_n`` is low the snapshot is not renewed,
so these fields keep their values from before the reset until a few
``ring_clk`` cycles after it ends. After ``ring_rst_n`` they read 0 until
the snapshot is loaded again. In both cases a read that starts 20
``ring_clk`` cycles after the reset ends sees the ``clk`` domain as it is,
whichever cycle of a transfer the reset cut.

``STATUS.table_write_pending`` is 1 while the ``clk`` side holds a table
write, from the edge that takes it until the write has reached the
table-read stage of every group, eight ``clk`` cycles (nine when the table
write waits for an operation's second pass). The snapshot catches that
window only now and then, so a read of 1 is not guaranteed for every table
write.

An accepted ``TABLE_WRITE`` copies ``TABLE_ADDR`` and ``TABLE_DATA0`` to
``TABLE_DATA3`` into the handshake to the ``clk`` domain, then adds one to
``TABLE_ADDR[7:0]`` (wrapping), so that a table can be loaded by writing the
four data registers and ``TABLE_WRITE`` for each entry. The offset table
takes bits ``[31:0]`` of the word. The handshake stays busy until the table
write has reached the table-read stage of every lane and the
acknowledgement has returned. A ``TABLE_WRITE`` or an ``ERROR`` write that
arrives while it is busy, or while the ``clk`` domain is in reset, is
refused and changes nothing, ``TABLE_ADDR`` included. Writing 1 to
``ERROR.queue_overflow`` clears it through the same handshake, and writing 0
only asks for the status. A ring master that leaves three idle slots after
each ``TABLE_WRITE`` packet and writes the four data registers between
two table writes never meets a busy handshake.

The handshake is launched at the ``ring_clk`` edge after the one that
samples the write's data flit, two edges after its header. The ``clk`` side
takes the command at the third ``clk`` edge after the launch edge. The
timing that follows from it is fixed at the nominal clock periods, whatever
the phase between the clocks, except for a ``TABLE_WRITE`` header in slot 8
after a write that took the sixth edge, which is refused at some phases. It
is given in ``ring_clk`` slots counted from the edge that samples the header
(slot 0).

.. list-table:: Command timing at 709 ps and 4.0 ns
   :header-rows: 1

   * - Command
     - Made in the ``clk`` domain
     - Busy for headers in slots
     - Accepted from slot
   * - ``TABLE_WRITE``
     - Issue slot of the fifth ``clk`` edge after the launch edge, or of the
       sixth when the fifth carries an operation's second pass
     - 3 to 7, and at some phases 8 when the write takes the sixth edge
     - 8, or 9 when the write takes the sixth edge
   * - ``ERROR`` write of 1
     - ``queue_overflow`` cleared at the fourth ``clk`` edge after the
       launch edge
     - 3 to 6
     - 7

``SENSOR_CONTROL`` drives the sensor's ``enable`` and ``trim`` inputs
through one ``ring_clk`` register. ``SENSOR_DATA`` is the sensor's output
sampled on every ``ring_clk`` edge.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table write against operations in flight
     - Decided by issue slot, see Issue order and stalls.
   * - Table write during a droop stall
     - Issued. Stalls hold only operations from the queue.
   * - Table write while ``rst_n`` is low
     - Refused with status ``in_reset`` if it reaches the node while the
       ``clk`` domain is seen in reset. One accepted earlier stays pending
       and is made after the reset. If the reset falls between the write
       reaching the lanes and the ring side seeing its acknowledge, the
       same write is made a second time after the reset, which leaves the
       entry as written.
   * - Second ``TABLE_WRITE`` before the first completes
     - Refused with status ``busy``, together with ``in_reset`` when the
       ``clk`` domain is also seen in reset.
   * - ``op_valid`` with 64 operations held
     - Dropped, ``ERROR.queue_overflow`` set.
   * - Ring request while a response passes the node
     - No conflict: responses are forwarded untouched in their own slots.
   * - Two requests for this node in consecutive packets
     - Each is answered in its own slots.
   * - ``ERROR`` clear in the cycle an overflow sets it
     - The set wins. An ``op_valid`` sampled at the third ``clk`` edge after
       the clear's launch edge sets the flag at the edge of the clear, and
       ``ERROR`` reads 1. One sampled earlier is cleared.
   * - ``TABLE_WRITE`` or ``ERROR`` write inside the busy window
     - Refused with status ``busy`` (see Command timing).
   * - ``STATUS`` read during a table write
     - ``table_write_pending`` reads 1 if the snapshot was taken while the
       ``clk`` side held the write, else 0.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable for every chain. Low in functional mode.
   * - ``scan_in``
     - in
     - 41
     - Chain inputs.
   * - ``scan_out``
     - out
     - 41
     - Chain outputs.

Chains 0 to 31 run inside the lane groups (chain ``8*g + c`` is chain *c* of
group *g*), chains 32 to 39 hold the top's ``clk`` registers and chain 40 its
``ring_clk`` registers. Scan shift runs both clocks at 100 MHz.

While ``scan_en`` is high the functional outputs are not defined. A shift
leaves every register and the table contents undefined, so after
``scan_en`` falls you must apply both resets and load the tables again
before sending operations that use them. One table write or error clear
left from the shifted state may be made after the reset, ahead of the loads.
As after any
reset, an operation is accepted in the first cycle after ``rst_n`` ends and a
ring request in the first packet after ``ring_rst_n`` ends.
