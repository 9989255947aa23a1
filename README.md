# Vologda-L1D

Vologda-L1D is the 16 KB, four-way set-associative, write-through level-one
data cache of an automotive real-time core. Its data and tags hold byte
parity only, and every store writes through to the ECC-protected L2, so a
load that finds a parity error invalidates the line, refetches it and
replays. A load hit answers 4 cycles after its request, one load hit every
cycle, with a 16-entry store buffer that forwards by byte, four line-fill
buffers and an AXI4 master toward L2. The block is one flat level,
`vologda_l1d`, in IHP SG13G2 at 120 MHz: about 31,700 cells after synthesis
of the frozen RTL and twelve SRAM macros. Releases 1.3 and 1.4 are a 133 MHz
grade of the same function for the MCU's faster part, in the same outline,
and release 1.4 is the one signed off.

![layout of the 133 MHz grade](doc/layout_grade133.png)

The final layout of the 133 MHz grade (run R22 of [runs/](runs/index.rst)):
two columns of SRAM macros against the south edge with the data and tag
channels between their pin edges, the logic in the north band and the spine,
the Metal5 and TopMetal1 supply straps, and the 441 north and 96 west pins.
Signal wires and fill are not drawn.

## Status

| Release | Grade | Commit | Layout | Verdict |
|---|---|---|---|---|
| 1.0 | 120 MHz | 91b06f9 | R11 | SIGNOFF PASS, whole and release run; timing with fill pending (`tool:`) |
| 1.1 | 120 MHz | 439c375 | R12 | SIGNOFF PASS, whole and release run; timing with fill pending (`tool:`) |
| 1.2 | 120 MHz | 0d3bd24 | R13 | SIGNOFF PASS, whole and release run; timing with fill pending (`tool:`) |
| 1.3 | 133 MHz | da12f5f | R18 | SIGNOFF OPEN, whole run; SIGNOFF FAIL, release run; not signed off: testbench run test=repeat_flag (bench, coverage, mutants, gate simulation) and the slow corner's register skew pending; timing with fill pending (`tool:`) |
| 1.4 | 133 MHz | 2596b47 | R22 | SIGNOFF PASS on `vologda_l1d_133`, whole and release run; in the same `make signoff`, SIGNOFF PASS on `vologda_l1d` and `vologda_l1d_eco1`; timing with fill pending (`tool:`) |

Release 1.4 is the 133 MHz grade signed off. Its layout R22 is release 1.3's
R18 after the grade's skew stage, and its testbench patch passes over a
`reg_clk` period in `test=repeat_flag` when that period's edge would fall
within 0.1 ns of a `clk` edge. `make signoff` on a clean clone of 2596b47
with an empty build folder and `PNR_THREADS=8` ended SIGNOFF PASS on all
three levels, `vologda_l1d_133` (30 checks passed), `vologda_l1d` (30) and
`vologda_l1d_eco1` (31), each with its record check equal, and every
project check passed (273 minutes). The grade's release run and R13's
release run on the same build ended SIGNOFF PASS (30 and 31 passed, record
equal). R13's testbench patch changed in this release. The design files of
2596b47 are those of 3e4e611, whose build recorded R22's figures in
runs/signoff.csv; the commits between add that record, the generated
source line of signoff/power_sources_133.toml, the tool notes and
documents (record r22_release_1_4).

How each release was built and run, its sign-off lines and what it left
unrun are in its record:
[runs/r10_release.rst](runs/r10_release.rst) (1.0),
[runs/r11_release_1_1.rst](runs/r11_release_1_1.rst) (1.1),
[runs/r13_release_1_2.rst](runs/r13_release_1_2.rst) (1.2),
[runs/r18_release_1_3.rst](runs/r18_release_1_3.rst) (1.3, after
[runs/r14_grade_lead.rst](runs/r14_grade_lead.rst) and
[runs/r16_grade_skew.rst](runs/r16_grade_skew.rst)) and
[runs/r22_release_1_4.rst](runs/r22_release_1_4.rst) (1.4). The table of
every run is [runs/index.rst](runs/index.rst).

The figures below come from sign-off runs on clean clones with an empty
build folder, each of which recorded its whole run in runs/signoff.csv: R12
from commit 439c375 (release 1.1), R13 from 0d3bd24 (release 1.2) and R22
from 3e4e611, whose design files release 1.4 (2596b47) keeps; the whole
runs of 2596b47's `make signoff` found every recorded figure of the three
equal. All three are built from the RTL frozen at commit 1d4d46b with SB_DEPTH 16, R13 and R22 with the patches of eco/, in
the same die of 2264.64 by 1436.40 um with a core of 2224.32 by 1391.04 um.
R22 is release 1.3's layout R18 after the grade's skew stage, which gave
one register alone on its leaf a delay cell as its leaf driver.

| Targets against results | Target | R12, release 1.1 | R13, release 1.2 | R22, release 1.4 (133 MHz) | Run |
|---|---|---|---|---|---|
| Load hits per cycle, back-to-back workload | 1.0 | 1.0 | 1.0 | 1.0 | sign-off R12, R13 and R22 |
| Longest load-hit latency | at most 5 cycles | 4 | 4 | 4 | sign-off R12, R13 and R22 |
| Testbench runs on the RTL, and on both netlists (gate simulation) | all pass | pass, gate simulation pass | pass, 12 runs with test=repeat_flag; gate simulation pass | 16 of 16 pass, test=repeat_flag at 7.5 ns with its alignment search; gate simulation pass | sign-off R12, R13 and R22 |
| Mutants caught, all modules / control logic | 85% / 70% | 26 of 30 (86.7%) / 20 of 20 | 26 of 30 (86.7%) / 20 of 20 | 26 of 30 (86.7%) / 100% | sign-off R12, R13 and R22 |
| Line and branch coverage | 90% | 99.1%, 98.4% | 99.1%, 98.6% | 99.1%, 98.6% | sign-off R12, R13 and R22 |
| Logic cells (no buffers or ties) | about 30,000 (at most 45,000) | 30,179 | 30,266 (patched synthesis) | 30,202 (patched synthesis at 7.5 ns) | sign-off R12, R13 and R22 |
| Die area | 3,252,000 to 3,254,000 um2 | 3,252,929 um2 | 3,252,929 um2 | 3,252,929 um2 | sign-off R12, R13 and R22 |
| Starting and final utilization | 53% | 52.97%, 58.00% | 52.97%, 58.00% | 52.97%, 57.74% | R12, R13 and R22 |
| Setup and hold, func, shift and mbist, slow, typical and fast corners, 5% OCV | no negative slack | worst setup +0.911 ns, worst hold +0.080 ns | worst setup +0.911 ns, worst hold +0.080 ns | worst setup +0.379 ns, worst hold +0.075 ns, at 7.5 ns | sign-off R12, R13 and R22 |
| Timing with the metal fill (own extraction at nominal RC) | no negative slack | setup +0.927 ns with fill, +0.914 ns without; hold +0.083 ns | setup +0.927 ns with fill, +0.914 ns without; hold +0.083 ns | setup +0.435 ns with fill, +0.443 ns without; hold +0.061 ns | R12, R13 and R22, own check |
| Transitions on data and clock paths, every mode and corner | 0.6 ns, 0.2 ns | pass; on its parasitics the worst are 0.539 ns and 0.161 ns (slow) | pass | pass | sign-off R12, R13 and R22 |
| Slew at every clock-network pin, every mode and corner | at most 0.2 ns | 0.150 ns at the slow corner, on the flow's extraction | 0.150 ns at the slow corner | 0.180 ns at the slow corner, on the flow's extraction | R12, R13 and R22, own check |
| Clock insertion and skew, slow / typical / fast | 1.85 / 1.20 / 0.85 ns, 0.20 / 0.15 / 0.10 ns | 1.787 / 1.154 / 0.804 ns, 0.196 / 0.124 / 0.093 ns | 1.787 / 1.154 / 0.804 ns, 0.196 / 0.124 / 0.093 ns | 1.682 / 1.066 / 0.733 ns, 0.190 / 0.115 / 0.091 ns (registers alone) | R12, R13 and R22, own check |
| Macro clock against its driving and capturing registers | 0.10 / 0.08 / 0.06 ns | 0.065 / 0.048 / 0.034 ns | 0.065 / 0.048 / 0.034 ns | lead within 0.30-1.00 / 0-1.00 / 0-1.00 ns: 0.450-0.664 / 0.220-0.397 / 0.106-0.264 ns | R12, R13 and R22, own check |
| Setup slack through any hold cell | at least 1.0 ns | +2.341 ns, 587 hold cells | +2.341 ns, 587 hold cells | +1.642 ns, 172 hold cells | R12, R13 and R22, own check |
| Port budgets, clock skew at port registers, slew, capacitance, fanout | the limits | pass | pass | pass | sign-off R12, R13 and R22 |
| Equivalence with the synthesized netlist and the RTL | proved | pass | pass (patched RTL and its synthesis) | pass (patched RTL and its synthesis at 7.5 ns) | sign-off R12, R13 and R22 |
| Clock-domain crossings | listed schemes | pass, 79 crossings | pass, 79 crossings | pass, 79 crossings | sign-off R12, R13 and R22 |
| Global route | no overflow | 0 | 0 (changed nets only) | 0 | R12, R13 and R22 |
| Routing, opens and shorts, antennas | none | pass, 0 router violations | pass, 0 router violations | pass, 0 router violations | sign-off R12, R13 and R22 |
| Static IR drop at the five taps per rail | 1.6% at the workload's power | 0.81% (VDD), 0.79% (VSS) | 0.81% (VDD), 0.79% (VSS) | 0.91% (VDD), 0.89% (VSS) at 7.5 ns | sign-off R12, R13 and R22, whole runs |
| Power on the back-to-back workload, typical corner |  | 89.96 mW | 89.96 mW | 99.91 mW | sign-off R12, R13 and R22 |
| LVS of the filled GDS | clean | pass | pass | pass | sign-off R12, R13 and R22 |
| DRC of the filled GDS, metal, TopMetal2 and active fill | clean | pass, TopMetal2 41.8% | pass, TopMetal2 41.8% | pass, TopMetal2 41.8% | sign-off R12, R13 and R22 |
| TopMetal2 spacing (TM2.bR) of fill and the chip's supply lines, taps on their own lines | held | pass | pass | pass | R12, R13 and R22, own check |
| Decap share of empty row sites | at least 50% | 60.0% | 60.0% | 60.0% | R12, R13 and R22, own check |
| Spare-cell groups | 2% of cell area, 150 um | 2.49%, 146.5 um | 2.47%, 146.5 um, 15 cells in use counted out | 2.52%, 146.5 um | R12, R13 and R22, own check |
| Scan shift through every chain | 8 chains | 8 of 8 on the final netlist | 8 of 8, chain 4 with 919 flops | 8 of 8 on the final netlist | R12, R13 and R22, own check |
| Control outputs known after reset, four-state | none unknown | none unknown (RTL, synthesized and final netlists) | none unknown (patched RTL, synthesized and final netlists) | none unknown (patched RTL, synthesized and final netlists) | R12, R13 and R22, own check |
| Memory BIST test on the final netlist, and with a fault in each macro type | pass, and fail | pass; 3 of 3 faults found | pass on the final and synthesized netlists; faults run on R12 | pass on the final and synthesized netlists | R12, R13 and R22, own check |
| Macro and clock-gate pin checks | pass, and fail on mutants 13 to 15 | pass on RTL and both netlists; 3 of 3 | pass on the patched RTL and both netlists; mutants run on R12 | pass on the patched RTL and both netlists | R12, R13 and R22, own check |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and checked | built and checked, in build/eco1/handoff/ | built and checked, in build/grade133/handoff/ | R12, R13 and R22, own check |
| Metal-only change: cells added, removed, moved and resized; nets routed again | 0; at most 50 (bound from the mapping) |  | 0, 0, 0, 0; 39 |  | sign-off R13, frozen check |

Open items and what was not run:

- One `make signoff` takes about four and a half hours here, since the
  three whole runs take turns (273 minutes for 2596b47). The release runs
  are not part of it: the grade's (`make grade133-release`) and R13's
  (`signoff run signoff/vologda_l1d_eco1.toml --release`) ran beside it on
  the same build, by hand.
- CI does not run the grade's bench at 7.5 ns (`make grade133-function`,
  about 8 minutes), because with it a clean clone took 32.5 minutes. The
  whole sign-off of the grade runs it, with gate simulation, coverage and
  the mutants.
- The skew stage changes only registers that stand alone on their leaf.
  R22's skew at the slow corner is 0.190 ns, 0.010 ns under its target, and
  the register that it delays now starts the design's worst setup path
  (+0.379 ns at 7.5 ns, against +0.433 ns in R18).
- The project's simulator draws other random numbers than the sign-off's,
  so in `make align-cases` the guard stops the run with no search at
  another command (the clear_repeat 1 cycle after the response) than the
  one that stopped release 1.3's run.
- The macros' lead in the grade is tuned on placement parasitics, which
  read it about 0.2 ns longer than the routed layout, so the aim of 0.70 ns
  rests on runs R14 and R15 rather than on a model of the branch's wires.
- Timing with the metal fill stands in signoff/pending as a `tool:` row,
  and no release is signed off on it. The fill is drawn into the GDS alone,
  and the sign-off extracts from the layout database. The project's
  `make fill-timing` times the GDS's fill as grounded metal and gives setup
  +0.927 ns with fill and +0.914 ns without, and hold +0.083 ns, on R12 and
  R13. On R22 it gives +0.435 ns, +0.443 ns and +0.061 ns. It was tried
  again with the sign-off's version 1.6d on the grade's R18 and, in the
  release build of 2596b47, on R22: the final DEF with the GDS's 828,451
  (R18) and 828,496 (R22) fill shapes in its fill section gave a SPEF
  identical, but for its date, to the one without at every corner.
- The sign-off's mutant score is 26 of 30 (R12, R13, R22). Three survivors
  change only macro or clock-gate pins, which the sign-off's testbench may
  not observe, and the project's pin checks catch all three. The fourth
  (`hit_way` without reset) is equivalent, with a proof that
  `make mutant-proof` runs outside CI
  ([runs/r08_mutant_tests.rst](runs/r08_mutant_tests.rst)).
- The data channels carry about 265 nets against the plan's budget of 193
  (trial global route of T7, design review row 8). R12, R13 and R22 route them
  without violation.
- The tree builder adds buffers on the planned trunk's nets and makes 32
  copies of its repeaters and taps (the specification's Clocking section).
  R12's slow-corner skew is 0.196 ns against 0.20 ns, and its earliest sink
  is a spare flop.
- A stricter copy of the kit's antenna deck found nothing on R12's filled
  GDS (26 minutes in KLayout). It is run by hand, outside `make signoff`.
- The release run's DRC leaves out the kit's extra rules, which a release
  of over 10,000 cells skips. The whole run before it runs them.
- No testbench run can fill the event queue, so its drop rule (design
  review row E4) and the flag's independence of it rest on the equivalence
  of R13 with the RTL and on reasoning in the specification.
- None of the sign-off's 50 mutants of the patched RTL (R13) fell on
  release 1.2's new lines. 21 hand-made mutants of those lines were run once
  outside make: 20 were caught and the survivor is equivalent.

## Using it

The sign-off is the installed `signoff` command with the configuration in
signoff/. The tools that synthesize, lay out, simulate and prove equivalence,
with their versions and the step that each runs, are listed in
[tools/README.rst](tools/README.rst). The PDK is IHP SG13G2 under `$PDK_ROOT`
and the flow scripts are OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command of every landing is

    make test

It runs the sign-off's function checks (lock, design, bench, mutants and
coverage), the flow through placement with its floorplan and scan checks,
the equivalence of the placed netlist with the RTL, the early sign-off of
the placed design, the scan shift through every chain, the four-state reset
check of the RTL and both netlists, the memory BIST test of the placed
netlist and the macro-pin checks with their cases. It also runs the design
and bench checks of release 1.2's patched RTL and testbench
(`make eco1-function`), and the 133 MHz grade's flow through placement with
its floorplan checks, the equivalence of its placed netlist with the patched
RTL and its early sign-off
(`make grade133-place grade133-equivalence grade133-early`), and runs
`test=repeat_flag` at 7.5 ns in the project's simulator with and without
the alignment search (`make align-cases`). A clean clone of 3e4e611 with
the grade's bench added ran it in 32.5 minutes beside a whole sign-off, so
the grade's bench was taken out again; without it, a clean clone of 35e818f
took 21 minutes.

`make signoff` rebuilds every layout from the RTL to the filled GDS and the
hand-off views, runs the project's own checks on them, then every check of
the sign-off command, and last the clock-tree and hold-cell checks on the
sign-off's parasitics. It does so for three layouts, built one after the
other. Their project checks run side by side, and their sign-off runs take
turns (the grade, R12, R13), since three at once exceeded the machine's
48 GB. It ends with one verdict line for each level and exits non-zero
unless all three end SIGNOFF PASS. The make targets and files of each layout:

| Layout | Build | Sign-off | Configuration | Hand-off views | Record option |
|---|---|---|---|---|---|
| R12, release 1.1 | `make flow-final` | `make signoff-r12` | signoff/vologda_l1d.toml | build/handoff/ (`make handoff`) | `SIGNOFF_RECORD=--record` |
| R13, release 1.2 | `make eco1` | `make eco1-signoff` | signoff/vologda_l1d_eco1.toml | build/eco1/handoff/ | `ECO_SIGNOFF_RECORD=--record` |
| 133 MHz grade | `make grade133` | `make grade133-signoff` | signoff/vologda_l1d_133.toml | build/grade133/handoff/ | `GRADE_SIGNOFF_RECORD=--record` |

`make eco1` applies the patches of eco/ to a copy of the RTL and testbench,
synthesizes the copy and changes R12's final database on its spare cells
(eco/connect.tcl, eco/route.tcl). `make grade133` builds the grade from the
patched copy with its own constraints (constraints/grade133/) and settings
(flow/grade133/) in build/grade133/, then runs its skew stage on the
routed database (flow/grade133/skew.mk), and `make grade133-stages` reports
its worst paths by pipeline stage. `make grade133-release` runs the grade's
release run on the same build. The record options write a run's figures to
runs/signoff.csv. Releases 1.1 to 1.4 were built with `PNR_THREADS=8`, and
the layout is the same only at that thread count.

`make model` runs the protocol models and `make mutant-proof` the proof of
mutant 19, which CI does not run. Build results go to build/, and each flow
stage is redone only when the content of its inputs changes.

## Documents

- doc/spec.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers and the outcome wherever requests meet
- doc/design_review.rst: the review table
- doc/integration.rst: integration notes for the chip team
- runs/: the run table and the records of the runs that decided something,
  among them the record of each release
