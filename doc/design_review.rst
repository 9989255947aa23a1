Design review
=============

The plan was reviewed before design work by readers who had no part in it and
saw only the requirements and the plan. They worked concrete cases through it
and reported only faults they could show. Rows 1 to 11 are that review. Rows
12 to 15 are cases from a second reading of the plan, rows 16 and 17 were
found while the specification was written, and row 18 by the protocol models.
Each row's fix is in the specification. In the last column, ``test=NAME`` is a
run of the testbench, selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Line Q sits in way 2 of set s, which a load miss to line P picks as its
       victim in L3. A store to Q, one cycle behind in L2, has already read
       valid = 1 and joins the buffer with hit way (s, 2). After P is filled
       there, the store drains and writes Q's bytes, with good parity, into
       P's line.
     - high
     - Valid clears, fill reservations and hit-way changes made in L3 are
       bypassed into L1 and L2 of the same cycle. A store hit on a way that a
       pending fill has reserved for another line counts as a miss.
     - Pipeline model (counterexample with the bypass off),
       ``test=review`` (store one and two cycles behind the evicting miss)
   * - 2
     - A store to an absent line A is followed by a load of A one cycle later.
       The load's store-buffer age, taken at acceptance, misses the store,
       which joins the buffer only at the end of its L3. The write-back and
       the replay then leave out the store's bytes.
     - high
     - The age is a mask of the entries valid in the load's first L3, and
       each bit clears when its entry retires.
     - Message and pipeline models (counterexample with the age taken at
       acceptance), ``test=review`` (zero to three cycles between store and
       load)
   * - 3
     - Load X misses, load X+8 is a secondary miss and load Y hits. Cancelling
       X+8 with Y every few cycles until the fill ends answers Y after about
       27 cycles, against the limit of 5.
     - high
     - No accepted request is cancelled. Loads that cannot complete park in a
       miss table by load ID, stores need a buffer credit, and write-back,
       replay and forced drain slots are planned ahead, with
       ``core_req_ready`` low in the cycle before each.
     - Hit latency checked in every run, ``test=workload``, ``test=random``
   * - 4
     - Line X sits in way 0 and way 2 has a flipped tag bit. A store to X
       that finds the way 2 error continues as a miss, so way 0 keeps old
       bytes. A load in the same state refetches X into a second way.
     - high
     - A tag parity error clears only the failing way, hit or miss is decided
       on the clean ways, and a true miss prefers the cleared way.
     - ``test=parity``, ``test=review`` (tag error in another way, for a
       load and a store)
   * - 5
     - An AW is taken and its W is not when ``rst_n`` falls. After the reset a
       new W pairs with the old AW in L2, and an old read burst fills a new
       buffer of the same ID. On the register port, ``reg_ack`` falls before
       ``reg_req`` and the repeated request completes the next transfer with
       old data.
     - high
     - ``rst_n`` is the AXI interface's reset, and L2's port for this master
       is reset with it. ``reg_ack`` stays high until ``reg_req`` falls, and a
       new request passes to ``clk`` only after the synchronized acknowledge
       is low.
     - ``test=resets``, ``test=review``, ``test=register`` (each reset in
       each cycle of a register transfer)
   * - 6
     - Load X misses and a store to X takes the hold flag. Invalidate-all
       clears the valid bits, then the fill installs X without the store,
       which reaches L2 only. Waiting for no pending fill instead could be
       held off forever by new misses.
     - high
     - The command stops new fill allocations, waits for every fill to write
       back and its loads to replay, clears every valid bit and hit way in
       one cycle, and then acknowledges.
     - ``test=register``, ``test=review``
   * - 7
     - A store hits way 1, writes the array at drain and gets SLVERR. The line
       stays valid with bytes that L2 never took.
     - high
     - A B error clears the valid bit of the entry's set and way if the entry
       still holds the way, and the entry is never merged into a fill.
     - ``test=axi_errors``, ``test=review``
   * - 8
     - A 40 um tag channel has about 128 usable tracks for about 305 nets,
       and a 70 um data channel about 224 for 375.
     - medium
     - Channels of 70 um (tag) and 100 um (data), 60% of tracks as the net
       budget, common write nets, byte-enable masks, BIST patterns decoded
       beside the pins and unused bits tied locally.
     - Trial global route of the placed design, overflow and channel use in
       ``runs/``. The data channels carry about 265 nets, 72 over budget, so
       this row is open. Every routed layout (R1 to R11) closed detailed
       routing with no violation, so the two-way select inside the channel
       was not added at RTL freeze.
   * - 9
     - Each store-buffer entry is about 400 cells, so the depth moves the
       count by about 1,700, while synthesis settings move it by far more.
       Choosing the depth to hit 30,000 could pin it by a tool option.
     - medium
     - None to the rule, because the requirements accept 12 to 20 after trial
       synthesis. The count is taken after the settings are chosen for
       timing, as logic cells without buffers and ties.
     - Trial synthesis record in ``runs/``
   * - 10
     - VDDARRAY! on the 64x64 macro covers only 18.9 um of its height, so
       evenly pitched Metal5 straps can miss it.
     - medium
     - Strap offsets are set for each macro, and the grid script stops when a
       supply band is not crossed.
     - The flow's check that every macro supply pin has a via to its
       strap, and the sign-off grid check. The drop analysis is not run
       yet.
   * - 11
     - 6.56 ns times 1.05, plus 0.25 ns uncertainty and 0.3 ns setup, leaves
       0.8 ns of the 8.333 ns macro read cycle, not 1.0 ns.
     - low
     - Figure corrected. Capture registers sit beside the pins, and the
       macro clock pins are balanced with them.
     - Placed timing of the macro read paths (0.99 ns of slack on the data
       macros). Routed timing is not run yet.
   * - 12
     - All fill buffers are busy. Load A of word X misses and parks without a
       buffer. A younger store B to X finds no pending fill, gets no hold flag
       and reaches L2. When A's fill is issued, L2 returns B's value. A later
       load C of X can also take the freed buffer and merge B into the line
       that A reads. Invalidate-all parks misses the same way.
     - high
     - Every parked miss keeps its line address, and a store to that line
       takes the hold flag. A parked load allocates the fill in its own L3,
       every load of the line joins it, and the fill merges only the stores
       older than all of them (the AND of their age masks).
     - Message and pipeline models (counterexample with the hold off),
       ``test=review``, ``test=cases``
   * - 13
     - One tag bit of way 0 is stuck. A load fills way 0, its replay finds a
       tag parity error, misses on the clean ways, and the miss prefers the
       cleared way again. The load never responds, held stores fill the
       buffer and ready stays low.
     - high
     - A replay that finds no clean hit while some way had a tag parity
       error is a parity event. The second parity event of a load answers it
       with ``core_rsp_error``, logs a repeated event and leaves the way
       invalid.
     - Message and pipeline models (counterexample with the rule off),
       ``test=parity``, ``test=review`` (sticky tag injection)
   * - 14
     - An invalidate-all waits on a slow fill when ``reg_rst_n`` alone is
       pulsed. The next register read is passed to ``clk`` while the
       invalidate is still running, and the invalidate's acknowledge answers
       the read with old data. A write in its place would be acknowledged
       and never done.
     - high
     - The ``clk`` side marks a command whose request fell before it finished
       and ends it without an acknowledge, then serves the next request. The
       ``reg_rst_n`` minimum of 3 ``reg_clk`` cycles lets ``clk`` see the request
       fall.
     - ``test=review``, ``test=register``, ``test=resets``
   * - 15
     - Store S to line X has been sent and awaits B. Load L of X misses with S
       in its age mask, and S's bytes are merged into the first write-back
       word. B then returns SLVERR before the last word, and the last word
       sets the valid bit of a line holding refused bytes.
     - high
     - If an entry merged into a fill, or of the fill's line, retires with an
       error before the last write-back slot, the fill leaves the valid bit
       clear and its loads replay as misses.
     - Message model (counterexample with the rule off),
       ``test=axi_errors``, ``test=review``
   * - 16
     - ``rst_n`` falls just after the ``clk`` side raised its acknowledge. The
       ``reg_clk`` side still sees the short pulse and samples the read data
       while the reset changes it, and returns a mix of two values.
     - medium
     - The ``clk`` reset also clears the ``reg_clk`` flops of the acknowledge
       synchronizer, and the ``clk`` side's read data and command fields have
       no reset.
     - ``test=register`` (``rst_n`` in each cycle of a register transfer)
   * - 17
     - With 5 um between back-to-back macros, a point inside a tag or parity
       macro lies about 140 um from the nearest row vertically, so spare-cell
       groups within 150 um of every point would need a column pitch under
       95 um.
     - medium
     - Back-to-back macros are 35 um apart, which leaves one row for spare
       cells between the 10 um halos. 130 groups on 13 columns then reach
       every point within 145.4 um (runs R9 to R11).
     - Spare-cell distance in the layout check (``make layout-check``) on the
       routed layout
   * - 18
     - Loads A and B wait on one fill into a way with a stuck tag bit.
       Whichever replays first clears the way, so the other misses without a
       parity event of its own, and a store's lookup can clear it in the same
       way. A load that always comes second (by load ID order, with new loads
       of the line joining each refetch) never sees the fault and is
       refetched without end.
     - high
     - A parity clear of a way, by a load or a store, counts as a parity
       event for every other load still waiting to replay from the fill that
       wrote the way.
     - Message and pipeline models (counterexample with the rule off),
       ``test=parity`` (stuck-tag cases with two and three loads, a store and
       loads joining each refetch; every load answers within two fills),
       ``test=cases`` (the models' scenarios)
