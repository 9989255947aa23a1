# Vologda-L1D

Vologda-L1D is the 16 KB, four-way set-associative, write-through level-one
data cache of an automotive real-time core. Its data and tags hold byte
parity only, and every store writes through to the ECC-protected L2, so a
load that finds a parity error invalidates the line, refetches it and
replays. A load hit answers 4 cycles after its request, one load hit every
cycle, with a 16-entry store buffer that forwards by byte, four line-fill
buffers and an AXI4 master toward L2. The block is one flat level,
`vologda_l1d`, in IHP SG13G2 at 120 MHz: about 31,700 cells and twelve SRAM
macros.

![routed layout](doc/layout_routed.png)

The routed design (run R9 of [runs/](runs/index.rst), Metal5 wires shown,
TopMetal1 grid hidden): two macro columns against the south edge with the data and tag
channels between their pin edges, the logic in the north band and the spine,
and 441 pins on the north edge.

## Status

The design is **not signed off**. The whole sign-off run on the filled GDS of
run R9 ended SIGNOFF OPEN: every check passed but drc, whose only finding is
TopMetal2 density (TM2.c), a rule that a block drawing no TopMetal2 cannot
meet. The figures below come from that run, made with the flow and RTL of
commit 9b83165 (the layout files are unchanged since), and recorded in
runs/signoff.csv. The landing checks of commit 2738b82 passed.

RTL freeze is declared on the RTL of commit 1d4d46b, which rtl/ has kept
since. Later RTL changes need a reason from a report, a review or a failing
test. At freeze the die is 2264.64 by 1436.40 um (3.253 mm2), and its core is
2224.32 by 1391.04 um (1.6:1) at 52.97% starting utilization. SB_DEPTH stays
at 16, the depth nearest 30,000 logic cells (15 gives 29,273 and 17 gives
31,299).

| Targets against results | Target | Result | Run |
|---|---|---|---|
| Load hits per cycle, back-to-back workload | 1.0 | 1.0 | sign-off R9 |
| Longest load-hit latency | at most 5 cycles | 4 | sign-off R9 |
| Testbench runs on the RTL, and on both netlists (gate simulation) | all pass | 11 of 11, gate simulation pass | sign-off R9 |
| Mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 26 of 30 / 20 of 20 | sign-off R9 |
| Line and branch coverage | 90% | 99.1%, 98.4% | sign-off R9 |
| Logic cells (no buffers or ties) | about 30,000 | 30,179 | sign-off R9 |
| Starting and final utilization | 53% | 52.97%, 56.70% | R9 |
| Core aspect ratio | 1.6:1 | 1.60:1 | R9 |
| Setup and hold, func, shift and mbist, slow, typical and fast corners, 5% OCV | no negative slack | pass, worst setup +0.525 ns, worst hold +0.105 ns | sign-off R9 |
| Port budgets, clock skew at port registers, slew, capacitance, fanout | the limits | pass | sign-off R9 |
| Equivalence with the synthesized netlist and the RTL | proved | pass | sign-off R9 |
| Clock-domain crossings | listed schemes | pass | sign-off R9 |
| Global route | no overflow | 3 tracks on 3 gcell edges (best 1, R7) | R9 |
| Routing, opens and shorts, antennas | none | pass | sign-off R9 |
| Static IR drop at the five taps per rail | 1.6% at the workload's power | 0.626% (VDD), 0.622% (VSS) | sign-off R9 |
| LVS of the filled GDS | clean | pass | sign-off R9 |
| DRC of the filled GDS, metal and active fill | clean | only TM2.c (no TopMetal2 drawn) | sign-off R9 |
| Decap share of empty row sites | at least 50% | 59.8% | R9, own check |
| Spare-cell groups | 2% of cell area, 150 um | 2.53%, 145.4 um | R9, own check |
| Scan shift through every chain | 8 chains | 8 of 8 on the routed netlist | R9, own check |
| Control outputs known after reset, four-state | none unknown | none unknown (RTL, synthesized and routed netlists) | R9, own check |
| Memory BIST test on the final netlist | pass | pass | R9, own check |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and checked | R9, own check |

Open items:

- DRC: TopMetal2 density (TM2.c) fails on the block alone, because the grid
  stops at TopMetal1 and the chip's TopMetal2 crosses the block. It stands in
  signoff/pending.
- The global route ends 1 to 3 tracks over the adjusted capacity at macro
  corners (3 in R8 and R9), although detailed routing closes with no
  violation. It stands in signoff/pending after the attempts recorded in
  runs/.
- The sign-off's extraction gives long nets more capacitance than the
  flow's own, so the flow reads setup slack up to 0.7 ns better than the
  sign-off on some paths. A repair after routing with a 1.0 ns aim covers it
  in R9 (+0.525 ns at sign-off).
- A stricter copy of the kit's antenna deck was run by hand on the filled GDS
  (no violation) and is not part of `make signoff`.
- The data channels carry about 265 nets against the plan's budget of 193.

## Using it

The sign-off is the installed `signoff` command with the configuration in
signoff/. The tools that synthesize, lay out, simulate and prove equivalence,
with their versions and the step that each runs, are listed in
[tools/README.rst](tools/README.rst). The PDK is IHP SG13G2 under `$PDK_ROOT`
and the flow scripts are OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command of every landing is

    make test

It runs the sign-off function checks (lock, design, bench, mutants and
coverage), the flow through placement with its floorplan and scan checks, the
equivalence of the placed netlist with the RTL, the early sign-off of the
placed design, the scan shift through every chain, the four-state reset check
of the RTL and both netlists and the memory BIST test of the placed netlist,
in about 20 minutes. `make signoff` rebuilds everything from the netlist to
the filled GDS and the hand-off views (`make handoff`, in build/handoff/),
runs the project's own checks on them and then every check of the sign-off
command. `make model` runs the protocol models, which CI does not run. Build
results go to build/.

## Documents

- doc/spec.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers and the outcome wherever requests meet
- doc/design_review.rst: the review table
- doc/integration.rst: integration notes
- runs/: the run table and the records of the runs that decided something
