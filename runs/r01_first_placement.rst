r01: first full-size synthesis and placement
============================================

The first synthesis of the whole RTL (WINDOW_LLRS 192) gave 96,902 cells
and 11,141 um2 of standard cells at the SS corner, against the plan's
estimate of 50,000 cells and 9,000 um2. The floorplan script sized the core
from it at 48% (482.4 x 241.1 um). The first timing-driven placement, with
ideal clocks, repair_design and no repair_timing, missed setup at SS:

.. code-block:: text

   tns max -6047.72
   worst slack max -56.76
   worst slack min -14.70

The scan enable and test mode pins were held by case analysis during
placement, so the resizer left their nets alone although they reach every
clock gate and reset: they arrived with up to 2 ns of slew. The placement
script now lifts that case analysis while it buffers and repairs, and reads
the constraints again for the reports (r02).

The layout picture showed most of the logic packed into the 108 um gap
between columns 1 and 2 and the south band beside it, with the segment pack
registers in the pair channels.
