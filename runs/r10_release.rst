Release 1.0: the whole sign-off of R11 from a clean checkout
===========================================================

``make signoff`` ran from a clean clone of commit 91b06f9, with the build
folder empty, eight threads in the layout flow and seven in the sign-off
(``make signoff PNR_THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_RECORD=--record``). It
synthesized the RTL, laid out R11 to the filled GDS, wrote and checked the
hand-off views, ran every project check and then the whole sign-off, which
wrote runs/signoff.csv. The layout equals the one built in the working
folder: every database from placement to detailed routing had the same
checksum at four and at eight threads.

Project checks
--------------

Each passed on the final layout and netlist, and each failed as it must on
its cases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on R11
     - Cases
   * - Layout (``make layout-check``): utilization, decap, spares, TM2.bR,
       taps, pin sides and order
     - 0 of 6 rules failed
     - 7 of 7 fail as expected
   * - Clock slew at every clock pin, every mode and corner
     - worst 0.161 ns (slow), 0.107 ns (typical), 0.086 ns (fast), 10,655
       pins; the constraints set no clock-path limit, so it is measured only
     - 1 of 1
   * - Timing with the GDS's fill (``make fill-timing``)
     - setup +0.804 ns, hold +0.121 ns
     - 1 of 1 (-32.892 ns with 1 fF/um)
   * - Scan shift through the eight chains of the final netlist
     - 0 bits wrong in every chain
     - 2 of 2
   * - Four-state check of the control outputs after reset
     - RTL, synthesized and final netlists: none unknown
     - 2 of 2
   * - Memory BIST test on the final and the synthesized netlist
     - pass
     - 3 of 3
   * - Macro and clock-gate pins during the mbist, workload and cases runs
     - RTL, synthesized and final netlists: pass, 12 macros and 33 clock
       gates checked
     - 3 of 3
   * - Hand-off views
     - 10 views, 0 faults
     - 5 of 5

Memory BIST on the final netlist
--------------------------------

``make bist`` runs the testbench's mbist test on the final netlist with the
kit's cell and SRAM models, zero-delay (the cells' specify blocks are left
out) and from an all-X start. The test starts the BIST from reset, waits for
``mbist_done``, checks ``mbist_fail`` and the fail map, repeats with an
injection map, and ends with traffic through the memories::

    bist: .../6_final.v, 5.2 s, summary: 4 loads, 1 stores, 4 responses (0 with error), 2 hits checked, 2 fills, 1 writes, 18 register transfers, 36952 cycles
    BIST PASS

The whole test takes 36,952 ``clk`` cycles, and its four-state run alone
reaches ``mbist_done`` within 5,231 cycles of the start of simulation. With
one fault planted in a copy of the final netlist for each macro type, the
test fails every time:

.. list-table::
   :header-rows: 1

   * - Macro type, fault
     - Outcome
   * - 512x64 (u_data2), BIST data input tied
     - fails: ``cycle 5143: first run: mbist_fail is 1`` (8 errors)
   * - 512x16 (u_parity1), BIST address bit tied
     - fails: ``cycle 5143: first run: mbist_fail is 1`` (9 errors)
   * - 64x64 (u_tag3), BIST write enable off
     - fails: ``cycle 534: unknown value on a control output`` (18,721 errors)

Whole sign-off
--------------

The sign-off command's verdict on R11, from the end of its log::

    PASS  slack        60 of 60 items passed, 1890 s
    PASS  lvs          12 of 12 items passed, 2027 s
    PASS  ir           2 of 2 items passed, 3108 s
    PASS  drc          3 of 3 items passed, 5362 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... cell_area_um2=7.7285e+05 wire_length_um=3.4535e+06 power_mw=89.444 period_ns=8.333 setup_slack_ns=0.62929 hold_slack_ns=0.11633 ...
    SIGNOFF PASS vologda_l1d: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Frozen, rebuilt, levels and faults have nothing to judge in this project (no
ECO, no committed view, no hardened partition, no listed fault), and record
wrote the figures instead of comparing them. The main figures against the
whole run of R9:

.. list-table::
   :header-rows: 1

   * - Figure
     - R9
     - R11
   * - Worst setup slack (ns)
     - +0.525
     - +0.629
   * - Worst hold slack (ns)
     - +0.105
     - +0.116
   * - Static drop, VDD / VSS
     - 0.63% / 0.62%
     - 0.89% / 0.81%
   * - DRC findings
     - 1 (TM2.c)
     - 0
   * - Global-route overflow (tracks)
     - 3
     - 0
   * - Cell area (um2)
     - 770,879
     - 772,855
   * - Final utilization
     - 56.70%
     - 56.77%
   * - Wire length (um)
     - 3,495,407
     - 3,453,509
   * - Power (mW)
     - 89.15
     - 89.44

The stricter copy of the kit's antenna deck, run by hand on the filled GDS of
R11 (29 minutes in KLayout), reported no violation. Timing with the fill is
covered by the project's check only, as the specification and the pending
row say.

Release run
-----------

``signoff run signoff/vologda_l1d.toml --release -j 14`` ran on the same
build once the whole run had written runs/signoff.csv, since a release run
compares its figures with that record (a release run may not write it
itself). It took 42 minutes::

    PASS  drc          3 of 3 items passed, 2022 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vologda_l1d: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every recorded figure came out equal to the whole run's. The release's DRC
leaves out the kit's extra rules for a design of this size, so they were
judged only in the whole run before it, which ran them and passed. The
report of the release run gives ``"release": true`` and no check left
unrun.
