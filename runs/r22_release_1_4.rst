R22: release 1.4, the 133 MHz grade signed off
===============================================

R22 is R18, the grade's layout of release 1.3, after one round of the skew
stage: the leaf driver of ``u_load_pipe.l3_address[11]`` is an
sg13g2_dlygate4sd1_1 in place of an sg13g2_buf_4, and its two nets are
routed again. Release 1.4 also changes release 1.2's testbench patch in
the alignment search of ``test=repeat_flag`` alone. The figures below are
from ``make signoff`` on a clean clone of commit 3e4e611 with an
empty build folder and ``PNR_THREADS=8``, which rebuilt R12, R13 and R22 and
ran the project's checks on all three side by side and their sign-off runs
one after another. The grade's whole run recorded its figures in
runs/signoff.csv (``--record``).

Release 1.4 is commit 2596b47. Its design files, scripts and configuration
are those of 3e4e611; the commits between add the grade's record to
runs/signoff.csv, the generated source line of
signoff/power_sources_133.toml and documents. A second ``make signoff`` on a
clean clone of 2596b47 gave every level's verdict and the release runs
(section Release build).

Alignment search of test=repeat_flag
------------------------------------

Release 1.3's run stopped on its own guard at 7.5 ns (record
r18_release_1_3). The search now passes over a ``reg_clk`` period whose edge
lies within 0.1 ns of a ``clk`` edge and takes the next one, up to
``align_search`` periods (8 unless given as a plusarg), and logs the period
that each aligned command took. The band and every check after the
alignment are unchanged. The change to eco/tb.patch against release 1.2's,
whose hunk headers move by the 17 added lines:

.. code-block:: text

   356c356
   < @@ -2390,6 +2462,499 @@ module l1d_tb;
   ---
   > @@ -2390,6 +2462,516 @@ module l1d_tb;
   621a622,624
   > +  // where the two periods are not in a whole ratio the phase between the clocks moves from one
   > +  // reg_clk period to the next, so a period whose edge falls within 0.1 ns of a clk edge is
   > +  // passed over for the next one, up to align_search periods (8 unless given as a plusarg).
   630a634,635
   > +    int search_bound;
   > +    int passed_over;
   646a652,661
   > +    if (!$value$plusargs("align_search=%d", search_bound)) search_bound = 8;
   > +    passed_over = 0;
   > +    while ((margin_ns < 0.1 || margin_ns > period_ns - 0.1) && passed_over < search_bound) begin
   > +      passed_over++;
   > +      periods++;
   > +      start_ns = reference_ns + real'(periods) * reg_period_seen;
   > +      command = command_cycle(start_ns, margin_ns);
   > +      response = command - offset;
   > +      accept = response - latency;
   > +    end
   650a666,667
   > +    $display("command %0d cycles after a response: reg_clk period %0d taken, %0d passed over, edge %0.3f ns after a clk edge",
   > +             offset, periods, passed_over, margin_ns);
   856c873
   < @@ -2558,6 +3123,7 @@ module l1d_tb;
   ---
   > @@ -2558,6 +3140,7 @@ module l1d_tb;

At 8.333 ns (R13's bench, ``--only design,bench`` of
``vologda_l1d_eco1``) the run prints every line of release 1.2's log
unchanged, with the same end time (124 us), and adds the 14 lines of the
aligned commands, none of which passes over a period:

.. code-block:: text

   command -3 cycles after a response: reg_clk period 13 taken, 0 passed over, edge 1.117 ns after a clk edge
   command 3 cycles after a response: reg_clk period 14 taken, 0 passed over, edge 1.603 ns after a clk edge
   command 3 cycles after a response: reg_clk period 14 taken, 0 passed over, edge 2.025 ns after a clk edge

At 7.5 ns (the grade's bench) the STATUS read and the clear_repeat 3 cycles
after the response each pass over one period, and the run passes:

.. code-block:: text

   command 2 cycles after a response: reg_clk period 12 taken, 0 passed over, edge 4.887 ns after a clk edge
   command 3 cycles after a response: reg_clk period 14 taken, 1 passed over, edge 3.247 ns after a clk edge
   STATUS read 3 cycles from the response cycle: STATUS 0000008c
   command 3 cycles after a response: reg_clk period 14 taken, 1 passed over, edge 3.379 ns after a clk edge
   clear_repeat 3 cycles from the response cycle: STATUS 00000084
   BENCH PASS

``make align-cases`` runs the same test at 7.5 ns in the project's
simulator, once with the search and once with ``+align_search=0``. The
first passes, and the second stops on the guard, as release 1.3's run did:

.. code-block:: text

   tests/cases/bench/align_search_default.txt: pass as expected: BENCH PASS
   tests/cases/bench/align_search_zero.txt: fail as expected: ERROR 15905.5 ns cycle 2121: command 1 cycles
     after a response: reg_clk edge 0.039 ns from a clk edge

The simulator draws other random numbers than the sign-off's, so its
commands fall in other cycles, and the guard stops the clear_repeat 1 cycle
after the response (0.039 ns) instead of the read 3 cycles after it
(0.087 ns, cycle 1276).

Skew stage
----------

R16 to R21 changed the tree script before routing and judged it on
placement parasitics, which do not rank the early sinks as the routed
layout does (record r16_grade_skew). The skew stage works on the routed and
filled database instead, and each round is judged on the sign-off's
extraction of its layout at the three corners, as ``make clock-tree`` reads
it (the specification's Skew stage section).

A smaller leaf driver was tried first, by hand, in a timing session on R18's
sign-off parasitics. It makes the register earlier, not later: with an
sg13g2_buf_1 or sg13g2_buf_2 in place of the sg13g2_buf_4,
``l3_address[11]`` arrives at 1.462 and 1.461 ns at the slow corner against
1.480 ns, because the smaller input eases the leaf's parent net more than the
weaker drive slows the single-load leaf. An sg13g2_dlygate4sd1_1, which has
the buf_4's outline, gave 1.568 / 1.003 / 0.682 ns at the three corners in
the same session, inside every corner's window, so the stage's ladder
holds the delay cells alone.

The stage started from R18, rebuilt in the same run with a final DEF equal
to release 1.3's. Round 0 measured it, round 1 changed one leaf, and round
1's measurement found no register to change:

.. code-block:: text

   skew choose: slow clk earliest 1.480 ns, latest 1.682 ns, skew 0.202 ns, target 0.200 ns, early below 1.487 ns
   skew choose: u_load_pipe.l3_address[11]$_DFF_P_ (slow 1.480 ns) on clkbuf_leaf_109_clock_trunk_spine_clk
     sg13g2_buf_4, to sg13g2_dlygate4sd1_1
   skew eco: 1 cells changed, nets routed again: clknet_5_19__f_clock_trunk_spine_clk
     clknet_leaf_109_clock_trunk_spine_clk
   [INFO DRT-0199]   Number of violations = 0.
   skew choose: slow clk earliest 1.492 ns, latest 1.682 ns, skew 0.190 ns, target 0.200 ns, early below 1.487 ns
   skew choose: 0 changes, 0 early sinks
   skew stage: layout of round 1

.. list-table::
   :header-rows: 1

   * - Round, slow / typical / fast (ns)
     - 0 (R18)
     - 1 (R22)
   * - Arrival of ``u_load_pipe.l3_address[11]``
     - 1.480 / 0.949 / 0.649
     - 1.579 / 1.009 / 0.686
   * - Earliest register
     - 1.480 / 0.949 / 0.642
     - 1.492 / 0.952 / 0.642
   * - Latest register (insertion)
     - 1.682 / 1.066 / 0.733
     - 1.682 / 1.066 / 0.733
   * - Register skew (target 0.20 / 0.15 / 0.10)
     - 0.202 / 0.117 / 0.091
     - 0.190 / 0.115 / 0.091
   * - Macro lead (window 0.30-1.00 / 0-1.00 / 0-1.00)
     - 0.450-0.664 / 0.220-0.397 / 0.106-0.264
     - 0.450-0.664 / 0.220-0.397 / 0.106-0.264
   * - Nets routed again, router violations
     - 
     - 2, 0

Sign-off
--------

``make signoff`` built R12 (its final DEF equal to release 1.1's), R13 (its
final DEF equal to release 1.2's) and the grade, whose R18 equals release
1.3's before the skew stage. The project's checks of the three layouts ran
side by side and all passed. The grade's whole run came first:

.. code-block:: text

   SIGNOFF PASS vologda_l1d_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... cell_area_um2=8.0308e+05 wire_length_um=3.416e+06 power_mw=99.909 period_ns=7.5
     setup_slack_ns=0.37874 hold_slack_ns=0.075201 ...

It recorded its figures in runs/signoff.csv. The clock-tree and hold-cell
checks on its parasitics then passed:

.. code-block:: text

   clock tree: slow func clk, 6521 register sinks, 24 macro sinks left out, earliest 1.492 ns (spare_0_9_1),
     latest 1.682 ns (u_store_buffer.g_entry[11].be[5]$_DFF_P_), skew 0.190 ns, insertion target 1.850 ns,
     skew target 0.200 ns, pass
   clock tree: typ func clk, ... earliest 0.952 ns (spare_8_10_1), latest 1.066 ns (spare_6_2_1), skew 0.115 ns
   clock tree: fast func clk, ... earliest 0.642 ns, latest 0.733 ns (spare_6_2_1), skew 0.091 ns
   hold cost: func slow, 172 hold cells (83 sg13g2_dlygate, 89 other), 0 on no timed path, worst setup
     slack +1.642 ns at hold25064 (sg13g2_buf_1), aim +1.000 ns, 0 below the aim

The grade's release run (``signoff run signoff/vologda_l1d_133.toml
--release``, which ``make grade133-release`` runs) on the same build passed,
and its record check passed on all 19 recorded figures:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vologda_l1d_133: 30 passed; not applicable: frozen, rebuilt, levels, faults

R12's whole run was stopped by hand (see below). R13's whole run came in
its turn after it, with release 1.4's testbench patch, and its clock-tree
and hold-cell checks then passed (skew 0.196 / 0.124 / 0.093 ns, 587 hold
cells, +2.341 ns):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vologda_l1d_eco1: 31 passed; not applicable: rebuilt, levels, faults

``make signoff`` took 265 minutes and ended with the levels' verdicts and
an error for R12:

.. code-block:: text

   sign-off verdict: vologda_l1d_133 SIGNOFF PASS (5 n/a, 29 pass)
   sign-off verdict: no report at build/signoff/vologda_l1d/report.json
   sign-off verdict: vologda_l1d_eco1 SIGNOFF PASS (3 n/a, 31 pass)

R13's release run, started after the grade's release run, was still
running when this build was recorded; the release build below ran it.

Release build
-------------

``make -k signoff PNR_THREADS=8 SIGNOFF_JOBS=10`` ran on a clean clone of
2596b47 with an empty build folder. Its final DEFs of R12, R13, R18 (before
the skew stage) and R22 equal those of the build of 3e4e611, and the skew
stage printed the same lines. The three layouts took 29 minutes, the
project's checks of all three side by side then took 15 minutes and all
passed, and the whole runs took their turns without ``--record``, so each
compared its figures with runs/signoff.csv: the grade's 71 minutes, R12's
74 and R13's 75. ``make signoff`` took 273 minutes and ended:

.. code-block:: text

   SIGNOFF PASS vologda_l1d_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vologda_l1d: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vologda_l1d_eco1: 31 passed; not applicable: rebuilt, levels, faults
   sign-off verdict: vologda_l1d_133 SIGNOFF PASS (4 n/a, 30 pass)
   sign-off verdict: vologda_l1d SIGNOFF PASS (4 n/a, 30 pass)
   sign-off verdict: vologda_l1d_eco1 SIGNOFF PASS (3 n/a, 31 pass)

Every whole run's record check passed on all 19 recorded figures. The
clock-tree and hold-cell checks on each run's parasitics passed, with the
grade's figures above, and R12's and R13's unchanged from releases 1.1
and 1.2 (R12's lines; R13's are the same):

.. code-block:: text

   clock tree: slow func clk, 6520 register and 24 macro sinks, earliest 1.591 ns (spare_9_0_1),
     latest 1.787 ns (u_store_buffer.g_entry[7].be[0]$_DFF_P_), skew 0.196 ns, insertion target 1.850 ns,
     skew target 0.200 ns, pass
   hold cost: func slow, 587 hold cells (223 sg13g2_dlygate, 364 other), 2 on no timed path, worst setup
     slack +2.341 ns at hold22525 (sg13g2_dlygate4sd3_1), aim +1.000 ns, 0 below the aim

Beside the turns, with two sign-off runs at most at any time, R13's release
run (started with the grade's turn, 62 minutes) and then the grade's
release run (started when the grade's whole run ended, 56 minutes) ran on
the same build:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vologda_l1d_eco1: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vologda_l1d_133: 30 passed; not applicable: frozen, rebuilt, levels, faults

Against R18
-----------

R18 is release 1.3's run of da12f5f. Slack is the sign-off's, in ns, and
the clock figures are ``make clock-tree``'s on the sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - R18
     - R22
   * - Setup, func and mbist, slow / typical / fast
     - +0.433 / +1.431 / +1.870
     - +0.379 / +1.431 / +1.870
   * - Setup, shift, slow / typical / fast
     - +3.741 / +5.175 / +5.965
     - +3.741 / +5.175 / +5.965
   * - Hold, every mode, slow / typical / fast
     - +0.303 / +0.169 / +0.075
     - +0.303 / +0.169 / +0.075
   * - Register skew, slow / typical / fast
     - 0.202 / 0.117 / 0.091
     - 0.190 / 0.115 / 0.091
   * - Register insertion, latest, slow / typical / fast
     - 1.682 / 1.066 / 0.733
     - 1.682 / 1.066 / 0.733
   * - Macro lead, slow / typical / fast
     - 0.450-0.664 / 0.220-0.397 / 0.106-0.264
     - 0.450-0.664 / 0.220-0.397 / 0.106-0.264
   * - Clock slew, worst at the slow corner (own check)
     - 0.180
     - 0.180
   * - Hold cells, worst setup slack through one
     - 172, +1.642
     - 172, +1.642
   * - Timing with fill (own check), setup with / without fill, hold
     - +0.435 / +0.443, +0.061
     - +0.435 / +0.443, +0.061
   * - Router violations, DRC, LVS, antennas
     - 0, clean, clean, pass
     - 0, clean, clean, pass
   * - Wire length (um), vias
     - 3,415,996, 368,611
     - 3,415,994, 368,616
   * - Cell area (um2), final utilization
     - 803,084, 57.74%
     - 803,084, 57.74%
   * - Static drop, VDD / VSS
     - 0.91% / 0.89%
     - 0.91% / 0.89%
   * - Power on the workload, typical corner (mW)
     - 99.91
     - 99.91
   * - Testbench runs, gate simulation
     - 15 of 16, test=repeat_flag stopped
     - 16 of 16, 24 of 24
   * - Line and branch coverage
     - not measured
     - 99.1%, 98.6%
   * - Mutants, all / control
     - not judged
     - 86.7% (26 of 30) / 100%

The delay cell moves the one register alone. Its path to the response data,
``u_load_pipe.l3_address[11]`` to ``u_load_pipe.rsp_rdata[10]``, loses
0.099 ns and becomes the design's worst setup path at +0.379 ns, and the
L1, L2 and L3 stages keep R18's slack (+1.595, +0.433 and +0.931 ns at the
slow corner, ``make grade133-stages`` on the final database with the
sign-off's parasitics). Hold into the register loses 0.037 ns at the fast
corner, where its worst hold path (the scan input) had +0.22 ns in R18. The surviving mutants are
R12's four (13 to 15 on macro and clock-gate pins, which the pin checks
catch, and 19, which is equivalent).

What was not run, or failed
---------------------------

* In the build of 3e4e611, R12's whole run was stopped by hand after 28
  minutes, once the memory limit had stopped a second R13 run started
  beside it, and R13's release run had not ended when that build was
  recorded. The release build of 2596b47 ran both to their verdicts.
* One whole ``make signoff`` with the runs in turn takes about four and a half hours on
  this machine (273 minutes for 2596b47), most of it in the whole runs'
  DRC with the kit's extra rules. The release runs are not part of it.
* CI does not run the grade's bench (``make grade133-function``): with it a
  clean clone took 32.5 minutes beside a sign-off run.
* Timing with the metal fill stays the sign-off's ``tool:`` row. It was
  tried again on the grade with version 1.6d: R18's final DEF with its
  GDS's 828,451 fill shapes in its fill section gave a SPEF identical to the
  one without at every corner, and so did R22's with 828,496 in the release
  build (``--only parasitics`` against the whole run's SPEF, equal but for
  the date). The own check gives setup +0.435 ns with fill
  and +0.443 ns without, and hold +0.061 ns with fill.
* The skew stage changes only registers that stand alone on their leaf, and
  its ladder holds two delay cells. R22's slow skew is 0.010 ns under its
  target.
* The trial of smaller leaf drivers was a timing session by hand on R18's
  parasitics, outside make.
