Liberty port timing
===================

The Liberty models of layout run 4 missed the specification's 10 ps against flat timing on the AXI
address arcs alone (``make check-views``):

.. code-block:: text

    SS build/views/zfw_SS.lib: 1346 port arcs, 1346 flat timings, largest difference 22.24 ps at
       hold s_axi_awaddr[4] fall axi_clk (model 118.78, flat 96.54)
    FAIL liberty SS hold s_axi_awaddr[5] fall axi_clk: model 109.89 ps, flat 94.96 ps, 14.93 ps apart
    FAIL liberty SS setup s_axi_araddr[2] fall axi_clk: model 243.70 ps, flat 232.92 ps, 10.78 ps apart
    FAIL liberty TT hold s_axi_awaddr[4] fall axi_clk: model 93.48 ps, flat 77.66 ps, 15.82 ps apart
    FAIL liberty FF hold s_axi_awaddr[4] fall axi_clk: model 83.01 ps, flat 70.81 ps, 12.20 ps apart

Twenty arcs failed at SS, two at TT and one at FF, all of them address bits. Every west, east and
north arc was within 4.5 ps.

Diagnosis
---------

``s_axi_awaddr[11:2]`` is decoded in the write cycle itself. Bit 4 reaches the ``write_error`` flop
through the range compare, the ``cfg_enable`` and ``cfg_carrier`` flops through the register select,
and the enables of the four noise-variance clock gates. ``s_axi_araddr[11:2]`` selects the read mux in
front of the 32 ``s_axi_rdata`` flops. The model takes, for each arc, the worst of these endpoints,
and so does the flat timing, so both pick the ``write_error`` path for the hold of bit 4.

Both sides read the same database, the same SPEF, the same copy of the functional SDC (no driving
cell, 0 ps input slew at the port, propagated clocks, the 0.95 and 1.05 derates), and the flat side
zeroes the clock uncertainty that a model leaves to its user. They differed in the timer. The models
were written by the layout tool and the flat timing ran on OpenROAD. Synthesis ties two inputs of
some decode gates to one net, and the layout tool times such inputs as switching together, which
makes the gate faster, while OpenROAD and the sign-off time them one at a time. On the hold path of
bit 4 at SS (``input19`` drives pins ``A2`` and ``A3`` of ``_078679_``):

.. list-table::
   :header-rows: 1

   * - Cell
     - OpenROAD (ps)
     - Layout tool (ps)
   * - ``_078679_`` (``AO331x1``), ``A2`` to ``Y``
     - 32.53
     - 21.41
   * - ``_078680_`` (``OA211x2``), ``A1`` to ``Y``
     - 34.97
     - 34.70
   * - ``_078681_`` (``AO32x1``), ``B1`` to ``Y``
     - 23.12
     - 12.71
   * - Port to ``write_error`` D
     - 119.52
     - 97.72

The 21.8 ps between the two paths is the 22.2 ps of the check. Timed by one tool on both sides the
arcs agree: the layout tool's own flat timing, with its default rule, was within 6.93 ps of the
models it had written.

Fix
---

The models follow the sign-off rule, so the chip times the block as the sign-off does. Every
session that writes a model or times the flat design now sets the layout tool to time such inputs
one at a time, and the flat port timing runs on the layout tool as well. Its first run there differed
from OpenROAD on the two reset inputs by 184 ps, because the path end of the reset bound
(``set_max_delay -ignore_clock_latency``) reports no capture latency; the script now reads the latency
off the capture clock path. The 1,346 flat arcs then agreed with OpenROAD's within 0.17 ps at SS.
Nothing changed in the RTL or the layout.

.. list-table:: Largest difference between model and flat timing, layout run 4
   :header-rows: 1

   * - Corner
     - Before
     - After
     - Arc after
   * - SS
     - 22.24 ps
     - 6.93 ps
     - ``s_axi_rdata[31]`` rise, clock to output (model 353.22, flat 360.15)
   * - TT
     - 15.82 ps
     - 4.58 ps
     - the same (253.94, 258.52)
   * - FF
     - 12.20 ps
     - 3.32 ps
     - the same (197.53, 200.85)

The broken cases still fail: a setup arc of ``west_valid`` shifted by 20 ps fails the check at 20.00 ps
apart, and an east pin moved by one M4 track fails the LEF part. The pair gave the same slacks on the
layout tool as on OpenSTA (SS setup 514.9 ps, hold 255.8 ps; FF setup 747.1 ps, hold 134.4 ps).

The remaining 6.9 ps on ``s_axi_rdata`` is the model's clock-to-output being shorter than the flat
path, so the model is the optimistic side there. It is within the tolerance and was not pursued.
