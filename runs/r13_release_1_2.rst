R13: release 1.2, a metal-only change on R12's spare cells
==========================================================

R13 is release 1.1's layout, R12, with STATUS[3] repeat_seen and CONTROL[3]
clear_repeat added on its spare cells by a change of Metal1 to Metal4 and
Via1 to Via3 alone. The RTL and testbench of release 1.1 stay as they are.
The change to them is eco/rtl.patch and eco/tb.patch, which ``make eco1``
applies to a copy, and the layout change is the script in eco/ that runs on
R12's final database as make rebuilds it. Every figure below is from the
sign-off's own extraction unless a row says otherwise.

Mapping
-------

The flag is set by the load pipeline where its events leave L3, ahead of the
event queue: ``tag_log & tag_log_kind[2] | data_log & data_log_kind[2]``,
which is exactly a load that ends with ``core_rsp_error`` for a repeated
parity error. These four terms are the next states of
``u_load_pipe.tag_event_valid``, ``tag_event_entry[11]``,
``data_event_valid`` and ``data_event_entry[11]``, so the change takes them
from those registers' D pins. A first mapping took an equivalent net of
``data_event_valid`` from a random simulation. It differed where a load hits,
which random states never reach, and the sign-off's equivalence check failed
on ``u_recovery.repeat_seen``. The mapping now takes the D pins themselves,
and finds the two decodes (``cmd_addr`` of CONTROL with a write, and of
STATUS) only on nets whose cone reads the command registers alone, checked
on all 256 of their values.

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 38

   * - Role
     - Spare cell
     - Place (um)
     - Connections
   * - flag
     - ``spare_8_4_1`` (sg13g2_dfrbpq_1)
     - 797.0 1203.9
     - output net ``u_recovery.repeat_seen``, reset ``net22701`` (the
       response register's branch of ``rst_n_sync``)
   * - scan mux
     - ``spare_8_4_2`` (mux2)
     - 797.3 1196.4
     - select ``net13321`` (``scan_en``), scan input
       ``u_fill_buffers.line[2][9]``
   * - set term
     - ``spare_8_4_5``, ``_6``, ``_11`` (nand2)
     - 787.7 to 790.1, 1196.4 to 1200.2
     - D nets ``net17082``, ``net17163``, ``net17199``, ``net12460``
   * - next state
     - ``spare_8_4_3`` (a21oi), ``spare_8_4_9`` (inv)
     - 793.7 1196.4, 785.0 1200.2
     - flag and clear, then set
   * - flag to the read term
     - ``spare_8_4_4`` (buf_2)
     - 793.2 1192.6
     - 690 um west on one wire
   * - CONTROL[3] decode
     - ``spare_8_0_5`` (nand2), ``spare_8_0_4`` (buf_2)
     - 101.8 1196.4, 109.7 1203.9
     - ``_03606_`` (write_control), ``u_reg_cdc.cmd_wdata[3]``
   * - clear repeaters
     - ``spare_8_1_4``, ``spare_8_2_4``, ``spare_8_3_4`` (buf_2)
     - 273.4, 450.5, 626.2 on y 1192.6 to 1196.4
     - about 170 um a stage
   * - STATUS[3] read term
     - ``spare_8_0_3`` (a21oi), ``spare_8_0_9`` (inv)
     - 107.3 1203.9, 104.4 1200.2
     - ``_08993_`` (STATUS address), ``net16564`` (read_value[3]) into
       pin B2 of ``_34067_`` in front of ``u_recovery.cmd_rdata[3]``

The flag joins chain 4 in front of ``u_fill_buffers.line[2][10]``, which
then shifts 919 flops.

The flag is set at the edge that ends the load's L3 cycle, so a CONTROL[3]
write carried out in that cycle leaves it set, and one carried out in the
response cycle clears it. ``test=repeat_flag`` checks this at offsets of -3
to +3 cycles from the response cycle.

Routing
-------

The changed nets are routed in a session of their own that reads R12's
patched DEF. Every other net becomes special wiring with its own shapes, so
the router moves no wire but theirs. A net that only gains a pin keeps its
wiring, Metal5 included, and one of its Metal2 to Metal4 wires becomes a
block pin of the session, from which a branch is routed to the new pin. The
router uses Metal2 to Metal4. Only the new wiring is spliced into the patched
DEF, and the flow's final stage then writes the netlist, the parasitics and
the GDS. Metal fill is drawn again on Metal1 to Metal4, and the fill of the
substrate, Metal5, TopMetal1 and TopMetal2 is copied from R12's GDS.

Three outputs of the spare cells lay under a neighbour's Metal2, and the
router found no access point. Those neighbours (``net11107``, ``net17268``,
``net22699``) and one tie net were routed again with the changed nets. A
first route drove the clear over 690 um on one wire into the next-state
gate, which broke the antenna rule on Metal3 (ratio 388.8 against 200).
Diodes would be new cells, so the clear now passes through the buffers of the
three groups between the two, and the route bridges antennas without them.

Sign-off
--------

``make signoff-r13 PNR_THREADS=8 SIGNOFF_JOBS=6 ECO_SIGNOFF_RECORD=--record``
ran from a clean clone of commit 0d3bd24 with an empty build folder, and
took 97 minutes (``make signoff`` runs it beside ``make signoff-r12``). It
rebuilt R12, whose final DEF equals release 1.1's, built R13, ran the
project's checks on R13 and the whole sign-off of ``vologda_l1d_eco1``::

    PASS  frozen       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        9 of 9 items passed
    SIGNOFF PASS vologda_l1d_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Record had nothing to judge, because the run wrote R13's first row of
runs/signoff.csv. The release run on the same build, ``signoff run
signoff/vologda_l1d_eco1.toml --release -j 12``, took 28 minutes and ended
``SIGNOFF PASS vologda_l1d_eco1: 31 passed; not applicable: rebuilt, levels,
faults``, with its record equal to the whole run's (19 of 19). ``make signoff-r12`` from a clean clone of
commit f920b6d, whose R12 inputs are those of 0d3bd24, ended ``SIGNOFF PASS
vologda_l1d: 30 passed`` with its record equal to release 1.1's (19 of 19).

The frozen check compares R13 with R12's final DEF as make rebuilds it,
keeping base layers, clock tree, pins, pin order and outline, with Metal5,
Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2 frozen. Its figures: cells
added 0, removed 0, moved 0, resized 0, and 39 nets routed again against the
bound of 50 (15 new nets, 20 nets that gained or lost a pin, 4 neighbours).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (sign-off unless named)
     - R12
     - R13
     - Change
   * - Setup slack, func, slow / typical / fast (ns)
     - +0.911 / +1.975 / +2.487
     - +0.911 / +1.975 / +2.487
     - under 0.001
   * - Setup slack, shift, slow / typical / fast (ns)
     - +4.779 / +6.132 / +6.869
     - +4.778 / +6.132 / +6.869
     - under 0.001
   * - Setup slack, mbist, slow / typical / fast (ns)
     - +0.911 / +1.975 / +2.487
     - +0.911 / +1.975 / +2.487
     - under 0.001
   * - Hold slack, every mode, slow / typical / fast (ns)
     - +0.287 / +0.157 / +0.080
     - +0.287 / +0.157 / +0.080
     - none
   * - Nets routed again (frozen check)
     - 
     - 39
     - bound 50
   * - Wire length, all / Metal2 / Metal3 / Metal4 / Metal5 (um)
     - 3,429,947 / 679,034 / 1,047,994 / 850,822 / 852,097
     - 3,432,796 / 679,090 / 1,050,044 / 851,565 / 852,097
     - +2,850, Metal5 none
   * - Vias
     - 368,564
     - 368,640
     - +76
   * - DRC of the filled GDS, router violations
     - pass, 0
     - pass, 0
     - 
   * - Static IR drop, VDD / VSS (whole run)
     - 0.81% / 0.79%
     - 0.81% / 0.79%
     - none
   * - Power on the workload, typical corner (mW)
     - 89.957
     - 89.960
     - +0.004
   * - Spare share and farthest core point (own check)
     - 2.49%, 146.5 um
     - 2.47%, 146.5 um (15 cells in use counted out)
     - -0.02 points
   * - Clock insertion, slow / typical / fast (ns, own check)
     - 1.787 / 1.154 / 0.804
     - 1.787 / 1.154 / 0.804
     - none
   * - Clock skew, slow / typical / fast (ns, own check)
     - 0.196 / 0.124 / 0.093
     - 0.196 / 0.124 / 0.093
     - none
   * - Macro clock offset, slow / typical / fast (ns, own check)
     - 0.065 / 0.048 / 0.034
     - 0.065 / 0.048 / 0.034
     - none
   * - Clock-pin slew, slow (ns, own check)
     - 0.150
     - 0.150
     - none
   * - Timing with fill, setup / hold (ns, own check)
     - +0.927 / +0.083
     - +0.927 / +0.083
     - none
   * - Line and branch coverage
     - 99.1%, 98.4%
     - 99.1%, 98.6%
     - 
   * - Mutants caught, all / control
     - 26 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
     - 

The project's checks on R13 all passed: the layout check (5 rules), clock
slew in every mode and corner with its case, timing with fill, the scan
shift through all eight chains (chain 4 with 919 flops) with its cases, the
four-state check of the patched RTL and of R13's synthesized and final
netlists, BIST on R13's final netlist and the synthesized one, the pin checks
on the patched RTL and both netlists, the clock tree and hold cost on the
sign-off's parasitics with their cases, and the hand-off views of R13 (10
views, 0 faults, 5 cases).

What was not run, or failed
---------------------------

* The testbench cannot reach the event queue's drop (review row E4), for the
  reason given in the specification, so the flag's independence of the queue
  rests on the equivalence of R13 with the RTL and not on a run.
* The sign-off drew 50 mutants of the patched RTL and none fell on the new
  lines. 21 mutants of the new lines were made by hand and run once against
  ``test=repeat_flag`` outside make: 20 were caught, and the survivor,
  ``rsp_repeat_error`` without ``is_load``, is equivalent because a repeated
  event needs a load in L3. This run is not part of ``make signoff``.
* The mapping finds the two address decodes by function. A decode found in
  a random simulation alone was wrong once (see Mapping), so the decodes are
  now checked on every value of the registers they read, and the set term is
  taken from registers' D pins only.
* The release run's DRC leaves out the kit's extra rules, which a release of
  over 10,000 cells skips. The whole run ran them and passed.
* Timing with the metal fill stays pending as a limit of the sign-off, as in
  release 1.1, and the own check covers it (above).
* ID and CONFIG are the same in both releases, so software cannot tell
  release 1.1, whose STATUS[3] reads 0, from release 1.2.
