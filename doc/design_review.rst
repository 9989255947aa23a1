Design review
=============

The plan was reviewed before design work by readers who had no part in it and
saw only the requirements and the plan. They worked concrete cases through it
and reported only faults they could show. Rows 1 to 11 are that review. Rows
12 to 15 are cases from a second reading of the plan, rows 16 and 17 were
found while the specification was written, and row 18 by the protocol models.
Rows 19 to 24 are the review of release 1.1's change to the clock tree, the
slew limits and hold repair, by a reader who saw only the requirements and
the changed sections of the plan. Rows E1 to E5 are the review of release
1.2's metal-only change, by a reader who saw the requirements, the plan's
section on it, the interface manual, the specification, the recovery
controller, the load pipeline, the spare-cell script and the sign-off's
notes on ECOs. Rows G1 to G4 are the review of release 1.3, the 133 MHz
grade, by a reader who saw the requirements and the whole plan and
recomputed L1, L2, L3, the port paths, hold with the macros clocked early,
the memory BIST paths, the clock targets and the drop at 7.5 ns. Row G5
was found by release 1.3's sign-off run of the grade, and its fix is in the
testbench patch. Row G6 is a miss of release 1.5's grade that the project's
clock-slew check passed, because it read the flow's extraction; its fix is
in the grade's macro branch and in the check. Each other row's fix is in the specification. In the last column, ``test=NAME`` is a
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
       strap, the sign-off grid check, and the sign-off's static drop
       analysis (ir check) in the whole runs of R9 and R11: 0.63% on VDD
       and 0.62% on VSS in R9, 0.89% and 0.81% in R11, against a limit of
       1.6%.
   * - 11
     - 6.56 ns times 1.05, plus 0.25 ns uncertainty and 0.3 ns setup, leaves
       0.8 ns of the 8.333 ns macro read cycle, not 1.0 ns.
     - low
     - Figure corrected. Capture registers sit beside the pins, and the
       macro clock pins are balanced with them.
     - Placed timing of the macro read paths (0.99 ns of slack on the data
       macros), and the sign-off's routed timing (slack check on extracted
       parasitics, every mode and corner) in the whole runs of R9 and R11,
       with a worst setup slack of +0.525 ns and +0.629 ns. The run records
       give no routed slack for the read paths alone, so they are covered
       only by that worst figure.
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
   * - 19
     - The data-path limit of 0.6 ns was taken as the memories' own limit,
       but the memories' Liberty limits are 0.595 ns at the slow corner and
       0.476 and 0.381 ns at the typical and fast ones, and they measure an
       edge between 30% and 70% of the swing where the cells use 20% and
       80%. An 800 um net from an sg13g2_buf_2 reaches about 0.48 ns in the
       cells' measure, about 0.64 ns in the memory's.
     - high
     - The specification no longer calls 0.6 ns the memories' limit at every
       corner. Each memory pin stays held to its own Liberty limit at every
       corner by the sign-off's electrical check. In R12 the slowest memory
       input edge is 0.345 ns at the slow corner, 0.460 ns in the memory's
       measure.
     - Sign-off electrical check of R12, every mode and corner; the memory
       pin edges in runs/r11_release_1_1.rst
   * - 20
     - Hold at a memory input was argued at the fast corner only. The
       memories ask about 0.85 to 1.0 ns of hold at the slow corner, about
       2.9 times their fast figure, while a wire-heavy path only doubles,
       so a path with 0.03 ns at the fast corner can miss by 0.15 ns at the
       slow one, and the routed repair keeps only 0.05 ns.
     - medium
     - Every hold repair runs with the slow and fast corners loaded
       together, and the sign-off checks hold at all three corners. The
       specification now says so and gives the memory hold figures and the
       routed repair's own margin.
     - Sign-off slack check of R12: hold +0.287 ns at the slow corner,
       +0.157 ns typical, +0.080 ns fast
   * - 21
     - The insertion target of 1.85 ns at the slow corner was derived from
       nine cells, while the plan puts the deepest sinks ten or eleven cells
       below the pin, which at 0.18 to 0.22 ns a stage gives 2.05 ns or
       more.
     - low
     - The derivation now counts ten cells of 0.15 to 0.2 ns. The targets
       stand, because the built tree's deepest sink arrives at 1.787 ns.
     - ``make clock-tree`` on R12 at every corner
   * - 22
     - A clock gate is a size-1 cell. Driving four sg13g2_buf_8 inputs and
       40 um of wire (38 fF), its output edge is 0.252 ns at the slow corner,
       over the clock-path limit, and the plan names no check of clock-pin
       slew of its own.
     - medium
     - ``make clock-slew`` reads the slew at every clock-network pin,
       gate outputs included, in every mode at every corner, and fails
       over the clock-path limit. The specification's Clocking section now
       names it.
     - ``make clock-slew`` on R12: worst 0.150 ns at the slow corner
   * - 23
     - Before routing, the builder times the trunk with the kit's average
       clock wire (2.49 ohm/um) and not the double-width Metal4 it is routed
       on: the 1.3 mm net from the root to the east column's repeater reads
       0.36 ns of wire delay against about 0.05 ns routed. The columns'
       macro clocks can then shift by about 0.085 ns against their driving
       registers once routed, over the fast corner's offset target of
       0.06 ns.
     - low
     - No change in this release. Before routing, the layout prices clock
       trunk nets by the layers that they will be routed on, not by the
       average clock wire, so the case's 0.36 ns does not arise as stated.
       Whether the estimate takes the double width is not known, and the
       targets are judged on the final layout only.
     - ``make clock-tree`` on R12: largest macro offset 0.065 ns at the slow
       corner and 0.034 ns at the fast one
   * - 24
     - The budget of the macro inputs (L1) left out the derate on the
       unshared clock tree, the allowed clock offset and the data derate:
       about 6.3 ns remain, not 6.8 ns.
     - low
     - Figure corrected. With the enables' setup read again from the
       Liberty tables (0.97 ns at a 0.6 ns edge, not 0.85 ns), the
       specification now gives about 6.2 ns.
     - Sign-off slack check of R12: R11's worst address path now has
       +3.63 ns
   * - E1
     - A repeated parity error sets repeat_seen. The log later fills and the
       software writes CONTROL with 0x6 as routine upkeep. Had clear_log
       cleared the flag, the next safety poll would read 0.
     - high
     - The flag has a clear of its own, CONTROL[3] clear_repeat, which log
       and counter upkeep never writes. clear_log, clear_counters, LOGi,
       INJECT and MBIST writes leave it unchanged.
     - ``test=repeat_flag`` (writes of each kind with the flag set, and
       CONTROL[3] with an event in the same cycle)
   * - E2
     - An incremental route on R12's final database moves neighbouring nets
       and the clock trunk, Metal5 included, so the frozen check fails on
       Metal5 and the clock arrivals move where the clock-tree keep, which
       compares cells and sinks only, does not look.
     - high
     - The changed nets are routed in a session of their own from R12's
       DEF, on Metal2 to Metal4, with every other net held as special
       wiring. A net that only gains a pin keeps its wiring and gets a
       branch. Their wiring is spliced into the patched DEF.
     - Sign-off frozen check of R13 with Metal5 and above frozen, and
       ``make clock-tree`` and ``make clock-slew`` on R13
   * - E3
     - The spares are plain sg13g2_dfrbpq_1 cells placed after scan
       stitching. A stuck-at fault in the flag's next-state logic is then
       neither set nor observed by single-capture scan, and a die passes
       with a dead hard-fault flag.
     - medium
     - The group's spare mux2 is the flag's scan mux on ``scan_en``, and the
       flag joins the nearest ``clk`` chain. The chain table in the
       integration notes gives it.
     - ``make scan-shift`` on R13's netlist: chain 4 shifts with 919 flops
   * - E4
     - Two hard faults fill the load pipeline's four-entry event queue. A
       replay's repeated data error is then the newest event and is dropped,
       so the load ends with ``core_rsp_error`` while COUNT_REPEAT and a
       flag fed by the queue miss it.
     - low
     - The flag is set from the load pipeline's decision to end the load
       with ``core_rsp_error`` for a parity reason, where the events leave
       L3, ahead of the queue. The queue's drop rule is given in the
       specification as a known limitation of the counters and the log.
     - Not covered by a run: no run of the testbench can fill the queue,
       for the reason given in the specification's Recovery controller
       section. The equivalence of R13 with the RTL shows that the flag
       takes the L3 decision and not the queue's output, and
       ``test=repeat_flag`` checks COUNT_REPEAT and the log against the
       error responses of four back-to-back loads of one stuck line.
   * - E5
     - The plan put the register documents in the ECO's patch, which is
       applied only to a copy, so the interface manual would still say that
       unlisted bits read 0 while R13 returns 1 in STATUS[3].
     - low
     - The interface manual and the specification are edited in place and
       give STATUS[3] and CONTROL[3] as present from release 1.2, reading 0
       and acting on nothing in release 1.1. Only the RTL and the testbench
       are patches.
     - The testbench of each release: release 1.1's ``test=register`` on
       R12 and release 1.2's ``test=repeat_flag`` on R13
   * - G1
     - L1 lacks slack, so a fallback clocks the capture registers 0.3 ns
       late. Register skew then reaches 0.3 ns against 0.20 ns at the slow
       corner, the latest register arrives after 1.89 ns against the 1.85 ns
       insertion target, and L3, at about +0.06 ns at 7.5 ns by its
       recorded worst path, has nothing to pay with. Scan hold into those
       registers also worsens by the offset.
     - medium
     - No fallback. The capture registers stay on the register taps, and
       the macros' lead lies between the least value that gives the reads
       their margin and the most that L1 allows, with a shortfall listed as
       a target missed. L3 gains in the grade's own synthesis and
       placement.
     - The specification's 133 MHz grade section (L1, L2 and L3 at 7.5 ns),
       the stage report of the placed design (``make grade133-stages``),
       and ``make clock-tree`` on the grade with its window, on the
       sign-off's extraction at every corner
   * - G2
     - The core holds 983,602 um2 of macros and about 655,350 um2 of cells
       at 52.97%. A new synthesis against a tighter clock usually grows, and
       the outline script, run again, would widen the die past the die-area
       goal for about 1,000 um2 more cells.
     - medium
     - The grade takes release 1.1's die and core from its settings
       (``CORE_SIZE``), not from its netlist, and its synthesis after the
       scan swap must total 639,900 to 670,800 um2.
     - The floorplan check of every landing on the grade (starting
       utilization 53% within 0.5%), and the sign-off's die-area goal
   * - G3
     - ``u_tag0`` (R0) has its VDDARRAY! band at y 717.88 to 736.78 um under
       a 3 um strap at 725.83 to 728.83 um. A tag channel 10 um wider moves
       the band up, and only 0.95 um of the strap still covers it.
     - low
     - The ring, the TopMetal1 straps, the taps and the corridor stay as in
       release 1.1. A macro that moves takes its own Metal5 straps over its
       band by release 1.1's rule, and the drop is measured again. The
       grade moves no macro.
     - The grid script's strap check and the sign-off's grid and drop
       checks on the grade
   * - G4
     - The macros' own tap parts from the capture registers' clock near the
       root and gives up about 0.07 ns of common-path credit, so a lead d
       gains the reads about 1.05 d - 0.07 ns, not d. A_MEN and A_WEN need
       up to 0.97 ns of setup at a 0.595 ns edge, which the 0.6 ns slew
       limit allows.
     - low
     - The specification's budgets use both figures.
     - The specification's L1 and L2 rows at 7.5 ns, and the sign-off's
       final timing of L1 and L2 in func and mbist on the grade
   * - G5
     - ``test=repeat_flag`` places a STATUS read or a clear_repeat a whole
       number of ``reg_clk`` periods ahead, on the first period that leaves
       the hard-fault load its time, and stops when that period's edge lies
       within 0.1 ns of a ``clk`` edge. At 8.333 ns a ``reg_clk`` period is
       four ``clk`` periods, so the phase never moves. At 7.5 ns it moves by
       3.333 ns a period, and the read 3 cycles after the response lands
       0.087 ns before a ``clk`` edge (cycle 1276), so the run stops on its
       own guard on the RTL and both netlists.
     - low
     - The search passes over a period whose edge lies within the band and
       takes the next one, up to ``align_search`` periods (8 unless given as
       a plusarg), and logs the period that each command took. The band and
       every check after the alignment stay as they were.
     - ``test=repeat_flag`` in the grade's sign-off bench and gate
       simulation at 7.5 ns, and in R13's at 8.333 ns with the same periods
       as before; ``make align-cases``, where a bound of zero stops the run
       on the guard
   * - G6
     - In the grade's layout R24 the macro branch's root drove both
       columns' floor repeaters over 1,714 um of wire, and each column
       driver drove the data, tag and parity leaves over about 2,160 um,
       since Metal4 cannot cross the macros and the legs to the channels
       run around the column. On the sign-off's extraction the clock-path
       slew reached 0.2456 ns at ``macro_branch_east_floor/A`` and 0.2213 ns
       at ``macro_branch_west_data/A`` at the slow corner, and 0.2008 ns at
       the first at the typical corner, in func, shift and mbist, against
       the constraints' 0.2 ns. ``make clock-slew`` read the flow's single
       SPEF, which gave 0.179 ns, and passed.
     - high
     - The branch has a repeater halfway from its root to each floor
       repeater and an upper driver for the parity pair, so no branch wire
       carries two long legs (specification, Macro clock section).
       ``make clock-slew`` reads the sign-off's extraction of each corner
       after the sign-off run, runs every mode and corner even after one
       fails, and lists the pins over the limit.
     - ``make clock-slew`` on the sign-off's extraction: R25 worst
       0.1762 ns at the slow corner (in ``make grade133-signoff-run``), R23
       0.1741 ns (in ``make signoff-120-run``); on R24 it fails with the
       six mode and corner items above
