r12: a clean rebuild of release 1.1 that stopped in the ECO
==========================================================

Run r12 is ``make signoff`` in a fresh clone of commit 4551362 (the RTL,
constraints and flow of release 1.1) with an empty ``build/``, at 8 threads.
It was stopped after 5 hours 18 minutes, 2 hours 49 minutes of them in the
ECO stage, and gave no final database. Its logs are not kept in this
repository; the lines below are those that its report quoted.

Synthesis gave another netlist sample (r11's open item), and the layout
went through every stage to the ECO:

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r12
   * - placement WNS / TNS (ps, ideal clocks)
     - -61.2 / -13,988
     - -123.9 / -22,171
   * - ``clk`` tree at SS after global route, min / mean / max (ps)
     - mean 644.0 (min and max not noted)
     - 554 / 576 / 609
   * - global route WNS / TNS (ps), hold WNS (ps)
     - -14.7 / -232, -10.3
     - -15.2 / -177, -5.7
   * - extracted, before the ECO: setup / hold (ps), slew misses
     - -60.1 / -18.9, 0
     - -14.8 / -9.7, 7

The worst setup paths before the ECO were the configuration paths from
the AXI registers into the sequencer's START check and working descriptor
(``u_regs.gen_desc[0].gen_word[6].word[16]`` to ``u_seq.check_info_most[10]``,
-14.8 ps; ``u_regs.gen_ppdu[0].word[19]`` to ``u_seq.work[188]``) and the
AXI inputs decoded in the cycle of the handshake (``s_axi_awaddr[9]`` to the
clock gate of ``u_regs.gen_desc[3].gen_word[5]``, -10.4 ps;
``s_axi_araddr[7]`` to ``u_regs.s_axi_rdata[20]``).

The ECO::

    eco: 39 threshold swaps, worst setup 0.1 ps
    eco: hold swaps ... worst hold -4.9 ps
    eco: 65 new or resized cells
    eco: 116 nets to route again
    [ERROR DRT-1231] Pin u_writer_g2.gen_lane\[2\].lane_value\[30\]$_SDFF_PN0_/SI does not have access point
    route: 530 violations left, routing again

After DRT-1231 the ECO dropped that net's wires and called the router again
in the same session. All 64 iterations of that call ended at 530
violations (487 metal spacing, 252 of them on M1 and 229 on M2, 23 recheck,
7 shorts, 7 end-of-line keep-out, 4 cut spacing on V5, 2 end-of-line
spacing), many between clock nets (``clknet_0_clk``,
``u_finisher.g_store[0].store_clk``, the writer lane clocks) and VDD or VSS,
none of which the ECO had touched. The extra router call that followed
stayed at 530, at 15 to 24 minutes an iteration, and the run was stopped.
Had it ended, the stage's violation check would have stopped
``make signoff``.

Diagnosis
---------

- The ECO legalized its new cells with no gap to their neighbours. A hold
  buffer placed against a scan flop left no access point on the flop's
  scan input, which is the flop's pin nearest the buffer. The cells of the
  routed design all had access before the ECO, so the access was lost to
  the new neighbour, not to any wire.
- The violations after the second call lay on nets and rails that neither
  call had to route. The first call had stopped inside the router's pin
  access step, after it had read the design, and the second call in the
  same session started from that state rather than from the database
  alone. r09's ECO showed the same sequence (DRT-1231, then 470
  violations). A call in a fresh session on the same database was not
  tried, since r12's database was not kept.
- The extra router calls that commit 13b6050 added restart at full-size
  passes, which took 15 to 24 minutes each on this design, and they
  cannot clear violations that the iterations before them did not clear.

What changed for release 1.2 is in review row X14 and ``runs/r13_clean_checkout.rst``.
