r14: make signoff from a clean checkout of the second release 1.2 candidate
===========================================================================

Run r14 is ``make signoff RECORD=1`` in a fresh clone of commit 80ea328 at
``/var/cache/r14-checkout/rudp``, with ``build/`` linked to an empty cache
folder, at 8 threads. It is the first clean-checkout run of the ECO in
rounds (review row X15), the buffer beside far registers in the tree (X16),
the ECO's delays on hold paths that its repair leaves (X17) and the held
balance buffers (X18). It ran from 12:11 to 16:19
(4 hours 8 minutes) and ended in SIGNOFF PASS for ``rudp`` with all ten
project checks passing. ``runs/signoff.csv`` is its record, and release
1.2 is built on it.

Changes since r13
-----------------

.. list-table::
   :header-rows: 1

   * - Review row
     - Change
     - Tried before r14
   * - X15
     - ECO in up to three rounds, each on a fresh extraction of the last
       round's database; a round that meets timing by threshold swaps
       writes ``6_eco.odb``; hold margin 5 ps
     - rounds 2 and 3 on r13's first-round database (``runs/r13_clean_checkout.rst``)
   * - X16
     - a clock buffer beside every register or clock gate more than 55 um
       from its clock driver
     - tree stage on r13's placement
   * - X17
     - hold misses under the margin are read on the extracted wires before
       any change; after the repair, each with no new cell on its worst
       hold path gets RVT BUFx2 delays at the first data input pin whose
       setup paths have 40 ps to spare
     - on r13's second-round database, in the working checkout: with the
       repair, 2 delays (``lane_value[3]`` and ``[6]`` of
       ``u_writer_g0.gen_lane[1]``, which the repair had left while
       reporting +5.0 ps); without it, 12 delays for the 12 endpoints
       under the margin. A full round with routing was started on that
       database beside r14 at 4 threads and stopped in its second router
       iteration (20 minutes an iteration there) to leave r14 the memory.
   * - X18
     - the balance buffers locked around ``optimize_mirroring``
     - on r13's tree database: a locked buffer forced to R180 kept it
       while 35,138 cells were mirrored

Two drafts of X17 failed in trials before 80ea328 and were not run in a
clean checkout: the first searched setup paths while it still held the hold
paths, which the search frees (a crash in ``sta::Path::vertex``); the
second read a path's pins in the wrong direction and put all twelve delays
on one clock buffer's input, and passed ``-slack_max`` in seconds where
the command takes picoseconds. Clean checkouts started at 42ec9f0 and
2723eb7 were stopped for these, in placement and in the tree stage.

What repeated
-------------

r14 synthesized the netlist of r13 byte for byte (sha256 ``aea953e6...``,
92,868 cells), and floorplan and grid databases were identical. The
placement was not quite: ``4_place.v`` and every placement report
(timing, congestion, scan chains) were identical, but in the DEFs written
from the two ``4_place.odb`` one cell of 104,452, ``_093714_``
(NAND2x1), stands N in r13 and FN in r14, at the same place; the
placement's ``optimize_mirroring`` mirrored 33,621 cells in r13 and 33,622
in r14. Placement had repeated byte for byte between r13 and the working
checkout, so this tie breaks differently only now and then. From the tree
on, r14 differs from r13 by the tree changes X16 and X18, so the later
stages were not compared.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r14
   * - synthesized cells, area (um2)
     - 92,868, 10,810
     - the same netlist
   * - placement WNS / TNS (ps, ideal clocks), hold (ps)
     - -66.6 / -5,538, -7.0
     - -66.6 / -5,538, -7.0 (identical report)
   * - far registers given their own clock buffer (X16)
     - none
     - 9: ``u_regs.irq``, ``u_regs.write_address[0]``, three lane clock
       gates, the sequencer's record gate, three ``lane_value[119]``
   * - ``clk`` leaves at SS after balancing, min / mean / max (ps)
     - 584.5 / 603.9 / 621.9
     - 587.1 / 606.5 / 653.8
   * - hold buffers inserted at the tree (RSZ-0032)
     - 9,133
     - 9,216
   * - tree, after repair: WNS / TNS (ps), hold (ps)
     - -27.4 / -1,569, -2.4
     - -32.9 / -3,259, +1.1
   * - global route WNS / TNS after repair (ps), hold (ps)
     - -25.5 / -1,245, -3.8
     - -27.6 / -1,215 (``dec_ready`` to ``u_agen_g1.walk[19]``), -10.6
   * - global route overflow
     - 0
     - 0 (all layers 11.39%)
   * - arrival spread at global route, SS (ps): ``clk``, ``axi_aclk``
     - 45.2, 32.7
     - 73.9, 72.2
   * - detailed route
     - 72 minutes, 0 violations at the sixth iteration
     - 77 minutes, 0 violations at the seventh iteration

The buffers beside far registers made those registers later: each buffer
adds its own delay behind the long wire, and the leaf balancing only
delays early leaves, so the latest ``clk`` register moved from 621.9 to
653.8 ps and the spread at global route from 45 to 74 ps. The latest
``axi_aclk`` registers at global route (663.8 ps at SS) are 51 ps after
that clock's mean of 612.8 ps, inside the 83.3 ps that the port-register
rule allows.

ECO
---

The first round read the routed design on its extraction and routed its
changes; the second read the result on a fresh extraction and found
nothing to repair, so the stage ended there::

    eco: round 1, worst setup -15.8 ps, worst hold -19.0 ps, 8 slew misses
    eco: 311 hold endpoints under 5 ps on the extracted wires
    eco: 65 threshold swaps, worst setup 0.1 ps, worst hold -19.0 ps
    eco: 2 of 2 slew drivers stronger, 0 slew misses, worst hold -19.0 ps
    eco: hold swaps round 0, 160 cells slower, worst hold -5.5 ps
    [INFO RSZ-0051] Resized 75 instances: 2 up, 0 up match, 0 down, 73 VT
    [INFO RSZ-0046] Found 252 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9 hold buffers.
    eco: u_window.take_select[8]$_DFF_P_/SI left at -5.0 ps by the repair, 1 delays at u_window.take_select\[8\]$_DFF_P_/SI
    ...
    eco: 65 hold delays inserted
    eco: 303 new or resized cells, 0 removed, threshold swaps kept in place
    eco: 603 nets to route again
    [INFO DRT-0199]   Number of violations = 4038.   (then 698, 625, 18, 1, 0)
    route: 0 violations left in build/flow/reports/eco_drc.rpt
    eco: round 2, worst setup 0.5 ps, worst hold 1.2 ps, 0 slew misses
    eco: nothing to repair

Before the ECO the worst setup paths were again the window's select
registers into ``u_window.window`` (-15.8 ps, ``place_select[39]`` to
``window[373]``), and the worst hold path a scan link from
``u_finisher.g_store[2].llr[157]`` into ``u_writer_g2.in_first`` (-19.0 ps
at FF, the capture clock 60 ps after the launch).

Of the 303 cells that the round placed, the database holds 236 buffers
from the hold repair (it printed 9), the 65 delays of X17 and 2 cells
sized up by the setup repair, counted by comparing instance names and
masters of ``6_route.odb`` and ``6_eco_1.odb``. The repair reported every
endpoint at its 5 ps margin, yet 65 endpoints that had missed it on the
extracted wires had no new cell on their worst hold path; the delays went
to 18 scan inputs and 47 D pins of the window, writers, address generators
and finisher (in every case the endpoint pin itself had the 40 ps of setup
to spare). The ECO took 65 minutes, 51 of them in its route (peak 35.1 GB), and
no untouched path fell below zero: the second round read setup +0.5 ps and
hold +1.2 ps on its own extraction.

Sign-off
--------

All ten project checks passed (scan flush and its fault, layout check,
four-state check, hand-off views with read-back and faults, per-page
latency on RTL and netlist and its fault, latency table: 5 cycles on all
sixteen pages). The ``signoff`` run took 19 minutes::

    PASS  slack        36 of 36 items passed, 339 s
    PASS  clocks       16 of 16 items passed, 1145 s
    PASS  drc          3 of 3 items passed, 1096 s
    figures: bench_symbol_cycles=1984 bench_read_latency_cycles=5 synth_cells=92852 die_area_um2=1.1786e+05 core_area_um2=1.1474e+05 cell_area_um2=12909 wire_length_um=8.2054e+05 power_mw=216.44 period_ns=0.8333 setup_slack_ns=0.000549 hold_slack_ns=0.001521 timed_endpoints=70444 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS rudp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r14
   * - setup, func, SS / TT / FF (ps)
     - -21.1 / +121.3 / +171.6
     - +0.55 (``u_window.place_select[31]`` to ``window[693]``) / +125.5 / +177.2
   * - hold, func, SS / TT / FF (ps)
     - +3.4 / +2.5 / -2.5
     - +4.8 / +4.5 / +1.5 (``seg1_llr[11]`` to ``u_writer_g1.in_tone[11]``)
   * - setup, shift, SS (ns)
     - +2.13
     - +2.18 (``scan_en`` to a lane register's SE)
   * - hold, shift, SS / TT / FF (ps)
     - +8.7 / +4.8 / -2.5
     - +6.8 / +7.6 / +3.5
   * - clock pin slew at TT (ps)
     - 63.37 (``u_regs.irq``)
     - 57.99 (``u_xbar.config_llrs[5]``)
   * - port registers from the mean, SS (ps): ``clk``, ``axi_aclk``
     - 41.8, not noted
     - 31.3 of 41.7, 30.2 of 83.3
   * - placed cells, hold buffers (``make hold-count``)
     - 104,502, 9,711 (9.3%)
     - 104,753, 9,900 (9.5%)
   * - cell area (um2), wire (um), router violations, DRC
     - 12,892, 820,480, 0, clean
     - 12,909, 820,541, 0, clean on the 245 windows drawn
   * - static IR drop VDD / VSS, power at TT
     - 1.98% (VSS), 216.3 mW
     - 1.15% / 1.93%, 216.4 mW (estimates)

``synth_cells`` reads 92,852 where r13's record read 92,868 for the same
netlist; the command counts them itself, and r13's count came from the
synthesis report. Timing, power and IR drop rest on the pages'
typical-only view and are estimates.

The clock pin slew at ``u_regs.irq``, which failed r13, is no longer the
worst: the worst pin is 58.0 ps, inside the 60 ps limit by 2 ps. Setup at
SS passes by 0.55 ps and hold at FF by 1.5 ps, both on paths that the ECO
left at its margins, so the closure has little to spare.

Release run
-----------

r14's checkout was brought to commit 333c3f4, which adds this record,
``runs/signoff.csv`` from r14 and the documents to 80ea328, and the release
run was made alone at 16:26::

    signoff run signoff/rudp.toml --release --out build/signoff/release
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rudp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

It took 1,290 s. 333c3f4 is tagged ``v1.2``.

Open after r14
--------------

- One cell's orientation differs between the placements of r13 and r14
  (above); the tree stage was not compared between two checkouts after
  X18.
- The buffers beside far registers make those registers up to 32 ps later
  than the latest register before them; ``u_regs.irq`` and
  ``u_regs.write_address[0]`` stayed inside the port-register rule.
- Hold buffers are 9.5% of the cells.
- The ECO's hold repair reports its margin met on nets whose parasitics it
  estimates; 65 endpoints needed the delays of X17. Why the repair leaves
  them was not traced in the resizer.
