r18: make signoff from a clean checkout with the slew mends of X22
==================================================================

Run r18 is ``make signoff RECORD=1`` in a fresh clone of commit b76478f at
``/var/cache/r18-checkout/rudp``, with ``build/`` linked to an empty cache
folder, at 8 threads, with nothing else running beside it. b76478f has the
RTL and constraints of 1bc4d36 (release 1.2.1's mends of review rows X19
and X20), the ECO retry of review row X21, and the two slew mends of
review row X22: the global-route stage repairs slew with a 15% margin,
and an ECO round whose threshold swaps leave a net over its slew limit
puts a buffer at the centre of that net's loads and routes it. It
started at 19:13.

Stages
------

r18 synthesized r17's netlist byte for byte (91,064 cells in the
report, 10,592 um2), and its floorplan, grid, placement and tree
databases up to ``5_1_tree.odb`` were identical to r17's. The tree
stage's last legalization mirrored 39,133 cells against r17's 39,134;
every other line of the placement and tree logs was r17's: placement
-127.0 / -7,206 ps with ideal clocks, tree -28.6 / -1,616 ps, hold +1.1
ps after the tree's repair.

Global route, the first stage that the mends change, ended exactly as
the trial on r17's tree had (``runs/r17_clean_checkout.rst``; its
``5_grt.odb`` is byte for byte the trial's): ``repair_design`` found 26
slew misses against the margin's 272 ps, resized 8 cells and put 35
buffers on 19 nets; the timing repair then ended at -33.5 / -1,131 ps
(r17: -32.4 / -908), hold -6.0 ps after 212 hold buffers (r17: -6.9 ps,
210), with 0 overflow (all layers 11.31%).

The detailed route ended with 0 violations at the seventh iteration
(27,215, 3,321, 2,186, 62, 5, 4, 4, 0) in 66 minutes for the stage (the
router's own time 61.6 minutes; peak 31.6 GB).

ECO
---

The first round read the routed design on its extraction::

    eco: round 1, worst setup -37.6 ps, worst hold -21.3 ps, 51 slew misses
    eco: 507 hold endpoints under 5 ps on the extracted wires
    eco: 203 threshold swaps, worst setup 0.5 ps, worst hold -21.3 ps
    eco: 1 of 2 slew drivers stronger, 47 slew misses, worst hold -21.3 ps
    eco: 2 nets still miss slew after the swaps
    eco: hold swaps round 0, 641 cells slower, worst hold -12.9 ps
    eco: hold swaps round 1, 4 cells slower, worst hold -12.9 ps
    eco: net net12696, 80 loads, buffered at (261.5, 75.9) um for slew
    eco: net net11839, 87 loads, buffered at (212.0, 130.9) um for slew
    eco: 2 slew buffers inserted
    [INFO RSZ-0032] Inserted 251 hold buffers.
    eco: 216 hold delays inserted
    eco: 469 new or resized cells, 0 removed, threshold swaps kept in place
    eco: 878 nets to route again

The global route's margin had buffered r17's ``net9995``, but two other
nets of 80 and 87 loads read up to 338.8 ps against 320 ps on the
extraction (47 misses after the swaps, as low as 321.0 ps), and their
drivers had no faster flavour left; the second mend of X22 put a
``BUFx6f`` by the loads of each. Without it this round could not have
ended within the limits, as r17's second round could not.

The first attempt's router stopped in its third iteration, at about half
of it, on a pin that the round had not dropped (review row X21)::

    [INFO DRT-0199]   Number of violations = 3773.   (16.8 minutes)
    [INFO DRT-0199]   Number of violations = 573.    (16.9 minutes)
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_writer_g0.gen_lane\[1\].lane_value\[52\]$_SDFF_PN0_/SI does not have access point
    eco: retry: u_writer_g0.gen_lane\[1\].lane_value\[52\]$_SDFF_PN0_/SI lost its access point, net _005034_ is dropped in the next attempt

The second attempt, from the same input in a fresh session, made the same
repair and routed 879 nets clean::

    3772, 573, 494, 7, 3, 3, 0 violations   (43.4 minutes, peak 35.1 GB)

and wrote ``6_eco_1.odb`` at 22:47. The attempts took 49 and 57 minutes.
The second round read it on its own extraction::

    eco: round 2, worst setup -0.0 ps, worst hold 1.6 ps, 0 slew misses
    eco: 17 hold endpoints under 5 ps on the extracted wires
    eco: 1 threshold swaps, worst setup 0.1 ps, worst hold 1.6 ps

One threshold swap met setup, so the round kept every wire and wrote the
final database.

Sign-off
--------

The final stage, the GDS, the views and the project's checks ran on that
database; nine of the ten project checks passed (xcheck, views and its
fault case, latency and its fault case among them), and the tenth is the
``signoff`` run, which ended::

    FAIL  parasitics   0 of 3 items passed
            fail SS: 3 of 105782 loaded nets have no or partial parasitics (unrouted or open?): _037553_, _037554_, net12808
    FAIL  lvs          6 of 7 items passed
            fail opens: 3 of 106151 nets open: _037553_ (...), net12808 (...), _037554_ (...)
    FAIL  routing      5 of 6 items passed
            fail opens: 3 of 106149 signal nets open: ...
    SIGNOFF FAIL rudp (not signed off): 24 passed; failed: routing, lvs, parasitics

The three nets are those of ``_097662_``, the one cell that the second
round swapped (``NAND2x1`` RVT to SLVT): its output ``_037554_`` and its
inputs ``_037553_`` and ``net12808``. None has a wire in ``6_eco.odb`` or
``6_final.odb``; all three have their wires in ``6_eco_1.odb``. Read
again outside the flow (scratch sessions on ``6_eco_1.odb``, not part of
the flow): ``replace_cell`` of that cell, with or without the incremental
global router started, kept the wires; the round's own sequence, the
extraction, the constraints, ``global_route -start_incremental`` and
``repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence vt_swap
-skip_last_gasp``, swapped the same cell and left exactly these three
nets without a wire (``repair_timing`` without the incremental router
crashed). The ECO's rule that a round which meets timing by swaps alone
keeps every wire is therefore false here, and a round that ends so writes
open nets (review row X23).

Every other check passed on that database; its figures are not sign-off
figures, since three nets had no parasitics: setup +0.13 ps at SS
(``u_window.place_select[5]`` to ``u_window.window[124]``), hold +1.6 ps
at FF, shift setup +2.88 ns, clock pin slew 53.6 ps at TT, worst signal
slew 305.5 ps at SS, IR drop 1.41% (VDD) and 1.61% (VSS), 216.5 mW at TT
on the workload (an estimate, resting on the pages' typical-only view),
813,824 um of wire, 0 router violations, DRC clean on the windows drawn,
83,376 cells as ``signoff`` counts them (91,048 in synthesis),
utilization 50.48% placed. ``runs/signoff.csv`` of the run's checkout
holds these figures; it is not committed, since the run is not signed off.

``runs/r18_route.png`` is the final database of r18 (``make picture``
with ``PICTURE_DB`` set to it): pages in blue, flops yellow, logic green,
buffers orange, clock gates magenta, pins red.

Time
----

Synthesis ended 2 minutes after the start, placement at 14, the tree at
33, global route at 41 and the detailed route at 1 hour 47 minutes (r17:
2 hours 37 minutes). The ECO's first round took 1 hour 46 minutes, 49 for
the attempt that lost a pin and 57 for the one that routed; its second
round, extraction included, took 3 minutes. The project's checks and the ``signoff`` run ended
at 23:25, 4 hours 12 minutes after the start.

Trial of the X23 mend
---------------------

The mended ECO (commit a8f0e40) ran r18's second round again outside the
flow, in a scratch folder, on r18's ``6_eco_1.odb`` and its extraction::

    eco: round 2, worst setup -0.0 ps, worst hold 1.6 ps, 0 slew misses
    eco: 1 threshold swaps, worst setup 0.1 ps, worst hold 1.6 ps
    eco: timing met by swaps; 3 nets lost their wires in them and are routed again
    eco: 0 new or resized cells, 0 removed, threshold swaps kept in place
    eco: 3 signal nets have no wire before the route

So the mend found the three nets. Routing only them, the router still
swept the whole die: 242 violations after its first iteration (20
minutes) and 225 after its second (15 minutes), and in its third it lost
a pin's access point as in X21, on a net that no cell change had
touched::

    [ERROR DRT-1231] Pin u_writer_g3.gen_lane\[1\].lane_value\[92\]$_SDFF_PN0_/SE does not have access point
    eco: retry: u_writer_g3.gen_lane\[1\].lane_value\[92\]$_SDFF_PN0_/SE lost its access point, net net2095 is dropped in the next attempt

A round with no new, resized or moved cell thus also loses access
points, so X21 does not come from the ECO's placement. The second
attempt, started at 00:19 with ``net2095`` dropped as well, routed clean
(242, 225 and then 0 violations). A third round on its fresh extraction
read setup +0.7 ps, hold +1.4 ps and no slew miss, and kept its input.
The final stage and the GDS ran as in the flow, and ``signoff run
--only routing,lvs,parasitics,slack,electrical,clocks,corners`` on that
scratch database passed all seven checks (setup +0.71 ps at SS, hold
+1.36 ps at FF, no open net): SIGNOFF PARTIAL, since the other checks
were not run, so it is not a sign-off. The scratch folder and its logs
were not kept; these figures are those read from its logs at the time.

For the next run
----------------

- X23 is mended in the flow (``flow/eco.tcl``, ``flow/route_check.tcl``,
  ``flow/final.tcl``): a round whose swaps meet timing routes the nets
  that lost their wires and leaves the judgement to a fourth round, and
  the routed rounds, the kept round and the final stage stop on any
  signal net without a wire.
- X21 stays: one lost pin again (the scan input of
  ``u_writer_g0.gen_lane[1].lane_value[52]``) cost 49 minutes, and the
  trial above lost one in a route of three nets with no cell moved. Each
  ECO route sweeps the whole die (15 to 20 minutes an iteration even for
  three nets), and every loss so far came in the third iteration.
- Setup closed with 0.13 ps to spare at SS: a run whose ECO lands a
  little differently can miss by as much, which the ECO's next round
  would repair.
