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

The routed design (run R6 of [runs/](runs/index.rst), Metal5 and TopMetal1
grid hidden): two macro columns against the south edge with the data and tag
channels between their pin edges, the logic in the north band and the spine,
and 441 pins on the north edge.

## Status

The design is **not signed off**. The RTL, the testbench, the protocol models
and the flow to a filled GDS are in, and one whole sign-off run (run R6) was
made on the filled GDS. RTL freeze has not been declared. The landing checks
of commit eafd46d passed.

| Targets against results | Target | Result | Run |
|---|---|---|---|
| Load hits per cycle, back-to-back workload | 1.0 | 1.0 | sign-off R6 |
| Longest load-hit latency | at most 5 cycles | 4 | sign-off R6 |
| Testbench runs on the RTL, and on both netlists (gate simulation) | all pass | 11 of 11, gate simulation pass | sign-off R6 |
| Mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 26 of 30 / 20 of 20 | sign-off R6 |
| Line and branch coverage | 90% | pass | sign-off R6 |
| Logic cells (no buffers or ties) | about 30,000 | 30,179 | synthesis, commit 978b587 |
| Starting and final utilization | 53% | 52.97%, 56.57% | R6 |
| Core aspect ratio | 1.6:1 | 1.60:1 | R6 |
| Setup and hold, func, shift and mbist, slow, typical and fast corners, 5% OCV | no negative slack | pass, worst setup +0.56 ns, worst hold +0.09 ns | sign-off R6 |
| Port budgets, clock skew at port registers, slew, capacitance, fanout | the limits | pass | sign-off R6 |
| Equivalence with the synthesized netlist and the RTL | proved | pass | sign-off R6 |
| Clock-domain crossings | listed schemes | pass | sign-off R6 |
| Routing, opens and shorts, antennas | none | pass | sign-off R6 |
| Static IR drop at the five taps per rail | 1.6% at the workload's power | 0.63% (VDD) | sign-off R6 |
| LVS of the filled GDS | clean | pass | sign-off R6 |
| DRC of the filled GDS | clean | only TM2.c (no TopMetal2 drawn): R6 main, well, latch-up and density tables; R7 whole deck with extra rules | sign-off R6, R7 |
| Decap share of empty row sites | at least 50% | 60.0% | R7, own check |
| Spare-cell groups | 2% of cell area, 150 um | 2.55%, 146.3 um | R7, own check |
| Scan shift through every chain | 8 chains | 8 of 8 on the placed netlist | commit eafd46d |
| Control outputs known after reset, four-state | none unknown | none unknown (RTL and netlist) | commit eafd46d |

R6 is the layout of the netlist of the RTL at commit 1d4d46b (the RTL of the
landed commits), taken through the flow as it stood before its last router
setting (R7, committed in 6f1e88c). The sign-off run read R6's final DEF and
GDS.

Open items:

- DRC: TopMetal2 density (TM2.c) cannot be met by a block that draws no
  TopMetal2, because the chip's TopMetal2 crosses the block. It stands in
  signoff/pending.
- The data channels carry about 265 nets against the plan's budget of 193.
  Detailed routing closes with no violation, and the global route of R7 ends
  with one track of overflow.
- The scan chains end on data registers without reset, so scan_out is unknown
  for up to 82 cycles after reset in the functional mode (the interface leaves
  it undefined there).
- SB_DEPTH (16) must be checked again against the cell count at RTL freeze,
  and RTL freeze is still to be declared.
- The locked planned size (60,000 cells) is twice the requirements' figure
  and stands in signoff/pending.
- Not yet built: the hand-off views (LEF, Liberty, SPEF and SDC), the BIST
  simulation on the final netlist, the runs/signoff.csv record, and the
  scan shift and four-state checks on the routed netlist.

## Using it

The sign-off is the installed `signoff` command with the configuration in
signoff/. The tools that synthesize, lay out, simulate and prove equivalence,
with their versions and the step that each runs, are listed in
[tools/README.rst](tools/README.rst). The PDK is IHP SG13G2 under `$PDK_ROOT`
and the flow scripts are OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command of every landing is

    make test

It runs the sign-off function checks (lock, design, bench, mutants), the flow
through placement with its floorplan and scan checks, the equivalence of the
placed netlist with the RTL, the early sign-off of the placed design, the scan
shift through every chain and the four-state reset check, in about 20
minutes. `make model` runs the protocol models, which CI does not run. Build
results go to build/.

## Documents

- doc/spec.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers and the outcome wherever requests meet
- doc/design_review.rst: the review table
- doc/integration.rst: integration notes
- runs/: the run table and the records of the runs that decided something
