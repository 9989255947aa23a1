Integration notes
=================

Vologda-L1D is delivered as one hard block, ``vologda_l1d``, that is placed
twice in the MCU, once beside each core. Both instances use the same GDS. The
block sits in a corner of the core area and is reached only from the channel
along its north edge, the core from the west part of that edge and L2 from
the east part. The pins and registers are specified in the interface manual,
"Vologda-L1D interface", and the design, floorplan and budgets in
"Vologda-L1D specification".

Pins
----

The block has 441 signal pins on the north edge, on Metal4, and 96 on the
west edge, on Metal3. The north pins are spread evenly over the core width
at an average pitch of 5.04 um, each on a Metal4 track. The west pins stand
at 4.2 um pitch from the top of the core down. Their order is fixed by
``flow/pin_order.txt``, which holds one group a line with its edge and its
ports. A bus takes its bits from the lowest index up, so bit 0 is the west
end of a north bus and the north end of a west bus. The core's and L2's
channel wiring must follow this order.

.. list-table::
   :header-rows: 1
   :widths: 10 22 56 12

   * - Edge
     - Group
     - Ports in order
     - Pins
   * - north
     - core request
     - ``core_req_valid``, ``core_req_ready``, ``core_req_write``,
       ``core_req_id``, ``core_req_addr``, ``core_req_be``,
       ``core_req_wdata``
     - 110
   * - north
     - core response
     - ``core_rsp_valid``, ``core_rsp_id``, ``core_rsp_rdata``,
       ``core_rsp_error``
     - 69
   * - north
     - clock and reset
     - ``clk``, ``rst_n``
     - 2
   * - north
     - AXI write address
     - ``m_axi_awaddr``, ``m_axi_awlen``, ``m_axi_awsize``,
       ``m_axi_awburst``, ``m_axi_awcache``, ``m_axi_awprot``,
       ``m_axi_awvalid``, ``m_axi_awready``
     - 54
   * - north
     - AXI write data
     - ``m_axi_wdata``, ``m_axi_wstrb``, ``m_axi_wlast``, ``m_axi_wvalid``,
       ``m_axi_wready``
     - 75
   * - north
     - AXI write response
     - ``m_axi_bresp``, ``m_axi_bvalid``, ``m_axi_bready``
     - 4
   * - north
     - AXI read address
     - ``m_axi_arid``, ``m_axi_araddr``, ``m_axi_arlen``, ``m_axi_arsize``,
       ``m_axi_arburst``, ``m_axi_arcache``, ``m_axi_arprot``,
       ``m_axi_arvalid``, ``m_axi_arready``
     - 56
   * - north
     - AXI read data
     - ``m_axi_rid``, ``m_axi_rdata``, ``m_axi_rresp``, ``m_axi_rlast``,
       ``m_axi_rvalid``, ``m_axi_rready``
     - 71
   * - west
     - register port
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_ack``, ``reg_write``,
       ``reg_addr``, ``reg_wdata``, ``reg_rdata``
     - 75
   * - west
     - test
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_en``,
       ``mbist_done``, ``mbist_fail``
     - 21

The north groups run from west to east and the west groups from north to
south, in the order of the table.

Every output is driven by a register or tied to a constant, and no path runs
through the block from an input to an output. The block was signed off with
the budgets below outside its pins, measured from the clock at the block's
port registers. Inputs are driven by an sg13g2_buf_4. Minimum input and
output delays are 0 ns, and in the shift mode every port has half the shift
period outside.

.. list-table::
   :header-rows: 1
   :widths: 40 14 30 16

   * - Pins
     - Clock
     - Outside the block
     - Load
   * - ``core_*``
     - ``clk``
     - 3.3 ns
     - 20 fF
   * - ``m_axi_*``
     - ``clk``
     - 4.6 ns
     - 50 fF
   * - ``reg_*`` other than ``reg_clk`` and ``reg_rst_n``
     - ``reg_clk``
     - half the period
     - 20 fF
   * - ``test_mode``, ``scan_en``, ``mbist_en``, ``scan_in[6:0]``,
       ``scan_out[6:0]``, ``mbist_done``, ``mbist_fail``
     - ``clk``
     - half the period
     - 20 fF
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - half the period
     - 20 fF

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 12 12 40

   * - Pin
     - Edge
     - func
     - shift
     - mbist
     - Source
   * - ``clk``
     - north
     - 8.333 ns (120 MHz)
     - 40 ns (25 MHz)
     - 8.333 ns
     - The chip's clock, which also clocks the core's load and store unit
       and L2's port for this master. In the shift mode the chip's scan
       shift clock.
   * - ``reg_clk``
     - west
     - 33.333 ns (30 MHz)
     - 40 ns
     - 33.333 ns
     - The clock of the register port's master, asynchronous to ``clk``. In
       the shift mode the chip's scan shift clock.

The block generates and divides no clock, so no port needs a derived clock
at its boundary. The two clocks are timed as asynchronous in every mode, and
no scan chain crosses between them, so in the shift mode both pins may come
from one source. MBIST runs at the functional period of ``clk``.

The core and L2 time their side of the port against the same ``clk``, so the
port budgets above are theirs to meet. Because the budgets count from the
clock at the block's port registers, the chip's tree must balance ``clk`` at
the block pin against the core's and L2's registers by the block's clock
insertion delay, which the timing model gives at each corner.

Inside the block, ``clk`` runs from the pin through a trunk of
sg13g2_buf_16 cells to one tap for each half of the north band, the spine
and each macro column. On the 120 MHz part's final layout (run R23) its
physical insertion delay at the register and macro clock pins is 1.491 to
1.683 ns at the slow corner, 0.965 to 1.074 ns at the typical and 0.661 to
0.738 ns at the fast one. ``reg_clk`` reaches its registers in 0.47, 0.29
and 0.20 ns. The block's
constraints hold data-path transitions to 0.6 ns and clock-path transitions
to 0.2 ns in every mode, and the chip's driver at each input must stay
within the same limits at the pin.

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

Both resets are active low and may be asserted asynchronously. In the func
and mbist modes each is released through the block's own synchronizer in its
own clock, so it needs no timing relation to that clock. The first access may
come in the first cycle after release. A reset shorter than its minimum is
not supported.

With ``test_mode`` at 1 the synchronizers are bypassed and both reset pins
reach the flops directly. During scan shift they must therefore be held high.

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
``flow/supply_lines.txt`` holds the same lines and corridor for the scripts.

The block draws TopMetal2 fill over the rest of its area (8 um squares, 4 um
apart, 41.8% of the outline), which meets the kit's TopMetal2 density rules
on the block alone. No chip wire other than the two supply lines may cross
the block on TopMetal2.

The block's static drop, from its taps to its cells, is limited to 1.6% of
the supply at the power of the back-to-back hit workload, which is the
required 2% at 1.25 times that power. The block takes that whole budget below
its taps. The drop of the chip's grid and lines above the taps is not part
of it and adds to it, so the chip must budget its share above the taps
within its own total. The 120 MHz part's final layout (run R23) drops 0.84% on VDD
and 0.82% on VSS below the taps at the workload's power, so a chip that holds
the sum to the same 1.6% keeps 0.76% for its grid and lines above the taps.

Test
----

Modes
~~~~~

``test_mode``, ``scan_en`` and ``mbist_en`` are static. They are driven by the
chip's test logic and change only while both resets are asserted.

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

A scan capture cycle has ``test_mode`` at 1 and ``scan_en`` at 0, at the
shift period. ``scan_en`` is also the test enable of every clock gate.

Scan chains
~~~~~~~~~~~

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold the
``clk`` flops and chain 7 the ``reg_clk`` flops. The chains are stitched by
location in the layout, and the table gives them as the stitching report of
the 120 MHz part's final layout (release 1.5, run R23) lists them. A new layout restitches them and writes its own
report (``scan_chains.txt`` in the layout flow's reports).

.. list-table::
   :header-rows: 1
   :widths: 7 12 13 10 8 25 25

   * - Chain
     - Input
     - Output
     - Clock
     - Flops
     - First flop
     - Last flop
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``clk``
     - 922
     - ``u_load_pipe.data_capture[64]``
     - ``u_valid_lru.valid[101][1]``
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``clk``
     - 923
     - ``u_valid_lru.valid[4][0]``
     - ``u_mbist.expect_pending[2]``
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``clk``
     - 922
     - ``u_mbist.mismatch[11]``
     - ``u_recovery.mbist_inject_map[3]``
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``clk``
     - 923
     - ``u_reg_cdc.rdata_hold[20]``
     - ``u_recovery.cmd_rdata[29]``
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``clk``
     - 922
     - ``u_reg_cdc.rdata_hold[5]``
     - ``u_reg_cdc.aborted``
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``clk``
     - 923
     - ``u_reg_cdc.cmd_wdata[29]``
     - ``u_recovery.scratch[11]``
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``clk``
     - 923
     - ``u_reg_cdc.cmd_wdata[1]``
     - ``u_core_port.line[2][20]``
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``reg_clk``
     - 121
     - ``u_reg_cdc.reg_rdata[25]``
     - ``u_reg_cdc.u_ack_sync.q``

The flops are named by their RTL register bits. In the netlist each instance
has the flattened, escaped name of that bit with a suffix from synthesis, for
example ``\u_load_pipe.data_capture[64]$_DFF_P_``. Each ``scan_in`` reaches
its first flop through a buffer (``scan_in_buffer_0`` to ``scan_in_buffer_7``),
and each ``scan_out`` is driven from its last flop through another
(``scan_out_buffer_0`` to ``scan_out_buffer_7``).

Every chain ends on a flop with a reset that is not a synchronizer's first
stage, so ``scan_out`` is known from reset on and never carries a metastable
value. A full load or unload takes as many shift cycles as the longest
chain. The chains exist only in the netlist. In the RTL ``scan_in`` is not
read and ``scan_out`` is driven 0, so a chip simulation of the RTL cannot
shift.

Memory BIST
~~~~~~~~~~~

The BIST controller runs March C- on all twelve macros at once through their
BIST ports, on ``clk``. The register port must be out of reset, with
``reg_clk`` running, to read the fail map. The procedure is this:

#. With both resets asserted, set the mbist mode (``mbist_en`` at 1) and run
   both clocks at their functional periods.
#. Release ``rst_n`` and ``reg_rst_n``. A run starts as the synchronized
   ``rst_n`` ends, on the second rising edge of ``clk`` after the pin rises.
   ``mbist_done`` is 0 while it runs.
#. ``mbist_done`` rises 5,129 ``clk`` cycles after the run starts. Read
   ``mbist_fail`` then, because it is set as soon as a read fails, before the
   run ends.
#. If ``mbist_fail`` is 1, read the fail map from the MBIST register.
#. To leave, assert both resets, set ``mbist_en`` to 0 and release the
   resets. ``rst_n`` clears the results.

``mbist_fail`` at 1 means that at least one macro returned a value other than
the one written to it in some read of the last run. Only the bits that the
cache uses are compared (64 data bits, parity bits [7:0], and tag bits
[22:0] and [54:32]). The core port is blocked in the mbist mode
(``core_req_ready`` stays 0), so the block makes no AXI transfer.

The MBIST register (address 0x09) holds the result. ``rst_n`` and the start
of each run clear it.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Bits
     - Access
     - Meaning
   * - [0]
     - R
     - ``mbist_done``, also STATUS[0].
   * - [1]
     - R
     - ``mbist_fail``, also STATUS[1].
   * - [19:16]
     - R
     - Fail map of ``u_data0/u_macro`` to ``u_data3/u_macro``, lowest bit
       first.
   * - [23:20]
     - R
     - Fail map of ``u_parity0/u_macro`` to ``u_parity3/u_macro``.
   * - [27:24]
     - R
     - Fail map of ``u_tag0/u_macro`` to ``u_tag3/u_macro``.
   * - [0]
     - W
     - 1 starts a new run while ``mbist_en`` is 1 and no run is in
       progress.
   * - [27:16]
     - W
     - Fault injection map of the run started by the same write, in the
       order of the fail map.

A rerun needs no reset. The write is acknowledged without waiting for the
run. ``mbist_done`` falls at the end of the run's first cycle and rises 5,129
cycles after that cycle starts, so after a rerun write it is 0 for 5,128
cycles. A rerun write that comes while a run is in progress is acknowledged
and ignored, with its injection map, and the run in progress ends with its
own result. A rerun with injection map M must end with ``mbist_fail`` at 1
and the fail map equal to M, which checks the compare path of each macro.
``rst_n`` during a run stops it, and the run starts again as the reset ends.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff/`` from the
final, filled layout of the 120 MHz part (release 1.5, R23) and then checks
them. The LEF, pins and outline are those of every earlier release, so the
GDS fits the same place in the MCU. Each view is rebuilt when the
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
     - The abstract (``CLASS BLOCK``) described below. The connected signal
       pins carry their antenna areas.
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
and instance names agree between them.

Abstract
~~~~~~~~

The abstract has the outline, the signal pins on their edges, and ``VDD``
and ``VSS`` as the TopMetal1 straps. It obstructs the whole outline on every
layer from Metal1 to TopMetal1, so the chip routes nothing over the block
below TopMetal2. On TopMetal2 it obstructs the whole outline except the
supply corridor, which is the only area that it leaves free. The chip places
its two supply lines there and reaches the supply pins through the taps given
under Power.

Timing models
~~~~~~~~~~~~~

The models cover the func mode alone, at the three corners: slow (1.08 V,
125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). Each model gives:

* a setup and a hold arc at each clocked input
* a late and an early clock-to-output arc at each clocked output (the early
  arc is the group with an ``sdf_cond``)
* the minimum period and pulse width of ``clk`` and ``reg_clk``
* the clock insertion delay of both clocks (``min_clock_tree_path`` and
  ``max_clock_tree_path``).

The reset inputs have a setup arc from their bound and no hold arc. The
constant AXI outputs, the three mode pins (held by case analysis) and the
unread ``core_req_addr[2:0]`` have no arcs. Exceptions that end at a clock,
which are the crossing bounds between ``clk`` and ``reg_clk``, are not carried
into the models, and no port path crosses between the clocks.

The shift and mbist modes have no model. The chip times them flat, without
the model: it reads the block's netlist and SPEF in its place, with the
kit's cell and SRAM Liberty at each corner, and applies the clocks, case
values and exceptions of the block's file for that mode
(``vologda_l1d_shift.sdc`` or ``vologda_l1d_mbist.sdc``).

Each model is written in a separate session with only that corner's
Liberty loaded, which is the standard cells and the three SRAM macros. With
several corners loaded, the fast model takes figures of the slow corner, and
a slow clock-to-output in the fast model would hide hold misses at the chip
level. The SRAMs have no view at -40 C, so the fast model pairs the cells'
-40 C view with the SRAMs' 1.32 V, -55 C view, as the layout flow does, and
is named after the cells' corner.

The models are written from the func constraints with propagated clocks and
the extracted parasitics. The ``set_driving_cell`` lines are taken out of
the constraints first, because the model would count the driver into each
input arc and the chip's driver would then be counted twice. The 5 %
derates of the constraints are included in the arcs.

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

Simulation
~~~~~~~~~~

The SRAM views (LEF, GDS, Liberty and simulation models) are the kit's own,
from ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram``, and are not part of the
hand-off. A chip simulation of the netlist needs the kit's SRAM models with
``FUNCTIONAL`` defined and the cell models of the standard-cell library.

``make bist`` runs the memory BIST test of the testbench on the final netlist
with the kit's cell and SRAM models, and passes only on the testbench's own
pass line. The test checks a first run, reruns with several injection maps
and a run after ``rst_n``, each against its expected ``mbist_fail`` and fail
map. ``make signoff`` runs it with the views.

133 MHz grade
-------------

Releases 1.3 to 1.6 are the block for the MCU's faster part, in which
``clk`` runs at 7.5 ns (133 MHz) in func and mbist. It has the function,
registers and pins of the 120 MHz part and the outline, pin order and sides, supply pins, taps and
TopMetal2 corridor of release 1.1, so its GDS takes the same place in the
chip as either earlier release. ``reg_clk`` stays at 33.333 ns and the shift
mode at 40 ns. The core's and L2's budgets at the ports stay in nanoseconds
(3.3 ns and 4.6 ns outside the block), and the crossing bounds are 7.5 ns.

Inside the block the twelve SRAM macros are clocked by a branch of their
own, ahead of the registers that drive and capture them, which gives the
macro reads the margin that 7.5 ns takes from them. This is internal to the
block: the chip sees one ``clk`` pin, and the timing models give the
insertion delay of the registers. On the grade's final layout of release
1.6 (run R25) the registers' physical insertion delay is 1.589 to 1.763 ns
at the slow corner, 1.014 to 1.146 ns at the typical and 0.682 to 0.791 ns
at the fast one, and the macros lead the mean of their registers by 0.468
to 0.724, 0.254 to 0.467 and 0.139 to 0.312 ns. The fast corner's spread
exceeds the specification's target, which the README lists as open.

The scan chains are stitched again by the grade's own layout, with the same
eight chains, ports and clocks. Their lengths and first and last flops are
in the grade's stitching report (``scan_chains.txt`` in
``build/grade133/flow/reports/``). The hard-fault flag of release 1.2 is a
flop of the grade's netlist, stitched by location like the others, and not a
spare cell.

The block draws 99.97 mW at the typical corner on the back-to-back hit
workload at 7.5 ns, and its drop below the taps is 0.92% on VDD and
0.89% on VSS against its 1.6% share (run R25). A chip that holds the sum to
the same 1.6% keeps the rest for its grid and lines above the taps.

``make grade133-signoff`` writes the grade's hand-off views into
``build/grade133/handoff/``, with the same files and checks as those of
release 1.1. The timing models are written from the grade's func constraints
at 7.5 ns, each corner in a session of its own, and the mode files are
``constraints/grade133/func.sdc``, ``shift.sdc`` and ``mbist.sdc`` as timed on
the grade's final layout.

Software
--------

No hardware keeps the two blocks coherent. Software that shares data between
the cores must write CONTROL bit 0 (invalidate-all) on the reading core's
block after the writer's stores have reached L2. Parity errors are corrected
by refetch without software help. The error log and counters are for
diagnosis, and a load answered with ``core_rsp_error`` must be handled by the
core as a bus error.

Identification
--------------

ID (0x4C31_4430) and CONFIG (0x0000_4410) read the same values in releases
1.1 to 1.6, because the 133 MHz grade has the function of the 120 MHz part.
Software tells the 133 MHz grade by the MCU's part number, since the grade
is the block of the MCU's faster part. ID and CONFIG do not tell release 1.1
from release 1.2, and STATUS[3] and CONTROL[3] are present from release 1.2
on, as the interface manual's Register map section describes.
