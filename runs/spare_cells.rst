Release 3.0 layouts: the counter in the RTL and spare cells
==========================================================

Layout runs 15 to 21 lay the block out again from RTL with release 2.1's counter rolled in and with
31 clusters of spare cells (doc/plan.rst, Spare cells). Every run reached GDS with no overflow and no
router violation. Run 21 is release 3.0. Sign-off 21 ran on run 20 in the working checkout and passed
every check but ``drc`` and ``record``. Sign-off 22 ran on run 21 from a clean checkout with
``--record`` and passed every check, and so did every project check in the same run
(runs/release.rst).

Roll-in
-------

rtl/, model/, tb/ and tests/ took release 2.1's three patches with ``patch --fuzz=0``, and the bench
data folder went back to tests/cases/bench/. ``signoff lock`` then passed with 19 of 19 locked files.
The patched RTL synthesizes to 45,142 cells, six more than the ECO's resynthesis in release 2.1
reported, and the sign-off counts 45,136 in both. No further RTL change was made.

Run 15 took it through the flow of release 2.0 without spares: +55.0 ps of setup at SS on the flow's
timer (the recovery floor), +9.2 ps of hold at FF and 1,904 hold-repair cells, against 1,807 in run 13.

Spare flops and the tree build
------------------------------

Run 16 added the clusters with the flops as sinks of the tree build. The hold-repair cells rose to
2,441, and the clock tree stage's share from 778 to 1,406. The shift-hold report of the tree stage shows
where, with ends under the 10 ps margin at FF before repair::

    run 15  clock order  endpoints under the hold margin at FF: 83 on SI from a scan flop (...), 445 others
    run 16  clock order  endpoints under the hold margin at FF: 68 on SI from a scan flop (...), 919 others

The 29 ungated sinks changed the builder's clustering, and the register arrivals at FF spread from
130.3..150.4 ps to 126.3..153.3 ps. Run 17 added the SRAM margin below and reached 2,554 cells, 6
under the plan's cap of 2,560. From run 18 the ``core_clk`` spare flops come off the clock for the
build and are hung on the nearest leaf net after it. The builder then sees the logic's sinks alone,
and the cells fell to 1,941 (992 from the tree stage). The two ``axi_clk`` spare flops stay sinks of
their own tree's build, which has 78 sinks.

SRAM inputs
-----------

Release 2.1's worst FF hold, +9.3 ps, was on a weight bank's write data. The plan aims at 15 ps there
(doc/plan.rst, Timing budgets). Hold repair and recovery see the SRAM clock pins with a hold
uncertainty in place of the clocks' 8 ps:

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM pin uncertainty
     - Worst SRAM input, FF, extracted
     - Hold cells into SRAM inputs (``scripts/hold_cells.py``)
   * - 16
     - 8 ps (none of its own)
     - +11.5 ps
     - 74 (run 13 had 95)
   * - 19
     - 13 ps
     - +10.4 ps
     - 104
   * - 20
     - 18 ps
     - +25.2 ps (``make check-sram-hold``)
     - 162
   * - 21
     - 18 ps
     - +25.7 ps (``make check-sram-hold``)
     - 161

At 13 ps the repair reached 15 ps on global-route estimates, and extraction took one input of estimate
bank 1 to 10.4 ps. At 18 ps every SRAM keeps at least 25.2 ps in run 20 and 25.7 ps in run 21. ``make check-sram-hold-fails`` runs the
same check on release 2.0's layout, which fails on weight bank 1 at 11.1 ps.

Setup recovery
--------------

Recovery swaps SLVT cells to LVT down to a floor of setup slack at SS. With the floor at 55 ps, as
before, the flow's timer read +55.0 ps. Runs 19 to 21 keep 62 ps. Sign-off 21 read +67.6 ps at SS on
run 20 (``u_normalize.shift_im[0]`` to ``u_normalize.rounded_im[38]``), and sign-off 22 +67.9 ps on
run 21 (``u_normalize.shift_re[0]`` to ``u_normalize.rounded_re[38]``), against +61.7 ps in release
2.0 and +51.9 ps in release 2.1. The SLVT share was 3.12% in run 20 and is 2.31% in run 21, against
2.88% in release 2.1.

Chain ends
----------

In run 20 the walk along the clock order ended chain 6 in the expansion's lane 2, about 100 um from
its scan output, and ``make check-views`` failed: the SS model's clock-to-output of ``scan_out[6]``
read 17.3 ps under the flat timing. From run 21 each chain closes on the flop of its stretch nearest
its scan output's port buffer (flow/scan_order.tcl). Every port arc then lies within 7.35, 4.95 and
3.60 ps of the flat timing at SS, TT and FF, the largest on ``scan_out[6]`` at each corner. The chains
hold 1,434, 1,434 and six of 1,433 flops, and chain 7 carries the lockup latch and the ``axi_clk``
stretch. Run 21 changed nothing else; its hold-repair cells fell from 1,941 to 1,831, its worst SRAM
input at FF is +25.7 ps and its setup at SS on the flow's timer +62.1 ps.

DRC at the SRAM pins
--------------------

Sign-off 21 failed ``drc`` on one rule::

    fail rule/M4.S.2: 10 of 'Min. horizontal spacing between M4 : 40nm' at (17.78, 127.88) in zfw,
      (17.75, 128.60) in zfw, (17.75, 129.04) in zfw and 7 more; stock blocks have none

All ten lie on the pin edge of estimate bank 3. The SRAM has no layout in the kit and the GDS draws it
from its LEF, where each M4 supply rail starts 24 nm from the signal pins level with it
(``wd_in[55]``, ``wd_in[60]``, ``wd_in[63]``, ``addr_in[3]``, ``addr_in[6]``). The same shapes are in
every SRAM and in release 2.0's GDS; the deck's sampled windows had not fallen there before. The merge
now starts such rails 40 nm from the pin (52 rails), far from the grid's vias on them, and the layout is
unchanged (DEF MD5 5f56ea85a5565bfbc1dea7e37e6c1e43). ``signoff run --only drc`` then passed on the
same 39 windows and on the 39 of ``--seed 2``. The SRAM maker's own layout replaces this cell at the
chip.

Hold-repair cells
-----------------

``make hold-trace`` follows each hold-repair cell to its ends and takes the worst FF path through it,
with the repair cells' own delay taken off (the bare slack). FF binds for every cell on a D pin. Its
classes are its own and differ from those of ``scripts/hold_cells.py`` in the table above (225
against 162 cells for the SRAMs of run 20).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13 (release 2.0)
     - Run 20
     - Run 21 (release 3.0)
   * - Hold-repair cells
     - 1,807
     - 1,941
     - 1,831
   * - on D pins / SRAM inputs / forwarding / scan shift / scan enable
     - 1,300 / 104 / 282 / 118 / 3
     - 1,275 / 225 / 293 / 142 / 6
     - 1,187 / 223 / 296 / 121 / 4
   * - D-pin cells whose end meets 10 ps without them
     - 950
     - 446
     - 464
   * - D-pin cells for the margin alone (bare slack 0 to 10 ps)
     - 234
     - 636
     - 548
   * - D-pin cells under 0 ps: ``core_clk``/``axi_clk`` crossing, same clock
     - 80, 36
     - 101, 92
     - 89, 86
   * - D-pin cells with skew beyond the data delay, flop to flop
     - 0, 1
     - 0, 2
     - 0, 3
   * - Mean at FF: data delay, skew as timed, skew without derates (ps)
     - 41.9, 15.0, -0.2
     - 40.0, 16.7, 2.1
     - 39.8, 16.2, 1.6
   * - D-pin paths between two different clock gates
     - 1,119
     - 1,080
     - 1,001

Skew between neighbours is not the cause. The typical path is one inverter between two flops 3 to 5 um
apart, each behind its own clock gate, with the same clock arrival at both when no derate is applied.
The 15 ps of timed skew is the 5% derate on two clock paths of about 120 ps that share only the root
and the first branch. Against it stand about 40 ps of data delay, 8 ps of uncertainty and 6 ps of
hold time, so most of these ends are within the 10 ps margin or near it. In run 13 the copy from the
factor's register file into the expansion's coefficient store took about 805 cells. In run 20 the Gram
unit's shadow registers into ``u_gram.active`` (380) and the normalizer's gains into
``u_factor.layer_gain`` (206) lead; in run 21 the shadow registers (345), the factor's register file
into the coefficient store (279) and the gains (147).

Most of the cells come from the repair on global routes, and many sit on ends that already met the
margin on that stage's own wires (873 of its 1,000 D-pin cells in run 13). Taking that stage's cells
out of its database and repairing again put back 1,112 cells in run 13 and 877 in run 20, where
repairing only the ends under the margin put in 37 and 101. We did not change the repair: it would take
about 1,000 cells and their power out of run 13 and 780 out of run 20, but the final FF hold would fall
from about +9.5 to about +7 ps, and the switch is the layout tool's own rather than OpenROAD's. Hanging a
launching clock gate and its capturing gate on one leaf would give these paths 3 to 4 ps of common
clock credit (194 cells in run 20), and changes the clock structure, so it is left to a later release.

Trial metal-only ECO
--------------------

``make trial`` copies the release's routed database and takes a spare flop as a copy of an existing
flop at least 10 um away on another clock leaf. On run 20 it took ``spare_g3_3_flop`` as a copy of
``u_factor.multiply_high[14]``, 24.4 um away, with ``HB1xp67`` (+18.4 ps at FF on estimated wires; the
earlier record). Sign-off 22 ran the stage again on run 21, where the search, over 31,597 candidate
pairs, took ``spare_g3_3_flop`` (77.19, 78.17 um) as a copy of ``u_factor.g_entry[6].stored[7]``
(63.31, 74.92 um), 14.25 um away. The spare sits on the ungated leaf ``clknet_leaf_85_core_clk``, the
source behind a clock gate on ``clknet_leaf_0__011843_``, and the capture clock is 15.9 ps later at FF.
The stage times the chain with 0, 1 and 2 of the cluster's hold cells on estimated wires of the three
touched nets and takes the first that meets 10 ps at FF (``build/eco/trial/reports/7_1_trial_edit.rpt``):

.. list-table::
   :header-rows: 1

   * - Hold cells
     - FF hold
     - SS hold
     - SS setup
   * - none
     - +6.5 ps
     - +28.3 ps
     - +844.4 ps
   * - ``HB1xp67``
     - +22.8 ps
     - +61.8 ps
     - +814.7 ps
   * - ``HB4xp67``
     - +51.3 ps
     - +117.8 ps
     - +757.0 ps
   * - both
     - +58.0 ps
     - +132.5 ps
     - +743.4 ps

It took ``HB1xp67``. Only connections changed: the spare's D left its low tie, and three nets were
routed again (the source's QN net, the cluster's low tie and the hold cell's output). On the trial's
extracted wires the new D pin has +25.1 ps of hold at FF, +65.9 ps at SS and +809.1 ps of setup at SS
(``6_final_trial.rpt``). ``signoff run signoff/zfw-trial.toml --only frozen,slack`` passed with
``[frozen]`` keeping base layers, placement, clock tree, ports, pins, pin order and outline (7 of 7, no
change) and with every endpoint, the new D pin among them, meeting setup at SS and hold at SS, TT and
FF: the design's worst stayed +67.9 ps setup at SS and +26.9 / +8.51 ps hold at SS and FF. On run 20, a
copy of the trial DEF with one spare hold cell moved by one site failed ``frozen``.

The trial is not part of the release. It showed that a spare flop and the cluster's hold cells can be
taken on the metal layers within timing. It did not use a spare gate, since QN gives the copy, nor an
``axi_clk`` spare, and the taken flop drives only its chain, so no new load on its output was timed.
Equivalence, DRC, LVS, the drop and the scan shift simulation were not run on the trial database.

Release 2.1 and release 3.0
---------------------------

Release 2.1 from sign-off 17 and the project's checks on layout run 14, release 3.0 from sign-off 22
and the project's checks in the same run on layout run 21.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
   * - Setup at SS
     - +51.9 ps
     - +67.9 ps
   * - Hold at SS / FF
     - +27.4 / +9.3 ps
     - +26.9 / +8.51 ps (FF on ``s_axi_rready`` into ``u_axi_regs.read_pending``)
   * - Worst SRAM input hold at FF
     - +9.3 ps (weight bank 1)
     - +25.7 ps (estimate bank 0, ``make check-sram-hold``)
   * - Cells from synthesis / placed without taps and fill
     - 45,136 / 48,931
     - 45,136 / 49,786
   * - Spare cells
     - none
     - 434 in 31 clusters, 47.9 um2
   * - Utilization at the start / final
     - 58.75% / 62.13%
     - 59.08% (59.36% with spares) / 62.83%
   * - Power at TT on the workload
     - 50.111 mW
     - 50.321 mW (SRAMs 31.647 mW)
   * - Static drop VDD / VSS
     - 1.9291% / 1.79%
     - 1.9319% / 1.7921%
   * - Hold-repair cells (``scripts/hold_cells.py``)
     - 1,808
     - 1,831 (1,414 on functional paths, 161 of them into SRAM inputs)
   * - ``core_clk`` insertion and skew at SS (``make check-clocks``)
     - 250.3 ps, 65.5 ps
     - 243.9 ps, 65.8 ps
   * - Forwarding spread
     - 3.5 ps
     - 4.6 ps
   * - SLVT share
     - 2.88%
     - 2.31%
   * - Wire length
     - 282,087 um
     - 285,445 um

Not run or open
---------------

* The hold-repair change that the trace points to was not tried in a layout run.
* The sign-off samples 39 of 192 windows for DRC. Two draws passed after the fix.
* ``record`` failed in sign-off 21 because runs/signoff.csv still held release 2.1's figures; sign-off
  22 renewed it.
* Hold at FF is +8.51 ps, on an AXI input; the chip's own hold into the block is judged at the top.
