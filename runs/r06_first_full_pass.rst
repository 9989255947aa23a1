First full pass to a filled GDS
===============================

The layout runs R1 to R7 took the netlist of the landed RTL (commit 1d4d46b)
from placement through the clock tree, timing repair, global route with
antenna repair, decap, detailed route, fill cells, the GDS merge and the
metal and active fill. The flow's settings and their reasons are in
flow/route.mk and the hooks. One whole sign-off run was made on the final
DEF and filled GDS of R6.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst setup (ns)
     - Worst hold (ns)
     - Overflow
     - Router DRC
     - Cell area (um2)
   * - R1
     - macro gap 30 um
     - +0.492 (flow)
     - +0.057
     - 16
     - 0
     - 764,635
   * - R2
     - netlist of the refetch fix
     - +0.598
     - +0.044
     - 39
     - 0
     - 763,144
   * - R5
     - macro gap 35 um, spare columns
     - +0.422
     - -0.028
     - 24
     - 0
     - 763,133
   * - R6
     - hold margin at the memory clock pins
     - +0.562
     - +0.086
     - 24
     - 0
     - 766,669
   * - R7
     - router layer adjustments, a full route after the repairs
     - +0.485
     - +0.071
     - 1
     - 0
     - 766,869

Slack from R2 on is the sign-off command's, over all modes and corners.

R5 missed hold at the fast corner on three BIST data inputs of u_data0::

    fail hold/func/fast_1p32V_m40C: -0.027522 ns (at least 0), u_mbist.bist_pattern[0]$_DFF_PP0_/Q to u_data0.u_macro/A_BIST_DIN[16]; 3 of 15013 endpoints miss

The macro asks 0.358 ns of hold at that pin. R6 sets a hold uncertainty of
0.2 ns on the macros' clock pins for the repair after the tree, which added
280 hold buffers in place of 168, and all hold checks then passed.

In the whole run of R6 every check passed but drc, whose density deck found
TM2.c: the block draws no TopMetal2, so its TopMetal2 density is 0% against
at least 25%. The main, well and latch-up tables of the deck found nothing.
Its extra rules had not finished when the session closed. Static IR drop at
the five taps per rail was 7.5 mV (0.63%) on VDD and 7.4 mV on VSS against
the limit of 1.6%. LVS of the filled GDS passed.

Not run: the recording of runs/signoff.csv, the scan shift and four-state
checks on the routed netlist, the BIST simulation on the final netlist and
the hand-off views.
