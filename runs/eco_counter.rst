Clamped-group counter as an ECO (release 2.1)
=============================================

Release 2.1 adds ``GROUPS_CLAMPED`` at 0x02C as a functional ECO on layout run 13, the routed layout of
release 2.0 (doc/plan.rst, ECO of release 2.1). The RTL, model and test changes are the patches in
eco/, and the layout change is layout run 14, made by the ECO stages from run 13's database. Sign-off
17 ran ``make signoff SIGNOFF_FLAGS=--record`` on run 14 in the working checkout, and sign-off 18 and
19 are the release runs from a clean checkout (release.rst).

The patch
---------

The patched RTL synthesized to 45,136 cells against 44,659 (+477), with 21 new flops and no new clock
gate. The cone stage copied what the new and changed registers need from that netlist::

    new registers          21
    changed registers      34 rewired, 0 listed but unchanged in structure
    gates copied           369
    layout nets reused     422
    new nets               390

The 34 rewired registers are the 32 AXI read data flops and the two response flags. The old read data
and response decode then drove nothing, and 116 cells of the release went, two of its buffers among
them. Each new flop took the nearest leaf of its own clock net: ``store_clamped`` a leaf of the store's
clock gate, the other 20 ``core_clk`` leaves. Their clocks arrive within -7.0 to +4.1 ps of the mean at
SS.

Repair kept every cell of the release ``dont_touch``. It added one load buffer, one slew buffer, three
inverters and one hold cell, and sized 49 new cells. It reported RSZ-0062 on old paths that lie under
the flow's 60 ps setup margin, which it may not touch, and RSZ-0064 on the release's own noise-variance
hold path (9.7 ps against a 10 ps margin). Detailed routing went from 188 violations to 0 in six
iterations, with no antenna violation. The whole ECO took about 90 s, and two runs gave the same DEF
(MD5 47ac65553572dd1e82e2f76c13bebc75).

The worst setup path is the release's own, ``u_factor.u_cell.acc_re[39]`` to ``fin_t_re[6]``. It lost
about 10 ps at sign-off, because the copied clamp logic loads its nets and repair may not buffer an
old net. The new paths have room (flow extraction, SS setup and FF hold)::

    slow  max  -to         254.2 ps  u_factor.u_cell.sum_shift[4]$_DFF_P_/QN to u_factor.u_cell.result_saturated$_DFF_P_/D
    slow  max  -through    280.0 ps  u_control.count[6][0]$_DFFE_PP_/QN to u_control.count[6][3]$_DFFE_PP_/D
    fast  min  -to          17.6 ps  s_axi_wvalid to u_axi_regs.write_error$_DFFE_PP_/D
    fast  min  -through     17.1 ps  u_factor.inv_clamped$_DFFE_PP_/QN to u_factor.pending[33]$_DFF_P_/SI

Frozen table and goals
----------------------

Sign-off 17 on run 14::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 116 changes
            note: clock_tree: frozen.except allows 21 changes
    PASS  goals        7 of 7 items passed
    cells_added 396 (at most 450), cells_removed 116 (at most 130), cells_resized 0 (at most 0),
    cells_moved 0 (at most 0), nets_rerouted 1120 (at most 1400)

Of the 1,120 rerouted nets, 396 are new, 116 went with the removed cells and 608 kept their pins but
had their wires moved by the router; 52,871 nets kept their wires (``make eco-rerouted``). The bound
of 1,400 comes from the trial ECO, which gave the same counts.

Chains
------

The scan stage joined the 21 new flops to stretches of their own domain and moved the chain boundaries
along the tree walk with 52 scan input reconnections. Chain 7's lockup latch kept its launching flop's
clock.

.. list-table::
   :header-rows: 1

   * - Chains
     - Release 2.0 (run 13)
     - Release 2.1 (run 14)
   * - lengths
     - 1427 x 6, 1426 x 2
     - 1430 x 3, 1429 x 5
   * - scan shift through every chain of the netlist
     - pass
     - pass, 1,494 or 1,495 bits a chain

Before and after
----------------

Release 2.0's figures are from sign-off 14 on run 13, release 2.1's from sign-off 17 on run 14, with
the project's checks of the same runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - setup at SS (``core_clk``)
     - +61.7 ps
     - +51.9 ps
   * - hold at SS / FF
     - +26.9 / +7.2 ps
     - +27.4 / +9.3 ps
   * - power at TT at the workload
     - 50.061 mW
     - 50.111 mW
   * - SRAMs (estimate)
     - 31.647 mW
     - 31.647 mW
   * - cells: internal / switching / leakage
     - 11.742 / 6.592 / 0.080 mW
     - 11.774 / 6.610 / 0.081 mW
   * - static drop VDD / VSS
     - 1.9284 / 1.7894%
     - 1.9291 / 1.7900%
   * - hold repair cells (``scripts/hold_cells.py``)
     - 1,807
     - 1,808
   * - SLVT share
     - 2.85%
     - 2.88%
   * - ``core_clk`` insertion at SS (max) and skew
     - 250.0 ps, 65.4 ps
     - 250.3 ps, 65.5 ps
   * - ``axi_clk`` insertion at SS (max) and skew
     - 235.5 ps, 7.0 ps
     - 235.3 ps, 7.0 ps
   * - forwarding ranks spread
     - 3.5 ps
     - 3.5 ps
   * - wire length
     - 277,907 um
     - 282,087 um
   * - cells from synthesis / placed without taps and fill
     - 44,659 / 48,651
     - 45,136 / 48,931
   * - standard-cell area, utilization
     - 8,310.0 um2, 61.93%
     - 8,343.7 um2, 62.13%
   * - Liberty against flat timing SS / TT / FF
     - 6.03 / 3.92 / 2.73 ps
     - 5.99 / 3.91 / 2.71 ps
   * - pair setup / hold at SS
     - +500.7 / +245.5 ps
     - +500.7 / +245.5 ps
   * - coverage lines / branches
     - 99.83 / 99.21%
     - 99.92 / 99.42%
   * - mutants all / control
     - 96.7 / 90%
     - 96.7 / 90%

The static drop stays at the figure of release 2.0 because the patch adds 0.05 mW, and its worst point
is still at estimate bank 1. The power, the drop and every path through an SRAM rest on the SRAM's
typical-only model and are estimates.

Not run or open
---------------

* The ECO copies gates by structure from the resynthesized netlist. 75 of the 369 compute, on random
  words, the same function as an existing net, which was not proved, so the patch is larger than it
  needs to be. Reusing them would need a proof per net.
* The cone stage's own check that no register outside eco/changed_registers.txt changed uses random
  words, and a trial with ``write_error`` left out of the list passed it. The sign-off's equivalence
  checks of the ECO netlist against the resynthesized patched RTL are the guard, and they pass.
* The retry after DRT-1231 and the antenna repair fallback of the route stage did not run, since
  neither case arose. A patch that adds a clock gate or an RTL file stops the cone stage with an error.
* ``make equiv`` and ``make equiv-placed`` were not run on the ECO netlist. The sign-off's ``equiv``
  proved 11,440 of 11,440 registers and 190 of 190 outputs equal to the resynthesized netlist.
