# Vologda-L1D

Vologda-L1D is the 16 KB, four-way set-associative, write-through level-one
data cache of an automotive real-time core. Its data and tags hold byte
parity only, and every store writes through to the ECC-protected L2, so a
load that finds a parity error invalidates the line, refetches it and
replays. A load hit answers 4 cycles after its request, one load hit every
cycle, with a 16-entry store buffer that forwards by byte, four line-fill
buffers and an AXI4 master toward L2. The block is one flat level,
`vologda_l1d`, in IHP SG13G2 at 120 MHz: about 31,700 cells and twelve SRAM
macros. Release 1.3 is a 133 MHz grade of the same function for the MCU's
faster part, in the same outline.

![layout of the 133 MHz grade](doc/layout_grade133.png)

The final layout of the 133 MHz grade (run R18 of [runs/](runs/index.rst)):
two columns of SRAM macros against the south edge with the data and tag
channels between their pin edges, the logic in the north band and the spine,
the Metal5 and TopMetal1 supply straps, and the 441 north and 96 west pins.
Signal wires and fill are not drawn.

## Status

Release 1.3 is the 133 MHz grade, layout R18, built by commit da12f5f. It is
release 1.2's function (the RTL and testbench of release 1.1 with the patches
of eco/), synthesized at 7.5 ns and laid out again in release 1.1's die,
core, pins, grid and TopMetal2 corridor. The twelve macros are clocked on a
branch of their own, ahead of the registers that drive and capture them, so
that the macro reads keep their margin at 7.5 ns (the specification's
133 MHz grade section). `make signoff` ran from a clean clone of da12f5f
with an empty build folder. It rebuilt R12, whose final DEF equals release
1.1's, R13 and the grade, and ran the project's checks and the sign-off on
all three. The grade's whole run (`--record`, its
figures in runs/signoff.csv) ended **SIGNOFF OPEN** on `vologda_l1d_133`: 25
checks passed, every check of the layout, timing and decks among them
(setup +0.433 ns and hold +0.075 ns at 7.5 ns, drop 0.91% and 0.89%, DRC and
LVS clean), and bench, coverage, mutants and gate simulation are open on the
pending list. The release run (`--release`) on the same build then ended **SIGNOFF
FAIL**, as it must with items open: 26 checks passed, the record among them
(figures equal to runs/signoff.csv), and bench, coverage, mutants and gate
simulation failed on the same run. The grade is therefore not signed off. The open
checks all come from one run of release 1.2's locked testbench,
`test=repeat_flag`, which stops on its own alignment guard at 7.5 ns and not
on the design: at 8.333 ns a `reg_clk` period is four `clk` periods and the
phase between them never moves, while at 7.5 ns it moves, and one of the
run's planned commands lands 0.087 ns before a `clk` edge, inside the 0.1 ns
that the run refuses. The other 15 runs pass on the RTL and both netlists.
The project's checks on the grade passed but one: the register skew of
`clk` at the slow corner is 0.202 ns against 0.20 ns (typical and fast, the
insertion delay and the macros' lead are within their targets), a miss that
five attempts did not remove. Both stand in signoff/pending with their
cause. The grade's records are
[runs/r14_grade_lead.rst](runs/r14_grade_lead.rst),
[runs/r16_grade_skew.rst](runs/r16_grade_skew.rst) and
[runs/r18_release_1_3.rst](runs/r18_release_1_3.rst). The commits after da12f5f change
only documents, runs/ and the tool notes. In the same run R12 ended **SIGNOFF PASS** on `vologda_l1d`
(30 checks passed) with every project check passing. R13's project checks
passed, but its sign-off run was stopped by the machine's memory limit while
four sign-off runs shared it. It was started again alone on the same build and had passed its first 9
checks, equivalence and crossings among them, when this release was
recorded. R13's inputs are those of release 1.2, whose whole and release
runs ended SIGNOFF PASS. The whole `make signoff` took 140
minutes and ended with an error, from that stop and from the grade's skew.

Release 1.2 is layout R13, built by commit 0d3bd24. It adds STATUS[3]
repeat_seen and CONTROL[3] clear_repeat, the hard-fault flag of the safety
software, to release 1.1 by a change of Metal1 to Metal4 and Via1 to Via3 on
R12's spare cells. The RTL and testbench of release 1.1 stay as they are,
and their change is a patch in eco/ that make applies to a copy. `make
signoff-r13` ran from a clean clone of 0d3bd24 with an empty build folder
(`make signoff` runs it beside `make signoff-r12`). It built R12 and then
R13 (`make eco1`), ran the project's checks on R13 and the whole sign-off.
That run ended **SIGNOFF PASS** on `vologda_l1d_eco1`: 30 checks passed and
none failed (rebuilt, levels, faults and record had nothing to judge),
every project check on R13 passed, and it recorded R13's figures in
runs/signoff.csv. The release run (`--release`) on the same build then ended
**SIGNOFF PASS**: 31 checks passed and the record compared equal. R12, run
from a clean clone of f920b6d whose R12 inputs are those of 0d3bd24, still
ends SIGNOFF PASS on `vologda_l1d` (30 passed, record equal), and its final
DEF equals release 1.1's. The R12 column of the table below is release
1.1's (commit 439c375), and the R13 column comes from the run of 0d3bd24.
Its record is [runs/r13_release_1_2.rst](runs/r13_release_1_2.rst).

Release 1.1 is layout R12, built by commit 439c375. `make signoff` from a
clean clone of that commit, with an empty build folder, ended **SIGNOFF
PASS** on `vologda_l1d`: 29 checks passed and none failed (frozen, rebuilt,
levels, faults and record had nothing to judge), and every project check
passed. The figures below come from that run and are recorded in
runs/signoff.csv. The release run of the sign-off (`--release`) on the same
build then also ended **SIGNOFF PASS**: 30 checks passed, its figures equal
the record, and nothing was open to it. Both runs are recorded in
[runs/r11_release_1_1.rst](runs/r11_release_1_1.rst). The commits after
439c375 add the proof of mutant 19, change documents, a comment of the
sign-off configuration and the text of its pending row, and move the clock
trunk's layer rule into tools/. Rebuilt after that move, the clock-tree
database is bit-identical to R12's, so the layout is unchanged.

Release 1.1 keeps the frozen RTL, the outline, the pins, the supply grid and
the TopMetal2 corridor of release 1.0. The constraints now limit transitions
to 0.6 ns on data paths and 0.2 ns on clock paths, repair cuts wires over
800 um and sizes their drivers, the clock tree is built on a planned trunk
of sg13g2_buf_16 taps, and hold cells stay off paths under a setup aim of
1.0 ns.

| Release | Grade | Commit | Layout | Verdict |
|---|---|---|---|---|
| 1.0 | 120 MHz | 91b06f9 | R11 | SIGNOFF PASS, whole and release run; timing with fill pending (`tool:`) |
| 1.1 | 120 MHz | 439c375 | R12 | SIGNOFF PASS, whole and release run; timing with fill pending (`tool:`) |
| 1.2 | 120 MHz | 0d3bd24 | R13 | SIGNOFF PASS, whole and release run; timing with fill pending (`tool:`) |
| 1.3 | 133 MHz | da12f5f | R18 | SIGNOFF OPEN, whole run; SIGNOFF FAIL, release run; not signed off: testbench run test=repeat_flag (bench, coverage, mutants, gate simulation) and the slow corner's register skew pending; timing with fill pending (`tool:`) |

For releases 1.0 to 1.2 one item stands in signoff/pending, and the design
is not signed off on it: timing with the metal fill. The fill is drawn into the GDS alone, and the
sign-off's extraction reads the layout database, where even fill is passed
over, so the command cannot time it (a `tool:` row). This was tried again
with the sign-off's version 1.6d on R12: the final DEF with its 829,317 fill
shapes as its fill section gave a SPEF identical to the one without. The
project's own check, `make fill-timing`, extracts the routed design with the
GDS's fill as grounded metal and times every mode: setup +0.927 ns with fill
against +0.914 ns without, hold +0.083 ns.

RTL freeze is the RTL of commit 1d4d46b, unchanged since. The die is 2264.64
by 1436.40 um (3.253 mm2) with a core of 2224.32 by 1391.04 um (1.6:1) at
52.97% starting utilization. SB_DEPTH is 16, the depth nearest 30,000 logic
cells. The R18 column of the table below comes from the run of da12f5f
described above.

| Targets against results | Target | R12, release 1.1 | R13, release 1.2 | R18, release 1.3 (133 MHz) | Run |
|---|---|---|---|---|---|
| Load hits per cycle, back-to-back workload | 1.0 | 1.0 | 1.0 | 1.0 | sign-off R12, R13 and R18 |
| Longest load-hit latency | at most 5 cycles | 4 | 4 | 4 | sign-off R12, R13 and R18 |
| Testbench runs on the RTL, and on both netlists (gate simulation) | all pass | pass, gate simulation pass | pass, 12 runs with test=repeat_flag; gate simulation pass | 15 of 16 pass; test=repeat_flag stops on its own guard at 7.5 ns on the RTL and both netlists (pending) | sign-off R12, R13 and R18 |
| Mutants caught, all modules / control logic | 85% / 70% | 26 of 30 (86.7%) / 20 of 20 | 26 of 30 (86.7%) / 20 of 20 | not judged: the mutant runs need every run to pass (pending) | sign-off R12, R13 and R18 |
| Line and branch coverage | 90% | 99.1%, 98.4% | 99.1%, 98.6% | not measured, for the same run (pending) | sign-off R12, R13 and R18 |
| Logic cells (no buffers or ties) | about 30,000 (at most 45,000) | 30,179 | 30,266 (patched synthesis) | 30,202 (patched synthesis at 7.5 ns) | sign-off R12, R13 and R18 |
| Die area | 3,252,000 to 3,254,000 um2 | 3,252,929 um2 | 3,252,929 um2 | 3,252,929 um2 | sign-off R12, R13 and R18 |
| Starting and final utilization | 53% | 52.97%, 58.00% | 52.97%, 58.00% | 52.97%, 57.74% | R12, R13 and R18 |
| Setup and hold, func, shift and mbist, slow, typical and fast corners, 5% OCV | no negative slack | worst setup +0.911 ns, worst hold +0.080 ns | worst setup +0.911 ns, worst hold +0.080 ns | worst setup +0.433 ns, worst hold +0.075 ns, at 7.5 ns | sign-off R12, R13 and R18 |
| Timing with the metal fill (own extraction at nominal RC) | no negative slack | setup +0.927 ns with fill, +0.914 ns without; hold +0.083 ns | setup +0.927 ns with fill, +0.914 ns without; hold +0.083 ns | setup +0.435 ns with fill, +0.443 ns without; hold +0.061 ns | R12, R13 and R18, own check |
| Transitions on data and clock paths, every mode and corner | 0.6 ns, 0.2 ns | pass; on its parasitics the worst are 0.539 ns and 0.161 ns (slow) | pass | pass | sign-off R12, R13 and R18 |
| Slew at every clock-network pin, every mode and corner | at most 0.2 ns | 0.150 ns at the slow corner, on the flow's extraction | 0.150 ns at the slow corner | 0.180 ns at the slow corner, on the flow's extraction | R12, R13 and R18, own check |
| Clock insertion and skew, slow / typical / fast | 1.85 / 1.20 / 0.85 ns, 0.20 / 0.15 / 0.10 ns | 1.787 / 1.154 / 0.804 ns, 0.196 / 0.124 / 0.093 ns | 1.787 / 1.154 / 0.804 ns, 0.196 / 0.124 / 0.093 ns | 1.682 / 1.066 / 0.733 ns, **0.202** / 0.117 / 0.091 ns (registers alone; pending at slow) | R12, R13 and R18, own check |
| Macro clock against its driving and capturing registers | 0.10 / 0.08 / 0.06 ns | 0.065 / 0.048 / 0.034 ns | 0.065 / 0.048 / 0.034 ns | lead within 0.30-1.00 / 0-1.00 / 0-1.00 ns: 0.450-0.664 / 0.220-0.397 / 0.106-0.264 ns | R12, R13 and R18, own check |
| Setup slack through any hold cell | at least 1.0 ns | +2.341 ns, 587 hold cells | +2.341 ns, 587 hold cells | +1.642 ns, 172 hold cells | R12, R13 and R18, own check |
| Port budgets, clock skew at port registers, slew, capacitance, fanout | the limits | pass | pass | pass | sign-off R12, R13 and R18 |
| Equivalence with the synthesized netlist and the RTL | proved | pass | pass (patched RTL and its synthesis) | pass (patched RTL and its synthesis at 7.5 ns) | sign-off R12, R13 and R18 |
| Clock-domain crossings | listed schemes | pass, 79 crossings | pass, 79 crossings | pass, 79 crossings | sign-off R12, R13 and R18 |
| Global route | no overflow | 0 | 0 (changed nets only) | 0 | R12, R13 and R18 |
| Routing, opens and shorts, antennas | none | pass, 0 router violations | pass, 0 router violations | pass, 0 router violations | sign-off R12, R13 and R18 |
| Static IR drop at the five taps per rail | 1.6% at the workload's power | 0.81% (VDD), 0.79% (VSS) | 0.81% (VDD), 0.79% (VSS) | 0.91% (VDD), 0.89% (VSS) at 7.5 ns | sign-off R12, R13 and R18, whole runs |
| Power on the back-to-back workload, typical corner |  | 89.96 mW | 89.96 mW | 99.91 mW | sign-off R12, R13 and R18 |
| LVS of the filled GDS | clean | pass | pass | pass | sign-off R12, R13 and R18 |
| DRC of the filled GDS, metal, TopMetal2 and active fill | clean | pass, TopMetal2 41.8% | pass, TopMetal2 41.8% | pass, TopMetal2 41.8% | sign-off R12, R13 and R18 |
| TopMetal2 spacing (TM2.bR) of fill and the chip's supply lines, taps on their own lines | held | pass | pass | pass | R12, R13 and R18, own check |
| Decap share of empty row sites | at least 50% | 60.0% | 60.0% | 60.0% | R12, R13 and R18, own check |
| Spare-cell groups | 2% of cell area, 150 um | 2.49%, 146.5 um | 2.47%, 146.5 um, 15 cells in use counted out | 2.52%, 146.5 um | R12, R13 and R18, own check |
| Scan shift through every chain | 8 chains | 8 of 8 on the final netlist | 8 of 8, chain 4 with 919 flops | 8 of 8 on the final netlist | R12, R13 and R18, own check |
| Control outputs known after reset, four-state | none unknown | none unknown (RTL, synthesized and final netlists) | none unknown (patched RTL, synthesized and final netlists) | none unknown (patched RTL, synthesized and final netlists) | R12, R13 and R18, own check |
| Memory BIST test on the final netlist, and with a fault in each macro type | pass, and fail | pass; 3 of 3 faults found | pass on the final and synthesized netlists; faults run on R12 | pass on the final and synthesized netlists | R12, R13 and R18, own check |
| Macro and clock-gate pin checks | pass, and fail on mutants 13 to 15 | pass on RTL and both netlists; 3 of 3 | pass on the patched RTL and both netlists; mutants run on R12 | pass on the patched RTL and both netlists | R12, R13 and R18, own check |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and checked | built and checked, in build/eco1/handoff/ | built and checked, in build/grade133/handoff/ | R12, R13 and R18, own check |
| Metal-only change: cells added, removed, moved and resized; nets routed again | 0; at most 50 (bound from the mapping) | | 0, 0, 0, 0; 39 |  | sign-off R13, frozen check |

Open items and what was not run:

- Release 1.3: release 1.2's locked testbench cannot run `test=repeat_flag`
  at 7.5 ns, because its alignment guard refuses a command whose `reg_clk`
  edge lands within 0.1 ns of a `clk` edge and the phase of the two clocks
  moves at that period. Gate simulation, coverage and the mutants need that
  run, so none of them is judged on the grade. A fix is a change of the
  testbench, which is locked, so it needs a decision.
- Release 1.3: the register skew of `clk` at the slow corner is 0.202 ns
  against 0.20 ns. The earliest register stands alone on a leaf of the
  tree. Five changes to the tree script after R15 each left a miss at the
  slow or the fast corner (record r16_grade_skew), and R18's is the least.
- Release 1.3: the macros' lead is tuned on placement parasitics, which read
  it about 0.2 ns longer than the routed layout, so the aim of 0.70 ns rests
  on runs R14 and R15 rather than on a model of the branch's wires.
- Release 1.3 has the same ID and CONFIG as releases 1.1 and 1.2.
- No testbench run can fill the event queue, so its drop rule (review row
  E4) and the flag's independence of it are shown by the equivalence of R13
  with the RTL and by reasoning in the specification, not by a run.
- None of the sign-off's 50 mutants of the patched RTL fell on the new
  lines. 21 hand-made mutants of them were run once outside make: 20 were
  caught and the survivor is equivalent.
- ID and CONFIG are the same in both releases, so software cannot tell
  release 1.1, whose STATUS[3] reads 0, from release 1.2.

- Timing with the metal fill stands in signoff/pending as a limit of the
  sign-off, covered by the own check above. The specification's per-layer
  bound on the fill's capacitance, added to every net, gives -0.357 ns on
  the load-hit path from `u_load_pipe.l3_address[20]` to
  `u_load_pipe.rsp_rdata[37]` (R11: -1.385 ns). It puts fill beside both
  sides of every wire, which a routed area does not have, and is kept as a
  weakness of that estimate.
- The sign-off's mutant score is 26 of 30. Three survivors change only
  macro or clock-gate pins, which the sign-off's testbench may not observe;
  the project's own pin checks catch all three. The fourth (`hit_way`
  without reset) is equivalent, with a proof in runs/r08_mutant_tests.rst
  that `make mutant-proof` runs (outside CI).
- The data channels carry about 265 nets against the plan's budget of 193
  (review row 8). Routing closes without violation.
- The tree builder changes the planned trunk: it adds buffers on the trunk's
  nets and makes 32 copies of its repeaters and taps (the specification's
  Clocking section). The slow corner's skew is 0.196 ns against its target
  of 0.20 ns, and its earliest sink is a spare flop.
- A stricter copy of the kit's antenna deck was run by hand on the filled
  GDS of R12 (26 minutes in KLayout) and found nothing. It is not part of
  `make signoff`.
- The release run's DRC leaves out the kit's extra rules, which a release
  of over 10,000 cells skips. The whole run before it ran them.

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
the macro-pin checks with their cases, the design and bench checks of
release 1.2's patched RTL and testbench (`make eco1-function`), and the 133
MHz grade's flow through placement with its floorplan checks, the
equivalence of its placed netlist with the patched RTL and its early
sign-off (`make grade133-place grade133-equivalence grade133-early`). A clean
clone of 35e818f ran it in 21 minutes on a machine that was running a
whole sign-off beside it, so R12's placement stays in it. `make signoff`
rebuilds everything from the RTL to the filled GDS and the hand-off views
(`make handoff`, in build/handoff/), runs the project's own checks on them,
then every check of the sign-off command, and last the clock-tree and
hold-cell checks on the sign-off's parasitics; `SIGNOFF_RECORD=--record`
writes the run's figures to runs/signoff.csv. It does so for release 1.1's
layout R12 and, beside it, for release 1.2's R13: `make eco1` applies the
patches of eco/ to a copy of the RTL and testbench, synthesizes the copy,
and changes R12's final database on its spare cells (eco/connect.tcl,
eco/route.tcl), and `make eco1-signoff` runs the project's checks, the hand-off
views (in build/eco1/handoff/) and the sign-off on R13 with
signoff/vologda_l1d_eco1.toml (`ECO_SIGNOFF_RECORD=--record` records it).
`make grade133` builds the 133 MHz grade from the patched copy with its own
constraints (constraints/grade133/) and settings (flow/grade133/) in
build/grade133/, and `make grade133-signoff` runs the project's checks, the
hand-off views (in build/grade133/handoff/) and the sign-off on it with
signoff/vologda_l1d_133.toml (`GRADE_SIGNOFF_RECORD=--record` records it);
`make signoff` runs it beside R12 and R13. `make grade133-stages` reports
the worst paths by pipeline stage. Releases 1.1 to 1.3 were built with
`PNR_THREADS=8`, and the layout is the same only at that thread count. `make model` runs the protocol
models and `make mutant-proof` the proof of mutant 19, which CI does not
run. Build results go to build/, and each flow stage is redone only when the
content of its inputs changes.

## Documents

- doc/spec.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers and the outcome wherever requests meet
- doc/design_review.rst: the review table
- doc/integration.rst: integration notes for the chip team
- runs/: the run table and the records of the runs that decided something
