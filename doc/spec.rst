Vologda-L1D specification
=========================

Vologda-L1D is the level-one data cache of an automotive real-time core. It
holds 16 KB in four ways of 128 sets with 32-byte lines, protects its data and
tags with byte parity only, and writes every store through to the
ECC-protected L2, so a line in the cache is never the only copy. A load that
finds a parity error invalidates the line, waits for the line to be fetched
again from L2, and is then replayed. Stores do not allocate.

The block runs on one functional clock, ``clk``, at 120 MHz (8.333 ns) in IHP
SG13G2. It is about 30,000 cells and twelve SRAM macros, implemented flat as
the single level ``vologda_l1d``, so every timing, power and layout figure in
this document belongs to that level and its own timing is its flat timing. A
load hit returns its data exactly 4 cycles after the request handshake, one
cycle inside the limit of 5, and the arrays serve one load hit every cycle.
Loads complete out of order, tagged with the core's load ID, and hits carry on
under up to four line fills.

The pins and registers, and the outcome wherever requests meet, are given in
the interface manual (``doc/interface.rst``).

Organization
------------

Address
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Use
   * - Tag
     - [31:12]
     - 20 bits, compared with the tag entry of each way.
   * - Set
     - [11:5]
     - 128 sets. Bit 11 selects the tag macro pair.
   * - Word
     - [4:3]
     - Doubleword within the line.
   * - Byte
     - [2:0]
     - Ignored. Byte enables select the bytes of a store.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 18

   * - Instances
     - Macro
     - Holds
     - Address
   * - ``u_data0`` to ``u_data3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - data of way 0 to 3
     - {set, word}
   * - ``u_parity0`` to ``u_parity3``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - byte parity of way 0 to 3, bits [7:0]
     - {set, word}
   * - ``u_tag0``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - ways 0 and 1, sets 0 to 63
     - set[5:0]
   * - ``u_tag1``
     - same
     - ways 2 and 3, sets 0 to 63
     - set[5:0]
   * - ``u_tag2``
     - same
     - ways 0 and 1, sets 64 to 127
     - set[5:0]
   * - ``u_tag3``
     - same
     - ways 2 and 3, sets 64 to 127
     - set[5:0]

The tag macro of set s and way w is ``u_tag{2 s[6] + w[1]}``. Way w uses bits
[22:0] of the word when w[0] is 0 and bits [54:32] when it is 1. An entry holds
the tag in its bits [19:0] and three parity bits in [22:20], over tag bits
[7:0], [15:8] and [19:16] in that order. Every parity bit, in the tags and in
the parity macros, is the exclusive OR of the bits it covers, so the group and
its parity bit hold an even number of ones. Bit i of a parity word covers byte
i of the data word. Bits that no entry uses (bits [31:23] and [63:55] of a tag
word, bits [15:8] of a parity word) are written as zero and never read.

Each macro sits in a wrapper (``l1d_sram_data``, ``l1d_sram_parity``,
``l1d_sram_tag``) that ties A_DLY to 1 and brings out the BIST port. The
macro inside each wrapper is ``u_macro``, so the macro paths are
``u_data0/u_macro`` and so on.

A load reads the four data macros, the four parity macros and the two tag
macros of its set. That is the activity of the back-to-back hit workload that
sizes the power grid.

Valid bits and replacement
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 512 valid bits and 384 replacement bits (three for each set) are flops,
and ``rst_n`` clears them all. Replacement is a tree pseudo-LRU. Bit 0 of a set
points to the pair (ways 0 and 1, or 2 and 3) to be replaced next, and bits 1
and 2 point within each pair. A clean hit of a load or a store and a fill's
install turn every bit on the way's path to point away from it.

The victim of a new fill is chosen in this order:

* after a data parity error in the hit way, that way, so the line is fetched
  again into the same place
* the lowest-numbered way that is invalid, or that this lookup found with a
  tag parity error, and that is not reserved
* the way that the tree points to, unless it is reserved
* the lowest-numbered way that is not reserved.

A way is reserved by a pending fill, and by a load of another line of the set
that waits in the miss table to refetch into that way. A load that finds a
data parity error in the hit way and cannot allocate at once parks without a
buffer and keeps that way as its refetch way, and every load that then parks
on its line takes the same way. Their replay that allocates takes that way
alone. A miss whose set has every way reserved parks without a buffer.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``l1d_core_port``
     - Core request and response registers, the store credit count and the
       miss table of parked loads, one entry per load ID.
   * - ``l1d_arbiter``
     - Gives each cycle's array slot, planned two cycles ahead, and lowers
       ``core_req_ready`` in the cycle before each slot that it takes.
   * - ``l1d_load_pipe``
     - Tag and way reads, capture registers, tag and data parity checks, tag
       compare, way select, store-buffer merge and the response register.
   * - ``l1d_store_buffer``
     - ``SB_DEPTH`` entries that forward by byte to younger loads and drain in
       order to L2 and the array.
   * - ``l1d_fill_buffers``
     - Four line-fill buffers and their write-back.
   * - ``l1d_valid_lru``
     - Valid bits and replacement state.
   * - ``l1d_axi_master``
     - AR and R for fills, AW, W and B for stores.
   * - ``l1d_recovery``
     - Error log, counters, parity injection, invalidate-all, the
       hard-fault flag (from release 1.2) and the register file.
   * - ``l1d_reg_cdc``
     - Register handshake between ``reg_clk`` and ``clk``.
   * - ``l1d_mbist``
     - March C- on all twelve macros through their BIST ports.
   * - ``l1d_clock_gate``, ``l1d_sync``, ``l1d_reset_sync``
     - Wrappers of the clock gate (sg13g2_slgcp_1), the two-flop
       synchronizer and the reset synchronizer.

``SB_DEPTH`` is a parameter of the top, 16 by default. The requirements accept
12 to 20 after trial synthesis, and the depth is set within that range so
that the cell count comes nearest to 30,000. The count is taken after the
synthesis settings have been chosen for timing, as logic cells without
buffers and ties, because those settings move it more than the depth does.
Trial synthesis gives 30,333 logic cells at depth 16 (nearest to 30,000, with
15 at 29,196) and about 750 for each entry, so the depth is fixed on the
frozen RTL, where one percent of change moves the answer by one entry.

Load pipeline
-------------

Stages
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - L0
     - Handshake on the core port. The request register is loaded at the end
       of the cycle.
   * - L1
     - Arbitration. Address, enables and write data reach the macros, which
       take them at the end of the cycle.
   * - L2
     - Macro access. Read data is captured at the end of L2 in registers
       beside the macros' pins, with no logic between. The set's valid and
       replacement bits are read.
   * - L3
     - Tag parity and compare, data parity of the hit way, way select, and the
       store-buffer compare against every entry with byte-wise forwarding of
       the youngest older match and its merge with the selected way. The hit,
       miss or parity decision is made here.
   * - L4
     - ``core_rsp_*`` are driven from registers.

The store-buffer compare, the forwarding and the merge stay in one cycle. A
store joins the buffer at the end of its own L3, so when a load reaches L3 the
buffer holds exactly the stores accepted before it that have not retired. The
parity of all eight bytes of the hit word is checked, whether a byte is
forwarded or not.

Slots and ready
~~~~~~~~~~~~~~~

The arrays take one access a cycle. The arbiter gives the L1 slot in this
order of priority: a fill's write-back, a replay of a parked load, a forced
store drain, a new request, and a store drain in a cycle that none of these
uses. In cycle c it chooses the owner of the L1 slot of cycle c+2 and loads
``core_req_ready`` for cycle c+1 from that choice, so a request accepted in c+1
always gets the slot in c+2. Ready is therefore low in the cycle before every
write-back slot (four in a row), replay slot and forced drain slot, no
accepted request is ever cancelled, and every hit responds exactly 4 cycles
after its handshake.

Stores are admitted by a credit count of the stores accepted and not yet freed
from the buffer, including one accepted in the same cycle. Ready requires a
credit, for loads as well as stores, because it is one signal, so no store
finds the buffer full in L3. Ready is also low in reset and while ``mbist_en``
is high or MBIST runs. It stays high during an invalidate-all.

Bypasses
~~~~~~~~

Valid clears, fill reservations and hit-way changes made in L3 are bypassed
into the requests in L1 and L2 of the same cycle, so a request never acts on a
valid bit or a way that an older request has just taken away. The valid and
replacement bits are read for the set of the request in L2 with every update
of that cycle applied (a clear wins over a fill's set), and registered for L3.
Fill reservations, the store buffer, the fill buffers and the miss table are
read directly in L3. A store hit on a set and way that a pending fill has
reserved for another line counts as a miss.

Miss table
~~~~~~~~~~

A load that cannot complete in L3 parks in the miss table entry of its load
ID. The entry holds the load's address, the fill buffer that it waits on (or
none while it waits for a free one), the ``parity_seen`` flag, the refetch
way after a data parity error and its age mask. The age mask is taken in the load's first L3 and has one bit for each
store-buffer entry then valid, which are exactly the older stores. A bit
clears when its entry is freed, so a long fill cannot make a younger store
look older. A replayed load forwards only from the entries in its own age
mask.

Stores
------

A store reads only the tags. Its address, data and byte enables are written
into the tail entry in L1, and at the end of its L3 the entry becomes valid
with its hit way, or with none on a miss. Each entry holds address [31:3], 64
bits of data, the byte enables, the hit way and its valid bit, the hold flag,
a sent flag and a reference to a fill buffer. The youngest older match for
each byte is found from an age matrix kept with the tail pointer.

The buffer drains in order. The oldest unsent entry raises AW and W together,
and when it has a hit way it writes that way's data and parity macros in the
same cycle, with bit masks for its enabled bytes and their parity bits. Such a
drain uses a cycle in which no request, replay or write-back enters L1, while
an entry without a hit way needs no array slot and is sent as soon as the
write path has room. The drain candidate is registered one cycle ahead, so a
store drains at the earliest two cycles after it entered the buffer. A
candidate with a hit way that has waited 32 cycles, or any such candidate
while more than three quarters of the entries are valid (13 of 16), takes the
next L1 slot as a forced drain.

B responses arrive in order and mark the oldest sent entries. An entry is
freed from the head of the buffer once it has its OKAY response, except while
a fill of its line is pending (allocated and not past its last write-back
slot). Such an entry stays until the fill has written back, because L2 may
have served the fill's read before the write, and the write-back merges it
from the buffer. This keeps a store credit a little longer during a fill.

A store in L3 takes the hold flag when its line matches a load parked
without a fill buffer, or a fill buffer that is not free. In the second case it
also takes a reference to that fill and the fill's way as its hit way. When a
fill is allocated, every valid entry of its line takes the fill's way and
reference, and the unsent ones also take the hold flag. A held entry neither
drains nor writes until its fill is freed, which is after the write-back and
after every load waiting on the fill has replayed, because a younger store
must not reach L2 or the array before those loads have read their data. If the
fill failed or was cancelled by a write error, the released entries also lose
their hit way. Entries behind a held entry wait for it, since the buffer
drains in order.

Whenever a set and way is invalidated or given to a fill for another line,
every entry whose hit way is that set and way loses it.

Misses and fills
----------------

A load miss allocates a free fill buffer in L3, reserves the victim way,
clears its valid bit and issues one read of four beats with the buffer's
index as ARID. The load parks on that buffer. A line has at most one fill
buffer. A later load of a line whose fill is pending is a secondary miss and
parks on the same buffer. A miss that finds no free buffer, or that arrives
while an invalidate-all is waiting or while another load waits without a
buffer, or whose line's fill has already written back and is still replaying
its loads, parks without a buffer and keeps its line address. Younger
requests carry on past all of them.

When a buffer is free and no invalidate-all is waiting, the loads parked
without a buffer replay one at a time, in turn by load ID from the one after
the last replayed, and a replay that still misses allocates the fill of its
line in L3. While any load waits without a buffer, only such a replay
allocates, so new misses cannot take the freed buffers ahead of it. Every
load parked on that line joins the fill, including one whose replay is in the
pipeline at that moment. The fill's age mask is the AND of the age
masks of all its loads, including secondary misses that join later, which is
the mask of the oldest of them, so the write-back merges exactly the stores
older than every waiting load. Younger stores of the line stay held.

A fill buffer holds the line address, the victim way, 256 data bits and that
age mask. The AR channel takes one read every two cycles at most, lowest
buffer index first, and R beats are registered at the port before use.

After the last beat the fill buffer writes the line back in four consecutive
array slots. Each word is selected when its slot is planned, merged one cycle
before the slot with the store-buffer entries in the fill's age mask (the
youngest for each byte), and its parity is computed on the way to the macros.
Entries that L2 has already answered with OKAY take part, because they stay
in the buffer until the write-back. The tag, valid bit and replacement state
are written with the last word. The waiting loads then replay one a slot,
lowest load ID first, ahead of new requests, each forwarding only from the
entries in its own age mask, and respond as hits.

If an entry of the fill's line retires with a write error before the fill's
last write-back slot, or in the same cycle, the fill is cancelled. It still
writes back its data but does not set the valid bit. Its waiting loads
replay, miss again and fetch the line afresh, which no longer holds the
refused bytes.

Parity errors
-------------

A tag parity error in a valid way clears that way's valid bit and is logged
with its set, way and kind. Hit or miss is then decided on the clean ways
alone, so an error in another way never turns a clean hit into a miss. This
holds for loads and stores. When several valid ways fail in one lookup, every
failing way is cleared and one event is logged for the lowest of them.

A lookup of a load is a parity event when it finds a data parity error in its
hit way, or finds no clean hit while some valid way had a tag parity error.
Each miss table entry keeps a ``parity_seen`` flag for its load. At the first
parity event the load logs it, clears the way or ways, sets the flag and parks
as a miss, so the line is fetched again. At the second parity event of the
same load it responds with ``core_rsp_error`` set, logs a repeated event,
clears the failing way or ways, counts in COUNT_REPEAT and fetches nothing.
This covers a stuck tag bit as well as a stuck data bit, because a replay that
misses on a way whose tag failed is itself a parity event, so a hard fault
cannot hold a load forever. From release 1.2 that response also sets the
hard-fault flag (see Hard-fault flag).

A parity clear of a way, by the lookup of a load or of a store, also counts
as a parity event for every other load that still waits to replay from the
fill that wrote that way. Without this, a load whose way is always cleared by
another lookup before its own replay (a load earlier in load ID order, or a
store to the line) misses without an event of its own and is refetched
without end.

The INJECT register inverts one chosen parity bit at the next fill's
write-back, in all four data words or in the tag entry. It lets the testbench
and the system software exercise the whole recovery path, in the sense of the
fault injection described in "System-Level Test Architectures and
Standards", section "Hardware/Software dependability analysis from
High-Level descriptions". Store drain writes are never injected.

AXI errors
----------

An R beat with a response other than OKAY fails the whole fill. Its remaining
beats are still taken, the line is not installed and its way stays invalid,
one read error is logged after the last beat, every load waiting on the fill
is answered through a replay slot with ``core_rsp_error`` set, and held
stores are released.

A B response other than OKAY is logged with the entry's set and hit way. It
clears that way's valid bit if the entry still holds the way, because the
array may hold bytes that L2 refused, strips that way from every other entry,
and cancels a pending fill of the entry's line as described above. The entry
is never merged into a fill, and it is freed without waiting for one. Until
the head reaches it, it takes no part in any lookup compare, so no load
forwards its bytes and no hold, way strip or line match sees it.

Invalidate-all
--------------

No hardware keeps the two cores' caches coherent, so the register file has an
invalidate-all command (CONTROL bit 0). The recovery controller holds
``invalidate_request`` high until the core returns ``invalidate_done``. While
the request is high, no fill is allocated, so new misses park without a
buffer, and hits carry on. When every fill buffer is free, which is after every
pending fill has written back and its loads have replayed, every valid bit
and every store-buffer hit way is cleared in one cycle. A store entering the
buffer in that cycle enters without a hit way, and a request in L2 sees the
cleared state. ``invalidate_done`` pulses in the next cycle, the register write
is acknowledged, and the controller takes no new command until the request
has fallen.

Register port and recovery
--------------------------

Crossing
~~~~~~~~

``l1d_reg_cdc`` carries each register command from ``reg_clk`` to ``clk`` and
its acknowledge back. Every register port input is registered on ``reg_clk``
first, and ``reg_ack`` and ``reg_rdata`` are ``reg_clk`` registers. The request
crosses as a level through a two-flop synchronizer, and the command fields
follow as qualified data that the ``reg_clk`` side holds still while the
request is high. The acknowledge returns the same way, with the read data held
still on the ``clk`` side. This is the handshake form of synchronizer in the
sense of "System-Level Test Architectures and Standards", section "Clock
Domain Crossing Static Verification".

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - State
     - ``reg_clk`` side
   * - IDLE
     - When the registered request is 1 and the synchronized acknowledge is
       0, capture address, write flag and data, raise the request to ``clk``
       and go to WAIT.
   * - WAIT
     - When the synchronized acknowledge is 1, capture the read data, raise
       ``reg_ack``, drop the request to ``clk`` and go to DONE.
   * - DONE
     - Hold ``reg_ack`` high until the registered request is 0, then drop it
       and go to IDLE.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - State
     - ``clk`` side
   * - IDLE
     - When the synchronized request is 1, issue the command to
       ``l1d_recovery`` for one cycle and go to BUSY.
   * - BUSY
     - If the synchronized request falls, set ``aborted``. When the command
       is done, go to IDLE without acknowledging if ``aborted`` is set or the
       request is 0. Otherwise hold the read data, raise the acknowledge and
       go to ACK.
   * - ACK
     - When the synchronized request is 0, drop the acknowledge and go to
       IDLE.

The crossings, which the crossing check must find, are these:

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - From
     - To
     - Kind
   * - ``u_reg_cdc.cmd_req`` (``reg_clk``)
     - ``u_reg_cdc.u_req_sync``
     - two-flop synchronizer
   * - ``u_reg_cdc.ack`` (``clk``)
     - ``u_reg_cdc.u_ack_sync``
     - two-flop synchronizer
   * - ``u_reg_cdc.hold_write``, ``hold_addr``, ``hold_wdata``
     - ``cmd_write``, ``cmd_addr``, ``cmd_wdata``
     - data qualified by the request synchronizer
   * - ``u_reg_cdc.rdata_hold``
     - ``reg_rdata``
     - data qualified by the acknowledge synchronizer
   * - ``rst_n``
     - ``u_reg_cdc.u_clk_reset_on_reg``
     - two-flop synchronizer in ``reg_clk``, whose output masks the
       synchronized acknowledge

Three details make each reset of one side safe alone. ``reg_ack``, once
raised, stays high until ``reg_req`` falls, whatever the ``clk`` side does. A
new request passes to ``clk`` only when the synchronized acknowledge is low.
``rst_n`` reaches the ``reg_clk`` side only as data, through its own
two-flop synchronizer, and masks the synchronized acknowledge there, so its
assertion and its release both act at ``reg_clk`` edges. The acknowledge
synchronizer itself is reset by ``reg_rst_n`` alone. For up to two
``reg_clk`` cycles after ``rst_n`` falls the handshake can still take an
acknowledge raised before the reset. The ``clk`` side's read data and command
fields have no reset, and a command carried out again after the reset
rewrites the read data ten ``clk`` cycles after ``rst_n`` falls at the
earliest, so a transfer cut by a ``clk`` reset never returns a mix of two
values.

Recovery controller
~~~~~~~~~~~~~~~~~~~

``l1d_recovery`` holds every register of the map and carries out each command
in one ``clk`` cycle, except invalidate-all, which ends when the core reports
it done. It takes in one cycle one event from each of three sources: the load
pipeline (a tag, data or repeated parity error in L3), the fill buffers (a
failed fill) and the AXI master (a write error). It registers them and logs
them in the next cycle, in that order, into distinct entries. One lookup can
find two events (a tag parity error in another way and a data parity error
in the hit way), so the load pipeline's events wait in a queue of four and
leave it one a cycle. A register read returns the value at the start of its
``clk`` cycle. A log clear and an event in the same cycle act in that order,
so the clear loses no event. The log, counter and injection rules are given
with the registers in the interface manual.

The queue's drop rule is a known limitation of the counters and the log, in
both releases. The two events of one lookup are registered after L3 and
enter the queue in the next cycle, the tag event first, while the oldest
event leaves for the log in every cycle in which the queue is not empty. When
the queue holds four events as a pair arrives, the tag event takes the last
entry and the data event, the newest, is dropped. A single event always finds
room. The drop is recorded nowhere (log_overflow is set only by a full log),
and the cache's own handling of the error is not affected.

Only the data event of a pair can be dropped, so a repeated tag parity error,
which always comes alone, is always logged. The queue fills only when lookups
with two events outrun the log. Three of them in consecutive cycles fill an
empty queue, and a fourth in the next cycle loses its data event. Errors that
arise in resident lines, in a tag way and in a data way of the same sets, can
do this on back-to-back loads. A replay that finds its data parity error again as the fourth such
lookup then ends its load with ``core_rsp_error``, while COUNT_DATA,
COUNT_REPEAT and the log miss the event. Release 1.2 changes only metal and
leaves the queue as it is, and its flag is taken ahead of the queue.

No testbench run reaches the drop. The testbench makes parity errors only by
injection into a fill, and a lookup clears the ways whose errors it finds. A
lookup with two events therefore uses up one injected tag way and one
injected data way, and such a way lasts only while its fill buffer is held by
the loads that wait on it. With four fill buffers at most two such lookups
can come without a write-back between them, and each write-back leaves four
cycles in which the queue drains, so the queue holds at most three events.
Errors that arise in a line after its fill are not bound this way, so the
rule stands as a limitation that is listed and not shown by a run.

Hard-fault flag
~~~~~~~~~~~~~~~

From release 1.2 the block has one flag for the safety software. Release 1.2
(layout R13) added it to release 1.1's layout R12 by a metal-only change on
its spare cells, and every later layout synthesizes it with the rest of the
RTL. It tells a later poll that a hard fault has occurred, which is a parity error
found again after the refetch of its line, so that the load ended with
``core_rsp_error``. The log cannot serve, because it can be full and
clear_log is routine upkeep, and neither can COUNT_REPEAT, which
clear_counters clears. Both also lose the events that the queue drops.

.. list-table::
   :header-rows: 1
   :widths: 14 16 22 48

   * - Bit
     - Field
     - Release
     - Function
   * - STATUS[3]
     - repeat_seen
     - From 1.2. Reads 0 in 1.1.
     - A load has ended with ``core_rsp_error`` for a repeated parity error
       since the last clear_repeat or ``rst_n``.
   * - CONTROL[3]
     - clear_repeat
     - From 1.2. Acts on nothing in 1.1.
     - A write of 1 clears repeat_seen.

The load pipeline raises ``rsp_repeat_error`` in L3 when a load's lookup logs
a repeated event, which is exactly when the load's response carries
``core_rsp_error`` for a parity reason. A load answered with
``core_rsp_error`` because its fill failed does not raise it. The flag's next
state is ``rsp_repeat_error | (repeat_seen & ~clear_repeat)``, so it is set at
the same edge as the response register and reads 1 from the cycle in which
``core_rsp_valid`` carries that response. It does not pass through the event
queue, so an event that the queue or the log drops still sets it. A set and a
clear in the same ``clk`` cycle leave it set. clear_log, clear_counters,
invalidate-all, LOGi, INJECT and MBIST writes leave it unchanged. ``rst_n``
clears it with the other registers of the recovery controller, and
``reg_rst_n`` alone does not. It is read through STATUS like the other
fields, so it reaches ``reg_clk`` in the register read data and adds no
crossing.

In R13 the flag is a spare sg13g2_dfrbpq_1 of the group nearest the response
register, reset by the synchronized ``rst_n``. The group's spare mux2 is its
scan mux on ``scan_en``, and it is spliced into the nearest ``clk`` chain,
which becomes one flop longer. Spare gates make the next state, the
CONTROL[3] decode and the STATUS read term. Only Metal1 to Metal4 and Via1 to
Via3 change.

The mapping uses 15 spare cells of five groups on one row. Eight lie beside
the response register (the flop, its scan mux, three NAND gates and an AOI
gate with an inverter for the next state, and a buffer that drives the flag
west) and four beside the recovery controller's read register (the CONTROL[3]
decode, its buffer, and an AOI gate with an inverter for the read term). The
two groups lie about 690 um apart. The flag crosses in one wire, within the
800 um that an sg13g2_buf_2 drives under the transition limit. The clear
crosses through the buffers of the three groups between them, because one
wire of that length into a gate input breaks the antenna rule on Metal3, and
a diode would be a new cell. The flag's reset is the branch of the
synchronized ``rst_n`` that resets the response register.

The change may route again at most 50 nets, a bound taken from the mapping
before the run. Each of the 15 spare outputs gets a new net. 20 nets gain or
lose a pin: 9 signals that gain a branch, the chain link in front of the
flag, the read term and the 9 tie nets of the five groups. A net that only
gains a pin keeps its wiring, Metal5 included, and gets a branch on Metal2 to
Metal4. A spare output may lie under a neighbour's wire, which is then routed
again, so at most 15 neighbours more.

MBIST
-----

``l1d_mbist`` runs March C- on all twelve macros in parallel through their
BIST ports: write 0 everywhere, then ascending read 0 and write 1, ascending
read 1 and write 0, descending read 0 and write 1, descending read 1 and write
0, and a final read 0 everywhere. Each operation takes one cycle, so the
march over 512 addresses takes 5,120 cycles, and a run ends 5,129 cycles
after it starts. The tag macros take part only at
addresses 0 to 63, through their own memory enable. The write data of each
macro is all zeros or all ones, inverted in the first element for the macros
selected by the fault injection map, and the bit masks are all ones.

Read data is compared through the load pipeline's capture registers, which
load from A_DOUT in every cycle, with no enable, so the comparison runs two
cycles behind the read. Only used bits are compared: 64 data bits, parity bits
[7:0], and tag bits [22:0] and [54:32]. A mismatch sets the macro's bit in the
fail map.

A run starts when ``mbist_en`` is high as the synchronized ``rst_n`` ends, and
again on a rerun write while ``mbist_en`` is high and no run is in progress.
While it runs the core port is blocked. The results are on ``mbist_done`` and
``mbist_fail`` and in the MBIST register.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - mbist
     - Drives
   * - ``clk``
     - 8.333 ns
     - 40 ns
     - 8.333 ns
     - every cache flop, the macros' A_CLK and A_BIST_CLK
   * - ``reg_clk``
     - 33.333 ns
     - 40 ns
     - 33.333 ns
     - the register port side of ``l1d_reg_cdc``

The two clocks are asynchronous. In the shift mode both run at 40 ns (25 MHz),
and a scan capture cycle runs at the same period.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
   * - func
     - 0
     - 0
     - 0
   * - shift
     - 1
     - 1
     - 0
   * - mbist
     - 0
     - 0
     - 1

The mode pins are static and change only while both resets are asserted.
``test_mode`` bypasses both reset synchronizers, so the reset pins reach the
flops directly and the scan chains control every reset. ``scan_en`` is the
test enable of every clock gate and the scan enable of every scan flop.

Resets
~~~~~~

Each clock has an active-low reset, ``rst_n`` and ``reg_rst_n``. Each is
asserted asynchronously and released through ``l1d_reset_sync``, a two-flop
synchronizer in its own domain, so the domain leaves reset on the second
rising edge of its clock after the pin rises. No port accepts a transfer while
the logic behind it is in reset: ``core_req_ready``, ``core_rsp_valid``, every
AXI valid, ``m_axi_bready`` and ``m_axi_rready`` are low while ``clk`` is in
reset, and ``reg_ack`` is low while ``reg_clk`` is.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Minimum
     - Effect when asserted alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Clears the state of every ``clk`` unit (pipeline, miss table, store
       buffer, fill buffers, valid and replacement bits, AXI master,
       register file, MBIST) and every output register, and the ``reg_clk``
       flops that synchronize the acknowledge. Data registers that are always
       written before use (store-buffer entries, fill data, capture
       registers, pipeline addresses) have no reset. Outstanding loads are
       dropped, and L2's port is reset with it. A
       register transfer in flight is not cut: its command is carried out
       again after the reset and then acknowledged, or it had already been
       acknowledged.
   * - ``reg_rst_n``
     - 3 ``reg_clk`` cycles
     - Clears the ``reg_clk`` side of the crossing, ``reg_ack`` and
       ``reg_rdata``. The cache and the register file are untouched. A command
       already passed to ``clk`` finishes without an acknowledge, and the next
       request is served only after that.

The ``rst_n`` minimum is twice the synchronizer's depth, which lets both of
its flops and L2's port, reset by the same pin, see the reset under any phase
of the pin. The ``reg_rst_n`` minimum must let the ``clk`` side see the request
fall and drop its acknowledge, which takes at most 4 ``clk`` cycles (two for
the synchronizer, one for the state change and one for the acknowledge
register), or 33.3 ns. Three ``reg_clk`` cycles are 100 ns, so the
acknowledge is low before the ``reg_clk`` side can take a new request. When
both resets are asserted together, each meets its own minimum.

``rst_n`` is also the AXI interface's reset. AXI4 requires both ends of an
interface to be reset together, so L2's port for this master is reset with
it, while L2's contents are kept. Otherwise a write data beat after the reset
could pair with an address accepted before it, or an old read burst could
fill a new fill buffer of the same ID.

The first access is allowed in the first cycle after the synchronized reset
ends. ``core_req_ready`` rises at the earliest on the second ``clk`` edge after
``rst_n`` rises.

Floorplan
---------

Outline
~~~~~~~

The outline follows from the cell and macro areas at 53% starting
utilization and a 1.6:1 core. Starting utilization is the synthesized cells
(after the scan swap) and the macros over the core area. The cell area below is
that of the trial netlist (31,748 cells, ``SB_DEPTH`` 16). The floorplan
script computes the outline again by the same rule from every new netlist, and
the figures in this section move with it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - 512x64 macro
     - 784.48 x 191.34 um = 150,102 um2, four of them
   * - 512x16 macro
     - 236.8 x 191.34 um = 45,309 um2, four of them
   * - 64x64 macro
     - 784.48 x 64.36 um = 50,489 um2, four of them
   * - Macro area
     - 983,603 um2
   * - Cell area after scan
     - 557,678 um2 synthesized, plus 94,392 um2 for the larger scan flops,
       652,070 um2
   * - Core area at 53%
     - (652,070 + 983,603) / 0.53 = 3,086,176 um2
   * - Core at 1.6:1
     - 2221.92 x 1387.26 um (4629 sites of 0.48 um, 367 rows of 3.78 um),
       53.07% utilization
   * - Die
     - core plus 20.16 um at the west and east and 22.68 um (six rows) at
       the south and north, 2262.24 x 1432.62 um

The margins hold the power ring (4 um from the core, two rings 5 um wide and
2 um apart, 16 um in all) and leave at least 4 um to the die edge. The south
and north margins are whole rows, so the die origin stays on the row grid.

Macro columns
~~~~~~~~~~~~~

Every macro has all its signal pins on one long edge (the bottom edge in R0)
and blocks Metal1 to Metal4. Every macro keeps R0 or MX, so its pin edge faces
a channel of logic. The macros stand in two columns against the south edge,
ways 0 and 1 flush with the west edge of the core and ways 2 and 3 flush with
the east edge. Between the columns lies the spine, and above them the north
band.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - West column (east column) from south to north
     - Orient
     - y from (um)
     - y to (um)
     - Pins face
   * - south strip
     -
     - 0
     - 25.20
     -
   * - ``u_data1`` (``u_data3``)
     - MX
     - 25.20
     - 216.54
     - data channel
   * - data channel
     -
     - 216.54
     - 316.68
     -
   * - ``u_data0`` (``u_data2``)
     - R0
     - 316.68
     - 508.02
     - data channel
   * - gap
     -
     - 508.02
     - 538.02
     -
   * - ``u_tag2`` (``u_tag3``)
     - MX
     - 538.02
     - 602.38
     - tag channel
   * - tag channel
     -
     - 602.38
     - 672.42
     -
   * - ``u_tag0`` (``u_tag1``)
     - R0
     - 672.42
     - 736.78
     - tag channel
   * - gap
     -
     - 736.78
     - 766.92
     -
   * - ``u_parity0``, ``u_parity1`` (``u_parity2``, ``u_parity3``)
     - MX
     - 766.92
     - 958.26
     - north band
   * - north band
     -
     - 958.26
     - 1387.26
     -

Coordinates are from the core's south-west corner, with each macro snapped up
to the 0.48 x 0.42 um grid. The heights do not depend on the outline. The west
column spans x 0 to 784.48 um and the east column x 1437.12 to 2221.60 um, so
the spine is 652.64 um wide and the column 958.26 um high, which leaves a
north band of 429.00 um. The parity pair of each column sits on its spine
side, 5 um apart (west x 306.24 to 784.48, east x 1437.12 to 1915.84), so the
rest of that level of the column is logic beside the west and east edges.

The data channel (100.14 um) and the tag channel (70.04 um) come from the
review's track count, which found about 375 nets between two 512x64 macros and
the spine and about 305 for two tag macros. Each channel is held to 60% of its
Metal3 and Metal5 tracks, which is 193 nets for a data channel and 134 for a
tag channel. To stay within that, the two macros of a channel share their
write data and address nets, bit masks are driven from 8 byte-enable nets (2
way-select nets on a tag macro) fanned out beside the pins, BIST write data
and masks are decoded beside the pins from one pattern net per macro, unused
tag bits are tied beside the macro, and the logic that combines the two
macros' read data (the partial way select, the byte parity and the BIST
compare) is fenced into the channel, where no other cell may stand. The
capture registers and the tie cells of constant macro pins are fixed in the
rows beside their pins. Rows keep a 10 um halo from every macro so that the
pin edges stay free for the router. The trial placement carries about 266
nets out of each data channel and 129 and 146 out of the tag channels, so the
data channels exceed their budget. A full two-way select of data and parity
inside the channel would bring them within it. It was left out at RTL freeze
because every routed layout closed detailed routing with no violation, and
the global route leaves at most one track over the adjusted capacity at a
channel's mouth.

The 35 um gaps between back-to-back macros hold one row for spare cells
between the 10 um halos (with 30 um the row cut leaves none). They are needed
because without them a point inside the parity or tag macros lies about
140 um from the nearest row in the vertical direction alone, which leaves no
room for the 150 um spare-cell distance.

The south strip holds spare cells and decap. The data channel holds the
capture registers, the byte parity trees and the two-way partial select of
its column, and it opens into the spine, where the two columns' halves are
selected and merged with the store buffer's forwarded bytes. The tag channel
holds the tag capture, parity and compare for its two ways. The north band
holds the core port logic under the core pins, the store buffer beside it
toward the center, the fill buffers and AXI master under the AXI pins, and
the recovery controller, register crossing and MBIST controller near the west
edge, beside the register and test pins. Buses from the north pins therefore
reach their logic without crossing a macro, and Metal5 carries east-west wires
over the macros between the power straps.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 62

   * - Edge
     - Pins
     - Layer
     - Placement
   * - north
     - 441
     - Metal4
     - Evenly over the core width, at 2221.92 / 441 = 5.04 um pitch.
   * - west
     - 96
     - Metal3
     - From the top of the core down at 4.2 um (ten tracks), beside the north
       band, down to 984.1 um.

The core sits to the west of the block's channel and L2 to the east, so the
north edge carries, from west to east: the core request group, the core
response group, ``clk`` and ``rst_n``, then the AXI write address, write data,
write response, read address and read data groups. Within a group the signals
follow the order of the top's port list, and each bus runs from bit 0 at the
west. The west edge carries, from north to south, the register port group
(``reg_clk`` first) and then the test group, in port list order, each bus from
bit 0 at the north. ``clk`` therefore lands at x 904 um, above the spine. The
order is written in ``flow/pin_order.txt`` and the pin script follows it.

Spare cells and decap
~~~~~~~~~~~~~~~~~~~~~

Spare-cell groups stand on a grid of 13 columns across the core and rows in
the south strip, both channels, both macro gaps and the north band, 130
groups in all. Groups in a channel join the channel's fence and hold no flop,
because clock buffers are kept out of fences. In the routed layout (run R12)
the groups hold 2.49% of the cell area and the farthest point of the core
lies 146.5 um from one, inside the 150 um limit. A group is one
sg13g2_dfrbpq_1, one sg13g2_mux2_1, one sg13g2_a21oi_1, one sg13g2_buf_2, two
sg13g2_nand2_1, two sg13g2_nor2_1 and two sg13g2_inv_1 (125.2 um2), before the
spare margin of 1.25 that the flow applies to reach 2% after timing repair.

Decap cells fill at least half of the empty row sites, before detailed
routing, and filler cells the rest. Metal and active fill follow the kit's
density rules.

Fill capacitance
~~~~~~~~~~~~~~~~

Metal fill is drawn into the GDS alone, after the routed database is written,
and the sign-off's extraction reads only the database. Fill shapes loaded
into the database as fill leave its SPEF unchanged too (run R9, with the
layout's 810,175 fill shapes as the DEF's fill section, and run R12, with
829,317, on the sign-off's version 1.6d). Timing on the filled
layout is therefore checked by the project's own ``make fill-timing``, which
puts the fill shapes of the final GDS into a copy of the routed design as
grounded metal, extracts both copies with the kit's rules and times every
mode with each. Grounded fill gives a wire at least the capacitance that the
same fill gives it floating, so the check bounds what the fill adds, for its
real shapes.

A bound per layer, from the fill's geometry alone, is far looser. It puts
fill at its clearance on both sides of a wire over the whole length, the
next layer below and above covered over the largest share of a line that its
pattern allows, and farther layers as whole planes, and takes the largest
rise over every context that the extraction rules give. In a routed area
most wire sides face another wire, not fill, so no net reaches it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Fill shapes (um)
     - Clearance to wires (um)
     - Line coverage
     - Bound (fF/um)
   * - Metal1
     - 2 x 5 at 1.2, then 1 x 1 at 0.8
     - 0.45
     - 0.81
     - 0.068
   * - Metal2
     - 3 x 3 at 0.6, then 1 x 1 at 0.42
     - 0.42
     - 0.83
     - 0.105
   * - Metal3
     - 3 x 3 at 0.6, then 1 x 1 at 0.6
     - 0.42
     - 0.83
     - 0.109
   * - Metal4
     - 3 x 3 at 0.6, then 1 x 1 at 0.6
     - 0.6
     - 0.83
     - 0.092
   * - Metal5
     - 3 x 2 at 1.0
     - 0.50
     - 0.75
     - 0.102

``make fill-timing-bound`` adds these figures to every net through the
extraction rules (half to each side's ground entry) and times the modes in
the same way. Setup at the slow corner and hold at the fast corner, run R12:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, no fill (ns)
     - Setup, layout's fill (ns)
     - Setup, bound (ns)
     - Hold, no fill (ns)
     - Hold, layout's fill (ns)
     - Hold, bound (ns)
   * - func and mbist
     - +0.914
     - +0.927
     - -0.357
     - +0.082
     - +0.083
     - +0.060
   * - shift
     - +4.849
     - +4.774
     - +4.332
     - +0.082
     - +0.083
     - +0.060

The layout's fill adds 31.6 pF to the routed design's wires, at most 0.062
fF/um on any net, against 358 pF under the bound. Grounded fill also loads the
clock wires. On the read paths of the data macros, which are the worst, it
delays the capture registers' clock a little more than the macro's, so setup
reads 0.013 ns better with the fill. The bound fails on the load-hit path from
``u_load_pipe.l3_address[20]`` to ``u_load_pipe.rsp_rdata[37]``, the tag
compare, way select and merge of L3, whose 27 cells and their wires between
the north band and the spine all take the bound's fill on both sides. It is
listed as a weakness of the estimate, not of the layout (in R11 the bound
failed by 1.385 ns on a write-data path through sg13g2_inv_1 stages). The
check extracts with the kit's nominal rules, while the sign-off times the slow
corner with 1.12 times their capacitance, and on R12 both read almost the same
worst setup slack (+0.914 against +0.911 ns), because the worst path, a macro
read, carries almost no wire. It is the difference that the fill makes that
carries over to the sign-off's figure. The fill is floating and never touches
the supply grid, so the static drop analysis, which reads only the grid, holds
for the filled layout as it stands.

Power grid
----------

The grid has Metal1 rails along the rows, Metal5 straps running east-west,
TopMetal1 straps running north-south, and a ring on Metal5 and TopMetal1. The
TopMetal1 straps are 3.2 um wide at 75.6 um pitch for each net, and connect
to the Metal1 rails through via stacks and to the Metal5 straps. Over the
logic, Metal5 straps are 1.8 um wide at 75.6 um pitch for each net.

The macros' supply pins are upright Metal4 stripes: VSS! over the whole
height, VDD! over the 38.8 um next to the pin edge, and VDDARRAY! over the
rest, which on the 64x64 macro is only 18.9 um high (at the top in R0, at the
bottom in MX). Each macro gets its own Metal5 straps, 3 um wide at 45 um pitch
with VDD and VSS 8 um apart, offset so that a VDD strap runs along the middle
of its VDDARRAY! band. The grid script checks that every supply band of
every macro is crossed by a whole strap of its net. No signal uses TopMetal1.

Taps and the chip's supply lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's TopMetal2 feeds the grid through five taps per net onto the
TopMetal1 straps. Each net has its own TopMetal2 line, which runs east-west
across the whole block, because a single line at one height cannot reach the
straps of both nets. The lines are 20 um wide and 10 um apart, centred on the
core's mid-height (y 718.2 um in die coordinates), which keeps the longest run
along a strap to half the core height.

.. list-table::
   :header-rows: 1

   * - Line
     - From y (um)
     - To y (um)
     - Taps at x (um)
   * - VSS
     - 693.2
     - 713.2
     - 260.56, 714.16, 1167.76, 1545.76, 1999.36
   * - VDD
     - 723.2
     - 743.2
     - 222.76, 676.36, 1129.96, 1583.56, 2037.16

A tap stands at the middle of its net's line (y 703.2 um for VSS and 733.2 um
for VDD), on the TopMetal1 strap of the net nearest to 1/10, 3/10, 5/10, 7/10
and 9/10 of the core width, so each tap feeds an equal fifth of the width.
The tap x positions above are those of the present grid. These points are the
power sources of the drop analysis. ``scripts/power_taps.py`` writes them
from the routed layout and ``flow/supply_lines.txt``, which holds the lines
and the corridor, and the layout check fails when a tap lies off its own
line, on the other net's line or off a strap of its net.

Both lines are wider than 5 um and run side by side over the whole block, so
the kit's rule TM2.bR asks 5 um between them, and they keep 10 um. The
corridor that holds them runs from y 688.2 um to 748.2 um over the whole
width. It adds 5 um on each side of the lines, which covers both the 3 um
that TopMetal2 fill keeps from other TopMetal2 and the TM2.bR spacing.

TopMetal2 fill
~~~~~~~~~~~~~~

The kit's rules TM2.c and TM2.d ask for a global TopMetal2 density between
25% and 70%, and the chip's lines over the block alone give about 3%. The
block therefore draws TopMetal2 fill in its own top cell, outside the
corridor: squares 8 um wide at a 12 um pitch (4 um apart), within the fill
rules TM2Fil.a and TM2Fil.b (at least 5 um wide and 3 um apart). With the
corridor left free the fill covers 41.8% of the die (runs R10 and R11). The fill is
floating and never touches the grid. The abstract obstructs TopMetal2 over
the whole outline except the corridor, so the chip routes nothing over the
fill and reaches the taps through the corridor alone. The layout check
measures TM2.bR on the fill together with the chip's two lines.

Drop budget
~~~~~~~~~~~

Static drop is limited to 2% of the supply on each net at 1.25 times the
power of back-to-back load hits. Drop scales with current, so this is 1.6% at
the workload's own power, which is the figure that sign-off measures at the
typical corner (19.2 mV at 1.20 V). The block is one level, so it takes the
whole budget below the taps.

In the workload every cycle reads four data macros (68.9 pJ each at the
typical corner), four parity macros (19.6 pJ) and two tag macros (39.1 pJ),
432 pJ in all, or 52 mW at 120 MHz. With about 28 mW of logic and clock tree
the estimate is 80 mW, 67 mA on each net. A resistive model of the straps
above, with the macro currents placed on the macros and the logic spread over
the rest, gives about 9.1 mV (0.76%) at the far south corners. That leaves a
factor of 2.1 for the vias, the power estimate and current crowding, and the
sign-off drop analysis on the routed layout replaces this estimate.

Clocking
--------

The ``clk`` pin is on the north edge at x 925 um, above the spine. About
3,800 sinks hang on ``clk`` itself before the tree is built: the flops, the
24 macro clock pins (A_CLK and A_BIST_CLK, at the middle of each macro's pin
edge) and the 33 clock gates, behind which the rest of the 6,500 flops stand.
They fall into five regions of the floorplan, and the tree has a trunk of
sg13g2_buf_16 cells with one tap for each region:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Region
     - Sinks (R12)
     - Trunk
   * - North band, west of the pin
     - 1,144
     - root, tap at the centre of the region's sinks
   * - North band, east of the pin
     - 739
     - root, tap at the centre of the region's sinks
   * - Spine
     - 1,339
     - root, repeater on the floor of the north band above the tap, tap
   * - West macro column
     - 312
     - root, repeater on the floor of the north band above the tap, tap
   * - East macro column
     - 250
     - root, repeater on the floor of the north band above the tap, tap

The root stands 20 um below the pin. The floor of the north band is 10 um
above the highest macro, so the repeaters stand in the band's lowest rows,
where the spine and the columns open into it. A region's sinks are those
whose pin lies in it, and a clock gate takes its flops with it. The tree
builder then builds every tap's subtree and the gated branches from
sg13g2_buf_4, sg13g2_buf_8 and sg13g2_buf_16 (no size 1 or 2), with at most
eight sinks a buffer, the kit's fanout limit. With 8 sinks a leaf, the 1,339
sinks of the largest tap, the spine's, need four levels below it, and the
columns three.
The builder keeps the trunk's cells and balances the taps' arrivals and the
gated branches against the rest. To do so it adds buffers on the trunk's
nets and copies of the repeaters and taps. In R12 it put 10 buffers on the
root's net and 14 on the repeaters' nets, and made 32 copies, 24 of them of
the two column taps, whose sinks spread along the 764 um of each channel.
A sink is then eight to ten cells below the pin: the builder's buffer at
the port, the root, one or two buffers on the root's net, the repeater and
its buffer, the tap or its copy, and the subtree's levels.

The trunk's nets run on Metal4 and Metal5 at twice the width and spacing of
the layers (rule ``clock_trunk``), and the longest, from the root to the
east column's repeater, is about 1.3 mm. At twice the width, Metal4 has
about 0.3 ohm/um, so that wire adds about 50 ps of its own, and an
sg13g2_buf_16 drives its 0.3 pF with an edge of about 0.12 ns at the slow
corner, under the clock-path limit of 0.2 ns.

Each macro's clock pins are sinks of its column's tap. The column taps serve
the macro clock pins and the registers of the column, most of them the capture
registers in the channels, so a macro is clocked by the same subtree as the
registers that capture its read data. The registers that drive its pins stand
in the spine and the north band, on their own taps, and the builder balances
the taps to within the skew target. The offset of a macro's A_CLK from the
mean arrival of its driving registers and from that of its capturing registers
is held to the target below. The 133 MHz grade clocks the macros ahead of
their registers on a branch of their own, and holds their lead to a window
in place of this target (see 133 MHz grade).

The targets hold the physical arrivals, without the 5% derates and without
uncertainty, over every register and macro clock pin of ``clk``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Insertion delay, latest arrival
     - 1.85 ns
     - 1.20 ns
     - 0.85 ns
   * - Skew, latest minus earliest arrival
     - 0.20 ns
     - 0.15 ns
     - 0.10 ns
   * - Offset of a macro's clock from either register mean
     - 0.10 ns
     - 0.08 ns
     - 0.06 ns

The deepest sinks lie ten cells below the pin, and a buffer of the tree
takes 0.15 to 0.2 ns at the slow corner, which with the trunk's wires gives
the insertion target. The skew target at the slow corner keeps the port
registers well inside the sign-off's window of 300 ps about the mean arrival
and costs setup less than the 0.25 ns uncertainty, and the typical and fast
targets follow the cell delays, which are about 0.65 and 0.45 times those
of the slow corner. ``make clock-tree`` measures every figure at every corner
on the sign-off's extraction of the final layout, in the func mode (the
shift mode, which opens every clock gate, moves no arrival), and fails where
one is over its target. ``make clock-slew`` reads the slew at every pin of
both trees (buffers, gates and clock pins), and of the grade's macro
branch, in every mode at every corner on the sign-off's extraction of that
corner, and fails where one is over the clock-path limit. ``reg_clk`` has
its own small tree in the north band's west part, and its skew is held to the same
target.

Before routing, the layout times the trunk's nets by the layers that they
will be routed on. Whether its estimate also takes their double width is
not known, so the builder's balance can move once the trunk is routed, and
the targets are judged on the final layout only.

Clock gates (``l1d_clock_gate``, sg13g2_slgcp_1) serve the store-buffer
entries, the fill-buffer data and the log registers, with ``scan_en`` as their
test enable. A gate whose flops have an asynchronous reset is also enabled
while its domain is in reset, because a reset held low from power-up has no
falling edge, and in simulation those flops then take their reset value only
at a clock edge. After the tree the constraints are read again, so the port
budgets follow the real clock arrival.

Timing budgets
--------------

Setup is timed at the slow corner (1.08 V, 125 C) and hold at the fast corner,
with 0.25 ns setup and 0.05 ns hold uncertainty and 5% early and late derates
on cells and nets. Port delays are measured from the mean arrival of the clock
at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Path
     - Budget at the slow corner
   * - Macro read (L2)
     - A_CLK to A_DOUT is 6.42 to 6.56 ns, 6.89 ns with the 5% derate. With
       0.25 ns uncertainty, about 0.3 ns setup of a scan flop and 0.1 ns of
       derate on about 1 ns of clock tree, 0.8 ns remains, so nothing but a
       short wire may stand between A_DOUT and its capture register.
   * - Macro inputs (L1)
     - For data edges up to 0.6 ns and clock edges up to 0.2 ns, the enables
       (A_MEN, A_WEN, A_REN) need up to 0.97 ns of setup, at a 0.6 ns edge,
       and up to 0.58 ns of hold (0.35 ns at the fast corner). The address,
       write data and bit mask (A_ADDR, A_DIN, A_BM) have a negative setup
       time of -0.99 to -0.05 ns and a hold time of up to 1.11 ns (0.50 ns
       at the fast corner), so the enables set the budget. With the 5%
       derate on about 1.45 ns of clock tree that the request register and
       A_CLK do not share, the 0.1 ns offset that the tree allows between
       them and 5% on the data, (8.333 - 0.25 - 0.97 - 0.15 - 0.1 - 0.4) /
       1.05 leaves about 6.2 ns from the request register through the
       arbiter to the pins, up to 1 mm away.
   * - L3
     - (8.333 - 0.25 - 0.3 - 0.1) / 1.05 - 0.4 ns of clock to output gives
       about 6.9 ns of logic and wire. The store-buffer branch is the
       longest, at about 2.5 ns of gates plus the wire from the north band to
       the spine.
   * - Core inputs and outputs
     - 3.3 ns outside, so about 4.5 ns to a register near the pin. Load
       20 fF.
   * - AXI inputs and outputs
     - 4.6 ns outside, so about 3.2 ns to a register near the pin. Load
       50 fF.
   * - Register port
     - Half of 33.333 ns outside, on each side. Load 20 fF.
   * - Test ports
     - Half of their clock's period outside (20 ns in the shift mode, 4.17 ns
       for ``mbist_done`` and ``mbist_fail`` on ``clk``). Load 20 fF.
   * - Crossings and reset inputs
     - ``set_max_delay`` of 8.333 ns and no hold check, because each ends in a
       synchronizer or carries data that the handshake holds still.

Every input is driven by an sg13g2_buf_4. Every output comes from a register,
and no path runs from an input pin to an output pin. The constant AXI outputs
are ties and have no timing.

Slew limits and long wires
~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints of every mode limit the transition on data paths to 0.6 ns
and on clock paths to 0.2 ns, at every corner (``set_max_transition`` with
``-data_path`` and ``-clock_path`` on both clocks), so the sign-off's
electrical check holds every net to them. The library alone would allow
2.507 ns.

The data-path limit is the memories' input limit at the slow corner,
0.595 ns, taken for every data pin. It lies at the cell library's table
point of 0.641 ns, so no cell delay is read beyond a characterized slew,
and it keeps a slow edge from costing more than about 0.3 ns in the cell
that it drives. The memories' own limits are tighter at the typical and
fast corners (0.476 and 0.38 ns), and they measure an edge between 30% and
70% of the swing where the cells measure it between 20% and 80%, so the
same edge reads about 4/3 as long at a memory pin. The sign-off holds each
memory pin to its own Liberty limit at every corner. In R12 the slowest
memory input edge is 0.345 ns at the slow corner, 0.218 ns at the typical
and 0.135 ns at the fast one, and 4/3 of each stays under the memory's
limit.

The clock-path limit follows from the sign-off's limit of 0.15 ns at the
typical corner. Clock edges at the slow corner are about 1.45 times those
at the typical one, which gives 0.22 ns, and the limit is 0.2 ns at every
corner. The memories' clock pins accept 0.595 ns at the slow corner.

No wire is left longer than 800 um before the tree. The kit's signal wire
averages 2.07 ohm/um and 0.173 fF/um, so 800 um carries 140 fF and a
distributed delay of 0.11 ns of its own. An sg13g2_buf_2, the smallest buffer
that repair places on long nets, drives 140 fF with an edge of 0.45 ns at the
slow corner, inside the 0.48 ns that repair aims at. The nets from the spine
to the data, parity and tag macros (address, write data, bit masks, enables
and the BIST nets) run 500 um to 1.1 mm, so each gets a buffer on the way and
a driver sized for what is left.

Repair keeps a fifth of each slew limit in hand before the tree, and 30%
from global route on, because the sign-off's extraction of the routed
design reads some slews about 10% slower than the layout's own (0.54 ns
against 0.60 ns on one net of run R12a). The cells that the timing repairs
add or resize are held to the same margins. The repair of the routed design
mends only slews over a limit, so it works against a data-path limit of
0.5 ns, a sixth under the constraints' own (see Hold repair).

Hold repair
~~~~~~~~~~~

The memory inputs ask 0.36 to 0.52 ns of hold at the fast corner as the edge
at their clock pin grows from 0.05 to 0.2 ns, and about 0.85 to 1.1 ns at the
slow corner, so hold is repaired with the slow and the fast corner loaded
together, and the sign-off checks it at all three. Repair keeps 0.1 ns of hold
in hand everywhere and 0.05 ns more at the memory clock pins, the difference
that the sign-off's extraction once showed at them (run R5). The repair of the
routed design keeps 0.05 ns. In R12 the sign-off reads a worst hold slack of
+0.080 ns at the fast corner, +0.157 ns at the typical and +0.287 ns at the
slow one.

A hold cell delays every path through it. Repair therefore places one only
where each path through it keeps a setup aim: 1.5 ns after the tree, on
placement parasitics, and 1.0 ns from global route on, which is the aim that
the final check holds. A cell placed after the tree thus keeps 0.5 ns for
the routed wires that its paths have not yet seen. ``make hold-cost``
counts the hold cells of the final layout and fails where the setup slack
through any of them, on the sign-off's extraction at the slow corner in any
mode, is under 1.0 ns.

Hold repair runs after the tree, at global route and once more on the
extracted routed design. The repair of the routed design is kept because
routing leaves slews over the limit that no repair before it sees. Run
R12c left it out and ended with two pins over the limit at sign-off, one
of them (0.667 ns, a hold repair's delay cell) over it in the layout's own
extraction too. The routed repair works against a data-path limit of
0.5 ns, a sixth under the constraints' own, since the sign-off reads routed
slews up to about 12% slower (0.746 ns at that pin). It aims at 1.0 ns of
setup and 0.05 ns of hold, and its hold cells keep the 1.0 ns aim. The
layout's timing of the routed design otherwise agrees with the sign-off's
to within about 0.03 ns.

Test structures
---------------

Scan
~~~~

Every flop becomes a scan flop after the floorplan, and eight chains are
stitched by location after global placement: chains 0 to 6 on ``clk``
(``scan_in[6:0]`` to ``scan_out[6:0]``) and chain 7 on ``reg_clk``. No chain
mixes clocks, so no lockup latch is needed. The chains of one clock are
balanced to within one flop. In R13 the hard-fault flag makes one ``clk``
chain a flop longer (see Hard-fault flag). Each chain ends on a flop with a
reset that is not a synchronizer's first stage, so ``scan_out`` is known from
the first cycle of reset on and never carries a metastable value. ``scan_en``
gets its own buffer tree. In the RTL ``scan_out`` is driven 0, and the chains
exist only in the layout.

Memory BIST
~~~~~~~~~~~

The macros' own BIST ports are driven by ``l1d_mbist`` (see MBIST above), so
the functional data paths to the macros carry no test multiplexers. The
results are readable through the register port, which is the kind of
instrument access that "System-Level Test Architectures and Standards"
describes in its opening section. The BIST simulation runs on the final
netlist as part of the hand-off.

133 MHz grade
-------------

Release 1.3 is a second layout of release 1.2's function for the MCU's
faster part, in which both cores run at 133 MHz. It is built from the RTL and
testbench of release 1.1 with the patches of ``eco/``, and closed with
``clk`` at 7.5 ns in func and mbist. It takes release 1.1's place in the
chip: the die and core, the pin order and sides, the ring, the TopMetal1
straps, the five TopMetal2 taps of each net and the TopMetal2 corridor are
those of release 1.1, and no macro moves. Its constraints are in
``constraints/grade133/``, its layout settings and clock scripts in
``flow/grade133/``, and ``make grade133`` builds it in ``build/grade133/``.

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - mbist
   * - ``clk``
     - 7.5 ns
     - 40 ns
     - 7.5 ns
   * - ``reg_clk``
     - 33.333 ns
     - 40 ns
     - 33.333 ns

Every other target of this specification holds for the grade as written.
The port budgets stay in nanoseconds (core 3.3 ns, AXI 4.6 ns), because
they are the neighbours' own gates and wires, so the block's share of each
port path shrinks by the whole 0.833 ns. The crossings and reset inputs are
bounded by 7.5 ns. The drop limit is 1.6% at the workload's power at 7.5 ns.

Synthesis and outline
~~~~~~~~~~~~~~~~~~~~~

The grade's synthesis reads the 7.5 ns constraints with the same settings
as release 1.1 (a late cell derate of 15%). It gives 31,635 cells,
6,552 of them registers, and 655,223 um2 of cells after the scan
swap (560,120 um2 before it). The core of release 1.1 holds 983,603 um2 of
macros, so a netlist of 639,900 to 670,800 um2 keeps the starting
utilization within 0.5% of 53%. The grade's settings give the core's size
(``CORE_SIZE``) in place of the outline script's sizing from the netlist,
and its starting utilization is 52.97%.

Macro clock
~~~~~~~~~~~

At the slow corner A_CLK to A_DOUT takes 6.42 to 6.56 ns on the 512x64
macro, and the read of a data macro into its capture register used 7.42 ns
of 8.333 in R12. At 7.5 ns with a balanced tree that read keeps about
+0.08 ns. The grade therefore clocks the twelve macros ahead of their
registers. Their A_CLK and A_BIST_CLK pins hang on a branch of their own,
and the capture registers stay on the register taps.

The branch is built by the tree script before the register tree. Its root,
an sg13g2_buf_16, stands under the clock pin 40 um below the core's top
edge, beside the trunk's root. Each macro column has a repeater halfway
from the root to the floor of the north band, a repeater on that floor, a
driver at the middle of its leaves and an upper driver between the floor
repeater and the parity pair, and each pair of macros of one kind (data,
tag and parity) has a leaf between its two pin edges, so that no branch net
drives more than four clock pins. The parity pair's pin edges face the
floor, and its leaf takes the upper driver; the data and tag leaves sit in
channels that Metal4 reaches only around the macros, over about 1.2 mm
of wire from the column driver, and take the column driver. Every macro's clock
thus passes five buffers of the branch, and no branch wire carries the long
legs of two others, which keeps every branch pin under the clock-path limit
of 0.2 ns: the worst, the column driver's input, is 0.176 ns at the slow
corner on the sign-off's extraction of R25. The branch's nets take the
trunk's rule (twice the width and spacing, on Metal4 and Metal5). The
root's input stays open while the tree builder builds the register tree,
so the builder neither buffers nor balances the branch. Once the tree is
built the root joins the clock port, and delay stages of one
sg13g2_buf_2 each go between the port and the root until the mean lead,
on placement parasitics at the slow corner, is within half a stage of
0.70 ns. Placement parasitics read the branch's long wires short: on the
sign-off's extraction of the routed layout the lead came about 0.2 ns
below that estimate in runs R14 and R15, and 0.06 ns below it in R25
(mean 0.653 ns placed, 0.590 ns routed), so the aim of 0.70 ns gives the
routed lead below.

The lead of a macro is the mean clock arrival of the registers that drive
its inputs, or of those that capture its outputs, less the arrival at its
clock pin. Its window at each corner follows from the paths through the
macro, with the physical arrivals (no derate, no uncertainty) that
``make clock-tree`` measures:

.. list-table::
   :header-rows: 1

   * - Corner
     - Window
     - Lead of the final layout (run R25)
   * - Slow
     - 0.30 to 1.00 ns
     - 0.468 to 0.724 ns
   * - Typical
     - 0.00 to 1.00 ns
     - 0.254 to 0.467 ns
   * - Fast
     - 0.00 to 1.00 ns
     - 0.139 to 0.312 ns

The lower bound at the slow corner is the least lead that gives the reads
0.3 ns of margin. The macros' own branch parts from the capture registers'
clock at the port and gives up about 0.07 ns of common-path credit, so a
lead d gains the read about 1.05 d - 0.07 ns, and +0.08 + 1.05 d - 0.07 is
0.3 ns at d = 0.28 ns. At the typical and fast corners the reads pass with
no lead, so the window asks only that the macros are not clocked after their
registers. The upper bound keeps the lead well inside what the other paths
through the macros allow. L1 pays the lead out of its setup slack, which is
+2.371 ns on the placed design with ideal clocks, so it would allow
about 1.9 ns. The capture registers' hold loses the lead, and their worst
hold slack at the fast corner on the placed design is +1.808 ns.
The macro inputs' hold gains the lead.

The register tree is held to the targets of the Clocking section. Two changes to
it serve the grade. The 33 clock gates take the clock from the net above
their region's tap (the root for the north band, the repeater on the floor
for the spine and the columns), so that the three levels behind each gate
start a level earlier. In R14, with the gates on the taps, the gated
store-buffer entries were the latest sinks at 1.890 ns against the 1.85 ns
insertion target, and the builder had delayed every other branch to meet
them. Spare flops that the tree reaches before 99% of the other registers
at the slow or the fast corner get an sg13g2_buf_2 ahead of their clock pin,
because the builder gives a spare flop at the end of a channel or on the
south strip a leaf of its own, whose light load brings it up to 0.05 ns
before the rest. With these the slow corner's register skew still missed
its target by 0.002 ns in R18, where ``u_load_pipe.l3_address[11]`` stood
alone on a leaf 0.012 ns before the next register. Changes to the tree
script before routing judge the early sinks on placement parasitics, which
do not rank them as the routed layout does (runs R16 to R21), so the last
step is taken on the routed database.

Skew stage
~~~~~~~~~~

The grade's final layout comes out of a skew stage on the routed and filled
database. Each round extracts the layout with the sign-off's extraction and
measures every register's clock arrival at the three corners, as ``make
clock-tree`` does. A register that arrives earlier than the latest register
of its clock less the skew target and a margin of 0.005 ns sets the skew.
When it stands alone on its leaf, the leaf driver is replaced by the next
cell of a ladder that has the outline of the tree's sg13g2_buf_4 leaf
buffer: sg13g2_dlygate4sd1_1, then sg13g2_dlygate4sd2_1. No cell moves and
the fill stays, and only the leaf's input and output nets are routed again.
A register that shares its leaf is left, because the change would move its
neighbours too. The stage stops when no register sets the skew, or after
three changed rounds, and its last layout is the grade's.

On R18 one round replaced the leaf driver of ``u_load_pipe.l3_address[11]``
by sg13g2_dlygate4sd1_1, which gives the layout R22.

.. list-table::
   :header-rows: 1

   * - Figure, slow / typical / fast (ns)
     - R18
     - R22
   * - Arrival of ``u_load_pipe.l3_address[11]``
     - 1.480 / 0.949 / 0.649
     - 1.579 / 1.009 / 0.686
   * - Earliest register
     - 1.480 / 0.949 / 0.642
     - 1.492 / 0.952 / 0.642
   * - Latest register
     - 1.682 / 1.066 / 0.733
     - 1.682 / 1.066 / 0.733
   * - Register skew (target 0.20 / 0.15 / 0.10)
     - 0.202 / 0.117 / 0.091
     - 0.190 / 0.115 / 0.091

Budgets at 7.5 ns
~~~~~~~~~~~~~~~~~

Worst setup slack at the slow corner, by stage, before the tree (ideal
clocks, placement parasitics, run R14) and on the final layouts with the
sign-off's extraction (runs R18 and R22). ``make grade133-stages`` writes
the first, and with ``STAGE_ODB`` set to the final database and
``STAGE_SPEF_DIR`` to the sign-off's parasitics it writes the others.

.. list-table::
   :header-rows: 1

   * - Stage
     - Placed, R14 (ns)
     - Final, R18 (ns)
     - Final, R22 (ns)
   * - L1, request register to the macro pins (func)
     - +2.371
     - +1.595
     - +1.595
   * - L1, BIST controller to the macros' BIST pins (mbist)
     - +2.713
     - +2.274
     - +2.274
   * - L2, macro read to the capture registers
     - +0.158
     - +0.433
     - +0.433
   * - L3, capture registers onward
     - +1.067
     - +0.932
     - +0.931
   * - Core port inputs / outputs
     - +0.780 / +2.098
     - +0.974 / +1.971
     - +0.974 / +1.971
   * - AXI inputs / outputs
     - +0.680 / +1.460
     - +0.671 / +1.257
     - +0.671 / +1.257
   * - Register port inputs / outputs
     - +15.784 / +15.629
     - +15.764 / +15.627
     - +15.764 / +15.627
   * - Any path
     - 
     - +0.433 (L2)
     - +0.378, ``u_load_pipe.l3_address[11]`` to ``u_load_pipe.rsp_rdata[10]``

In R22 the skew stage clocks ``u_load_pipe.l3_address[11]`` 0.099 ns later
at the slow corner, and its path to the response data becomes the worst of
the design at +0.378 ns. It starts at the load's address register and is in
none of the stages above.

L1 runs from the request register through the arbiter to the macro pins.
The enables need up to 0.97 ns of setup, so (7.5 - 0.25 - 0.97 - 0.15 -
0.4) / 1.05 leaves about 5.5 ns for the path and the lead, and the placed
path uses about 3.1 ns. L2 is the macro read, whose budget at 7.5 ns is
7.5 - 0.25 - 6.89 (A_CLK to A_DOUT with the derate) less the capture
register's setup, plus the lead's gain. L3 is as in the 120 MHz budget with
7.5 ns, (7.5 - 0.25 - 0.3 - 0.1) / 1.05 - 0.4 ns, about 6.1 ns of logic and
wire. The one recorded L3 path of release 1.1's trial route would have kept about
+0.06 ns at 7.5 ns. The grade's own synthesis and placement at 7.5 ns give L3
+1.07 ns placed and +0.93 ns on the final layout, with no change to the RTL.
L1 pays the lead and keeps +1.60 ns, and the read gains 0.28 ns over its
placed figure with ideal clocks.

Power and drop
~~~~~~~~~~~~~~

At 7.5 ns every cycle of the workload draws about 11% more current than at
8.333 ns. The sign-off measures 99.91 mW on the workload at the typical
corner and a drop of 0.91% on VDD and 0.89% on VSS, against 1.6%
(runs R18 and R22).

Verification
------------

Models
~~~~~~

The ordering and replay rules of the store buffer, fill buffers and pipeline
are the main hazard of the design, so they are model-checked in Murphi under
``make model`` before their RTL is written. Both models use two lines of one
set, two loads, two stores and two fill buffers, the smallest size at which a
fill's victim can collide with a store's hit way, and check data, order and
deadlock.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Model
     - Scope
   * - ``model/messages.m``
     - Loads, stores, the store buffer, fill buffers and the AXI read and
       write channels, reordered as AXI allows. A message that a state does
       not expect is an error. Two lines of one set in two ways, two loads,
       two stores, two fill buffers, three store-buffer entries, two beats a
       line, and at most one rare event in a run (a stuck or soft parity
       error, a read or write error, or an invalidate-all).
   * - ``model/pipeline.m``
     - L1 to L3 cycle by cycle, with the arbiter's slots, the miss table,
       store buffer, fill buffers and valid bits, and only the stalls and
       bypasses given here. Two lines, two ways and two fill buffers as
       symmetric sets, two loads, two stores, two store-buffer entries, two
       beats a line, and one stuck parity bit at most.

Both models hold one value for a whole line, so byte enables, words and
forwarding by byte are left to the testbench, as are resets, the register
port, MBIST, the error log, the 32-cycle forced drain and the replacement
order (a model may pick any allowed victim). A load that waits for a third
fill is reported as an endless refetch. The message model has no cycle
timing, so the L3 bypass is checked by the pipeline model alone. The pipeline
model has no AXI errors, soft errors or invalidate-all, accepts AR at once,
and leaves out the check that every load can still be answered from every
state, because that check alone takes about 260 s there (deadlock is caught
as a stuttering state and by the third-fill limit). The models keep the store
mask of the first plan, where the RTL keeps acknowledged entries in the
buffer until the write-back, and that difference is covered by the testbench
alone.

.. list-table::
   :header-rows: 1

   * - Run
     - State bits
     - States
     - Time on 4 threads
   * - ``messages``
     - 219
     - 1,199,353
     - about 60 s
   * - ``pipeline``
     - 300
     - 451,492
     - about 50 s
   * - ``pipeline`` with the RTL's allocation rule
     - 300
     - 503,718
     - about 53 s

The RTL lets any waiting load of a line allocate its fill, and the fill
merges the stores in the AND of the age masks of all its loads. The pipeline
model passes with that rule. The message model, which lets a replay wait in
its queue without limit, fails with it: an older load whose replay is still
in flight when a younger load allocates reads a line merged with a store
younger than itself. The rule therefore rests on a timing fact of the
pipeline, which the design must keep: a replay in flight reaches L3, and
joins the fill, two cycles after its slot, long before the fill's first
write-back slot, which needs at least the AR, four R beats and the planning
cycles.

The models found two more rules that the design must keep. A fill that ends
without setting its valid bit (a read error, or cancelled by a write error)
takes its way away from every store-buffer entry that took it at allocation.
A parity clear of a way by any lookup counts as a parity event for every
load still waiting to replay from the fill that wrote the way (review row
18). They also show that a request accepted in the cycle of a fill's last
write-back slot reaches L1 ahead of the first replay, so replays are not
ahead of every new request. No data fault follows from it.

``make model`` runs both models, which must pass, and then each model again
with one fix switched off, which must end in its counterexample: the age
taken at acceptance, no hold for parked lines, no repeat rule for tag parity,
no cancel on a write error, no charge of waiting loads, and no L3 bypass,
and the message model with the RTL's allocation rule, which must end in the
counterexample above.
Each counterexample also becomes a directed scenario in
``tests/cases/scenarios.txt``, which the testbench run ``cases`` replays.

Testbench
~~~~~~~~~

The self-checking testbench (``tb/l1d_tb.sv``) is written from the interface
manual by someone other than the RTL's author. It checks every load against
the reference model (``tb/l1d_ref_model.sv``) and drives an L2 model
(``tb/l1d_l2_model.sv``) with random latencies, back-pressure and interleaved
read beats. Every run prints ``FIGURE load_hit_latency_cycles``, and the last
line is ``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Covers
   * - ``workload``
     - Back-to-back load hits after warm-up. Prints ``FIGURE
       load_hits_per_cycle`` (must be 1.0) and the power window.
   * - ``random``
     - Random loads and stores against the reference model.
   * - ``review``
     - One directed test for each review finding that the testbench can
       show, and the invalidate-all and parked-load cases.
   * - ``parity``
     - Data, tag and repeated parity errors by injection, including a stuck
       tag bit (sticky injection).
   * - ``axi_errors``
     - Read and write error responses, including a write error during a
       fill's write-back.
   * - ``resets``
     - Each reset alone in mid-traffic and at its minimum length, both
       together, a random start state, a reset in each cycle of a register
       transfer, and an access in the first cycle after each reset.
   * - ``register``
     - Register map, log, counters, injection register and invalidate-all.
   * - ``mbist``
     - MBIST passing, and failing with an injected map.
   * - ``cases``
     - The directed scenarios, including the models' counterexamples.

Sign-off
~~~~~~~~

The sign-off command checks the testbench on the RTL and the netlists,
coverage and mutants, equivalence, crossings, timing in every mode and
corner, the layout, the power grid and drop, DRC and LVS. The project's own
scripts cover the rest: a scan shift simulation through every chain on the
final netlist, a short four-state simulation in which no control output is
unknown after reset, starting and final utilization, the decap share of
empty sites, the spare-cell distance, pin sides and order, macro orientation,
chains and routing layers, TM2.bR on the TopMetal2 fill and the chip's
supply lines, the position of each supply tap on its own line, the slew at
every clock pin against the clock-path limit at every corner and mode, the
clock tree's insertion delay, skew and macro clock offsets against their
targets, and the setup slack through every hold cell against the aim.

References
----------

"System-Level Test Architectures and Standards", sections "System-Level Test
Architectures and Standards", "Clock Domain Crossing Static Verification" and
"Hardware/Software dependability analysis from High-Level descriptions".
