Error flags by class as a metal-only ECO (release 4.1)
=======================================================

Release 4.1 adds ``ERRORS`` bits [4:1] (doc/interface.rst, Error flags by class) on the metal layers of
release 4.0. Layout run 28 is the ECO on a copy of layout run 27's routed database (DEF MD5
7b8e50e54c1218fda83ca9662548adbe): the stages ``7_1_eco_edit``, ``7_2_eco_route`` and ``6_final`` under
build/eco/pnr (eco/eco.mk). Its routed DEF has MD5 9b6d519157643aa3c15234a4dd4c6b89 and comes out bit
for bit on every rebuild. The patched RTL (eco/rtl.patch) is resynthesized with the release's script at
1,105.92 MHz into the equivalence reference, 46,536 cells against release 4.0's 46,269.

Spares against release 4.0's sizing
-----------------------------------

Counted from the patch before any mapping (doc/plan.rst, Release 4.1, Spare count), the change needs 5
``axi_clk`` flops, 5 ``core_clk`` flops and 34 two-input AND/OR functions, with inverters for polarity,
a buffer for the core reset and hold cells on top. Release 4.0 sized the spares for about 25 AND/OR
functions beside the register interface against the 25 cells of the five south clusters and 15 of g1_0
to g3_0:

.. list-table::
   :header-rows: 1

   * - Resource
     - Needed
     - In the sized clusters (s0 to s4, g1_0 to g3_0)
     - Held
   * - ``axi_clk`` flops
     - 5
     - 5
     - yes
   * - ``core_clk`` flops
     - 5
     - 3
     - no, 2 short: the flags of bits 1 and 4 take the flops of g2_1 and g3_1
   * - two-input AND/OR functions
     - 34
     - 40
     - yes, over the estimate of 25

Mapped with AO22 and AOI22 in their full forms the change takes 59 spares in 11 clusters: 26 AND/OR-type
cells (9 AO22, 5 AOI22, 4 OAI22, 3 NAND2, 5 NOR2), a sixth NOR2 with one input on the low tie as an
inverter, 10 inverters, 3 buffers, 9 hold cells and the 10 flops. ``6_final_spares_taken.txt``
(``zfw_spares_taken.txt`` in the views) lists each with the net it drives and why, and
``7_1_eco_changes.rpt`` lists every pin with the net it leaves and the net it joins.

How the change list was found
-----------------------------

Every trial ran the three stages on the same base in about a minute, and was judged by the flow's
timer against the bars of the plan: setup against release 4.0 endpoint by endpoint, and hold, where no
old endpoint may lose more than 1 ps at SS or FF. Each failure was traced to the nets that the change
rerouted, by the coupling that the SPEF gave the victim's nets before and after, and by the wires of the
base's DEF that ran beside them.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Largest hold loss, SS / FF
     - Cause
   * - A
     - taps on the AXI reset branch (37 loads), the ``wdata`` port nets, three core reset branches; read
       data joined ahead of the hold cells
     - 6.1 / 3.2 ps, ``NOISE_VAR`` bit 0; ``north_valid`` lost 3.6 ps of setup
     - the rerouted port nets and reset branch, not told apart in this trial; the core reset branches
       carry ``north_valid``'s worst path
   * - B
     - the core reset once, from its 10-load branch, through a spare buffer; the AXI reset through
       ``awready``'s AND2
     - 5.1 / 2.7 ps, the same bit
     - the port net of ``wdata[4]`` rerouted away from that of ``wdata[0]`` (1.05 to 0.18 fF of
       coupling)
   * - C
     - clear bits from the noise registers' AND2 of reset and data
     - 4.1 / 2.0 ps, ``NOISE_VAR`` bit 6
     - the port buffer net of ``awaddr[3]`` rerouted; a variant that took the AXI reset at its
       synchronizer's output, which also drives a scan chain, cost the scan input of
       ``s_axi_rdata[31]`` 3.4 ps more
   * - D
     - the read data joined behind the hold cells, address bit 3 through its inverter
     - 1.06 / 1.57 ps, ``NOISE_VAR`` bit 0 and ``fill_nv[5]``
     - the AND2 net of ``wdata[1]`` tapped from s3, and the s3 flop's chain net
   * - E
     - strobe flop in s3, clear bit 1's AND in s0
     - 0.66 / 1.6 to 1.9 ps, ``fill_nv[5]``, with the s3 flop in each of its four roles and with its
       output taken beside s1
     - the s3 flop's chain net ran 12 um on M6 beside the net that carries ``NOISE_VAR`` bit 5 into the
       core, and every new route of it runs elsewhere (0.77 fF less on that net)
   * - F (run 28)
     - s0's spare buffer input on that net as a load
     - 0.81 / 0.36 ps
     -

A first trial sign-off of F's configuration at the grade (sign-off 36, before the tests patch) passed
``frozen`` 9 of 9 and every layout, timing and power check, failed ``bench`` on the frozen testbench as
expected (``ERRORS`` read 0x5 after an aborted group), and failed the goal ``cells_added`` at 1: clear
bit 1's inverter was an XOR2 on s0's high tie, and that tie had no connection in release 4.0. The
inverter is now a NOR2 with one input left on the low tie, and the count is 0.

Hold chains
-----------

The edit tries each crossing with no hold cell, then the cluster's ``HB1xp67``, then its ``HB4xp67``,
then both, on estimated wires for the touched nets, and keeps the first that gives 18 ps at both corners
on the paths through the crossing. The margin was 14 ps at first, and the flag of bit 1 came out of the
trial with 15.6 ps and out of extraction with 11.0 ps, so it was raised by 4 ps. Trial and extracted
figures of layout run 28 (extracted: ``6_final_eco_pins.rpt``, worst path to the pin from any start):

.. list-table::
   :header-rows: 1

   * - Crossing or path
     - Chain
     - Trial FF / SS
     - D pin
     - Extracted FF / SS / setup SS
   * - write ports to the strobe
     - none
     - 51.1 / 114.0
     - ``spare_s3_flop``
     - 51.8 / 116.1 / 389.7
   * - write ports to clear bits 1, 2, 4
     - none
     - 35.5, 47.8, 18.3
     - ``spare_s2``, ``s4``, ``s1_flop``
     - 36.5, 45.9, 17.4
   * - write ports to clear bit 3
     - ``HB1xp67`` of s0
     - 24.8 / 66.0
     - ``spare_s0_flop``
     - 25.9 / 68.2 / 353.7
   * - strobe to its copy
     - ``BUFx2`` of s1 (the tap beside s1)
     - 21.3 / 86.0
     - ``spare_g2_0_flop``
     - 25.0 / 93.7 / 433.4
   * - clear bits 1 to 4 to their flags
     - ``HB1xp67`` of g2_1, ``HB4xp67`` of g3_0 and g1_0, none
     - 23.0, 38.6, 43.4, 23.8
     - flags 1 to 4
     - 20.7, 37.5, 42.5, 18.9
   * - flags 1 to 4 to the read data
     - ``HB4xp67`` of g2_1; ``HB1xp67`` of g3_0 with ``HB4xp67`` of g4_0; ``HB1xp67`` of g1_0;
       ``HB4xp67`` of g3_1
     - 36.9, 59.2, 32.3, 48.4
     - ``s_axi_rdata[1]`` to ``[4]``
     - 33.0, 29.0, 26.0, 29.2

Every new or changed D pin keeps at least 17.4 ps at FF and 50.7 ps at SS, and 176.4 ps of setup at SS
(``s_axi_rdata[4]``, the core-in-reset bit's path, 237.8 ps in release 4.0).

Route and extraction
--------------------

The incremental global route took the 89 nets of the change list (41 of release 4.0 and 48 new), and
the detailed router routed them with 0 violations, 0 antenna violations and no DRT-1231 retry. It moved
no neighbour: 89 nets differ from layout run 27's DEF (``make eco-rerouted``), and 55,632 keep their
wires. The three stages take about a minute on 4 threads. The ten flops keep their chain places, and
the last stage walked all eight chains against release 4.0's chain report. ``make eco-chains-fails``
runs that stage against the report with two flops of chain 3 swapped, and it stops with ``1 scan
chains differ from the base's chain report``.

Timing against release 4.0
--------------------------

Each comparison lists every endpoint under 200 ps of setup at SS at 1,105.92 MHz, or under 100 ps of
hold at SS and FF, in the functional mode (``scan_en`` low), on one timer for both databases. On the
flow's timer the lists come from the edit stage before any change and from the last stage. On the
sign-off's timer they come from the database and SS parasitics of a sign-off run: sign-off 38 for the
ECO and a slack-only run of ``signoff/zfw_1106.toml`` on layout run 27 for the base, timed by OpenROAD
(tools/README.rst, Setup on the sign-off's timer). From the release run of 26ebe5b::

    flow's timer (make eco-setup)
    endpoints under 200 ps: base 1860, eco 1862; new or changed D pins 14; moved 324; under 100 ps in the base 722
    worst: base 55.0 ps, eco 55.0 ps, floor 50.0 ps
    PASS setup_compare
    sign-off's timer (make eco-signoff-setup)
    endpoints under 200 ps: base 1745, eco 1747; new or changed D pins 14; moved 225; under 100 ps in the base 623
    worst: base 60.8 ps, eco 60.7 ps, floor 55.7 ps
    PASS setup_compare
    hold (make eco-hold)
    slow: endpoints under 100 ps: base 19436, eco 19440; worst base 27.4 ps, eco 27.4 ps; 246 lost, 725 gained, largest loss 0.8 ps
    fast: endpoints under 100 ps: base 23126, eco 23136; worst base 9.4 ps, eco 9.4 ps; 97 lost, 735 gained, largest loss 0.4 ps
    PASS hold_compare

The largest setup loss of an endpoint under 100 ps in release 4.0 is 0.24 ps on the flow's timer and
0.60 ps on the sign-off's, both at ``u_normalize.shift_round_im[17]`` (95.9 to 95.3 ps on the
sign-off's). Over all listed endpoints it is 0.76 ps (``u_control.count[2][13]``, 131.5 to 130.7 ps,
flow's timer). The least setup of a new or rewired endpoint is ``s_axi_rdata[4]``, 176.4 ps on the
flow's timer and 189.2 ps on the sign-off's. The largest hold loss is 0.81 ps at SS and 0.36 ps at FF,
both at ``u_control.count[4][13]`` (96.4 to 95.6 ps at SS). Each comparison fails on its broken case:
6 ps off one endpoint between 70 and 100 ps (flow's timer), a changed D pin at 95 ps (sign-off's
timer), and a 2 ps hold loss beside a 5 ps gain.

Before and after
----------------

Release 4.0 is sign-off 33 and 34 on layout run 27, and release 4.1 sign-off 38 and 39 on layout run
28, both from clean checkouts (runs/release.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0
     - Release 4.1
   * - setup at SS, 1,105.92 / 983.04 MHz, sign-off's timer (ps)
     - +60.75 / +173.78
     - +60.68 / +173.72
   * - setup at SS, 1,105.92 MHz, flow's timer (ps)
     - +55.01
     - +54.96
   * - hold at SS / FF, sign-off's timer (ps)
     - +26.91 / +8.88
     - +26.91 / +8.89
   * - hold at SS / FF, flow's timer, functional mode (ps)
     - +27.4 / +9.4
     - +27.4 / +9.4
   * - largest loss, setup, under 100 ps (ps)
     -
     - 0.24 flow's, 0.60 sign-off's (``shift_round_im[17]``)
   * - largest loss, hold, SS / FF (ps)
     -
     - 0.81 / 0.36 (``count[4][13]``)
   * - SRAM-pin hold at FF (ps, ``check-sram-hold``)
     - +23.6
     - +23.6
   * - power at 1,105.92 / 983.04 MHz (mW)
     - 38.236 / 35.731
     - 38.228 / 35.723
   * - static drop VDD / VSS at 1,105.92 MHz (%)
     - 1.2341 / 1.1310
     - 1.2339 / 1.1309
   * - static drop VDD / VSS at 983.04 MHz (%)
     - 1.1859 / 1.0891
     - 1.1856 / 1.0890
   * - wire length (um), vias
     - 288,585.8, 544,130
     - 289,397.4, 544,608
   * - cells added, removed, moved, resized; nets rerouted
     -
     - 0, 0, 0, 0; 89 (goal at most 100)
   * - views: largest model difference SS / TT / FF (ps)
     - 2.05 / 0.50 / 0.37
     - 2.12 / 0.50 / 0.38
   * - pair at SS, setup / hold (ps), 1,105.92 MHz
     - +418.3 / +246.7
     - +418.3 / +246.7

The power differs by 9 uW at each grade and the drop follows it. Both are the sign-off's estimates from
the workload's activity on each netlist.

DRC windows
-----------

The sign-off samples 39 of the die's 192 windows a draw, so the rerouted nets need not all lie in a
checked one. ``eco/drc_windows.py`` reads each window's area from its V0 shapes and lists the rerouted
nets with a wire segment in a window. The default draw of sign-off 39 covered 64 of the 89 nets. Three
further draws on the same database in the working checkout, ``signoff run signoff/zfw_1106-eco.toml
--only drc --seed 2``, ``--seed 3`` and ``--seed 4`` (sign-off 41 to 43), passed with 0 violations, and
with them all 89 nets have a wire in a checked window (71 after seed 2).

Not run or open
---------------

* ``make eco-equiv-final`` ended without an answer: with no reset named, the equivalence tool found no
  relation between the registers of the ECO's routed netlist and the patched RTL (``INCONCLUSIVE``, 265
  s). Release 3.1's run gave no answer either, with and without the resets. ``make eco-equiv`` proves
  the resynthesis equal to the patched RTL, and the sign-off's ``equiv`` (the ECO's netlist against the
  resynthesis) and ``rtl`` passed in sign-off 38 and 39.
* The hold comparison lists endpoints under 100 ps at each corner. An endpoint over 100 ps in both
  lists is not compared, and its hold stays far above the bar.
* The crossings' hold cells were chosen on estimated wires for the touched nets. The extracted figures
  are the record, and the trial margin was raised once to keep them at 17.4 ps or more at FF.
* The load on the ``NOISE_VAR`` bit 5 crossing net gives back coupling that the s3 flop's chain net
  took away, measured on the flow's extraction alone.
