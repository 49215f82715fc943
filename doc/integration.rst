Integration notes
=================

The ZFW engine is delivered as one hard macro, ``zfw``, to be placed four times in a row in the
radio-unit SoC, one instance per carrier. This note states what the chip must provide and what it can
rely on.

Placement in a row
------------------

The instances abut east to west with the same orientation (R0). Each east pin lies at the same offset
and on the same layer (M4) as its west twin, so the forwarded estimate bus connects by abutment with no
routing. The estimate stream enters the westmost instance and passes through every instance in exactly
two ``core_clk`` cycles, whatever the state of the instance, so instance ``n`` sees the stream ``2n``
cycles after the first.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - west
     - ``west_*``
     - M4
   * - east
     - ``east_*``, at the offsets of their west twins
     - M4
   * - north
     - ``north_*``
     - M5
   * - south
     - ``s_axi_*``, ``core_clk``, ``axi_clk``, ``core_rst_n``, ``axi_rst_n``, ``scan_*``, clocks near the
       middle
     - M5

Signal routing inside the macro uses M1 to M7. M8 and M9 carry power only.

Clocks
------

* ``core_clk`` (983.04 MHz) and ``axi_clk`` (491.52 MHz) must come from one root with rising edges
  aligned, because the block times register transfers between them as ordinary paths.
* The skew between the two clock pins that is not common to both trees must stay within 40 ps at every
  corner. The block's constraints carry this allowance as extra setup and hold uncertainty between the
  clocks.
* The insertion delay inside the block is at most 350 ps at SS. The Liberty views give each port's
  timing against the clock pins, so the chip's tree balances to them.
* The forwarding flops of both edges sit on one clock branch. The pair check of two abutted instances
  uses the Liberty views at SS, TT and FF.

Resets
------

Both resets are active low and may be asserted at any time. Each must be held low for at least 8 cycles
of its own clock. A core reset leaves the forwarded bus running, so an instance can be reset without
cutting the carriers of the instances east of it.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Load the block drives
   * - ``west_*`` in, ``east_*`` out
     - 400 ps, to the abutting instance
     - 4 fF
   * - ``north_*``
     - 560 ps out, 560 ps on ``north_ready``
     - 10 fF, a repeater towards the precoder
   * - ``s_axi_*``
     - 1017 ps of the 2034 ps AXI period
     - 6 fF

Budgets count from the mean clock arrival at the block's registers. Inputs are assumed to be driven by a
``BUFx4_ASAP7_75t_L``.

Power
-----

The supply pins are vertical M9 straps, 2.0 um wide at a 6.24 um pitch, alternating VDD and VSS, 17 of
each: VDD at x = 8.88 um to 108.72 um and VSS at x = 5.76 um to 105.60 um. The pitch divides the die
width, so the straps of abutted instances continue one pattern. M8 and M9 inside the block carry power
only.

* The chip's grid must continue every M9 strap at both its north and south ends. The block's static
  drop is analysed with the supply applied at exactly those 68 points and nowhere else.
* The block takes the whole static IR-drop limit of 2% of the supply from those points to any cell. The
  chip's own drop down to the points is the chip's budget and adds to the block's.
* Each SRAM is counted at 2.5 mW on top of its Liberty power.

Test
----

Scan has eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, shifted at 100 MHz with ``scan_en`` high,
which also opens every clock gate. One chain passes from the ``core_clk`` domain to the ``axi_clk``
domain through a lockup latch. The reset synchronizer flops are not on any chain.

Views
-----

The hand-off views are the GDS, an abstract LEF, the Verilog netlist, SPEF, the SDC of each mode, and
Liberty models at SS, TT and FF, all written from the routed database. Each Liberty model is written in a
session with one corner loaded, from a copy of the SDC without ``set_driving_cell``, so that the fast
model does not take the slow clock-to-output delays and the arcs do not include a driver that the chip
does not have. The README lists which views exist at its commit.
