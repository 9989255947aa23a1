R18: release 1.3, the 133 MHz grade
===================================

R18 is the grade's layout as released: release 1.2's function synthesized at
7.5 ns and placed in release 1.1's outline, with the twelve macros on a
clock branch of their own that leads their registers, the clock gates above
their taps, the early spare flops delayed and the final global route at 0.25
on Metal3. Runs R14 to R21 chose these (records r14_grade_lead and
r16_grade_skew). The figures below are from ``make signoff`` on a clean
clone of commit da12f5f with an empty build folder and ``PNR_THREADS=8``,
which rebuilt R12 (its final DEF equal to release 1.1's), R13 and R18 and
ran the project's checks and the sign-off on all three. The grade's whole
run recorded its figures in runs/signoff.csv (``--record``).

Build
-----

The grade is release 1.2's function, which is the RTL and testbench of
release 1.1 with the patches of eco/, synthesized at 7.5 ns and laid out
again in release 1.1's die, core, pins, grid and TopMetal2 corridor. The
whole ``make signoff`` took 140 minutes and ended with an error, from the
stop of R13's sign-off run and from the grade's skew.

In the same build R12 ended ``SIGNOFF PASS`` on ``vologda_l1d`` with 30
checks passed, and every project check on it passed. R13's project checks
passed, but its sign-off run was stopped by the machine's memory limit while
four sign-off runs shared it. It was started again alone on the same build
and had passed its first 9 checks, equivalence and crossings among them,
when this release was recorded. R13's inputs are those of release 1.2, whose
whole and release runs ended SIGNOFF PASS (record r13_release_1_2).

The commits after da12f5f that record this release change only documents,
runs/ and the tool notes.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN vologda_l1d_133 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
   not applicable: frozen, rebuilt, levels, faults, record
   fail run/test=repeat_flag: BENCH FAIL, after: ERROR 9572.0 ns cycle 1276: command 3 cycles after a
   response: reg_clk edge 7.413 ns from a clk edge

Every check of the layout, the timing and the decks passed: setup +0.433 ns
and hold +0.075 ns over all modes and corners, DRC and LVS clean on the
filled GDS, a drop of 0.91% on VDD and 0.89% on VSS. The four open checks
come from one run of the locked testbench. ``test=repeat_flag`` places a
register command a whole number of ``reg_clk`` periods ahead of a response
and stops itself when the ``reg_clk`` edge falls within 0.1 ns of a ``clk``
edge, because the order of the two edges would then decide the cycle. At
8.333 ns a ``reg_clk`` period is four ``clk`` periods and the phase never
moves. At 7.5 ns it moves by 3.333 ns a period, and the alignment for offset
3 lands 0.087 ns before a ``clk`` edge. The run stops there on the RTL and on
both netlists, so coverage and the mutants, which need every run to pass,
are not measured. The other 15 runs pass on the RTL and on both netlists. The
testbench is locked, so the run stays as a listed miss.

The release run (``signoff run signoff/vologda_l1d_133.toml --release``) on
the same build cannot pass while items are open:

.. code-block:: text

   SIGNOFF FAIL vologda_l1d_133 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim;
   not applicable: frozen, rebuilt, levels, faults

Its record check passed, so the figures of the whole run repeat within 2%.

Project checks
--------------

.. code-block:: text

   clock tree: slow func clk, 6521 register sinks, 24 macro sinks left out, earliest 1.480 ns
     (u_load_pipe.l3_address[11]$_DFF_P_), latest 1.682 ns (u_store_buffer.g_entry[11].be[5]$_DFF_P_),
     skew 0.202 ns, insertion target 1.850 ns, skew target 0.200 ns, over
   clock tree: slow func macro offset, smallest lead +0.450 ns (u_data3.u_macro/A_BIST_CLK to its
     capturing registers), largest lead +0.664 ns (u_tag0.u_macro/A_CLK to its capturing registers),
     window +0.300 to +1.000 ns, pass
   hold cost: func slow, 172 hold cells (83 sg13g2_dlygate, 89 other), 0 on no timed path, worst setup
     slack +1.642 ns at hold25064 (sg13g2_buf_1), aim +1.000 ns, 0 below the aim
   fill timing: func slow filled, setup worst slack 0.435 ns
   fill timing: func fast filled, hold worst slack 0.061 ns
   layout check: 0 of 5 rules failed

The layout check (utilization 52.97% starting and 57.74% final, decap 60.0%
of the empty row sites, spares 2.52% of the cell area with no core point over
146.5 um from a group, TopMetal2 spacing and the taps), the pins, the clock
slew at every clock pin of every mode and corner (worst 0.180 ns at the slow
corner, after a clock gate), the scan shift through all eight chains of the
final netlist, the four-state check of the patched RTL and both netlists,
the BIST test on the final and the synthesized netlist, the macro and
clock-gate pin checks on the patched RTL and both netlists, and the hand-off
views with their cases all passed. The clock-tree check failed on the slow
corner's skew alone, 0.002 ns over, which stands in signoff/pending under
``clock-tree``. Its cases, and those of the hold-cell check, failed as they
must.

Against R12
-----------

R12 is release 1.1 at 8.333 ns (its whole sign-off run of f920b6d). Slack is
the sign-off's, setup at each corner and hold at each corner, in ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - R12, 8.333 ns
     - R18, 7.5 ns
   * - Setup, func and mbist, slow / typical / fast
     - +0.911 / +1.975 / +2.487
     - +0.433 / +1.431 / +1.870
   * - Setup, shift, slow / typical / fast
     - +4.779 / +6.132 / +6.869
     - +3.741 / +5.175 / +5.965
   * - Hold, every mode, slow / typical / fast
     - +0.287 / +0.157 / +0.080
     - +0.303 / +0.169 / +0.075
   * - L1 setup at slow, func / mbist
     - +2.340 / +3.295
     - +1.595 / +2.274
   * - L2 (macro read) setup at slow
     - +0.910
     - +0.433
   * - L3 setup at slow
     - +1.475
     - +0.932
   * - Core port inputs / outputs, setup at slow
     - +1.778 / +3.029
     - +0.974 / +1.971
   * - AXI inputs / outputs, setup at slow
     - +1.010 / +2.143
     - +0.671 / +1.257
   * - Macro clock against its registers, slow / typical / fast
     - offset at most 0.065 / 0.048 / 0.034
     - lead 0.450 to 0.664 / 0.220 to 0.397 / 0.106 to 0.264
   * - Register skew, slow / typical / fast
     - 0.196 / 0.124 / 0.093
     - 0.202 / 0.117 / 0.091
   * - Register insertion, latest, slow / typical / fast
     - 1.787 / 1.154 / 0.804
     - 1.682 / 1.066 / 0.733
   * - Cell area (um2), final utilization
     - 810,957, 58.00%
     - 803,084, 57.74%
   * - Wire length (um), vias
     - 3,429,946, 368,564
     - 3,415,996, 368,611
   * - Hold cells, worst setup slack through one
     - 587, +2.341
     - 172, +1.642
   * - Static drop, VDD / VSS
     - 0.81% / 0.79%
     - 0.91% / 0.89%
   * - Power on the workload, typical corner
     - 89.96 mW
     - 99.91 mW
   * - Logic cells of synthesis
     - 30,179
     - 30,202

The stage figures come from ``make grade133-stages`` on each final database
with the sign-off's parasitics, and the clock figures from ``make
clock-tree`` on the same parasitics. The shorter period takes 0.833 ns from
every setup path. The read (L2) lost only 0.477 ns of it, because the lead
gave it back about 0.35 ns, while L1, which pays the lead, lost 0.745 ns and
L3, with the grade's own synthesis and placement, 0.543 ns. The hold cells
fell from 587 to 172.

What was not run, or failed
---------------------------

* ``test=repeat_flag`` of the locked testbench stops on its own alignment
  guard at 7.5 ns (above), and with it the gate simulation of that run,
  coverage and the mutants. A fix is a change of the testbench, which is
  locked, so it needs a decision.
* The register skew at the slow corner is 0.202 ns against 0.20 ns after
  five attempts (record r16_grade_skew).
* R13's sign-off run in this build was stopped by the memory limit, and its
  second run had passed 9 checks when the release was recorded (see Build).
* Timing with the metal fill stays the sign-off's ``tool:`` row, covered by
  the own check: setup +0.435 ns with fill and +0.443 ns without, hold
  +0.061 ns with fill.
* The grade's scan chains were not compared with release 1.1's. They are
  restitched by the grade's own placement and checked by the scan shift.
* The ID and CONFIG registers are those of release 1.2, so they do not tell
  the grade from release 1.1 or 1.2. Software tells the grade by the MCU's
  part number (the integration notes, section Identification).
