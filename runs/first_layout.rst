First layouts
=============

Trial placement at two lanes
----------------------------

The first pass through placement (run 2) used the netlist at ``LANES`` = 2 (39,559 cells) on an
outline of 110.16 x 154.224 um derived from it. Utilization after the scan swap was 55.9%, and the
placed design met setup at SS with ideal clocks:

.. code-block:: text

    core_clk  worst slack +72 ps (expansion lane multiplier)   TNS 0
    axi_clk   worst slack +304 ps                              TNS 0

Timing-driven global placement gave +48 ps and 313k um of wire against +72 ps and 301k um without it,
so it stays off. A trial global route used 12.7% of the routing resources with no overflow, the
tightest spot (90%) in front of the estimate bank pins. With ideal clocks each west input missed hold
by about 48 ps against the -40 ps minimum input delay, which the hold repair after the clock tree
covers.

Full pass at three lanes
------------------------

``LANES`` became 3 (runs/sizing.rst), so the outline was derived again from the new netlist: 112.32 x
157.248 um, 57.3% at the start. Run 3 reached a routed, filled GDS.

.. list-table:: Run 3 by stage, ps
   :header-rows: 1

   * - Stage
     - Setup WNS ``core_clk`` (SS)
     - Setup WNS ``axi_clk`` (SS)
     - Hold WNS SS / FF
     - Clock at SS
     - Utilization
   * - placement
     - +58.7 (ideal)
     - +314.8 (ideal)
     - not repaired
     - ideal
     - 57.3%
   * - clock tree
     - +31.3
     - +73.1
     - +20.1 / +10.0
     - mean 229, skew 62
     - 61.3%
   * - global route
     - +29.8
     - +73.7
     - +25.2 / +10.0
     - skew 60
     - 61.7%
   * - final, extracted
     - +28.5
     - +92.1
     - +25.2 / +8.0
     - max 234.5, skew 60
     - 61.7%

Two faults were found and fixed on the way:

* The first detailed route left 4 router violations, all at the SRAM pin ``rd_out[0]``, which lies
  48 nm above the macro's lower edge, against the SRAM stacked flush below it. The estimate banks now
  stand 2.16 um apart, which keeps their pins on track, and the route is clean.
* An earlier global route of this netlist overflowed by 6,686 tracks. Its settings were not kept, so
  its cause is not recorded here. The route above, with a layer adjustment of 0.25 on M2 to M7 and
  clock trunks on M5 to M7, has no overflow.

Hold repair added 5,761 cells, about 2% of the core. About 65% sit on scan shift paths (flop output to
the next flop's scan input), because the flow's SDC leaves ``scan_en`` free so that shift paths get
repaired, and the 10 ps margin catches most of them. Each west input needs 4 to 5 cells to reach the
80 ps of hold it must add at FF, where the plan assumed one. The plan's rule of at most one cell
between pin and flop is therefore not met, and signoff/pending lists it. The forwarding ranks still
sit within 2.6 ps of each other.

First sign-off
--------------

The first whole ``signoff run`` on run 3 passed 20 checks, among them slack (setup +43.4 ps, hold
+5.6 ps over every mode and corner), clocks, electrical, sdc, routing, drc and lvs. Eight failed for
one cause:

.. code-block:: text

    ERROR rtl  yosys exited with 1: final.v:211886: ERROR: Cannot add cell
          `\u_bank_switch_u_bank_0_u_macro_clock' because a signal with the same name was already created
    FAIL  parasitics  6 of 55507 loaded nets have no or partial parasitics: u_bank_switch_u_bank_0_u_macro_clock, ...

The clock tree script named each SRAM clock buffer and each inserted delay buffer after the net it
drives. OpenROAD keeps instances and nets apart, but a Verilog netlist cannot, so every check that
reads the routed netlist (equiv, rtl, structure, crossings, gatesim, power, ir) stopped. The buffers
now carry a ``_buffer`` suffix. Timing and placement are unchanged, and the netlist reads cleanly.

Second sign-off
---------------

With the buffers renamed, the second whole run on run 3 (recorded in runs/signoff.csv) passed 26 checks
and failed two:

.. code-block:: text

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  structure    3 of 6 items passed
          fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_7
          fail constant_output: ... s_axi_bresp[0], s_axi_rresp[0]
          fail unread_input: ... s_axi_araddr[0], s_axi_araddr[1], s_axi_arprot[0] ... and 5 more
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 8.0516 % (at most 2), 56.4 mV at u_bank_switch.u_bank_1.u_macro (9.44, 73.44)
          fail drop/VSS: 6.276 % (at most 2), 43.9 mV at u_bank_switch.u_bank_1.u_macro (9.44, 73.056)
    figures: setup_slack_ns=0.043408 hold_slack_ns=0.005575 power_mw=52.272 clock_skew_ns=0.025
    SIGNOFF FAIL zfw (not signed off): 26 passed; failed: structure, ir

The structure findings are all intended: the lockup latch of the eighth chain, bit 0 of the AXI
responses (only OKAY and SLVERR are answered) and the byte address and protection inputs that the
interface ignores. They are now listed under ``[[allow]]`` with their reasons, and ``--only
structure`` passes 7 of 7.

The drop is a real fault of the grid. The block draws 52.3 mW at the workload, 31.6 mW of it in the
SRAMs with the 2.5 mW each that the specification adds, and the supply reaches the twelve M9 straps only
at their two ends, 155 um apart. The worst point is the middle of the west SRAM column. It stays open
in signoff/pending while the grid is reworked.
