r19: make signoff from a clean checkout with the X23 mend, stopped in the ECO
=============================================================================

Run r19 is ``make signoff RECORD=1`` in a fresh clone of commit c3a99c1 at
``/var/cache/r19-checkout/rudp``, with ``build/`` linked to an empty cache
folder, at 8 threads, with nothing else running beside it. c3a99c1 has
the RTL and constraints of 1bc4d36 (release 1.2.1's mends of review rows
X19 and X20), the ECO retry of X21, the slew mends of X22 and the first
mend of X23 (a round whose swaps meet timing routes the nets that they
left without wires, and a further round judges them). It started at
06:21 and was stopped at 09:30, in the route of its ECO's first round,
because it could not end within the working period: every stage ran
1.4 to 1.9 times as long as in r18 on this machine, and the run would
have needed about 7 hours to its ``signoff`` run (r18's stage times at
r19's pace, an estimate). It has no sign-off
figures.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (minutes after the start)
     - r18
   * - synthesis
     - 3
     - 2
   * - placement
     - 26
     - 14
   * - tree
     - 56
     - 33
   * - global route
     - 69
     - 41
   * - detailed route
     - 163 (the router's own time 88.7 minutes)
     - 107 (61.6)
   * - ECO round 1, repair up to the route
     - 180
     - not recorded

The netlist was r18's (91,064 cells in the report, 10,592 um2, 48.18%
starting utilization). The placement ended at -127.0 / -7,206 ps with
ideal clocks, the tree at -28.6 / -1,616 ps with hold +1.1 ps, and global
route at -33.5 / -1,131 ps with hold -6.0 ps after 212 hold buffers and 0
overflow (all layers 11.31%), as in r18; the tree stage's last
legalization mirrored 39,131 cells (r18: 39,133), so the databases are not
byte for byte r18's. The detailed route reached 0 violations at the
seventh iteration (27,193, 3,277, 2,182, 57, 5, 4, 4, 0; r18: 27,215,
3,321, 2,186, 62, 5, 4, 4, 0), 812,931 um of wire, peak 31.3 GB.

ECO
---

The first round read the routed design on its extraction::

    eco: round 1, worst setup -37.9 ps, worst hold -21.3 ps, 24 slew misses
    eco: 507 hold endpoints under 5 ps on the extracted wires
    eco: 220 threshold swaps, worst setup 0.0 ps, worst hold -21.3 ps
    eco: 0 of 1 slew drivers stronger, 24 slew misses, worst hold -21.3 ps
    eco: 1 nets still miss slew after the swaps
    eco: hold swaps round 0, 641 cells slower, worst hold -13.0 ps
    eco: hold swaps round 1, 4 cells slower, worst hold -13.0 ps
    eco: net net12696, 80 loads, buffered at (261.5, 75.9) um for slew
    eco: 215 hold delays inserted
    eco: 465 new or resized cells, 0 removed, threshold swaps kept in place
    eco: 870 nets to route again
    eco: 2789 signal nets have no wire before the route

The last two lines show X23 in the first round too: the round dropped
the wires of 870 nets on purpose, yet 2,789 signal nets had none, so the
incremental global router had dropped the wires of about 1,900 more,
the nets of the 865 swapped cells. A routed round thus routes three
times the nets that its changes need, which lengthens its route and
gives X21 more pins to lose. The router reached half of its first
iteration at 1,659 violations after 9.5 minutes, when the run was
stopped.

Probe and second mend
---------------------

Two scratch sessions on r19's ``6_route.odb`` and its extraction swapped
three ``NAND2x1`` cells to SLVT by ``replace_cell``, read timing, and
then ran one pass of ``repair_timing -sequence vt_swap``::

    router stopped:  replace_cell and timing kept all nine nets' wires;
                     repair_timing then crashed (signal 11 in
                     grt::GlobalRouter::addDirtyNet, from the database's
                     swapMaster callback)
    router running:  replace_cell and timing kept all nine nets' wires;
                     repair_timing then dropped them, 234 signal nets
                     without a wire in all

So the repair, not the swap, drops the wires, and it cannot run with the
router stopped. The first form of the second mend (commit 59e9cc5, the
repair moved ahead of ``global_route -start_incremental``) crashed so in
its first round. The second form (commit 2d7ff6a) runs the repair in a
session of its own that writes the swaps it picks to
``eco_swaps_N.txt``, and the round makes them by ``replace_cell`` before
its router starts.

Trial of the second mend
------------------------

Commit 2d7ff6a's ECO ran on r19's ``6_route.odb`` and its extraction in a
scratch copy of the tree, outside the flow and the build. Its plan
session picked 220 threshold swaps (worst setup 0.0 ps after them). The
round made the 220 swaps, 0 of 1 slew drivers stronger, 641 and 4 hold
swaps and 179 hold delays, 519 changed cells in all, and found 929 nets
to route and 929 signal nets without a wire: the swaps kept their wires.
The route's first attempt had 1,207 violations after its first iteration
(18.6 minutes; r18's first round 3,773) and 442 after its second, and
stopped in its third on DRT-1231 at ``u_writer_g0.gen_lane[1].lane_value[52]/SI``,
the pin that r18's trial lost too (review row X21). The round driver then
began its second attempt; its end was not seen, since the session
ended. The trial has no sign-off figures.

What follows
------------

- The ECO's second X23 mend is on main; a clean-checkout run has not used
  it to its end.
- A clean-checkout run on this machine takes about 7 hours to its
  ``signoff`` run at r19's pace, more than a working period leaves.
