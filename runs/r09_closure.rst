Closure: TopMetal2 fill, a clean global route and run R10
=========================================================

R10 is the layout of the frozen RTL (commit 1d4d46b) with two changes against
R9: the chip's supply lines and the TopMetal2 fill, and via stacks of two
columns under the TopMetal1 straps. Every figure below is from R10 unless a
row says otherwise.

TopMetal2 density
-----------------

The whole sign-off of R9 failed only on the kit's rule TM2.c, because the
block drew no TopMetal2. The kit has fill rules for TopMetal2 (TM2Fil.a and
TM2Fil.b: shapes at least 5 um wide and 3 um apart), and fill may stand in the
block's own top cell. The fill script now draws 8 um squares 4 um apart over
the whole block, except in a corridor for the chip's supply lines.

The taps of both nets lay on one line (y 716.31 um), so no single chip
TopMetal2 line could feed both. Each net now has its own line, 20 um wide,
VSS from y 693.2 to 713.2 um and VDD from 723.2 to 743.2 um, and its five
taps lie at the middle of its line. The corridor adds 5 um on each side (y
688.2 to 748.2 um). The drop analysis's sources moved with the taps. The
abstract obstructs TopMetal2 over the outline except the corridor, and the
hand-off check compares that obstruction with the corridor and with the fill
of the GDS. The layout check now measures TM2.bR on the fill and the two
chip lines together, and checks every tap against the lines. Each of the
three new checks fails on its case (tests/cases/layout/tm2_chip_lines.txt,
taps_other_line.txt and tests/cases/handoff/lef_corridor_obstructed.sed).

The kit's density deck, in the sign-off's drc check of R10::

    topmetal2_filler has 21244 polygons
    TopMetal2  Density % = 41.80%  [Min = 25.00%,  Max = 70.00%]

Global-route overflow
---------------------

R9 ended its global route with 3 tracks over capacity on three gcell edges,
at the mouth of the west data channel and at the north-west corner of
u_parity2. Two attempts at the cause followed, each judged at global route.

The first kept the global placer's logic off those spots: soft placement
blockages 30 um deep over the inner end of each data and tag channel, and
30 um boxes outside the inner top corner of each parity pair (R10a). Both
spots cleared, but the overflow moved into the spine and stayed at 3 tracks:

    violation type: Vertical congestion  capacity:10 usage:11  (1238.4, 806.4) - (1245.6, 813.6)
    violation type: Vertical congestion  capacity:10 usage:11  (1238.4, 907.2) - (1245.6, 914.4)

Those gcells hold a VSS TopMetal1 strap (x 1243.36 um), and their vertical
capacity of 10 is about two thirds of a free gcell's. The grid joined each
TopMetal1 strap to every Metal1 rail with a via stack as wide as the strap:
eight cuts in a row on Via1 to Via4, so a 3.2 um pad on Metal2, Metal3 and
Metal4 every 3.78 um down the whole core. On the upright Metal2 and Metal4
that is a wall about 7 tracks wide under each of the 59 straps. Of R9's three
edges, the one in the west data channel lies on a VSS strap (x 789.76 um), and
the two at u_parity2 lie in a gcell that the macro covers by a quarter, so
that the global route had no spare track to pass the crowd around them. The second attempt gave the stacks two columns of cuts
(``add_pdn_connect -max_columns 2``), which leaves a pad about 0.8 um wide
and frees about 5 tracks of each layer under every strap.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Metal2 / Metal4 capacity (tracks)
     - Overflow, first / final route
     - Setup at global route (ns)
   * - R9
     - none
     - 388,063 / 503,206
     - 1 / 3
     - +0.664
   * - R10a
     - soft blockages at channel ends and parity corners
     - 388,063 / 503,206
     - 1 / 3
     - +0.826
   * - R10b
     - blockages and two-column via stacks
     - 421,173 / 538,691
     - 0 / 0
     - +0.752
   * - R10
     - two-column via stacks alone
     - 421,173 / 538,691
     - 0 / 0
     - +0.772

The blockages add nothing once the stacks are narrow, so R10 keeps the grid
change alone. Its global route ends with no overflow on any layer, and
detailed routing with no violation::

    Total          2194543        475787           21.68%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

Fewer cuts raise the grid's resistance a little. The sign-off's drop analysis
of R10 reads 0.89% on VDD and 0.81% on VSS at the workload's power (R9: 0.63%
and 0.62%), within the 1.6% limit.

The sign-off's drc check of R10, with the first fill, found nothing: its only
failing item was the pending row of TM2.c, under which nothing failed any
more::

    FAIL  drc          3 of 4 items passed, 4680 s
            fail pending/rule/TM2.c: nothing fails under the pending row vologda_l1d:drc:rule/TM2.c: remove the row

Timing on the filled layout
---------------------------

The sign-off extracts its parasitics from the layout database, while the fill
is drawn into the GDS alone. A run settled whether the extraction would see
fill placed in the database: R9's DEF with its 810,175 Metal1 to Metal5 fill
shapes as a fill section loaded all of them, and its SPEF came out identical
to the one without, but for the date line. So fill in the database would not
be timed by the sign-off either, and the project's own check stands in
(``make fill-timing``, described in the specification). It puts the final
GDS's fill into a copy of the routed design as grounded metal, extracts both
copies with the kit's rules and times every mode:

.. list-table::
   :header-rows: 1

   * - R11
     - Setup, slow corner (ns)
     - Hold, fast corner (ns)
   * - func and mbist, without fill
     - +0.813
     - +0.118
   * - func and mbist, the layout's fill as grounded metal
     - +0.804
     - +0.121
   * - shift, without fill
     - +4.177
     - +0.118
   * - shift, the layout's fill as grounded metal
     - +4.118
     - +0.121
   * - func and mbist, the per-layer bound on every net
     - -1.385
     - +0.103

The fill adds 32.5 pF to the routed wires, at most 0.064 fF/um on any net
(net9027). The per-layer bound of the specification, which puts fill at its
clearance beside both sides of every wire, fails on the write-data path to
``u_data0`` (``A_DIN[23]``), whose sg13g2_inv_1 stages each drive 0.6 mm to
0.8 mm of wire. That figure belongs to the estimate, since most wire sides in
a routed area face another wire, and the check with the real fill passes.
The item stays in signoff/pending as a limit of the sign-off, with these
figures.

Metal4 fill now keeps 0.6 um from wires instead of the kit's 0.42 um (R11).
Measured on R9 with the fill redrawn, Metal4's worst 800 um window keeps
27.1% against the kit's 25% and its global density 41.1%. Metal2 and Metal3
keep 0.42 um, because their worst windows would fall to 24.8% and 25.9% at
0.6 um. R11 has R10's database and differs from it only in the fill.
