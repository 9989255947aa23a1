Trial synthesis: cell count, settings and store-buffer depth
============================================================

These runs took the RTL during its bring-up, before the cache core was
first committed (commit e4b6418), so each names the working-tree RTL by the
time of day at which it was taken. Synthesis read the slow-corner Liberty
(1.08 V, 125 C) of the cells and the three macros, the technology and cell
LEF, and the flow form of the constraints (clk 8.333 ns, reg_clk 33.333 ns,
5% derates, 0.25 ns setup uncertainty, every port budget, test pins free).
Registers keep their RTL names and polarity. Logic cells are all cells less
the 12 macros, the buffers and the ties, the same count as the sign-off
command's ``logic_cells``.

First synthesis
---------------

The first top that instantiated every unit (RTL of 00:31), SB_DEPTH 16,
default settings::

    [FLOW-040] 36989 cells, 6360 of them registers, area 1580176.9; the clock of 8.33 ns is met with 0.009 ns to spare

.. list-table::
   :header-rows: 1

   * - Cells
     - Macros
     - Buffers
     - Ties
     - Registers
     - Logic cells
   * - 36,989
     - 12
     - 2,308
     - 2
     - 6,360
     - 34,667

Settings for timing
-------------------

The settings were compared on one copy of the RTL (00:35, SB_DEPTH 16).
The margin is a late cell derate that synthesis alone sees, in place of the
SDC's 1.05.

.. list-table::
   :header-rows: 1

   * - Effort
     - Late derate
     - Logic cells
     - Clock estimate
   * - medium
     - 1.05
     - 29,787
     - met
   * - high
     - 1.05
     - 29,108
     - met
   * - high
     - 1.15
     - 29,014
     - met
   * - high
     - 1.20
     - 29,054
     - met
   * - medium
     - 1.30
     - 30,177
     - missed by 0.03 ns
   * - medium
     - 1.50
     - 30,425
     - missed by 1.75 ns

Synthesis spends every spare picosecond on area, so the slack it reports
does not rank the settings. The derate that a setting still meets does. The
design's own limit lies near 1.30. Effort high with a late derate of 1.15
was chosen, because it leaves 10% over the layout's 5% for the long wires of
the north band and keeps synthesis away from the point where it relaxes the
whole clock. Effort high saved 2.3% of logic cells.

Store-buffer depth
------------------

At the chosen settings, on the RTL of 01:13 (the RTL that was committed):

.. list-table::
   :header-rows: 1

   * - SB_DEPTH
     - Logic cells
     - Off 30,000
   * - 12
     - 26,968
     - -3,032
   * - 15
     - 29,196
     - -804
   * - 16
     - 30,333
     - +333
   * - 17
     - 31,081
     - +1,081
   * - 20
     - 33,460
     - +3,460

An entry costs about 750 logic cells and 125 registers. SB_DEPTH 16 comes
nearest to 30,000 and is the depth set in the RTL. On an earlier RTL (00:42)
17 was nearest, so the sweep must be taken again at RTL freeze.

Not checked
-----------

Each count rests on synthesis's own layout estimate, and each point was run
once (the run-to-run scatter is about 1%). The trial netlists of other
depths were not proved equal to their RTL.
