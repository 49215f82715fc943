Design review
=============

The plan was reviewed twice before the RTL was written, each time from the requirements and the plan
alone, by working concrete cases through it. Every finding below is fixed in the plan as built. The
last column names the test or run that covers it; the state of each is in the README's table and in
signoff/pending.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With one global advance for all stages, the Gram lane's 3 read cycles and 4 drain cycles make a
       stage about 1160 cycles against starts 1152 apart, and 17 to 23 of 69 groups are dropped.
     - Each bank has its own state. Stages run back to back, reading the next group's first words
       while the last MACs issue, and draining under the next group.
     - bench run ``workload`` (69 groups exactly G apart, beats spread to the limit, zero drops); model
       pipeline at LANES 1, 2 and 3
   * - R2
     - high
     - A group of 127 beats stayed in progress for ever. A start inside it was dropped and its beats
       written into the old group. An AXI reset in mid-group changed ``CARRIER`` under the group.
     - A start always aborts the group in progress. A group not complete G cycles after its start is
       dropped. Tag, enable and noise variance are sampled at the start and travel with the group.
     - bench runs ``framing`` (short group, missing start, start inside a group), ``config``
       (``CARRIER`` and ``NOISE_VAR`` writes in mid-group) and ``axi_reset`` (an AXI reset in
       mid-group)
   * - R3
     - high
     - A core reset of one instance held ``east_valid`` low for about 20 cycles and cut the groups of
       every carrier to the east.
     - The forward path has no reset. East follows west two cycles later in every state.
     - the bench's east-against-west checker in every run, including the core reset runs
   * - R4
     - medium
     - After a long ``north_ready`` stall the receiver could not tell which groups were lost.
     - ``north_group`` carries the start's sequence number, dropped groups included.
     - bench run ``stall`` (``north_group`` and ``DROP_NO_BANK`` checked)
   * - R5
     - medium
     - A noise-variance write during the last Gram pass split old and new values across the diagonal.
       All ``-1-j`` estimates gave a pivot of exactly 0 and an undefined reciprocal square root.
     - The noise variance is sampled per group. A pivot below one LSB is clamped to one LSB, so a
       singular matrix gives saturated weights.
     - model tests (all-maximum, all-zero with zero noise variance, one zero layer); bench run
       ``corner`` with the same groups, and run ``config`` with writes throughout the last pass
   * - R6
     - high
     - At FF, one instance's east launch flop clocked 30 ps early and the next instance's west capture
       flop 15 ps late miss hold by 16 ps at the pair, each inside its own budget.
     - -40 ps minimum delay on ``west_*`` and ``east_*``, a hold cell allowed before each west capture
       flop, both forwarding ranks on one clock branch within 10 ps at every corner, Liberty views
       written without ``set_driving_cell``.
     - pair timing of two abutted instances at SS, TT and FF from the Liberty views; latency report of
       the forwarding flops per corner
   * - R7
     - medium
     - The normalized Gram had nowhere to wait while the factor register file held the previous
       inverse, which hid a 36-entry buffer of about 1150 flops.
     - The inverse is copied to the expansion's coefficient store in one cycle. The Gram lane starts
       the pass that retires entries only when the register file is free (see C1).
     - model check on every group; cell count at the first synthesis
   * - R8
     - medium
     - At LANES = 1 a lock-step pipeline with a 44-cycle copy took about 149,200 cycles for 69
       groups, over the budget of 147,456.
     - Back-to-back stages and a one-cycle copy remove the overhead per period.
     - model ``carrier_cycles`` at LANES 1, 2 and 3; bench ``FIGURE carrier_cycles`` at the built
       LANES
   * - R9
     - medium
     - A factor-cell multiply straight after the 36:1 register-file read is about 1050 ps at SS. SRAM
       clock pins clocked 80 ps late need about 8 hold buffers per input at FF.
     - Register-file reads are registered before a multiplier. SRAM clock pins arrive no later than
       the mean of the flops.
     - placed timing at SS; hold buffer count after the clock tree

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - At LANES = 2 with ``north_ready`` low, the expansion stops with a finished inverse still in the
       factor register file. The next full bank lets the Gram lane run, and its retiring entries
       overwrite that inverse, so a group leaves with wrong weights and no error. At LANES = 1 uneven
       arrival does the same without a stall.
     - The Gram lane starts the MACs of a group's last antenna only while the factor register file is
       free. Otherwise it waits at that antenna boundary.
     - bench run ``stall``; model pipeline with the stall and with uneven arrival at LANES = 1
   * - C2
     - high
     - The synchronizer's output fell asynchronously into flops that sample it as data. An AXI reset
       near an edge could clear some noise-variance bits one edge before the rest, and a start in
       between sampled a mixed value.
     - Two plain flops follow each synchronizer, and every other flop resets from the second, so
       assertion is synchronous too. The reset's minimum length includes these cycles.
     - timed reset paths in sign-off; bench run ``resets`` (a minimum-length reset at each whole core
       cycle of a transfer between the clocks). No run places a start in the cycles in which an AXI
       reset takes effect.
   * - C3
     - medium
     - Block timing assumed the two clock pins arrive together. With 20 ps of skew that is not common,
       a core-to-AXI path closed at zero slack misses hold by 12 ps on the chip.
     - The constraints add 40 ps of setup and hold uncertainty between ``core_clk`` and ``axi_clk`` in
       both directions, and the integration notes limit the chip's skew between the two pins to 40 ps.
     - sign-off timing in the ``func`` mode at SS and FF
   * - C4
     - medium
     - At LANES = 1 the expansion needs exactly G = 2048 cycles. If it reads the next bank only after
       the inverse copy, each group takes 2050 cycles or more and the backlog grows until a group is
       dropped. 69 groups hide it.
     - The expansion reads the first words of the next held bank as soon as that group's inverse is
       finished in the factor unit, before the copy.
     - model pipeline at LANES = 1 for 5000 groups

Found since
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C5
     - medium
     - The model's accuracy sweep: with one layer 15 dB weaker than the others at 30 dB SNR the weights
       reach -34 dB NMSE on average, and at 20 dB the weak layer's inverse saturates in Q8.10 (-5 dB).
       Very weak estimates (an rms of 4 LSB) lose precision to the single group exponent of the
       normalized Gram.
     - Open. The bound of -60 dB holds for layers within 10 dB of each other. A fix needs a power-of-two
       scale per layer carried from the factor unit into the expansion, which changes the expansion's
       datapath, so it waits for a decision on the architecture and its own review.
     - ``model/accuracy.py`` (imbalance table); ``test_accuracy_bound`` for the balanced case
