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
onto the pins.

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
