Per-layer scale (release 2.0)
=============================

Release 2.0 gives every layer its own power-of-two scale (review item C5, doc/plan.rst, Arithmetic).
The RTL freeze was lifted for this change alone: the normalizer, the factor unit's exponent state and
product rounding, and the expansion changed at commit 15d7cd7. The flow, constraints, outline, pins,
grid and floorplan are those of release 1.1, and the layout was rebuilt from synthesis. Three layout
runs and two whole sign-offs led to the release build.

Layout runs 11 to 13
--------------------

Run 11 is the first layout of the new RTL with the flow of release 1.1. It closed at the flow's own
figures (setup +55.0 ps at SS, hold +25.8 / +8.6 ps at SS / FF, no router violation), and sign-off 12
on it failed two checks::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 85.27 ps (at most 60), scan_lockup_7/CLK; 1 of 11419 pins over
    FAIL clocks core_clk skew 108.6 ps over 80 ps          (make check-clocks)

Both came from the lockup latch of chain 7. The clock tree stage restitches the chains along the tree
and moves the latch to the end of ``core_clk``'s new stretch. The tree had been built with the latch
where placement left it, so in run 11 its leaf buffer stood 177 um away, at (107.8, 25.1) um against
(25.3, 120.2) um, and drove the latch alone. Run 12 hung the latch on the nearest leaf of the ungated
``core_clk`` tree (18 um away). The slew was then fine, but the skew stayed at 108.8 ps, since an
ungated leaf sits above the clock gates and reached the latch at 143 ps against 185 ps for the
earliest SRAM and 225 ps or more for the flops. Run 13 (commit e4bc073) puts the latch on the clock
net of the flop that launches into it, which is also where a lockup latch belongs for shift hold. The
orphaned leaf buffer is removed. The skew came down to 65.4 ps at sign-off.

The RTL adds about 1,600 cells in the outline that was sized at 56% at the first freeze, so the plan
check failed the start at 58.75% against 56 +/- 2 in sign-off 13's project checks. The outline stays,
as the change requires, and the check now holds the start to the plan's 58.75% (commit 43d6a49).

.. list-table:: Flow figures, ``core_clk``, ps
   :header-rows: 1

   * - Run
     - Change
     - Setup SS
     - Hold SS / FF
     - Router violations
   * - 11
     - new RTL, flow of release 1.1
     - +55.0
     - +25.8 / +8.6
     - 0
   * - 12
     - lockup latch on the nearest ungated leaf
     - +55.1
     - +27.5 / +9.8
     - 0
   * - 13
     - lockup latch on its launching flop's clock
     - +55.0
     - +27.6 / +9.4
     - 0

Sign-off 13 on run 13 passed every check but ``record``, whose figures are those of release 1.1, and
every project check but the plan check's starting utilization, which is renewed above.

Power budget
------------

The change has a budget of 1.0 mW at TT at the workload (review item L4). We read it first at
placement, with ``scripts/placed_power.tcl``: the placed database at TT with wires estimated from the
placement, and the switching activity of every pin from the sign-off's gate-level run of the workload on
the placed netlist (``signoff run --only power`` on ``3_place.def``, whose power check then stops at
extraction, since nothing is routed). The clock is ideal at placement and the SRAMs carry their Liberty
power only, so the figures compare the two placements with each other and not with sign-off.

.. list-table:: Power at placement, TT, workload activity, mW
   :header-rows: 1

   * - Group
     - Release 1.1 (layout run 10's placement)
     - Release 2.0 (layout run 13's placement)
   * - sequential
     - 10.936
     - 9.524
   * - combinational
     - 6.239
     - 5.607
   * - clock
     - 0.735
     - 0.759
   * - standard cells in all
     - 17.910
     - 15.889
   * - SRAMs (Liberty only)
     - 16.659
     - 16.660

The change saves 2.0 mW at placement instead of spending up to 1.0 mW. Most of it is the normalizer's
eight-deep holding line of 40-bit entries, which was clocked every cycle and is gone, and the lanes'
three products in place of four. Sign-off 13 confirms it at 50.061 mW against 52.330 mW, and the drop
on VDD falls from 1.9587% to 1.9284% at the same feed points, so the grid and the floorplan stay.

Before and after
----------------

Release 1.1 is layout run 10 with sign-off 10, release 2.0 layout run 13 with sign-off 13, unless a
row says otherwise. Cells by unit come from one synthesis of each RTL with every unit kept as its own
module (commits e5cc656 and 15d7cd7, a scratch run beside the flow, which flattens).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - Cells by unit: normalizer / factor (own logic and sequencer) / factor cell / reciprocal square root
     - 2,668 / 5,058 / 6,625 / 1,326
     - 2,101 / 6,538 / 6,653 / 1,351
   * - Cells by unit: expansion (own logic) / three lanes / two rounders
     - 4,421 / 11,129 / 773
     - 5,042 / 11,762 / 805
   * - Cells by unit: Gram / bank switch / weight output / control and the rest
     - 9,312 / 734 / 1,104 / 2,401
     - 9,302 / 734 / 1,088 / 2,419
   * - Cells from the flat synthesis of the flow (sign-off ``synth_cells``)
     - 43,037
     - 44,659
   * - Logic cells placed, without taps and fill
     - 47,815
     - 48,651
   * - Standard-cell area, utilization
     - 8,136.0 um2, 60.91%
     - 8,310.0 um2, 61.93%
   * - Setup slack at SS (sign-off)
     - +62.3 ps
     - +61.7 ps
   * - Hold slack at SS / FF (sign-off)
     - +25.4 / +9.2 ps
     - +26.9 / +7.2 ps
   * - Power at the workload, TT
     - 52.330 mW
     - 50.061 mW
   * - of it SRAMs (estimate)
     - 31.646 mW
     - 31.647 mW
   * - standard cells, internal / switching / leakage
     - 13.485 / 7.122 / 0.077 mW
     - 11.742 / 6.592 / 0.080 mW
   * - Static drop, VDD / VSS
     - 1.9587% / 1.8151%
     - 1.9284% / 1.7894%
   * - Hold cells added by repair (``scripts/hold_cells.py``)
     - 1,930
     - 1,807
   * - of them shift-only / functional (into SRAMs) / west / east
     - 97 / 1,556 (74) / 209 / 68
     - 118 / 1,407 (95) / 205 / 77
   * - SLVT share of logic cells
     - 2.46%
     - 2.85%
   * - ``core_clk`` insertion min / mean / max, skew
     - 169.4 / 220.7 / 241.1 ps, 71.7 ps
     - 184.5 / 233.9 / 250.0 ps, 65.4 ps
   * - Wire length
     - 269,602 um
     - 277,907 um
   * - Idle latency, beat 127 to the first weight beat, ``LANES`` = 1 / 2 / 3
     - 3842 / 2819 / 2563 cycles
     - 3848 / 2825 / 2569 cycles
   * - ``carrier_cycles``, bench, ``LANES`` = 3
     - 82,178
     - 82,184
   * - ``carrier_cycles``, bench, ``LANES`` = 1 / 2 (``make bench-lanes``)
     - not run at the top level
     - 145,287 / 82,440
   * - Factor unit, first issue to ``inv_ready``
     - 603 cycles
     - 615 cycles
   * - Normalizer, ``ret_valid`` to ``ld_valid``
     - 11 cycles
     - 4 cycles

The idle latency grows by 6 cycles: 12 in the factor's exponent stage and 1 in the expansion's shift
stage, less 7 in the normalizer.

.. list-table:: Accuracy, worst total NMSE of 200 channels (dB), model/accuracy.py on both models
   :header-rows: 1

   * - Case (30 dB SNR unless given)
     - Release 1.1
     - Release 2.0
   * - equal layers, 0 / 10 / 20 / 30 dB SNR
     - -62.3 / -61.3 / -59.2 / -59.9
     - -66.5 / -67.0 / -66.6 / -66.8
   * - one layer 10 / 15 / 20 dB weaker
     - -62.9 / -17.9 / -1.0
     - -65.3 / -64.7 / -64.8
   * - layer powers spread over 0 to 20 dB
     - -2.6
     - -65.2
   * - one layer empty, 10 / 20 / 30 dB SNR
     - -57.9 / -60.9 / -61.1
     - -67.5 / -67.3 / -66.4
   * - equal layers, rms 8192 / 2048 / 512 / 128 LSB
     - -60.7 / -62.3 / -59.8 / -62.7
     - -66.9 / -66.9 / -67.0 / -66.6
   * - equal layers, rms 32 / 8 / 4 LSB
     - -62.8 / -62.7 / -4.0
     - -66.7 / -67.0 / -66.9
   * - one layer 25 / 30 dB weaker (stated only)
     - 1.0 / 0.0
     - -64.5 / -64.0

Release 2.0 meets -60 dB on every bounded row with at least 4.7 dB to spare. On these channels release
1.1's model also misses -60 dB on four rows that it was built for (equal layers at 20 and 30 dB SNR,
rms 512 LSB, and the empty layer at 10 dB SNR), although its own sweep, on other seeds, had met it with
0.6 dB to spare. Its margin was thinner than its record said.

Not checked
-----------

* The power at placement rests on estimated wires and an ideal clock, and the SRAMs' power on a
  typical-only view plus the specification's 2.5 mW each. Both power figures and the drop are
  estimates.
* Hold at FF is +7.2 ps, on ``scan_in[3]`` into the scan input of ``u_ingress.wr_data[42]``, against
  +9.2 ps on an SRAM path in release 1.1.
* The cells by unit come from a synthesis that keeps the units apart, which the flow does not. Its
  total (47,821) is larger than the flow's flat synthesis (44,659).
