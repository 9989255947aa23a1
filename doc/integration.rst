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
chip's TopMetal2 must connect five taps to each net, on the line at the
core's mid-height, on the TopMetal1 strap of that net nearest to 1/10, 3/10,
5/10, 7/10 and 9/10 of the core width. The specification gives their
coordinates for the current outline.

The block draws no TopMetal2. Chip TopMetal2 lines that cross it must keep
5 um apart where one is wider than 5 um and they run side by side for more
than 50 um (the kit's TM2.bR).

The block's static drop, from its taps to its cells, is within 1.6% at the
power of the back-to-back hit workload, which is 2% at 1.25 times that power.
The block takes that whole share below its taps, so the chip grid's drop
above the taps adds to it and must be budgeted at the chip level.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - The merged and filled layout, with the macros' own GDS included.
   * - LEF
     - The abstract: outline, pins, and obstructions on every layer it
       uses.
   * - Liberty
     - The timing model at the slow, typical and fast corners.
   * - Netlist
     - The final Verilog netlist, with scan chains stitched.
   * - SPEF
     - Extracted parasitics for each corner.
   * - SDC
     - The block constraints for the func, shift and mbist modes.

Every view comes from the routed and filled layout and is built by the
Makefile from a clean checkout and the installed tools. The flow so far
reaches placement, so none of these views exists yet.
The SRAM views (LEF, GDS, Liberty and simulation models) are the kit's own,
from ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram``, and are not part of the
hand-off. A chip simulation of the netlist needs the kit's SRAM models with
``FUNCTIONAL`` defined and the cell models of the standard-cell library.

The MBIST simulation on the final netlist is delivered with the views.

Software
--------

No hardware keeps the two blocks coherent. Software that shares data between
the cores must write CONTROL bit 0 (invalidate-all) on the reading core's
block after the writer's stores have reached L2. Parity errors are corrected
by refetch without software help. The error log and counters are for
diagnosis, and a load answered with ``core_rsp_error`` must be handled by the
core as a bus error.
