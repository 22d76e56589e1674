Run r08: the closure run on the final RTL
==========================================

Run r08 took the RTL with the changes after the freeze (review rows X3, X7
and X9, the rotator selects and the split writer lane gates) from synthesis
to GDS with the flow changes of r07, the distance-only leaf buffers and the
new ECO stage, and made the whole ``signoff`` run through ``make signoff``.

Synthesis and placement
-----------------------

Synthesis gave 92,905 cells (10,850 um2), 48.40% starting utilization in
the frozen core. Placement with ideal clocks ended at WNS -102.8 ps and TNS
-15,453 ps. The worst paths were new or longer than in r07: the AXI read
multiplexer, which now also selects the X3 tone map registers
(``s_axi_araddr`` to ``s_axi_rdata``), the copy release from the sequencer to
the writer lanes of segment 0, and ``dec_ready`` to the issue registers. The
tree and the later repairs took them back, as below.

The south band under the columns of segments 2 and 3 stays nearly empty, as
in r06. The writers of those segments are not routed through the centre:
their input registers (``in_tone``) and pack lanes sit in the channel
between the two pages of their own pair, at x = 330 to 339 um for segment 2
and 423 to 432 um for segment 3 in r06, and the input pins lie under that
channel. The inputs have their 330 ps outside budget and met it in r06, so
the flow places nothing in the band that would need to be there.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
     - r08
   * - clock gates balanced
     - 29
     - 29
     - 45
   * - leaf buffers for far registers
     - none
     - 258
     - 11
   * - ``clk`` at SS before balancing (ps)
     - 434 to 550
     - 431 to 576
     - 462 to 610
   * - ``clk`` at SS after balancing (ps)
     - 516 to 550
     - 554 to 602
     - 580 to 619
   * - delay buffers (gates, leaves)
     - 33, 688
     - 42, 1,014
     - 123, 870
   * - scan links between leaf nets
     - not measured
     - 1,316 of 11,983
     - 1,268 of 12,439
   * - hold buffers (tree, global route), as printed
     - 15,007, 975
     - 5,488, not reached
     - 4,172, 294
   * - hold buffers in the database (tree, global route)
     - 15,007, 15,982
     - not kept
     - 6,807, 7,700

Only the ``axi_aclk`` registers behind a buffer 50 um away (9 and 13
registers) and a few single registers got a leaf buffer of their own. The
tree is deeper than r06's: the split lane gates added 16 gated groups, and
the latest group before balancing came at 610 ps, so balancing to the 90th
percentile brought ``clk`` to 580 to 619 ps at SS. Insertion delay and
spread per clock and corner, from ``reports/*_clocks.txt``:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``clk`` SS (ps)
     - ``clk`` FF (ps)
     - ``axi_aclk`` SS (ps)
     - ``axi_aclk`` FF (ps)
   * - clock tree, placement estimate
     - 576 to 618, mean 599
     - 363 to 394, mean 380
     - 588 to 620, mean 605
     - 343 to 361, mean 354
   * - global route
     - 580 to 634, mean 610
     - 368 to 402, mean 385
     - 593 to 634, mean 611
     - 342 to 366, mean 353
   * - final, extracted
     - 507 to 580, mean 549
     - 322 to 370, mean 346
     - 572 to 602, mean 590
     - 333 to 353, mean 343

These arrivals count from the clock port with the sign-off constraints'
driving cell. Extraction gives the tree about 60 ps less than the global
route estimate at SS and widens the ``clk`` spread from 54 to 73 ps. The
pages arrive at 435 to 488 ps at SS in the final database, 61 ps or more
ahead of the mean register arrival.

Global and detailed routing
---------------------------

Global route had no overflow (M2 19.8%, M3 21.7%, M4 15.7% used). Before its
repair it read WNS -52.1 ps, TNS -9,217 ps and hold -33.6 ps, and after it
-13.2 ps, -46.8 ps and -8.8 ps, with 294 hold buffers. Detailed routing took
74 minutes in eight passes (28,738, 3,720, 2,639 and then 7 violations, to
none), 842,601 um of wire and no antenna violation.

ECO
---

The extracted routed design missed setup by 38.9 ps and hold by 11.1 ps.
The ECO stage took setup to -5.9 ps with 99 threshold swaps that keep the
wires, and hold to -8.1 ps by moving 202 cells on failing hold paths one
flavour slower where setup through them still met. The rest needed routing:
8 larger cells and 9 more swaps brought setup to +3.2 ps against a 3 ps
margin, and 10 hold buffers brought hold to +2.0 ps against a 2 ps margin.
The 190 nets of the 80 changed cells were routed again.

A first ECO attempt on this database ran with swaps only for setup and
stopped at -5.9 ps, so it was stopped while routing and the stage was
changed to size and buffer once routing is needed anyway. A second attempt
with zero margins left setup at -0.001 ps before routing, and was stopped
for the margins above.

Sign-off
--------

``make signoff`` ran as one command on the build folder in which ``make
final`` had built the stages (run r08 at commit 670ab02, whose RTL is
unchanged since b639810). Its own checks all passed: the scan flush of all
sixteen chains and its planted fault, the layout check (outline, 48.40%
starting utilization, SLVT 7.2%, pins, chains), the four-state check, the
views and their read-back with their planted faults, and the per-page
latency, 5 cycles on every page on the RTL and the final netlist, with its
planted fault. The ``signoff`` run gave SIGNOFF FAIL with 24 checks passed:

.. list-table::
   :header-rows: 1

   * - Check
     - r06
     - r08
   * - setup, SS
     - -30.5 ps, 22 endpoints
     - +1.3 ps (``dec_ready`` to ``u_agen_g0.walk[38]``)
   * - hold, FF / TT / SS
     - -17.4 / -5.2 / -0.6 ps
     - +1.0 / +4.6 / +11.7 ps
   * - clock pin slew, TT
     - 67.4 ps on 11 pins
     - 58.8 ps, none over 60
   * - IR drop, VDD / VSS
     - 3.46% / 3.09%
     - 1.11% / 1.55%
   * - signal slew, SS
     - met
     - 26 pins over 320 ps, worst 345.9 ps
   * - power (TT, workload)
     - 216.4 mW
     - 217.3 mW
   * - wire
     - 801,811 um
     - 842,667 um

The checks slack, clocks and ir failed only on their pending rows, which no
longer had anything under them and are removed. Electrical failed on slew at
SS: the QN nets of three ``u_window.window`` flops (SDFHx1, five to seven
loads) and of ``u_writer_g3.in_tone[119]``, which the ECO had moved to RVT
for hold, rise slower than 320 ps on the extracted wires. The ECO repaired
setup and hold on those wires but not slew. The ECO stage now counts slew
misses, repairs them before timing when it routes, and keeps no hold swap
that adds a slew miss; that change has not yet run on r08 at the time of
this record, and ``signoff/pending`` holds the slew miss.

DRC ran on 245 of the die's 1,225 windows, as the command draws them, and
passed; LVS, equivalence, the gate-level bench on the synthesized and final
netlists, coverage (99.16% lines, 98.45% branches) and mutants (30 of 30, 19
of 20 control) passed.

Second ECO
----------

The ECO stage was changed to count slew misses on the extracted wires and,
since ``repair_design`` stopped on the global routes of the routed design
(RSZ-0074), to move each driver of a pin over its limit one flavour faster
where hold through it still meets. Run again on r08's routed database (commit
9eb260d), it found 24 slew misses before any change, cleared all of them
with three drivers made faster, and then repaired setup and hold as before
(99 swaps, 201 cells slower, 8 larger cells, 10 hold buffers, 192 nets
routed again in 51 minutes).

``make signoff`` on that database passed every own check and gave SIGNOFF
FAIL with 27 checks passed and one failed: electrical, only because its
pending row had nothing under it any more. Setup was +0.3 ps, hold +1.0 ps
at FF, the worst signal slew 310.9 ps at SS against 320 ps, clock pin slew
58.8 ps at TT, and IR drop 1.11% and 1.55%. The row was removed.

The whole ``signoff`` run with the empty ``signoff/pending`` on the same
database then ended in SIGNOFF PASS for ``rudp``.
