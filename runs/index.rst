Runs
====

One row for each layout run that decided something. Slack is setup slack at
the slow corner (1.08 V, 125 C) with 5% OCV and 0.25 ns uncertainty. Before
the clock tree, clocks are ideal and hold is not judged. Area is the
standard-cell area of the placed design, scan flops and repair buffers
included. Overflow is the global route's, in tracks, and DRC is the
router's count after detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - flow bring-up netlist, 24,165 cells
     - trial global route
     - -0.662
     - 
     - not judged
     - 474
     - 
     - 557,552
     - r02_placement_bringup
   * - S2
     - same, read registers fixed at the pins
     - placed
     - memory reads +0.993
     - 
     - not judged
     - 
     - 
     - 554,150
     - r02_placement_bringup
   * - T1
     - uncommitted RTL before e4b6418 (00:31 UTC), 36,989 cells
     - placed, no setup repair
     - -10.465
     - -12,017.8
     - not judged
     - 
     - 
     - 744,229
     - r02_placement_bringup
   * - T2
     - same
     - placed, setup repair
     - +0.629
     - 0
     - not judged
     - 1,924
     - 
     - 743,724
     - r02_placement_bringup
   * - T3
     - same, ties fixed at the pins
     - trial global route
     - +0.714
     - 0
     - not judged
     - 942
     - 
     - 744,717
     - r02_placement_bringup
   * - T4
     - same, channel density 20%
     - trial global route
     - +0.991
     - 0
     - not judged
     - 44
     - 
     - 739,183
     - r02_placement_bringup
   * - T5
     - uncommitted RTL before e4b6418 (00:47 UTC), 31,036 cells
     - trial global route
     - +0.991
     - 0
     - not judged
     - 30
     - 
     - 699,429
     - r03_channel_fences
   * - T6
     - same, channel fences
     - trial global route
     - +0.839
     - 0
     - not judged
     - 18
     - 
     - 700,643
     - r03_channel_fences
   * - T7
     - committed RTL (e4b6418), 31,748 cells
     - trial global route
     - +0.633
     - 0
     - not judged
     - 157
     - 
     - 704,611
     - r03_channel_fences
   * - T8
     - commit 978b587, 31,692 cells
     - placed
     - +0.991
     - 0
     - not judged
     - 
     - 
     - 708,951
     - r05_refetch_charge
   * - R1
     - RTL of 1d4d46b, macro gap 30 um
     - filled GDS
     - +0.492
     - 0
     - +0.057
     - 16
     - 0
     - 764,635
     - r06_first_full_pass
   * - R2
     - same
     - filled GDS
     - +0.598
     - 0
     - +0.044
     - 39
     - 0
     - 763,144
     - r06_first_full_pass
   * - R5
     - same, macro gap 35 um
     - filled GDS
     - +0.422
     - 0
     - -0.028
     - 24
     - 0
     - 763,133
     - r06_first_full_pass
   * - R6
     - same, hold margin at memory clocks
     - filled GDS
     - +0.562
     - 0
     - +0.086
     - 24
     - 0
     - 766,669
     - r06_first_full_pass
   * - R7
     - same, router adjustments
     - filled GDS
     - +0.485
     - 0
     - +0.071
     - 1
     - 0
     - 766,869
     - r06_first_full_pass
   * - R8
     - same, chains end on reset flops
     - filled GDS, whole sign-off
     - +0.081
     - 0
     - +0.066
     - 3
     - 0
     - 766,058
     - r07_rtl_freeze
   * - R9
     - same, repair after routing
     - filled GDS, whole sign-off
     - +0.525
     - 0
     - +0.105
     - 3
     - 0
     - 770,879
     - r07_rtl_freeze
   * - R8a
     - same, router Metal2 0.25, Metal3 0.35
     - filled GDS
     - not judged
     - 
     - not judged
     - 2
     - 0
     - 
     - r07_rtl_freeze
   * - R8b
     - same, router Metal2 0.2, Metal3 0.3
     - filled GDS
     - not judged
     - 
     - not judged
     - 2
     - 0
     - 
     - r07_rtl_freeze
   * - R8c
     - R8, 150 rounds in the full route
     - filled GDS
     - not judged
     - 
     - not judged
     - 3
     - 0
     - 
     - r07_rtl_freeze
   * - R10a
     - R9, soft blockages at channel ends and parity corners
     - global route
     - +0.826 at global route
     - 
     - not judged
     - 3
     - 
     - 
     - r09_closure
   * - R10b
     - R10a, via stacks of two columns under TopMetal1
     - global route
     - +0.752 at global route
     - 
     - not judged
     - 0
     - 
     - 
     - r09_closure
   * - R10
     - R9, via stacks of two columns, TopMetal2 fill and the chip's lines
     - filled GDS, sign-off of timing, drop and DRC
     - +0.629
     - 0
     - +0.116
     - 0
     - 0
     - 
     - r09_closure
   * - R11
     - R10's database, Metal4 fill 0.6 um from wires
     - filled GDS, whole sign-off and release run
     - +0.629
     - 0
     - +0.116
     - 0
     - 0
     - 772,855
     - r09_closure, r10_release
   * - R12a
     - RTL of 1d4d46b, slew limits in the constraints, wires cut at 800 um,
       the clock trunk and hold cells under a setup aim
     - filled GDS, sign-off of timing and limits
     - +0.880
     - 0
     - +0.112
     - 1
     - 0
     - 
     - r11_release_1_1
   * - R12b
     - R12a, slew margin of 30% from global route on
     - filled GDS, sign-off of timing and limits
     - +0.899
     - 0
     - +0.082
     - 1
     - 0
     - 
     - r11_release_1_1
   * - R12c
     - R12b without the repair after routing, Metal3 at 0.35
     - filled GDS, sign-off of timing and limits
     - +0.897
     - 0
     - +0.080
     - 1
     - 0
     - 
     - r11_release_1_1
   * - R12d
     - R12c, no non-default rule on the tree builder's nets
     - filled GDS
     - not judged
     - 
     - not judged
     - 1
     - 0
     - 
     - r11_release_1_1
   * - R12
     - R12c with the repair after routing at a 0.5 ns slew limit, Metal3
       at 0.3
     - filled GDS, whole sign-off and release run
     - +0.911
     - 0
     - +0.080
     - 0
     - 0
     - 810,957
     - r11_release_1_1
   * - R13
     - R12 with release 1.2's metal-only change on 15 spare cells (patched
       RTL of eco/)
     - filled GDS, whole sign-off and release run
     - +0.911
     - 0
     - +0.080
     - 0
     - 0
     - 810,957
     - r13_release_1_2
   * - R14
     - 133 MHz grade: patched RTL synthesized at 7.5 ns, 31,635 cells,
       release 1.1's core, macros on a branch of their own with a lead aim
       of 0.50 ns
     - placed (stage report), then filled GDS; sign-off run stopped
     - +0.158 placed, ideal clocks
     - 0
     - not judged
     - 1
     - not read
     - not read
     - r14_grade_lead
   * - R15
     - R14 with the clock gates above their taps and a lead aim of 0.70 ns
     - filled GDS, sign-off timing and clock checks
     - +0.346
     - 0
     - +0.063
     - 1
     - not read
     - not read
     - r14_grade_lead
   * - R16
     - R15 with spare flops that come first at the slow corner delayed
     - filled GDS, whole sign-off run stopped before DRC
     - +0.321
     - 0
     - +0.068
     - not read
     - not read
     - not read
     - r16_grade_skew
   * - R17
     - R16 with spares judged at the slow and the fast corner
     - filled GDS, sign-off timing
     - +0.372
     - 0
     - +0.067
     - 1
     - not read
     - not read
     - r16_grade_skew
   * - R18
     - R17 with the final global route at 0.25 on Metal3
     - filled GDS, sign-off timing and clock checks; then whole run from a
       clean clone
     - +0.433
     - 0
     - +0.075
     - 0
     - 0
     - 803,084
     - r16_grade_skew, r18_release_1_3
   * - R19
     - R18 with lone registers moved to a sibling leaf
     - filled GDS, sign-off timing and clock checks
     - +0.391
     - 0
     - +0.078
     - not read
     - not read
     - not read
     - r16_grade_skew
   * - R20
     - R18 with every lone register delayed
     - filled GDS, sign-off timing and clock checks
     - +0.360
     - 0
     - +0.076
     - not read
     - not read
     - not read
     - r16_grade_skew
   * - R21
     - R18 with lone registers delayed when they come first
     - filled GDS, sign-off timing and clock checks
     - +0.488
     - 0
     - +0.038
     - not read
     - not read
     - not read
     - r16_grade_skew
   * - R22
     - R18 after the skew stage, one leaf driver an sg13g2_dlygate4sd1_1
     - filled GDS, whole sign-off run from a clean clone
     - +0.379
     - 0
     - +0.075
     - 0 (R18's)
     - 0
     - 803,084
     - r22_release_1_4
   * - R23a
     - repaired RTL, 32,614 cells, 120 MHz flow with the die sized from the netlist
     - filled GDS; die 2269.44 by 1440.18 um, outside the goal, whole run stopped
     - 
     - 
     - 
     - 17
     - 0
     - 
     - r23_release_1_5
   * - R23
     - same, in release 1.1's core of 2224.32 by 1391.04 um
     - filled GDS with a second Metal5 pass, whole and release sign-off runs
     - +0.559
     - 0
     - +0.091
     - 2
     - 0
     - 823,680
     - r23_release_1_5
   * - R24
     - repaired RTL at 7.5 ns, 32,699 cells, the grade's flow and skew stage
     - filled GDS, whole and release sign-off runs
     - +0.506
     - 0
     - +0.046
     - 0
     - 0
     - 812,370
     - r23_release_1_5
   * - R25
     - same, the macro branch with halfway repeaters and an upper driver for the parity pair
     - filled GDS, whole and release sign-off runs
     - +0.399
     - 0
     - +0.094
     - 0
     - 0
     - 805,450
     - r25_release_1_6

runs/signoff.csv holds the main figures of the latest whole sign-off run of
each level: R23 (``vologda_l1d``), R25 (``vologda_l1d_133``) and R13
(``vologda_l1d_eco1``, release 1.2). The grade's rows before R18 come from sign-off runs
with ``--only`` on timing and clocks, and their slack is at 7.5 ns. It is written by ``signoff
run`` with ``--record`` and must not be edited. Each later whole run compares its figures with it.

Synthesis trials, the cell count and the choice of SB_DEPTH are recorded in
r01_trial_synthesis.
