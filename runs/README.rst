Runs
====

Each row is one run of the flow at full size. Timing is the slow corner (SS,
0.63 V, 100 C) in the ``func`` mode, with ideal clocks, 25 ps setup
uncertainty and 5% derate, 10% on the pages; figures that rest on the pages'
typical-only view are estimates. Overflow is from a global route taken as an
estimate after placement. A record of each run that decided something stands
beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps, FF)
     - Overflow
     - DRC
     - Cells
     - Std-cell area (um2)
     - Hold buffers
   * - r01
     - before 195d390
     - placement
     - -56.8
     - -6,048
     - -14.7
     - not taken
     - not run
     - 96,902 (synthesis)
     - 11,141
     - not built
   * - r02
     - 195d390
     - placement
     - -24.8
     - -418
     - -14.2
     - 0
     - not run
     - 97,001 (synthesis)
     - 11,155
     - not built
   * - r03
     - 01c0279 + f147237
     - placement
     - -8.1
     - -58
     - -13.8
     - 0
     - not run
     - 89,290 (synthesis)
     - 10,381
     - not built
   * - r04
     - f147237 + repair step
     - placement
     - -9.6
     - -94
     - -13.7
     - 0
     - not run
     - 89,290 (synthesis)
     - 10,381
     - not built
   * - r05
     - 52cc015
     - placement
     - -36.1
     - -1,085
     - -13.7
     - 0
     - not run
     - 88,785 (synthesis)
     - 10,388
     - not built
   * - r06
     - 52cc015 RTL, 120828f flow
     - GDS, whole sign-off run
     - -30.5 (extracted)
     - -199
     - -17.4 (extracted)
     - 0
     - 0 router, DRC clean
     - 107,450 placed
     - 13,108
     - 15,007 tree, 975 global route
   * - r07
     - 566948a (frozen RTL with the rotator select split)
     - clock tree, stopped
     - -17.6 (after the tree)
     - -24
     - -1.6
     - not taken
     - not run
     - 88,967 (synthesis)
     - 13,495
     - 5,488 tree (tool's count)
   * - r08
     - 9eb260d (RTL of b639810)
     - GDS, ECO stage run twice on the routed database, ``make signoff``
     - +0.3 (extracted)
     - 0
     - +1.0 (extracted)
     - 0
     - 0 router, DRC clean
     - 103,776 placed
     - 13,066
     - 6,807 tree, 7,700 global route, 7,765 final (7.5% of cells)
   * - r09
     - clean clone of 0cde36f, ECO of 463259a
     - GDS, own checks stopped before ``signoff``
     - -6.9 (final stage, extracted; -58.1 before the ECO)
     - -16
     - -0.6 (final stage)
     - 0
     - 470 left by the ECO's router
     - 105,479 placed
     - not measured
     - 8,360 tree, 9,168 global route, 9,259 final (8.8% of cells)
   * - r10
     - b9fef91, not on main (RTL with the repetition store)
     - global route, stopped by plan; global route again at b5613f7
     - -46.4; -31.6 with the constraints read on the wires
     - -2,007; -1,781
     - -12.1; -13.6
     - 0
     - not run
     - 89,277 (synthesis)
     - 10,372 (synthesis)
     - 6,898 tree, 7,433 global route
   * - r11
     - clean clone of 13b6050, ``make signoff`` from an empty ``build/``
     - SIGNOFF PASS, all project checks passed
     - +0.08 (extracted; -60.1 before the ECO)
     - 0
     - +1.1 (extracted)
     - 0
     - 0 router, DRC clean
     - 105,535 placed
     - 13,209
     - 8,070 tree, 9,256 global route, 9,330 final (8.8% of cells)
   * - r12
     - clean clone of 4551362 (release 1.1), ``make signoff``
     - ECO, stopped after 5 h 18 min with 530 router violations
     - -14.8 before the ECO, +0.1 after its swaps
     - -177 (global route)
     - -9.7 before the ECO, -4.9 after its swaps
     - 0
     - 530 left by the ECO's router
     - not noted
     - not noted
     - not noted
   * - r13
     - clean clone of 5ed1251, ``make signoff`` from an empty ``build/``
     - SIGNOFF FAIL (slack, clocks), 9 of 10 project checks passed
     - -21.1 (extracted; -29.1 before the ECO)
     - -541
     - -2.45 (extracted)
     - 0
     - 0 router, DRC clean on the windows drawn
     - 104,502 placed
     - 12,892
     - 9,711 final (9.3% of cells; 9,133 printed at the tree)
   * - r14
     - clean clone of 80ea328, ``make signoff`` from an empty ``build/``
     - SIGNOFF PASS, 10 of 10 project checks passed; release 1.2
     - +0.55 (extracted; -15.8 before the ECO)
     - 0
     - +1.5 (extracted; -19.0 before the ECO)
     - 0
     - 0 router, DRC clean on the windows drawn
     - 104,753 placed
     - 12,909
     - 9,900 final (9.5% of cells; 9,216 printed at the tree)
   * - r15
     - clean clone of 1bc4d36, ``make signoff`` from an empty ``build/``
     - stopped in the route of the ECO's first round (session time)
     - -56.2 (extracted, before the ECO); +3.0 after its first round's repair
     - -1,085 (extracted, before the ECO)
     - -16.2 (extracted, before the ECO)
     - 0
     - 0 router; DRC not reached
     - 91,064 (synthesis)
     - 13,188 (global route)
     - not counted (7,249 printed at the tree, 187 and 233 delays in the ECO)
   * - r16
     - clean clone of 1c0eb42 (1bc4d36's RTL and flow), ``make signoff`` from an empty ``build/``
     - stopped by the router in the ECO's first round (DRT-1231, review row X21)
     - -53.5 (extracted, before the ECO); +3.1 after its first round's repair
     - -2,585 (extracted, before the ECO)
     - -15.3 (extracted, before the ECO)
     - 0
     - 0 router before the ECO; DRC not reached
     - 91,064 (synthesis)
     - 13,187 (global route)
     - not counted (7,040 printed at the tree, 210 at global route, 256 and 232 delays in the ECO)
   * - r17
     - clean clone of ba74718 (1bc4d36's RTL, the ECO's retry of X21), ``make signoff`` from an empty ``build/``
     - stopped in the ECO's second round: the first routed clean in its third attempt (X21); the second could not repair 38 slew misses on one net (X22)
     - -53.5 (extracted, before the ECO); -2.9 before the second round
     - -2,585 (extracted, before the ECO)
     - -15.3 (extracted, before the ECO); +4.0 before the second round
     - 0
     - 0 router after the first round; DRC not reached
     - 91,064 (synthesis)
     - 13,187 (global route)
     - not counted (7,040 printed at the tree, 210 at global route, 256 and 232 delays in the first round)
   * - r18
     - clean clone of b76478f (1bc4d36's RTL, X21's retry, X22's slew mends), ``make signoff`` from an empty ``build/``
     - whole run; SIGNOFF FAIL on three nets left without wires by the second ECO round's one threshold swap (X23)
     - -37.6 (extracted, before the ECO); +0.13 at sign-off, with three nets open
     - -649 (extracted, before the ECO)
     - -21.3 (extracted, before the ECO); +1.6 at sign-off, with three nets open
     - 0
     - 0 router; 3 opens at sign-off; DRC clean on the windows drawn
     - 91,064 (synthesis)
     - 13,192 (global route)
     - not counted (212 printed at global route, 251 and 216 delays in the first round)
   * - r19
     - clean clone of c3a99c1 (r18's flow with X23's first mend), ``make signoff`` from an empty ``build/``
     - ECO round 1, in its route; stopped when it could not end within the working period (every stage 1.4 to 1.9 times r18's time)
     - -37.9 (extracted, before the ECO)
     - -658 (extracted, before the ECO)
     - -21.3 (extracted, before the ECO)
     - 0
     - 0 router after the detailed route
     - 91,064 (synthesis)
     - not read
     - not counted (212 printed at global route, 215 delays in the first round)
   * - r20
     - clean clone of 998cbe0 (1bc4d36's RTL, 2d7ff6a's flow with both X23 mends), ``make signoff`` from an empty ``build/``
     - SIGNOFF PASS, 10 of 10 project checks passed; release 1.2.1 (the ECO's first round routed clean in its second attempt, X21)
     - +2.29 (extracted; -33.4 before the ECO)
     - 0
     - +2.1 (extracted; -23.0 before the ECO)
     - 0
     - 0 router, DRC clean on the windows drawn
     - 101,815 placed
     - 12,768
     - 7,573 final (7.4% of cells; 7,040 printed at the tree)

From r06 on, the figures come from the whole ``signoff`` run on the routed
database, with propagated clocks and extracted parasitics.

Hold before the clock tree is shown for completeness; it is repaired after
the tree is built.

Hold buffers are counted in each stage's database (``make hold-count``), as
the running total of cells that hold repair inserted. The count that
``repair_timing`` prints (RSZ-0032) equalled it in r06 but was lower from r08
on (4,172 at the tree and 294 at global route for r08, against 6,807 and 893
in the database). r07's database was not kept, so its column gives the
printed count.
