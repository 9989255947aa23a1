First landing check
===================

``bash .ci/run`` on a clean clone of commit 92aef2b, with the locked limits
beside it, passed in 22 minutes (the sign-off run on six cores):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - lock, design, bench
     - pass, 11 of 11 runs, 1.0 load hits per cycle, hit latency 4 cycles
   * - mutants
     - 26 of 30 over all modules, 20 of 20 in control logic
   * - synthesis
     - 31,748 cells, 6,503 registers, 30,333 logic cells
   * - placement
     - 53.07% starting utilization, core 2221.92 by 1387.26 um, 38,573
       cells, 704,611 um2, 54.77% placed, setup slack +0.633 ns, TNS 0
   * - floorplan check
     - 0 of 8 rules failed, each of the 13 bad inputs failed its rule
   * - equivalence of the placed netlist
     - proved, 12 macros compared at their pins, scan_en held at 0
   * - early sign-off
     - lock, exceptions, constrained and sdc pass on 53,147 timed ends
   * - scan shift
     - 8 of 8 chains (911 or 912 flops on clk, 121 on reg_clk)
   * - four-state reset check
     - no control output unknown, RTL and synthesized netlist

The four surviving mutants cannot be seen at the ports: a macro's BIST clock
inverted (March C- reads the same values half a cycle early), a fill-word
clock gate inverted (the word is read three cycles later at the earliest),
a BIST read enable stuck high (the output that a BIST write leaves is never
compared) and the store buffer's hit way without reset (every use is gated
by the entry's valid bit, which is reset).

Not run: the clock tree, routing, DRC, LVS, antennas, power and IR drop.
The scan chains of the placed netlist end on data registers without reset,
so scan_out is unknown in the functional mode for up to 82 cycles after
reset. The interface leaves scan_out undefined outside shift mode, and the
four-state check therefore judges the RTL and the synthesized netlist only.
