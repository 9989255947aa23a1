R14 and R15: the 133 MHz grade's placement and the macros' lead
================================================================

R14 is the first layout of the 133 MHz grade: the patched RTL of release 1.2
synthesized at 7.5 ns and placed in release 1.1's core. It chose the macros'
lead. R15 moved the clock gates and set the lead's aim that the grade keeps.
Both ran ``make grade133`` at ``PNR_THREADS=8``; timing and clock figures
are from the sign-off's extraction of each corner unless a line says
otherwise.

Synthesis and placement
-----------------------

Synthesis at 7.5 ns with release 1.1's settings gave 31,635 cells, 6,552 of
them registers, and 560,120 um2 of cells, 655,223 um2 after the scan swap.
On the released core that is 52.97% starting utilization, the same as R12,
and inside the 639,900 to 670,800 um2 that the outline allows.

The placed design with ideal clocks (``make grade133-stages``) gave these
worst setup paths at the slow corner in func:

.. code-block:: text

   stage paths: func L1    max slack +2.371 ns, u_axi_master.skid_valid$_DFFE_PP0P_/Q to u_data1.u_macro/A_BM[7]
   stage paths: func L2    max slack +0.158 ns, u_data2.u_macro/A_DOUT[5] to u_load_pipe.data_capture[133]$_DFF_P_/D
   stage paths: func L3    max slack +1.067 ns, u_load_pipe.parity_capture[0]$_DFF_P_/Q to u_store_buffer.hit_valid[0]$_DFFE_PP0P_/D
   stage paths: func core_in  max slack +0.780 ns, core_req_valid to u_core_port.core_req_ready$_DFF_PP0_/D
   stage paths: func axi_in   max slack +0.680 ns, m_axi_wready to u_axi_master.m_axi_wdata[6]$_DFFE_PP0P_/D
   stage paths: mbist L1   max slack +2.713 ns, u_mbist.bist_pattern[9]$_DFF_PP0_/Q to u_tag1.u_macro/A_BIST_DIN[63]

The macro read (L2) is the only stage near zero, and L1, which pays the
lead, keeps 2.4 ns. L3 keeps +1.07 ns, where the one recorded L3 path of an
early trial route had left about +0.06 ns at 7.5 ns, so L3 needed no change of
its own. The outputs and the register port keep more than 1.4 ns. The
capture registers' worst hold slack is +1.808 ns with ideal clocks, which
bounds the lead from the other side. A lead of about 0.5 ns at the slow
corner was chosen, which takes L2 to about the margin of the ports and
leaves L1 near 1.9 ns.

Macro branch and tree (R14)
---------------------------

The branch (``flow/grade133/macro_branch.tcl``) gave each column a repeater
on the floor of the north band and a driver, and each macro pair a leaf of
four clock pins. With its input open the builder built the register tree
alone, and after the tree the branch joined the port and took three delay
stages to bring the mean lead on placement parasitics from 0.879 to
0.515 ns (aim 0.50 ns):

.. code-block:: text

   macro branch: lead 0.879 ns (0.814 to 0.962) before delay stages, aim 0.500 ns
   macro branch: 3 delay stages, lead 0.515 ns (0.450 to 0.598), 0.102 ns a stage

On the routed layout the sign-off's extraction read the lead at 0.214 to
0.426 ns at the slow corner, below the window's 0.30 ns, because placement
parasitics read the branch's long Metal4 and Metal5 wires short. The
register tree also came out late: insertion 1.890 ns against 1.85 ns and
skew 0.220 ns against 0.20 ns, with the gated store-buffer entries 9 and 15
the latest sinks. Their gates hung on a leaf below the spine's tap, and the
three levels behind each gate spread over about 500 by 800 um, so the
builder delayed every other branch to meet them, one level more than in
R12.

Fix (R15)
---------

The 33 clock gates take the clock from the net above their region's tap
(``flow/grade133/pre_tree.tcl``). The lead's aim became 0.70 ns, which the
branch meets with no delay stage. R15 then gave:

.. list-table::
   :header-rows: 1

   * - Figure (slow / typical / fast)
     - R14
     - R15
   * - Register insertion, latest (ns)
     - 1.890 / 1.205 / 0.815
     - 1.673 / 1.074 / 0.740
   * - Register skew (ns)
     - 0.220 / 0.138 / 0.094
     - 0.232 / 0.155 / 0.112
   * - Macro lead, smallest to largest (ns)
     - 0.214 to 0.426 / 0.090 to 0.268 / 0.022 to 0.177
     - 0.423 to 0.688 / 0.198 to 0.425 / 0.091 to 0.288
   * - Worst setup, every mode and corner (ns)
     - not run
     - +0.346
   * - Worst hold (ns)
     - not run
     - +0.063

The lead and the insertion delay were within their targets from R15 on.
The skew was not: the three earliest sinks were spare flops alone on leaves
at the south end of the east column (1.440 ns), 0.04 ns before the first
register. R16 to R21 (record r16_grade_skew) worked on that. R14's sign-off
run was stopped and its setup and hold were not read.
