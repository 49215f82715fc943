Power and area recovery, layout runs 5 to 10
=============================================

Release 1.0 (layout run 4) carried 5,156 cells from hold repair, about 70% of them on scan shift
paths, and no step gave back the threshold voltage that repair had spent. We kept the RTL, the
outline, the constraints, the uncertainties and the 10 ps hold repair margin, and changed the flow in
five places:

* the scan chains are ordered along the clock tree once it is built,
* the forwarding ports' hold cells are trimmed in a stage that times FF as the sign-off does,
* only hold repair may use the kit's hold cells,
* setup repair on global routes aims 60 ps beyond zero,
* a recovery stage after routing moves SLVT cells to LVT where the slack allows.

Layout run 10 is the result, and release 1.1 is built from it.

Result
------

"Before" is layout run 4 with sign-off 8 (release 1.0). "After" is layout run 10 with sign-off 10,
the clean-checkout run of release 1.1 (release.rst). Hold cells are the cells that the repair named
``hold*``, sorted by ``scripts/hold_cells.py`` on the routed DEF: a cell counts as shift-only when
every pin it feeds is a scan input, and as a forwarding cell when it lies between a west pin and its
capture flop or between an east launch flop and its pin. Clock figures are from ``make check-clocks``
on the final database at SS without derates. Power is the sign-off's at the workload at TT, with the
specification's 2.5 mW added to each SRAM's Liberty power, and the split of the standard cells' power
is summed from the sign-off's per-instance power report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 4, sign-off 8)
     - After (run 10, sign-off 10)
   * - Hold cells, shift-only paths
     - 3,617
     - 97
   * - Hold cells, functional paths (into SRAM inputs)
     - 1,205 (68)
     - 1,556 (74)
   * - Hold cells, west forwarding inputs
     - 266
     - 209
   * - Hold cells, east forwarding outputs
     - 68
     - 68
   * - Hold cells in all
     - 5,156
     - 1,930
   * - Buffers added by hold repair, by the stage reports: clock tree / global route / trim
     - 3,897 / 1,236 / none
     - 881 / 1,089 / 63 removed
   * - Buffers and hold cells
     - 7,171
     - 3,919
   * - Standard-cell area, utilization
     - 8,247.8 um2, 61.56%
     - 8,136.0 um2, 60.91%
   * - SLVT share of logic cells
     - 11.46%
     - 2.46%
   * - Power at the workload, TT
     - 52.551 mW
     - 52.330 mW
   * - of it SRAMs
     - 31.646 mW
     - 31.646 mW
   * - standard cells, internal / switching / leakage
     - 13.711 / 7.076 / 0.119 mW
     - 13.485 / 7.122 / 0.077 mW
   * - Setup slack at SS
     - +53.4 ps
     - +62.3 ps
   * - Hold slack at SS / FF
     - +21.2 / +7.9 ps
     - +25.4 / +9.2 ps
   * - ``core_clk`` insertion min / mean / max, skew
     - 168.1 / 219.6 / 238.1 ps, 70.0 ps
     - 169.4 / 220.7 / 241.1 ps, 71.7 ps
   * - Forwarding ranks' spread
     - 3.9 ps
     - 3.6 ps
   * - Static drop, VDD / VSS
     - 1.9629% / 1.8189%
     - 1.9587% / 1.8151%
   * - Wire length
     - 255,731 um
     - 269,602 um

Hold repair now adds 1,930 cells, under the target of 2,560, and the power at the workload is 0.22 mW
lower, most of it in the internal power of the standard cells. The drop on VDD is 0.004 points lower at
the same feed points. Setup at SS and hold at SS and FF are above the margins of release 1.0. The wire
grew by 5.4% (13.9 mm), about half of it in the scan chains, and their switching power with it.

Scan shift hold
---------------

We read the shift paths that repair would pad at FF, on the database of the clock tree stage just
before repair (``reports/4_cts_shift_hold.rpt``)::

    placement order  endpoints under the hold margin at FF: 3200 on SI from a scan flop
                     (7 with both flops on one leaf net), 646 others
    placement order  mean slack 3.6 ps, mean clock skew 0.8 ps (capture later), skew -9.5 to 17.1 ps,
                     mean delay CLK to SI 21.6 ps

The skew between neighbours was not the cause. On the 3,200 paths the two flops' clock arrivals at FF
differed by 0.8 ps on average, and the 21.6 ps from the launching clock pin to SI would have met the
margin on its own. What those paths lacked was the 5% derate on the part of the clock path that the
two flops do not share. Neighbours in a placement-order chain hang under different leaves and often
under different branches, so the timer sets 0.95 of the launch path against 1.05 of the capture path
over most of the insertion, and only 7 of the 3,200 pairs shared a leaf net.

The clock tree stage (``flow/scan_order.tcl``) now unhooks every scan input once the tree and the
hand-built branches are in place, and walks each domain's tree depth first from its port, through
buffers and clock gates. The flops on one net stay together, in a greedy nearest-neighbour order, and
of a net's branches the one nearest to where the walk stands comes next. Each chain takes the next
stretch of its domain's walk, with the split of stitching: eight chains of 1,394 or 1,395 flops, the
lockup latch where chain 7 passes from ``core_clk`` to ``axi_clk``, and the same scan pins. Buffers
that repair had put only on the old scan connections go (11)::

    clock order      endpoints under the hold margin at FF: 65 on SI from a scan flop
                     (25 with both flops on one leaf net), 587 others
    clock order      mean slack 7.2 ps, mean clock skew 1.2 ps (capture later), skew -2.4 to 11.2 ps,
                     mean delay CLK to SI 19.4 ps

Hold repair at the tree then added 881 cells instead of 3,897. The scan wire grew from 16.0 to 23.2 mm,
with nearly 800 steps between flops of more than 5 um where the walk passes from one leaf to the next.
``make scan-shift`` through the routed netlist passed on all eight chains, and ``make check-chains``
holds the routed chains to the plan.

Functional paths carry 1,556 hold cells against 1,205. In run 4, 233 of the cells that fed scan inputs
also fed functional pins and count as functional here; the rest of the increase was not traced.

Forwarding ports
----------------

The west inputs of run 4 read 28 to 45 ps of FF hold slack against the 10 ps margin. On the global
route database of run 8, the west inputs' worst FF hold slack read 17.4 ps with both corners loaded, as
the repair sees it, and 29.7 ps with FF loaded alone on the same wires. The port budgets count from a
reference register near the mean clock arrival (``at_mean_arrival``). With both corners loaded that
register is a compromise between the corners, and the stages choose it when they read the constraints,
before the wires are estimated. Sign-off 9 read 24.5 ps on the worst west input.

A first trim inside the global route stage, with both corners loaded, removed 50 cells (run 5 and 7).
The trim now has a stage of its own, 5_1_forward_trim, after global routing. It loads FF alone, reads
the constraints again on global-route wires, and takes each forwarding port's hold cells off, largest
first, while the port keeps the 10 ps margin and a 5 ps guard. In run 10::

    side    cells_removed       worst_ff_hold_ps
    west               62                   13.5
    east                1                   18.6

The west inputs now carry the input buffer and three hold cells (four on five inputs), 216.4 to 239.1 ps
at SS (``make check-clocks``), against three to five and 230 to 270 ps in run 4. At the sign-off, FF
hold is 20.2 to 30.3 ps on the west inputs and 27.6 to 38.3 ps on the east outputs. The hold cells come in steps of
11 to 35 ps at FF, so a port keeps between 15 and about 26 ps on global routes. doc/plan.rst gives the
derivation again with these figures.

Hold cells on output ports
--------------------------

Behind the clock tree every repair could use the kit's hold cells, which the flow meant for hold repair.
Setup repair, which also sizes for area before detailed routing, took ``HB1xp67`` as the smallest
buffer. In run 8 it put one on 113 output ports, where the output slew reached 148 ps, and ``make
check-views`` in the first clean-checkout run of that layout failed::

    FAIL liberty SS clock_to_output_max s_axi_rdata[29] rise axi_clk: model 384.71 ps, flat 400.20 ps, 15.49 ps apart
    FAIL liberty TT clock_to_output_max s_axi_rdata[29] rise axi_clk: model 274.04 ps, flat 284.15 ps, 10.11 ps apart

The flat clock-to-output of ``s_axi_rdata[29]`` had grown from 359.4 ps in run 4 to 400.2 ps. The hold
cells are now allowed only around the two hold repairs. Run 9 kept 78 of them on ports, where hold
repair put them (82 in run 4), and the view checks of sign-off 10 passed (release.rst).

Setup and the recovery stage
----------------------------

Setup at SS before recovery moved between 47 and 61 ps on the flow's extraction from run to run (runs
5 to 9), with changes that did not touch the critical paths in ``u_factor``, and the sign-off read 1 to
11 ps more than the flow. We read that as the variation of the repair on global routes. To keep the
margin of release 1.0 (+53.4 ps) rather than depend on it, setup repair on global routes now aims 60 ps
beyond zero, which took run 10 to 76.1 ps before recovery for 78 um2 more standard-cell area than run 8.

The stage 5_2_recover then extracts the routed layout and swaps each SLVT cell to its LVT twin, which
has the same layout but for the implant, so the routing stays as it is. A cell goes where every path
through it keeps 55 ps of setup slack at SS on the flow's extraction and no hold slack at its pins
falls under 15 ps. Cells on the nets of any path that later swaps took under that floor go back::

    SLVT to LVT: 5167 swapped, 1098 kept back and 79 restored of 6344 with 55 ps at SS
    setup at SS 76.1 to 55.1 ps, hold at SS 24.5 to 24.5 ps, hold at FF 9.4 to 9.4 ps

The leakage that this saves is small at TT (0.077 mW of standard-cell leakage against 0.119 mW in run 4),
since leakage at TT is a fraction of that at SS, but the SLVT share fell from 11.46% to 2.46%. Smaller
drives were not tried after routing, because they change footprints and need new routes. ``repair_timing
-recover_power`` in a trial of run 5's global route stage changed nothing: the repair took its own
changes back as saving no area or costing slack.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells
     - Setup SS / hold FF, flow
     - Sign-off
   * - 5
     - chains along the tree, trim with both corners, recovery floor 50 ps
     - 1,945
     - +50.0 / +9.0
     - sign-off 9: +54.8 / +8.2 ps, 52.234 mW, VDD 1.9573%; FAIL in ``record`` only (the figures had moved)
   * - 6
     - as 5, the walk also charging for a branch clocked later than the flop before it
     - 1,928
     - +47.4 / +9.7
     - ``--only slack,electrical``: +48.7 / +8.0 ps
   * - 7
     - as 5, recovery floor 55 ps, fill cells left alone, restores on shared nets
     - 1,945
     - +55.0 / +9.0
     - none
   * - 8
     - as 7, trim in its own stage with FF alone
     - 1,937
     - +55.0 / +9.0
     - clean checkout: ``SIGNOFF PASS``, +59.2 / +7.6 ps, 52.244 mW; ``make check-views`` failed (hold cells on ports)
   * - 9
     - as 8, hold cells for hold repair only
     - 1,919
     - +48.5 / +9.4
     - none
   * - 10
     - as 9, setup repair on global routes aims 60 ps beyond zero
     - 1,930
     - +55.1 / +9.4
     - sign-off 10 (release 1.1)

Run 6 cut the shift paths under the margin from 65 to 58, but its setup before recovery came out 13 ps
lower than run 5's and the sign-off read +48.7 ps, so it was not taken. The clean-checkout run of run 8
was stopped after the failed view check, before its release run.

Not run
-------

* No sign-off ran on runs 7 and 9, and only the slack check on run 6. A clean-checkout run of run 7
  (commit 3b0ea18) was stopped during its sign-off, once the trim had moved to its own stage.
* ``make equiv`` and ``make equiv-placed`` were not run on these layouts. The sign-off's equivalence
  check of the routed netlist passed in sign-off 9 and 10.
* The scan wire and the functional hold cells were not reduced further. A walk that charges for skew
  (run 6) or for distance to the scan pins was not pursued.
