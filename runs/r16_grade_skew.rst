R16 to R21: register skew of the 133 MHz grade
==============================================

After R15 the grade met its insertion targets and the macros' lead window,
and timing passed, but the register skew of ``clk`` was 0.232, 0.155 and
0.112 ns at the slow, typical and fast corners against 0.20, 0.15 and
0.10 ns. Its earliest sinks were spare flops that the tree builder had put on
leaves of their own at the ends of the channels and on the south strip,
where a leaf drives one register over a short wire. R16 to R21 each changed
the tree script after the builder (``flow/grade133/tree_repair.tcl``) and
ran the grade to the filled GDS. Figures are from the sign-off's extraction
of each corner, and skew and insertion from ``make clock-tree``.

Runs
----

R16 put an sg13g2_buf_2 ahead of each spare flop that the tree reached
before 99% of the other registers at the slow corner (9 spares). The slow
and typical corners met their targets, but spare_3_3_1 came 0.012 ns before
the first register at the fast corner only, and the fast skew was 0.109 ns.

R17 took both corners (11 spares). Its global route ended with one track
over the adjusted capacity, on Metal3 at the mouth of the east data channel
(x 1461.6 um, y 316.8 um: 24 wires of 23 tracks), where the capture
registers' wires and the repair buffers of L3 meet the spine. R14 had shown
the same single track at the west channel's mouth, and detailed routing
closed both with no violation.

R18 kept R17's tree and gave the final global route a Metal3 adjustment of
0.25 in place of 0.3 (``FINAL_METAL3_ADJUSTMENT``), which ended with no
overflow. Its skew was 0.202, 0.117 and 0.091 ns. The earliest register at
the slow corner, ``u_load_pipe.l3_address[11]`` (1.480 ns), stands alone on
a leaf, 0.012 ns before the next sink.

R19 moved each register alone on a leaf to the nearest leaf with the same
parent and fewer than eight loads (31 registers) and removed its leaf. A
first version took any nearby leaf, and it hung ``l3_address[11]`` on a leaf
behind a store-buffer entry's clock gate, which changes the design's
function. That version was dropped at the tree stage and never routed.

R20 put a buffer ahead of every register alone on a leaf (95), and R21
only ahead of those that also came before 99% of the others at either
corner (21 of 139).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Skew, slow / typ / fast (ns)
     - Latest at slow (ns)
     - Lead at slow (ns)
     - Setup / hold (ns)
   * - R15
     - clock gates above their taps
     - 0.232 / 0.155 / 0.112
     - 1.673
     - 0.423 to 0.688
     - +0.346 / +0.063
   * - R16
     - spares early at slow delayed
     - 0.189 / 0.129 / 0.109
     - 1.678
     - 0.431 to 0.682
     - +0.321 / +0.068
   * - R17
     - spares early at slow or fast delayed
     - not measured
     - 
     - 
     - +0.372 / +0.067
   * - R18
     - R17, final global route with Metal3 at 0.25
     - 0.202 / 0.117 / 0.091
     - 1.682
     - 0.450 to 0.664
     - +0.433 / +0.075
   * - R19
     - R18, lone registers to a sibling leaf
     - 0.203 / 0.136 / 0.105
     - 1.673
     - 0.490 to 0.696
     - +0.391 / +0.078
   * - R20
     - R18, every lone register delayed
     - 0.283 at slow
     - 1.771
     - 0.435 to 0.687
     - +0.360 / +0.076
   * - R21
     - R18, lone registers delayed when early
     - 0.189 / 0.125 / 0.123
     - 1.694
     - 0.490 to 0.656
     - +0.488 / +0.038

Outcome
-------

No run met all three skew targets. Each change to the early end moved the
miss to another corner, or delayed a register that was already late (R20
made spare_6_2_1 the latest sink at 1.771 ns), because the placement
estimate that the tree script judges by does not rank the early sinks as
the routed layout does. R18 has the least miss, 0.002 ns at the slow corner
alone, and the grade keeps R18's tree. The miss stands in signoff/pending
under ``clock-tree`` with this figure and cause. The insertion targets and
the lead window are met in every run from R15 on.
