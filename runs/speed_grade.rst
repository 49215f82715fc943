The 1,105.92 MHz grade
======================

Release 4.0 runs ``core_clk`` at 904.22 ps and ``axi_clk`` at 1,808.44 ps, with the port budgets kept in
ps (doc/plan.rst, Speed grade). The period shrinks by 113.0 ps, and release 3.0's routed layout had 512
endpoints under 113.0 ps of setup slack at SS on the flow's timer, so the first layout at the grade was a
trial: the rolled-in RTL of release 3.1 through the flow of release 3.0 with the grade's constraints and
without threshold voltage recovery.

Trial (run 23)
--------------

Commit 13e4cf2, ``make final LAYOUT_DIR=build/trial/pnr LAYOUT_RECOVER=off``. Synthesis at the grade
gave 46,110 cells (release 3.1's resynthesis at 983.04 MHz 45,202), with its estimate 36 ps short.
Placement met the grade with +37.7 ps, global routing with +61.6 ps after repair.

.. code-block:: text

    clock      corner check      worst_ps       tns_ps    failing
    core_clk   slow   setup          61.7          0.0          0
    core_clk   slow   hold           25.0          0.0          0
    core_clk   fast   hold            9.6          0.0          0
    axi_clk    slow   setup          84.9          0.0          0

No endpoint was under zero on either timer. ``make paths`` (functional mode, ``scan_en`` low) counted
the endpoints under 100 ps by the units they start and end in:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints under 100 ps
     - Worst (ps)
   * - ``u_expansion``
     - ``u_expansion``
     - 76
     - +76.6, ``product_conj`` to ``acc_re[32]`` of lane 0
   * - ``u_factor``
     - ``u_factor``
     - 61
     - +78.7, ``mul_b_re[0]`` to ``part_im_low[14]`` of the cell
   * - ``u_gram``
     - ``u_gram``
     - 34
     - +81.8, ``operand_column[18]`` to ``imag_low[17]``
   * - port ``north_ready``
     - ``u_weight_out``
     - 27
     - +55.7, to ``credits_used[1]``
   * - ``u_weight_out``, ``u_core_reset_sync``
     - north outputs
     - 3
     - +93.3, the core reset into ``north_valid``

The sign-off's timing checks on the trial (``signoff run signoff/zfw_1106.toml -D layout=build/trial/pnr
--only timing``) passed, with setup at SS +58.1 ps on ``north_ready`` into ``credits_used[1]``, hold +24.8 ps
at SS and +7.3 ps at FF (``s_axi_rready`` into ``read_pending``, as in release 3.0). The twelve worst setup
endpoints at SS all start at ``north_ready``, and its logic reaches the read pointer, the credits, the bank
flags, ``north_last``, the data gate's enable and ``valid_held``. The datapath met the grade with cells
and sizing alone, so no register moved.

Two figures of the trial miss their bars or come close:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
     - Release 3.0 (run 21)
     - Bar
   * - Hold-repair cells
     - 2,657
     - 1,831
     - at most 2,560
   * - SLVT share, no recovery
     - 18.83% (9,763 of 51,851)
     - 2.31% after recovery
     - at most 35%
   * - Clock skew at SS, SRAM pins included (``make check-clocks``)
     - 73.5 ps
     - 65.8 ps
     - at most 80 ps
   * - Insertion delay at SS
     - 240.4 ps
     - 243.9 ps
     - at most 350 ps

The hold cells grew on the functional D pins, from 1,187 to 2,182 (``make hold-trace``). 1,060 of them
sit between the factor's entries (``u_factor.g_entry[*]``, each behind its own clock gate) and the
expansion's ``store_re`` and ``store_im`` registers (behind ``u_store_gate``), against 279 in release 3.0.
On those paths the launch and capture branches now part higher in the tree: the reconvergence credit fell
from 6.5 to 3.7 ps and the skew as timed rose from 12.6 to 16.5 ps. On the extracted wires of the final
database, 849 of the 2,182 cells sit on paths that keep the 10 ps margin without them, since repair worked
on estimated wires. Hold repair therefore stays as it is, and a new stage after recovery takes out each
hold cell whose paths keep the margin and a 2 ps guard at both corners without it, then routes the changed
nets again. On the trial's database that stage took out 908 of the 2,657 cells, left no router violation,
and kept the worst hold at SS and FF where it was.

Closure runs (24 to 26)
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS
     - Hold SS / FF
     - Hold cells
     - Skew at SS with SRAM pins
   * - 24
     - the weight output's ready path and the SRAM clock gates (commit 25469ca), five south spare
       clusters, the hold trim, recovery floor 55 ps
     - +55.0
     - +26.7 / +9.9
     - 1,367 (948 taken out)
     - 81.5 ps (fails the bar)
   * - 25
     - run 24 with the side gate's enable reordered in the RTL, not kept
     - +48.5
     - +27.1 / +10.4
     - 2,242 (905 taken out)
     - not measured
   * - 26
     - run 24 with the SRAM clock lead at 30 ps (commit f0fbb1e)
     - +54.8
     - +26.8 / +10.1
     - 1,148 (691 taken out)
     - 64.7 ps
   * - 27
     - run 26 with the FIFO head defined in every state (commit dab5dd2) and the trim's endpoint rule
       (commit 209571e)
     - +55.0
     - +27.4 / +9.5
     - 1,413 (823 taken out)
     - 61.0 ps

Slacks are the flow's, for ``core_clk`` in ps. On run 24 the sign-off's timing, power and drop checks
(``--only power,ir,timing``) passed: setup +53.9 ps at SS, hold +26.5 ps at SS and +9.9 ps at FF,
38.48 mW at the workload and a drop of 1.238% on VDD and 1.135% on VSS. The worst setup endpoint at
SS was still at ``north_ready``, now into the enable of the side outputs' clock gate (+53.9 ps), since
a clock gate's enable is checked against the gate's own clock pin, which lies above the flops' leaves.
The data gate had +75.8 ps and ``loaded`` +93.1 ps.

Run 25 moved the reset term of the side gate's enable ahead of ``north_ready`` in the RTL. Synthesis
gave another structure for units that the change does not touch (its estimate went from -103 to
-164 ps), the north_ready path into the side gate came out at +47.5 ps, and hold repair put in 3,147
cells before the trim. The change was taken back, and run 26 builds from the RTL of run 24.

Run 24's own clock check failed the skew bar: the weight bank 1 SRAM pin arrived at 166 ps at SS,
21 ps ahead of its aim of 40 ps before the register mean, because the branch was chosen on placement
wires with the clock gate in it. Run 26 aims 30 ps ahead, and the SRAM pins landed within 3 ps of
their aims at the tree stage. The SRAM-pin hold at FF stays above the plan's 15 ps (+20.6 ps,
``make check-sram-hold``), with hold repair seeing the SRAM pins with 18 ps of uncertainty as before.

The equivalence checks of the synthesized and placed netlists (``make equiv``, ``make equiv-placed``)
ended without an answer on the RTL of runs 24 to 26: no relation between the registers was found from
power-up, and the differences pointed at ``north_data``. The five-entry FIFO's pointers can power up
holding 5 to 7, where the RTL's read of ``fifo_data`` is undefined. With a head out of range reading
entry 0 (commit dab5dd2), ``make equiv`` passed with the same job. Naming the resets in the job instead
ran out of its 3,000 s budget.

Run 27 is that RTL. Its first hold trim took FF hold from +9.5 to -2.2 ps on estimate bank 0's write data:
two cells on paths to the same SRAM pin were judged on timing that was stale once the first came out,
since the merged nets are not extracted again until the end. The trim now judges no other cell on a path
to an endpoint once a cell on it came out in the pass, and kept hold at +27.4 / +9.5 ps. Run 27 is
release 4.0.

Before and after
----------------

Release 3.1 at 983.04 MHz (sign-off 26, layout run 22) against release 4.0 on layout run 27 at both
grades (sign-off 30 and 31, and the project's checks in the same release run). Hold, cells, area, wire
and clock figures do not depend on the grade.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1, 983.04 MHz
     - Release 4.0, 1,105.92 MHz
     - Release 4.0, 983.04 MHz
   * - setup slack at SS
     - +67.7 ps
     - +60.7 ps
     - +173.8 ps
   * - hold slack at SS / FF
     - +26.9 / +8.37 ps
     - +26.9 / +8.88 ps
     - +26.9 / +8.88 ps
   * - SRAM-pin hold at FF (``make check-sram-hold``)
     - +25.7 ps
     - +23.6 ps
     - +23.6 ps
   * - SLVT share
     - 2.31%
     - 3.01%
     - 3.01%
   * - cells from synthesis / placed without taps and fill
     - 45,202 / 49,786
     - 46,263 / 51,452
     - 46,263 / 51,452
   * - utilization after the scan swap
     - 59.08%
     - 59.83%
     - 59.83%
   * - power at the workload, TT
     - 50.32 mW
     - 38.24 mW
     - 35.73 mW
   * - of it SRAMs / clock network / registers / logic
     - 31.65 / 3.59 / 9.52 / 5.57 mW
     - 17.37 / 3.64 / 10.83 / 6.40 mW
     - 17.19 / 3.23 / 9.62 / 5.68 mW
   * - drop VDD / VSS
     - 1.932% / 1.792%
     - 1.234% / 1.131%
     - 1.186% / 1.089%
   * - share of the VDD drop on M9 / below M4, at the worst point
     - 76.4% / 22.5% (13.52 mV)
     - 75.1% / 22.3% (8.64 mV)
     - not measured
   * - share of the VSS drop on M9 / below M4, at the worst point
     - 80.5% / 19.1% (12.55 mV)
     - 73.4% / 22.2% (7.92 mV)
     - not measured
   * - hold-repair cells
     - 1,831 (release 3.0) and 3 spare hold cells
     - 1,413
     - 1,413
   * - clock insertion / skew at SS, SRAM pins included
     - 243.9 / 65.8 ps
     - 245.0 / 61.0 ps
     - 245.0 / 61.0 ps
   * - wire length
     - 285,796 um
     - 288,586 um
     - 288,586 um

The layer shares of release 4.0 come from the sign-off's drop analysis of sign-off 30 run again on its
database with one group of layers after another at 1e-4 of its resistance, as in runs/power_drop.rst.
At 1,105.92 MHz the VDD drop is 8.64 mV: 6.49 mV along M9, 0.01 on M8, 0.05 on M7, 0.16 on the M5 and
M6 mesh and 1.93 mV in the rails. On VSS it is 7.92 mV: 5.81, 0.03, 0.04, 0.28 and 1.76 mV. The worst
point stays at estimate bank 1.
