R25: release 1.6, the grade's macro clock branch rebuilt
=========================================================

Release 1.5's grade, layout R24, broke the constraints' limit of 0.2 ns on
clock-path slew at two pins of its macro clock branch, on the sign-off's
extraction. The sign-off's electrical check does not judge those pins
against that limit, and the project's clock-slew check read the flow's own
SPEF, which gave 0.179 ns, so both passed. Release 1.6 rebuilds the branch
(layout R25) and moves the clock-slew check onto the sign-off's extraction.
The 120 MHz part (R23) and the RTL are unchanged.

Release 1.6 is commit bc69778. Its design files, scripts and configuration
are those of 15849e8, whose layout the whole run below judged; bc69778 adds
that run's record to runs/signoff.csv, and the commits after it add
documents and the figures of the pending row.

The misses of R24
-----------------

``make clock-slew``, now on the sign-off's parasitics of R24's final layout
(the skew stage's round 1, which is R24):

.. code-block:: text

   clock slew: func slow, 10589 pins, worst 0.2456 ns at macro_branch_east_floor/A, limit 0.200 ns, 2 over
   clock slew over: func slow macro_branch_east_floor/A 0.2456 ns
   clock slew over: func slow macro_branch_west_data/A 0.2213 ns
   clock slew: func typ, 10589 pins, worst 0.2008 ns at macro_branch_east_floor/A, limit 0.200 ns, 1 over
   clock slew: func fast, 10589 pins, worst 0.1697 ns at macro_branch_east_floor/A, limit 0.200 ns, 0 over

The shift and mbist modes gave the same figures, so six items fail: slow
and typical in each of func, shift and mbist. The README lists them among
the known issues under their names in the sign-off's electrical group.

The cause is the length of the branch's nets. The root, an sg13g2_buf_16
under the clock pin, drove both columns' floor repeaters over 1,714 um of
routed wire (0.28 pF), and each column's driver drove its data, tag and
parity leaves over about 2,160 um (0.31 pF). The macros obstruct Metal1 to
Metal4 and Metal5 runs across, so a vertical leg from one channel to the
next runs around the column, along its outer edge: the floor repeater's
396 um to the column driver took 1,238 um of wire.

The branch of R25
-----------------

flow/grade133/macro_branch.tcl now gives each column a repeater halfway
from the root to the floor repeater, and an upper driver halfway from the
floor repeater to the leaves nearer the floor than the column driver, which
is the parity pair. The data and tag leaves stay on the column driver, at
the middle of all three leaves, in the tag pair's channel. Every macro's
clock passes five buffers of the branch, and no wire carries the long legs
of two others. The delay-stage tuning kept its one sg13g2_buf_2:

.. code-block:: text

   R24:  macro branch: lead 0.878 ns (0.829 to 0.961) before delay stages, aim 0.700 ns
         macro branch: 1 delay stages, lead 0.717 ns (0.668 to 0.800), 0.161 ns a stage
   R25:  macro branch: lead 0.814 ns (0.735 to 0.902) before delay stages, aim 0.700 ns
         macro branch: 1 delay stages, lead 0.653 ns (0.574 to 0.741), 0.161 ns a stage

Routed wire and slew at the slow corner on the sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Net or pin
     - R24
     - R25
   * - Root's net
     - 1,714 um, both floor repeaters
     - 859 um, both halfway repeaters
   * - Halfway repeater to floor repeater
     - 
     - 404 um (west), 621 um (east)
   * - Floor repeater to column driver
     - 1,238 um (west)
     - 1,317 um (west), 1,300 um (east)
   * - Column driver's net
     - about 2,160 um, three leaves
     - 1,163 um (west), 1,217 um (east), data and tag leaves
   * - ``macro_branch_east_floor/A``
     - 0.2456 ns
     - 0.0725 ns
   * - ``macro_branch_west_data/A``
     - 0.2213 ns
     - 0.1391 ns
   * - ``macro_branch_west/A``
     - 0.1470 ns
     - 0.1757 ns, the branch's worst

The parity pair's leaves now arrive about 0.2 ns before the data and tag
leaves, so the parity macros lead their registers most (0.724 ns at the
slow corner against the window's 1.00 ns).

The tree builder placed the register tree again around the new buffers,
and its latency came out lower than R24's:

.. code-block:: text

   R24:  [INFO CTS-0901]  Latency 1629.2 - 1758.0 ps, skew 128.9 ps
   R25:  [INFO CTS-0901]  Latency 1553.0 - 1670.9 ps, skew 117.9 ps

The skew stage measured the first layout at 0.193 / 0.145 / 0.114 ns of
register skew (slow, typical, fast), changed four leaf drivers to
sg13g2_dlygate4sd1_1 in round 1, which gave 0.174 / 0.133 / 0.109 ns, and
found none to change in round 2: all 842 sinks before 0.696 ns at the fast
corner share their leaves with others, the earliest being spare flops
(``spare_2_7_1`` at 0.682 ns). The fast corner's skew misses its target of
0.10 ns, and the row clock-tree-133 of signoff/pending gives R25's figures.
The slow corner's skew and latest register, which R24 missed, now meet
their targets.

Global route ended both passes with no overflow, and detailed
routing with no violation.

Sign-off
--------

All on one build folder at ``PNR_THREADS=8``: ``make grade133`` on the
files of 15849e8, then ``make -j2 grade133-checks grade133-signoff-run
GRADE_SIGNOFF_RECORD=--record SIGNOFF_JOBS=10``. The whole run:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 421 s
   PASS  slack        60 of 60 items passed, 431 s
   PASS  gatesim      24 of 24 items passed, 1047 s
   PASS  mutants      2 of 2 items passed, 1122 s
   PASS  ir           2 of 2 items passed, 1207 s
   PASS  drc          3 of 3 items passed, 2387 s
   SIGNOFF PASS vologda_l1d_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=32699 ... cell_area_um2=8.0545e+05 wire_length_um=3.4351e+06
     power_mw=99.972 period_ns=7.5 setup_slack_ns=0.39853 hold_slack_ns=0.093593 ...

Worst setup is +0.399 ns, from ``u_load_pipe.l3_address[17]`` to
``u_load_pipe.rsp_rdata[20]`` (R24 +0.506 ns), and worst hold +0.094 ns
(R24 +0.046 ns). The drop is 0.92% on VDD and 0.89% on VSS. The DRC ran
862 rules with density and found nothing.

The checks on the whole run's parasitics:

.. code-block:: text

   clock slew: func slow, 10605 pins, worst 0.1762 ns at clkbuf_0__00578_/A, limit 0.200 ns, 0 over
   clock slew: func typ, 10605 pins, worst 0.1458 ns at macro_branch_west/A, limit 0.200 ns, 0 over
   clock slew: func fast, 10605 pins, worst 0.1254 ns at macro_branch_west/A, limit 0.200 ns, 0 over
   clock tree: slow func clk, ... earliest 1.589 ns, latest 1.763 ns, skew 0.174 ns, pass
   clock tree: slow func macro offset, smallest lead +0.468 ns, largest lead +0.724 ns, window +0.300 to +1.000 ns, pass
   clock tree: typ func clk, ... earliest 1.014 ns, latest 1.146 ns, skew 0.133 ns, pass
   clock tree: fast func clk, ... earliest 0.682 ns, latest 0.791 ns, skew 0.109 ns, over
   hold cost: func slow, 171 hold cells (70 sg13g2_dlygate, 101 other), 0 on no timed path,
     worst setup slack +1.612 ns at hold23304 (sg13g2_dlygate4sd2_1), aim +1.000 ns, 0 below the aim

The shift and mbist modes give the same clock-slew figures. The failing
cases of the clock-slew, clock-tree and hold-cost checks failed as they
must. The clock-tree check fails on the fast corner's skew, so
``make grade133-signoff-run`` exits with an error.

The project's checks of R25 (``make grade133-checks``) passed: utilization
53.22% at the start and 57.82% at the end, decap 60.0% of empty row sites,
spares 2.51% with the farthest core point 146.5 um from a group, TopMetal2
spacing and taps, the pin order, fill timing (setup +0.420 ns with fill and
+0.441 ns without, hold +0.093 ns and +0.092 ns), all eight scan chains,
the four-state check of the RTL and both netlists, the memory BIST test of
both netlists, the pin checks and the hand-off views.

The grade's release run (``make grade133-release``) on the same build,
after the record was committed (bc69778):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 852 s
   PASS  mutants      2 of 2 items passed, 945 s
   PASS  ir           2 of 2 items passed, 972 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vologda_l1d_133: 30 passed; not applicable: frozen, rebuilt, levels, faults

A local run of the landing checks (``.ci/run``, ``make test``) with an
empty home folder passed on a clean clone of 5fdc446 in 8 minutes.

The 120 MHz part
----------------

R23 was first rebuilt in the working build folder from the files of
15849e8 (``make flow-final``), its parasitics extracted by the sign-off
alone (``--only parasitics``), and ``make clock-slew clock-slew-cases`` run
on them. It passes in every mode, worst 0.1741 ns at
``clkbuf_3_0_0_clock_trunk_spine_clk/A`` at the slow corner, and its failing
case fails with 1,885 pins over its 0.05 ns limit.

make signoff on a clean clone
-----------------------------

``make -k signoff PNR_THREADS=8 SIGNOFF_JOBS=10`` on a clean clone of
2a403ed, whose design files, scripts and configuration are those of
bc69778, with an empty build folder, took 115 minutes. The final DEFs of
R23 and R25 equal those of the working build (sha256 3226d1fa... and
6fe88b22...). The project's checks of both layouts passed side by side,
and the whole runs, without their record option, took turns:

.. code-block:: text

   SIGNOFF PASS vologda_l1d_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vologda_l1d: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock slew: func slow, 10605 pins, worst 0.1762 ns at clkbuf_0__00578_/A, limit 0.200 ns, 0 over    (R25)
   clock slew: func slow, 10549 pins, worst 0.1741 ns at clkbuf_3_0_0_clock_trunk_spine_clk/A, limit 0.200 ns, 0 over    (R23)
   hold cost: func slow, 479 hold cells (183 sg13g2_dlygate, 296 other), 0 on no timed path,
     worst setup slack +0.828 ns at hold25710 (sg13g2_dlygate4sd3_1), aim +1.000 ns, 2 below the aim    (R23)
   sign-off verdict: vologda_l1d_133 SIGNOFF PASS (4 n/a, 30 pass)
   sign-off verdict: vologda_l1d SIGNOFF PASS (4 n/a, 30 pass)
   make: *** [Makefile:74: signoff] Error 1

Both record checks found 19 of 19 figures equal. R25's clock-tree figures
are those above, and R23's those of release 1.5 (skew 0.192 / 0.110 /
0.076 ns). ``make signoff`` exits non-zero on the two misses of the
project's checks that stand in signoff/pending: R25's fast-corner skew and
R23's two hold cells.

What was not run
----------------

- R23's release run on this release's files; the release runs are not
  part of ``make signoff``.
- An ECO for R25's fast-corner skew or R23's two hold cells.
- The protocol models (``make model``) and the stricter antenna deck.
