Group error flag ECO (release 3.1)
==================================

Release 3.1 adds ``ERRORS`` at 0x030 with the write-1-to-clear ``GROUP_ERROR`` flag (doc/interface.rst,
Group error flag) on the metal layers of release 3.0 alone. Layout run 22 is the ECO on a copy of
layout run 21's routed database (DEF MD5 688c249c71b8624b822711002d14dd81): the stages
``7_1_eco_edit``, ``7_2_eco_route`` and ``6_final`` under build/eco/pnr (eco/eco.mk). The patched RTL
(eco/rtl.patch) is resynthesized with the release's synthesis script into the equivalence reference,
45,202 cells against release 3.0's 45,136.

Change list
-----------

The edit stage finds every function it reads from a register or a port and checks the gates in
between, then connects 29 spares of four clusters. ``7_1_eco_changes.rpt`` lists each pin, the net it
leaves and the net it joins, with the reason, and ``6_final_spares_taken.txt`` (``zfw_spares_taken.txt``
in the views) lists the 29 cells with what they drive:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Taken
     - Function
     - Left
   * - s0
     - nor2, inv0, nand2, oai22, ao22, aoi22, hold1, flop
     - write decode of index 12, clear request and its next state
     - inv1, xor2, buf, hold4, ties
   * - s1
     - nand2, oai22, nor2, inv0, aoi22, ao22
     - read decode of index 12, ``read_error`` above 12, read data bit 0 with the flag
     - inv1, xor2, buf, hold1, hold4, flop, ties
   * - g2_0
     - nand2, nor2, oai22, ao22, hold4, flop
     - clear data term, ``write_error`` above 12, copy of the request, no-bank or aborted event
     - aoi22, inv0, inv1, xor2, buf, hold1, ties
   * - g3_0
     - oai22, nand2, nor2, ao22, aoi22, inv0, inv1, hold4, flop
     - clamp event, event OR, the flag's next state and true polarities
     - xor2, buf, hold1, ties

19 AND/OR-type cells serve where 30 to 40 were first counted, because the comparators for index > 11 of
both error bits, the read mux's decodes of the upper address bits and the AND2 of the AXI reset with
``s_axi_wdata[0]`` are reused. Three pins of release 3.0's cells move: the comparator inputs (A2) of
the AO33 ahead of ``write_error`` and ``read_error``, and the input of the first hold cell ahead of
``s_axi_rdata[0]``.

The hold cells were chosen by trial timing in the edit stage, on estimated wires for the touched nets
and the base's extracted wires elsewhere::

    end_pin                  chain              hold_fast_ps  hold_slow_ps  setup_slow_ps
    spare_s0_flop/D          none                        8.4          26.3          544.0
    spare_s0_flop/D          spare_s0_hold1             20.2          48.4          513.7
    spare_g2_0_flop/D        spare_g2_0_hold4           56.9         162.4          582.3
    spare_g3_0_flop/D        spare_g2_0_hold4           40.2          92.9          551.1
    s_axi_rdata[0]/D         spare_g3_0_hold4           45.6         124.4          419.0

Route and extraction
--------------------

The incremental global route took the 54 nets of the change list (28 of the base and 26 new), and the
detailed router routed them with 0 violations, 0 antenna violations and no DRT-1231 retry. It also
moved the wires of four neighbours (``_007198_``, ``_032603_``, ``_032661_``, ``_033267_``), so 58
nets differ from layout run 21 (``make eco-rerouted``); 54,240 keep their wires. The edit, route and
final stages take about 20 s each on 4 threads.

On extracted wires, the new and changed D pins (``6_final_eco_pins.rpt``)::

    pin                                 hold_fast_ps  hold_slow_ps  setup_slow_ps
    spare_s0_flop/D                             17.9          44.7          543.2
    spare_g2_0_flop/D                           54.9         158.2          596.3
    spare_g3_0_flop/D                           39.6          91.9          557.0
    u_axi_regs.write_error/D                    24.4          52.6          579.5
    u_axi_regs.read_error/D                     26.2          61.0          650.4
    u_axi_regs.s_axi_rdata[0]/D                 46.3         126.3          417.1

Every tapped net had at least 402 ps of setup slack at SS after the ECO, so no spare buffer was needed
(G1). ``make eco-setup`` compares every endpoint under 200 ps at SS in the sign-off's functional mode
(``scan_en`` held low) with release 3.0: 1,204 endpoints in both, 378 under 100 ps in release 3.0, 45
changed, the largest loss 0.3 ps (``u_normalize.rounded_re[38]``, 62.5 to 62.2 ps on the flow's timer),
and ``PASS setup_compare``. ``make eco-setup-fails`` takes 6 ps off one endpoint and the comparison
fails on it, as it must. A first comparison with ``scan_en`` free failed on
``u_expansion.beat_high[6]/SE``, 100.02 to 99.99 ps, where a new M4 wire of the event OR crosses an M3
wire of the ``scan_en`` tree near g2_0. Sign-off's functional mode holds ``scan_en`` low, so that path
is not timed there, and the comparison now follows that mode.

Before and after
----------------

Release 3.0 is sign-off 22 on layout run 21; release 3.1 is sign-off 26, the release run on layout
run 22 from a clean checkout (runs/release.rst). Sign-off 25, the layout, logic and timing checks of the
ECO configuration in the working checkout, gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.1
   * - setup at SS (ps)
     - +67.9
     - +67.7
   * - hold at SS / FF (ps)
     - +26.9 / +8.51
     - +26.9 / +8.37
   * - worst FF hold path
     - ``s_axi_rready`` to ``read_pending``
     - the same
   * - SRAM-pin hold at FF (ps, ``check-sram-hold``)
     - +25.7
     - +25.7
   * - power (mW, SRAMs 31.647)
     - 50.321
     - 50.321
   * - static drop VDD (%)
     - 1.9319
     - 1.9319
   * - wire length (um)
     - 285,445
     - 285,796
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 58 (goal at most 70)
   * - DRC windows
     - 0 violations
     - 0 violations
   * - views: largest model difference SS / TT / FF (ps)
     - 7.35 / 4.95 / 3.60
     - 7.35 / 4.95 / 3.60
   * - pair setup / hold at SS (ps)
     - +494.0 / +250.9
     - +494.0 / +250.9

The FF hold of ``s_axi_rready`` lost 0.14 ps to coupling from the rerouted south nets. The sign-off's
``frozen`` check passed 9 of 9 items (base layers with fill, placement, clock tree, ports, pins, pin
order, outline, and the wires and vias of M8 and M9), and its ``goals`` passed the five ECO goals.

Not run or open
---------------

* The sign-off samples 39 DRC windows a draw. By the bounding boxes of the window files, the default
  draw of sign-off 25 put wires of 48 of the 58 rerouted nets in a window; the ten left were
  ``_012348_``, ``spare_g3_0_low`` and eight new nets beside s0 and g3_0. Two further draws on the same
  database, ``--only drc --seed 2`` and ``--seed 3``, passed; with them all 58 nets have wires in a
  checked window, and the three draws cover 15,320 of the die's 17,662 um2, windows overlapping.
* ``make eco-equiv`` proves the resynthesized netlist equal to the patched RTL. The routed netlist of
  the ECO (``make eco-equiv-final``) ended without an answer on the equivalence tool: with no reset it
  found no relation between the registers, with both resets held for four cycles its search ran out at
  1,333 s, and with registers that the reset leaves unset chosen after it, at 1,350 s. No proof of a
  routed netlist with this tool was tried before release 3.1. The sign-off's ``equiv`` (the ECO's final netlist against the resynthesis) and
  ``rtl`` checks passed on the same netlist.
* The chain walk of the final stage was not seen to fail on a broken chain.
* The trial ECO of release 3.0 (eco/trial_*.tcl and signoff/zfw-trial.toml) left the tree with this
  release, which supersedes it; it stays in release 3.0's commits.
