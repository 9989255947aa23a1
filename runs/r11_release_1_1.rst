Release 1.1: slew limits, a planned clock tree and hold cells off the critical stems
====================================================================================

R12 is the layout of the frozen RTL (commit 1d4d46b) with new constraints,
repairs and clock tree against R11, release 1.0. The outline, the pins and
their order, the power grid and the TopMetal2 corridor are unchanged. Every
figure of R12 below is from the sign-off's extraction unless a row says
otherwise.

Release 1.1 is R12, built by commit 439c375. Its constraints limit
transitions to 0.6 ns on data paths and 0.2 ns on clock paths, repair cuts
wires over 800 um and sizes their drivers, the clock tree is built on a
planned trunk of sg13g2_buf_16 taps, and hold cells stay off paths under a
setup aim of 1.0 ns.

What R11 showed
---------------

R11's worst setup path at the slow corner (func, +0.629 ns) ran from
``u_arbiter.plan_now_kind[0]`` to ``A_ADDR[2]`` of ``u_data2.u_macro``::

    0.1826    2.4192 v _25660_/X (sg13g2_and2_2)
    0.6309    3.0500 v hold18722/X (sg13g2_dlygate4sd3_1)
    0.6329    3.6829 v hold18723/X (sg13g2_dlygate4sd3_1)
    1.0123    7.0283 ^ rebuffer9791/Y (sg13g2_inv_1)      210 fF, slew 1.314 ns
    0.8107    8.1411 ^ rebuffer9785/Y (sg13g2_inv_1)      156 fF, slew 0.983 ns
    1.0670    9.2081 v rebuffer9790/Y (sg13g2_inv_1)      122 fF, slew 0.788 ns

Three causes were found:

* The constraints set no maximum transition, so data nets were held only to
  the library's 2.507 ns. At the slow corner 1,437 nets had a slew over
  0.6 ns, up to 1.747 ns, and minimum-size inverters drove 120 to 210 fF.
* The two delay cells were placed by the hold repair after the tree (they
  stand in R11's 4_cts.odb). That repair padded hold together with setup at
  a setup margin of 0.05 ns, and the memory clock pins carried a hold
  uncertainty of 0.2 ns, 0.15 ns over the constraints'. The endpoints
  behind ``_25660_`` are memory inputs (bit masks, addresses and write
  data of the data, parity and tag macros), which ask about 0.4 ns of hold
  at the fast corner, and every load of the net needed hold then, so the
  cells went onto the stem and delayed the address path with the rest.
  On the final layout those endpoints kept 0.52 ns of hold slack at the
  fast corner, far more than they needed. In all, 1,263 hold cells stood in
  the final netlist, 685 of them from the repair after routing, which
  raised the worst hold slack only from 0.085 to 0.118 ns in its own
  timing.
* The stock clock tree was ten levels deep with sg13g2_buf_1 and
  sg13g2_buf_2 cells in its trunk and on the macros' branches. Its
  insertion delay was 1.893 ns at the slow corner and its skew 0.199 ns.

Runs
----

The layout flow takes about ten minutes from the netlist to the filled GDS,
so each run went through to it, and its figures after the tree and at
global route were read from the flow's logs on the way (R12a: setup
+0.88 ns after the tree and +0.93 ns at global route on the layout's own
parasitics, 1 track of overflow). Each run was then judged with the
sign-off's timing and electrical checks
(``signoff run --only slack,electrical,clocks,sdc``) on its filled layout.
R12d, which did not clear the overflow at global route, was not judged
further.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Run
     - Change
     - Result
   * - R12a
     - Slew limits in the constraints (0.6 ns data, 0.2 ns clock), wires cut
       at 800 um before the tree with a slew margin of 20%, the clock
       trunk, hold repair apart from setup repair with setup aims, 0.05 ns
       of extra hold margin at the memory clock pins
     - setup +0.880 ns, hold +0.112 ns; 2 pins over 0.6 ns at the slow
       corner (0.616 ns); 1 track of global-route overflow
   * - R12b
     - R12a with a slew margin of 30% from global route on, and a hold
       margin of 0.05 ns in the repair after routing
     - setup +0.899 ns, hold +0.082 ns; 5 pins over (0.623 ns), all of
       them at cells of the timing repairs, two of them hold cells; the
       repair after routing kept no round
   * - R12c
     - R12b without the repair after routing, repair_design after each hold
       repair, Metal3 at 0.35 in the final global route
     - setup +0.897 ns, hold +0.080 ns; 2 pins over (0.746 ns on the net
       of a wire-length buffer that hold repair had made a delay cell,
       0.667 ns already in the layout's own extraction); 1 track of
       overflow at the mouth of the east data channel
   * - R12d
     - R12c with no non-default rule on the tree builder's own nets (in a
       copy of the checkout)
     - 1 track of overflow at each data channel's mouth; not judged
       further
   * - R12
     - R12c with the repair after routing back, working against a
       data-path limit of 0.5 ns, and Metal3 at 0.3 in the final global
       route
     - setup +0.911 ns, hold +0.080 ns, every electrical item passes, no
       overflow, no router violation

The repair after routing stays because R12c shows that it is needed: only
it sees the slews of the routed wires. In R12 it found 6 pins at or over
0.5 ns, resized three drivers and added 39 hold cells, and its own timing
moved from +0.906 to +0.905 ns of setup and from +0.082 to +0.085 ns of
hold. Its setup aim of 1.0 ns
now moves nothing, because the read path of the data macros is the worst
path and no repair can shorten it.

Before and after
----------------

R11's figures are those of its whole sign-off run (runs/r10_release.rst),
and the clock, slew and hold-cell figures were measured on its layout with
the project's checks and the sign-off's parasitics of each corner.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R11
     - R12
   * - Setup slack, func and mbist: slow / typical / fast (ns)
     - +0.629 / +1.962 / +2.490
     - +0.911 / +1.975 / +2.487
   * - Setup slack, shift: slow / typical / fast (ns)
     - +4.099 / +5.701 / +6.573
     - +4.779 / +6.132 / +6.869
   * - Hold slack, every mode: slow / typical / fast (ns)
     - +0.359 / +0.207 / +0.116
     - +0.287 / +0.157 / +0.080
   * - Worst setup path
     - ``plan_now_kind[0]`` to ``u_data2`` A_ADDR[2]: 2 delay cells
       (1.26 ns) and 3 sg13g2_inv_1 on 120 to 210 fF (2.9 ns)
     - ``u_data0`` A_DOUT[0] to ``data_capture[0]``: the macro's 6.77 ns
       read, no logic
   * - Worst data-pin slew: slow / typical / fast (ns)
     - 1.747 / 0.965 / 0.680
     - 0.539 / 0.325 / 0.261
   * - Worst clock-pin slew: slow / typical / fast (ns)
     - 0.190 / 0.153 / 0.129
     - 0.161 / 0.129 / 0.111
   * - Nets over 0.6 ns: slow / typical / fast
     - 1,437 / 310 / 2
     - 0 / 0 / 0
   * - Slowest memory input edge: slow / typical / fast (ns)
     - 
     - 0.345 / 0.218 / 0.135
   * - Hold cells (of them sg13g2_dlygate)
     - 1,263 (244)
     - 587 (223)
   * - Worst setup slack through a hold cell, func (ns)
     - +0.629 (hold18722)
     - +2.341 (hold22525)
   * - Hold cells on paths under 1.0 ns of setup slack
     - 22
     - 0
   * - Clock insertion, latest arrival: slow / typical / fast (ns)
     - 1.893 / 1.248 / 0.872
     - 1.787 / 1.154 / 0.804
   * - Clock skew, latest minus earliest: slow / typical / fast (ns)
     - 0.199 / 0.168 / 0.147
     - 0.196 / 0.124 / 0.093
   * - Largest macro clock offset: slow / typical / fast (ns)
     - 0.109 / 0.101 / 0.084 (``u_tag0``)
     - 0.065 / 0.048 / 0.034 (``u_parity3``)
   * - Buffers, inverters and delay cells
     - 13,770
     - 16,644
   * - Of them sg13g2_buf_4 and larger buffers
     - 1,647
     - 2,522
   * - Placed cells (sign-off count)
     - 44,009
     - 46,891
   * - Cell area (um2)
     - 772,855
     - 810,957
   * - Final utilization
     - 56.77%
     - 58.00%
   * - Power on the back-to-back workload, typical corner (mW)
     - 89.44
     - 89.96
   * - Static drop, VDD / VSS
     - 0.89% / 0.81%
     - 0.81% / 0.79%
   * - Global-route overflow, router violations
     - 0, 0
     - 0, 0
   * - Wire length (um)
     - 3,453,509
     - 3,429,947

The clock figures are the physical arrivals over every register and macro
clock pin of ``clk``, without derates (``make clock-tree``). The hold-cell
figures are at the slow corner in the func mode (``make hold-cost``), and
the mbist mode gives the same. The slew figures are at every data or clock
pin of the func mode. R11's slowest memory input edge was not measured.

Worst path
----------

R12's worst setup path is the read of ``u_data0.u_macro`` into
``u_load_pipe.data_capture[0]``: 6.771 ns from A_CLK to A_DOUT[0] and
straight into the capture register beside the pin, with +0.911 ns of slack,
0.1 ns more than the 0.8 ns that the specification's budget leaves.
Launch and capture part after ``clkbuf_leaf_6_clock_trunk_root_clk``, about
1.1 ns down the tree, so 0.103 ns of the derate comes back as pessimism removal
(R11: 0.043 ns). R11's worst path, to A_ADDR[2] of ``u_data2.u_macro``,
has +3.63 ns of slack in R12.

Fill timing
-----------

``make fill-timing`` adds the fill shapes of R12's GDS to a copy of the
routed design as grounded metal and times every mode. The per-layer bound
(``make fill-timing-bound``) was run on the same layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - R12
   * - Setup, func, slow: no fill / layout's fill / bound (ns)
     - +0.813 / +0.804 / -1.385
     - +0.914 / +0.927 / -0.357
   * - Hold, fast: no fill / layout's fill / bound (ns)
     - +0.118 / +0.121 / +0.103
     - +0.082 / +0.083 / +0.060
   * - Capacitance that the layout's fill adds
     - 32.5 pF, at most 0.064 fF/um
     - 31.6 pF, at most 0.062 fF/um

The bound still fails. Its worst path is the load hit of L3, from
``u_load_pipe.l3_address[20]`` to ``u_load_pipe.rsp_rdata[37]``: the tag
compare, way select and merge, 27 cells between the north band and the
spine, every wire of which takes the bound's fill on both sides::

    5.905 ^ _29527_/X (sg13g2_and4_2)
    7.762 ^ rebuffer17597/X (sg13g2_buf_1)
   10.062 v u_load_pipe.rsp_rdata[37]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_2)
   -0.357   slack (VIOLATED)

With the layout's own fill the whole design's worst setup slack is
+0.927 ns, so this path keeps at least that. In a routed area most
wire sides face another wire, not fill, so the bound stays a weakness of the
estimate (R11's bound failed on a write-data path through sg13g2_inv_1
stages, which R12 no longer has).

The pending row was tried again with the sign-off's version 1.6d. The final
DEF of R12 with its 829,317 fill shapes written as the DEF's fill section,
run through the sign-off's parasitics check alone, gave a slow-corner SPEF
identical, but for its date, to the one from the DEF without fill. The row
stays as a ``tool:`` row.

Whole sign-off
--------------

``make signoff`` ran from a clean clone of commit 439c375, with the build
folder empty, eight threads in the layout flow and ten in the sign-off
(``make signoff PNR_THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record``), in
101 minutes. It synthesized the RTL, laid out R12 to the filled GDS, wrote
and checked the hand-off views, ran every project check, then the whole
sign-off, which wrote runs/signoff.csv, and last the clock-tree and
hold-cell checks on the sign-off's parasitics. The routed DEF equals the
one of the working folder's run byte for byte, and the GDS differs from it
only in the dates of its structures.

The project's checks on R12, each of which also failed as it must on its
cases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on R12
     - Cases
   * - Layout (``make layout-check``)
     - 0 of 5 rules failed: final utilization 58.00%, decap 60.0% of empty
       sites, spares 2.49% at most 146.5 um away, TM2.bR, taps; pins pass
     - 7 of 7
   * - Clock slew at every clock pin, every mode and corner, against
       0.2 ns
     - worst 0.150 ns (slow), 0.100 ns (typical), 0.069 ns (fast) on the
       flow's extraction, 10,467 pins, 0 over
     - 1 of 1 (2,984 pins over a limit of 0.05 ns)
   * - Clock tree (``make clock-tree``)
     - insertion 1.787 / 1.154 / 0.804 ns, skew 0.196 / 0.124 / 0.093 ns,
       largest macro offset 0.065 / 0.048 / 0.034 ns, all within target
     - 1 of 1
   * - Hold cells (``make hold-cost``)
     - 587 cells, worst setup slack through one +2.341 ns, 0 under 1.0 ns
     - 1 of 1 (aim of 40 ns)
   * - Timing with the GDS's fill
     - setup +0.927 ns, hold +0.083 ns
     - 1 of 1 (-14.011 ns with 1 fF/um)
   * - Scan shift through the eight chains of the final netlist
     - 6,551 scan flops, 0 bits wrong in every chain
     - 2 of 2
   * - Four-state check of the control outputs after reset
     - RTL, synthesized and final netlists: none unknown
     - 2 of 2
   * - Memory BIST test on the final and the synthesized netlist
     - pass
     - 3 of 3
   * - Macro and clock-gate pins, RTL and both netlists
     - pass, 12 macros and 33 clock gates
     - 3 of 3
   * - Hand-off views
     - 10 views, 0 faults; the timing models give ``clk`` a clock tree
       path of 1.480, 0.961 and 0.671 ns at the slow, typical and fast
       corners
     - 5 of 5

The sign-off command's verdict, from the end of its log::

    PASS  electrical   28 of 28 items passed, 650 s
    PASS  slack        60 of 60 items passed, 694 s
    PASS  lvs          12 of 12 items passed, 1251 s
    PASS  ir           2 of 2 items passed, 1842 s
    PASS  drc          3 of 3 items passed, 4460 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vologda_l1d: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Frozen, rebuilt, levels and faults have nothing to judge in this project,
and record wrote the figures instead of comparing them. Mutants stay at 26
of 30 and 20 of 20, coverage at 99.1% of lines and 98.4% of branches, and
the crossings at 79. ``make mutant-proof`` ran again on the committed
files: PASS in 95 s, and the flagless task failed at step 3.

Release run
-----------

``signoff run signoff/vologda_l1d.toml --release -j 14`` ran on the same
build once the whole run had written runs/signoff.csv, since a release run
compares its figures with that record. It took 28 minutes::

    PASS  drc          3 of 3 items passed, 1664 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vologda_l1d: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal the record, and nothing was open to it.

The commits that followed 439c375 while release 1.1 was recorded add the
proof of mutant 19 and change documents, a comment of the sign-off
configuration and the text of its pending row. They also move the one line
of flow/clock_trunk.tcl that holds the trunk's nets to Metal4 and Metal5
into the tool folder, because the command is the layout tool's own. The
clock tree stage, run again from the same placement, gave a database with
the same checksum as R12's, so every later stage and R12 itself are
unchanged.

What was not run
----------------

* The release run's DRC leaves out the kit's extra rules, which a release
  of over 10,000 cells skips. The whole run ran them and passed.
* The stricter copy of the kit's antenna deck ran by hand on R12's filled
  GDS (26 minutes in KLayout) and reported no violation. It is not part of
  ``make signoff``.
* R12d was judged at global route alone, and no run tried a trunk
  with its repeaters placed every 400 um or a tree built on global-routing
  parasitics (design review row 23).
* Timing with the fill stays a ``tool:`` row, covered by the project's own
  check.
