Power grid and static drop
==========================

Sign-off 2 failed the static drop on run 3:

.. code-block:: text

    FAIL  ir  drop/VDD: 8.0516 % (at most 2), 56.4 mV at u_bank_switch.u_bank_1.u_macro (9.44, 73.44)
              drop/VSS: 6.276 % (at most 2), 43.9 mV at u_bank_switch.u_bank_1.u_macro (9.44, 73.056)

The block draws 52.3 mW at the workload, 31.6 mW of it in the six SRAMs with the 2.5 mW each that the
specification adds. The supply reaches the twelve M9 straps only at their north and south ends, 155 um
apart, so the worst point is the middle of the west SRAM column.

Diagnosis
---------

We reran the sign-off's own drop analysis on its database with one group of layers at a time set to
near-zero resistance, from the top down. The unchanged rerun gave the sign-off's figure exactly.

.. list-table:: Share of the VDD drop
   :header-rows: 1

   * - Layers
     - Run 3 grid
     - Run 4 grid
   * - M9 along its length
     - 47.1 mV (84%)
     - 14.6 mV (83%)
   * - M8 and V8
     - 2.6 mV
     - 0.1 mV
   * - M7 and V7
     - 2.5 mV
     - below 0.1 mV
   * - M5 and M6 mesh, SRAM grid, V5 and V6
     - 0.6 mV
     - below 0.1 mV
   * - M4 and below, rails and V1 to V3
     - 3.5 mV
     - 2.9 mV

Fix
---

The drop builds up along M9, so the top two layers take as much metal as the rules allow:

.. list-table::
   :header-rows: 1

   * - Layer
     - Run 3 (width @ pitch, um)
     - Run 4
   * - M9
     - 1.6 @ 18.72
     - 2.0 @ 6.24
   * - M8
     - 1.6 @ 18.72
     - 2.0 @ 6.24
   * - M7
     - 0.544 @ 8.64
     - 0.544 @ 2.88
   * - M6
     - 0.288 @ 5.4
     - 0.544 @ 5.4
   * - M5 core
     - 0.12 @ 6.24
     - 0.6 @ 6.24
   * - M5 over each SRAM
     - 0.12 @ 2.16
     - 0.408 @ 2.16

* M9 is at the deck's width limit of 2.0 um (M9.W.5), with the 1.0 um spacing that long edges need
  (M9.S.8). The pitch of 6.24 um divides the die width 18 times, is a whole number of tracks, and keeps
  every original strap and feed point, because it is the old pitch divided by three.
* M8 is at its LEF maximum width of 2.0 um. M7 and M6 can take only the widths of their LEF width table,
  which ends at 0.544 um, so M7 got more straps instead.
* The cut pitches for V6 and V8 are unchanged.

A further step on M5, M6 and the SRAM grid reached only 2.17% in a trial and would crowd the routing, so
we did not take it.

Result
------

.. list-table:: Trial layouts, the sign-off's own grid, power and drop checks
   :header-rows: 1

   * - Layout
     - VDD
     - VSS
     - Power
   * - run 3
     - 8.05% (56.4 mV)
     - 6.28% (43.9 mV)
     - 52.3 mW
   * - first trial, M5 unchanged
     - 2.64% (18.4 mV)
     - 2.17% (15.2 mV)
     - 52.4 mW
   * - run 4 grid
     - 2.52% (17.7 mV)
     - 2.05% (14.4 mV)
     - 52.6 mW

Routing stays free of overflow and violations, and the drc and routing checks passed on the trial. The
flow's final timing on run 4 reads +42.0 ps of setup on ``core_clk`` at SS and +9.5 ps of hold at FF.

The drop still misses the 2% limit. What is left runs along M9, which is already as wide and as dense as
the rules allow, with the supply reaching each strap only at its ends. With the same grid, a feed at the
middle of each of the twelve fed straps as well would give 1.05% on both rails, a figure from the same
analysis script and not from a sign-off run. Whether the chip can reach the block's M9 straps there is a
question for chip integration, so the block keeps the conservative assumption and the item stays open.

Sign-off 3 on run 4
-------------------

.. code-block:: text

    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 2.5226 % (at most 2), 17.7 mV at u_bank_switch.u_bank_1.u_macro (9.44, 73.44)
          fail drop/VSS: 2.051 % (at most 2), 14.4 mV at u_bank_switch.u_bank_1.u_macro (9.44, 73.056)
    figures: setup_slack_ns=0.053441 hold_slack_ns=0.007886 power_mw=52.551
    SIGNOFF OPEN zfw (not signed off): 27 passed; open: ir

Setup at SS came out 10 ps better than in sign-off 2 (+53.4 ps against +43.4 ps). We did not trace the
cause. Hold at FF is +7.9 ps. Every other check passed.

Second attempt: feed points and floorplan trials
------------------------------------------------

After the grid change the sign-off still fed only the six straps per rail of the old 18.72 um pattern,
while the new pattern has 17 per rail and the chip's grid, which continues the block's pattern, meets
every one of them at the north and south ends. We also tried to move current off M9 in other ways. Each
trial below was built by the real flow in a scratch folder, with clean routing and positive slack, and
judged by the sign-off's own drop script on its database; one was then run through the sign-off's grid,
power and drop checks.

.. list-table:: Trials, VDD and VSS drop
   :header-rows: 1

   * - Trial
     - VDD
     - VSS
     - Setup SS / hold FF, ps
   * - run 4, every third strap fed (sign-off 3)
     - 2.52%
     - 2.05%
     - +42.0 / +9.5
   * - run 4, every strap fed at both ends
     - 1.96%
     - 1.82%
     - unchanged
   * - full-height M7 straps over the west column
     - 2.30%
     - 1.81%
     - +22.5 / +8.3
   * - estimate banks split, two on the channel and two at the top, with that M7
     - 2.12%
     - 1.60%
     - +50.4 / +7.2
   * - estimate banks 2 x 2 in the north-west corner, with that M7 (sign-off checks)
     - 1.90%
     - 1.23%
     - +29.9 / +8.7
   * - run 4 with the M9 straps run to the die's edges
     - 2.12%
     - not read
     - unchanged

A later trial on the same layout ran the M9 straps out to the die's north and south edges, so that the
pins would meet the chip's straps at the boundary. Nothing else in the layout changed, yet the drop with
the same feed points rose to 2.1169% on VDD (``signoff run --only bench,power,ir``), so the straps keep
their ends 1.07 um inside the die, and the abstract leaves M9 unblocked so that the chip's straps can run
onto the pins. The cause is given under Straps run to the die's edges below.

M7 helps only as full-height straps, and costs setup because it takes routing tracks. Moving the banks
towards the fed north end helps most, but the 2 x 2 corner changes the plan's floorplan (one column on
the west edge, above the channel) and lengthens the wires from the banks to the lanes, so it needs a
review of its own before it is taken. We keep the floorplan and feed every strap at both ends, which is
what the integration notes now require of the chip.

Sign-off 5
----------

With every strap fed and the drop rows taken out of signoff/pending, the whole run on run 4 passed:

.. code-block:: text

    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD at the 34 points of power.sources; VSS at the 34 points of power.sources
    figures: setup_slack_ns=0.053441 hold_slack_ns=0.007886 power_mw=52.551
    SIGNOFF PASS zfw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop report of that run reads 1.96% (13.7 mV) on VDD and 1.82% (12.7 mV) on VSS, so VDD leaves 0.04
points of margin. It rests on the SRAMs' typical power plus the specification's
2.5 mW each, so it is an estimate, and the floorplan trials above are the next step if the margin must grow.

Straps run to the die's edges
-----------------------------

We rebuilt the trial in which the M9 straps run out to the die's north and south edges, with pdngen's
own ``-extend_to_boundary`` on the M9 straps of layout run 4 and nothing else changed. The placed cells
and routed nets of the DEF are identical to release 1.0, and only the 34 M9 straps and their pins
differ (y = 0 to 157.248 um instead of 1.071 to 155.529 on VDD and 1.071 to 156.520 on VSS). The power
check gave the same 52.551 mW. With the release's feed points the drop came out as in the first trial:

.. code-block:: text

    FAIL  ir           1 of 2 items passed, 450 s
            fail drop/VDD: 2.1169 % (at most 2), 14.8 mV at u_bank_switch.u_bank_1.u_macro (9.44, 73.44)

The worst point did not move. Every instance's VDD drop rose, by 0.38 to 0.57 mV in the southmost 10 um
and by about 1.5 to 1.9 mV in the northmost 20 um. The north feeds had become weaker, and their share of
the 75.1 mA fell from 42.0 mA to 40.4 mA. VSS rose by 0.03 points only, and most at the south edge.

Cause
~~~~~

The sign-off holds at the supply every solver node inside a square of the strap's width (2 um) centred
on each feed point and clamped to the strap. With the release's straps these squares sit exactly at the
strap ends. The solver puts a node every 0.8 um along a strap, starting 0.4 um from its south end, and a
finer mesh over each V8 via array. Above the last V8 array of a VDD strap (the M8 strap at y = 152.4)
its network has no resistor from the array to the next strap node. Instead, the strap's top node is
joined to the array by one resistor over the whole distance. We read this from the solver's netlist,
written in our own rerun of the sign-off's VDD drop script on both databases. The rerun gave the
sign-off's drop maps unchanged.

* On the release layout the top node (y = 155.071) lies inside the north square (153.529 to 155.529),
  and the feed reaches the last array over one 0.35 ohm resistor.
* With the straps at the edge, the top node is at y = 157.2, above the square (154.0 to 156.0). The
  current leaves the square at y = 155.6, runs 1.6 um up to the top node and 3.9 um back to the array,
  which is 1.10 ohm in all.
* At the south end the square now stops at y = 2.5 instead of 3.071. The current leaves from the
  node at y = 2.0 and runs 5.6 um (1.12 ohm) instead of 4.8 um (0.96 ohm) to the first array.

VSS is fed at y = 155.9, on its last V8 array (M8 at y = 155.52), in both layouts, and only its south
end changed. The metal between each feed point and the nearest array is the same in both layouts.
The rise therefore comes from where the feed squares fall on the solver's nodes, and the grid is no
weaker.

.. list-table:: Where the feed enters the westmost VDD strap (x = 8.88, above the worst SRAM)
   :header-rows: 1

   * - Layout and feed points
     - End
     - Square, y in um
     - Current leaves at y
     - Path to the V8 array
     - Strap at the array, below VDD
   * - release, feed at 1.5 and 155.0
     - south
     - 1.071 to 3.071
     - 3.071
     - 0.96 ohm, 2.71 mA
     - 2.60 mV
   * -
     - north
     - 153.529 to 155.529
     - 155.071
     - 0.35 ohm, 2.90 mA
     - 1.02 mV
   * - to the edges, feed at 1.5 and 155.0
     - south
     - 0.5 to 2.5
     - 2.0
     - 1.12 ohm, 2.78 mA
     - 3.12 mV
   * -
     - north
     - 154.0 to 156.0
     - 155.6, by way of 157.2
     - 1.10 ohm, 2.65 mA
     - 2.91 mV
   * - to the edges, feed at the strap ends
     - south
     - 0 to 2.0
     - 2.0
     - 1.12 ohm, 2.72 mA
     - 3.05 mV
   * -
     - north
     - 155.248 to 157.248
     - 157.2
     - 0.78 ohm, 2.75 mA
     - 2.14 mV

Checks of the cause
~~~~~~~~~~~~~~~~~~~

We fed both layouts at the centres of their first and last V8 arrays (y = 8.88 and 152.4 on VDD, 5.76
and 155.52 on VSS), where the squares cover the via mesh itself and the strap ends carry no current.
The two drop maps then agree within 0.06 mV at every one of the 105,769 supply pins, at 1.7066% and
1.7111% on VDD.

The chip's straps would meet the extended straps at the die's edges and feed them at the strap ends
(y = 0 and 157.248 on both rails). That gives 2.0641% on VDD, over the specification's 2% limit:

.. code-block:: text

    FAIL  ir           1 of 2 items passed, 465 s
            fail drop/VDD: 2.0641 % (at most 2), 14.4 mV at u_bank_switch.u_bank_1.u_macro (9.44, 73.44)

Fed at its ends, the extended VDD strap takes the supply in 1.07 um further from the first V8 array and
1.72 um further from the last one than the release's strap ends, where VDD has 0.04 points of margin.
The south square also holds 2 um of strap at the supply, and a feed on the edge line itself would give
slightly more. The release therefore keeps its straps 1.07 um inside the die, with the chip's straps
running onto the pins as the integration notes require.

.. list-table:: Static drop
   :header-rows: 1

   * - M9 straps
     - Feed points, y in um
     - VDD
     - VSS
     - Run
   * - release 1.0
     - 1.5 and 155.0 (VDD), 1.5 and 155.9 (VSS)
     - 1.9629% (13.7 mV)
     - 1.8189% (12.7 mV)
     - sign-off 8
   * - to the edges
     - the same
     - 2.1169% (14.8 mV)
     - 1.8511% (13.0 mV)
     - a sign-off run with --only bench,power,ir on the trial layout
   * - release 1.0
     - V8 arrays, 8.88 and 152.4 (VDD), 5.76 and 155.52 (VSS)
     - 1.7066% (11.9 mV)
     - 1.7500% (12.2 mV)
     - the same, on release 1.0 with the feed points changed
   * - to the edges
     - the same
     - 1.7111% (12.0 mV)
     - 1.7520% (12.3 mV)
     - the same, on the trial layout with the feed points changed
   * - to the edges
     - strap ends, 0 and 157.248 on both rails
     - 2.0641% (14.4 mV)
     - 1.8539% (13.0 mV)
     - the same, on the trial layout with the feed points changed

Sign-off 8 is the release run. The worst point on both rails is at u_bank_switch.u_bank_1.u_macro in
every run. The feed points were changed in a scratch copy of the sign-off configuration with the same
limits.

Not run
~~~~~~~

* The trial layout went through bench, power and ir only. It had no drc, lvs, grid, routing or timing
  run, and its abstract was not built.
* The resistances in the first table come from the solver's netlist in our own rerun, and the currents
  from the sign-off runs' current files. The voltages at the arrays are their products, not figures
  that the sign-off reports.
* We did not find out why the solver joins the strap's top node rather than the next one to the last
  array, and no other solver was tried.
