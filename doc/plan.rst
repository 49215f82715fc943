ZFW engine plan
===============

The ZFW engine turns one carrier's SRS channel estimates into zero-forcing beamforming weights for a
32T32R radio unit. For every group of 4 PRBs it receives the 32 x 8 estimate matrix ``H``, forms the
Gram matrix ``A = H^H H + s2 I``, factors and inverts it, and sends ``W = A^-1 H^H`` (8 layers x 32
antennas) north. The block is hardened once in ASAP7 as the macro ``zfw`` and placed four times in a
row in the radio-unit SoC, one instance per 100 MHz carrier. The estimate stream passes through every
instance from west to east.

This note is the specification. The ports and registers are in doc/interface.rst, the review findings
in doc/design_review.rst and what the chip must provide in doc/integration.rst. The Python model in
model/ implements every rule below bit for bit, and the RTL is bit-exact against it.

Group pipeline
--------------

A group moves through four stages, each owning one of four estimate banks: ingress, Gram, factor and
expansion. Every stage hands a bank on by changing that bank's state, never by a global advance, so a
stage waits only for the stage that feeds it.

.. list-table:: Bank states
   :header-rows: 1

   * - State
     - Owner
     - Left when
   * - free
     - none
     - the ingress takes the oldest free bank at a start (after a core reset, banks 0 to 3 in order)
   * - filling
     - ingress
     - beat 127 is written
   * - full
     - queued for the Gram lane
     - the Gram lane starts the group
   * - Gram
     - Gram lane
     - the Gram lane has read the last word
   * - held
     - queued for the expansion (the factor unit never reads a bank)
     - the expansion starts the group
   * - expansion
     - expansion
     - the expansion has read the last word

Full and held banks are served in order. A dropped group's bank stays with the ingress and is reused by
the next start.

The group interval G is the time of the slowest stage:

* the Gram lane issues 36 complex MACs for each of 32 antennas, 1152 cycles a group;
* the expansion computes 256 weights of 8 MACs on ``LANES`` lanes, in ``32 * 8 * ceil(8 / LANES)``
  cycles: 2048, 1024 and 768 at ``LANES`` = 1, 2 and 3.

So G is 2048 cycles at ``LANES`` = 1 and 1152 cycles at ``LANES`` = 2 and 3. The stage that sets G has
no spare cycle. Each stage therefore runs back to back: it reads the first words of its next group
while it issues the last MACs of the current one, and its pipeline drains under the next group.

The hand-overs that keep back-to-back operation safe:

* The Gram lane starts the MACs of a group's last antenna, the pass that retires entries into the
  factor register file, only while that register file is free. A finished inverse that the expansion
  has not yet taken (``north_ready`` low, or uneven arrival at ``LANES`` = 1) is therefore never
  overwritten.
* The factor unit copies the finished inverse to the expansion's coefficient store in one cycle once
  the expansion has taken the group. The copy comes in the cycle after the expansion's last MAC of the
  previous group has read the store, or at once if the expansion was idle. The register file is free
  from the next cycle.
* The expansion starts reading a held bank as soon as that group's inverse is finished in the factor
  unit and a weight bank is free, before the copy, so at ``LANES`` = 1 groups follow each other with no
  lost cycle.
* The two weight banks work as a ping-pong. The expansion waits for a free weight bank before it starts
  a group, and a full weight bank goes north in order.

Arrival rule and throughput
^^^^^^^^^^^^^^^^^^^^^^^^^^^

This carrier's groups must start at least G cycles apart, and the 128 beats of each group must arrive in
the G cycles that begin with its start. Under that rule no group is dropped at any ``LANES``. The drop
rules for traffic outside it are in doc/interface.rst.

``carrier_cycles`` counts the cycles from the edge that samples the first start at the west port to
the edge that takes the last weight beat of the 69th group, both included, with 69 groups starting
exactly G apart, beats spread to the arrival limit and ``north_ready`` high. With the idle latency of
the weight port it is 68 G + (G - 1) + latency + 128 cycles. The bench measures it on the built design,
at ``LANES`` = 3 in the sign-off and at ``LANES`` = 1 and 2 in the lane runs.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - G (cycles)
     - ``carrier_cycles`` (bench)
     - Margin to 147,456
   * - 1
     - 2048
     - 145,287
     - 2,169
   * - 2
     - 1152
     - 82,440
     - 65,016
   * - 3
     - 1152
     - 82,184
     - 65,272

The budget of 150 us is 147,456 cycles, exactly 72 x 2048, so at ``LANES`` = 1 the pipeline latency
of the first and last groups must stay under three group intervals. At ``LANES`` = 1 a group whose
beats are spread to the limit takes 2,047 + 3,848 + 127 = 6,022 cycles from its start to its last weight
beat, both through the idle engine and as the 69th group of the bench's run. In the pipeline model
(model/pipeline.py) the time is equal for every group after the first over 5,000 groups, so no backlog
builds.

Arithmetic
----------

Every narrowing rounds to nearest with ties away from zero and then saturates. We write
``rnd(x, n)`` for ``sign(x) * floor((|x| + 2^(n-1)) / 2^n)`` (``x`` itself when ``n`` is 0) and
``satW`` for clamping to the signed ``W``-bit range. Estimates are signed Q1.15 (16-bit I and Q).

Gram
^^^^

The Gram lane forms the 36 upper-triangle entries ``A[i][j] = sum_k conj(H[k][i]) H[k][j]`` (``i <= j``)
exactly. A product of two Q1.15 values is at most 2^31 in LSBs of 2^-30, and a complex entry sums 32
antennas of two products, so every entry is within 2^36 and 40-bit signed accumulators are exact. The
normalizer reads bits 38:0 of each accumulator, which hold every such value exactly, so synthesis
removes bit 39 of the ring, which nothing reads. The entries are visited in a fixed order, the eight diagonal entries first and then ``(0,1)`` to ``(0,7)``,
``(1,2)`` to ``(1,7)`` and so on to ``(6,7)``. The 36 accumulators form a ring that advances one place
for every MAC. The first antenna initializes an entry and the last one retires it to the normalizer,
so the diagonal retires first.

Normalizing
^^^^^^^^^^^

The noise variance ``nv`` (32 bits, unsigned, in the Gram's LSBs) is added to each diagonal entry, so
``a_l = A[l][l] + nv`` stays below 2^37. Each layer gets its own power-of-two scale. The layer shift

    ``t_l = floor((bitlen(a_l) - 16) / 2)``, or 10 when ``a_l`` is 0,

puts ``a_l * 2^(-2 t_l)`` in [2^15, 2^17). It runs from -8 (``a_l`` = 1) to 10 (``a_l`` of 2^35 or
more), a 5-bit signed value. A weak layer has a negative shift and is scaled up. Every entry becomes

    ``A'[i][j] = sat18(rnd(A[i][j], t_i + t_j))``,

where a negative shift is an exact left shift. The entry shift runs from -16 to 20. So
``A' = D A D`` with ``D = diag(2^-t_l)``, a signed Q1.17 matrix whose diagonal lies in [0.25, 1).
Cauchy-Schwarz gives ``|A'[i][j]| <= sqrt(A'[i][i] A'[j][j]) < 1``, so the saturation only catches a
rounding up to 2^17. The diagonal retires first, so every ``t_l`` is known before the first
off-diagonal entry needs it, and the normalizer keeps a short delay line.

A zero diagonal (a layer with no estimate and ``nv`` = 0) takes the top of the range. Its row and
column are zero, and the pivot clamp of the factor unit keeps the result defined.

For the weight exponent the normalizer also passes on each layer's noise-free gain
``G'_l = ceil(A[l][l] * 2^(-2 t_l))`` (an exact left shift for ``t_l <= 0``), limited to 2^17 - 1.
It is zero only for a layer with no signal.

Factor unit
^^^^^^^^^^^

The factor unit works in place in a register file of 36 complex entries of 18 + 18 bits, one entry for
each ``(i, j)`` with ``i <= j``, plus eight 4-bit exponents. It computes the upper Cholesky factor
``A' = R^H R`` of the normalized matrix, then ``S = R^-1`` and then ``P = S S^H = A'^-1``.

Equilibration keeps ``P`` far below the old Q8.10 range, so ``P`` has 12 fraction bits, the same
format as ``S``. Its diagonal is at least ``1/A'[l][l] > 1``. On i.i.d. channels no entry reaches 32.
Two layers with a correlation of 0.9 reach 29.2 and never saturate in 400 channels, while a
correlation of 0.99 saturates ``P`` on every channel (see Accuracy).

.. list-table:: Number formats
   :header-rows: 1

   * - Value
     - Format
     - Range
   * - normalized ``A``, ``R``
     - Q1.17
     - ``|R[i][j]| <= 1`` because ``|R[i][j]|^2 <= A[j][j] < 1``
   * - ``y_i``, ``s_i`` (``1/sqrt(pivot) = y * 2^s``)
     - ``y`` Q2.16 below 2, ``s`` 0 to 8
     - pivot from 2^-17 to 1
   * - ``S``
     - Q6.12
     - below 32
   * - ``P``
     - Q6.12
     - below 32

Each result is one accumulation of products followed by a single rounding, so the error does not build
up with the updates of a right-looking scheme.

* Cholesky, for ``i`` from 0 to 7: first the pivot ``d = rnd(A[i][i] - sum_k |R[k][i]|^2)``, then
  ``R[i][j] = rnd(rnd(A[i][j] - sum_k conj(R[k][i]) R[k][j]) * y_i, 16 - s_i)`` for ``j > i``
  (sums over ``k < i``). The diagonal slot keeps ``y_i``.
* Inverse, for ``i`` from 7 down to 0 and ``j`` from 7 down to ``i + 1``:
  ``S[i][j] = -rnd(rnd(sum_m R[i][m] S[m][j], 17) * y_i, 16 - s_i)`` over ``m`` from ``i + 1`` to
  ``j``, then ``S[i][i] = rnd(y_i * 2^s_i, 4)``.
* Product, for ``i`` from 0 to 7 and ``j`` from ``i`` to 7:
  ``P[i][j] = rnd(sum_m S[i][m] conj(S[j][m]), 12)`` over ``m`` from ``j`` to 7.

A pivot below one LSB, zero or negative, is clamped to one LSB, so a singular or rounded-away matrix
gives saturated weights and never an undefined result. From release 2.1 every group with a clamped
pivot, or with a saturation of a value that is kept, is counted (doc/interface.rst, Clamped groups).

The diagonal cell computes ``1/sqrt(d)`` for the clamped 18-bit pivot ``d``. It shifts ``d`` left by an
even amount ``2s`` into ``m`` with ``2^15 <= m < 2^17``, so ``s = (17 - bitlen(d)) / 2`` rounded down,
and looks up a 12-bit seed in a 64-entry table, 32 entries for each octave of ``m``. The seed is
``1/sqrt`` at the middle of its interval, in Q1.11. Two Newton steps
``y = y (3 - m y^2) / 2`` follow, each rounded to Q2.16 after every product. The result is within
1.6e-5 relative (worst case 1.51e-5 over every legal pivot) of ``1/sqrt(m)``.

Expansion and weight exponent
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Since ``A^-1 = D P D``, in Gram units ``A^-1[l][j] = P[l][j] * 2^(1 - t_l - t_j)``, and

    ``W[l][k] = 2^(-t_l) sum_j P[l][j] 2^(-t_j) conj(H[k][j])``.

With ``t_max`` the largest shift of the group, the expansion shifts the estimate operand of layer
``j`` left by ``u_j = t_max - t_j`` (0 to 18) and accumulates
``acc = sum_j Ainv[l][j] (conj(H[k][j]) * 2^u_j)`` with ``Ainv[l][j] = P[l][j]`` for ``l <= j`` and
``conj(P[j][l])`` otherwise. Then ``W[l][k] = acc * 2^(-14 - t_l - t_max)`` in units of full scale.

.. list-table:: Expansion widths
   :header-rows: 1

   * - Value
     - Bound
     - Width
   * - shifted operand ``conj(H[k][j]) 2^u_j``
     - ``|H[k][j]|^2 <= a_j`` and ``sqrt(a_j) 2^(-t_j) < 2^8.5``, so below ``2^(8.5 + t_max) <= 2^18.5``
     - 20-bit signed
   * - accumulator
     - 8 terms of two products below ``2^17 * 2^18.5``, below 2^39.5
     - 41-bit signed
   * - rounding shift ``q_l``
     - 0 to 36
     - 6-bit unsigned
   * - group exponent ``E``
     - -19 to 17
     - 8-bit signed

One group exponent ``E`` serves all layers, as the north format requires, and a weight ``w`` still
stands for ``w * 2^(E - 15)``. Each weight is rounded once, ``w = sat16(rnd(acc, q_l))``, with

    ``q_l = E - 1 + t_l + t_max``,

so the layers' shifts differ by their ``t`` and every layer's weights are on the same scale. ``E`` is
the only free choice, and it comes from a bound on the weights that leaves the noise out. With
``G = H^H H`` and ``x = A^-1 e_l``, ``||W[l,:]||^2 = x^H G x = x_l - nv ||x||^2 <= x_l (1 - nv x_l)``,
and ``x_l = A^-1[l][l] >= 1/a_l``, so

    ``|W[l][k]|^2 <= ||W[l,:]||^2 <= A^-1[l][l] * G[l][l] / a_l``.

A bound of ``A^-1[l][l]`` alone would let a layer that carries no signal (an unused layer, or a user
below the noise floor) set ``E`` several bits too high and wipe out the real layers' weights. In the
engine's units the bound is ``R_l * 2^(1 - 2 t_l)`` with ``R_l = P[l][l] G'_l / A'[l][l]``. After the
product the factor unit finds ``b_l = min(bitlen(floor(R_l)), 17)`` for every layer with
``P[l][l] G'_l > 0`` and takes

    ``E = max(1 - t_min - t_max, max_l (floor((b_l + 2) / 2) - t_l))``.

A layer with ``G'_l = 0`` has only zero weights and is left out. The first term is the clamp that
keeps every ``q_l`` at 0 or more. It binds only when a layer's total energy is below about 64 LSB^2,
or when no layer carries a signal, and then costs the other layers' weights the difference in
precision. The largest ``q_l`` is 36, reached when a one-LSB layer (``t`` = -8) with a large
``P[l][l]`` sets ``E`` while other layers are at full scale (``t`` = 10). Their weights are then
2^-18 of the weak layer's and round to zero or one LSB.

Because ``E`` is the smallest exponent for which the bound fits 16 bits, the weights use the 16-bit
range, up to the looseness of the bound (a row's norm against its largest element). A weight can
still saturate at the edge of the range. For a layer that is orthogonal to the others the bound is
exact, since its row has one weight, and when ``b_l`` is odd ``E`` leaves no margin:
``2(E + t_l) = b_l + 1`` while ``R_l`` may lie just below ``2^b_l``. ``P`` rounded to 12 fraction bits
can exceed the exact inverse by more than that gap. Each layer alone on its own antenna at 125 LSB
with ``nv`` = 376 gives ``t_l`` = -1, ``P[l][l]`` = 8389, ``b_l`` = 13, ``E`` = 8 and ``q_l`` = 5, and
``rnd(8389 * 125, 5)`` = 32770 saturates with nothing else clamped. None of 1,000 orthogonal groups
with random amplitudes and noise variances, nor of 1,000 dense random groups, saturated a weight.
Release 2.1 counts such a group in ``GROUPS_CLAMPED``.

Lanes and order
^^^^^^^^^^^^^^^

The expansion works antenna by antenna. For antenna ``k`` it runs ``ceil(8 / LANES)`` rounds in which
lane ``x`` computes layer ``r * LANES + x``, 8 MACs a weight. Weights leave in beat order, beat
``4k + p`` holding layers ``2p`` and ``2p + 1`` of antenna ``k``.

Accuracy
^^^^^^^^

The model compares the weights with a double-precision solution of ``(H^H H + s2 I)^-1 H^H`` on
i.i.d. complex Gaussian channels, clipped to 16 bits, with ``s2 = 2 rms^2 10^(-SNR/10)``. Unless a row
says otherwise the rms is 0.25 of full scale per component and the SNR is 30 dB. Each row is 200
channels with a fixed seed (model/accuracy.py). The total error of a channel is
``||W - W_ref||^2 / ||W_ref||^2`` over all layers, and a layer's own error is that of its row against its
own reference row. The specification's bound is -60 dB on the worst channel's total error of every
row but the last two, which are stated only. The rms rows scale ``nv`` with the estimates, so at 8 and
4 LSB it rounds to 0 and the reference is the plain zero-forcing solution.

.. list-table:: Normalized mean square error of the weights, 200 channels a row
   :header-rows: 1

   * - Case
     - Total, mean (dB)
     - Total, worst (dB)
     - Own, worst layer (dB)
   * - equal layers, 0 dB SNR
     - -68.3
     - -66.5
     - -64.2
   * - equal layers, 10 dB SNR
     - -68.5
     - -67.0
     - -64.7
   * - equal layers, 20 dB SNR
     - -68.5
     - -66.6
     - -64.2
   * - equal layers, 30 dB SNR
     - -68.5
     - -66.8
     - -65.0
   * - one layer 10 dB weaker
     - -67.7
     - -65.3
     - -62.0
   * - one layer 15 dB weaker
     - -67.4
     - -64.7
     - -57.1
   * - one layer 20 dB weaker
     - -67.0
     - -64.8
     - -56.7
   * - layer powers spread evenly over 0 to 20 dB
     - -67.8
     - -65.2
     - -56.9
   * - one layer empty, 10 dB SNR
     - -69.0
     - -67.5
     - -65.2
   * - one layer empty, 20 dB SNR
     - -69.0
     - -67.3
     - -65.5
   * - one layer empty, 30 dB SNR
     - -69.0
     - -66.4
     - -64.9
   * - equal layers, rms 8192 LSB (0.25 of full scale)
     - -68.4
     - -66.9
     - -64.2
   * - equal layers, rms 2048 LSB
     - -68.5
     - -66.9
     - -64.8
   * - equal layers, rms 512 LSB
     - -68.6
     - -67.0
     - -64.3
   * - equal layers, rms 128 LSB
     - -68.4
     - -66.6
     - -64.2
   * - equal layers, rms 32 LSB
     - -68.5
     - -66.7
     - -64.6
   * - equal layers, rms 8 LSB
     - -68.5
     - -67.0
     - -64.6
   * - equal layers, rms 4 LSB
     - -68.6
     - -66.9
     - -65.1
   * - one layer 25 dB weaker (not bounded)
     - -66.5
     - -64.5
     - -50.5
   * - one layer 30 dB weaker (not bounded)
     - -66.0
     - -64.0
     - -44.9

Every bounded row meets -60 dB with at least 4.7 dB to spare. A layer's own error is not bounded.
With one group exponent the weakest layer sets ``E``, so the stronger layers keep about 9 bits at a
20 dB spread and their own error lies near -57 dB, whatever precision the inside keeps. The total
error stays low because the weak layer's large weights dominate it.

``P`` in Q6.12 gains about 4 dB over Q8.10. The same model with 14 bits dropped in the product (20
channels a row) left between 1.3 and 4.3 dB of margin and missed -60 dB on the spread row (-60.0 dB). With two
layers correlated, ``P`` saturates on 0 of 200 channels at a correlation of 0.9 (largest entry 29.2,
worst total -66.1 dB at 10 dB SNR and -66.5 dB at 30 dB) and on all 200 at 0.99, where the weights
are unusable.

Factor schedule
---------------

The unit issues at most one term a cycle into the internal cell, in a fixed order, and an issue stalls
only while a term's source entry is still to be written by an earlier operation. A result can be read by
a term issued 10 cycles after the operation's last term, and a pivot's ``y_i`` and ``s_i`` 28 cycles
after, which covers the register-file read register, the two multiplier stages, the accumulator, the
scaling multiply and the Newton steps.

.. list-table:: Schedule from the first issue (model/pipeline.py)
   :header-rows: 1

   * - Part
     - Cycles
   * - Cholesky, terms issued
     - 0 to 312
   * - inverse, terms issued
     - 340 to 462
   * - product, terms issued
     - 472 to 591
   * - inverse finished (``inv_ready``)
     - 615
   * - load before the first issue (retire, normalize, 36 entries)
     - 42
   * - copy
     - 1

There are 332 terms. Each Cholesky row waits 28 cycles for its pivot, which is where the recursion is
paid eight times. The weight exponent takes 14 cycles after the last result, since the bound of each
layer is formed while the product still runs and only layer 7's waits for its last op. From the start
of a retire pass to a free register file takes 658 of the 1152 cycles, so the copy is done at least
494 cycles before the next group starts to retire at ``LANES`` = 2 and 3, and 1390 cycles before at
``LANES`` = 1. The Gram lane's interlock is therefore idle in steady traffic
and acts only when the expansion is held up.

Memories
--------

Six ``fakeram7_128x64`` macros (16.72 x 21.6 um, one read-write port, pins on one long edge on M4) hold
the data: four estimate banks of one group each (128 words of two complex values) and the two weight
banks. Each bank has one owner at a time, so no bank sees two requesters. Read data is registered at the
bank's pins before it travels, and again at the reader, so the wire from the SRAM column to the lanes
has a cycle of its own. This is the register station of Cong, Fan and Zhang, "Architecture-Level
Synthesis for Automatic Interconnect Pipelining", section "Regular Distributed Register
Micro-Architecture", where each island keeps its local work within one cycle and the wires between
islands are pipelined. The forwarded bus needs no station, because its capture and launch ranks sit next
to their pins and the channel between them is a plain two-cycle pipeline. The macros come with typical timing only, which we derate by 10%, so
every SRAM timing figure is an estimate.

Clocks, resets and modes
------------------------

``core_clk`` (1,105.92 MHz from release 4.0, 983.04 MHz before) and ``axi_clk`` at half its frequency
come from one root and are timed as related clocks. Configuration registers cross into the core and counters cross back on ordinary timed paths.
Both trees are balanced to the same insertion delay, at most 350 ps at SS, with skew at most 80 ps, SRAM
clock pins included. SRAM clock pins arrive no later than the mean of the flops, so writes need little
hold repair.

Each reset is asserted asynchronously and released through two ``DFFASRHQNx1`` flops in its own domain,
followed by two plain flops. Every other flop resets synchronously from the second plain flop, so
assertion and release both happen on one edge for the whole domain. ASAP7 has no scan flop with an
asynchronous reset. The four synchronizer flops stay out of the scan chains. A reset takes effect two
edges after the pin falls and ends four edges after it rises. The minimum of 8 cycles of its own clock
leaves margin over both.

The ``func`` mode runs both clocks at speed. The ``shift`` mode holds ``scan_en`` at 1 and runs both
clocks at 100 MHz through eight chains, balanced to within one flop, each inside one clock domain or
with a lockup latch where it changes domain. The chains are stitched by location after global placement
and taken again along the clock tree once it is built, so that neighbours in a chain share most of
their clock path and the derates leave their shift paths little hold to repair. Every clock gate is ``zfw_clock_gate`` around
``ICGx1_ASAP7_75t_L``, with ``scan_en`` on its test enable.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (max)
     - Output delay (max)
     - Clock
   * - ``west_*``, ``east_*``
     - 400 ps
     - 400 ps
     - ``core_clk``
   * - ``north_*``
     - 560 ps (``north_ready``)
     - 560 ps
     - ``core_clk``
   * - ``s_axi_*``
     - 1017 ps
     - 1017 ps
     - ``axi_clk``
   * - every port, ``shift``
     - 4 ns
     - 4 ns
     - its shift clock

Delays count from the mean clock arrival at the registers. The minimum delays of the specification are
0 ps. We use -40 ps on ``west_*`` and ``east_*`` so that each side of an abutted pair keeps its own hold
margin. Each west input is captured by a flop next to its pin and each east output is launched by a
flop next to its pin. Both forwarding ranks sit on one clock branch within 10 ps of each other at every
corner, because the pair sees their difference with no common path.

Hold at FF sets the delay on each side of the forwarded bus. A west input may change 40 ps before the
mean arrival, so the path from the pin to the capture flop must take at least

    d(west, FF) >= (capture clock, late) - (mean arrival, early) + hold uncertainty + hold time + 40 ps

which in layout run 10 is 22 + 8 - 6 + 40 = 64 ps for a rising ``west_data[44]``, timed with FF alone,
and 13 ps more on a falling input, whose hold time is +7 ps. The 22 ps is mostly the 5% derates pulling
the two arrivals apart. Repair aims 10 ps beyond that. A hold cell adds 11 to 35 ps at FF, so each west
input carries its input buffer and three hold cells (four on five inputs), and the same cells take 216 to
239 ps at SS. On the east side the launch flop's clock-to-output covers most of the requirement, and one
hold cell after the output buffer is enough (159 to 189 ps from the clock pin at SS). The first estimate of one cell and 200 ps a
side left out the 40 ps and the derates.

Repair runs with both corners loaded, where the reference register of the port budgets is a compromise
between the corners, and padded the west inputs by about 12 ps more than FF alone asks for. A stage
after global routing therefore times FF alone and takes off the hold cells that the ports do not need,
down to the 10 ps margin and a 5 ps guard.

The number of cells therefore follows from the hold requirement, and what bounds each side is the
400 ps budget at SS. Two abutted instances meet setup while both sides together stay within the period
less the setup time and uncertainty (1017 - 800 - 43 = 174 ps of slack at the full budgets), and meet
hold because each side carries its own 40 ps. Layout run 10 (release 1.1) has these figures:

.. list-table:: Forwarding paths, layout run 10
   :header-rows: 1

   * - Figure
     - West
     - East
   * - Cells between pin and flop
     - input buffer and 3 hold cells (4 on five inputs)
     - inverter, output buffer and 1 hold cell
   * - Delay at SS, no derates (``make check-clocks``)
     - 216.4 to 239.1 ps
     - 159.3 to 189.2 ps from the clock pin
   * - Hold slack at FF (sign-off 10)
     - 20.2 to 30.3 ps
     - 27.6 to 38.3 ps

The abutted pair (``make check-pair``) has 530.1 ps of setup slack and 243.3 ps of hold slack at SS, and
128.1 ps of hold slack at FF (sign-off 10).

The SRAM inputs need 50 ps of hold at every corner, and the SRAM's clock pin is fed 40 ps ahead of
the register mean (30 ps from release 4.0). Its view is typical only. The sign-off derates the SRAM's delays by 10% but not its
hold check, so we aim at a hold slack of 15 ps at FF on these pins: the 10 ps margin of every other
path and 5 ps, which is 10% of the 50 ps check. Hold repair and recovery see the SRAM clock pins with
18 ps of hold uncertainty, in place of the clocks' 8 ps there, so they repair these pins to 20 ps on
estimated wires. The other 5 ps cover the step to extracted wires, which took one SRAM input from 15
to 10.4 ps in layout run 19. Release 2.1 had +9.3 ps on a weight bank's write data.

Between ``core_clk`` and ``axi_clk`` we add 40 ps of setup and hold uncertainty in both directions on
top of the specification's 30 ps and 8 ps. It covers skew between the two clock pins that the chip's
tree does not share, and doc/integration.rst states it as a limit on the chip.

The slow corner is SS at 0.63 V and 100 C, with 5% on-chip variation on cells and nets. Hold is closed
at SS and FF. LVT is the main flavour for logic, flops and clock buffers, with SLVT on critical paths
only, at most 35% of cells. Multipliers take two pipeline stages and every SRAM read ends in a flop at
the SRAM.

Floorplan
---------

The die is a rectangle 1.4 times as high as it is wide, sized at the first synthesis so that the
standard cells, with the scan flops swapped in, and the six SRAMs fill 56% of the core. The outline is
fixed at RTL freeze.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Value
   * - standard cells from synthesis (``LANES`` = 3, 42,947 cells)
     - 6,754 um2
   * - growth of the scan swap (11,156 flops, 0.2916 to 0.3645 um2 each)
     - 813 um2
   * - six SRAMs (16.72 x 21.6 um)
     - 2,167 um2
   * - sum, and the core it needs at 56%
     - 9,735 um2, 17,383 um2
   * - die (52 x 2.16 um wide)
     - 112.32 x 157.248 um
   * - core (1.08 um margins)
     - 110.16 x 154.44 um, 17,013 um2, 57.2% at the start
   * - release 2.0 in the same core (44,659 cells from synthesis)
     - 58.75% at the start
   * - release 3.0 in the same core (45,142 cells from synthesis)
     - 59.08% at the start, 59.36% with the spare cells

The RTL is frozen at commit 0dba86d, with ``LANES`` = 3 and this outline: a die of 112.32 x 157.248 um
(17,662 um2) and a core of 110.16 x 154.44 um (17,013 um2). From there on an RTL change needs a reason
from a report, a review or a failing test. Release 2.0 lifted the freeze for the per-layer scale alone (review item
C5), which changed the normalizer, the factor unit's exponent state and product rounding, and the
expansion. The RTL is frozen again at commit 15d7cd7, with the same outline and ``LANES`` = 3. Release 2.1
added the clamped-group counter as a functional ECO on release 2.0's routed layout. Release 3.0 takes
the counter into the RTL, text for text as release 2.1's patched RTL, lays the block out again in the
same outline, and the RTL is frozen at commit 226398a (Release 3.0, below). Release 3.1 adds the group
error flag as a metal-only ECO on release 3.0's routed layout (Release 3.1, below).

The per-layer scale of release 2.0 added about 1,600 cells. It keeps the outline, so the core starts
at 58.75% instead of 57.2%, and the plan check holds the start to that figure within 2 points.

The width is a whole number of 2.16 um steps, on which the rows, the M4 tracks and the SRAM pins
coincide, and the core top is on that step too, so the north-east SRAMs sit flush with it with their
pins on track.

The floorplan follows the data flow:

* The four estimate banks form a column flush with the west core edge, above the forwarding channel,
  mirrored so that their pins face east. The bank switch with its read registers sits in the strip in
  front of their pins, with the Gram lane and the expansion lanes east of it.
* The two weight banks stand flush with the east core edge in the north-east corner, pins facing west,
  with the weight output between them and the north pins.
* The forwarding channel runs straight across the south part of the die from 17.28 um to 38.88 um,
  between the west and east pins, and holds no SRAM. Each west capture flop is placed next to its pin and
  each east launch flop next to its twin. The AXI registers and the control logic sit on the south edge
  below it. The factor unit sits in the middle.
* Each SRAM keeps a halo of 5 um on its pin side as a soft blockage, where hold buffers may go, and no
  row narrower than 14 um is left beside a macro.
* West and east pins are on M4 at a 0.288 um pitch, each east pin at the offset of its west twin. North
  pins are on M5, south pins on M5, with the clocks near the middle of the south edge. Signal routing
  uses M2 to M7.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps, and M7, M8 and M9 straps, with M8 and M9 for power
only. The vertical straps repeat at pitches that divide the die width (6.24 um on M5 and M9, 2.88 um on
M7), so abutted instances continue one pattern. The supply pins are the M9 straps, 2.0 um wide, 17 for
VDD and 17 for VSS. M8 and M9 are at their maximum width of 2.0 um, because most of the drop builds up
along M9 between its fed ends (runs/power_grid.rst). A macro grid of 0.408 um M5 straps over each SRAM
ties its M4 rails to the core grid.

The static drop is analysed at the typical corner with the workload's activity and 2.5 mW added to each
SRAM, fed only at the two ends of every M9 strap, where the chip's grid meets the block (see
doc/integration.rst). The block is held to the whole 2% at those points. The chip's own drop above them
is the chip's budget, since the drops of the two levels add.


Spare cells
-----------

The base layers carry spare cells, so that a later change of a few dozen gates and a few flops can be
made on the metal layers alone. A spare is placed and powered, its inputs are tied low and its output
is open, and a metal-only change takes it by rewiring.

Clusters
^^^^^^^^

Each cluster holds 14 LVT cells:

.. list-table::
   :header-rows: 1

   * - Cells
     - Why
   * - ``NAND2x1``, ``NOR2x1``, two ``INVx1``
     - any small function, and the inversions a rewired net needs
   * - ``AOI22x1``, ``OAI22x1``
     - a two-level term in one cell, the commonest shape of a decode change
   * - ``XOR2x1``
     - comparators and parity, which take four gates otherwise
   * - ``AO22x1``
     - the 2-input mux, with one inverter on the select, since the kit has no mux cell
   * - ``BUFx2``
     - a repeater for a long new net
   * - ``HB1xp67``, ``HB4xp67``
     - hold delay for a new path, since a metal-only change can't add a cell (S1)
   * - ``SDFHx1``
     - one flop, on its domain's clock tree and in a chain stretch of that domain
   * - ``TIEHIx1``, ``TIELOx1``
     - the low tie holds every input of the cluster, and the high tie is there for a change

A cluster is 5.7 um of cells in two rows, 1.55 um2. There are 31:

* 29 on a grid of 21.6 um over the standard-cell area, at x = 12.96, 34.56, 56.16, 77.76 and 99.36 um
  and y = 13.5, 35.1, 56.7, 78.3, 99.9, 121.5 and 143.1 um. The 35 grid points less the four under the
  estimate column and the two under the weight banks, with their pin-side halos, leave 29. No point
  is in the forwarding columns at the west and east core edges.
* 2 beside the register interface on the south edge, at (45.36, 3.78) and (66.96, 3.78) um, where a
  register change lands. Their flops are ``axi_clk`` flops, the other 29 ``core_clk`` flops. Release
  4.0 has five there (Release 4.0, Spares for the next base layers).

The names are ``spare_CLUSTER_ROLE`` (for example ``spare_g2_3_xor2`` and ``spare_s0_flop``), the
clusters ``gCOLUMN_ROW`` and ``s0``, ``s1``. The places stand in flow/settings.tcl (SPARE CELLS).

The 434 cells take 47.9 um2, 0.28 points of utilization, and 31 of the 11,466 flops. The hold cells
were measured in release 3.0's trial metal-only ECO, on one new path with estimated wires
(runs/spare_cells.rst, Trial metal-only ECO). ``HB1xp67`` added 16.3 ps of hold at FF, ``HB4xp67``
44.8 ps and both together 51.5 ps, at a cost of 29.7, 87.4 and 101.0 ps of setup at SS. That covers
the S1 case, a spare flop that copies a flop about 10 um away on another clock leaf, which came out
near -12 ps of hold at FF without delay. Release 3.1 gives the figures of its own hold cells
(Release 3.1, Hold on the new paths).

How they are built
^^^^^^^^^^^^^^^^^^

* The stage ``3_1_spares`` creates them after global placement, before the chains are stitched, as
  fixed cells on free sites next to their points, so the legalizer moves the logic around them.
* The inputs are tied and the supplies connected first, and ``dont_touch`` is set last, because
  ``global_connect`` skips a ``dont_touch`` instance with only a warning (S2). Repair and recovery then
  leave every spare as it is.
* The ``core_clk`` spare flops stay off the clock for the tree build and are hung on the nearest leaf
  net after it. As sinks of the build they changed its clustering, and hold repair added 2,554 cells
  in place of 1,941 (layout runs 17 and 18). The two ``axi_clk`` spare flops are sinks of that tree's
  build. ``dont_touch`` is set on the flops once the tree is built and the chains are ordered.
* The chains take the spare flops in by location and along the tree like any flop. Their data input
  is tied, and the scan shift simulation shifts through them.

The plan check (``make check-plan``, ``make check-chains``) holds every cluster to its place within
4 um, its 14 masters, its flop's clock and chain stretch, and every spare's VDD and VSS pin to its net,
from the spare map that the flow writes from the database. ``make check-spares-fails`` takes one
spare's VDD pin off its net and the check must fail on exactly that pin.

Release 3.0
-----------

Release 3.0 is release 2.1's function in release 2.1's socket, laid out again from RTL with the
counter in it and with the spare cells.

* rtl/, model/, tb/ and tests/ took release 2.1's patches as they stood, with the bench data back in
  tests/cases/bench/. No other RTL change was made. The patches and the functional-ECO stages left
  eco/. Their own register check, which passed a trial with ``write_error`` left out of the list, went
  with them, and the sign-off's ``rtl`` and ``equiv`` checks (the RTL against the synthesized netlist,
  and that against the final one) are the guard.
* Outline, pins, their order and edges, ports, port budgets, SRAM places, power grid and feed points
  are release 2.0's and 2.1's. The sign-off's ``[frozen]`` table holds ports, pins, pin order and
  outline to release 2.0's routed DEF, which ``make socket`` rebuilds from commit 25fe75a and checks by
  its MD5.
* Recovery keeps 62 ps of setup slack at SS (55 before), to recover the 10 ps that the ECO of release
  2.1 lost.
* Hold repair and recovery see the SRAM clock pins with 18 ps of hold uncertainty (Timing budgets).
* Each scan chain closes on the flop of its stretch nearest its scan output, so that the models'
  clock-to-output of ``scan_out`` stays within 10 ps of flat timing (layout run 21).

Release 2.1 (9caea7d), 2.0 (25fe75a), 1.1 (e5cc656) and 1.0 (ddebd87) build from their own commits.

Release 3.1
-----------

Release 3.1 adds one register, ``ERRORS`` at 0x030. Its bit 0, ``GROUP_ERROR``, is set whenever a
group of the carrier is dropped or clamped and is cleared by writing 1 (doc/interface.rst, Group
error flag), so software no longer has to read four counters and keep their last values. The base
layers of release 3.0 are ordered, so the flag is made on the metal layers alone, on release 3.0's
routed layout (layout run 21, DEF MD5 688c249c71b8624b822711002d14dd81), from its spare cells. No
cell is added, removed, moved or resized, and the fill stays. Only connections and wires change.

One flag and three flops
^^^^^^^^^^^^^^^^^^^^^^^^

The spares set the form of the register. A flag for each class, each cleared by its own bit, would
need the written data held on ``axi_clk`` for a cycle, which takes four flops or more on that clock.
Only the two south clusters have an ``axi_clk`` flop, so the register holds one flag, made from three
spare flops:

.. list-table::
   :header-rows: 1

   * - Register
     - Spare flop
     - Clock
     - Next state
     - Cleared by
   * - clear request
     - ``spare_s0_flop``
     - ``axi_clk``
     - write fire to index 12 with ``wstrb[0]`` and ``wdata[0]`` high
     - AXI reset
   * - copy of the request
     - ``spare_g2_0_flop``
     - ``core_clk``
     - the clear request
     - core reset
   * - ``GROUP_ERROR``
     - ``spare_g3_0_flop``
     - ``core_clk``
     - set on an event, otherwise cleared on the first core edge of a request, otherwise kept
     - core reset

The patched RTL has the same three registers with the same synchronous resets (``clear_request`` in
``zfw_axi_regs``, ``clear_copy`` and ``group_error`` in ``zfw_control``), so that equivalence maps them
one to one onto the spare flops. The events are the qualified pulses that already increment
``DROP_NO_BANK``, ``DROP_ABORTED``, ``DROP_LATE`` and ``GROUPS_CLAMPED``.

The request is loaded at the write's handshake edge, the end of its ready cycle, and stays high for one
AXI cycle, which two core edges see. The clear acts only on the first of them, where the request is
high and the copy is still low. Without the copy the second edge would clear the flag again, and an
event recorded on the first edge would be lost. The request can't be decoded from the ports straight
into a ``core_clk`` flop, because the AXI inputs may arrive 1,017 ps after the ``axi_clk`` edge, which
is when the next core edge comes.

Two clears never come in adjacent AXI cycles. After a write's handshake ``write_pending`` keeps the
write ready low until the response is taken, and ready rises one cycle after that, so write handshakes
are at least three AXI cycles apart. The request is therefore low for at least two AXI cycles between
two clears, and the copy is low again at the first core edge of the next one.

Both new crossings are between the related clocks that the constraints already time, with no new
exception. The request reaches the copy and the flag in one core period, and the flag reaches the read
data flop ``s_axi_rdata[0]`` in one core period, like the counters.

Change list
^^^^^^^^^^^

The ECO script (eco/edit.tcl) states the change at gate level. It finds every existing net from a
register or a port, checks the gates in between against the function that it needs, and stops when a
net is not what it expects. A spare input leaves the cluster's low tie for a function net, or an
existing pin leaves its net for a spare's output. The first estimate was 30 to 40 AND/OR-type functions.
The change needs 19, because it reuses decode nets that the netlist already has:

* the comparators for index > 11 that load ``write_error`` and ``read_error``,
* the OR3 of write address bits 11:6 inside the write comparator,
* the read mux's decodes of the upper address bits at zero,
* the AND2 of the AXI reset and ``s_axi_wdata[0]`` that the configuration writes share.

``write_error`` and ``read_error`` load their comparator through an AO33 that holds them between
handshakes. The change moves the comparator input of each AO33 to index > 12 and leaves the hold term
alone, so 0x030 answers ``OKAY`` and an ``SLVERR`` held by a low ``rready`` or ``bready`` stays as it
is (G2). Read data bit 0 takes an AO22 that adds the flag at index 12, ahead of the hold cells that
already fed ``s_axi_rdata[0]``. The read data flop loads only on a read handshake, so the AO22 needs no
fire term.

A tied pair of an AOI22 or OAI22 makes it a NOR2 or NAND2, and an AO22 with both pairs tied is an OR2.
The list of layout run 22, the ECO (``7_1_eco_changes.rpt``), by cluster:

.. list-table:: Change list of release 3.1
   :header-rows: 1

   * - Cluster
     - Cell
     - Function
     - Inputs
     - Drives
   * - s0
     - ``spare_s0_nor2``
     - NOR2
     - write address bits 3:2 (index bits 1:0)
     - ``eco_write_low_zero``
   * - s0
     - ``spare_s0_inv0``
     - inverter
     - the comparator's OR3 of write address bits 11:6
     - ``eco_write_upper_zero``
   * - s0
     - ``spare_s0_nand2``
     - NAND2, index not 12 where it is above 11
     - ``eco_write_low_zero``, ``eco_write_upper_zero``
     - ``eco_write_not_errors``
   * - s0
     - ``spare_s0_oai22``
     - NAND2
     - write fire, write index > 11
     - ``eco_write_fire_above_n``
   * - s0
     - ``spare_s0_ao22``
     - OR2, no write fire to ``ERRORS``
     - ``eco_write_fire_above_n``, ``eco_write_not_errors``
     - ``eco_write_errors_n``
   * - s0
     - ``spare_s0_aoi22``
     - NOR2, next state of the request
     - ``eco_write_errors_n``, ``eco_clear_data_n``
     - ``eco_clear_request_d``
   * - s0
     - ``spare_s0_hold1``
     - ``HB1xp67``
     - ``eco_clear_request_d``
     - ``eco_spare_s0_hold1_out``
   * - s0
     - ``spare_s0_flop``
     - clear request
     - D from ``eco_spare_s0_hold1_out``
     - ``spare_s0_flop_QN``
   * - g2_0
     - ``spare_g2_0_oai22``
     - NAND2
     - ``s_axi_wstrb[0]``, the AND2 of the AXI reset and ``s_axi_wdata[0]``
     - ``eco_clear_data_n``
   * - g2_0
     - ``spare_g2_0_ao22``
     - AND2 (second pair tied low), index > 12
     - write index > 11, ``eco_write_not_errors``
     - ``eco_write_above_errors``
   * - g2_0
     - ``spare_g2_0_hold4``
     - ``HB4xp67``
     - ``spare_s0_flop_QN``
     - ``eco_spare_g2_0_hold4_out``
   * - g2_0
     - ``spare_g2_0_nor2``
     - NOR2, next state of the copy
     - core reset, ``eco_spare_g2_0_hold4_out``
     - ``eco_clear_copy_d``
   * - g2_0
     - ``spare_g2_0_flop``
     - copy of the request
     - D from ``eco_clear_copy_d``
     - ``spare_g2_0_flop_QN``
   * - g2_0
     - ``spare_g2_0_nand2``
     - NAND2, no-bank or aborted drop
     - ``QN`` of ``u_ingress.ev_no_bank`` and ``u_ingress.ev_aborted``
     - ``eco_drop_event``
   * - g3_0
     - ``spare_g3_0_oai22``
     - OAI22, clamped group inverted
     - ``u_expansion.tag_clamped``, ``u_expansion.weight_saturated``, with ``u_expansion.wb_done`` on
       the tied pair
     - ``eco_clamp_event_n``
   * - g3_0
     - ``spare_g3_0_nand2``
     - NAND2, late drop or clamped group
     - ``QN`` of ``u_ingress.ev_late``, ``eco_clamp_event_n``
     - ``eco_late_or_clamp``
   * - g3_0
     - ``spare_g3_0_nor2``
     - NOR2, no event
     - ``eco_drop_event``, ``eco_late_or_clamp``
     - ``eco_error_event_n``
   * - g3_0
     - ``spare_g3_0_inv1``
     - inverter
     - ``eco_spare_g2_0_hold4_out``
     - ``eco_clear_request``
   * - g3_0
     - ``spare_g3_0_ao22``
     - AO22, flag not kept
     - ``spare_g3_0_flop_QN`` on a tied pair, ``eco_clear_request`` with ``spare_g2_0_flop_QN``
     - ``eco_keep_n``
   * - g3_0
     - ``spare_g3_0_aoi22``
     - AOI21 (one pair tied), next state of the flag
     - core reset, ``eco_error_event_n`` with ``eco_keep_n``
     - ``eco_group_error_d``
   * - g3_0
     - ``spare_g3_0_flop``
     - ``GROUP_ERROR``
     - D from ``eco_group_error_d``
     - ``spare_g3_0_flop_QN``
   * - g3_0
     - ``spare_g3_0_inv0``
     - inverter
     - ``spare_g3_0_flop_QN``
     - ``eco_group_error``
   * - g3_0
     - ``spare_g3_0_hold4``
     - ``HB4xp67``
     - ``eco_group_error``
     - ``eco_spare_g3_0_hold4_out``
   * - s1
     - ``spare_s1_nand2``
     - NAND2
     - read address bits 5:4 (index bits 3:2)
     - ``eco_read_high_n``
   * - s1
     - ``spare_s1_oai22``
     - NAND2
     - the read mux's zero decodes of read address bits 11:10 and of bits 9:6 and 3:2
     - ``eco_read_low_n``
   * - s1
     - ``spare_s1_nor2``
     - NOR2, read index 12
     - ``eco_read_high_n``, ``eco_read_low_n``
     - ``eco_read_errors``
   * - s1
     - ``spare_s1_inv0``
     - inverter
     - read index > 11
     - ``eco_read_above_n``
   * - s1
     - ``spare_s1_aoi22``
     - NOR2, index > 12
     - ``eco_read_above_n``, ``eco_read_errors``
     - ``eco_read_above_errors``
   * - s1
     - ``spare_s1_ao22``
     - AO22, read data bit 0
     - the read mux's bit 0 on a tied pair, ``eco_read_errors`` with ``eco_spare_g3_0_hold4_out``
     - ``eco_read_data0``
   * - release 3.0
     - AO33 of ``write_error``
     - A2 moves
     - ``eco_write_above_errors`` in place of write index > 11
     - ``write_error`` D
   * - release 3.0
     - AO33 of ``read_error``
     - A2 moves
     - ``eco_read_above_errors`` in place of read index > 11
     - ``read_error`` D
   * - release 3.0
     - first hold cell of ``s_axi_rdata[0]``
     - A moves
     - ``eco_read_data0`` in place of the read mux's bit 0
     - ``s_axi_rdata[0]`` D, through its hold cells

The core reset reaches g2_0 and g3_0 on the net of the reset tree nearest each cluster, in the
polarity that is high during reset.

Spare inventory
^^^^^^^^^^^^^^^

A two-input AND/OR-type function comes only from NAND2, NOR2, AOI22, OAI22 and AO22. XOR2 with a tied
input is only a buffer or an inverter. That is five such cells a cluster (G5), so 10 in s0 and s1, 25
with g1_0 to g3_0 and 35 with the whole bottom row of the grid. The second row (y = 35.1 um) adds 25 more.
The change took 19 of them from four clusters, with four inverters, three hold cells and three flops:

.. list-table:: Spares taken in layout run 22 (6_final_spares_taken.txt)
   :header-rows: 1

   * - Cluster
     - AND/OR-type
     - Inverters
     - Hold cells
     - Flops
     - Taken of 12 (ties not counted)
   * - s0
     - 5
     - 1
     - ``HB1xp67``
     - 1
     - 8
   * - s1
     - 5
     - 1
     - none
     - none
     - 6
   * - g2_0
     - 4
     - none
     - ``HB4xp67``
     - 1
     - 6
   * - g3_0
     - 5
     - 2
     - ``HB4xp67``
     - 1
     - 9
   * - all
     - 19
     - 4
     - 3
     - 3
     - 29

Hold on the new paths
^^^^^^^^^^^^^^^^^^^^^

The constraints put 48 ps of hold uncertainty between the clocks, the 8 ps of the specification and the
40 ps allowance between the clock pins. Release 3.0's trial ECO timed a same-clock path, with 8 ps of
uncertainty, at +6.5 ps at FF with no hold cell and +51.3 ps with ``HB4xp67``. Moved by 40 ps these are
about -33.5 and +11.3 ps, so each crossing starts with its cluster's ``HB4xp67``. That of g2_0 serves
the request into both the copy and the flag, and that of g3_0 the flag into the read data.

The edit stage times each hold point with its chains of hold cells in order, on release 3.0's
extracted wires with estimates for the nets that the change touches. It takes the first chain that
keeps 10 ps of hold at FF and at SS on every end pin, and a second chain adds the cluster's
``HB1xp67``. The request's own D pin, fed from the write ports on ``axi_clk``, had 8.4 ps at FF with no
hold cell and took the ``HB1xp67`` of s0. Neither crossing needed its second chain. The last stage
checks the six new or changed D pins again on the extracted wires of the ECO:

.. list-table:: Hold and setup at the new and changed D pins, layout run 22
   :header-rows: 1

   * - D pin
     - Path
     - Hold cells
     - FF hold, edit stage
     - FF hold, extracted
     - SS hold, extracted
     - SS setup, extracted
   * - ``spare_s0_flop``
     - write ports to the request
     - none, then s0 ``HB1xp67``
     - +8.4 ps, then +20.2 ps
     - +17.9 ps
     - +44.7 ps
     - +543.2 ps
   * - ``spare_g2_0_flop``
     - request to the copy
     - g2_0 ``HB4xp67``
     - +56.9 ps
     - +54.9 ps
     - +158.2 ps
     - +596.3 ps
   * - ``spare_g3_0_flop``
     - request to the flag, events to the flag
     - g2_0 ``HB4xp67``
     - +40.2 ps
     - +39.6 ps
     - +91.9 ps
     - +557.0 ps
   * - ``s_axi_rdata[0]``
     - flag to the read data
     - g3_0 ``HB4xp67`` and the existing hold cells
     - +45.6 ps
     - +46.3 ps
     - +126.3 ps
     - +417.1 ps
   * - ``write_error``
     - write ports, index > 12
     - none
     -
     - +24.4 ps
     - +52.6 ps
     - +579.5 ps
   * - ``read_error``
     - read ports, index > 12
     - none
     -
     - +26.2 ps
     - +61.0 ps
     - +650.4 ps

Every new or changed D pin must keep at least 10 ps of hold at FF and at SS on extracted wires, and the
last stage stops when one doesn't.

Setup on tapped nets
^^^^^^^^^^^^^^^^^^^^

A tap adds load to an old path, and release 2.1 lost 10 ps that way. A rewired D pin takes one more
cell, 12 to 35 ps at SS from NAND2x1 to AO22x1, and a direct tap adds about 2.5 fF of wire, 15 to 20 ps
downstream of an ``SDFHx1`` QN. The rule (G1) is therefore:

* The design's worst setup slack at SS stays at +62 ps or more (+67.9 ps in release 3.0's sign-off).
* An endpoint that had under 100 ps in release 3.0 loses at most 5 ps. A tap on a net whose paths have
  less than 100 ps goes through a spare buffer wherever its timed loss would be larger.
* Every other endpoint, the rewired D pins included, keeps at least 100 ps.

The change taps 21 nets of release 3.0. Timed at SS on release 3.0's extracted database, the worst path
through each tapped net's driver has at least 416.7 ps, so no tap needed a buffer. The least are the
core reset net by g3_0 (416.7 ps) and the read mux's bit 0 (461.9 ps). The core reset synchronizer's
output, which feeds those nets through the reset tree, has 212.2 ps. On the ECO database the least is
402.0 ps, on the same reset net.

The per-endpoint comparison (``make eco-setup``, eco/compare_setup.py) lists every endpoint under
200 ps at SS in release 3.0 and in the ECO, and fails on a breach of any of the three rules. In the
layout run 22 it found 1,204 endpoints in each list, 378 of them under 100 ps in release 3.0. 45 moved
by 0.05 ps or more, the largest loss was 0.3 ps (``u_normalize.rounded_re[38]``, from 62.5 to 62.2 ps),
and the worst stayed at +62.1 ps on the flow's timer. The rewired D pins keep 417.1 ps or more.

The frozen design and the ECO stages
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* Release 3.0 is frozen. Its RTL, testbench, bench data, constraints, stage scripts and synthesis
  script stay as they are, and ``make`` rebuilds layout run 21 bit for bit.
* The RTL change is a patch, eco/rtl.patch, which make applies to a copy in build/eco/src. Changes to
  the model and the testbench go into eco/ as patches in the same way. The patched RTL is synthesized
  with the release's synthesis script, and that netlist is the reference for equivalence.
* Three scripted stages work on a copy of release 3.0's routed database, each with its checkpoint in
  build/eco/pnr. ``7_1_eco_edit`` (eco/edit.tcl) applies the change list after the hold trials, takes
  the wires off the touched nets for a global route, and writes the change report and the list of
  taken spares. ``7_2_eco_route`` (eco/route.tcl) routes the nets left without wires in detail, keeping
  every other wire of release 3.0. ``6_final`` (eco/final.tcl) extracts the ECO, writes the netlist and
  the D-pin report, and walks every scan chain against release 3.0's chain report.
* The three flops keep their chain places (chain 7, place 1432 for s0, and chain 0, places 187 and 110
  for g2_0 and g3_0). The spare map keeps its ten columns, which the plan check reads. The spares taken,
  with the net that each drives and why, go in a list of their own, 6_final_spares_taken.txt (G4).
* The sign-off has its own configuration, signoff/zfw-eco.toml, with the same locked limits. Its
  ``[frozen]`` table holds base layers, placement, clock tree, ports, pins, pin order, outline and the
  supply layers M8 and M9 to release 3.0's routed DEF. Its goals keep cells added, removed, moved and
  resized at 0 and the nets rerouted at 70 or fewer. The edit leaves 54 nets without wires, 28 of
  release 3.0 and 26 new, and the bound leaves room for the neighbours that the router moves.

Layout run 22 routed the 54 nets with no router or antenna violation. 58 nets differ from release
3.0's DEF, so the router moved 4 neighbours. The flow's own figures on the ECO database match layout
run 21:

.. list-table:: Layout run 21 and layout run 22, flow's timer
   :header-rows: 1

   * - Figure
     - Layout run 21
     - First ECO run
   * - Setup at SS, ``core_clk`` / ``axi_clk``
     - +62.1 / +146.8 ps
     - +62.1 / +146.7 ps
   * - Hold at SS, ``core_clk`` / ``axi_clk``
     - +27.0 / +31.6 ps
     - +27.0 / +31.6 ps
   * - Hold at FF, ``core_clk`` / ``axi_clk``
     - +9.7 / +11.8 ps
     - +9.7 / +11.8 ps
   * - Standard cells, utilization
     - 49,786, 62.83%
     - 49,786, 62.83%
   * - Router violations
     - 0
     - 0

All eight scan chains hold the flops of release 3.0's chain report in its order. The sign-off of
release 3.1 will replace these figures with its own.

Spares left
^^^^^^^^^^^

The spares sufficed. Had they not, for example with a flag for each class, the change would have
waited for the next base layers, with the function in the RTL as release 3.0 did for the counter, and
those base layers would have needed more ``axi_clk`` flops and AND/OR-type cells beside the register
interface. After the ECO four clusters are partly used and the other 27 are untouched:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Left
   * - s0
     - ``INVx1``, ``XOR2x1``, ``BUFx2``, ``HB4xp67``
   * - s1
     - ``INVx1``, ``XOR2x1``, ``BUFx2``, ``HB1xp67``, ``HB4xp67``, ``SDFHx1`` (the last ``axi_clk`` flop)
   * - g2_0
     - ``AOI22x1``, two ``INVx1``, ``XOR2x1``, ``BUFx2``, ``HB1xp67``
   * - g3_0
     - ``XOR2x1``, ``BUFx2``, ``HB1xp67``

A later change at the register interface therefore has one ``axi_clk`` flop and no AND/OR-type cell on
the south edge. Its gates would come from g2_0's AOI22 and from g1_0, g4_0 and g0_0 on the bottom row,
and the next base layers should carry more of both beside the register interface.

Release 4.0: the 1,105.92 MHz grade
-----------------------------------

Release 4.0 runs ``core_clk`` at 1,105.92 MHz (36 x 30.72 MHz, 904.22 ps) and ``axi_clk`` at 552.96 MHz
from the same root, for the next radio-unit SoC, which takes the block as a drop-in. It has release 3.1's
function, group error flag included, and is laid out again from RTL with the spare cells for the next
base layers. The same layout is signed off at 983.04 MHz as well, so one macro serves both SoCs.

* rtl/, model/, tb/ and tests/ took release 3.1's three patches text for text, and the ECO's patches and
  stages left eco/. The top-level testbench and its data are release 3.1's.
* The socket is release 3.0's: outline, pins, their layers, edges and order, the ports, the north
  format, the two-cycle forwarded bus, the idle latency of 3,848, 2,825 or 2,569 core cycles and the
  Liberty arc set. ``[frozen]`` in both configurations holds ports, pins, pin order and outline to
  layout run 21's routed DEF, which ``make socket`` rebuilds from commit 3a79c44.
* Two RTL changes were made after the roll-in, each with its reason: the ready path of the weight
  output (V1) and a clock gate on each SRAM (V3). No stage was added on the group's path.

Clocks and budgets
^^^^^^^^^^^^^^^^^^

The two functional SDCs differ only in their periods: ``constraints/func_1106.sdc`` (904.22 and
1,808.44 ps) and ``constraints/func.sdc`` (1,017.253 and 2,034.505 ps). Synthesis and layout use the
grade's. The port budgets keep their times in ps, because the wires to the abutting instance, the
precoder and the AXI fabric do not get shorter with the clock, so the block gets what is left:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside
     - Left inside at 983.04 MHz
     - Left inside at 1,105.92 MHz
   * - ``west_*`` in, ``east_*`` out
     - 400 ps
     - 587 ps
     - 474 ps
   * - ``north_ready`` in, ``north_*`` out
     - 560 ps
     - 427 ps
     - 314 ps
   * - ``s_axi_*``
     - 1,017 ps
     - 987 ps
     - 761 ps

The inside time is the period less the budget and the 30 ps of setup uncertainty, before OCV. Two
abutted instances at the grade meet setup while both sides together stay within 904 - 800 - 43 = 61 ps
of slack at the full budgets. The throughput budget of 150 us is 165,888 cycles at the grade; the built
design takes 82,184 at ``LANES`` = 3 (74.3 us) and 145,287 at ``LANES`` = 1 (131.4 us).

Timing closure
^^^^^^^^^^^^^^

The trial (layout run 23, runs/speed_grade.rst) took the rolled-in RTL through release 3.0's flow at
the grade's constraints without threshold voltage recovery. No endpoint was under zero on the flow's
timer or the sign-off's. The datapath closed with cells and sizing alone, so no logic moved between
registers. The recovery floor is now 55 ps of setup slack at SS, 6.1% of the period as 62 ps was of
the base grade's. What the trial changed in the flow:

* Hold repair cells rose to 2,657 against the bar of 2,560. On extracted wires 849 of them sat on paths
  that kept the margin without them. A stage after recovery takes out each hold cell whose paths keep
  the 10 ps margin and a 2 ps guard at both corners without it, and whose driver keeps 10 ps over the
  recovery floor, then routes the changed nets again.
* The forwarding trim, which times FF alone, also repairs a port that repair with both corners loaded
  left under the margin.
* The SRAM clock pins are fed 30 ps ahead of the register mean, not 40, because with the clock gate in
  the branch the routed pins came out up to 21 ps ahead of their aim and took the skew over 80 ps.

Weight output ready path (V1)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``north_ready`` has 314 ps inside at the grade, less OCV. In release 3.1 it went through the load of
the output stage into the read pointer, the credits, the bank flags and ``north_last``, seven gates deep
with loads of 18 and 35, and the trial's twelve worst setup endpoints at SS all started there. It now
reaches only the output stage: the enables of the data and side clock gates, and the flops ``loaded`` and
``valid_held``. The load enable is ``load_idle | (load_busy & north_ready)`` with both terms from flops.
The read pointer, the credit return and the bank release follow from ``loaded`` a cycle later. The
entry being read is therefore held one cycle longer, so the skid FIFO has five entries and five
credits, one for each entry, and beats still leave one a cycle with ``north_ready`` high. The FIFO head,
the bank of the head, ``wb_free``, ``weight_full`` and ``ev_sent`` add back the load of the last cycle
from flops, so every port keeps its cycle timing. The pointers count to five, and a head out of range,
which only a power-up state can hold, reads entry 0, so that the read is defined in every state.

SRAM clock gates (V3)
^^^^^^^^^^^^^^^^^^^^^

Each ``zfw_sram`` clocks its macro through its own ``zfw_clock_gate``, enabled by the access, with
``scan_en`` on the test enable. An estimate bank is accessed in about 384 of its 4,608 cycles and a
weight bank in about 128 of 1,152, so the gates remove most of the SRAMs' clock power, which grows with
the grade (runs/power_drop.rst). The layout sets each gate beside its SRAM's clock pin as ``ICGx4`` and
feeds its clock from the tap of the register tree that brings the SRAM pin 30 ps ahead of the register
mean.

Power and drop (V3, V6)
^^^^^^^^^^^^^^^^^^^^^^^

The target is the drop at the worst point, at most 2% per rail, fed at both ends of every M9 strap with
the 6.24 um pitch, at the grade's workload power with 2.5 mW added to each SRAM. On release 3.0's
database the drop builds up along M9 (76% of VDD's 13.5 mV at the worst point, 86% under estimate bank
1), and everything below M9 at the worst SRAM adds up to 1.9 mV, so no grid change below M9 can take
back what the grade adds, and M9 is at its width and pitch limits. Scaled to the grade the forecast was
2.073% on VDD, and 1.328% with the SRAM clocks gated (runs/power_drop.rst). Release 4.0 reads 38.24 mW and
1.234% on VDD, 1.131% on VSS at the grade (sign-off 30), so the grid is unchanged.

Spares for the next base layers (V5)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The 29 grid clusters stay. The south edge has five clusters in place of two, at x = 34.56, 45.36,
56.16, 66.96 and 77.76 um (``s3``, ``s0``, ``s2``, ``s1``, ``s4``), y = 3.78 um, each with its
``axi_clk`` flop. They are sized for a flag for each error class, each cleared by its own bit: the
written data held on ``axi_clk`` for a cycle (four flops) and the clear request (one flop) take five
``axi_clk`` flops, and the four set and clear terms, the four read-data bits and the address decodes
take about 25 AND/OR-type cells beside the register interface, against 25 in the five south clusters
and 15 more in g1_0 to g3_0. The block has 34 clusters and 476 spare cells.

Release 4.1: error flags by class
---------------------------------

Release 4.1 adds ``ERRORS`` bits [4:1], one write-1-to-clear flag for each class of event that sets
``GROUP_ERROR`` (doc/interface.rst, Error flags by class), so that the software learns what went wrong
without reading and keeping four counters. Release 4.0's base layers are the next tape-out, so the flags
are made on its metal layers alone, on layout run 27 (DEF MD5 7b8e50e54c1218fda83ca9662548adbe), from
its spare cells, and one ECO database is signed off at 1,105.92 MHz and at 983.04 MHz. No cell is added,
removed, moved or resized, and the fill stays.

Registers and crossings
^^^^^^^^^^^^^^^^^^^^^^^

The patched RTL (eco/rtl.patch) adds ten registers with synchronous resets, so that equivalence maps
them one to one onto ten spare flops:

.. list-table::
   :header-rows: 1

   * - Register
     - Spare flop
     - Clock
     - Next state
     - Cleared by
   * - ``class_clear_strobe``
     - ``spare_s3_flop``
     - ``axi_clk``
     - write fire to index 12 with ``wstrb[0]`` high
     - AXI reset
   * - ``class_clear[0]`` to ``[3]``
     - ``spare_s2_flop``, ``spare_s4_flop``, ``spare_s0_flop``, ``spare_s1_flop``
     - ``axi_clk``
     - the same write with ``wdata[1]`` to ``wdata[4]`` high
     - AXI reset
   * - ``class_copy``
     - ``spare_g2_0_flop``
     - ``core_clk``
     - the strobe
     - core reset
   * - ``class_error[0]`` to ``[3]``
     - ``spare_g2_1_flop``, ``spare_g3_0_flop``, ``spare_g1_0_flop``, ``spare_g3_1_flop``
     - ``core_clk``
     - set by the event of the class, otherwise cleared on the strobe's first core edge where the
       class's clear bit is 1, otherwise kept
     - core reset

The clears follow bit 0's request. Data and strobe load on the same edge, at the end of the write's
ready cycle, and stay for one AXI cycle, which two core edges see. A flag clears only on the first of
them, where the strobe is high and its copy still low. Write handshakes are at least three AXI cycles
apart, so the copy is low again at the next strobe. Each flag is set by the same pulse that feeds bit
0's event OR, never by its counter's value or increment enable (F2). The crossings are between the
related clocks that the constraints already time, in one core period each way, with no new exception.

Spare count
^^^^^^^^^^^

Counted from the patch before any mapping, as release 4.0's sizing counted (NAND2, NOR2, AOI22 and OAI22
as NOR2 and NAND2, AO22 as OR2, XOR2 as an inverter):

.. list-table::
   :header-rows: 1

   * - Function
     - Flops
     - Two-input AND/OR
   * - write decode of index 12 with ``wstrb[0]``, from the clear request's decode terms
     -
     - 2
   * - strobe and four clear bits, each with the AXI reset
     - 5 ``axi_clk``
     - 5
   * - copy, and the strobe's first core edge
     - 1 ``core_clk``
     - 2
   * - four flags: clear term, kept term, set or kept, out of core reset
     - 4 ``core_clk``
     - 16
   * - read index 12, and four data bits with their flag
     -
     - 9
   * - total
     - 5 + 5
     - 34

Inverters for polarity, a buffer for the core reset and hold cells come on top. Release 4.0 sized its
spares for about 25 AND/OR-type cells beside the register interface against 25 in the five south
clusters and 15 in g1_0 to g3_0. The count of 34 is over that estimate but within the 40 of those eight
clusters, and the five ``axi_clk`` flops are exactly the five south ones. The sizing ran short on
``core_clk`` flops: five are needed and g1_0 to g3_0 hold three, so the flags of bits 1 and 4 take the
flops of g2_1 and g3_1, the next clusters north, 21.6 um above g2_0 and g3_0. Mapped with AO22 and AOI22
in their full forms, the change takes 26 AND/OR-type cells, 10 inverters and a NOR2 with one input
on the low tie as an eleventh, 3 buffers, 9 hold cells and the 10 flops, 59 spares in 11 clusters.

Change list
^^^^^^^^^^^

The edit stage (eco/edit.tcl) finds every net it taps by query from a register or a port, checks the
gates in between against the function it needs, and stops when a net is not what it expects. It writes
the change as ``7_1_eco_changes.rpt``, one row a pin with the net it leaves, the net it joins and why,
and the spares taken as ``6_final_spares_taken.txt``. By cluster:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Cells taken
     - Function
   * - s0
     - AO22, OAI22, two INV, NAND2, AOI22, NOR2, BUF, HB1, flop
     - write decode of index 12, the strobe's next state, clear bit 1's AND, clear bit 3's flop, a load
   * - s3
     - OAI22, AO22, NAND2, two INV, flop
     - clear bits 2 to 4's ANDs, the strobe's flop
   * - s2, s4, s1
     - flop each; INV, OAI22 and AO22 in s4; BUF, NOR2, two INV, OAI22 and AO22 in s1
     - clear bits 1, 2 and 4's flops, read index 12, the read data of bits 1 to 4
   * - g2_0
     - BUF, INV, AO22, NAND2, flop
     - core reset to the new flops, the strobe's copy and first core edge
   * - g2_1, g3_0, g1_0, g3_1
     - NOR2, AOI22, AO22, flop each, an INV in g1_0 and g3_1, hold cells
     - flags of bits 1 to 4
   * - g4_0
     - HB4
     - hold on flag 2 into the read data

The taps follow from the netlist, and four were chosen to keep old wires where they are:

* The write decode takes the clear request's terms: fire with address bits 9:6 at zero, bits 11:10 and
  2 at zero with 5:4 at three and ``wstrb[0]``, and bit 3 at zero. The AXI reset comes through the AND2
  of ``write_ready`` and the reset that drives ``awready``, which the write fire already holds. A tap on
  the reset tree's root, which also drives a scan chain, cost the scan input of ``s_axi_rdata[31]`` 3.4
  ps of hold.
* Each clear bit takes the AND2 of the AXI reset and its ``wdata`` bit that the noise register uses, a
  short net, not the port net. A tap on the port nets rerouted their long runs along the south edge and
  cost ``NOISE_VAR`` bit 0 5.1 ps of hold through the lost coupling.
* The core reset is taken once, from the 10-load branch beside g2_0, and a spare buffer carries it to
  the five flops. Taps on three larger branches cost ``north_valid`` 3.6 ps of setup.
* The read data bits join their flag behind the hold cells that repair their D pins, so the long mux
  outputs keep their wires and only the short net into each D pin changes.

Every tapped net has 237.8 ps or more of setup at SS at 1,105.92 MHz in release 4.0 (the core reset
branch, whose paths end at the core-in-reset bit of ``STATUS``), so no tap needs a buffer for setup
(F5). The s3 flop's chain net ran 12 um beside the net that carries ``NOISE_VAR`` bit 5 into the core,
and its new route does not. The lost coupling cost ``fill_nv[5]`` 1.6 ps of hold at FF, so the input of
s0's spare buffer goes on that net as a load and gives it back.

Hold on the crossings
^^^^^^^^^^^^^^^^^^^^^

The constraints put 48 ps of hold uncertainty between the clocks. Release 3.1 needed an ``HB4xp67`` on
each crossing (+39.6 to +54.9 ps at FF on extracted wires). Here the edit tries each crossing with no
hold cell first, then a cluster's ``HB1xp67``, then its ``HB4xp67``, then both, timing the paths
through the crossing on estimated wires for the touched nets, and takes the first chain that keeps
18 ps at both corners, the layout's 10 ps margin and 8 ps for the estimate. The chains taken, with the
figures of the extracted database in the record (runs/eco_error_classes.rst):

* the strobe into g2_0: tapped by s1's buffer where the s3 flop's chain net ends, with no hold cell,
* clear bits 1, 2 and 3 into their flags: ``HB1xp67`` of g2_1, ``HB4xp67`` of g3_0 and of g1_0; bit 4
  none,
* flags into the read data: ``HB4xp67`` of g2_1 for bit 1, ``HB1xp67`` of g3_0 and ``HB4xp67`` of g4_0
  for bit 2, ``HB1xp67`` of g1_0 for bit 3 and ``HB4xp67`` of g3_1 for bit 4,
* the write ports into clear bit 3: ``HB1xp67`` of s0.

Timing bars
^^^^^^^^^^^

At SS at 1,105.92 MHz, each against release 4.0 on the same timer (F4):

* no endpoint that had under 100 ps loses more than 5 ps, every new or rewired endpoint keeps at least
  100 ps, and the worst stays at +55.7 ps or more on the sign-off's timer and +50.0 ps or more on the
  flow's (release 4.0: +60.7 and +55.0 ps),
* every new or changed D pin keeps at least 10 ps of hold at FF on extracted wires, and no other
  endpoint under 100 ps of hold loses more than 1 ps at SS or FF.

The scripted comparisons and their failing cases are in eco/eco.mk. The hold lists cover every endpoint
under 100 ps of hold at each corner, where every endpoint above it keeps more hold than the bar needs.

The ECO form
^^^^^^^^^^^^

* Release 4.0 is frozen. Its RTL, testbench, bench data, constraints, stage scripts and synthesis script
  are locked, and ``make`` rebuilds layout run 27 bit for bit as the base.
* eco/rtl.patch, eco/model.patch and eco/tests.patch go onto a copy in build/eco/src. The patched RTL
  is synthesized with the same script at the grade's constraints, and that netlist is the reference for
  equivalence.
* Three stages work on a copy of layout run 27's routed database, each with its checkpoint in
  build/eco/pnr: ``7_1_eco_edit`` (the change list after the hold trials, the wires of touched nets
  taken off, incremental global route), ``7_2_eco_route`` (detailed route of the nets without wires)
  and ``6_final`` (extraction, netlist, D-pin report, and the chain walk against release 4.0's chain
  report). The ten flops keep their chain places.
* signoff/zfw_1106-eco.toml and signoff/zfw-eco.toml include the locked limits of the two grades. Their
  ``[frozen]`` table holds base layers, placement, clock tree, ports, pins, pin order, outline and the
  supply layers M8 and M9 to layout run 27's routed DEF. Their goals hold cells added, removed, moved and
  resized at 0, and nets rerouted at 100 or fewer: the change list leaves 89 nets without wires (41 of
  release 4.0 and 48 new), the trial's router moved no neighbour, and the bound leaves 11 for
  neighbours, where release 3.1's router moved 4 beside 54.

Spares left
^^^^^^^^^^^

After the change 11 clusters are partly used and 23 are untouched. The south edge has no ``axi_clk``
flop left, and its clusters keep only s2's gates whole (s2 gave its flop), s4's NAND2, NOR2, AOI22,
BUF, XOR2 and hold cells, and a few inverters, hold cells and XOR2s elsewhere. A later change at the
register interface with a new ``axi_clk`` register therefore waits for the next base layers, and its
gates would come from s2 and s4, g4_0, and the untouched clusters of the second grid row.

Release 4.2: ingress framing
----------------------------

Release 4.2 sets two rules of the ingress framing in u_ingress (doc/interface.rst, Group rules), both
for traffic outside the arrival rule with a write of ``CONTROL`` or ``CARRIER``:

* A start beat with the open group's tag that is not a start of this carrier (``ENABLE`` written 0, or
  ``CARRIER`` moved) drops the open group as aborted, and the tag's later beats are discarded. No group
  made of two groups' beats can go north.
* After a drop only beats with the dropped group's tag are discarded, so a beat of ``CARRIER`` without a
  start and with another tag is counted in ``BEATS_IGNORED``.

Release 4.1's base layers stand, so the mend is made on its metal layers alone, on layout run 28 (DEF
MD5 9b6d519157643aa3c15234a4dd4c6b89), from the spares that release 4.1 left, and one ECO database is
signed off at 1,105.92 MHz and at 983.04 MHz. No register is added and no cell is added, removed, moved
or resized.

Change
^^^^^^

The patched RTL (eco/framing/rtl.patch) decodes a tag start, a valid start beat whose carrier equals
the open group's tag, and an abort, a tag start while the group is filling, not late and not started
anew by a start of this carrier. An abort ends the group as lateness does: ``filling`` falls,
``discarding`` and ``spare`` rise, the bank is kept for the next start and ``ev_aborted`` pulses. A
start on the edge that makes the group late stays late. The ignore term holds ``~(discarding & tag
equal)`` in place of ``~discarding``.

In the netlist the three framing flops share one form. Each next-state term of ``filling``,
``discarding`` and ``spare`` that holds ``~late`` keeps the group open, and takes ``~late & ~(filling &
tag start)`` in its place, so one new net serves all three. ``ev_aborted`` takes ``rst_n & (start |
tag start)`` in place of ``rst_n & start``, and the ignore term's AND4 takes ``~(discarding & tag
equal)``. No flop is added, and every new path starts at a register of ``core_clk`` or of the capture
rank and ends at one of the five ``u_ingress`` flops, with no crossing.

Change list
^^^^^^^^^^^

The edit stage (eco/framing/edit.tcl) finds each net from the registers of u_ingress and u_forward,
checks the gates in between against the function that the change needs, and shares the edit, trial,
route and report steps with release 4.1's (eco/change.tcl):

.. list-table::
   :header-rows: 1

   * - Cluster
     - Cells taken
     - Function
   * - g1_1
     - NAND2, AO22, NOR2, two INV, OAI22, AOI22
     - tag compare, start beat, tag start, tag start or timer at zero, the ignore term
   * - g2_1
     - NAND2, OAI22, two INV, BUF, XOR2
     - group stays open, the abort term, ``discarding`` in true polarity, two loads on ``~late``

The taps are the two XNORs of the tag bits, the capture rank's ``valid`` and ``start`` outputs, the
timer-nonzero NAND2, ``filling``, ``rst_n & start``, ``rst_n & ~start`` and ``~discarding``. Each has
185.8 ps or more of setup at SS at 1,105.92 MHz in release 4.1 (the timer). The three pins moved to the
new term left ``~late`` lighter, and its shorter route cost ``ev_late`` 3.2 ps of hold at FF in the
first trial, so the inputs of g2_1's spare buffer and XOR2 go on that net as loads and give it back.

The bars are release 4.1's (Release 4.1, Timing bars), now held against release 4.1 on each timer,
with the five ``u_ingress`` D pins as the changed endpoints.

The ECO form
^^^^^^^^^^^^

* Releases 4.0 and 4.1 are kept. ``make`` rebuilds layout run 27 bit for bit, then layout run 28 on
  it with release 4.1's settings, bit for bit, as the base.
* eco/framing/rtl.patch and eco/framing/tests.patch go onto the copy after release 4.1's three
  patches, in build/framing/src, and the patched RTL is synthesized with the same script at the grade's
  constraints as the reference for equivalence.
* The three stages of release 4.1 work on a copy of layout run 28's routed database in
  build/framing/pnr, with eco/framing/edit.tcl as the edit.
* signoff/zfw_1106-framing.toml and signoff/zfw-framing.toml hold the ECO to layout run 28's routed DEF
  through their ``[frozen]`` table, with the same items as release 4.1's. Their goals hold cells added,
  removed, moved and resized at 0, and nets rerouted at 40 or fewer: the change list leaves 23 nets
  without wires (12 of release 4.1 and 11 new), and the trial's router moved 6 neighbours.

Spares left
^^^^^^^^^^^

After both changes 12 clusters are partly used and 22 are untouched. g2_1 has no cell left but its ties,
and g1_1 keeps its XOR2, buffer, hold cells and flop.
