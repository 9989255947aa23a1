RTL freeze and the full passes R8 and R9
========================================

RTL freeze
----------

The RTL is frozen as it stands in commit 1d4d46b, and rtl/ has not changed
since. The four-state check of the routed netlist of R7 found ``scan_out``
unknown after reset, which the layout's scan stitching and not the RTL caused
(see below), and no other report, review row or test called for an RTL change.
The data channels still carry about 265 nets against the plan's 193, but every
routed layout closed detailed routing with no violation, so the two-way select
inside the channel was not added.

The store-buffer depth was synthesized again at freeze, with the same script
and constraints:

.. list-table::
   :header-rows: 1

   * - SB_DEPTH
     - Cells
     - Logic cells
     - Registers
     - Off 30,000
   * - 15
     - 30,825
     - 29,273
     - 6,425
     - -727
   * - 16
     - 31,692
     - 30,179
     - 6,551
     - +179
   * - 17
     - 32,770
     - 31,299
     - 6,685
     - +1,299

SB_DEPTH stays at 16. The outline follows from 53% starting utilization at
1.6:1 over the cells after the scan swap and the macros (flow/outline.tcl):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells after synthesis
     - 560,168.8 um2
   * - Added by the scan flops
     - 95,089.1 um2
   * - Twelve macros
     - 983,603.4 um2
   * - Core
     - 2224.32 by 1391.04 um (3,094,118 um2), 1.599:1
   * - Die
     - 2264.64 by 1436.40 um (3,252,929 um2)
   * - Starting utilization
     - 52.97%

Scan outputs after reset
------------------------

The chains of R7 ended on data registers without reset (such as
``u_load_pipe.data_capture[0]``), so each ``scan_out`` stayed unknown until its
register was first written, up to 82 cycles after reset in the functional
mode. The stitching (flow/scan_stitch.tcl) now ends each chain on its last
flop whose reset pin is driven by a reset rather than a tie cell, and that is
not a synchronizer's first stage. R8 is R7's flow with this change alone:

    chain 0 clk 918 u_load_pipe.data_capture\[64\]$_DFF_P_ u_valid_lru.valid\[63\]\[1\]$_DFF_PP0_
    chain 7 reg_clk 121 u_reg_cdc.reg_rdata\[18\]$_DFFE_PP0P_ u_reg_reset_sync.second_stage$_DFF_PN0_

The four-state check of the routed netlist then passed with ``scan_out``
judged (``make xcheck-layout``, 600 cycles in func and 5,231 in mbist, no
output unknown). The scan shift script could not read the routed netlist at
first, because it removed everything after the netlist's first line comment;
it now removes line comments one line at a time.

Whole sign-off run
------------------

``signoff run signoff/vologda_l1d.toml --record -j 10`` on the final DEF and
filled GDS of R8 took 75 minutes, most of it in drc (72 minutes), and wrote
runs/signoff.csv. Every check passed but drc, which found only TM2.c, and
record, which failed only because the pending row for the missing
runs/signoff.csv had become empty:

    OPEN  drc          3 of 4 items passed, 4297 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1132.32, 718.20) in vologda_l1d
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row vologda_l1d:record: remove the row
    SIGNOFF FAIL vologda_l1d (not signed off): 28 passed; failed: record; open: drc; not applicable: frozen, rebuilt, levels, faults

The row was removed. Slack with extracted parasitics and 5% OCV, in ns (TNS
is 0 in every mode and corner):

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow setup
     - Slow hold
     - Typical setup
     - Typical hold
     - Fast setup
     - Fast hold
   * - func
     - +0.081
     - +0.307
     - +1.976
     - +0.164
     - +2.510
     - +0.067
   * - shift
     - +3.499
     - +0.307
     - +5.389
     - +0.164
     - +6.410
     - +0.066
   * - mbist
     - +0.081
     - +0.307
     - +1.976
     - +0.164
     - +2.510
     - +0.067

.. list-table::
   :header-rows: 1

   * - Item
     - R6
     - R8
   * - Worst setup, all modes and corners
     - +0.562 ns
     - +0.081 ns
   * - Worst hold
     - +0.086 ns
     - +0.066 ns
   * - Global-route overflow
     - 24 tracks
     - 3 tracks
   * - Router and sign-off routing violations
     - 0
     - 0
   * - DRC of the filled GDS (kit's deck, density on)
     - TM2.c only
     - TM2.c only
   * - LVS
     - clean
     - clean, 233,442 instances, 44,430 nets, 539 ports
   * - Antenna
     - 0 nets
     - 0 nets
   * - Static IR drop, VDD and VSS (limit 1.6%)
     - 0.63%, 7.5 mV
     - 0.626% (7.51 mV) and 0.623% (7.47 mV)
   * - Power of the back-to-back hit workload
     - 88.6 mW
     - 89.1 mW
   * - Cell area, final utilization
     - 766,869 um2, 56.57%
     - 766,058 um2, 56.55%
   * - Clock skew, port skew, clock slew at the typical corner
     -
     - 0.255 ns, 0.116 ns, 54.7 ps
   * - Coverage, lines and branches
     - pass
     - 99.1%, 98.4%
   * - Mutants, all modules and control logic
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20

The worst setup path of R8 ends at the write data of the east data macros,
from the arbiter's fill plan through the write-data select:

    slack max setup 0.080543 u_data3.u_macro/A_DIN[58] u_arbiter.plan_now_kind[1]$_DFF_PP0_/Q
       69.8998    0.9491    1.1015    7.1239 ^ _28311_/Y (sg13g2_a22oi_1)
      194.7552    1.2307    1.1756    8.2995 ^ rebuffer9349/X (sg13g2_buf_1)

The same path read +0.792 ns in the flow's own timing of the same layout and
parasitics. The sign-off takes the slow corner's wire capacitance as 1.12
times the nominal extraction, and the repairs left a minimum-size AND-OR gate
and buffer driving 70 and 195 fF, whose slews of about 1 ns make the path far
more sensitive to capacitance than the flow sees. R7 had +0.485 ns at the
same corner. The path met timing, but with a thin margin that a later layout
change could take below zero, so R9 repairs the routed design once more.

Repair after routing (R9)
-------------------------

R9 is R8 with one more timing repair after detailed routing, on the routed
design's own extraction, aiming at 1.0 ns of setup and 0.1 ns of hold slack
(tools/route_repair.tcl, set in flow/route.mk). Before it the flow read
+0.660 ns setup and +0.054 ns hold on the routed design, after one round
+0.765 ns and +0.121 ns. An aim of 0.75 ns gave the same flow figures but left
the write-data path alone, and the sign-off's slack check of that layout read
+0.154 ns. With the 1.0 ns aim the repair reached that path too.

The whole run of R9, ``signoff run signoff/vologda_l1d.toml --record -j 10``,
took 93 minutes and rewrote runs/signoff.csv:

    OPEN  drc          3 of 4 items passed, 5574 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1132.32, 718.20) in vologda_l1d
    SIGNOFF OPEN vologda_l1d (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow setup
     - Slow hold
     - Typical setup
     - Typical hold
     - Fast setup
     - Fast hold
   * - func
     - +0.525
     - +0.368
     - +1.975
     - +0.207
     - +2.509
     - +0.105
   * - shift
     - +3.750
     - +0.368
     - +5.526
     - +0.207
     - +6.490
     - +0.105
   * - mbist
     - +0.525
     - +0.368
     - +1.975
     - +0.207
     - +2.509
     - +0.105

.. list-table::
   :header-rows: 1

   * - Item
     - R8
     - R9
   * - Worst setup, all modes and corners
     - +0.081 ns
     - +0.525 ns
   * - Worst hold
     - +0.066 ns
     - +0.105 ns
   * - Global-route overflow
     - 3 tracks
     - 3 tracks (the same global route)
   * - Router and sign-off routing violations
     - 0
     - 0
   * - DRC, LVS, antenna
     - TM2.c only, clean, 0 nets
     - TM2.c only, clean (233,865 instances, 45,038 nets), 0 nets
   * - Static IR drop, VDD and VSS
     - 0.626%, 0.623%
     - 0.626% (7.51 mV), 0.622% (7.47 mV)
   * - Power of the back-to-back hit workload
     - 89.14 mW
     - 89.15 mW
   * - Cell area, final utilization
     - 766,058 um2, 56.55%
     - 770,879 um2, 56.70%
   * - Decap share, spare share, farthest point from a spare group
     - 60.0%, 2.55%, 145.4 um
     - 59.8%, 2.53%, 145.4 um
   * - Clock skew, port skew, clock slew at the typical corner
     - 0.255 ns, 0.116 ns, 54.7 ps
     - 0.256 ns, 0.116 ns, 54.7 ps

The worst setup path now ends at ``u_data0.u_macro/A_DIN[23]`` (+0.525 ns),
and the write-data path of R8 reads better than that. Every project check
below passed on R9 as it did on R8, with the figures of the table above. The
clock slew of R9 is at most 0.161 ns at the slow corner, 0.108 ns at the
typical one and 0.079 ns at the fast one, in every mode (10,579 pins).

Global-route overflow
---------------------

R8 ends its global route with 3 tracks over the adjusted capacity, one each on
three gcell edges, against 1 in R7:

    violation type: Horizontal congestion   capacity:17 usage:18   (784.8, 324.0) - (792.0, 331.2)
    violation type: Horizontal congestion   capacity:25 usage:26   (1454.4, 1008.0) - (1461.6, 1015.2)
    violation type: Vertical congestion     capacity:16 usage:17   (1454.4, 986.4) - (1461.6, 993.6)

Each edge lies in a gcell that a macro partly covers: the mouth of the west
data channel beside u_data0, and the north-west corner of u_parity2, where
the parity capture nets of the east pair turn into the spine. Three attempts
on the R8 placement, from the clock tree on, did not clear it:

.. list-table::
   :header-rows: 1

   * - Run
     - Router adjustment, Metal2 / Metal3
     - Rounds of the full route
     - Overflow
   * - R8
     - 0.3 / 0.4
     - 50
     - 3
   * - R8a
     - 0.25 / 0.35
     - 50
     - 2
   * - R8b
     - 0.2 / 0.3
     - 50 and 150
     - 2
   * - R8c
     - 0.3 / 0.4
     - 150
     - 3

More rounds changed nothing, and more capacity moved the edges (to the gap of
the parity pair and the upper spine) without removing them. With the earlier
tries in r06_first_full_pass this target has missed in more than three
well-founded attempts, so it stands in signoff/pending with R7's one track as
its best figure. Detailed routing closed with no violation in every run.

Project checks on R8 and R9
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Utilization, decap, spares, TopMetal2 (``make layout-check``)
     - 52.97% starting, 56.55% final, decap 60.0% of empty sites, spares
       2.55% of cell area, farthest core point 145.4 um, no TopMetal2 shape
   * - Pin sides and order
     - pass
   * - Clock-path slew (``make clock-slew``)
     - measured at every tree pin, mode and corner; the constraints set no
       limit
   * - Scan shift through every chain of the routed netlist
     - 8 of 8 chains, 0 wrong bits
   * - Four-state check of the routed netlist
     - pass, no control output unknown, ``scan_out`` included
   * - Memory BIST test on the routed netlist (``make bist``)
     - pass, 36,952 cycles
   * - Hand-off views (``make handoff``)
     - 10 views, 0 faults
   * - Bad inputs of each check
     - 5 layout, 1 clock-slew, 2 scan, 3 BIST, 2 four-state and 4 hand-off
       cases fail as they must

The landing checks (``bash .ci/run``) passed on a clean clone of commit
8d58a1e in 21 minutes, with the sign-off function checks on four cores and
another sign-off run sharing the machine, and on commit 2738b82 in 16 minutes
on eight cores.

Not run
-------

A stricter copy of the kit's antenna deck, which gives no credit to a
diode or a driver that only a higher metal joins, was run by hand on the
filled GDS of R8 and of R9 (26 and 33 minutes) and found no violation. It is
not part of ``make signoff``.
