r17: make signoff from a clean checkout of the release 1.2.1 candidate
======================================================================

Run r17 is ``make signoff RECORD=1`` in a fresh clone of commit ba74718 at
``/var/cache/r17-checkout/rudp``, with ``build/`` linked to an empty cache
folder, at 8 threads, with nothing else running beside it. ba74718 has the
RTL and constraints of 1bc4d36 (release 1.2.1's mends of review rows X19
and X20) and the flow of 1c0eb42 with one change, the ECO stage's retry
of a round whose router loses a pin's access point (review row X21,
``flow/eco_rounds.sh``). It is the first layout run of that retry.
It started at 13:02. Its ECO's first round routed clean in its third
attempt, after the router had lost a pin's access point in each of the
first two; the second round found 38 slew misses that it could not
repair, and the run was stopped at 18:24 in that round's route, since
the stage could no longer end with a database that meets the limits. r17
has no sign-off verdict.

Stages
------

r17 synthesized r16's netlist byte for byte (91,064 cells in the report,
10,592 um2), and its floorplan, grid and tree databases
(``5_1_tree.odb``) were identical to r16's. The placement's
``optimize_mirroring`` turned 33,692 cells against r16's 33,691, and the
tree stage's last legalization 39,134 against 39,131; every slack, hold,
arrival and count that the placement, tree and global-route logs print
was r16's, except one total negative hold slack at global route before its
repair (-275.409 against -275.357 ps). The figures of those stages are
therefore r16's table (``runs/r16_clean_checkout.rst``): placement -127.0 /
-7,206 ps with ideal clocks, ``clk`` registers after the tree 580.3 / 602.3
/ 687.6 ps (min / mean / max at SS, leaf balancing), tree -28.6 / -1,616
ps, global route -32.4 / -908 ps and hold -6.9 ps after repair, 0
overflow (all layers 11.31%), 210 hold buffers at global route.

The detailed route repeated r16's violation counts in every iteration
(27,394, 3,594, 2,276, 75, 13, 10, 10, 0) and ended with 0 violations at
the seventh iteration. The stage took 82 minutes against r16's 103 (the
router's own time 77 against 97 minutes; peak 32.3 GB against 31.5).
Nothing ran beside r17, so the extra 26 minutes of r16 came from the
machine or from what ran beside it, not from the design.

ECO
---

The first round's first attempt repeated r16's round line for line (the
same extraction figures, 255 threshold swaps, 49 resizes, 256 hold buffers,
232 delays of review row X17, 490 new or resized cells, 907 nets to route
again) and its router stopped where r16's had, at the start of the third
iteration, on the same pin. The retry of review row X21 then took over::

    [INFO DRT-0199]   Number of violations = 3927.    (17.9 minutes)
    [INFO DRT-0199]   Number of violations = 563.     (18.3 minutes)
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_writer_g0.gen_lane\[3\].lane_value\[31\]$_SDFF_PN0_/SI does not have access point
    eco: retry: u_writer_g0.gen_lane\[3\].lane_value\[31\]$_SDFF_PN0_/SI lost its access point, net _005253_ is dropped in the next attempt
    Error: eco.tcl, 463 eco: detailed route stopped: DRT-1231
    eco: round 1 runs again, dropping 1 nets for lost access points

The second attempt read the same input in a fresh session, made the same
repair and routed 908 nets (r16's 907 and ``_005253_``). Its first two
iterations repeated the first attempt's counts (3,927 and 563 violations,
17.8 and 17.4 minutes), and the third went past the point where the first
attempt had stopped, as the trial on r16's database had
(``runs/r16_clean_checkout.rst``): 560, 534, 512, 512, 512, 482 and 472
violations at 20% to 80%. Then the router stopped again, on another pin,
in the finisher::

    [ERROR DRT-1231] Pin u_finisher.lane_upper\[21\]$_DFF_P_/D does not have access point
    eco: retry: u_finisher.lane_upper\[21\]$_DFF_P_/D lost its access point, net _018592_ is dropped in the next attempt

Each attempt took 52 minutes (the repair and placement about 12, the
router's set-up 4, two full iterations 36): the first from 15:40 to 16:32,
the second from 16:33 to 17:25. The third, with both nets dropped, started
at 17:26.

The third attempt, with both nets dropped (909 nets), routed clean::

    [INFO DRT-0199]   Number of violations = 3927.   (16.7 minutes)
    [INFO DRT-0199]   Number of violations = 563.    (16.7 minutes)
    [INFO DRT-0199]   Number of violations = 481.    (4.6 minutes)
    [INFO DRT-0199]   Number of violations = 7.      (3.4 minutes)
    [INFO DRT-0199]   Number of violations = 0.      (0.4 minutes)

in 41.9 minutes at a peak of 34.8 GB, and the round wrote
``6_eco_1.odb`` at 18:20.

The second round read ``6_eco_1.odb`` on its own extraction::

    eco: round 2, worst setup -2.9 ps, worst hold 4.0 ps, 38 slew misses
    eco: 6 hold endpoints under 5 ps on the extracted wires
    eco: 2 threshold swaps, worst setup 3.1 ps, worst hold 4.0 ps
    eco: 0 of 1 slew drivers stronger, 38 slew misses, worst hold 4.0 ps
    [INFO RSZ-0032] Inserted 6 hold buffers.
    eco: 6 new or resized cells, 0 removed, threshold swaps kept in place
    eco: 12 nets to route again

All 38 misses are loads of one net, ``net9995``: the placement's buffer
``place9996`` (``BUFx10``) at (150.2, 75.1) um drives 57 inputs of
``OA22x2`` cells 70 to 73 um north of it, at y = 145 to 148 um. Before the
first round four of those inputs read 320.05 to 320.27 ps against the 320
ps limit, and the first round's slew swap made the buffer SLVT, which
cleared them. On the second round's extraction, with that SLVT buffer,
the same loads read up to 351.2 ps. The slew is the wire's: the buffer's
own output slew is 20 to 37 ps at SS before and after, while at
``_122237_/A1`` it was 314.4 ps on ``6_route.odb`` and 351.2 ps on
``6_eco_1.odb`` (``report_slews``, the falling edge). The net's wire
capacitance rose from 20.1 to 20.8 fF; how the first round's route
changed its wires (layers, vias, detours) was not traced. A stronger
driver does not shorten a resistive wire, the buffer has no faster
flavour, and the ECO mends slew only by threshold swaps, so the second
round could not repair it. A third round would meet the same misses
unless the router's moves of untouched wires happened to shorten that
net, and the stage ends with an error when no round meets timing
(``flow/eco_rounds.sh``). The run was stopped in the second round's pin
access, at 18:24, about 80 minutes before a third round could have
ended.

Read after the stop, outside the flow, from ``6_route.odb`` and
``6_eco_1.odb`` with their extractions (read-only sessions in a scratch
folder): the net's driver, loads, capacitances and slews above. On
``5_grt.odb`` with the global route's parasitic estimate, as the global
route stage's repair sees it, the same loads read 286.2 ps
(``_122237_/A1``) and 289.3 ps (``_121754_/A1``), against 314.4 and
320.3 ps on the extraction after the detailed route: the estimate was
about 10% short, and the stage's ``repair_design`` runs with no slew
margin, so it left the net alone.

Not reached
-----------

The second and third ECO rounds' routes, the final stage, the GDS, the
hand-off views, the project's checks and the ``signoff`` run.

Time
----

Synthesis took 3 minutes, placement 24, the tree 33, global route 14,
detailed route 82 (r16: 103 for the same iterations), so the route ended
at 15:39, 2 hours 37 minutes after the start (r16: 3 hours). The ECO's
first round took 2 hours 41 minutes: 52 minutes for each of the two
attempts that lost a pin's access point and 54 for the third. A whole run
whose first round needs no retry would take about 4 hours 40 minutes at
this pace (an estimate from r14's later stages), and each retry costs
about 52 minutes.

For the next run
----------------

- X21: the retry works, but each lost pin costs a whole attempt, and r17
  lost two different pins in two attempts. The two pins (the scan input
  of ``u_writer_g0.gen_lane[3].lane_value[31]`` and the D input of
  ``u_finisher.lane_upper[21]``) are on nets that the ECO did not drop,
  and in both attempts the router stopped in its third iteration. A cheaper
  attempt, or a way to find such pins before the route, is needed.
- X22: slew at the 320 ps limit on a long net is left to the ECO, whose
  only slew mend is a threshold swap. The global route stage's estimate
  was about 10% short of the extraction on this net, so a slew margin
  above that in its ``repair_design`` (``-slew_margin``, in percent)
  would have buffered it. A trial of the global route stage alone on
  r17's ``5_cts.odb``, in a scratch folder with ``repair_design
  -slew_margin 15`` and the flow otherwise unchanged, found 26 slew
  misses at the 272 ps target, inserted 35 buffers on 19 nets and
  resized 8 cells; ``net9995`` got a repeater by its loads, which then
  read 152.5 ps on the estimate. The stage ended at -33.5 / -1,131 ps
  and hold -6.0 ps (r17: -32.4 / -908 and -6.9) with 212 hold buffers
  (210). What it does to the detailed route and the ECO is not known
  until a run shows it; the flow is not changed.
- The ECO's first round is large in r16 and r17 (490 new or resized
  cells, 907 nets; r14 303 and 603), and each of its router iterations
  over the whole die takes about 17 minutes.
