r06: scan, clock tree, routing and the first whole sign-off run
===============================================================

The RTL is that of run r05 (commit 52cc015). Placement comes from the
scripts of commit da03bea, the clock tree from 795b684, global and detailed
routing from 120828f. Every figure below is at SS in the ``func`` mode unless
another corner is named, and rests on the pages' typical-only view, so each
is an estimate.

Scan
----

Placement rebuilds all 11,963 flops as ``SDFHx1`` and stitches sixteen
chains after global placement. The first order ran each chain along a
serpentine over the whole die and left a chain end 480 um from its pin:

.. code-block:: text

   u_writer_g3.gen_lane[1].lane_value[63]/QN   68.9
   wire13886 ... wire13883 BUFx16f            464.9   four repeaters
   scan_out[12] (out)                         573.0   slack -181.3

Chains now run out and back within a stripe of their clock's flops. The
layout check traces 11,979 links, 38 of them through buffers, and the scan
shift test flushes all sixteen chains of the placed netlist (791 or 792
flops on ``clk``, 439 and 440 on ``axi_aclk``).

Timing ``scan_en`` and ``test_mode`` as ordinary inputs at the core period
gave false failures: a 3.5 ns string of slew buffers on ``scan_en`` and up
to 967 ps on every reset and clock gate enable through the reset bypass.
Both pins are constant in every signed-off mode. The tree and route stages
now hold ``test_mode`` as the constraints do and free only ``scan_en``, as a
false path. Placement of this run still freed both.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk`` registers, SS (ps)
     - Pages, SS (ps)
   * - stock tree, pages on its macro tree
     - 424 to 587
     - up to 120 late; 3,952 page inputs missed hold by up to 201 at FF
   * - pages on the nearest register leaf
     - 434 to 550
     - 14 to 116 late
   * - gate and leaf balancing, 721 delay buffers
     - 516 to 550 (mean 533)
     - 442 to 466, 68 to 92 ahead of the mean

``axi_aclk`` then took seven root buffers to reach a mean of 525 ps against
533 ps on ``clk``. Repair after the tree reached setup WNS -47.9 ps and TNS
-142 ps, and inserted 15,007 hold buffers, most of them on scan links
between neighbouring flops (hold margin 12 ps).

Global route
------------

No overflow (M3 the busiest at 21.3%). The repair stage met all but four
endpoints, the clock gate enables of the writer lanes of segment 3:

.. code-block:: text

   u_writer_g3.symbol_count[0]/CLK            584.9   register clock
   ... 9 cells ...
   wire13908 BUFx16f                         1041.6
   u_writer_g3.gen_lane[3].u_gate.u_icg/ENA  1171.8   130 ps of wire, 391 ps slew
   u_writer_g3.gen_lane[3].u_gate.u_icg/CLK   372.1 + 833.3, setup 108.1
   slack                                      -99.5

The gate's clock arrives 213 ps ahead of the registers that compute its
enable, because it sits above a 120-flop subtree that runs up the page
column, and it is placed at the top of that column, far from the writer's
control logic in the south band.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps, FF)
     - Std-cell area (um2)
   * - placement (ideal clocks)
     - -94.2
     - -13,131
     - -6.1
     - 12,041
   * - clock tree, after repair
     - -47.9
     - -142
     - -21.5
     - 13,495
   * - global route, after repair
     - -99.5
     - -458
     - -2.2
     - 13,569

Detailed route and sign-off
---------------------------

Detailed routing converged in eight iterations (25,997, 3,402, 2,212, then
down to 0 violations). The GDS merge found every cell, the pages' cells left
empty since the kit ships them without layout. The whole ``signoff`` run
(``--record``, 25 minutes at 12 jobs) gave:

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.030464 ns, 22 of 27994 endpoints miss, by 0.1991 ns in all
                 hold/func/FF: -0.017415 ns, 15 of 27994 endpoints miss, by 0.06523 ns in all
   FAIL  clocks  slew/func/TT: 67.433 ps (at most 60), 11 of 11963 pins over
   FAIL  ir      drop/VDD: 3.464 % (at most 3); drop/VSS: 3.0856 %
   FAIL  structure  constant outputs s_axi_bresp[0], s_axi_rresp[0]
   FAIL  crossings  10544 crossings with no [[crossing]] entry (clk to axi_aclk)
   PASS  bench, coverage, mutants, gatesim, size, equiv, rtl, placement,
         macros, grid, routing, power, drc, lvs, corners, parasitics,
         electrical, sdc, constrained, exceptions, goals

The last two were configuration: the AXI4-Lite responses of the block are
OKAY or SLVERR, so bit 0 is constant, and the two clocks are related by
construction. With an ``[[allow]]`` entry and ``related_clocks`` both pass in
a run of their own (``--only structure,crossings``). The other misses stand
in ``signoff/pending``.

Extraction changed the picture from global route. The writer gate enables
came back within the limit, and the worst setup paths are now in the
finisher, from ``u_finisher.rotate_select[35]`` (a fan-out of 81 behind two
buffers) to ``update_llr``, launched at 529 ps and captured at 442 ps. The
leaf balance was computed on placement estimates, so the routed tree has
87 ps of skew there. The hold misses are scan links from the lanes of
segment 0 to ``u_writer_g1.in_tone`` across a page column.

The project's own checks on the final layout all passed: the scan shift test
(16 chains, 83 s) and its planted fault, the layout check (utilization 48.00%
at the floorplan and 50.77% now, SLVT 5.9%, pins, 11,979 scan links of which
5,367 pass buffers), the four-state check and the read latency table (5
cycles on all sixteen pages).

Not run: ``make signoff`` as one command (its steps were run one by one),
and DRC on the 980 windows that the deck did not draw.

The next run takes the balance after global route, with routed estimates,
a lower hold margin for scan links, thicker straps over the page columns,
and ``test_mode`` held in placement as in the later stages.
