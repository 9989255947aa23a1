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

![layout of release 1.0](doc/layout_routed.png)

The final layout of release 1.0 (run R11 of [runs/](runs/index.rst)): two
columns of SRAM macros against the south edge with the data and tag channels
between their pin edges, the logic in the north band and the spine, the
Metal5 and TopMetal1 supply straps, and the 441 north and 96 west pins.
Signal wires and fill are not drawn.

## Status

Release 1.0 is this commit. Its layout is run R11, and `make signoff` from a
clean clone of commit 91b06f9, with an empty build folder, ended
**SIGNOFF PASS** on `vologda_l1d`: 29 checks passed and none failed (frozen,
rebuilt, levels, faults and record had nothing to judge), and every project
check passed. The figures below come from that run and are recorded in
runs/signoff.csv. The commits after 91b06f9 change documents, the tool
notes, the placement check of the landing and the comment line that the
power-tap script writes, and nothing that builds the layout. The release run
of the sign-off (`--release`) on the same build then also ended **SIGNOFF
PASS**: 30 checks passed, its figures equal the record, and nothing was
open to it. It left out the kit's extra DRC rules, which a release of over
10,000 cells skips, and which the whole run before it had passed. Both runs
are recorded in [runs/r10_release.rst](runs/r10_release.rst).

One item stands in signoff/pending, and the design is not signed off on it:
timing with the metal fill. The fill is drawn into the GDS alone, and the
sign-off's extraction reads the layout database, where even fill is passed
over, so the command cannot time it (a `tool:` row). The project's own check,
`make fill-timing`, extracts the routed design with the GDS's fill as
grounded metal and times every mode: setup +0.804 ns with fill against
+0.813 ns without, hold +0.121 ns.

RTL freeze is the RTL of commit 1d4d46b, unchanged since. The die is 2264.64
by 1436.40 um (3.253 mm2) with a core of 2224.32 by 1391.04 um (1.6:1) at
52.97% starting utilization. SB_DEPTH is 16, the depth nearest 30,000 logic
cells.

| Targets against results | Target | Result | Run |
|---|---|---|---|
| Load hits per cycle, back-to-back workload | 1.0 | 1.0 | sign-off R11 |
| Longest load-hit latency | at most 5 cycles | 4 | sign-off R11 |
| Testbench runs on the RTL, and on both netlists (gate simulation) | all pass | pass, gate simulation pass | sign-off R11 |
| Mutants caught, all modules / control logic | 85% / 70% | 26 of 30 (86.7%) / 20 of 20 | sign-off R11 |
| Line and branch coverage | 90% | 99.1%, 98.4% | sign-off R11 |
| Logic cells (no buffers or ties) | about 30,000 (at most 45,000) | 30,179 | sign-off R11 |
| Die area | 3,252,000 to 3,254,000 um2 | 3,252,929 um2 | sign-off R11 |
| Starting and final utilization | 53% | 52.97%, 56.77% | R11 |
| Setup and hold, func, shift and mbist, slow, typical and fast corners, 5% OCV | no negative slack | worst setup +0.629 ns, worst hold +0.116 ns | sign-off R11 |
| Timing with the metal fill (own extraction at nominal RC) | no negative slack | the fill moves setup from +0.813 to +0.804 ns and hold from +0.118 to +0.121 ns | R11, own check |
| Port budgets, clock skew at port registers, slew, capacitance, fanout | the limits | pass | sign-off R11 |
| Equivalence with the synthesized netlist and the RTL | proved | pass | sign-off R11 |
| Clock-domain crossings | listed schemes | pass, 79 crossings | sign-off R11 |
| Global route | no overflow | 0 | R11 |
| Routing, opens and shorts, antennas | none | pass, 0 router violations | sign-off R11 |
| Static IR drop at the five taps per rail | 1.6% at the workload's power | 0.89% (VDD), 0.81% (VSS) | sign-off R11 |
| Power on the back-to-back workload, typical corner | | 89.4 mW | sign-off R11 |
| LVS of the filled GDS | clean | pass | sign-off R11 |
| DRC of the filled GDS, metal, TopMetal2 and active fill | clean | pass, TopMetal2 41.8% | sign-off R11 |
| TopMetal2 spacing (TM2.bR) of fill and the chip's supply lines, taps on their own lines | held | pass | R11, own check |
| Decap share of empty row sites | at least 50% | 59.7% | R11, own check |
| Spare-cell groups | 2% of cell area, 150 um | 2.52%, 145.4 um | R11, own check |
| Scan shift through every chain | 8 chains | 8 of 8 on the final netlist | R11, own check |
| Control outputs known after reset, four-state | none unknown | none unknown (RTL, synthesized and final netlists) | R11, own check |
| Memory BIST test on the final netlist, and with a fault in each macro type | pass, and fail | pass; 3 of 3 faults found | R11, own check |
| Macro and clock-gate pin checks | pass, and fail on mutants 13 to 15 | pass on RTL and both netlists; 3 of 3 | R11, own check |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and checked | R11, own check |

Open items and what was not run:

- Timing with the metal fill stands in signoff/pending as a limit of the
  sign-off, covered by the own check above. The specification's per-layer
  bound on the fill's capacitance, added to every net, gives -1.385 ns on a
  write-data path. It puts fill beside both sides of every wire, which a
  routed area does not have, and is kept as a weakness of that estimate.
- The sign-off's mutant score is 26 of 30. Three survivors change only
  macro or clock-gate pins, which the sign-off's testbench may not observe;
  the project's own pin checks catch all three. The fourth (`hit_way`
  without reset) is equivalent, with a proof in runs/r08_mutant_tests.rst.
- The data channels carry about 265 nets against the plan's budget of 193
  (review row 8). Routing closes without violation.
- A stricter copy of the kit's antenna deck was run by hand on the filled
  GDS of R11 and found nothing. It is not part of `make signoff`.
- The constraints set no slew limit on clock paths, so the clock-slew
  script only measures: at most 0.161 ns at the slow corner.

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
of the RTL and both netlists, the memory BIST test of the placed netlist and
the macro-pin checks with their cases, in about 20 minutes. `make signoff`
rebuilds everything from the RTL to the filled GDS and the hand-off views
(`make handoff`, in build/handoff/), runs the project's own checks on them
and then every check of the sign-off command; `SIGNOFF_RECORD=--record`
writes the run's figures to runs/signoff.csv. `make model` runs the protocol
models, which CI does not run. Build results go to build/, and each flow
stage is redone only when the content of its inputs changes.

## Documents

- doc/spec.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers and the outcome wherever requests meet
- doc/design_review.rst: the review table
- doc/integration.rst: integration notes for the chip team
- runs/: the run table and the records of the runs that decided something
