Power and drop at 1,105.92 MHz
==============================

At 983.04 MHz the block drew 50.32 mW at the workload (TT), and the static drop at the worst point was
1.932% on VDD and 1.792% on VSS against 2% (release 3.0, layout run 21, fed at both ends of every M9
strap). The SRAM model charges 1.345 pJ on every rise and fall of its clock, whatever its enable says,
and the SRAM clocks were not gated, so most of the SRAM power follows the clock and grows with it.

Release 3.0 measured
--------------------

We reran the sign-off's own drop analysis of sign-off 24 on its database, first unchanged and then with
one group of layers after another set to 1e-4 of its resistance, from the top down. The unchanged rerun
gave the sign-off's files byte for byte: 13.523 mV (1.9319%) on VDD and 12.545 mV (1.7921%) on VSS, both
at estimate bank 1 in the middle of the west column (9.44, 73.44 um).

With M9 near zero the worst point moves north to about y = 132 um, so the shares are given at the worst
point of each run and at the pin of estimate bank 1, where the release's worst point is.

.. list-table:: Share of the drop, release 3.0 (mV)
   :header-rows: 1

   * - Layers
     - VDD, worst point
     - VDD, at bank 1
     - VSS, worst point
     - VSS, at bank 1
   * - M9 along its length
     - 10.33 (76.4%)
     - 11.65 (86.1%)
     - 10.10 (80.5%)
     - 10.56 (84.1%)
   * - M8, V8 and V9
     - 0.01
     - 0.12
     - below 0.01
     - 0.07
   * - M7 and V7
     - 0.01
     - 0.34
     - below 0.01
     - 0.32
   * - M5 and M6 mesh, SRAM grid, V5 and V6
     - 0.13
     - 0.82
     - 0.04
     - 0.69
   * - M4 and below, rails and V1 to V4
     - 3.04 (22.5%)
     - 0.60
     - 2.40 (19.1%)
     - 0.90

The figure of about 21% below M4 holds at the worst point of each run, but that part lies in the
north, not under the SRAMs. At the worst SRAM everything below M9 together is 1.9 mV. M9 is at its width
limit, its pitch of 6.24 um must divide the die width, and the feeds stay at the strap ends, so no grid
change can take back what the grade adds.

Power by unit at 983.04 MHz (TT, workload, sign-off 24). The netlist is flat, so cells without a unit in
their name were given the unit of the nearest named cell they drive (179 that drive only towards ports
went upstream, 3 stayed unassigned). The sums equal the sign-off's figures.

.. list-table::
   :header-rows: 1

   * - Unit or group
     - Total (mW)
     - Leakage LVT / SLVT (uW)
   * - ``u_bank_switch`` with the four estimate SRAMs
     - 11.27, and 10.0 added by the specification
     - 0.96 / 0, SRAMs 515.6
   * - ``u_gram``
     - 6.56
     - 12.83 / 2.04
   * - ``u_weight_out`` with the two weight SRAMs
     - 5.73, and 5.0 added
     - 2.08 / 0, SRAMs 257.8
   * - ``u_expansion``
     - 5.06
     - 21.45 / 6.44
   * - clock tree buffers
     - 3.51
     - 3.96 / 0
   * - ``u_factor``
     - 2.01
     - 17.63 / 5.38
   * - ``u_control``, ``u_forward``, ``u_ingress``, ``u_normalize``, ``u_axi_regs``, synchronizers
     - 1.01
     - 5.99 / 0.80
   * - hold cells, port buffers, spares
     - 0.17
     - 1.12 / 0.13
   * - all
     - 50.32
     - 66.0 / 14.8, SRAMs 773.4

.. list-table:: By group
   :header-rows: 1

   * - Group
     - mW
   * - SRAMs (model 16.65, of it 15.86 on clock edges; 2.5 each added)
     - 31.65
   * - clock network (tree buffers and 106 clock gates)
     - 3.59
   * - registers (of it 5.93 on their clock pins)
     - 9.52
   * - combinational logic and hold cells
     - 5.57

Forecast at the grade
---------------------

Scaling every dynamic power by 1105.92 / 983.04 and keeping leakage and the added 2.5 mW a SRAM gives
54.63 mW and a drop of 14.51 mV (2.073%) on VDD and 1.922% on VSS, at the same SRAM. The grade adds
0.141 points on VDD. With the SRAM clock-edge power cut to the access fraction (384 of 4,608 cycles for
an estimate bank, 128 of 1,152 for a weight bank, which the workload's enables confirm at 7.8 to 8.3% and
10.4 to 10.7%), the forecast is 38.44 mW, 9.30 mV (1.328%) on VDD at bank 1's clock buffer and 1.140%
on VSS. This is the reason for the clock gate on each SRAM (doc/plan.rst, Release 4.0).
