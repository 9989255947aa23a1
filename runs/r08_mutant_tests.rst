Surviving mutants of the function check
=======================================

The function check draws 30 mutants over all modules and 20 in control
logic. In the whole sign-off run of R9 the testbench caught 26 and 20 of
them, and four survived, the same four as at the first landing. Each was
worked through for a port sequence that would tell it from the RTL. None
exists in the func or mbist mode, so no run was added. Three of them change
a pin of a macro or a clock gate inside the block but nothing at the ports,
and the fourth changes no port and no macro pin.

The survivors, from the mutant table of the R9 run and of the function run
of commit c7395d5, which has the same RTL and testbench::

    13,all,survived,,rtl/l1d_sram_parity.sv:19: u_fill_buffers.g_fill[0].g_word[0].u_gate.clk inverted at pin A_BIST_CLK of u_parity0.u_macro
    14,all,survived,,rtl/l1d_clock_gate.sv:8: u_fill_buffers.g_fill[0].g_word[0].u_gate.clk inverted at pin CLK of u_fill_buffers.g_fill[2].g_word[3].u_gate.u_gate
    15,all,survived,,rtl/l1d_sram_data.sv:19: u_mbist.bist_ren stuck at 1 at pin A_BIST_REN of u_data0.u_macro
    19,all,survived,,rtl/l1d_store_buffer.sv:342: u_store_buffer.hit_way is never reset

The command's own proofs decided none of them. For 13 and 14 the changed
pin is an input of a macro or cell that the proof cuts out, so the proof
counts the pin itself as a changed output. The proofs of 15 and 19 ran out
of time.

Inverted BIST clock (13)
------------------------

The macro uses A_BIST_CLK only while A_BIST_EN is high, so the mutant acts
in MBIST runs alone. Each BIST access then takes place at the falling edge
in the middle of its cycle instead of the next rising edge, with the same
pin values, so the written data are the same and a read reaches A_DOUT half
a cycle early. The capture register loads A_DOUT two rising edges after the
read's pins were set. In the mutant it then holds the result of the access
after the read. In the four read-and-write elements that access is a write
with A_BIST_REN low, which leaves A_DOUT alone. In the final read element it
is a read of the same background, and after the last read it is a drain
cycle with A_BIST_MEN low. Every compare therefore sees the value it sees in
the RTL, with or without injection, since injection inverts a whole macro.
When bist_en falls, at the end of a run or at a reset while clk is high, the
macro's clock select moves to A_CLK and gives one extra edge. The functional
enables are low then, because the core port is blocked from reset on in the
mbist mode. A reset in the second half of a cycle lets the mutant finish an
access that the RTL drops. The next run writes every address before it
reads, and in the func mode the cache starts empty and a refill writes the
parity of every word of its line.

Inverted fill-word clock gate (14)
----------------------------------

With its clock inverted, the latch of the gate is open while clk is high,
and the gated clock pulses while clk is low. Word 3 of fill buffer 2 therefore loads r_data at the
falling edge in the middle of its beat's cycle instead of the rising edge at
its end. r_data is the AXI master's read data register and holds for the
whole cycle, so the word gets the same value half a cycle early. The word is
read only into prepare_raw, when the arbiter selects it for the fill's
write-back. That needs the fill in FILL_READY or FILL_WRITEBACK, and comes
four cycles after the last beat at the earliest. A reset in the second half
of a beat's cycle lets the mutant load a word that the RTL does not, but the
fill is dropped and every word is written again before the next write-back.
With scan_en high the gate would load the word in every cycle, half a cycle
apart from the RTL, and a write-back right after a beat of another fill
could show it. scan_en is high only in the shift mode, in which the
functional ports are not specified, and the testbench holds it at 0.

BIST read enable stuck high (15)
--------------------------------

With A_BIST_REN high during a BIST write, the macro also loads the written
data into A_DOUT. The capture register loads A_DOUT at the same edge at
which the write after a read takes place, before the write changes A_DOUT,
so every compare still sees the read. A run ends with the reads of the last
element, so A_DOUT is the same after it. After a reset in mid-run A_DOUT can
differ, but the next compare again follows a read, and in the func mode
every load lookup reads all four data macros, while a store lookup ignores
the data it captures. The BIST pins are not used in the func mode. The
mutant adds only reads whose data no output uses.

Hit way without reset (19)
--------------------------

hit_way is written at every allocation of an entry and whenever a fill takes
the entry's line, and hit_valid is set only in those two places, in the same
cycle. hit_valid is reset, so after a reset an entry with hit_valid set
always has a hit_way written since that reset. Every use of hit_way is
qualified by the same entry's hit_valid. The way strip of a lookup and the
clear by a refused write test hit_valid directly. drain_hit_way is loaded
with drain_hit_valid from the same entry, and the arbiter uses it only for
a drain write. clear_way reaches the valid bits only with clear_valid, which
contains the hit_valid of the acknowledged entry, and the recovery
controller takes write_event_way only when write_event_way_valid is set.
drain_hit_way and write_event_way do differ from the RTL while their flags
are low, which is why the mutant is not simply equivalent at the store
buffer's outputs.

A miter of the store buffer against its mutant, which compares
drain_hit_way, clear_way and write_event_way only under their flags and
every other output at every step, proves the mutant equivalent from reset.

Proof of mutant 19
~~~~~~~~~~~~~~~~~~

``make mutant-proof`` runs the proof. It is not part of CI, and its work
folder is ``MUTANT_PROOF_DIR`` (build/mutant_proof by default). The mutant
is made at run time from a copy of rtl/l1d_store_buffer.sv by the recipe
tests/cases/mutants/l1d_store_buffer.hit_way_unreset.sed, which deletes
``hit_way[i] <= '0`` from the reset branch of the entry-flag block (line
342), so no entry's hit_way is reset. The copy is renamed
l1d_store_buffer_mutant, and the miter tests/mutants/hit_way_miter.sv holds
it beside the RTL's store buffer.

Both copies get the same free inputs, scan_en included, so the proof also
covers input sequences that the rest of the block never makes. rst_n is
asserted through the first rising edge of clk and is free after it, because
a reset in mid-traffic is where a hit_way without reset keeps an old way.
The outputs are compared as follows:

.. list-table::
   :header-rows: 1

   * - Output
     - Compared
   * - drain_hit_way
     - while drain_hit_valid is set
   * - clear_way
     - while clear_valid is set
   * - write_event_way
     - while write_event_way_valid is set
   * - the other 22 outputs
     - at every step

The entry registers sit behind clock gates, so the proof runs on a global
clock with two steps to a clk period (tests/mutants/proof_clock.v). The
kit's model of the clock-gate cell is built on a primitive that the proof's
front end cannot read, and tests/mutants/sg13g2_slgcp_1.sv models the same
latch and gate. Registers without a reset start at zero in both copies, and
the mutant's hit_way starts at any value. Unknown values that the front end
leaves in branches that are never taken are set to zero in both copies. The
engine is ABC's pdr in mode prove, after a register correspondence
(``&scorr``) that merges the registers the two copies share.
Counterexamples are replayed with z3.

A second task, flagless, compares drain_hit_way at every step. The target
passes only if the proof ends in PASS and the flagless task in FAIL on
drain_hit_way alone, and an undecided proof, or one past the limit of
3,600 s, fails it. A recipe that changes nothing fails it too. The run of the
final files, on two threads::

    SBY 21:09:14 [hit_way_prove] summary: Elapsed clock time [H:MM:SS (secs)]: 0:02:57 (177)
    SBY 21:09:14 [hit_way_prove] DONE (PASS, rc=0)
    SBY 21:06:47 [hit_way_flagless] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:30 (30)
    SBY 21:06:47 [hit_way_flagless] summary:   failed assertion hit_way_miter.drain_hit_way at hit_way_miter.sv:175.7-175.78 step 3
    SBY 21:06:47 [hit_way_flagless] DONE (FAIL, rc=2)
    prove: PASS, flagless: FAIL
    MUTANT PROOF PASS

Step 3 is the second rising edge of clk, the first after reset. There the
mutant's drain_hit_way takes the hit_way of entry 1, which no reset has
cleared, while drain_hit_valid is low. The time of the proof varies between
runs of the same miter: 141 s, 177 s and 614 s in three runs. With the
recipe replaced by one that deletes the reset of hit_valid instead, the
proof fails on clear_valid at step 5.

The sign-off's mutant changes the netlist rather than the RTL. Its mutated
netlist ties off the reset of one flop, hit_way of entry 4, which then keeps
loading its next value during reset. The recipe takes the reset off every
entry, and in the RTL an entry without reset holds its value while rst_n is
low. The two forms differ only in a store allocated while rst_n is low, and
the target proves the recipe's form.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R9 sign-off run
     - Commit c7395d5
   * - Mutants, all modules
     - 26 of 30
     - 26 of 30
   * - Mutants, control logic
     - 20 of 20
     - 20 of 20
   * - Line coverage
     - 99.08% (1,078 of 1,088)
     - 99.08% (1,078 of 1,088)
   * - Branch coverage
     - 98.40% (431 of 438)
     - 98.40% (431 of 438)
   * - Simulation time of the 11 runs
     - 6.0 s
     - 7.5 s

The mutant check of commit c7395d5 took 1,622 s on four cores.

Macro pin test
--------------

Mutants 13, 14 and 15 can be seen only at the pins that they change, so the
project checks those pins in a test of its own (make pin-check) rather than
in the testbench. The test runs the testbench unchanged, together with
checkers that tests/pins/macro_pins.sv binds to the three SRAM macro types
and to the clock-gate cell sg13g2_slgcp_1. The RTL instantiates that cell,
and both netlists keep it under the same name.

.. list-table::
   :header-rows: 1

   * - Pins
     - Check
   * - A_CLK and A_BIST_CLK of every macro
     - equal to the block's clk at the end of every time step
   * - A_BIST_EN, A_BIST_MEN, A_BIST_WEN and A_BIST_REN
     - no BIST access both reads and writes, at each rising edge of
       A_BIST_CLK
   * - CLK of every clock gate
     - equal to the block's clk at the end of every time step

The clock pins are compared in deferred assertions. In a netlist the clock
tree reaches its leaves later in the same time step than the clk port, and a
comparison made at the port's edge would race it. The simulator only warns
when the target of a bind is missing, so the checkers count themselves, and a
run fails unless it counts 12 macros and 33 clock gates. Every failure is an
error, which makes the simulator exit with 1.

Three runs of the testbench are used: mbist, workload and cases. Between
them they cover a whole BIST run and 196 refills. Mutant 15 acts only in BIST
accesses, and the mbist run is needed for it. With the cases run alone, its
recipe passed.

make pin-check-cases applies each recipe of tests/cases/pins to its RTL file
in a copy of the RTL. Each recipe plants its mutant at the one instance and
pin that the mutant table names, in the file that the table names. The
instance is picked by its hierarchical name at the start of the simulation,
because the mutated modules have several instances and no parameter tells
them apart. All three fail::

    l1d_clock_gate.word_clock_inverted: failed as expected: pin check: l1d_tb.dut.u_fill_buffers.g_fill[2].g_word[3].u_gate.u_gate.u_pins: CLK is not clk
    l1d_sram_data.bist_read_stuck: failed as expected: pin check: l1d_tb.dut.u_data0.u_macro.u_pins: BIST access reads and writes at once
    l1d_sram_parity.bist_clock_inverted: failed as expected: pin check: l1d_tb.dut.u_parity0.u_macro.u_pins: A_BIST_CLK is not clk
    PIN CHECK CASES PASS

The RTL and both netlists pass. make pin-check-netlist takes the netlist from
PIN_NETLIST (the synthesized netlist by default) and never rebuilds it. Each
of the three runs reports the same line on all three designs::

    mbist: pass, pin count: 12 macros, 33 clock gates
    workload: pass, pin count: 12 macros, 33 clock gates
    cases: pass, pin count: 12 macros, 33 clock gates
    PIN CHECK PASS

.. list-table::
   :header-rows: 1

   * - Target
     - Design
     - Result
     - Time on four threads
   * - make pin-check
     - RTL
     - pass
     - 5.5 s
   * - make pin-check-cases
     - RTL with mutants 13, 14 and 15
     - 3 of 3 fail
     - 12.1 s
   * - make pin-check-netlist
     - synthesized netlist
     - pass
     - 14.9 s
   * - make pin-check-netlist
     - final netlist
     - pass
     - 22.2 s

The same three faults were also planted by hand in a copy of the final
netlist (an inverter on the CLK of the fill-word gate and on A_BIST_CLK of
u_parity0, and A_BIST_REN of u_data0 tied high). The mbist run failed on each
with the same three messages as above. Those copies are not kept, and the
netlist runs have no cases target of their own.

Mutant score of the sign-off
----------------------------

The sign-off's mutant score is unchanged at 26 of 30. Its testbench stays at
the ports of the block, because the sign-off command runs it unchanged on the
netlists and its rules keep it out of the design's hierarchy, so it can't
hold pin checks. The mutant check therefore still lists 13, 14 and 15 as
survivors, although the macro pin test catches all three. Mutant 19 stays a
survivor because it is equivalent, as the proof above shows, and no test can
catch it. The check passes with 26 of 30 against its bar of 85%.
