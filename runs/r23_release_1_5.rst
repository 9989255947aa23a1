R23 and R24: release 1.5, four RTL faults repaired
===================================================

Release 1.5 repairs four faults of the RTL that every earlier release was
built from. Three broke rules of the interface manual with legal input and
one broke the specification's victim order. The repaired RTL needs new
layouts, so release 1.5 is two layouts of one source tree: R23, the 120 MHz
part, built by the flow of R12 at 8.333 ns, and R24, the 133 MHz grade,
built by the grade's flow at 7.5 ns with its skew stage. rtl/ and tb/ now
hold release 1.2's patches (eco/rtl.patch and eco/tb.patch, unchanged), so
both layouts carry the hard-fault flag as synthesized logic. Release 1.2's
metal-only change (eco/) is no longer built, and it runs at commit 2596b47.

Release 1.5 is commit 251c618. Its RTL and testbench are those of 41eddf8,
its record that of fc8f69f, and it adds R23's second Metal5 fill pass; the
commits after it add documents and the pending rows of R23's hold cells.

Faults and repairs
------------------

Each fault got a test that fails on the RTL before the repair and passes
after it. The tests of faults 1 to 3 sit in the bench's runs of the same
subject, since the bench already has its twelve runs. Fault 4 cannot be
shown by a zero-delay simulation, so ``make reg-cdc-reset`` runs a directed
bench of ``l1d_reg_cdc`` alone that models the capture window of the flops
that read the synchronized acknowledge.

Parked loads starved by new misses
   ``l1d_core_port`` replayed the loads parked without a fill buffer lowest
   load ID first, and ``l1d_load_pipe`` let any new miss in L3 take a free
   buffer. Requests taken while a replay was on its way took the freed
   buffers ahead of it, so a high load ID could park again for as long as
   misses kept coming. Parked loads now replay in turn by load ID from the
   one after the last replayed, and while any load waits without a buffer
   only such a replay allocates. Every load is then answered within
   3N + 265 cycles of its handshake, N being the longest read from address
   handshake to last beat (interface manual, Loads), without parity or AXI
   errors or an invalidate-all.

Refused store bytes returned to loads
   ``l1d_store_buffer`` frees entries at the head alone, so an entry that L2
   refused stays valid behind a head that a pending fill holds. The forward
   compare did not leave it out, so a later load of its doubleword got the
   refused bytes. The refused flag now takes the entry out of the lookup
   compare itself, which every forward, hold, way strip, fill-way take and
   line match is built from. Freeing the entry out of order was not taken,
   because the retire interface of the fill buffers and the core port moves
   one head entry a cycle.

Refetch way after a data parity error
   The first victim rule was applied only when the load that found the
   error allocated in the same lookup. A load that parked without a buffer
   (its fill still replaying, no buffer free or an invalidate-all waiting)
   lost the failing way and took the lowest open one on its later replay.
   The miss-table entry now keeps the failing way as the refetch way, every
   load that parks on the line takes it, their replay takes that way alone,
   and other lines of the set keep off it while they wait.

Reset of the acknowledge synchronizer
   ``rst_n`` cleared the ``reg_clk`` synchronizer of the acknowledge
   asynchronously, through a reset synchronizer whose assertion is
   immediate, and its output fed ``reg_state``, ``cmd_req``, ``reg_ack`` and
   the ``reg_rdata`` enable, which only ``reg_rst_n`` resets. ``rst_n`` is
   now taken into ``reg_clk`` as data by a two-flop synchronizer
   (``u_clk_reset_on_reg``) whose output masks the acknowledge, and the
   acknowledge synchronizer is reset by ``reg_rst_n`` alone, so the assertion
   and the release act at ``reg_clk`` edges. The crossing waiver of
   ``rst_n`` into ``u_clk_reset_on_reg.first_stage`` now says so. The
   ``test_mode`` input of ``l1d_reg_cdc`` had no other use and was removed.

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - Before the repair
     - After
   * - Parked loads
     - ``test=review``, eight load IDs kept busy with misses for 3,000
       cycles, L2 answering in 1 to 3 cycles
     - load 5 waited 3,044 cycles against a bound of 304 (N = 13)
     - longest wait 109 cycles against 298 (N = 11)
   * - Refused bytes
     - ``test=axi_errors``, the sequence of a held head, a refused store and
       a load two cycles after its B, line resident and absent
     - load of 00b40808 returned 7ffffffe0ca10d65, L2 holds
       80000001f35ef29a
     - L2's bytes
   * - Refetch way
     - ``test=parity``, set 12 with ways 0 and 1 made invalid by write
       errors while the fill of way 2 waits
     - LOG2 8102120c and LOG3 c102100c (way 0)
     - LOG2 c202120c, LOG3 0
   * - Acknowledge reset
     - ``make reg-cdc-reset``, 420 trials for each of 16 subsets of the
       four flops held back
     - 16 of 16 subsets fail: ``cmd_req`` held, the next read is never
       acknowledged; ``reg_rdata`` held, a read of 06 returns 05's value;
       ``ack_sync`` changes 147 times between ``reg_clk`` edges
     - 16 of 16 pass, ``ack_sync`` never changes between edges

``make reg-cdc-reset-cases`` puts the asynchronous reset back into a copy of
the repaired file and checks that the bench fails on it (16 of 16 subsets).

Bound on a parked load's answer
-------------------------------

With ``m_axi_arready`` at 1 and the last beat of every read at most N cycles
after its address handshake, take a load P that parks in cycle t0, 3 cycles
after its handshake. One fill allocated in cycle a has its address taken by
a + 2 + w (w at most 7, one read every two cycles, lowest buffer first), its
last beat by a + 2 + w + N, starts to write back within 12 cycles (three
other fills of 4 slots), and grants each of its waiting loads within 19
cycles of its replays' start. While P waits, only a parked replay
allocates, one at a time, and each other load ID is granted at most once
before P, so at most 11 fills take part. Counting every cycle up to P's
grant, 7 other grants, at most 31 cycles with a replay in flight, at most
132 arbiter slots of write-backs and replays, and at most 2(N + w + 10)
cycles with no buffer free give a grant by t0 + 2N + 2w + 191. P's own fill
then answers it within N + w + 50 cycles, so the answer comes within
3N + 3w + 241 cycles of t0, or 3N + 265 of the handshake. A lone miss takes
N + 18. A parity error, a read error, a refused write or an invalidate-all
can make a granted replay park again, which this count leaves out.

The repair adds 27 flops: the 3-bit turn pointer, and a refetch flag and a
2-bit refetch way in each of the eight miss-table entries.

Layouts
-------

Both layouts were built with ``PNR_THREADS=8`` from the same synthesized
sources as before, the 120 MHz part by R12's flow at 8.333 ns and the grade
by its own flow at 7.5 ns, with its macro branch and skew stage.

The first 120 MHz layout sized its die from the repaired netlist's area at
the starting utilization of 53%, which gave 2269.44 by 1440.18 um
(3,268,402 um2), outside the die-area goal of 3,252,000 to 3,254,000 um2.
Its global route also ended with an overflow of 17 tracks on 17 gcell edges,
on Metal3 beside the east data channel. The flow now takes release 1.1's
core of 2224.32 by 1391.04 um for every layout, as the grade already did,
so a new netlist raises the starting utilization (53.19%) and leaves the
outline alone. The rebuilt grade placed exactly as before, so its clock
tree, routing and skew stage were not redone.

.. list-table::
   :header-rows: 1

   * - Layout
     - R23, 120 MHz
     - R24, 133 MHz
   * - Die (um)
     - 2264.64 by 1436.40
     - 2264.64 by 1436.40
   * - Starting and final utilization
     - 53.19%, 58.41%
     - 53.22%, 58.04%
   * - Global route overflow, first and final pass (tracks)
     - 13, 2
     - 0, 0
   * - Router violations after detailed routing
     - 0
     - 0
   * - Skew stage
     - not part of the flow
     - 11 leaf drivers to sg13g2_dlygate4sd1_1 in round 1, no round 2

The grade's skew stage measured its first layout at 0.228 / 0.149 / 0.116 ns
of register skew (slow, typical, fast), and its round 1 at 0.228 / 0.149 /
0.113 ns:

.. code-block:: text

   skew choose: slow clk earliest 1.639 ns, latest 1.867 ns, skew 0.228 ns, target 0.200 ns, early below 1.672 ns
   skew choose: typ clk earliest 1.044 ns, latest 1.193 ns, skew 0.149 ns, target 0.150 ns, early below 1.048 ns
   skew choose: fast clk earliest 0.703 ns, latest 0.819 ns, skew 0.116 ns, target 0.100 ns, early below 0.724 ns
   skew choose: 11 changes, 852 early sinks
   skew eco: 11 cells changed, nets routed again: clknet_3_3__f__00584_ ... clknet_leaf_35__00592_
   skew stage: round 1 misses a clock-tree target
   skew choose: 0 changes, 846 early sinks
   skew stage: layout of round 1

The tree builder put the registers of the repaired netlist 0.2 ns later than
those of R22's netlist at the same depth, and the macro branch took one
delay stage to keep its lead near its aim:

.. code-block:: text

   R22's netlist:  [INFO CTS-0901]  Latency 1430.9 - 1553.8 ps, skew 122.8 ps
                   macro branch: lead 0.687 ns (0.636 to 0.785) before delay stages, aim 0.700 ns
   R24:            [INFO CTS-0901]  Latency 1629.2 - 1758.0 ps, skew 128.9 ps
                   macro branch: lead 0.878 ns (0.829 to 0.961) before delay stages, aim 0.700 ns
                   macro branch: 1 delay stages, lead 0.717 ns (0.668 to 0.800), 0.161 ns a stage

Both ends of the spread are whole leaves: at the slow corner four leaves of
25 registers, all early, and the late leaves behind the clock gate of net
``_00585_`` and leaf 17 of the west column. The skew stage delays only a
register alone on its leaf, so it moved neither end.

Mutants on the repaired lines
-----------------------------

The first function run of the repaired RTL caught 25 of 30 mutants over all
modules, one under the bar of 26. Three mutants fell on the repaired lines
and survived: 22 and 96 change when the turn pointer of the parked loads
moves, and 109 drops the refused flag from the compare of one store-buffer
entry. The stream test still met its bound under 22 and 96, and the refused
store of ``test=axi_errors`` always sat in entries 3 and 5. Two tests were
added: the turn order of parked loads checked by the order of their reads,
with a waiting load's replay in between (``test=review``), and the
refused-store sequence repeated so that the refused entry takes each of the
16 entries (``test=axi_errors``). Each fails on a hand-made copy of its
mutant (109 at every entry index), and the mutant check then caught 26 of
30 and 20 of 20.

Sign-off
--------

The whole runs of both levels ran beside each other on the build of
41eddf8's files, each with its record option, and the project's checks of
both ran beside them. The grade passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3521 s
   PASS  drc          3 of 3 items passed, 4062 s
   SIGNOFF PASS vologda_l1d_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=32699 ... cell_area_um2=8.1237e+05 wire_length_um=3.4303e+06
     power_mw=99.945 period_ns=7.5 setup_slack_ns=0.50633 hold_slack_ns=0.045508 ...

The 120 MHz part failed on one density window of its fill, and passed every
other check:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4440 s
         fail rule/M5Fil.h: 1 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any
           800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 1036.40) in vologda_l1d
   SIGNOFF FAIL vologda_l1d (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt,
     levels, faults, record

Both runs recorded their figures in runs/signoff.csv (commit fc8f69f). The
window from 800 to 1600 um across and 636 to 1436 um up holds 24.75% of
Metal5 and its fill. flow/metal5_fill.py adds a second pass of 1 um squares
between the first pass's shapes, 0.6 um from other fill, 0.5 um from wires
and 1 um from the macros, which places 68,072 squares and raises that window
to 27.75%. The grade keeps its fill, so its layout and sign-off stand.

The clock-tree and hold-cell checks on each whole run's parasitics:

.. code-block:: text

   R23  clock tree: slow func clk, ... earliest 1.491 ns, latest 1.683 ns, skew 0.192 ns, pass
        clock tree: typ func clk, ... earliest 0.965 ns, latest 1.074 ns, skew 0.110 ns, pass
        clock tree: fast func clk, ... earliest 0.661 ns, latest 0.738 ns, skew 0.076 ns, pass
        hold cost: func slow, 479 hold cells (183 sg13g2_dlygate, 296 other), 0 on no timed path,
          worst setup slack +0.828 ns at hold25710 (sg13g2_dlygate4sd3_1), aim +1.000 ns, 2 below the aim
   R24  clock tree: slow func clk, ... earliest 1.639 ns, latest 1.867 ns, skew 0.228 ns, over
        clock tree: typ func clk, ... earliest 1.044 ns, latest 1.193 ns, skew 0.149 ns, pass
        clock tree: fast func clk, ... earliest 0.706 ns, latest 0.819 ns, skew 0.113 ns, over
        hold cost: func slow, 170 hold cells (74 sg13g2_dlygate, 96 other), 0 on no timed path,
          worst setup slack +1.586 ns at hold22242 (sg13g2_dlygate4sd1_1), aim +1.000 ns, 0 below the aim

R23's two hold cells below the aim are chained on the arbiter's decode of
``u_arbiter.plan_now_kind`` (net ``_00611_``). R24's clock tree and R23's hold
cells stand in signoff/pending as misses of the specification's targets,
with their figures; no ECO was made for them in this release.

The grade's release run (``make grade133-release``) on the same build, with
the record of fc8f69f:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2010 s
   PASS  mutants      2 of 2 items passed, 2058 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vologda_l1d_133: 30 passed; not applicable: frozen, rebuilt, levels, faults

R23's release run (``make signoff-120-release``) on the GDS with the second
Metal5 pass, whose DRC holds the density rules but not the kit's extra
rules:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1902 s
   PASS  mutants      2 of 2 items passed, 1992 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vologda_l1d: 30 passed; not applicable: frozen, rebuilt, levels, faults

A second whole run of R23 on that GDS, without its record option, so that
its figures were compared with those of the first:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3085 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vologda_l1d: 30 passed; not applicable: frozen, rebuilt, levels, faults

R23's project checks ran again on the GDS with the second pass and passed,
with fill timing of +0.710 ns with fill and +0.839 ns without.

What was not run
----------------

- One ``make signoff`` on a clean clone. The layouts, checks and runs above
  were made by their own targets in one build folder, which would take
  about three hours in one command here.
- An ECO for R24's clock tree or R23's two hold cells.
- The protocol models (``make model``), which model neither the turn order
  of parked loads nor the refetch way.
- The stricter antenna deck on R23 and R24.
