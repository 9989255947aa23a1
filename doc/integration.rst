Integration notes
=================

Vologda-L1D is delivered as one hard block, ``vologda_l1d``, that is placed
twice in the MCU, once beside each core. Both instances use the same GDS. The
block sits in a corner of the core area and is reached only from the channel
along its north edge, the core from the west part of that edge and L2 from
the east part. The pins and registers are specified in ``doc/interface.rst``,
and the design, floorplan and budgets in ``doc/spec.rst``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - Clock
     - Edge
     - Period
     - Note
   * - ``clk``
     - north
     - 8.333 ns
     - Also clocks the core's load and store unit and L2's port for this
       master. Both neighbors time their side of the port against the same
       clock, so the block's port budgets (core 3.3 ns, AXI 4.6 ns outside)
       are theirs to meet.
   * - ``reg_clk``
     - west
     - 33.333 ns
     - Asynchronous to ``clk``. Any 30 MHz clock of the system controller.

In the shift mode both clocks run at 40 ns. The block generates and divides
no clock, so no port needs a derived clock at its boundary. The block's
timing model gives the clock insertion delay from each clock pin to the port
registers, and the chip's tree should balance ``clk`` at the block pin
against the core's and L2's registers by that figure.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum low time
     - Connection
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Reset of the cache and of its AXI interface. L2's port for this master
       must be reset by the same signal, because AXI4 resets both ends of an
       interface together. L2 keeps its contents. The core must drop every
       load that it had outstanding to the block, since none is answered
       after the reset.
   * - ``reg_rst_n``
     - 3 ``reg_clk`` cycles
     - Reset of the register port. It may be asserted alone, or together
       with ``rst_n``.

Both resets may be asserted asynchronously and are released inside the block
through its own synchronizers, so they need no timing relation to their
clocks. The first access may come in the first cycle after release. A reset
shorter than its minimum is not supported.

Mode pins
---------

``test_mode``, ``scan_en`` and ``mbist_en`` are static. They are set by the
chip's test controller and change only while both resets are asserted.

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

``scan_in[6:0]`` and ``scan_out[6:0]`` are the seven ``clk`` chains and
``scan_in[7]`` and ``scan_out[7]`` the ``reg_clk`` chain. Their lengths are
recorded with the layout run that stitched them. ``mbist_done`` and
``mbist_fail`` are ``clk`` registers for the test controller, and the fail map
is in the MBIST register.

Pins
----

The north edge holds 441 pins on Metal4, evenly spread over the core width
(5.04 um pitch for the present outline). From west to east they are the core
request and core response groups, ``clk`` and ``rst_n``, and then the AXI
write address, write data, write response, read address and read data
groups. Within a group the signals follow the block's port list, and each bus
runs from bit 0 at the west. The exact order is the list in
``flow/pin_order.txt``, and the core's and L2's channel wiring must follow it.

The west edge holds 96 pins on Metal3 at 4.2 um pitch, from the top of the
core down: the register port and then the test pins.

Every output is driven by a register or tied to a constant, and no path runs
through the block from an input to an output. Inputs are timed with an
sg13g2_buf_4 driver, outputs with 20 fF (core, register and test pins) and
50 fF (AXI pins) of load.

Power
-----

The block has one supply pair, VDD and VSS, at 1.2 V. Its grid ends on
TopMetal1 straps that run north-south, and its pins are those straps. The
chip feeds each net through its own TopMetal2 line, which runs east-west
across the whole block inside a corridor that the block keeps free:

.. list-table::
   :header-rows: 1

   * - Chip TopMetal2
     - From y (um)
     - To y (um)
     - Taps onto TopMetal1 at x (um)
   * - VSS line
     - 693.2
     - 713.2
     - 260.56, 714.16, 1167.76, 1545.76, 1999.36
   * - VDD line
     - 723.2
     - 743.2
     - 222.76, 676.36, 1129.96, 1583.56, 2037.16
   * - Corridor
     - 688.2
     - 748.2
     -

Coordinates are from the block's lower left corner. Each tap is a TopVia2
array at the middle of its net's line (y 703.2 um for VSS, 733.2 um for VDD)
on the 3.2 um TopMetal1 strap of that net centred at the given x. The lines
are 20 um wide and 10 um apart, so they meet the kit's TM2.bR (5 um between
TopMetal2 lines wider than 5 um that run side by side for more than 50 um),
and they keep 5 um from the block's TopMetal2 fill on both sides. The file
``flow/supply_lines.txt`` holds the same figures for the scripts.

The block draws TopMetal2 fill over the rest of its area (8 um squares, 4 um
apart, 41.8% of the outline), which meets the kit's TopMetal2 density rules
on the block alone. The abstract obstructs TopMetal2 everywhere except the
corridor, so no chip wire other than the two supply lines may cross the
block on TopMetal2.

The block's static drop, from its taps to its cells, is within 1.6% at the
power of the back-to-back hit workload, which is 2% at 1.25 times that power.
The block takes that whole share below its taps, so the chip grid's drop
above the taps adds to it and must be budgeted at the chip level.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff/`` from the
final, filled layout and then checks them. Each view is rebuilt when the
content of the layout database, the GDS, the parasitics, the constraints or
the view script changes, and not when only their dates do.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``vologda_l1d.gds``
     - The merged and filled layout, with the macros' GDS included. Its
       one top cell, ``vologda_l1d``, has the outline of the LEF.
   * - ``vologda_l1d.lef``
     - The abstract (``CLASS BLOCK``): the outline, the 441 north pins on
       Metal4 and the 96 west pins on Metal3, ``VDD`` and ``VSS`` as the
       TopMetal1 straps, an obstruction over the whole outline on each
       layer from Metal1 to TopMetal1, and one on TopMetal2 over the whole
       outline except the supply corridor. The connected signal pins carry
       their antenna areas.
   * - ``vologda_l1d.v``
     - The final netlist, with the scan chains stitched and without supply
       connections. Fill, decap and antenna diode cells are left out.
   * - ``vologda_l1d_slow_1p08V_125C.lib``,
       ``vologda_l1d_typ_1p20V_25C.lib``,
       ``vologda_l1d_fast_1p32V_m40C.lib``
     - The timing model of the func mode at each corner.
   * - ``vologda_l1d.spef``
     - The parasitics of the routed layout, as extracted by the layout flow
       with the platform's extraction rules.
   * - ``vologda_l1d_func.sdc``, ``vologda_l1d_shift.sdc``,
       ``vologda_l1d_mbist.sdc``
     - The block constraints of each mode as timed on the final layout.

The netlist, the SPEF and the models come from one routed database, so net
and instance names agree between them. The chip reaches the supply pins from
its TopMetal2 lines in the corridor, which the abstract leaves free, at the
taps given under Power.

Timing models
~~~~~~~~~~~~~

Each model is written in a separate session with only that corner's
Liberty loaded, which is the standard cells and the three SRAM macros. With
several corners loaded, the fast model takes figures of the slow corner, and
a slow clock-to-output in the fast model would hide hold misses at the chip
level. The SRAMs have no view at -40 C, so the fast model pairs the cells'
1.32 V, -40 C view with the SRAMs' 1.32 V, -55 C view, as the layout flow
does, and is named after the cells' corner.

The models are written from the func constraints with propagated clocks and
the extracted parasitics. The ``set_driving_cell`` lines are taken out of
the constraints first, because the model would count the driver into each
input arc and the chip's driver would then be counted twice. The 5 %
derates of the constraints are included in the arcs.

Each model gives a setup and a hold arc at each clocked input, a late and an
early clock-to-output arc at each clocked output (the early arc is the
group with an ``sdf_cond``), the clock insertion delay of ``clk`` and
``reg_clk`` (``min_clock_tree_path`` and ``max_clock_tree_path``), and the
minimum period and pulse width of both clocks. The chip's tree balances
``clk`` at the block pin by the insertion delay of the model at each corner.
The reset inputs have a setup arc from their bound and no hold arc. The
constant AXI outputs, the three test mode pins under case analysis and the
unread ``core_req_addr[2:0]`` have no arcs. Exceptions that end at a clock,
which are the crossing bounds between ``clk`` and ``reg_clk``, are not carried
into the models, and no port path crosses between the clocks.

Parasitics
~~~~~~~~~~

The SPEF is the one nominal extraction of the final layout that the models
were written from. The platform has a single set of extraction rules, so no
corner SPEF is written, and a chip-level timing run that needs corner
parasitics scales or extracts them itself.

Constraints
~~~~~~~~~~~

Each mode file is the mode's constraints (``constraints/func.sdc``,
``shift.sdc`` and ``mbist.sdc``) read on the final layout with the clock tree
built, and written back by the timer. The written file stands alone. It
needs neither the mode variable nor the helper that the project's
constraints source. Clocks are propagated, and each port delay refers to the
register nearest the mean clock arrival at all three corners
(``-reference_pin``), so that the block's netlist and SPEF time in each mode
as they did at sign-off. The drivers name no library, so they bind to the
corner that is loaded. Written files carry no comments, and the reasons for
the exceptions stand in ``constraints/vologda_l1d.sdc``.

Checks
~~~~~~

``scripts/check_handoff.py`` ends ``make handoff``. It fails when a view is
missing or empty, when the GDS top cell or outline differs from the LEF, when
the LEF's signal pins differ from the netlist's ports or the supply pins are
not on TopMetal1, when a model lacks a port or is labeled with another
corner's conditions, or when a clock-to-output, insertion delay or minimum
period arc is not smaller at the fast corner than at the typical one and at
the typical corner than at the slow one. The last rule catches a model
written with several corners loaded. ``make handoff-cases`` applies each
recipe in ``tests/cases/handoff/`` to a copy of the built views and fails
unless the check reports the fault that the recipe names.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Fault
   * - ``lef_pin_missing``
     - The LEF lacks the pin ``core_req_be[3]``.
   * - ``liberty_port_missing``
     - The typical model lacks ``m_axi_rready``.
   * - ``fast_from_slow``
     - The fast model holds the slow corner's arcs under the fast name and
       conditions.
   * - ``fast_period_from_slow``
     - The fast model holds the slow corner's minimum period of ``clk``,
       which is what a model written with all three corners loaded shows.

The SRAM views (LEF, GDS, Liberty and simulation models) are the kit's own,
from ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram``, and are not part of the
hand-off. A chip simulation of the netlist needs the kit's SRAM models with
``FUNCTIONAL`` defined and the cell models of the standard-cell library.

``make bist`` runs the memory BIST test of the testbench on the final netlist
with the kit's cell and SRAM models, and passes only on the testbench's own
pass line. ``make signoff`` runs it with the views.

Software
--------

No hardware keeps the two blocks coherent. Software that shares data between
the cores must write CONTROL bit 0 (invalidate-all) on the reading core's
block after the writer's stores have reached L2. Parity errors are corrected
by refetch without software help. The error log and counters are for
diagnosis, and a load answered with ``core_rsp_error`` must be handled by the
core as a bus error.
