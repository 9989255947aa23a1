Vologda-L1D interface
=====================

The block ``vologda_l1d`` has five groups of pins: the clock and reset of the
cache, the core's load and store port, an AXI4 master towards L2, a register
port on its own clock ``reg_clk``, and the test pins. Every output is driven
from a register or tied to a constant, and no path runs from an input pin to an
output pin. This manual gives what can be seen at these pins. The
specification (``doc/spec.rst``) describes how the design produces it.

Ports
-----

Directions are seen from the block. Widths are in bits. The reset value is
the value held while the reset of the port's clock is asserted.

Clock, reset and modes
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Cache clock, 8.333 ns (120 MHz). Also clocks the macros and MBIST.
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk`` domain and of the AXI interface, active low.
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 33.333 ns (30 MHz), asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Reset of the ``reg_clk`` domain, active low.
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift and capture. Bypasses both reset synchronizers.
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 while shifting. Test enable of every clock gate.
   * - ``mbist_en``
     - in
     - 1
     - static
     - 1 selects the memory BIST mode.

Core request
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 58

   * - Port
     - Dir
     - Width
     - Reset
     - Function
   * - ``core_req_valid``
     - in
     - 1
     -
     - A request is presented.
   * - ``core_req_ready``
     - out
     - 1
     - 0
     - The block takes a request at this edge. Driven by a register.
   * - ``core_req_write``
     - in
     - 1
     -
     - 1 for a store, 0 for a load.
   * - ``core_req_id``
     - in
     - 3
     -
     - Load ID, returned with the response. Ignored for stores.
   * - ``core_req_addr``
     - in
     - 32
     -
     - Byte address. Bits [2:0] are ignored.
   * - ``core_req_be``
     - in
     - 8
     -
     - Byte enables of a store, bit i for byte i of the doubleword. Ignored
       for loads.
   * - ``core_req_wdata``
     - in
     - 64
     -
     - Store data, byte i in bits [8i+7:8i]. Ignored for loads.

Core response
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 58

   * - Port
     - Dir
     - Width
     - Reset
     - Function
   * - ``core_rsp_valid``
     - out
     - 1
     - 0
     - One cycle for each load response. There is no back-pressure.
   * - ``core_rsp_id``
     - out
     - 3
     - 0
     - Load ID of the response.
   * - ``core_rsp_rdata``
     - out
     - 64
     - 0
     - The doubleword at ``{addr[31:3], 3'b000}``.
   * - ``core_rsp_error``
     - out
     - 1
     - 0
     - 1 when ``core_rsp_rdata`` is not valid (a repeated parity error or a
       failed fill).

AXI4 master
~~~~~~~~~~~

Only the ``m_axi_`` signals below exist. Writes use one ID, so AWID, WID and
BID are left out, and neither side uses the user, lock, QoS or region
signals.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 58

   * - Port
     - Dir
     - Width
     - Reset
     - Function
   * - ``m_axi_awaddr``
     - out
     - 32
     - 0
     - Store address ``{addr[31:3], 3'b000}``.
   * - ``m_axi_awlen``
     - out
     - 8
     - const
     - 0 (one beat).
   * - ``m_axi_awsize``
     - out
     - 3
     - const
     - 3 (8 bytes).
   * - ``m_axi_awburst``
     - out
     - 2
     - const
     - 2'b01 (INCR).
   * - ``m_axi_awcache``
     - out
     - 4
     - const
     - 4'b0011.
   * - ``m_axi_awprot``
     - out
     - 3
     - const
     - 3'b000.
   * - ``m_axi_awvalid``
     - out
     - 1
     - 0
     -
   * - ``m_axi_awready``
     - in
     - 1
     -
     -
   * - ``m_axi_wdata``
     - out
     - 64
     - 0
     - Store data as received from the core.
   * - ``m_axi_wstrb``
     - out
     - 8
     - 0
     - The store's byte enables.
   * - ``m_axi_wlast``
     - out
     - 1
     - const
     - 1
   * - ``m_axi_wvalid``
     - out
     - 1
     - 0
     -
   * - ``m_axi_wready``
     - in
     - 1
     -
     -
   * - ``m_axi_bresp``
     - in
     - 2
     -
     - 2'b00 (OKAY) or an error.
   * - ``m_axi_bvalid``
     - in
     - 1
     -
     -
   * - ``m_axi_bready``
     - out
     - 1
     - 0
     -
   * - ``m_axi_arid``
     - out
     - 2
     - 0
     - Index of the fill buffer (0 to 3).
   * - ``m_axi_araddr``
     - out
     - 32
     - 0
     - Line address ``{addr[31:5], 5'b00000}``.
   * - ``m_axi_arlen``
     - out
     - 8
     - const
     - 3 (four beats).
   * - ``m_axi_arsize``
     - out
     - 3
     - const
     - 3 (8 bytes).
   * - ``m_axi_arburst``
     - out
     - 2
     - const
     - 2'b01 (INCR).
   * - ``m_axi_arcache``
     - out
     - 4
     - const
     - 4'b0011.
   * - ``m_axi_arprot``
     - out
     - 3
     - const
     - 3'b000.
   * - ``m_axi_arvalid``
     - out
     - 1
     - 0
     -
   * - ``m_axi_arready``
     - in
     - 1
     -
     -
   * - ``m_axi_rid``
     - in
     - 2
     -
     - Fill buffer index of the beat.
   * - ``m_axi_rdata``
     - in
     - 64
     -
     - Beat k of a burst holds the doubleword at line offset 8k.
   * - ``m_axi_rresp``
     - in
     - 2
     -
     - 2'b00 (OKAY) or an error.
   * - ``m_axi_rlast``
     - in
     - 1
     -
     - Set by L2 on the fourth beat of a burst.
   * - ``m_axi_rvalid``
     - in
     - 1
     -
     -
   * - ``m_axi_rready``
     - out
     - 1
     - 0
     -

The constant outputs are ties, because every transfer of this master has the
same burst, size, cache and protection attributes. They hold their value in
reset too.

Register port pins
~~~~~~~~~~~~~~~~~~

All register port signals belong to ``reg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 58

   * - Port
     - Dir
     - Width
     - Reset
     - Function
   * - ``reg_req``
     - in
     - 1
     -
     - Request, held high until ``reg_ack`` is seen high.
   * - ``reg_ack``
     - out
     - 1
     - 0
     - Acknowledge, held high until ``reg_req`` is seen low.
   * - ``reg_write``
     - in
     - 1
     -
     - 1 for a write.
   * - ``reg_addr``
     - in
     - 6
     -
     - Register index (word address).
   * - ``reg_wdata``
     - in
     - 32
     -
     - Write data.
   * - ``reg_rdata``
     - out
     - 32
     - 0
     - Read data, valid while ``reg_ack`` is high. It is 0 after a write.

Test
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 58

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``scan_in``
     - in
     - 8
     - see text
     - Scan chain inputs. Ignored while ``scan_en`` is 0.
   * - ``scan_out``
     - out
     - 8
     - see text
     - Scan chain outputs. In the functional and MBIST modes each one
       follows a register of the block and is known from reset on, but its
       value is not defined.
   * - ``mbist_done``
     - out
     - 1
     - ``clk``
     - 1 when the last MBIST run has finished. Reset value 0.
   * - ``mbist_fail``
     - out
     - 1
     - ``clk``
     - 1 when the last MBIST run found a fault. Reset value 0.

Chains 0 to 6 (``scan_in[6:0]``, ``scan_out[6:0]``) hold the ``clk`` flops and
chain 7 holds the ``reg_clk`` flops.

Clocks, resets and modes
------------------------

Modes
~~~~~

The mode pins are static. They may change only while both ``rst_n`` and
``reg_rst_n`` are asserted.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - ``clk``
     - ``reg_clk``
   * - func
     - 0
     - 0
     - 0
     - 8.333 ns
     - 33.333 ns
   * - shift
     - 1
     - 1
     - 0
     - 40 ns
     - 40 ns
   * - mbist
     - 0
     - 0
     - 1
     - 8.333 ns
     - 33.333 ns

A capture cycle of a scan test has ``test_mode`` 1 and ``scan_en`` 0, at the
shift clock period.

Resets
~~~~~~

Both resets are active low and asynchronously asserted. Each is released
through a two-flop synchronizer of its own clock, so the logic leaves reset
on the second rising edge of that clock after the pin rises. With
``test_mode`` high the synchronizers are bypassed and the pin reaches the flops
directly.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 4 ``clk`` cycles
     - The state of the load pipeline, miss table, store buffer, fill
       buffers, valid bits, replacement state, AXI master, the ``clk`` side of
       the register crossing, every register of the map, and MBIST, and every
       output register. Also the ``reg_clk`` synchronizer that carries the
       acknowledge, so that ``reg_ack`` cannot rise for a command that was cut
       by the reset.
   * - ``reg_rst_n``
     - 3 ``reg_clk`` cycles
     - The ``reg_clk`` side of the register crossing and ``reg_ack``,
       ``reg_rdata``. No register of the map.

When both are asserted together, each must meet its own minimum, and they may
be released in either order. The ``reg_rst_n`` minimum lets the ``clk`` side
see the request fall and drop its acknowledge, which takes at most 4 ``clk``
cycles. The ``rst_n`` minimum is twice the depth of its synchronizer, and it
also gives L2's port, which is reset by the same pin, time to see it. A reset
shorter than its minimum is not allowed.

While the synchronized ``rst_n`` is asserted, ``core_req_ready``,
``core_rsp_valid``, ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_arvalid``,
``m_axi_bready`` and ``m_axi_rready`` are 0, so no transfer is taken or given
on the core port or on AXI. While the synchronized ``reg_rst_n`` is asserted,
``reg_ack`` is 0.

``rst_n`` is the AXI interface's reset. L2's port for this master must be reset
with it, which drops every transaction in flight at both ends. L2's contents
are kept.

After ``rst_n`` the cache holds no line, no store and no load. Loads that were
outstanding are never answered, and the core must not expect their responses.
Stores whose AW and W L2 had taken may or may not be in L2, as L2 decides.
Every later load returns L2's contents at the end of the reset, merged with
the stores accepted after it.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the functional mode ``core_req_ready`` rises at the earliest on the second
and at the latest on the fourth ``clk`` edge after ``rst_n`` rises. The core
may hold ``core_req_valid`` high from the first cycle after ``rst_n`` rises.
Nothing is taken while ``core_req_ready`` is low, and the request is taken at
the first edge with both high.

A ``reg_req`` that is high in the first ``reg_clk`` cycle after the
synchronized ``reg_rst_n`` ends is served like any other request.

Core port
---------

Core handshake
~~~~~~~~~~~~~~

A request is taken at a rising edge of ``clk`` at which ``core_req_valid`` and
``core_req_ready`` are both 1 (the handshake cycle). The core holds the request
until it is taken. Nothing taken is ever dropped, except by ``rst_n``.

``core_req_ready`` is a register. It can be low in these cases:

* during reset and in the MBIST mode, where the port and the AXI master
  are not used
* when no store-buffer entry is left for a store, counting every store from
  its acceptance until its entry is freed (this stops loads too)
* in the cycle before a slot planned for a fill's write-back, a replay of a
  parked load or a forced store drain.

The testbench must not assume that ready is high in other cycles, with one
exception. In a stream of back-to-back loads that all hit, with no store, no
miss and no register command, ``core_req_ready`` stays 1 once every earlier
miss has been answered, every earlier store has been sent to L2 and a
store-buffer entry is free, so the block answers one load hit per cycle.

Loads
~~~~~

A load returns the doubleword at ``{addr[31:3], 3'b000}``. Each byte of
``core_rsp_rdata`` holds the newest value of that byte: the byte of the
youngest store accepted before the load that writes it, or else L2's byte.
Stores accepted after the load are never seen by it. The only exceptions are
loads that end with ``core_rsp_error`` (their data is not defined) and the
write errors described under AXI below.

A load that hits responds exactly 4 cycles after its handshake
(handshake in cycle c, ``core_rsp_valid`` in cycle c+4). A load that misses,
parks behind a fill or is replayed after a parity error responds later. The
limit for a hit is 5 cycles.

Responses come out of order and carry the request's ``core_req_id``. The core
never reuses a load ID before its response, so at most 8 loads are
outstanding. It may present the ID again in the cycle in which that response
is valid. At most one response is given per cycle. Every load is answered,
provided that L2 answers every AXI request. If L2 keeps ``m_axi_arready`` at
1 and gives the last beat of every read at most N cycles after its address
handshake, a load is answered within 3N + 265 cycles of its handshake. The
bound holds while no parity error, read error, refused write or
invalidate-all makes a replay park again, and each of those lengthens the
wait by a bounded time.

A load is certain to hit when all of the following hold. A load that is not
certain to hit may hit or miss, and if it hits it too responds after exactly 4
cycles.

* An earlier load of the same 32-byte line (the reference load) has
  responded without error since the last ``rst_n``.
* Between the reference load's handshake and this load's response, there was
  no ``rst_n``, no register transfer writing CONTROL with bit 0 set (counted
  from ``reg_req`` rising to ``reg_ack`` falling), and no B error response
  for a store to this line.
* Every load of a different line in the same set that was outstanding at any
  time from the cycle of the reference load's response to this load's
  handshake, both included, was itself certain to hit.

The choice of victim is also part of the interface. It follows the tree
pseudo-LRU and the victim order given in the specification (section "Valid
bits and replacement"), with every valid bit and replacement bit cleared by
``rst_n``. A clean hit of a load or a store and the install of a fill update
the tree. Suppose that each request of a set is taken only after the previous
request of that set has been answered (a load) or was taken at least three
cycles earlier (a store), and that there is no parity error, refused write or
invalidate-all. The victim of every miss is then the one that this order
gives, and a line that it did not choose stays resident, so a load of it
hits.

Stores
~~~~~~

A store writes the bytes selected by ``core_req_be``. It gets no response. The
core must not issue a store with ``core_req_be`` equal to 0. Stores are sent to
L2 one AXI write each, in the order in which they were taken, and none is
merged with another.

AXI master
----------

Reads
~~~~~

Each fill is one read burst of four doublewords (ARLEN 3, ARSIZE 3, INCR) from
a line-aligned address, with the fill buffer's index as ARID. Up to four reads
are outstanding, one for each ARID, and an ARID is used again only after the
fourth beat of its burst. Beats of different IDs may interleave. Beats of one
ID come in order, word 0 first, and L2 must give exactly four, the last with
``m_axi_rlast``.

A fill fails when any of its beats has ``m_axi_rresp`` other than 2'b00. Its
remaining beats are still taken. The line is not installed, and every load
waiting on the fill responds with ``core_rsp_error`` set.

Writes
~~~~~~

Each store is one write with AWLEN 0 and AWSIZE 3. AW and W are raised in the
same cycle and each is held until its own ready. The next write's AW and W are
raised only after both halves of the previous write were taken. Several writes
may be outstanding, at most one for each store-buffer entry, and B responses
come in order.

A B response other than 2'b00 means that L2 refused the write. L2 must then
keep the bytes that it held. A load taken two or more cycles after the
B handshake returns L2's bytes for that store's bytes. A load taken earlier
may return either the store's bytes or L2's.

Ready signals
~~~~~~~~~~~~~

``m_axi_rready`` and ``m_axi_bready`` rise on the third rising edge of ``clk``
after ``rst_n`` rises and then stay 1, because every fill buffer has room for
its own four beats and every B response retires an entry. L2 may lower
``m_axi_arready``, ``m_axi_awready`` and ``m_axi_wready`` for any number of
cycles.

Reads and writes are not ordered against each other. L2 may serve a read of a
line before or after a write to that line that was issued earlier, and the
loads' results are the same either way.

Register port
-------------

Register handshake
~~~~~~~~~~~~~~~~~~

The port uses a four-phase handshake on ``reg_clk``. The master raises
``reg_req`` with ``reg_addr``, ``reg_write`` and ``reg_wdata`` and holds all four
until it sees ``reg_ack`` high. The block raises ``reg_ack`` with ``reg_rdata``
valid. The master then drops ``reg_req``, and the block drops ``reg_ack``. The
master may raise ``reg_req`` again once it sees ``reg_ack`` low.

Each command is carried out in the ``clk`` domain before it is acknowledged.
A read or a write other than invalidate-all is acknowledged within 10
``reg_clk`` cycles of ``reg_req`` rising, unless an invalidate-all cut by
``reg_rst_n`` is still finishing. A write of CONTROL with bit 0 set is
acknowledged only after the invalidate has completed, which depends on L2's
latency. A write that starts an MBIST run is acknowledged without waiting for
the run. No read has side effects.

Register map
~~~~~~~~~~~~

Registers are 32 bits wide and ``reg_addr`` is a word index from 0 to 63.
Unlisted addresses and unlisted bits read 0, and writes to them are ignored.
``rst_n`` clears every register except the constants ID and CONFIG. Access W
means that a write starts an action and the register reads 0.

Release 1.1 (layout R12) and release 1.2 (layout R13) have the same map,
except for STATUS[3] and CONTROL[3], which exist from release 1.2. In release
1.1 STATUS[3] reads 0 and a 1 written to CONTROL[3] acts on nothing. ID and
CONFIG read the same in both releases, so they do not tell the two apart.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x4C31_4430
     - Block identifier.
   * - 0x01
     - STATUS
     - RO
     - 0
     - MBIST, log and hard-fault state.
   * - 0x02
     - CONTROL
     - W
     - 0
     - Invalidate-all and clears.
   * - 0x03
     - INJECT
     - RW
     - 0
     - Parity error injection.
   * - 0x04
     - COUNT_TAG
     - RO
     - 0
     - Tag parity errors found.
   * - 0x05
     - COUNT_DATA
     - RO
     - 0
     - Data parity errors found.
   * - 0x06
     - COUNT_REPEAT
     - RO
     - 0
     - Loads answered with ``core_rsp_error`` after a repeated parity error.
   * - 0x07
     - COUNT_READ
     - RO
     - 0
     - Failed fills.
   * - 0x08
     - COUNT_WRITE
     - RO
     - 0
     - B responses other than OKAY.
   * - 0x09
     - MBIST
     - RW
     - 0
     - MBIST result and rerun.
   * - 0x0A
     - SCRATCH
     - RW
     - 0
     - 32 bits with no function.
   * - 0x0B
     - CONFIG
     - RO
     - 0x0000_4410
     - Build parameters (value for ``SB_DEPTH`` 16).
   * - 0x10 to 0x17
     - LOG0 to LOG7
     - RW
     - 0
     - Error log entries 0 to 7.

STATUS
^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - [0]
     - mbist_done
     - Same as the ``mbist_done`` pin.
   * - [1]
     - mbist_fail
     - Same as the ``mbist_fail`` pin.
   * - [2]
     - log_overflow
     - An event found the log full and was only counted.
   * - [3]
     - repeat_seen
     - A load has ended with ``core_rsp_error`` for a repeated parity error
       since the last clear_repeat or ``rst_n``. From release 1.2. Reads 0 in
       release 1.1.
   * - [7:4]
     - log_entries
     - Number of valid log entries, 0 to 8.
   * - [16]
     - invalidating
     - Invalidate-all in progress. Reads 0 through this port, because the
       command completes before its acknowledge.

repeat_seen is the bit that the safety software polls for a hard fault. It is
set at the ``clk`` edge that raises ``core_rsp_valid`` for a load that ends
with ``core_rsp_error`` after a repeated parity error, which is the event that
COUNT_REPEAT counts. A load that ends with ``core_rsp_error`` because its fill
failed does not set it. Once set, it stays 1 until a write of CONTROL with bit
3 set or ``rst_n``. ``reg_rst_n`` alone leaves it.

Neither the log nor COUNT_REPEAT can take its place. The log can be full, and
an event that finds it full is only counted. clear_counters clears
COUNT_REPEAT, and clear_log is routine upkeep of the log. Both also depend on
the load pipeline's event queue, which can drop an event (see Error log).
repeat_seen is taken from the load's response ahead of that queue.

CONTROL
^^^^^^^

A write acts on each bit set to 1. Bits set together act in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bit
     - Field
     - Action of a 1
   * - [0]
     - invalidate_all
     - Invalidate every line. See Invalidate-all below.
   * - [1]
     - clear_counters
     - Clear COUNT_TAG, COUNT_DATA, COUNT_REPEAT, COUNT_READ and COUNT_WRITE.
   * - [2]
     - clear_log
     - Clear every log entry and log_overflow.
   * - [3]
     - clear_repeat
     - Clear STATUS repeat_seen. From release 1.2. In release 1.1 it acts on
       nothing.

Only a CONTROL write with bit 3 set clears repeat_seen. Every other write
leaves it, and a CONTROL write of 0x6, which clears the counters and the log,
keeps it.

INJECT
^^^^^^

An armed injection applies to the next fill write-back that starts after the
write's ``clk`` cycle. A failed fill writes nothing into the arrays, so an
armed injection is left for the next fill that writes back. Injection never
applies to the array writes of a store.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - [0]
     - data_arm
     - Invert parity bit ``data_lane`` of all four doublewords of the next
       filled line.
   * - [1]
     - tag_arm
     - Invert parity bit ``tag_bit`` of the tag entry written by the next fill.
   * - [2]
     - sticky
     - Keep the arm bits after use. When 0, the arm bits that were applied
       clear at the write-back that used them.
   * - [5:3]
     - data_lane
     - Byte lane (0 to 7) whose parity bit is inverted.
   * - [9:8]
     - tag_bit
     - Tag parity bit inverted: 0 for tag[7:0], 1 for tag[15:8], 2 for
       tag[19:16]. Value 3 inverts nothing, but such an arm is still used,
       so with sticky 0 it clears at that write-back like any other.

A write to INJECT in the cycle in which an armed injection is used keeps the
written value.

Counters
^^^^^^^^

COUNT_TAG to COUNT_WRITE hold a 16-bit count in bits [15:0] that saturates at
0xFFFF. COUNT_TAG counts every lookup that found a tag parity error in a valid
way (one count for each lookup, however many ways failed). COUNT_DATA counts
every load lookup that found a data parity error in its hit way. The parity
errors that end a load with ``core_rsp_error`` are counted there too, and also
in COUNT_REPEAT. An event that the event queue drops is not counted (see
Error log). A load that is ended by a parity event charged to it from
another lookup's clear of its fill's way counts once in COUNT_TAG or
COUNT_DATA, by the kind of that clear, although its own lookup found no error,
and once in COUNT_REPEAT. Its log event is a repeated event of that kind for
its set and the fill's way. COUNT_READ counts each failed fill once. A clear and an event
in the same cycle leave the count at 1.

MBIST
^^^^^

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Bits
     - Access
     - Meaning
   * - [0]
     - R
     - done, as STATUS[0].
   * - [1]
     - R
     - fail, as STATUS[1].
   * - [27:16]
     - R
     - Fail map of the last run. Bit i is set when macro i failed: data
       macros of ways 0 to 3 are bits 0 to 3, parity macros bits 4 to 7, tag
       macros ``u_tag0`` to ``u_tag3`` bits 8 to 11.
   * - [0]
     - W
     - 1 starts a new MBIST run. Acted on only while ``mbist_en`` is 1 and
       no run is in progress.
   * - [27:16]
     - W
     - Fault injection map for the run started by the same write, with the
       bit order of the fail map. The BIST write data of every selected macro
       is inverted during the first march element, so its first read fails.

A run starts when ``mbist_en`` is 1 as the synchronized ``rst_n`` ends, and
again on each rerun write. A rerun write that comes while a run is in
progress is acknowledged and ignored, with its injection map, and the run in
progress ends with its own result. The done bit falls at the end of a run's
first cycle and rises 5,129 ``clk`` cycles after that cycle starts, so after a
rerun write it is 0 for 5,128 cycles. The fail bit and the failing macro's
bit in the fail map are set as the run finds the fault. With no injection and
good macros, fail and the map are 0. A rerun with injection map M ends with
fail set and the fail map equal to M.

CONFIG
^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Value
   * - [7:0]
     - sb_depth
     - ``SB_DEPTH`` (16 unless the build sets it between 12 and 20).
   * - [11:8]
     - fill_buffers
     - 4
   * - [15:12]
     - ways
     - 4

Error log
^^^^^^^^^

LOG0 to LOG7 hold one entry each. A write of any value to LOGi clears entry i.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - [31]
     - valid
     - The entry holds an event.
   * - [30]
     - repeated
     - A repeated parity error was logged in this entry.
   * - [27:24]
     - count
     - Number of events logged in the entry, 1 to 15, saturating at 15.
   * - [18:16]
     - kind
     - 1 tag parity, 2 data parity, 3 read error (failed fill), 4 write
       error (B response).
   * - [12]
     - way_valid
     - The way field holds a way. 0 only for a write error of a store that
       had no hit way.
   * - [9:8]
     - way
     - Way of the event, 0 when way_valid is 0.
   * - [6:0]
     - set
     - Set of the event (address bits [11:5]).

An event has a set, a way (or none) and a kind.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Event
     - Kind
     - Set and way
   * - Tag parity error
     - 1
     - The looked-up set and the lowest way whose tag parity failed.
   * - Data parity error
     - 2
     - The load's set and hit way.
   * - Repeated parity error
     - 1 or 2
     - As the error found by the load's second lookup, with repeated set.
   * - Failed fill
     - 3
     - The fill's set and the way it had reserved.
   * - Write error
     - 4
     - The store's set, and its hit way if it still held one when the B
       response came.

An event that matches a valid entry in set, way_valid, way and kind adds one
to that entry's count, and a repeated parity error also sets repeated. Any
other event takes the lowest-numbered free entry with a count of 1 (and
repeated set for a repeated parity error). When no entry is free, it sets
log_overflow and is only counted.

Up to three events can occur in one cycle: one from the load pipeline, one
failed fill and one write error. They are logged in that order, each into its
own entry, and none is lost while entries are free, except by the event queue
below.

The load pipeline's events reach the log through a queue of four entries,
because one lookup of a load can give two events and the log takes one a
cycle. The two are a tag parity error in another way and a data parity error
in the hit way, and the tag event enters the queue first. In every cycle in
which the queue is not empty, its oldest event leaves for the log. When the
queue holds four events as a pair arrives, the tag event takes the last entry
and the data event is dropped. This is a known limitation of the log and the
counters, in both releases. A dropped event is neither logged nor counted,
and it does not set log_overflow. The cache itself is not affected, because
the way is still cleared and the load is refetched, replayed or ended as
usual.

Only the data event of a pair can be dropped. An event that comes alone in
its lookup, such as every repeated tag parity error, always has room. The
queue fills only when lookups with two events come faster than the log takes
them. Three of them in consecutive cycles fill an empty queue, and a fourth in
the next cycle loses its data event. Errors that arise in resident lines, in
a tag way and in a data way of the same sets, can do this on back-to-back
loads. If the fourth of them
is a replay that finds its data parity error again, the load ends with
``core_rsp_error``, while COUNT_DATA, COUNT_REPEAT and the log miss the event.
In release 1.2 repeat_seen is still set, because it is taken from the load's
decision ahead of the queue.

Where requests meet
-------------------

This section gives the outcome wherever two requests can meet on one address
or resource. Where it says that the order is free, the testbench must accept
either order.

Loads and stores
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Load after a store to the same address, store still in the buffer
     - The load returns the store's bytes, merged by byte with the line's
       other bytes. This holds for a hit and for a load that misses or parks,
       whatever L2 returns.
   * - Store after a load to the same address
     - The load never returns the store's bytes, even when it parks and is
       answered after the store has reached L2.
   * - Store after a store to the same address
     - Both reach L2 as separate writes in order. A later load returns, for
       each byte, the younger store's byte where it is enabled.
   * - Load and store of one address taken in consecutive cycles
     - As the two rows above. A store taken in cycle c is seen by a load
       taken in c+1 or later.
   * - Two loads of the same line
     - Both return the newest value. If the line is absent, one fill serves
       both. The order of their responses is free.
   * - Responses of loads with different IDs
     - Their order is free, except that a hit responds exactly 4 cycles after
       its handshake.

Fills and stores
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - A store older than the load whose miss starts a fill of its line
     - The filled line holds the store's bytes. Loads waiting on the fill
       return them.
   * - A store that L2 acknowledges (OKAY) after the fill's read was issued
       and before the line is installed
     - The filled line holds the store's bytes, whichever order L2 served
       the read and the write in.
   * - A store younger than a load that waits for a fill of its line
     - The store reaches neither L2 nor the array before every load waiting
       for the line has read its data, so those loads never see it. This
       holds also when the load waits without a fill buffer, or waits
       because an invalidate-all is in progress.
   * - A fill's victim way and a store's hit way in the same set
     - The store never writes its bytes into the line that replaces the
       victim. Its bytes reach L2, and later loads of either line return the
       newest value.
   * - A store to the line of the fill that takes its hit way
     - The store writes the new line after the fill has installed it. Later
       loads return its bytes.

Errors
~~~~~~

A lookup of a load is a parity event when it finds a data parity error in its
hit way, or when it finds no clean hit while some valid way of the set has a
tag parity error. The first parity event of a load refetches the line and
replays the load. The second parity event of the same load ends it with
``core_rsp_error``. A tag parity error in another way, beside a clean hit, is
not a parity event of the load. Stores are never answered, so their lookups
only log, count and invalidate.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Data parity error in a load's hit way, first time for that load
     - Logged and counted. The line is refetched and the load returns correct
       data.
   * - Parity error found again by the same load after its refetch
     - The load responds with ``core_rsp_error``. A repeated event is logged,
       COUNT_REPEAT counts it, and the line stays invalid. A later load of
       the line misses again. From release 1.2 the response also sets
       STATUS repeat_seen.
   * - Tag parity error in a way other than the hit way
     - Logged and counted. The hit is not affected, for loads and stores.
   * - Load misses while some way of the set had a tag parity error
     - Logged and counted, and the failing ways become invalid. The load
       returns correct data after the fill. If its replay finds a second
       parity event, it responds with ``core_rsp_error`` as above, so a stuck
       tag bit cannot hold a load forever.
   * - Failed fill with loads and stores waiting on it
     - Every waiting load responds with ``core_rsp_error``. The held stores
       are released and reach L2. One read error is logged and COUNT_READ
       counts one. repeat_seen is not set.
   * - A lookup with a tag and a data event while the event queue holds four
     - The tag event is queued and the data event is dropped. It is neither
       logged nor counted, and log_overflow is not set. A load that this
       lookup ends with ``core_rsp_error`` still sets repeat_seen (release
       1.2).
   * - B error for a store whose hit way still holds its line
     - Logged and counted. The line becomes invalid, so later loads take L2's
       bytes (see Writes above).
   * - B error for a store whose bytes were merged into a pending fill
     - The fill does not make the line valid. Its waiting loads are replayed,
       miss again and return L2's bytes after a new fill.

Register port and the cache
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Invalidate-all while fills are pending
     - No new fill is started while the command is in progress, new misses
       wait and hits carry on. The command waits until every pending fill
       has installed its line and its loads have been answered, then
       invalidates every line in one cycle and is acknowledged. A load taken
       after the acknowledge misses. Stores in the buffer still reach L2 in
       order.
   * - Invalidate-all and a stream of misses
     - The command completes, because the misses wait and no new fill
       starts.
   * - Log or counter event and a register read in the same cycle
     - The read returns the value before the event. The testbench cannot
       align the two, so either value is correct.
   * - Log clear (CONTROL[2] or a LOGi write) and an event in the same cycle
     - The clear acts first, and the event then takes or updates an entry as
       usual. The clear loses no event.
   * - INJECT write and the use of an armed injection in the same cycle
     - The written value is kept.
   * - CONTROL[3] and a repeated-error response in the same cycle (release
       1.2)
     - The set wins, and repeat_seen stays 1. The same cycle is the write's
       ``clk`` cycle that ends at the edge raising that response's
       ``core_rsp_valid``. A write whose ``clk`` cycle is the response's
       cycle or later clears the flag. Seen from the pins, a write
       acknowledged before the response leaves the flag 1 after it, and a
       write whose ``reg_req`` rises after the response clears it.
   * - clear_log, clear_counters, a LOGi write, an INJECT write or an MBIST
       write while repeat_seen is 1 (release 1.2)
     - repeat_seen stays 1. Each write otherwise acts as usual.
   * - Repeated-error response and a STATUS read (release 1.2)
     - A read whose ``reg_req`` rises after the response returns repeat_seen
       as 1, unless a clear_repeat or ``rst_n`` came between. A read in
       flight at the response may return 0 or 1.

Resets and transfers
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - ``rst_n`` while core requests, responses or AXI transfers are in
       flight
     - Every outstanding load and store of the block is dropped, and L2's
       port drops its transactions too. Nothing is taken or given on these
       ports during the reset. After it, the cache is empty (see Resets).
   * - ``rst_n`` alone during a register transfer
     - The transfer is not cut. ``reg_ack`` stays high if it already was.
       Otherwise it rises within two ``reg_clk`` cycles after ``rst_n``
       falls, for a command carried out before the reset, or after the
       reset, once the command has been carried out afresh. A read returns the register's value from before
       or from after the reset, never a mix of the two. A write is either
       carried out after the reset or was carried out before it and then
       cleared by it.
   * - ``reg_rst_n`` alone during a register transfer
     - ``reg_ack`` falls and the transfer ends without an acknowledge. A
       command that had reached ``clk`` is carried out but not acknowledged.
       If the master keeps ``reg_req`` high, the command is carried out again
       after the reset and then acknowledged. The next transfer always gets
       its own command's result.
   * - Both resets together
     - As ``rst_n`` for the cache and as ``reg_rst_n`` for the register port.
       A request still held after both resets is served as a new one.
   * - ``rst_n`` during MBIST
     - The run stops. It starts again when the reset ends if ``mbist_en`` is
       1.
   * - ``rst_n`` or ``reg_rst_n`` while repeat_seen is 1 (release 1.2)
     - ``rst_n`` clears it, as it clears every register of the map.
       ``reg_rst_n`` alone leaves it at 1, and a STATUS read after that
       reset returns 1.
