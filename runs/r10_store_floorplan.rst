r10: the repetition store in the frozen outline, to global route
=================================================================

Run r10 took the RTL with the whole-codeword repetition store (review row
X2) and the unequal-subblock MRUs (review row X3) through placement, the
clock tree and global route, to judge the seventeenth SRAM macro in the
frozen outline. It ran at commit b9fef91, which merged the store RTL (bench,
coverage and mutants passed on it) with a floorplan that places the store.
That commit and the store RTL never landed on main and are not in this
repository. The run was stopped after global route by plan.

Floorplan
---------

The store (``u_finisher.u_store.u_sram``) stands on the lower macro row in
the centre gap, one column gap east of the segment 1 column, at (201.15,
43.20) um and mirrored (``MY``) so that its pins face the finisher logic in
the rest of the gap. The floorplan stops on any other macro that is not a
page of a pair. Its guard against an overfilled core counts the cells and
the sixteen pages for which the outline was frozen; the store is reported
on top.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 (sixteen pages)
     - r10 (with the store)
   * - cells after synthesis
     - 92,905
     - 89,277
   * - standard-cell area after synthesis (um2)
     - 10,850
     - 10,372
   * - starting utilization, all macros
     - 48.40%
     - 50.42%
   * - placement WNS / TNS (ps, ideal clocks)
     - -102.8 / -15,453
     - -123.7 / -26,080
   * - clock tree WNS / TNS after repair (ps)
     - -14.6 / -261
     - -52.0 / -2,339
   * - hold buffers in the database, tree / global route
     - 6,807 / 7,700
     - 6,898 / 7,433
   * - ``clk`` at SS after global route, min / mean / max (ps)
     - 580 / 610 / 634
     - 567 / 589 / 647
   * - global route overflow
     - 0
     - 0 (M2 19.1%, M3 22.7%, M4 15.5%)
   * - global route WNS / TNS after repair (ps)
     - -13.2 / -47
     - -46.4 / -2,007

The layout check's utilization verdict counts every macro against the
specified 48% +- 0.5, so it fails at 50.42% on this design. The starting
utilization of the specification was set for the sixteen pages; with the
store inside the frozen die it cannot hold.

Paths
-----

After global route the worst paths are no longer inside one clock:

::

    Startpoint u_regs.gen_ppdu[0].word[19] (axi_aclk, arrives 645.1 ps)
    place10936/Y  BUFx10  78 loads  75.1 fF
    _132487_/Y    OA211x2           264.8 ps (wire across the centre gap)
    Endpoint   u_seq.work[15] (clk, arrives 544.0 ps)        slack -46.4 ps

The two clocks are balanced to within 10 ps of each other's mean (589 and
599 ps at SS after global route), but the launching ``axi_aclk`` register
arrives at 645 ps with the late derate and the capturing ``clk`` register,
one of the earliest of its tree, at 544 ps with the early derate. The
decode of the PPDU configuration then fans out to 78 loads across the
centre gap, where the store pushes the sequencer east. At the clock tree the worst path was
``dec_ready`` to ``u_agen_g3.read_enable_s1`` (-52.0 ps), 69 ps of wire to
the east end of the die into a register 71 ps ahead of the mean arrival,
and the gated ``axi_aclk`` writes of the descriptor words (-46.2 ps, the
gates clocked 155 ps before the mean).

Next
----

Before this design is routed, the PPDU configuration decode must be cloned
near the sequencer or taken a cycle earlier, the early ``clk`` leaves of the
sequencer must be brought to the mean, and ``dec_ready`` needs a copy per
address generator placed near it. The starting utilization target must be
restated for seventeen macros. None of this was run.

The picture ``r10_store_grt.png`` shows the global-routed design (pages and
store in blue).

Global route again, constraints read on the wires
-------------------------------------------------

After commit 13b6050 (global route reads the constraints again after its
first estimate, so that the port budgets count from the register that
sign-off picks; see ``r11_clean_checkout.rst``), main was merged into the
store work (b5613f7, also not in this repository) and ``make grt`` ran again on r10's tree database; no earlier
stage had changed inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r10, global route again
   * - setup WNS / TNS after repair (ps)
     - -46.4 / -2,007
     - -31.6 / -1,781
   * - hold WNS after repair (ps, FF)
     - -12.1
     - -13.6
   * - hold repair: endpoints, buffers inserted (RSZ-0046, RSZ-0032)
     - (not noted)
     - 635, 585

The worst path is now ``dec_ready`` into the walk registers of address
generator 1 (-31.6 ps, through fourteen stages after a 375 ps input budget
counted from a register at 629 ps, into a register at 558 ps), and the AXI
read multiplexer from ``s_axi_araddr[7]`` misses by up to 11.6 ps. The
``dec_ready`` copy per address generator named above is still the next
step; nothing else was run.
