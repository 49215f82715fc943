Verification
============

We test the engine against its specification (doc/plan.rst and doc/interface.rst) and the
bit-exact reference model (model/zfw_model.py), both of which came before the RTL. In release 2.0,
which gives every layer its own power-of-two scale (review item C5), the model and its arithmetic
(commit cfd860a) again came before the RTL (commit 15d7cd7). The top-level testbench (tb/zfw_tb.sv)
is self-checking. It is written from the interface note and the model's vectors, and it reads nothing
inside the design. Its twelve runs are the plusargs in design.json, the most that the sign-off
command takes, and the command runs them on the RTL and on the synthesized and final netlists. Every
run of release 1.1 is kept, with expected values renewed from the new model. Six unit testbenches
(tests/unit, ``make unit``) check each unit against the model's case files, and the expansion's
bench runs at ``LANES`` = 1, 2 and 3. The model tests (model/test_model.py, ``make model``) hold the
model to the rounding rules, the widths, the layer shift and exponent rules, the accuracy bound, the
factor schedule and the group pipeline. The sign-off command adds coverage, mutants, equivalence and
the gate-level runs. Our own checks (tools/checks.mk) add a four-state run and a scan shift
simulation, and ``make formal`` proves the invariants behind three surviving mutants. ``make ci``
includes the sign-off's bench, mutants and coverage on the RTL, ``bench-lanes``, ``model``, ``unit``
and ``formal``.

The bench reads the lane count from ``STATUS`` and takes G, the idle latency and the expected weights
for that count. The sign-off runs it at the built ``LANES`` = 3, so G is 1152 cycles. ``make
bench-lanes`` builds the engine for one and two lanes through a configuration (tb/zfw_tb_lanes.sv)
and runs ``workload``, ``stall``, ``corner`` and ``layer_scale`` on it. A reset model in the bench
(tb/zfw_tb_reset_model.sv) puts each reset into effect at the second edge of its clock after the pin
falls and releases it at the fourth edge after the pin rises, as the interface note states. Three
checkers judge the ports against that model in every cycle of every run:

* the east monitor (tb/zfw_tb_east_monitor.sv): ``east_*`` equals ``west_*`` of two core cycles
  earlier, resets included
* the AXI monitor (tb/zfw_tb_axi_monitor.sv): each ready, valid and response exactly as predicted,
  with every ready and response valid low while the AXI domain is in reset
* the north checker (``north_side`` in tb/zfw_tb.sv): ``north_valid`` low while the core is in
  reset, the stream held while stalled, and every beat, exponent, group number and ``north_last``
  against the model

Unless a row says otherwise, a result comes from sign-off 13, the ``make signoff`` run on layout run
13. That layout was built from the inputs of commit e902b1e, with the RTL frozen at 15d7cd7. Its bench
check passed 16 of 16 items, among them the twelve runs on the RTL, and our own checks ran in the
same ``make signoff``. On commit 43d6a49, whose RTL is that of 15d7cd7, ``make unit`` passed all eight
runs, ``make model`` passed 202 tests, ``make formal`` passed its four cases of the expansion (and, on commit 68d8239, all 15 with mutant 19's) and ``make bench-lanes``
passed all eight runs. ``make bench-lanes`` had also passed on commit ed9ed57, before the corner
run's cases 47 and 49 changed.

Release 3.0 reran all of it on the rolled-in RTL and layout run 21. Sign-off 22, from a clean checkout,
passed the bench (16 of 16, ``bench_carrier_cycles`` 82,184), coverage (99.92% of lines, 99.42% of
branches), mutants (96.7% and 90%, survivors 19, 96 and 105), the gate-level runs (24 of 24) and the
equivalence checks, and in the same run our four-state run and the scan shift simulation passed. The
CI run of the same commit passed ``bench-lanes`` (8 runs), ``model`` (228 tests), ``unit`` (9 runs) and
``formal`` (15 cases).
Rows that quote sign-off 13 give release 2.0's figures, where release 3.0's differ only as this
paragraph says.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 48 16

   * - Requirement
     - Covered by
     - What the run does and checks
     - Result
   * - Core reset alone in mid-traffic
     - runs ``core_reset`` and ``reset_length`` (tb/zfw_tb.sv, ``test_core_reset``,
       ``test_reset_length``)
     - Once two of eight groups of carrier 1 have been delivered, a 48-cycle core reset falls
       300 cycles into the next group's fill, while the other three carriers' beats go on. During the
       reset ``STATUS`` shows every bank free and the core in reset, and ``GROUPS_STARTED`` reads 0. Afterwards the configuration
       is kept, the counters start from 0 and the next group arrives bit-exact with sequence number 0.
       ``reset_length`` also resets the core at beat 64 of a north group. Both runs remove the tested
       carrier's remaining beats when the pin falls, so only other carriers' beats arrive during these
       resets.
     - pass
   * - AXI reset alone in mid-traffic
     - runs ``axi_reset`` and ``reset_length`` (``test_axi_reset``, ``test_reset_length``)
     - An AXI reset of about 13 AXI cycles falls a third of the way into the fill of the third of
       four groups. The
       groups already accepted arrive bit-exact with the ``NOISE_VAR`` they sampled, although the
       configuration returns to its reset values. The fourth start comes while ``ENABLE`` is 0 and is
       not taken (``GROUPS_STARTED`` 3). ``reset_length`` gives an 8-cycle AXI reset with three groups
       in flight, and all three are delivered.
     - pass
   * - Access in the first cycle after the core reset
     - run ``core_reset``
     - A start sampled at the fourth core edge after the pin rises (the release edge) is kept.
       ``STATUS`` then shows bank 0 filling, and the group's weights are checked at north. A start
       sampled one edge earlier is refused, with ``GROUPS_STARTED`` at 0 and its 127 later beats
       counted in ``BEATS_IGNORED``.
     - pass
   * - Access in the first cycle after the AXI reset
     - run ``axi_reset``
     - A read of ``CONTROL`` held valid through the reset must be taken at the fifth AXI edge after the
       pin rises, the first edge out of reset, and must return 0 with ``OKAY``. A write of ``CARRIER``
       held through a second reset must be taken at the sixth edge, because its ready is registered,
       and ``CARRIER`` then reads 2.
     - pass
   * - Each reset at its minimum length, alone
     - run ``reset_length``, and runs ``resets`` and ``registers`` and ``make xprop`` at the same
       length
     - The core reset is held for exactly 8 core cycles and the AXI reset for exactly 8 AXI cycles
       (16.3 ns), each with groups in flight. The run then checks the counters, ``STATUS`` and the
       configuration, and a new group must arrive bit-exact.
     - pass
   * - Both resets at their minimum length, together
     - run ``reset_length`` (third part)
     - Both pins fall at the same core edge with four groups in flight. The core pin is held for 8
       core cycles and the AXI pin for 8 AXI cycles. Both domains come out at their reset values, and
       the next group is bit-exact. Only this one relative phase is directed. ``reset_random`` adds
       four joint resets, which release both pins together and hold the core longer than its minimum.
     - pass
   * - Resets from a random start state
     - runs ``reset_random`` with seeds 1 and 2 (``test_reset_random``), and the gate-level runs
     - Each seed gives six resets after random traffic, with ``north_ready`` high 10 to 100% of
       cycles, whole, 127-beat and short groups, and a random load from the other carriers. The kind
       of reset rotates through core, AXI and both (4 of each over the two seeds). Each reset lasts
       8 to 40 cycles of its own clock, and its pin falls and rises at a random time in the core cycle,
       at least 4 ps from a rising edge. After each reset the run checks the counters and ``STATUS``,
       the configuration (kept or cleared), ``GROUPS_STARTED`` against the bench's count, and one
       clean group. The gate-level runs also start every run from three random register and memory
       states and from all ones.
     - pass (12 resets of 8 to 34 cycles)
   * - Resets in each cycle of a transfer between clocks
     - run ``resets`` (``test_resets``, ``transfer_with_reset``)
     - Two register transfers cross between the clocks: a write of ``CONTROL`` (``ENABLE`` goes to the
       core) and a read of ``BEATS_IGNORED`` (a core counter read on ``axi_clk``). Each takes three AXI
       cycles from valid to response. A minimum-length reset of either domain falls at each core
       falling edge from the one that raises valid (offset 0) to offset 7. Offsets 0 to 5 cover each
       core cycle of the transfer, and 6 and 7 the two cycles after it, which gives 32 cases. After an
       AXI reset the configuration is at its reset values and the core counters are kept. After a core
       reset the transfer completes with ``OKAY``, the configuration is kept and the counters are 0.
       Every case ends with a start that must be counted, so the ``ENABLE`` in use in the core must
       match the register.
     - pass, partly covered (see below)
   * - No AXI transfer accepted in reset
     - AXI monitor in all twelve runs; unit ``zfw_axi_regs_tb`` (tests/unit/zfw_axi_regs_tb.sv)
     - In every AXI cycle, ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` must be low
       while the domain is in reset. In the unit bench, valids are held at offsets 0 to 3 from a write
       handshake while a reset takes effect, and resets of 8 to 12 cycles fall at random among 20,000
       random transfers.
     - pass; unit pass
   * - No west or north transfer while the core is in reset
     - north checker and east monitor in all runs; run ``core_reset``; unit ``zfw_ingress_tb``
     - ``north_valid`` must be 0 in every cycle of a core reset. A start sampled one edge before the
       release is refused, and ``STATUS`` and ``GROUPS_STARTED`` read during the reset show nothing
       kept. East follows west through every reset. The ingress unit bench resets the core at random
       during four-carrier traffic against its reference model of the ingress.
     - pass; unit pass; partly covered at top level (see below)

Function, throughput and netlists
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 48 16

   * - Requirement
     - Covered by
     - What the run does and checks
     - Result
   * - Sustained workload and ``carrier_cycles``
     - run ``workload`` (``test_workload``), and the goal ``bench_carrier_cycles`` in
       signoff/zfw.limits.toml; ``make bench-lanes`` at ``LANES`` = 1 and 2; model
       ``test_carrier_cycles``
     - 69 groups of carrier 2 start exactly G apart among the groups of the other three carriers. Most
       spread their beats over the interval, every third sends beat 127 in the last cycle allowed,
       and every eighth comes as one burst. All 69 must arrive bit-exact with no drop, and the first
       must reach north exactly the idle latency of the interface note after its beat 127 (3848, 2825
       and 2569 cycles at ``LANES`` = 1, 2 and 3). ``carrier_cycles`` runs from the edge that samples
       the first start to the edge that takes the last weight beat.
     - 82,184 cycles against at most 147,456, and 145,287 and 82,440 at ``LANES`` = 1 and 2
       (``make bench-lanes``). The pipeline model (model/pipeline.py) gives 145,282, 82,434 and 82,178
       at ``LANES`` = 1, 2 and 3
   * - Activity for power
     - sign-off power check, on the activity of run ``workload``
     - The activity of the 85,044.7 ns workload is annotated on 100% of 212,731 pins, and the power is
       computed at TT.
     - 50.061 mW, 31.647 mW of it in the SRAMs, 4,257 nJ (estimate, see below)
   * - Bit-exact weights against the model
     - north checker in every run, against tests/cases/bench (written from the model by
       tests/cases/gen_bench_cases.py); run ``corner``; unit ``zfw_gram_tb``, ``zfw_factor_tb`` and
       ``zfw_expansion_tb``
     - Every weight beat, ``north_exponent``, ``north_group`` and ``north_last`` is compared over 61
       cases on 46 estimate sets. ``corner`` sends 24 groups with ``north_ready`` high 70% of cycles.
       Sixteen are the special groups of release 1.1, among them all maximum, all minus one, all zero,
       a zero layer, clipped, equal layers, ill-conditioned, and ``NOISE_VAR`` at 0 and at its maximum.
       Eight are the directed cases of the per-layer scale (next row). The unit benches compare each
       unit's results and schedule with the model's case files, among them the layer shifts ``t``, the
       gains ``G'``, ``P'``, ``E``, ``q`` and ``u``. The case files include directed rounding ties,
       saturations and left shifts at the normalizer.
     - pass on the RTL and both netlists; unit pass
   * - Per-layer scale at the ends of its ranges
     - run ``corner`` (cases 53 to 60); run ``layer_scale`` in ``make bench-lanes``; model
       ``test_weak_layer``, ``test_spread``, ``test_empty_layer``, ``test_small_rms``,
       ``test_layer_shift_ends``, ``test_round_shift_ends``, ``test_group_exponent_ends``
     - The eight groups, with the values that the model gives:

       * one layer 20 dB weaker (``t`` = 8 on seven layers and 5 on the weak one, ``q`` = 18 and 15,
         ``E`` = 3)
       * layer powers spread over 20 dB (``E`` = 3)
       * layer 7 empty, with ``nv`` at 30 dB SNR (``E`` = 0) and with ``nv`` = 0 (``t_7`` = 10,
         ``E`` = 0)
       * rms 4 LSB with ``nv`` = 0 (``t`` = -3, ``q`` = 4, ``E`` = 11)
       * one LSB a layer, each layer on its own antenna (``t`` = -8, ``q`` = 0, ``E`` = 17 from the
         clamp)
       * six full-scale layers with a one-LSB layer (``q`` = 36, ``u`` = 18, ``E`` = 17)
       * all zero with ``nv`` = 1 (``t`` = -8, ``E`` = 17)

       Case 35 of release 1.1 (all zero, ``nv`` = 0) reaches ``E`` = -19 and ``t`` = 10, so ``t``,
       ``q`` and ``E`` each reach both ends of their ranges. ``layer_scale`` sends the eight with cases
       32 and 35 and ``north_ready`` high 80% of cycles.
     - pass on the RTL and both netlists; pass at ``LANES`` = 1 and 2; model pass
   * - Accuracy bound of -60 dB NMSE
     - model ``test_accuracy_bound``, one test for each bounded row of the plan's accuracy table, on
       the 200 channels of that row in model/accuracy.py
     - Weights of the model against a double-precision solution on random Gaussian channels. The 18
       bounded rows are equal layers at 0 to 30 dB SNR, one layer 10, 15 and 20 dB weaker, powers
       spread over 20 dB, one layer empty at 10 to 30 dB SNR, and estimate rms from 8192 down to 4 LSB.
       The rows for 25 and 30 dB weaker and each layer's own error are stated in the plan, not
       bounded. The RTL is tied to the model only through the bit-exact runs above.
     - pass; worst bounded row -64.7 dB (one layer 15 dB weaker)
   * - Read and write of one register in one cycle
     - run ``registers``; unit ``zfw_axi_regs_tb``
     - For ``CONTROL``, ``CARRIER`` and ``NOISE_VAR``, the read must return the value from before the
       write. The unit bench has 2,734 such pairs in random traffic.
     - pass; unit pass
   * - Read and write on different registers
     - unit ``zfw_axi_regs_tb``; run ``registers``
     - Random traffic on both channels is checked against a register model. ``registers`` also sends
       the address ahead of the data and the data ahead of the address, and lets a read wait on
       ``rready``.
     - unit pass; pass
   * - Write of ``CARRIER``, ``NOISE_VAR`` or ``CONTROL`` with a group in flight
     - run ``config`` (``test_config``)
     - ``CARRIER`` changes from 0 to 3 during a fill. ``NOISE_VAR`` is rewritten in every write slot
       for 300 cycles around the end of a group's Gram pass. ``ENABLE`` falls during a fill. Every
       group must arrive bit-exact with the values that it sampled at its start.
     - pass
   * - Start in the same core cycle as the register update it samples
     - unit ``zfw_ingress_tb`` only
     - The unit's configuration inputs change at random during random traffic, without the AXI path.
       No top-level run places a start in the cycle of an update.
     - unit pass, a coincidence only by chance; not run at top level
   * - Start during a group
     - run ``framing`` (``test_framing``, then ``test_tag_rules``); ``+test=tag_rules`` at ``LANES`` = 1
       and 2
     - The old group is dropped and counted in ``DROP_ABORTED``, and it never appears at north. The new
       group is bit-exact. 65,540 starts in a row must stop ``DROP_ABORTED`` and ``GROUPS_STARTED`` at
       65,535. A start beat with the open group's tag after ``ENABLE`` is written 0, or after
       ``CARRIER`` moves, drops the group as aborted with nothing sent, and the kept bank takes the
       next start of the new ``CARRIER`` bit-exact. Loose beats of a new ``CARRIER`` count in
       ``BEATS_IGNORED`` after a late drop and after a drop for want of a bank.
     - pass
   * - ``north_ready`` low at a group boundary
     - run ``stall``; runs ``corner`` and ``reset_random``; unit ``zfw_weight_out_tb``
     - ``stall`` drops ready at beat 64 of a group, in mid-group, for about five group intervals. Both
       weight banks must fill, later groups are dropped for want of a bank, and ``north_group`` shows
       the gap. A low ready meets a group boundary only at random, in ``corner`` (ready high 70% of
       cycles), in ``reset_random`` and in the unit bench.
     - pass, partly covered
   * - Core reset during a north transfer
     - run ``reset_length``
     - The core is reset at beat 64 of a north group. ``north_valid`` must fall when the reset takes
       effect, the group is lost and sequence numbers start again at 0.
     - pass
   * - AXI reset during an AXI transfer
     - run ``resets``, AXI cases
     - The transfer is dropped, no response may follow, and the configuration must be at its reset
       values.
     - pass
   * - Counter event and AXI read of that counter in one cycle
     - unit ``zfw_axi_regs_tb`` only
     - The counters are inputs of the unit and change at random every cycle, and the read must return
       the value present at the handshake edge. No top-level run aims an event at a read.
     - unit pass; not run at top level
   * - Scan shift through every chain
     - ``make scan-shift`` (tools/checks.mk, tests/scan/zfw_scan_tb.sv), on the netlist written from
       the routed database of layout run 13, with the chain order of the clock tree stage
     - Both clocks run at 100 MHz with ``scan_en`` high. Each of the 8 chains gets an alternating
       pattern and then a single one, and every bit must reach ``scan_out`` exactly one chain length
       later, inverted where the chain inverts. Chain 7 passes from ``core_clk`` to ``axi_clk``
       through its lockup latch.
     - ``SCAN PASS``: chains of 1426 and 1427 flops, 1491 or 1492 bits compared on each, none wrong
       (layout run 13); on layout run 21 (sign-off 22's run) chains of 1433 and 1434 flops with the 31
       spare flops, 1498 or 1499 bits compared on each, none wrong
   * - Four-state run after reset
     - ``make xprop`` (tools/checks.mk, tests/xprop/zfw_xprop_tb.sv), on the RTL
     - Every register and memory starts unknown, and both resets are held for 8 cycles of their clocks
       from time zero. From the third edge of each clock on, every control output (``north_valid``,
       ``north_last``, ``east_valid``, ``east_start``, ``scan_out``, the AXI readies, valids and
       responses) must be known in every cycle, and each data output whenever it is valid. The run
       reads every register and sends one group with ``north_ready`` low one cycle in four.
     - ``XPROP PASS``, 3252 core cycles, 3250 AXI cycles, 171 north beats, 36 reads, one group
   * - Coverage
     - sign-off coverage, all twelve runs on the RTL
     - Lines and branches of the RTL. Four points in constant functions are not counted. Not covered:
       rtl/zfw_rsqrt.sv:129 and :132 (lines and branches) and the branches rtl/zfw_normalize.sv:214 and
       :215 (see below).
     - lines 99.834% (1200 of 1202), branches 99.211% (503 of 507), against at least 90%
   * - Mutants
     - sign-off mutants, all twelve runs on the RTL
     - 30 mutants over all modules and 20 more in control logic, drawn again on the RTL of release
       2.0.
     - 96.667% (29 of 30) against at least 85%, and 90% (18 of 20) against at least 70%
   * - Surviving mutants 96 and 105
     - ``make formal`` (tests/formal/expansion_properties.py)
     - Unbounded proofs (PDR) on the expansion with every input free, from any power-up state, in
       every cycle after the first reset. For 96, the two values of ``block_free`` differ only in
       states in which neither ``take`` nor ``block_start`` reads it. For 105, whenever
       ``exp_rd_en`` is high, and whenever ``land_valid`` is high, the address, word and set that the
       mutant would hold equal the RTL's, so every use inside the expansion sees the same value. Each
       proof has a case without its condition, which must fail and does.
     - 4 passed, 0 failed (``make formal`` on commit 43d6a49); 96 and 105 are equivalent at the
       block's ports, with the step through the bank switch read from the RTL (below)
   * - Surviving mutant 19
     - ``make formal`` (tests/formal/scale_properties.py)
     - The enable of the factor's group-scale clock gate stuck at 1, so that ``layer_shift``,
       ``layer_gain`` and ``inv_seq`` load in every cycle. Unbounded proofs (PDR), in every cycle after
       the first reset, from any power-up state, with ``scan_en`` low. ``scale_read``, on the factor
       unit: registers that load in every cycle, as the mutant's do, equal the real ones in every cycle
       in which these are read, given that the scale inputs hold from the last load beat until the
       register file is free, that a load starts only while it is free, and that ``copy`` comes only
       while ``inv_ready`` is high. ``load_hold``, on the Gram unit, the normalizer and the factor unit
       with ``copy`` free, proves the first two. ``ready_fall`` proves that ``inv_ready`` falls only
       after a copy or a reset, and ``copy_ready``, on the expansion at ``LANES`` = 3, that the copy
       comes only while ``inv_ready`` is high. Seven cases drop a condition and must fail.
     - 11 passed, 0 failed (``make formal`` on commit 68d8239, 6 min 56 s); 19 is equivalent in the
       functional mode at ``LANES`` = 3
   * - Mutant 21 of an earlier draw
     - run ``corner`` (cases 47 and 49); model ``test_corner_cases_catch_a_stuck_bound_bit``
     - Bit 1 of ``P'[l][l]`` stuck at 0 in the exponent stage's serial product (rtl/zfw_factor.sv:342).
       It survived a partial sign-off run on the same RTL before commit e902b1e. Cases 47 and 49 now
       take noise variances found by search, so that the bound's quotient ``R_l`` of the layer that
       sets ``E`` lies just above 2^13 (within 1.5), and clearing the bit changes ``E`` and every
       weight of both groups. With the mutation applied to a copy of the RTL, ``corner`` fails at
       ``LANES`` = 1, 2 and 3.
     - killed, not among the survivors of sign-off 13
   * - Final netlist equal to the synthesized netlist
     - sign-off ``equiv``
     - The equivalence checker gives a full proof of 190 outputs, the next states of all 11,466
       registers (11,439 with clocks and resets to compare), and 444 SRAM inputs, with ``scan_en`` at 0
       and ``scan_out`` left out (sign-off 22, release 3.0).
     - pass
   * - Synthesized netlist equal to the RTL
     - sign-off ``rtl``; ``make equiv`` and ``make equiv-placed`` (Makefile)
     - The sign-off proves 190 of 190 outputs and 10,482 of 11,466 register next states. 984 of
       34,978 compare points, in the expansion lanes' accumulators, rest on 64 random runs of 20,000
       cycles instead of a proof (sign-off 22). ``make equiv`` and ``make equiv-placed`` give full
       proofs with ``scan_en`` at 0.
     - sign-off pass, not a full proof; ``make equiv`` and ``make equiv-placed`` pass on the release
       build
   * - Gate-level runs
     - sign-off ``gatesim``
     - All twelve runs on the synthesized and the final netlist, each from three random starts and from
       all ones (96 runs). Cells take their function from Liberty, with no delay.
     - pass, 24 of 24 items

The clamped-group counter
-------------------------

Release 2.1 added ``GROUPS_CLAMPED`` as an ECO whose model and test changes were patches. Release 3.0
has them in model/, tb/ and tests/, text for text, and the sign-off's bench, coverage and mutants run on
them with the RTL. ``make ci`` runs the bench with mutants and coverage, ``make model``, ``make unit``
and ``make bench-lanes``.

* Model: the flag of a group comes from the same qualified events as the RTL (doc/interface.rst,
  Clamped groups). The factor model returns each pivot before the clamp and the set of kept
  narrowings that saturated, the expansion model the weights that saturated, and ``count_clamped``
  the counter with its stop at 0xFFFF. 26 tests (``make model``, 228 in all) cover the clamp
  cases, ``P'`` saturating alone at a correlation of 0.99, every one of 200 channels counting at 0.99
  and none at 0.9, the weight saturation on a clean factorization and its mechanism, clean groups and
  dropped pivot results that must not count (E1), and the copy of the next group five cycles before
  the last weight at ``LANES`` = 1 (E2).
* Directed groups: two layers at a correlation of 0.99 (``P'`` alone), the first, a middle and the last
  weight saturating alone, Walsh-orthogonal layers at ``A'`` = 0.8 whose dropped pivot results
  saturate and must not count, equal and correlated layers at the working noise variance, and the
  all-maximum group. The existing empty-layer and equal-layer groups with ``nv`` = 0 give the pivot
  clamp.
* Testbench: a reader reads ``GROUPS_CLAMPED`` after every group and compares it with the model's
  running count, and the end of each run fails if a group went unread. Every group whose beat 0 was
  presented north by the read's handshake edge must be counted. ``corner`` sends clamped groups next
  to clean ones, ``stall`` alternates them under north stalls (E2), ``framing`` sends a clamped group
  once after three dropped copies (count 1, not 4), ``core_reset`` reads 0 during the reset and
  counts the first group after it, and ``registers`` reads 0x02C (``OKAY``, a write ignored with
  ``OKAY``) and 0x030 (``SLVERR``). ``make bench-lanes`` runs ``workload``, ``stall``, ``corner``
  and ``layer_scale`` at ``LANES`` = 1 and 2, where the copy of the next group always comes before the
  last weight.
* Unit benches (``make unit``): a control bench drives 65,656 events and checks the stop at
  0xFFFF, the clear by the core reset and 90 reads in the cycle of an event. The register bench checks
  0x02C and 0x030, the factor and expansion benches the flags of their case files.
* Each of these checks was seen to fail on a broken copy in release 2.1: a flag kept beside the store (E2), a dropped pivot
  result counted and the clamp without its valid (E1), each rounder tap removed, the flag not restarted,
  counting per cycle or never, aborted groups counted, no clear by reset, and 0x02C answering
  ``SLVERR``.
* Mutants drawn on the rolled-in RTL: the same three survivors as release 2.0 and 2.1 (19, 96 and
  105), proved by ``make formal`` on the rolled-in RTL (15 cases pass). Coverage is 99.9% of lines and
  99.4% of branches.

Spare cells
-----------

The spare cells have no function until a change takes them, so their checks are structural.

* The plan check holds each of the 31 clusters to its 14 masters, all LVT, within 4 um of its point,
  its flop's clock and chain stretch, and every spare's VDD and VSS pin to its net, on the placed and
  the routed databases (``make check-plan``, ``make check-chains``). Each of these items was seen to
  fail on a broken copy: a resized, moved or renamed spare, a missing map line, a flop's clock
  changed, a cluster added under an SRAM, an SLVT hold cell, a map from another stage, and a VDD or
  VSS pin off its net. ``make check-spares-fails`` keeps the last case in CI.
* The scan shift simulation shifts through every chain with the spare flops in it.
* The sign-off's structure, equivalence and crossing checks were read on the layout with spares. The
  spares' open outputs and tied inputs raised no item, and no ``[[allow]]`` entry was added for them.
  The equivalence holds ``scan_en`` at 0, so an untaken spare flop is seen at no port.
* The trial metal-only change (runs/spare_cells.rst) shows that one spare flop and the cluster's hold
  cells can be taken within timing and with the base layers unchanged.

Group error flag (release 3.1)
------------------------------

In release 3.1 (commit 2c0bf12, whose make targets are named here) the tests were patches in eco/ that make applied to a copy of release 3.0's model, testbench
and unit benches (``make eco-model eco-unit eco-bench-lanes``); the sign-off's bench of the ECO
configuration runs the patched top-level testbench on the patched RTL, its resynthesis and the ECO's
routed netlist. They are written from doc/interface.rst (Group error flag).

* Model: ``group_error()`` gives the flag after each group. It is set when a drop or a clamp belongs
  to the group, and 13 new tests cover each drop reason, clamps, ignored beats, a counter at 0xFFFF and
  the pipeline model's faulty-stream and stall runs (241 tests in all).
* Register bench: the clear request for every write form (a write of 1, of 0, ``wstrb[0]`` low, and
  0x430, 0x830 and 0xC30, which differ only above the decoded bits), one AXI cycle long; a read and a
  clear in one cycle; clears three cycles apart; the AXI reset at six offsets around a clear; a read of
  0x030 behind an ``SLVERR`` held by a low ``rready``, and the same on the write side (G2); ``OKAY`` at
  0x030 and ``SLVERR`` at 0x034 in directed and random traffic.
* Control bench: each of the four classes sets the flag, and ``GROUPS_STARTED``, ``GROUPS_SENT`` and
  ``BEATS_IGNORED`` events do not; events from four core edges before to three after a clear's first
  edge, with the flag set or clear before, at both phases of the AXI clock, checked at every edge;
  clears two and three AXI cycles apart with events on either edge; an eight-edge core reset at 12
  positions around a clear at both phases (G3); random resets; every class with its counter at 0xFFFF.
* Top-level testbench (``+test=errors``, also inside ``registers`` and at one and two lanes): stray
  beats and a clean group leave the flag at 0; an aborted, a late and a no-bank drop and a clamped group
  each set it, with reads around the event that show the flag and the counter change together; the
  write forms; 13 late drops against clears that land one core edge apart across the deadline, so both
  AXI phases are covered; a read and a clear in one cycle; two clears in a row; the AXI reset pin at 14
  offsets around a clear (two clears taken with no response, six dropped) and the core reset at 16; a
  write during a core reset; ``DROP_ABORTED`` at 0xFFFF; reads of 0x030 behind a held ``SLVERR``, and
  0x034 in place of the old probe at 0x030.
* Every new check was seen to fail on a mutated copy of the patched RTL, kept outside the repository:
  the clear acting on both core edges, on the second only, or over a set; one class missing; ignored
  beats setting the flag; no set at 0xFFFF; no clear by the core reset; the clear ignoring
  ``wstrb[0]`` or ``wdata[0]``, or decoding four address bits; the request kept through the AXI reset;
  0x030 reading 0 and 0x034 answering ``OKAY``; and the G2 mask on D alone, on either side. The request
  held while a write response waits was caught by the register bench only, since no port shows it.
* Mutants drawn on the patched RTL (the bench run of the ECO configuration): 96.7% and 90% caught, the
  same three survivors as release 3.0 (19, 96 and 105), which ``make eco-formal`` proves on the patched
  copy. Coverage is 99.9% of lines and 99.4% of branches.
* The ECO's netlist passes the sign-off's ``equiv`` against the resynthesis and ``rtl`` against the
  patched RTL. ``make eco-equiv`` proves the resynthesis equal to the patched RTL. Scan shift runs
  through the eight chains of the ECO's routed netlist, and the four-state run covers the patched RTL
  (``make eco-checks``).

The 1,105.92 MHz grade (release 4.0)
------------------------------------

Release 4.0 took release 3.1's patched model, testbench and unit benches into the tree as they stood,
so the group error flag's tests above now run on the tree itself, with ``make model``, ``make unit``
and ``make bench-lanes``. The sign-off's bench of ``signoff/zfw_1106.toml`` runs the top-level testbench
with a 0.90422 ns clock; the testbench counts in cycles, so its expected values are those of the base
grade. On the RTL of release 4.0 it passed all 16 runs with ``carrier_cycles`` 82,184, coverage is 99.92%
of lines and 99.25% of branches (sign-off 30), and the mutants drawn on it were caught at 96.7% and 90%, with the same
three survivors (19, 96 and 105), which ``make formal`` proves again.

The two RTL changes were tested from their specification (doc/plan.rst, Release 4.0) by benches
written apart from the RTL:

* Weight output (``zfw_weight_out_tb``): in every ready pattern, no cycle with ``north_ready`` high and
  ``north_valid`` low once a group's first beat is out; the first beat of a group exactly 5 cycles
  after ``wb_done``, or 1 cycle after the previous group's last beat, measured on release 3.1's RTL and
  held on the new one; ``north_valid`` low in every reset cycle. New ready patterns: held high after both
  banks fill (back-to-back groups), low for one cycle after each beat, toggling every cycle, stalls of
  200 to 1,200 cycles starting in the cycle of ``wb_done``, while beats 124 to 127 are on the port or
  just after beat 127, and seven resets at chosen events. The top-level stall runs and ``make
  bench-lanes`` pass on it too.
* SRAM wrapper (``zfw_sram_tb``): random reads, writes and idle cycles against a reference macro
  clocked without a gate, read data compared every cycle, and one rising edge at the macro's clock pin
  in each enabled cycle, none in an idle one and one in each cycle with ``scan_en`` high.
* Four-state run: the enable of every ``zfw_sram`` and every ``zfw_clock_gate`` (6 and 114) is never
  unknown at its clock's rising edge once the resets have acted.
* Each new check failed on a mutated copy kept outside the repository: one credit or one skid entry
  fewer (over 2,400 bubbles), the credit returned a cycle late, a lost cycle between groups (caught
  only by the first-beat rule), the bank seen full a cycle late, ``north_valid`` not dropped in reset,
  the output stage loading on the last cycle's ready, the output bank and FIFO head corrections taken
  out; an ungated wrapper (9,200 extra edges), an AND gate in place of the clock gate, the test enable
  tied low, a gate enabled on writes only; an SRAM enable forced to X, and the reset of the weight
  banks' ``full`` flags taken out.
* A side-by-side run of the new weight output against release 3.1's (9 seeds of 2 million cycles each,
  random ready patterns, writer gaps and about 400 resets a seed) found no difference at any port or at
  ``wb_free``, ``weight_full`` and ``ev_sent``. That bench stayed outside the repository, so it is not
  repeated by CI.

Error flags by class (release 4.1)
----------------------------------

Release 4.1's tests are patches in eco/ on release 4.0's frozen model, testbench and unit benches,
which make applies to a copy (``make eco-model eco-unit eco-bench-lanes``). The sign-off's bench of
``signoff/zfw_1106-eco.toml`` runs the patched top-level testbench on the patched RTL, its resynthesis and
the ECO's routed netlist. They were written from doc/interface.rst (Error flags by class) apart from the
RTL change.

* Model: ``error_flags()`` gives bits [4:0] after each group and ``clear_errors()`` applies a write. 20
  new tests cover each class with bit 0, ignored beats, two classes on one edge, every clear form,
  setting winning on the clear's edge, a counter at 0xFFFF (F2), the release 3.1 driver (F1), and the
  five flags after each group of the pipeline model's faulty-stream and stall runs (278 tests in all).
* Unit benches: the register bench checks the strobe and the clear bits for every write form, bits
  [31:5] reading 0, a read and a clear in one cycle, back-to-back clears, the AXI reset at each cycle of
  a clear and of a read, and a class clear as the first write after the AXI reset (F3). The control
  bench drives all 15 combinations of classes on one edge, events from before to after a clear's first
  core edge for every class at both AXI phases, the core reset at each of a clear's two core edges,
  and every class with its counter at 0xFFFF. A new bench, ``zfw_errors_tb``, joins the register
  interface and the control unit: every case above across the crossing, both resets together at their
  minimum lengths from random flags with a clear in flight (48 trials), each reset at each cycle of a
  read of ``ERRORS``, and a read in the first AXI cycle after the core reset ends (F3).
* Top-level testbench (``registers``, and ``+test=errors`` outside the sign-off's list): every class
  from real drops and clamps, each clear form, events swept across the clear's edge for aborts and late
  drops, a read and a clear in one cycle, back-to-back clears, both resets alone and at each cycle of a
  clear, both together at minimum length (8 trials), ``DROP_ABORTED`` at 0xFFFF, and a driver written to
  release 3.1's interface that reads 0x9 after a late drop, writes 0x1 and then reads 0x8 on every poll
  (F1). Every other top-level run ends with a check that each class flag is set exactly when its
  counter has counted.
* Each new check was seen to fail on one of 24 broken copies of the patched RTL kept outside the
  repository (a flag set from the counter's increment enable or value, no copy flop, clear winning over
  set, shifted or swapped bits, a sticky strobe, a strobe without ``wstrb[0]``, the AXI reset clearing
  the flags, one class a cycle, an alias decode of 0x030, a lost first write after the AXI reset, and
  more), and the F1 driver check on release 4.0's RTL. Five broken models each fail a new model test.
* The sign-off's bench of the ECO configuration passed all 16 runs on the patched RTL, its resynthesis
  and the ECO's netlist with ``carrier_cycles`` 82,184, the mutants drawn on the patched RTL were caught
  at 96.7% and 90% with the same three survivors (19, 96 and 105), which ``make eco-formal`` proves on
  the patched copy, and coverage is 99.92% of lines and 99.26% of branches (sign-off 38).

Ingress framing (release 4.2)
-----------------------------

Release 4.2's tests are a patch, eco/framing/tests.patch, on top of release 4.1's, written from
doc/interface.rst (Group rules) and the two failing cases, not from the RTL change.

* ``test_tag_rules`` in the top-level testbench runs as ``+test=tag_rules`` in the lane runs at
  ``LANES`` = 1 and 2, and after ``test_framing`` in the sign-off's ``framing`` run at ``LANES`` = 3,
  since the sign-off takes at most twelve runs. It drives both variants of the abort by a start beat
  with the open group's tag (8 beats and ``ENABLE`` written 0, 120 beats and ``CARRIER`` moved, the tag's
  next group beginning four core cycles after the write), five loose beats after a core reset, after a
  late drop and after a drop for want of a bank, and checks the counters, ``ERRORS``, the sequence
  numbers and that nothing of a dropped group leaves north.
* On release 4.1's RTL it fails at ``LANES`` = 1, 2 and 3 with 15 errors, for example ``DROP_ABORTED
  reads 0 after a start of tag 1 inside its group with ENABLE at 0, expected 1`` and ``BEATS_IGNORED
  reads 0 after five loose beats of a new CARRIER that follow a late drop, expected 5``. With only the
  first mend it fails with 3 errors, with only the second with 12, and it passes on the mended RTL at
  seeds 1 to 5. The broken copies stay outside the repository.
* The ingress unit bench's reference model held both old rules, so the bench failed the mended RTL
  with 779 errors in its random traffic (``ev_ignored`` on a loose beat of a new ``CARRIER``, and
  ``ev_aborted`` on a tag start). Its reference now takes the interface's rules. It passes the mended
  RTL at seeds 1 to 3 and fails release 4.1's RTL (1,056 errors) and each half-mended copy (249 and
  599).
* The sign-off's bench of ``signoff/zfw_1106-framing.toml`` passed all 16 runs on the patched RTL, its
  resynthesis and the ECO's netlist, with ``carrier_cycles`` 82,184. The mutants drawn on the patched
  RTL were caught at 96.7% and 90%, with survivors 19, 97 and 106, the same three sites as release
  4.1's 19, 96 and 105, which ``make eco-formal`` proves on the patched copy. Coverage is 99.92% of lines
  and 99.26% of branches (sign-off 49).

Not run or weak
---------------
* Two classes on one edge and both phases of the AXI clock are driven in the unit benches only; the
  top level has fixed clocks and no reliable way to land two drops on one edge. The copy flop of
  release 4.1 is not seen at any unit port, so the random start state of the ten new flops is reached
  through stimulus. A top-level read across a core reset accepts the old flags or 0; the
  ``zfw_errors_tb`` bench checks the exact value.
* The SRAM clock gates are checked for their edges at RTL with zero delay; the power they save is
  measured only by the sign-off's power and drop checks, on the SRAMs' typical model.
* The four-state run holds ``scan_en`` low.

* Every top-level core reset removes the tested carrier's remaining beats when the pin falls. A start
  while the core is in reset is therefore tried only in the last cycle before release. The ingress unit
  bench tries the rest.
* The reset sweep over a transfer between clocks uses whole-cycle offsets at the core falling edge and
  only the ``CONTROL`` write and the ``BEATS_IGNORED`` read. A read across a core reset may return 6
  or 0 at any offset, because the bench does not tie the value to the offset. Sub-cycle phases appear
  only in the 12 resets of ``reset_random``.
* No run places a start of this carrier in the cycles in which an AXI reset takes effect, which is the
  mixed-value case of review item C2
  (doc/design_review.rst). The fix rests on the reset structure and the timed reset paths.
* No top-level run places a start in the cycle of a register update, or a counter event in the cycle of
  a read of that counter. Both are tried in unit benches only.
* A low ``north_ready`` meets a group boundary only at random.
* Three mutants of sign-off 13's draw survive every run. Two are proved equivalent by ``make
  formal``: 96 (rtl/zfw_expansion.sv:123, ``mac_set == read_set`` stuck at 1 in ``block_free``) and
  105 (rtl/zfw_expansion.sv:169, ``read_next`` stuck at 1 as the condition of the read address
  update). The proof of 105 ends at the expansion's ``exp_rd_addr`` port, which differs in cycles with
  ``exp_rd_en`` low. That the bank switch passes the address to a bank only together with
  ``exp_rd_en`` is read from its port multiplexer, not proved.
* The proof of mutant 19 (rtl/zfw_factor.sv:89, the factor's group-scale load, the same kind as
  mutant 28 of release 1.1, which was never settled) covers the functional mode at the built
  ``LANES`` = 3. It does not cover ``scan_en`` high or a functional run after scan shift without a
  reset, nor ``LANES`` = 1 and 2. Joining its four proofs rests on the units sharing one clock and the
  synchronized core reset, which is read from rtl/zfw.sv. The factor proofs free the sequencer's
  ``position`` and ``offered`` registers and the scoreboard, which only adds behaviours. The case
  ``load_hold`` took 137 s here and up to 549 s on a loaded machine, against a limit of 1200 s.
* Control mutant 99 (rtl/zfw_bank_switch.sv:38, ``write_hit[b] || gram_hit[b]`` stuck at 1 in the
  logic of ``bank_enable``) was set aside by the sign-off's rule in sign-off 8 and again in sign-off
  13, without a proof, and redrawn. The rule sets aside a survivor whose only change is to a RAM's pins while it is idle, reads
  that no output uses, one address bit inverted at every access, or a change that appears only in scan
  mode, with a clock gate's test pin high. Mutant 99 holds the enable of estimate bank 0
  (``u_bank_switch.u_bank_0``) high in every cycle. In cycles in which no port uses the bank, the bank
  then reads address 0 with its write low. Its read register loads only on the edge after a read by
  the Gram unit or the expansion, so no output uses these reads. The mutant therefore falls under the
  first two parts of the rule, a RAM's pins while idle and reads that no output uses.
* The sign-off's proof of the synthesized netlist against the RTL leaves 984 of 34,978 compare points
  to random simulation (sign-off 22), and no proof covers ``scan_en`` high or ``scan_out``. ``make
  equiv`` and ``make equiv-placed`` passed on the release build of release 3.0 (layout run 21), with
  ``scan_en`` held at 0.
* The top-level back-to-back clears are not at the minimum spacing, because the bench's write response
  delay is random; the unit benches cover the exact case. The top level can't see which core edges a
  core reset covers, so the exact G3 core-reset cases rest on the control bench.
* The equivalence tool gave no answer on the ECO's routed netlist against the patched RTL
  (runs/eco_group_error.rst). The sign-off's ``equiv`` and ``rtl`` checks passed on it.
* The gate-level runs and the scan shift simulation run without delays. Shift and functional timing
  rest on static timing in sign-off 13.
* The four-state run covers the RTL only, with one reset at power-on and one group.
* Coverage misses two entries of the reciprocal square root's seed table (rtl/zfw_rsqrt.sv:129 and
  :132, entries 57 and 60), which no pivot of the twelve runs selects. The model checks the table
  against the RTL (``test_seed_table_matches_rtl``) and its own result for every legal pivot
  (``test_rsqrt_every_pivot``). It also misses the saturation arms of the normalizer's output
  (rtl/zfw_normalize.sv:214 and :215). Only a rounding up to 2^17 reaches them, and no top-level group
  does. The Gram unit bench covers them.
* Cases 47 and 49 of the corner run gave up their random noise variances (0x165436 and 0x7E4) for the
  ones found by search. 0x7E4 was the only small non-zero noise variance in the corner run. The
  smallest non-zero one on a group with signal is now 0x20C4A (cases 53 to 55), and ``nv`` = 1 comes
  only with the all-zero group.
* The runs ``weak_layer``, ``spread``, ``empty_layer``, ``small_rms``, ``maximum`` and ``range_ends``
  exist in the bench only, and neither the sign-off nor a make target runs them. Their groups are all
  in ``corner``, and ``make bench-lanes`` runs ``layer_scale``, which sends them together.
* The accuracy is measured on the model alone, on 200 channels a row with fixed seeds. On the same
  channels the model of release 1.1 misses -60 dB on the rows for 15 and 20 dB weaker, the spread and
  rms 4 LSB, and it also reads -59.2 dB (20 dB SNR), -59.9 dB (30 dB SNR), -59.8 dB (rms 512 LSB) and
  -57.9 dB (empty layer, 10 dB SNR), although its own sweep on other seeds had met -60 dB. A sweep of
  200 channels can therefore miss worse channels, and release 2.0's margin of 4.7 dB is that of these
  seeds. A layer's own error is stated, not bounded.
* The top level runs at ``LANES`` = 1 and 2 only in ``make bench-lanes``, with four runs. The reset,
  framing, configuration and register runs, the gate-level runs, coverage and mutants are at
  ``LANES`` = 3 only, and the ingress unit bench runs at ``LANES`` = 2 only.
* The power figure takes its activity from a run without delays, so glitch power is left out. The
  SRAMs' 31.647 mW rests on their typical Liberty power plus the specification's 2.5 mW each. It is
  an estimate.
* Coverage is of lines and branches only. The mutants are a drawn sample of 50.
* Several parts of the counter's taps can never be the only cause of a count, so a mutant on them
  would survive: a clamped pivot always saturates ``S[i][i]`` and ``P'``, and every saturation of
  ``R`` or ``S`` in the case files and random groups comes with a ``P'`` saturation. The pivot clamp
  tap, the result narrowing's tap, the imaginary part of the pivot (always 0) and the inverse
  diagonal's exclusion are therefore not exercised alone, and the rounders' valid is redundant with
  the flag's restart at every group's first weight. The sign-off's draw on the patched RTL took none
  of them.
* At ``LANES`` = 3 only ``stall`` reaches the case of review item E2, and ``make bench-lanes``
  covers ``LANES`` = 1 and 2. A read in the cycle of a count is tried in the control unit bench only,
  with a bench flop standing in for the read register.
* The bench allows a group that reaches beat 0 within 16 cycles of the weight stream going free to be
  counted or not, an assumption of the bench that the interface note does not state. No read needed
  it.
