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
