r13: make signoff from a clean checkout of the release 1.2 candidate
===================================================================

Run r13 is ``make signoff RECORD=1`` in a fresh clone of commit 5ed1251 at
``/var/cache/r13-checkout/rudp``, with ``build/`` linked to an empty cache
folder, at 8 threads. It is the first run of the start image and the
registered AXI addresses (review rows X11 and X12), the timed ``scan_en``
(X13), the ECO's placement gap and bounded route (X14) and the sorted
synthesis. It ran from 06:06 to 09:58 (3 hours 51 minutes, ``real 230m51s``) and
ended in SIGNOFF FAIL on setup, hold and clock pin slew, so release 1.2 was
not tagged on it.

Synthesis repeats
-----------------

``splitnets`` adds its one-bit wires in the order of their memory
addresses, and ``opt_clean``, ``hilomap`` and ``insbuf`` name their buffers
in that order. Four syntheses of release 1.1's RTL without the fix, two
checkouts at two paths and each twice, gave four different netlists, all
structurally equal (92,905 cells, the 62 ``insbuf`` buffers named and
ordered differently). The design written after ``abc`` was identical in all
four; after ``splitnets`` it held the same lines in another order. With
``sort`` after ``splitnets``, four syntheses at four checkout paths gave
byte-identical netlists.

In r13, the clean checkout and the working checkout (``/work/main``)
synthesized the same commit to byte-identical netlists (sha256
``aea953e6...``, 92,868 cells, 10,809.6 um2). The working checkout then ran
floorplan, grid, placement and the clock tree again at 8 threads, under
load and at a lower priority:

.. list-table::
   :header-rows: 1

   * - Database
     - Clean checkout against working checkout
   * - ``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``
     - identical
   * - ``4_place.odb``, ``4_place.v``, placement reports
     - identical
   * - ``5_cts.odb``
     - six ``axi_aclk_balance`` buffers in other orientations (N against
       FN, FS against FN); every placement the same, every tree report
       (timing, clocks, insertion, skew, hold, chains) identical

The balance buffers are stacked on one spot, so ``optimize_mirroring``
finds a tie for each and breaks it in an order that changes from run to
run. Global route and the later stages were not compared.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r13
   * - synthesized cells, area (um2)
     - 92,889, 10,850
     - 92,868, 10,810
   * - placement WNS / TNS (ps, ideal clocks)
     - -61.2 / -13,988
     - -66.6 / -5,538 (``dec_ready`` to the address generators)
   * - worst AXI path at placement (ps)
     - -59.3 (``s_axi_araddr[6]`` to ``s_axi_rdata[14]``)
     - +155.9 (``s_axi_awvalid`` to a word clock gate)
   * - hold buffers inserted at the tree (RSZ-0032)
     - 8,070
     - 9,133
   * - global route WNS / TNS after repair (ps), hold (ps)
     - -14.7 / -232, -10.3
     - -25.5 / -1,245 (``dec_ready``), -3.8
   * - global route overflow
     - 0
     - 0 (M3 21.4%, M2 19.3%, all layers 11.4%)
   * - detailed route
     - 74 minutes, 0 violations
     - 72 minutes, 0 violations at the sixth iteration
   * - extracted, before the ECO: setup / hold (ps), slew misses
     - -60.1 / -18.9, 0
     - -29.1 / -17.9, 30
   * - ``clk`` at SS, final, min / mean / max (ps)
     - 549.9 / 585.5 / 624.9
     - 516.3 / 558.1 / 583.9

No configuration path and no AXI address path was among the worst paths
at any stage. Before the ECO the worst setup paths ran from the window's
select register ``u_window.place_select[31]`` (one BUFx24 driving 80 loads)
into ``u_window.window``, with the capture clock 90 ps earlier than the
launch (523 against 613 ps), and the worst hold paths from the writers'
``in_tone`` to their lane registers at FF. The tree inserted 1,063 more
hold buffers than r11's, which goes with the hold of ``scan_en`` that the
flow now repairs (review row X13).

ECO
---

::

    eco: worst setup -29.1 ps, worst hold -17.9 ps, 30 slew misses
    eco: 51 threshold swaps, worst setup 0.0 ps, worst hold -17.9 ps
    eco: 4 of 4 slew drivers stronger, 0 slew misses, worst hold -17.9 ps
    eco: hold swaps round 0, 161 cells slower, worst hold -7.4 ps
    [INFO RSZ-0032] Inserted 55 hold buffers.
    eco: 62 new or resized cells, 0 removed
    eco: 121 nets to route again
    [INFO DRT-0199]   Number of violations = 2264.   (then 515, 464, 2, 0)
    route: 0 violations left in build/flow/reports/eco_drc.rpt

The placement gap and the bounded route worked: no pin lost its access,
the router finished the 121 nets at its fifth iteration, and the ECO took
56 minutes. The database holds 62 new hold buffers (the repair printed 55)
and 216 threshold swaps, and no cell moved or changed size.

The timing did not hold, however. The final stage read setup -21.1 ps and
hold -2.45 ps, and sign-off the same::

    fail setup/func/SS: -0.021095 ns, u_window.place_select[31]$_DFF_P_/QN to u_window.window[592]$_DFF_P_/D; 57 of 28692 endpoints miss, by 0.5415 ns in all
    fail hold/func/FF: -0.002452 ns, u_writer_g0.in_tone[3]$_DFF_P_/QN to u_writer_g0.gen_lane[1].lane_value[3]$_SDFF_PN0_/D; 4 of 28692 endpoints miss
    fail hold/shift/FF: -0.002452 ns, the same path; 3 of 41082 endpoints miss

The same path before and after the ECO, on the ECO's extraction of the
routed design and on the final one:

.. list-table::
   :header-rows: 1

   * - ``window[592]`` path
     - before the ECO
     - final
   * - ``place13431/Y`` (BUFx24, 80 loads), slew / arrival (ps)
     - 43.2 / 721.5
     - 35.7 / 721.6
   * - ``_100305_/Y`` (NAND2x1, first load), delay (ps)
     - 90.7
     - 110.4
   * - data arrival (ps)
     - 1,318.7
     - 1,340.1
   * - slack (ps)
     - +0.3
     - -21.1

The select net ``net13430`` was not among the nets that the ECO dropped,
yet its extracted resistance rose from 5,331.6 to 5,441.7 ohm (939 to 970
nodes) at nearly the same capacitance: the router moved parts of it beside
the new hold buffers. The ECO's swaps had taken setup to exactly 0.0 ps,
and its hold buffers had a 2 ps margin, so any change of untouched wires
shows at sign-off.

Fix
---

The ECO stage now has two rounds. The first is the ECO as before and
writes ``6_eco_1.odb``. That database is extracted in a session of its own,
and a second round reads it on those wires and may only swap thresholds,
which keep every wire. If the second round leaves a miss, the stage stops
without writing ``6_eco.odb``. A cell that the repair only swapped is also
kept in place with its wires (no cell of r13 was resized otherwise).

The rounds were tried on r13's own first-round database (its
``6_eco.odb`` taken as ``6_eco_1.odb``), in the working checkout, at 8
threads::

    eco: round 2, worst setup -21.1 ps, worst hold -2.5 ps, 0 slew misses
    eco: 60 threshold swaps, worst setup 0.6 ps, worst hold -2.5 ps
    eco: hold swaps round 0, 2 cells slower, worst hold -2.5 ps
    [INFO RSZ-0032] Inserted 159 hold buffers.
    eco: 312 nets to route again
    [INFO DRT-0199]   Number of violations = 1136.   (then 281, ..., 0)
    eco: round 3, worst setup 1.9 ps, worst hold -3.1 ps, 0 slew misses
    Error: eco.tcl, 229 eco: round 3 leaves setup 1.9 ps, hold -3.1 ps and 0 slew misses after its swaps

Threshold swaps on fresh wires closed the window's setup, and it held
(+1.9 ps) through the second route. Hold did not close. The worst hold
path is the same in every round, a writer's port register into its lane
register through one NOR2, with the capture clock 83 ps after the launch
at FF (311.9 against 394.5 ps, the lane register behind its lane clock
gate)::

    u_writer_g0.in_tone[3]$_DFF_P_/QN  ->  _139678_ (NOR2x1_ASAP7_75t_R)  ->  u_writer_g0.gen_lane[1].lane_value[3]$_SDFF_PN0_/D

The hold repair reported every endpoint at its margin in both rounds (+2
and +5 ps), yet no buffer stands on this path in the routed database, and
its slack read -2.45 ps after round 1 and -3.1 ps after round 2. Why the
repair counts the path as met was not found. The stage stops there, as it
should, without writing ``6_eco.odb``; the final stage and sign-off were
not run on the trial.

Sign-off
--------

Nine of the ten project checks passed (scan flush and its fault, layout
check, four-state check, hand-off views with read-back and faults,
per-page latency on RTL and netlist and its fault, latency table: 5 cycles
on all sixteen pages). The ``signoff`` run took 20 minutes::

    FAIL  slack        33 of 36 items passed, 335 s
    FAIL  clocks       14 of 16 items passed, 1150 s
            fail slew/func/TT: 63.369 ps (at most 60), u_regs.irq$_SDFF_PP0_/CLK; 5 of 12302 pins over
            fail slew/shift/TT: 63.369 ps (at most 60), u_regs.irq$_SDFF_PP0_/CLK; 5 of 12302 pins over
    SIGNOFF FAIL rudp (not signed off): 25 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r13
   * - setup, func, SS / TT / FF (ps)
     - +0.08 / +117 / +169
     - -21.1 / +121.3 / +171.6
   * - hold, func, SS / TT / FF (ps)
     - +2.6 / +5.8 / +1.1
     - +3.4 / +2.5 / -2.5
   * - setup, shift, SS (ns)
     - +6.12
     - +2.13 (``scan_en`` and the capture paths now timed)
   * - hold, shift, SS / TT / FF (ps)
     - +9.4 / +6.1 / +1.2
     - +8.7 / +4.8 / -2.5 (the same writer path as in func)
   * - clock pin slew at TT (ps)
     - 58.97
     - 63.37
   * - port registers from the mean (ps)
     - 30.7
     - 41.8 (at most 41.7 at SS for ``clk``; the check passed)
   * - placed cells, cell area (um2)
     - 105,535, not noted
     - 104,502, 12,892
   * - wire (um), router violations, DRC
     - 845,017, 0, clean
     - 820,480, 0, clean on the 245 windows drawn
   * - static IR drop, power at TT
     - VSS 2.08%, 218.1 mW
     - 1.98%, 216.3 mW (estimates)

The shift mode now times ``scan_en``: no path from it is among the misses
in either mode. The only shift-mode miss is the writer path of the
functional hold miss, timed at the same FF corner.

The interrupt register ``u_regs.irq`` sits at the west edge beside its
pin, 67 um from the leaf buffer ``clkbuf_leaf_2_axi_aclk_regs`` at
(70.1, 26.2) um, whose other 24 sinks (``u_seq.image_first_desc``,
``u_regs.irq_enable``, ``u_regs.clear_request``) lie within 20 um of it.
The tree's clustering took the register into that leaf, and the flow's
trunk check, which looks at a leaf's centre, passed it.

``runs/signoff.csv`` stays the record of r11; r13's record was written in
its checkout only. ``runs/r13_route.png`` is r13's final database.
