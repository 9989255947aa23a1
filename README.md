# Vologda-L1D

Vologda-L1D is the 16 KB, four-way set-associative, write-through level-one
data cache of an automotive real-time core. Its data and tags hold byte
parity only, and every store writes through to the ECC-protected L2, so a
load that finds a parity error invalidates the line, refetches it and
replays. A load hit answers 4 cycles after its request, one load hit every
cycle, with a 16-entry store buffer that forwards by byte, four line-fill
buffers and an AXI4 master toward L2. The block is one flat level,
`vologda_l1d`, in IHP SG13G2 at 120 MHz: about 32,600 cells after
synthesis and twelve SRAM macros. The 133 MHz grade, `vologda_l1d_133`, has
the same function and outline for the MCU's faster part. Release 1.5 builds
both from the repaired RTL, and release 1.6 rebuilds the grade's macro clock
branch.

![layout of the 120 MHz part](doc/layout_routed.png)

The final layout of the 120 MHz part (run R23 of [runs/](runs/index.rst)):
two columns of SRAM macros against the south edge with the data and tag
channels between their pin edges, the logic in the north band and the spine,
the Metal5 and TopMetal1 supply straps, and the 441 north and 96 west pins.
Signal wires and fill are not drawn. The grade's layout R25 is drawn in the
same way in [doc/layout_grade133.png](doc/layout_grade133.png).

## Status

| Release | Grade | Commit | Layout | Verdict |
|---|---|---|---|---|
| 1.0 | 120 MHz | 91b06f9 | R11 | SIGNOFF PASS, whole and release run; timing with fill pending (`tool:`) |
| 1.1 | 120 MHz | 439c375 | R12 | SIGNOFF PASS, whole and release run; timing with fill pending (`tool:`) |
| 1.2 | 120 MHz | 0d3bd24 | R13 | SIGNOFF PASS, whole and release run; timing with fill pending (`tool:`) |
| 1.3 | 133 MHz | da12f5f | R18 | SIGNOFF OPEN, whole run; SIGNOFF FAIL, release run; not signed off: testbench run test=repeat_flag (bench, coverage, mutants, gate simulation) and the slow corner's register skew pending; timing with fill pending (`tool:`) |
| 1.4 | 133 MHz | 2596b47 | R22 | SIGNOFF PASS on `vologda_l1d_133`, whole and release run; in the same `make signoff`, SIGNOFF PASS on `vologda_l1d` and `vologda_l1d_eco1`; timing with fill pending (`tool:`) |
| 1.5 | 120 MHz | 251c618 | R23 | SIGNOFF PASS, whole and release run on the second Metal5 fill pass (the first fill failed one density window); hold-cell setup aim missed (pending); timing with fill pending (`tool:`) |
| 1.5 | 133 MHz | 251c618 | R24 | SIGNOFF PASS, whole and release run; clock-tree targets missed (pending); clock-path slew over 0.2 ns at two macro-branch pins (known issue); timing with fill pending (`tool:`) |
| 1.6 | 133 MHz | bc69778 | R25 | SIGNOFF PASS, whole and release run; fast corner's register skew missed (pending); timing with fill pending (`tool:`) |

Releases 1.0 to 1.4 were built from an RTL with four faults, which release
1.5 repairs in both parts:

- a load parked without a fill buffer could wait without limit while new
  misses took every freed buffer;
- a load could return the bytes of a store that L2 had refused, while the
  refused entry waited behind a store-buffer head held by a pending fill;
- the refetch after a data parity error went to another way when the load
  that found the error parked without a buffer;
- `rst_n` cleared the register port's acknowledge synchronizer
  asynchronously, into `reg_clk` flops that it does not reset.

Each repair has a test that fails on the RTL before it and passes after
(record r23_release_1_5). The repaired RTL holds release 1.2's patches, so
the 120 MHz part is a new layout (R23) and no longer a metal-only change,
and the grade is a new layout of the same RTL (R24).

Release 1.5 is commit 251c618; the commits after it add documents and
pending rows. It is not signed off. Its layouts passed their sign-off runs,
but the grade's clock-tree check and the 120 MHz part's hold-cell check fail
(signoff/pending), and no single `make signoff` run was made on a clean
checkout. The grade's whole run ended SIGNOFF PASS (29 checks passed) and its release run
SIGNOFF PASS (30 passed, record 19 of 19), but its clock tree misses the
specification's skew targets at the slow and fast corners and its insertion
target at the slow one. R23's whole run ended SIGNOFF FAIL on one density
window of its Metal5 fill, with every other check passing (28); after a
second Metal5 fill pass its release run ended SIGNOFF PASS (30 passed,
record 19 of 19), and a second whole run on that GDS SIGNOFF PASS (30
passed, record 19 of 19). R23 meets every clock-tree target, and two of its hold cells keep less setup slack than the
specification's aim. The project's checks of both layouts passed, but for
those two and the grade's clock tree. The grade's layout R24 also breaks
the constraints' limit on clock-path slew at two pins of its macro branch,
which neither the sign-off nor the project's check of that release saw
(Known issues).

Release 1.6 is the grade alone, commit bc69778; the commits after it add
documents and the pending row's figures. Its macro branch has a repeater
halfway from its root to each column's floor repeater and an upper driver
for the parity pair, so no branch wire carries two long legs, and the
project's clock-slew check now reads the sign-off's extraction. It is not
signed off: its layout R25 passed its whole run (SIGNOFF PASS, 29 passed)
and its release run (SIGNOFF PASS, 30 passed, record 19 of 19), and its
clock-path slew is at most 0.1762 ns in every mode and corner, but the
register skew at the fast corner is 0.109 ns against the specification's
0.10 ns (signoff/pending). One `make signoff` on a clean clone of 2a403ed,
whose design files are those of bc69778, rebuilt both layouts with final
DEFs equal to those of the working build, ended SIGNOFF PASS on
`vologda_l1d_133` and on `vologda_l1d` (30 passed each, record 19 of 19),
and exited non-zero on the two misses of the project's checks: the grade's
fast-corner skew and R23's hold cells. The 120 MHz part stays release
1.5's R23, whose clock-path slew on the sign-off's extraction is at most
0.1741 ns.

How each release was built and run, its sign-off lines and what it left
unrun are in its record:
[runs/r10_release.rst](runs/r10_release.rst) (1.0),
[runs/r11_release_1_1.rst](runs/r11_release_1_1.rst) (1.1),
[runs/r13_release_1_2.rst](runs/r13_release_1_2.rst) (1.2),
[runs/r18_release_1_3.rst](runs/r18_release_1_3.rst) (1.3, after
[runs/r14_grade_lead.rst](runs/r14_grade_lead.rst) and
[runs/r16_grade_skew.rst](runs/r16_grade_skew.rst)),
[runs/r22_release_1_4.rst](runs/r22_release_1_4.rst) (1.4),
[runs/r23_release_1_5.rst](runs/r23_release_1_5.rst) (1.5) and
[runs/r25_release_1_6.rst](runs/r25_release_1_6.rst) (1.6). The table of
every run is [runs/index.rst](runs/index.rst), and the figures of releases
1.1 to 1.4 stand in the README of commit 7acdd10 and in their records.

The figures of R23 below come from its whole sign-off run on the files of
41eddf8, which recorded them in runs/signoff.csv (fc8f69f), from its
release run on the GDS of 251c618, and from the project's checks on the
same build (its checks that read the GDS ran again on 251c618's); its
clock-path slew comes from the `make signoff` of 2a403ed. The figures of R25 come from its whole
sign-off run on the files of 15849e8, which recorded them in
runs/signoff.csv (bc69778), and from the project's checks on the same
build. Both layouts are built from one RTL in the die of 2264.64 by 1436.40
um with a core of 2224.32 by 1391.04 um.

| Targets against results | Target | R23, 120 MHz | R25, 133 MHz | Run |
|---|---|---|---|---|
| Load hits per cycle, back-to-back workload | 1.0 | 1.0 | 1.0 | sign-off, whole runs |
| Longest load-hit latency | at most 5 cycles | 4 | 4 | sign-off, whole runs |
| Testbench runs on the RTL, and on both netlists (gate simulation) | all pass | 16 of 16; gate simulation 24 of 24 | 16 of 16 at 7.5 ns; gate simulation 24 of 24 | sign-off, whole runs |
| Mutants caught, all modules / control logic | 85% / 70% | 26 of 30 (86.7%) / 20 of 20 | 26 of 30 (86.7%) / 20 of 20 | sign-off, whole runs |
| Line and branch coverage | 90% | 99.1%, 98.7% | 99.1%, 98.7% | sign-off, whole runs |
| Logic cells (no buffers or ties) | about 30,000 (at most 45,000) | 31,118 | 31,089 (synthesis at 7.5 ns) | sign-off, whole runs |
| Die area | 3,252,000 to 3,254,000 um2 | 3,252,929 um2 | 3,252,929 um2 | sign-off, whole runs |
| Starting and final utilization | 53% | 53.19%, 58.41% | 53.22%, 57.82% | own check |
| Setup and hold, func, shift and mbist, slow, typical and fast corners, 5% OCV | no negative slack | worst setup +0.559 ns, worst hold +0.091 ns | worst setup +0.399 ns, worst hold +0.094 ns, at 7.5 ns | sign-off, whole runs |
| Timing with the metal fill (own extraction at nominal RC) | no negative slack | setup +0.710 ns with fill, +0.839 ns without; hold +0.099 ns with, +0.094 ns without | setup +0.420 ns with fill, +0.441 ns without; hold +0.093 ns with, +0.092 ns without | own check |
| Transitions on data and clock paths, every mode and corner | 0.6 ns, 0.2 ns | pass, worst data 0.539 ns | pass, worst data 0.500 ns | sign-off, whole runs |
| Slew at every clock-network pin, every mode and corner | at most 0.2 ns | 0.1741 ns at the slow corner | 0.1762 ns at the slow corner (R24: 0.2456 ns, **over**, known issue) | own check on the sign-off's extraction |
| Clock insertion and skew, slow / typical / fast | 1.85 / 1.20 / 0.85 ns, 0.20 / 0.15 / 0.10 ns | 1.683 / 1.074 / 0.738 ns, 0.192 / 0.110 / 0.076 ns | 1.763 / 1.146 / 0.791 ns, 0.174 / 0.133 / 0.109 ns (registers alone): fast skew **missed**, pending | own check on the sign-off's extraction |
| Macro clock against its driving and capturing registers | 0.10 / 0.08 / 0.06 ns (grade: lead within 0.30-1.00 / 0-1.00 / 0-1.00 ns) | 0.079 / 0.038 / 0.029 ns | lead 0.468-0.724 / 0.254-0.467 / 0.139-0.312 ns | own check on the sign-off's extraction |
| Setup slack through any hold cell | at least 1.0 ns | +0.828 ns at two chained hold cells, 479 hold cells: **missed**, pending | +1.612 ns, 171 hold cells | own check on the sign-off's extraction |
| Port budgets, clock skew at port registers, slew, capacitance, fanout | the limits | pass | pass | sign-off, whole runs |
| Equivalence with the synthesized netlist and the RTL | proved | pass | pass | sign-off, whole runs |
| Clock-domain crossings | listed schemes | pass, 78 crossings | pass, 78 crossings | sign-off, whole runs |
| Global route | no overflow | 2 tracks on 2 gcell edges: **missed**; router 0 violations | 0 | flow |
| Routing, opens and shorts, antennas | none | pass, 0 router violations | pass, 0 router violations | sign-off, whole runs |
| Static IR drop at the five taps per rail | 1.6% at the workload's power | 0.84% (VDD), 0.82% (VSS) | 0.92% (VDD), 0.89% (VSS) at 7.5 ns | sign-off, whole runs |
| Power on the back-to-back workload, typical corner |  | 90.37 mW | 99.97 mW | sign-off, whole runs |
| LVS of the filled GDS | clean | pass | pass | sign-off, whole runs |
| DRC of the filled GDS, metal, TopMetal2 and active fill | clean | first fill: 1 window under M5Fil.h (24.75% of Metal5); second Metal5 pass: pass, whole run (862 rules and density) and release run | pass | sign-off |
| TopMetal2 spacing (TM2.bR) of fill and the chip's supply lines, taps on their own lines | held | pass | pass | own check |
| Decap share of empty row sites | at least 50% | 60.0% | 60.0% | own check |
| Spare-cell groups | 2% of cell area, 150 um | 2.73%, 146.1 um | 2.51%, 146.5 um | own check |
| Scan shift through every chain | 8 chains | 8 of 8 on the final netlist | 8 of 8 on the final netlist | own check |
| Control outputs known after reset, four-state | none unknown | none unknown (RTL, synthesized and final netlists) | none unknown (RTL, synthesized and final netlists) | own check |
| Memory BIST test on the final netlist | pass | pass on the final and synthesized netlists | pass on the final and synthesized netlists | own check |
| Macro and clock-gate pin checks | pass, and fail on mutants 13 to 15 | pass on the RTL and both netlists; 3 of 3 | pass on the RTL and both netlists | own check |
| Register crossing under `rst_n`, every subset of flops held back | pass, and fail on the old reset | 16 of 16 subsets pass; the case fails 16 of 16 | the same RTL | own check |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and checked, in build/handoff/ | built and checked, in build/grade133/handoff/ | own check |

Known issues:

- Release 1.5's grade (R24, commit 251c618) breaks the constraints' limit
  of 0.2 ns on clock-path slew at two pins of its macro clock branch, on the
  sign-off's extraction, in six items of the sign-off's electrical group:
  - `vologda_l1d_133:electrical:slew/func/slow_1p08V_125C`: 2 pins over,
    `macro_branch_east_floor/A` 0.2456 ns and `macro_branch_west_data/A`
    0.2213 ns;
  - `vologda_l1d_133:electrical:slew/func/typ_1p20V_25C`: 1 pin over,
    `macro_branch_east_floor/A` 0.2008 ns;
  - `vologda_l1d_133:electrical:slew/shift/slow_1p08V_125C` and
    `vologda_l1d_133:electrical:slew/mbist/slow_1p08V_125C`: the same 2
    pins, 0.2456 ns and 0.2213 ns;
  - `vologda_l1d_133:electrical:slew/shift/typ_1p20V_25C` and
    `vologda_l1d_133:electrical:slew/mbist/typ_1p20V_25C`: the same pin,
    0.2008 ns.

  The sign-off's electrical check passed these items, and the project's
  clock-slew check of that release read the flow's own SPEF (0.179 ns) and
  passed too. Release 1.6 (R25) meets the limit in every mode and corner
  (worst 0.1762 ns), and the check now reads the sign-off's extraction
  (record r25_release_1_6, review row G6).

Open items and what was not run:

- The grade's layout R25 misses the specification's register skew target
  at the fast corner, which stands in signoff/pending: its registers arrive
  from 0.682 to 0.791 ns (skew 0.109 ns against 0.10 ns). The slow corner
  (1.589 to 1.763 ns, skew 0.174 ns) and the typical one (skew 0.133 ns)
  meet their targets. The skew stage, which delays only registers alone on
  their leaf, changed four leaves and then found none to change: all 842
  sinks before 0.696 ns at the fast corner share their leaves, the earliest
  being spare flops.
- In R23 two chained hold cells (hold25710, an sg13g2_dlygate4sd3_1, and
  hold25711, an sg13g2_dlygate4sd2_1) on the net `_00611_`, the arbiter's
  decode of `u_arbiter.plan_now_kind`, leave +0.828 ns of setup slack at the
  slow corner against the specification's aim of 1.0 ns for any path
  through a hold cell (`make hold-cost`, which fails). The design's setup
  and hold pass with +0.559 ns and +0.091 ns. The row stands in
  signoff/pending.
- R23's global route ends with an overflow of 2 tracks on 2 gcell edges,
  against none for R12. Detailed routing cleared it with no violation.
- R23's whole run found one 800 um window over the logic with 24.75% of
  Metal5 against the kit's 25% (M5Fil.h). A second Metal5 fill pass
  (flow/metal5_fill.py) now raises it to 27.75%. R23's release run and a
  second whole run, with the kit's extra rules, passed on that GDS, and the
  project's checks of R23 ran again on it.
- R25's recorded whole run and its release run were made in a working
  build folder (record r25_release_1_6); the `make signoff` of 2a403ed on a
  clean clone (115 minutes) then repeated both layouts, their project
  checks and whole runs, with the results above. The release runs are not
  part of `make signoff`, and R23's release run was not repeated.
- Release 1.5 was not signed off by one `make signoff` on a clean clone,
  which would take about three hours here. Its layouts were built with
  `make flow-final` and `make grade133` at `PNR_THREADS=8` in one build
  folder, from the files of 41eddf8 (R23's fill from those of 251c618). The
  project's checks of both ran side by side
  (`make -k -j2 signoff-120-checks grade133-checks`), the two whole runs
  beside each other with their record options, the two release runs
  beside each other after the record was committed, and last a second
  whole run of R23 on its second Metal5 pass. The first whole runs
  were stopped when the 120 MHz layout was found to have grown its die, and
  before the mutants that had survived on the repaired lines were caught
  (record r23_release_1_5).
- CI does not run the grade's bench at 7.5 ns (`make grade133-function`,
  about 8 minutes), because with it a clean clone took 32.5 minutes. The
  whole sign-off of the grade runs it, with gate simulation, coverage and
  the mutants.
- The bound on a parked load's answer (3N + 265 cycles) rests on reasoning
  in the record of its repair. The bench checks it on one stream, with N
  measured on the AXI port: at 8.333 ns the longest wait was 104 cycles
  against 304 (N = 13), at 7.5 ns 105 against 298 (N = 11). The refused-store test takes each
  load two cycles after the refusal, and random traffic does not check it.
- The protocol models of `make model` do not model the turn order of parked
  loads or the refetch way, and were not run again for release 1.5.
- The project's simulator draws other random numbers than the sign-off's.
  In `make align-cases` the guard stops the run with no search at another
  command than the one that stopped release 1.3's run, and with mutant 96
  the stream test of parked loads fails in the project's simulator (a load
  waited 417 cycles against 301) while the sign-off's simulator, which
  judges the mutants, passes it; the turn-order test catches mutant 96 in
  both.
- The macros' lead in the grade is tuned on placement parasitics, which
  read it about 0.2 ns longer than the routed layout in runs R14 and R15,
  and 0.06 ns longer in R25 (mean 0.653 ns placed, 0.590 ns routed), so the
  aim of 0.70 ns rests on those runs rather than on a model of the
  branch's wires.
- Timing with the metal fill stands in signoff/pending as a `tool:` row,
  and no release is signed off on it. The fill is drawn into the GDS alone,
  and the sign-off extracts from the layout database. The project's
  `make fill-timing` times the GDS's fill as grounded metal and gives setup
  +0.710 ns with fill and +0.839 ns without, and hold +0.099 ns, on R23,
  and +0.420 ns, +0.441 ns and +0.093 ns on R25. It was last tried with the
  sign-off's version 1.6d on R22: the final DEF with its 828,496 fill
  shapes in its fill section gave a SPEF identical, but for its date, to
  the one without at every corner.
- The sign-off's mutant score is 26 of 30 over all modules. Three survivors
  change only macro or clock-gate pins, which the sign-off's testbench may
  not observe, and the project's pin checks catch all three. The fourth
  (`hit_way` without reset) is equivalent, with a proof that
  `make mutant-proof` runs outside CI (passed on the repaired RTL). Three
  mutants fell on the repaired lines (22, 96 and 109); the first draw left
  them alive, and the turn-order test and the refused store in every entry
  were added to catch them.
- The data channels carry about 265 nets against the plan's budget of 193
  (trial global route of T7, design review row 8).
- A stricter copy of the kit's antenna deck found nothing on R12's filled
  GDS (26 minutes in KLayout). It is run by hand, outside `make signoff`,
  and was not run on R23, R24 or R25.
- The release run's DRC leaves out the kit's extra rules, which a release
  of over 10,000 cells skips. The whole run before it runs them.
- No testbench run can fill the event queue, so its drop rule (design
  review row E4) and the hard-fault flag's independence of it rest on
  reasoning in the specification.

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
netlist, the macro-pin checks with their cases, and the register crossing's
reset check with its case (`make reg-cdc-reset reg-cdc-reset-cases`). It
also runs the 133 MHz grade's flow through placement with its floorplan
checks, the equivalence of its placed netlist with the RTL and its early
sign-off (`make grade133-place grade133-equivalence grade133-early`), and
runs `test=repeat_flag` at 7.5 ns in the project's simulator with and
without the alignment search (`make align-cases`).

`make signoff` rebuilds both layouts from the RTL to the filled GDS and the
hand-off views, runs the project's own checks on them, then every check of
the sign-off command, and last the clock-slew, clock-tree and hold-cell
checks on the sign-off's parasitics. The two layouts are built one after the other, their
project checks run side by side, and their sign-off runs take turns (the
grade first). It ends with one verdict line for each level and exits
non-zero unless both end SIGNOFF PASS and every project check passes. The
make targets and files of each layout:

| Layout | Build | Sign-off | Release run | Configuration | Hand-off views | Record option |
|---|---|---|---|---|---|---|
| 120 MHz part (R23) | `make flow-final` | `make signoff-120` | `make signoff-120-release` | signoff/vologda_l1d.toml | build/handoff/ (`make handoff`) | `SIGNOFF_RECORD=--record` |
| 133 MHz grade (R25) | `make grade133` | `make grade133-signoff` | `make grade133-release` | signoff/vologda_l1d_133.toml | build/grade133/handoff/ | `GRADE_SIGNOFF_RECORD=--record` |

`make grade133` builds the grade from the same RTL with its own constraints
(constraints/grade133/) and settings (flow/grade133/) in build/grade133/,
then runs its skew stage on the routed database (flow/grade133/skew.mk),
and `make grade133-stages` reports its worst paths by pipeline stage. The
record options write a run's figures to runs/signoff.csv. The layouts are
built with `PNR_THREADS=8`, and they are the same only at that thread count.

Release 1.2's metal-only change of R12 (eco/, with its patches of the RTL
and testbench and signoff/vologda_l1d_eco1.toml) is no longer built, since
rtl/ and tb/ now hold its patches. It stays in the tree outside the build
and CI, and `make eco1` runs it at commit 2596b47.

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
