Lane count from the first synthesis
===================================

The plan leaves ``LANES`` between 1 and 3 and sizes the block at about 50,000 cells. We synthesized the
full design at each lane count with the same script, constraints and SS Liberty (LVT and SLVT), before
any scan swap or repair, and took the count closest to the estimate.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Area (um2, SRAMs included)
     - G (cycles)
   * - 1
     - 36,057
     - 10,359
     - 7,778
     - 2048
   * - 2
     - 39,559
     - 10,762
     - 8,299
     - 1152
   * - 3
     - 42,947
     - 11,160
     - 8,818
     - 1152

``LANES`` = 3 is the nearest to 50,000 cells, so the top's default is now 3. G stays 1152 cycles
because the Gram lane sets it from two lanes on, and the expansion then takes 768 cycles a group, which
leaves it 384 idle cycles a group of margin against a stalled ``north_ready``. The model gives
``carrier_cycles`` of 82,172 at three lanes.

Each figure is the synthesis tool's own count, which includes buffers and ties. The estimate of 50,000
stays about 14% above what the design needs. No logic was added to reach it.
