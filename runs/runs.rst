Runs
====

One row for each run of the flow that decided something. Slacks are the flow's own figures at SS
(setup) and at SS and FF (hold), in ps, for ``core_clk``; ``axi_clk`` has more margin in every row.
Sign-off figures are in the records named in the last column. Sign-off 1 and 2 ran on run 3, sign-off 3
to 5 on run 4. Sign-off 3 found it open only in the static drop, fed at every third M9 strap; sign-off 4
fed every strap and failed only on the pending rows that no longer applied; sign-off 5 gave SIGNOFF PASS
(power_grid.rst). Sign-off 6 to 8 rebuilt run 4 bit for bit from clean checkouts of main;
sign-off 8 is the release run of release 1.0 (release.rst). Runs 5 to 10 recovered hold cells, power
and threshold voltage on the same placement (power_recovery.rst); sign-off 9 ran on run 5, and sign-off
10 and 11 are the clean-checkout runs of release 1.1 on run 10. Runs 11 to 13 are the layouts of release 2.0's RTL
(layer_scale.rst). Sign-off 12 on run 11 failed the clock slew of the lockup latch, and sign-off 13 on
run 13 passed every check but ``record``, which still held release 1.1's figures. Run 14 is the ECO of
release 2.1 on run 13 (eco_counter.rst); sign-off 17 ran on it in the working checkout, and sign-off 18
and 19 are the release runs from a clean checkout. Runs 15 to 21 are the layouts of release 3.0, with the
counter in the RTL and the spare cells (spare_cells.rst); sign-off 21 ran on run 20 in the working checkout,
and sign-off 22 and 23 are the release runs of release 3.0 on run 21 from a clean checkout. Sign-off 24
ran ``signoff/zfw.toml`` on run 21 again in the working checkout, and passed. Run 22 is the metal-only ECO
of release 3.1 on run 21 (eco_group_error.rst); sign-off 25 ran its layout, logic and timing checks in
the working checkout, and sign-off 26 and 27 are the release runs of release 3.1 from a clean checkout.
Runs 23 to 26 are the layouts of release 4.0 at 1,105.92 MHz (speed_grade.rst): run 23 is the trial
without recovery, on which sign-off 28 ran the timing checks, and sign-off 29 ran the timing, power and
drop checks on run 24. Run 27 is release 4.0: sign-off 30 (``signoff/zfw_1106.toml``), 31
(``signoff/zfw.toml``) and 32 (``--release``) are its first release runs from a clean checkout of
209571e, and sign-off 33 to 35 the same runs from a clean checkout of 83e7ebd, which corrected the view
check's load (release.rst). Run 28 is the metal-only ECO of release 4.1 on run 27
(eco_error_classes.rst): sign-off 36 ran an early form of its ``signoff/zfw_1106-eco.toml`` in the
working checkout before the tests patch, sign-off 37 the patched bench, mutants and coverage there, and
sign-off 38 (``signoff/zfw_1106-eco.toml``), 39 (``signoff/zfw-eco.toml``) and 40 (``--release``) are its
release runs from a clean checkout of 26ebe5b. Sign-off 41 to 43 drew further DRC windows on run 28.
Run 29 is the metal-only ECO of release 4.2 on run 28 (eco_framing.rst): sign-off 44 ran ``equiv`` alone
on its trial, sign-off 45 timed run 28 with ``slack`` alone as the base of the comparison, sign-off 46
(``signoff/zfw_1106-framing.toml``) and 47 (``signoff/zfw-framing.toml``) ran in the working checkout,
and sign-off 48 drew further DRC windows. Sign-off 49, 50 and 52 (``--release``) are its release runs
from a clean checkout of 01e11d7, with sign-off 51 timing run 28 as the base there, and sign-off 53 to 57
drew further DRC windows on run 29.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS
     - TNS
     - Hold SS / FF
     - Overflow
     - DRC
     - Area (um2), utilization
     - Record
   * - 1
     - ``LANES`` = 1, 2, 3
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,778 / 8,299 / 8,818
     - sizing.rst
   * - 2
     - ``LANES`` = 2, 39,559 cells
     - placement
     - +72 (ideal clocks)
     - 0
     - not repaired
     - 0 (trial global route, 12.7% of tracks)
     - n/a
     - 55.9% after the scan swap
     - first_layout.rst
   * - 3
     - ``LANES`` = 3, 43,043 cells
     - final, GDS
     - +28.5
     - 0
     - +25.2 / +8.0
     - 0
     - 0
     - 8,272 standard cells, 61.7%
     - first_layout.rst
   * - 4
     - as run 3, wider power grid
     - final, GDS
     - +42.0
     - 0
     - +21.0 / +9.5
     - 0
     - 0
     - 8,248 standard cells, 61.6%
     - power_grid.rst
   * - 5
     - as run 4, chains along the clock tree, west trim, recovery
     - final, GDS
     - +50.0
     - 0
     - +24.5 / +9.0
     - 0
     - 0
     - 8,058.5 standard cells, 60.45%
     - power_recovery.rst
   * - 6
     - as 5, walk charging for later branches
     - final, GDS
     - +47.4
     - 0
     - +25.1 / +9.7
     - 0
     - 0
     - 8,056.7 standard cells, 60.44%
     - power_recovery.rst
   * - 7
     - as 5, recovery floor 55 ps
     - final, GDS
     - +55.0
     - 0
     - +24.5 / +9.0
     - 0
     - not read
     - 8,057.9 standard cells, 60.45%
     - power_recovery.rst
   * - 8
     - as 7, trim with FF alone
     - final, GDS
     - +55.0
     - 0
     - +26.4 / +9.0
     - 0
     - 0
     - 8,057.9 standard cells, 60.45%
     - power_recovery.rst
   * - 9
     - as 8, hold cells for hold repair only
     - final, GDS
     - +48.5
     - 0
     - +25.0 / +9.4
     - 0
     - 0
     - 8,060.1 standard cells, 60.46%
     - power_recovery.rst
   * - 10
     - as 9, setup repair aims 60 ps on global routes
     - final, GDS
     - +55.1
     - 0
     - +24.5 / +9.4
     - 0
     - 0
     - 8,136.0 standard cells, 60.91%
     - power_recovery.rst
   * - 11
     - release 2.0 RTL (per-layer scale), 44,659 cells, flow of run 10
     - final, GDS
     - +55.0
     - 0
     - +25.8 / +8.6
     - 0
     - 0
     - 8,317.4 standard cells, 61.97%
     - layer_scale.rst
   * - 12
     - as 11, lockup latch on the nearest ungated leaf
     - final, GDS
     - +55.1
     - 0
     - +27.5 / +9.8
     - 0
     - 0
     - not kept (database overwritten by run 13)
     - layer_scale.rst
   * - 13
     - as 11, lockup latch on its launching flop's clock
     - final, GDS
     - +55.0
     - 0
     - +27.6 / +9.4
     - 0
     - 0
     - 8,310.0 standard cells, 61.93%
     - layer_scale.rst
   * - 14
     - release 2.0 with eco/rtl.patch (45,136 cells resynthesized), ECO stages on run 13
     - final, GDS
     - +42.4
     - 0
     - +27.6 / +9.5
     - 0
     - 0
     - 8,343.7 standard cells, 62.13%
     - eco_counter.rst
   * - 15
     - release 3.0 RTL (release 2.1's patches rolled in, 45,142 cells), flow of run 13, no spares
     - final, GDS
     - +55.0
     - 0
     - +23.3 / +9.2
     - 0
     - 0
     - 8,408.6 standard cells, 62.51%
     - spare_cells.rst
   * - 16
     - as 15 with 31 spare clusters, spare flops as sinks of the tree build
     - final, GDS
     - +55.0
     - 0
     - +27.1 / +9.8
     - 0
     - 0
     - 8,472.5 standard cells, 62.89%
     - spare_cells.rst
   * - 17
     - as 16, SRAM clock pins at 18 ps hold uncertainty in repair
     - final, GDS
     - +55.0
     - 0
     - +27.1 / +9.7
     - 0
     - 0
     - 8,478.8 standard cells, 62.92%
     - spare_cells.rst
   * - 18
     - as 17, core_clk spare flops hung on the nearest leaf after the build
     - final, GDS
     - +55.0
     - 0
     - +27.6 / +9.9
     - 0
     - 0
     - 8,454.1 standard cells, 62.78%
     - spare_cells.rst
   * - 19
     - as 18, recovery keeps 62 ps, SRAM uncertainty 13 ps
     - final, GDS
     - +62.0
     - 0
     - +25.7 / +7.1
     - 0
     - 0
     - 8,469.3 standard cells, 62.87%
     - spare_cells.rst
   * - 20
     - as 18, recovery keeps 62 ps (release 3.0)
     - final, GDS
     - +62.0
     - 0
     - +27.6 / +9.9
     - 0
     - 0
     - 8,454.1 standard cells, 62.78%
     - spare_cells.rst
   * - 21
     - as 20, each chain closes on the flop nearest its scan output (release 3.0)
     - final, GDS
     - +62.1
     - 0
     - +27.0 / +9.7
     - 0
     - 0
     - 8,462.3 standard cells, 62.83%
     - spare_cells.rst
   * - 22
     - ECO on run 21: the group error flag from 29 spares, 58 nets rerouted (release 3.1)
     - ECO final, GDS
     - +62.1
     - 0
     - +27.0 / +9.7
     - 0
     - 0
     - 8,462.3 standard cells, 62.83%
     - eco_group_error.rst
   * - 23
     - release 3.1's RTL rolled in, 46,110 cells, at 1,105.92 MHz without recovery (trial)
     - final, GDS
     - +61.7
     - 0
     - +25.0 / +9.6
     - 0
     - 0
     - 8,614.7 standard cells, 63.72%
     - speed_grade.rst
   * - 24
     - ready path and SRAM clock gates, 46,539 cells, five south spare clusters, hold trim, recovery 55 ps
     - final, GDS
     - +55.0
     - 0
     - +26.7 / +9.9
     - 0
     - 0
     - not kept (skew 81.5 ps)
     - speed_grade.rst
   * - 25
     - as 24 with the side gate's enable reordered, 46,210 cells (not kept)
     - final
     - +48.5
     - 0
     - +27.1 / +10.4
     - 0
     - 0
     - not kept
     - speed_grade.rst
   * - 26
     - as 24, SRAM clock lead 30 ps
     - final, GDS
     - +54.8
     - 0
     - +26.8 / +10.1
     - 0
     - 0
     - 8,619.0 standard cells, 63.75%
     - speed_grade.rst
   * - 27
     - as 26, FIFO head defined in every state, 46,269 cells (release 4.0)
     - final, GDS
     - +55.0
     - 0
     - +27.4 / +9.5
     - 0
     - 0
     - 8,635.0 standard cells, 63.84%
     - speed_grade.rst
   * - 28
     - metal-only ECO on run 27: ``ERRORS`` bits [4:1] from 59 spares, 89 nets routed again (release 4.1)
     - ECO stages, GDS
     - +55.0
     - 0
     - +27.4 / +9.4
     - 0
     - 0
     - 8,635.0 standard cells, 63.84%, no cell changed
     - eco_error_classes.rst
   * - 29
     - metal-only ECO on run 28: the ingress framing mend from 13 spares, 29 nets routed again (release
       4.2)
     - ECO stages, GDS
     - +54.8
     - 0
     - +27.4 / +9.4
     - 0
     - 0
     - 8,635.0 standard cells, 63.84%, no cell changed
     - eco_framing.rst
