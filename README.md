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

![placed layout](doc/layout_placed.png)

The placed design (run T7 of [runs/](runs/index.rst)): two macro columns
against the south edge with the data and tag channels between their pin
edges, the logic in the north band and the spine, and 441 pins on the north
edge.

## Status

The design is **not signed off**. The RTL, the testbench, the protocol models
and the flow through placement are in. The layout has not yet been taken past
placement in a committed run, so the sign-off command has judged the function
checks and the constraints, and nothing of the routed layout. RTL freeze has
not been declared.

| Targets against results | Target | Result | Run |
|---|---|---|---|
| Load hits per cycle, back-to-back workload | 1.0 | 1.0 | sign-off bench, commit 978b587 |
| Longest load-hit latency | at most 5 cycles | 4 | sign-off bench, commit 978b587 |
| Testbench runs | all pass | 11 of 11 | sign-off bench, commit 978b587 |
| Mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 26 of 30 / 20 of 20 | sign-off mutants, commit 978b587 |
| Logic cells (no buffers or ties) | about 30,000 | 30,179 | synthesis, commit 978b587 |
| Starting utilization | 53% | 52.97% | placement, commit 978b587 |
| Core aspect ratio | 1.6:1 | 2224.32 by 1391.04 um (1.60:1) | placement, commit 978b587 |
| Placed setup slack, slow corner, ideal clocks | no worse than -0.42 ns | +0.991 ns, no failing end | placement, commit 978b587 |
| Memory read paths, placed | met | +0.99 ns (data), +1.15 ns (parity), +2.26 ns (tag) | placement, commit 978b587 |
| Trial global route overflow | none before detailed routing | 157 tracks | trial route T7 |
| Data channel nets against the 60% budget | at most 193 | 267 and 265 | trial route T7 |
| Equivalence of the placed netlist with the RTL | proved | proved | commit 978b587 |
| Early sign-off of the placed design (constraints) | pass | pass | commit 978b587 |
| Scan chains, shift through every chain | 8 chains pass | 8 of 8 (918 or 919 flops on clk, 121 on reg_clk) | commit 978b587 |
| Control outputs known after reset, four-state | none unknown | none unknown (RTL and netlist) | commit 978b587 |
| Clock tree, routing, DRC, LVS, antennas, fill, IR drop, power | every target of the specification | not run | |

The figures of commit 978b587 come from one run of `bash .ci/run` on a clean
clone of that commit.

Open items:

- The data channels carry about 265 nets against a budget of 193 and the
  trial global route of the placed design overflows by 157 tracks (run T7),
  so detailed routing of a committed run has not been started.
- The clock tree, routing, fill, the GDS and the whole sign-off run are still
  to come, with the spare cells, decap and the five supply taps per rail.
- SB_DEPTH (16) must be checked again against the cell count at RTL freeze.
- The locked planned size (60,000 cells) is twice the requirements' figure
  and stands in signoff/pending.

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
