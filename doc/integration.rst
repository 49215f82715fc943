Integration notes
=================

The ZFW engine is delivered as one hard macro, ``zfw``, 112.32 x 157.248 um. The radio-unit SoC places
it four times in a row, one instance per carrier, and the SRS estimate stream passes through every
instance from west to east. These notes give what the chip must provide and what it can rely on. The
figures of the sections below Release 4.0 come from layout run 21 and sign-off 22 of release 3.0 unless
a figure names another run; the figures of releases 4.2, 4.1 and 4.0 are in their sections.

Release 4.2
-----------

Release 4.2 mends the ingress framing (Interface of the ZFW engine, Group rules). A start beat with the
open group's tag that is not a start of this carrier, after a write of ``CONTROL`` or ``CARRIER``, now
drops the group as aborted, and after a drop loose beats of a new ``CARRIER`` are counted in
``BEATS_IGNORED``. It is a metal-only ECO on release 4.1's routed layout (layout run 28), with no cell
added, removed, moved or resized, and one ECO database, layout run 29, is signed off at both grades.
For the chip:

* Release 4.0's base layers stand, so a chip taped out with them takes release 4.2 on its metal layers
  M1 to M7 and their vias alone, as it takes release 4.1.
* The socket, the abstract LEF's pins, port budgets, north format, weights and latency are unchanged,
  and so are the clocks and their crossings.
* Traffic that keeps the arrival rule sees no change. A stream that restarts the open group's tag after
  ``ENABLE`` is written 0 or ``CARRIER`` moves now loses that group, counted in ``DROP_ABORTED`` and
  flagged in ``ERRORS`` bits 0 and 2, where release 4.1 sent a group made of two groups' beats.
* Every view is written again from layout run 29. ``zfw_spares_taken.txt`` names the 72 spares that
  releases 4.1 and 4.2 took, 59 and 13.

.. list-table:: Figures of release 4.2 by grade (layout run 29)
   :header-rows: 1

   * - Figure
     - 1,105.92 MHz (sign-off 49)
     - 983.04 MHz (sign-off 50)
   * - setup slack at SS / TT / FF
     - +60.6 / +138.5 / +181.0 ps
     - +173.7 / +251.5 / +294.0 ps
   * - hold slack at SS / TT / FF
     - +26.9 / +16.3 / +8.88 ps
     - +26.9 / +16.3 / +8.88 ps
   * - power at the workload, TT (estimate)
     - 38.23 mW, of it 17.37 mW in the SRAMs
     - 35.73 mW, of it 17.19 mW in the SRAMs
   * - static drop, VDD / VSS (estimate)
     - 1.234% / 1.131%, at estimate bank 1
     - 1.186% / 1.089%, at estimate bank 1
   * - abutted pair, setup / hold at SS
     - +418.3 / +246.7 ps
     - +531.4 / +246.7 ps

The Liberty models agree with flat timing within 2.12, 0.49 and 0.37 ps at SS, TT and FF, and the clock
tree and its arrivals are release 4.0's (latest ``core_clk`` arrival 245.0 ps at SS).

Release 4.1
-----------

Release 4.1 adds ``ERRORS`` bits [4:1], a write-1-to-clear flag for each class of event that sets
``GROUP_ERROR`` (Interface of the ZFW engine, Error flags by class). It is a metal-only ECO on release
4.0's routed layout (layout run 27) from the spare cells, with no cell added, removed, moved or resized,
and one ECO database is signed off at both grades. For the chip:

* Release 4.0's base layers stand: every cell, the fill, the clock tree and the supply layers M8 and M9
  are unchanged, so a chip taped out with release 4.0's base layers takes release 4.1 on its metal
  layers M1 to M7 and their vias alone.
* The socket is unchanged: outline, pins with their shapes, layers, edges and order, ports, the abstract
  LEF's pins, port budgets, north format, weights and latency. The flags add crossings between
  ``core_clk`` and ``axi_clk`` timed with the same 40 ps allowance between the clock pins, so the chip's
  limit on that skew is unchanged.
* Software sees a change in ``ERRORS``. Releases 3.1 and 4.0 specify bits [31:1] as 0, and release 4.1
  sets bits [4:1]. A driver that tests the whole word and clears with a write of 0x1 keeps reading the
  class bits after each clear. Such software must test bit 0 alone or write back the value it read.
* Every view is written again from the ECO's database: GDS, LEF, netlist, SPEF, the SDCs of both grades
  and of shift, and the Liberty models at SS, TT and FF. The spare map keeps its ten columns, and
  ``zfw_spares_taken.txt`` names the 59 spares that release 4.1 took and what each does. They are no
  longer free for a fix on the chip's database.
* The south edge has no spare ``axi_clk`` flop left (doc/plan.rst, Release 4.1, Spares left).

.. list-table:: Figures of release 4.1 by grade (layout run 28)
   :header-rows: 1

   * - Figure
     - 1,105.92 MHz (sign-off 38)
     - 983.04 MHz (sign-off 39)
   * - setup slack at SS / TT / FF
     - +60.7 / +138.5 / +181.1 ps
     - +173.7 / +251.5 / +294.2 ps
   * - hold slack at SS / TT / FF
     - +26.9 / +16.3 / +8.89 ps
     - +26.9 / +16.3 / +8.89 ps
   * - power at the workload, TT (estimate)
     - 38.23 mW, of it 17.37 mW in the SRAMs
     - 35.72 mW, of it 17.19 mW in the SRAMs
   * - static drop, VDD / VSS (estimate)
     - 1.234% / 1.131%, at estimate bank 1
     - 1.186% / 1.089%, at estimate bank 1
   * - abutted pair, setup / hold at SS
     - +418.3 / +246.7 ps
     - +531.4 / +246.7 ps

The Liberty models agree with flat timing within 2.12, 0.50 and 0.38 ps at SS, TT and FF, and the clock
arrivals are release 4.0's to within 0.2 ps (latest ``core_clk`` arrival 245.0, 177.9 and 141.7 ps at
SS, TT and FF; ``axi_clk`` 219.3, 162.2 and 130.0 ps). The port budgets and the clock skew the chip
must keep are unchanged.

Release 4.0
-----------

Release 4.0 is the 1,105.92 MHz grade of the block in the same socket, with release 3.1's function. One
layout (layout run 27) is signed off at both grades, so the same macro serves a chip that runs
``core_clk`` at 1,105.92 MHz and ``axi_clk`` at 552.96 MHz and one that runs them at 983.04 and 491.52
MHz. Any clock up to the faster grade's may be used. For the chip:

* The socket is unchanged: outline, pins with their shapes, layers, edges and order, ports, the north
  format, the two-cycle forwarded bus, the idle latency in cycles, the Liberty arc set and the port
  budgets in ps (400 ps west and east, 560 ps north, 1,017 ps on AXI) at both grades. The LEF's pins are
  release 3.1's.
* The base layers are new, so the chip takes every view again. The spares of release 3.1's ECO are
  free again, and the south edge has five spare clusters with ``axi_clk`` flops (Spare cells).
* Each SRAM has its own clock gate. The power and drop at each grade are in the table below.
* The abutted pair meets setup and hold at SS, TT and FF at both grades (``make check-pair``, ``make
  check-pair-base``).

.. list-table:: Figures that differ by grade (layout run 27)
   :header-rows: 1

   * - Figure
     - 1,105.92 MHz (sign-off 30)
     - 983.04 MHz (sign-off 31)
   * - setup slack at SS / TT / FF
     - +60.7 / +138.7 / +181.0 ps
     - +173.8 / +251.8 / +294.0 ps
   * - hold slack at SS / TT / FF
     - +26.9 / +16.3 / +8.88 ps
     - +26.9 / +16.3 / +8.88 ps
   * - power at the workload, TT (estimate)
     - 38.24 mW, of it 17.37 mW in the SRAMs
     - 35.73 mW, of it 17.19 mW in the SRAMs
   * - static drop, VDD / VSS (estimate)
     - 1.234% / 1.131%, at estimate bank 1
     - 1.186% / 1.089%, at estimate bank 1
   * - 69 groups of one carrier at ``LANES`` = 3
     - 82,184 cycles, 74.3 us (budget 150 us)
     - 82,184 cycles, 83.6 us
   * - abutted pair, setup / hold at SS
     - +418.3 / +246.7 ps
     - +531.4 / +246.7 ps

.. list-table:: Latest clock arrival at the block's registers and SRAM pins, without derates (layout run 27)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 245.0 ps
     - 177.9 ps
     - 141.7 ps
   * - ``axi_clk``
     - 219.2 ps
     - 162.1 ps
     - 129.8 ps

The latest arrival is measured by ``make check-clocks`` at SS and by ``make clock-arrivals`` at TT and
FF, over every register and SRAM clock pin, on the extracted wires. The mean arrival, the sign-off's
reference for the port budgets, was 211.2, 154.4 and 122.9 ps for ``core_clk`` at SS, TT and FF in sign-off 30, and 209.2, 155.6 and
125.3 ps for ``axi_clk``. The budget for the insertion delay is 350 ps at SS at both grades.

Release 3.1
-----------

Release 3.1 adds one register, ``ERRORS`` at 0x030. Its bit 0, ``GROUP_ERROR``, tells software that a
group of the carrier was dropped or clamped since it last cleared the flag (Interface of the ZFW engine,
Group error flag). It was made as a metal-only ECO on release 3.0's routed layout from the spare cells,
with no cell added, removed, moved or resized. For the chip:

* Offset 0x030 now answers ``OKAY``, where it answered ``SLVERR`` before. Offsets 0x034 and above still
  answer ``SLVERR``.
* The ports, the pins with their shapes, layers, edges and order, the abstract LEF, the outline, the
  port budgets, the north format, the weights and the latency are release 3.0's. The flag adds two
  crossings between ``core_clk`` and ``axi_clk``, timed with the same 40 ps allowance between the
  clock pins (Clocks), so the chip's limit on that skew is unchanged.
* Every view (GDS, LEF, netlist, SPEF, SDC, and the Liberty models at SS, TT and FF) is written from the
  ECO's database. The spare map keeps its ten columns, and a new list, ``zfw_spares_taken.txt``, names
  the 29 spares that the ECO took and what each does. They are no longer free for a fix on the chip's
  database.
* Software reads ``ERRORS`` in place of ``DROP_NO_BANK``, ``DROP_ABORTED``, ``DROP_LATE`` and
  ``GROUPS_CLAMPED``, and writes 1 to bit 0 to clear it. An event that comes between the read and the
  clear is cleared with the flag. The counters still count every event and only a core reset clears
  them, so software that must account for every group reads them once it finds the flag set.

The timing figures in these notes are still those of layout run 21. On the flow's own timer the first
ECO run gives the same worst setup and hold slacks as layout run 21, to within 0.1 ps, and the sign-off
of release 3.1 will renew the figures.

Release 3.0
-----------

Release 3.0 has the function and the socket of release 2.1 and is laid out again from RTL, with the
clamped-group counter in the RTL and with 31 clusters of spare cells in the base layers. For the chip:

* The ports, the pins with their shapes, layers, edges and order, the outline, the north format, the
  weights, the latency, the port budgets and the form of the timing views are release 2.1's. The
  sign-off holds ports, pins, pin order and outline to release 2.0's routed layout, which release 2.1
  kept.
* The SRAM places, the power grid and the feed points are unchanged.
* The base layers carry spare cells, so that a later fix of a few dozen gates and a few flops can be
  made on the metal layers alone (Spare cells, below). The views include the spare map.

Release 2.1
-----------

Release 2.1 adds one read-only register, ``GROUPS_CLAMPED`` at 0x02C, which counts the groups whose
weights are not zero-forcing weights because the factorization clamped a pivot or a narrowing
saturated (Interface of the ZFW engine, Clamped groups). It was made as an ECO on the routed layout of
release 2.0: no cell of release 2.0 moved or changed size, 396 cells were added and 116 removed. For
the chip:

* Offset 0x02C now answers ``OKAY`` with the count, where it answered ``SLVERR`` before.
* The ports, the pins and their order, the outline, the north format, the weights, the latency and
  the form of the timing views are unchanged. The views are written again from the ECO'd layout.

Release 2.0
-----------

Release 2.0 gives every layer of a group its own power-of-two scale in the normalizer and the expansion
(ZFW engine plan, Arithmetic), so that the weights keep their accuracy when the layers of a group differ
widely in power. The block was laid out again from synthesis with the same outline, pins, power grid,
floorplan and flow. For the chip:

* The weights and group exponents differ bit for bit from those of release 1.x for the same estimates
  and noise variance. Expected values taken from release 1.x no longer apply.
* The ports, the pins, the north format (16-bit Q1.15 I and Q, one signed 8-bit group exponent, the
  order of beats) and the form of the timing views are unchanged.
* The first weight beat of a group comes 6 cycles later than in release 1.x. It is taken 3848, 2825 or
  2569 ``core_clk`` cycles after beat 127 at ``LANES`` = 1, 2 and 3 (Interface of the ZFW engine, Weight
  port).

Row of instances
----------------

All four instances are placed in R0 and abut east to west with no gap, the east edge of one on the west
edge of the next. Each east pin lies at the offset, on the layer and with the size of its west twin, so
the 68 pins of a shared edge connect by abutment and need no routing.

.. list-table:: Pins of each edge (abstract LEF of layout run 21)
   :header-rows: 1

   * - Edge
     - Pins
     - Layer, pitch
     - Position of the pin centres
   * - west
     - ``west_data[63:0]``, ``west_valid``, ``west_start``, ``west_carrier[1:0]``
     - M4, 0.288 um
     - y = 18.444 to 37.740 um
   * - east
     - ``east_data[63:0]``, ``east_valid``, ``east_start``, ``east_carrier[1:0]``
     - M4, 0.288 um
     - the y of each west twin
   * - north
     - ``north_*``
     - M5, 0.384 um
     - x = 55.308 to 86.412 um
   * - south
     - ``s_axi_*``, ``scan_*``, and the clocks and resets near the middle (``core_rst_n``,
       ``core_clk``, ``scan_en``, ``axi_clk``, ``axi_rst_n`` at x = 56.940 to 60.012 um)
     - M5, 0.768 um
     - x = 5.484 to 106.860 um

At each of the three shared edges, ``east_*`` of the western instance meets ``west_*`` of the eastern
one, bit for bit. Two groups of pins are left at the ends of the row:

* The westmost instance takes the stream from the chip's estimate source on its ``west_*`` pins. The
  source must meet the west budget in the port table below, as an abutting instance does, and must hold
  ``west_valid`` low when it has no beat. Where no source is connected, every ``west_*`` input of the
  westmost instance is tied to 0, which the block sees as an idle stream.
* The ``east_*`` outputs of the eastmost instance may be left open. If the chip uses them, their load
  must stay within the 4 fF and the 400 ps at which they were timed.

Every other port (clocks, resets, AXI, north and scan) belongs to its own instance and is connected by
the chip. Each instance keeps the groups whose tag matches its ``CARRIER`` register, so software must
give each instance its own tag and set ``ENABLE``.

The stream passes through each instance in exactly two ``core_clk`` cycles (2034.5 ps), whatever the
state of the instance, reset included. Instance ``n`` (0 at the west end) therefore sees a beat ``2n``
cycles after the westmost instance, and the eastmost ``east_*`` pins carry it 8 cycles after it entered.
The forwarding flops have no reset. Their values are defined two cycles per instance after the source
drives ``west_*`` with ``core_clk`` running. At power-up a core reset of the minimum length, applied
while the source already drives, therefore ends with the forwarding flops of all four instances
defined.

The signals of the block use M2 to M7, and M8 and M9 carry power only. The abstract blocks every layer
from M1 to M8 over the whole die apart from the pins, so the chip routes no signal across the block. M9
holds only the supply pins and is left unblocked, so that the chip's straps can run onto them.

Port timing
-----------

The block was timed with the budgets below. Every input, the clock and reset pins included, is assumed
to be driven by a ``BUFx4_ASAP7_75t_L``. Each budget is the part of the cycle left to the outside of the
block and counts from the mean clock arrival at the block's registers (see Clocks), not from the clock
pin.

.. list-table:: Port budgets
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
     - Load on outputs
   * - west
     - ``west_*``
     - ``core_clk``
     - 400 / -40 ps
     -
     -
   * - east
     - ``east_*``
     - ``core_clk``
     -
     - 400 / -40 ps
     - 4 fF
   * - north
     - ``north_*``
     - ``core_clk``
     - 560 / 0 ps (``north_ready``)
     - 560 / 0 ps
     - 10 fF, a repeater towards the precoder
   * - south AXI
     - ``s_axi_*``
     - ``axi_clk``
     - 1017 / 0 ps
     - 1017 / 0 ps
     - 6 fF
   * - scan, functional mode
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
     - 400 / 0 ps
     - 400 / 0 ps
     - 4 fF
   * - every port, shift mode
     - all but the resets
     - its own clock, 100 MHz
     - 4 ns / 0
     - 4 ns / 0
     - 6 fF

The minimum of -40 ps on ``west_*`` and ``east_*`` is tighter than the specification's 0 ps, so that
each side of an abutted pair keeps its own hold margin. Each west input is captured by a flop next to
its pin and each east output is launched by a flop next to its pin.

Two abutted instances were timed across their shared edge from the Liberty models (``make check-pair``,
layout run 21, in sign-off 22's run), with both instances clocked from one point:

.. list-table:: Worst slack across a shared edge, 68 pins (layout run 21 models)
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - +494.0 ps
     - +250.9 ps
   * - TT
     - +652.3 ps
     - +173.3 ps
   * - FF
     - +735.6 ps
     - +131.2 ps

Skew between the ``core_clk`` pins of two neighbours comes off these slacks. A later clock at the
eastern instance reduces the hold slack, which is smallest at FF.

The models time the inputs of a gate that are tied to one net one at a time, as the sign-off does, and
so does the flat timing that ``make check-views`` holds them to. Synthesis ties inputs together in some
gates of the AXI address decode. A timer that lets such inputs switch together finds these gates
faster. On layout run 29, the database that release 4.2's views are written from, models written with
that joint rule ask for more time than the flat timing with the one-at-a-time rule on 32 AXI arcs by
more than 10 ps, 23 at SS, 5 at TT and 4 at FF (``make views-joint``):

.. list-table:: Joint rule against the models' rule, layout run 29
   :header-rows: 1

   * - Corner
     - Arcs
     - More required with the joint rule
   * - SS
     - hold, ``s_axi_araddr[9:6]`` fall
     - 22.33 ps
   * - SS
     - hold, ``s_axi_awaddr[11:10]`` fall
     - 12.84 ps
   * - SS
     - hold, ``s_axi_araddr[11:10]`` and ``[5:4]`` fall
     - 10.53 to 10.95 ps
   * - SS
     - setup, ``s_axi_awaddr[11:2]``, ``s_axi_awvalid``, ``s_axi_wvalid`` and ``s_axi_wstrb[0]``
     - 10.36 to 12.06 ps (12.06 ps on ``s_axi_awaddr[3]`` rise)
   * - TT
     - hold, ``s_axi_araddr[9:6]`` fall
     - 15.76 ps
   * - TT
     - setup, ``s_axi_awaddr[3]`` rise
     - 10.29 ps
   * - FF
     - hold, ``s_axi_araddr[9:6]`` fall
     - 12.58 ps

The chip's hold margin on ``s_axi_araddr`` and ``s_axi_awaddr`` must cover the hold rows of this table,
and its setup margin on the write address, ``s_axi_awvalid``, ``s_axi_wvalid`` and ``s_axi_wstrb[0]``
the setup rows, because the models as delivered do not carry them. No west, east or north arc differs
by more than 10 ps.

The models' delay arcs (clock to output, max and min) carry no OCV derate, while their setup and hold
checks already include the block's 5% derates. The chip's timer must therefore apply its own derates
(1.05 late, 0.95 early) to the delay arcs and not to the setup and hold checks, which would count them
twice. ``make check-views`` scales the delay arcs by the derates of the functional constraints before
it compares them with the derated flat timing, and ``make check-pair`` applies the same derates to the
models.

Without that scaling, the view checks of layout run 21 give a largest difference of 24.6, 17.6 and
13.6 ps at SS, TT and FF, in place of the scaled figures given under Views. A timer that leaves the
delay arcs without derates is optimistic for both checks. The max clock-to-output reads short, which
hides setup violations at the chip's capturing registers, and the min clock-to-output reads long, which
hides hold violations. Split by arc on layout run 13, the same comparison put 26.5 ps on a max arc
(``scan_out[7]`` from ``axi_clk``) and found the min arcs up to 19.6 ps long at SS (``east_data[41]``).

Clocks
------

``core_clk`` and ``axi_clk`` (1,105.92 and 552.96 MHz, or 983.04 and 491.52 MHz) must come from one
root with rising edges aligned, because the block times transfers between them as ordinary paths.

* The skew between the two clock pins of an instance that is not common to both trees must stay within
  40 ps at every corner. The block's constraints carry it as 40 ps of extra uncertainty between the
  clocks (70 ps setup, 48 ps hold).
* The insertion delay inside the block must stay within the chip's budget of 350 ps at SS.

.. list-table:: Clock arrival at the block's registers, from the clock pin driven by a BUFx4_ASAP7_75t_L
   :header-rows: 1

   * - Clock
     - Corner
     - Mean (sign-off 22)
     - Latest (layout run 21)
     - Budget
   * - ``core_clk``
     - SS
     - 215.4 ps
     - 243.9 ps
     - 350 ps
   * - ``core_clk``
     - TT
     - 157.9 ps
     - not measured
     -
   * - ``core_clk``
     - FF
     - 125.5 ps
     - not measured
     -
   * - ``axi_clk``
     - SS
     - 224.1 ps
     - 233.9 ps
     - 350 ps
   * - ``axi_clk``
     - TT
     - 166.7 ps
     - not measured
     -
   * - ``axi_clk``
     - FF
     - 134.3 ps
     - not measured
     -

The mean is the sign-off's reference for the port budgets, midway between early and late arrival with
the 5% derates, over the rising-edge flops. The latest is the late arrival without derates over every
register and SRAM clock pin (``make check-clocks``), which measures SS only. The six SRAM clock pins
arrive earlier than the flops on purpose, from 178.1 ps at SS, so that SRAM writes need little hold
repair. The ``core_clk`` spare flops hang on leaves of the tree and arrive as the flops around them do.

The Liberty models carry the insertion delay as min and max clock-tree-path arcs against the transition
at the clock pin. They are written without a driver, so they read less than the table above. At SS and
0 ps transition the layout run 21 models give 141.8 to 217.9 ps for ``core_clk`` and 206.7 to 224.7 ps
for ``axi_clk`` (rising edge), SRAM clock pins included. The chip's clock tree can balance to these arcs.

Resets
------

Both resets are active low and asserted asynchronously. Each is synchronized in its own domain, takes
effect at the second rising edge of its clock after the pin falls and ends at the fourth rising edge
after the pin rises. Its clock must therefore run while it is asserted. The chip needs no timing between
a reset pin and its clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Cleared when asserted alone
     - Kept
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles (8.14 ns)
     - datapath, group sequencer, bank states, counters, sequence number, north stream
       (``north_valid`` low)
     - forwarding from west to east, configuration registers
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles (16.3 ns)
     - configuration registers (``ENABLE`` is 0, so no new group is accepted), AXI handshakes
     - groups already accepted, which finish with the configuration they sampled at their start

No port accepts a transfer while the logic behind it is in reset, from the second edge after the pin
falls. In the AXI reset ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` stay low. In the core
reset no west beat is kept and ``north_valid`` is low, but ``east_*`` still follows ``west_*``, so one
instance can be reset without cutting the carriers of the instances east of it.

Power
-----

The supply pins are vertical M9 straps, alternating VDD and VSS.

.. list-table:: M9 supply pins (abstract LEF of layout run 21)
   :header-rows: 1

   * - Rail
     - Straps
     - Centres
     - Extent
   * - VDD
     - 17
     - x = 8.88 to 108.72 um
     - y = 1.071 to 155.529 um
   * - VSS
     - 17
     - x = 5.76 to 105.60 um
     - y = 1.071 to 156.520 um

Every strap is 2.0 um wide at a pitch of 6.24 um. The first strap (VSS) is centred 4.68 um from the
west core edge, which lies 1.08 um inside the die. The pitch divides the die width 18 times, so the
straps of abutted instances stay in one pattern.

The chip's grid must continue every M9 strap at both its north and its south end. The pins stop short
of the die edge (between 0.7 and 1.7 um, as in the table), so each chip strap must run on M9, at the
strap's width, onto its pin shape; the abstract leaves M9 free for this. The static drop was analysed with the supply applied at exactly these 68 points (34 per
rail) and nowhere else.

.. list-table:: Static IR drop from the feed points (sign-off 22)
   :header-rows: 1

   * - Rail
     - Drop
     - Limit
     - Margin
   * - VDD
     - 1.93% (13.5 mV)
     - 2%
     - 0.07 points
   * - VSS
     - 1.79% (12.5 mV)
     - 2%
     - 0.21 points

The analysis in sign-off 22 ran at TT with the activity of the workload, 50.32 mW in all, and found the
worst point in the middle of the west SRAM column (``u_bank_switch.u_bank_1``). The margin on VDD is
thin. It rests on the SRAMs' typical Liberty power plus 2.5 mW for each SRAM, so it is an estimate. The
block takes the whole 2% from the feed points to any cell, and the chip's own drop down to the feed
points adds to it.

Scan
----

Scan has eight chains, ``scan_in[i]`` to ``scan_out[i]``, stitched in layout. Shift runs both
``core_clk`` and ``axi_clk`` at 100 MHz from one root with ``scan_en`` high. ``scan_en`` is also the
test enable of every clock gate, so the chip must hold it low in functional mode. The four reset
synchronizer flops are on no chain, so the patterns cannot set them. Both reset pins must be held high
through shift and capture, and have been high for at least four cycles of each clock before the test
starts.

.. list-table:: Chains in the routed layout (layout run 21)
   :header-rows: 1

   * - Chain
     - Flops
     - Clock
   * - 0 and 1
     - 1434 each
     - ``core_clk``
   * - 2 to 6
     - 1433 each
     - ``core_clk``
   * - 7
     - 1433
     - 1357 flops on ``core_clk``, a lockup latch (``scan_lockup_7``), then 76 flops on ``axi_clk``

The chains hold 11,466 flops, the 31 spare flops among them, taken in the order of the clock tree, so
that the order of bits in a chain follows the tree and not the placement. The spare map gives each
spare flop's chain and place in it. ``make check-chains`` follows each ``scan_in[i]`` through the scan
inputs to its ``scan_out[i]`` in the routed DEF, and the lengths agree with the chain report of the tree
stage, from which the scan shift simulation takes them. The shift constraints carry the same 40 ps
allowance between the two clock pins as the functional ones, and sign-off 22 passed the shift mode at
SS, TT and FF.

Spare cells
-----------

The base layers of release 4.0 hold 34 clusters of spare cells for a later fix on the metal layers
alone. Each cluster has ``NAND2x1``, ``NOR2x1``, two ``INVx1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``,
``AO22x1`` (a mux with one inverter), ``BUFx2``, the hold cells ``HB1xp67`` and ``HB4xp67``, one scan
flop ``SDFHx1``, ``TIEHIx1`` and ``TIELOx1``, all LVT, 476 cells in all. 29 clusters stand on a 21.6 um
grid over the standard-cell area and five (s0 to s4) on the south edge beside the register interface,
sized for a flag for each error class (ZFW engine plan, Spare cells and Release 4.0). Release 3.0 had
two there. Every input is tied to the cluster's low tie and every output is open. The flops of the south
clusters are ``axi_clk`` flops and the others ``core_clk`` flops, each on a leaf of its clock's tree
and in a chain stretch of its domain, so a fix that takes one needs no clock edit and keeps the chains
balanced.

The spare map (``zfw_spares.txt`` among the views) lists each spare with its master, place,
orientation, clock, chain and place in the chain, and the nets on its supply pins. It is what an ECO on
the chip's database works from: the cells to take, where they are and how they are clocked and scanned.
The spares are ``dont_touch`` in the block's database. The chip's tools must not remove or resize them,
nor tie their outputs.

The spares count in the block's cells, area and power. An untaken spare flop captures 0 in functional
mode and shifts with its chain in test. Release 3.0's trial metal-only change took one spare flop and one
hold cell of its cluster within timing and with the base layers unchanged (runs/spare_cells.rst).
Release 3.1 took 29 spares of release 3.0's base layers. Release 4.0 has new base layers with the flag
in the RTL, so all of its spares are free.

SRAM estimates
--------------

``fakeram7_128x64`` comes with one typical Liberty view. The block reads it at SS and FF as well and
derates the SRAM's own delays by 10%, against 5% for the rest. The figures that rest on it are estimates:

* The timing of every path that touches an SRAM at SS and FF. The worst hold slack into an SRAM input at
  FF is +25.7 ps, at a write-data pin of ``u_bank_switch.u_bank_0`` (``make check-sram-hold``, layout
  run 21), against an aim of 15 ps that allows 10% of the SRAM's hold check.
* The power at the workload, 50.32 mW at TT with 31.6 mW of it in the six SRAMs (sign-off 22).
* The static IR drop in the Power section.

Known limits
------------

* Layer-power imbalance (Design review, C5, closed in release 2.0). The weights meet the
  specification's -60 dB NMSE with one layer up to 20 dB weaker than the rest, with layer powers spread
  over 20 dB and with estimates down to an rms of 4 LSB (ZFW engine plan, Accuracy). The weakest layer
  sets the group exponent, so at a spread of 20 dB the stronger layers' own error lies near -57 dB,
  which is stated and not bounded. With two layers correlated at 0.99 the inverse saturates and the
  weights are unusable, while at 0.9 none of 200 channels saturates. From release 2.1 such groups are
  counted in ``GROUPS_CLAMPED``.
* Static IR drop. Release 4.0 reads 1.234% on VDD and 1.131% on VSS at 1,105.92 MHz (sign-off 30) on
  estimated SRAM power, before the chip's own drop is added; release 3.1 read 1.932% at 983.04 MHz
  without the SRAM clock gates. The chip's straps must run onto the pins, because fed at the ends of
  M9 straps that run to the die's edges, as a grid that meets the block only at its boundary would feed
  them, VDD read 2.0641% on release 1.0 (runs/power_grid.rst).
* Hold at FF. The worst hold slack of release 4.0 is +8.88 ps at both grades (sign-off 30 and 31), into
  ``u_gram.active[19]``; release 3.1 had +8.37 ps on the input ``s_axi_rready``. The chip's flat timing
  of the block may read hold a few ps worse than the block alone, so this margin is thin.
* ``scan_out[2]`` and ``scan_out[7]`` are driven by HB1xp67 hold cells: hold repair at FF resized the
  output buffer of ``scan_out[2]`` to one and set two hold cells after that of ``scan_out[7]``. Their
  models allow 23.04 fF (the other scan outputs 92.16 fF), and at the constraints' 4 fF ``scan_out[2]``
  reads a 104 ps transition at SS, so the chip's scan routing should keep their loads small. They are
  test-mode outputs, timed in shift at 100 MHz with a 4 ns budget.

Views
-----

``make`` builds release 4.0's routed layout (``build/pnr/6_final.gds``). ``make views`` writes every
hand-off view into ``build/views`` from that routed database:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - ``zfw.gds``
     - a copy of ``build/pnr/6_final.gds``
   * - abstract
     - ``zfw.lef``
     - pins, with M1 to M8 blocked over the whole die; M9 free for the chip's straps
   * - netlist
     - ``zfw.v``
     - without taps, fill and decoupling cells
   * - parasitics
     - ``zfw.spef``
     - one set of RC rules serves every corner
   * - mode constraints
     - ``zfw_func_1106.sdc``, ``zfw_func.sdc``, ``zfw_shift.sdc``
     - the constraints as read on the routed database, port delays resolved against the routed clock
       tree, at 1,105.92 MHz, at 983.04 MHz and in shift. The functional copies hold ``scan_en`` at 0.
   * - timing models
     - ``zfw_SS.lib``, ``zfw_TT.lib``, ``zfw_FF.lib``
     - the cell's area is the die's, 17,662 um2
   * - spare map
     - ``zfw_spares.txt``
     - one line a spare cell: name, master, place, orientation, clock, chain, supply nets

Each Liberty model is written in a session with only its own corner loaded, because with several
corners loaded every model takes the slow corner's clock-to-output delays. It reads a copy of the
functional SDC without ``set_driving_cell``, so that no arc includes a driver that the chip does not
have. Gates whose inputs carry one signal are timed one input at a time (see Port timing). The models are
written from the 1,105.92 MHz constraints, and their arcs serve both grades, since they do not depend
on the period.

Two checks hold the views to the layout:

* ``make check-views`` checks that every east pin in the LEF sits at the offset, on the layer and with
  the size of its west twin, on the east edge. It then compares every port arc of each Liberty model with
  flat timing of the routed database at SS, TT and FF, which reads the same SDC copy and times gates the
  same way, and requires them to agree within 10 ps. It looks each clock-to-output up at the external
  load plus the output pin's own capacitance, as the chip's timer does (the model carries the block's
  internal output net as that capacitance). On layout run 27 all 68 east pins match, and the largest
  difference over 1346 arcs is 2.05 ps at SS, 0.50 ps at TT and 0.37 ps at FF (the release run of
  83e7ebd). Up to release 4.0's first release run the check looked the arcs up at the external load
  alone, which gave 7.35, 4.95 and 3.60 ps on ``scan_out[6]`` on layout run 21, and 12.10 ps at SS on
  ``scan_out[2]`` on run 27, which failed the bar although the model agrees with flat timing within
  0.2 ps there.
* ``make check-pair`` builds two abutted instances from the Liberty models and times their shared edge
  at SS, TT and FF with the clocks, uncertainty and derates of the functional constraints. The results
  are in the table under Port timing.
