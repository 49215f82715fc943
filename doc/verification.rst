Verification
============

We test the engine against its specification (doc/plan.rst and doc/interface.rst) and the
bit-exact reference model (model/zfw_model.py), both of which came before the RTL. The top-level
testbench (tb/zfw_tb.sv) is self-checking. It is written from the interface note and the model's
vectors, and it reads nothing inside the design. Its twelve runs are the plusargs in design.json, and
the sign-off command runs them on the RTL and on the synthesized and final netlists. Six unit
testbenches (tests/unit, ``make unit``) check each unit against the model's case files. The model
tests (model/test_model.py, ``make model``) hold the model to the rounding rules, the accuracy bound,
the factor schedule and the group pipeline. The sign-off command adds coverage, mutants, equivalence
and the gate-level runs. Our own checks (tools/checks.mk) add a four-state run and a scan shift
simulation.

The bench runs at the built ``LANES`` = 3, so G is 1152 cycles. A reset model in the bench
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

Unless a row says otherwise, a bench result comes from sign-off 8 (the release run of release 1.0) on
layout run 4. The RTL and testbench are unchanged on main, and sign-off 10 and 11 on layout run 10
(release 1.1) gave the same bench, coverage and mutant results. The unit and model results come from ``make unit`` and
``make model`` on commit c043907 (six benches passed, 128 model tests passed).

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
       signoff/zfw.limits.toml; model ``test_carrier_cycles``
     - 69 groups of carrier 2 start exactly G apart among the groups of the other three carriers. Most
       spread their beats over the interval, every third sends beat 127 in the last cycle allowed,
       and every eighth comes as one burst. All 69 must arrive bit-exact with no drop, and the first
       must reach north exactly 2563 cycles after its beat 127. ``carrier_cycles`` runs from the edge
       that samples the first start to the edge that takes the last weight beat.
     - 82,178 cycles against at most 147,456. The pipeline model (model/pipeline.py) gives 82,172 at
       ``LANES`` = 3 and 145,276 at ``LANES`` = 1
   * - Activity for power
     - sign-off power check, on the activity of run ``workload``
     - The activity of the 85,044.7 ns workload is annotated on 100% of 209,922 pins, and the power is
       computed at TT.
     - 52.55 mW, 4,469 nJ (estimate, see below)
   * - Bit-exact weights against the model
     - north checker in every run, against tests/cases/bench (written from the model by
       tests/cases/gen_bench_cases.py); run ``corner``; unit ``zfw_gram_tb``, ``zfw_factor_tb`` and
       ``zfw_expansion_tb``
     - Every weight beat, ``north_exponent``, ``north_group`` and ``north_last`` is compared over 53
       cases on 40 estimate sets. ``corner`` sends 16 special groups with ``north_ready`` high 70% of
       cycles, among them all maximum, all minus one, all zero, a zero layer, clipped, equal layers,
       ill-conditioned, and ``NOISE_VAR`` at 0 and at its maximum. The unit benches compare each unit's
       results and schedule with the model's case files, which include directed rounding-tie and saturation cases.
     - pass on the RTL and both netlists; unit pass
   * - Accuracy bound of -60 dB NMSE
     - model ``test_accuracy_bound`` (40 channels at each of 0, 10, 20 and 30 dB SNR);
       model/accuracy.py (200 channels each)
     - Weights of the model against a double-precision solution on random Gaussian channels. The RTL is
       tied to the model only through the bit-exact runs above.
     - pass; worst -60.6 dB at 20 dB SNR, for layers within 10 dB of each other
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
     - run ``framing`` (``test_framing``)
     - The old group is dropped and counted in ``DROP_ABORTED``, and it never appears at north. The new
       group is bit-exact. 65,540 starts in a row must stop ``DROP_ABORTED`` and ``GROUPS_STARTED`` at
       65,535.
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
       the routed database of layout run 4, and again of layout run 10 with the chain order of the
       clock tree stage (sign-off 10)
     - Both clocks run at 100 MHz with ``scan_en`` high. Each of the 8 chains gets an alternating
       pattern and then a single one, and every bit must reach ``scan_out`` exactly one chain length
       later, inverted where the chain inverts. Chain 7 passes from ``core_clk`` to ``axi_clk``
       through its lockup latch.
     - ``SCAN PASS``: chains of 1394 and 1395 flops, 1459 or 1460 bits compared on each, none wrong
       (project checks on layout run 4)
   * - Four-state run after reset
     - ``make xprop`` (tools/checks.mk, tests/xprop/zfw_xprop_tb.sv), on the RTL
     - Every register and memory starts unknown, and both resets are held for 8 cycles of their clocks
       from time zero. From the third edge of each clock on, every control output (``north_valid``,
       ``north_last``, ``east_valid``, ``east_start``, ``scan_out``, the AXI readies, valids and
       responses) must be known in every cycle, and each data output whenever it is valid. The run
       reads every register and sends one group with ``north_ready`` low one cycle in four.
     - ``XPROP PASS``, 3246 core cycles, 170 north beats, 36 reads (project checks on layout run 4)
   * - Coverage
     - sign-off coverage, all twelve runs on the RTL
     - Lines and branches of the RTL. Four points in constant functions are not counted.
     - lines 100% (1106 of 1106), branches 100% (469 of 469), against at least 90%
   * - Mutants
     - sign-off mutants, all twelve runs on the RTL
     - 30 mutants drawn over all modules and 20 more in control logic.
     - 96.7% (29 of 30) against at least 85%, and 90% (18 of 20) against at least 70% (sign-off 8)
   * - Surviving mutants 96 and 105
     - ``make formal`` (tests/formal/expansion_properties.py)
     - Unbounded proofs (PDR) on the expansion with every input free, from any power-up state, in
       every cycle after the first reset. For 96, the two values of ``block_free`` differ only in
       states in which neither ``take`` nor ``block_start`` reads it. For 105, whenever
       ``exp_rd_en`` is high, and whenever ``land_valid`` is high, the address, word and set that the
       mutant would hold equal the RTL's, so every use inside the expansion sees the same value. Each
       proof has a case without its condition, which must fail and does.
     - 4 passed, 0 failed (``make formal`` on commit b9d7509); 96 and 105 are equivalent at the block's ports, with the step through the
       bank switch read from the RTL (below)
   * - Final netlist equal to the synthesized netlist
     - sign-off ``equiv``
     - The equivalence checker gives a full proof of 190 outputs, the next state, clock and reset
       of all 11,160 registers, and 444 SRAM inputs, with ``scan_en`` at 0 and ``scan_out`` left out.
     - pass
   * - Synthesized netlist equal to the RTL
     - sign-off ``rtl``; ``make equiv`` and ``make equiv-placed`` (Makefile)
     - The sign-off proves 190 outputs and 10,124 of 11,160 register next states. 1036 of 34,114
       compare points, in the expansion lanes' accumulators, rest on 64 random runs of 20,000 cycles
       instead of a proof.
     - pass, not a full proof (see below)
   * - Gate-level runs
     - sign-off ``gatesim``
     - All twelve runs on the synthesized and the final netlist, each from three random starts and from
       all ones (96 runs). Cells take their function from Liberty, with no delay.
     - pass

Not run or weak
---------------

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
* Three mutants of the sign-off's draw survive every run. Two are proved equivalent by ``make
  formal``: 96 (rtl/zfw_expansion.sv:122, the set comparison in ``block_free`` stuck true) and 105
  (rtl/zfw_expansion.sv:168, ``read_next`` stuck true as the condition of the read address update).
  The proof of 105 ends at the expansion's ``exp_rd_addr`` port, which differs in cycles with
  ``exp_rd_en`` low. That the bank switch passes the address to a bank only together with
  ``exp_rd_en`` is read from its port multiplexer, not proved. Mutant 28 (rtl/zfw_factor.sv:79, the
  condition ``ld_valid && ld_last`` stuck true, so that the group exponent and sequence number load in
  every cycle) is neither killed nor proved. It can change the factor's outputs only if the
  normalizer's exponent and sequence number change between a group's last load beat and its copy to
  the expansion, which the Gram unit's interlock should prevent. A proof needs the Gram, normalize,
  factor and expansion units together, and none was tried.
* Control mutant 99 (rtl/zfw_bank_switch.sv:38, ``write_hit[b] || gram_hit[b]`` stuck at 1 in the
  logic of ``bank_enable``) was set aside by the sign-off's rule in sign-off 8, without a proof, and
  redrawn. The rule sets aside a survivor whose only change is to a RAM's pins while it is idle, reads
  that no output uses, one address bit inverted at every access, or a change that appears only in scan
  mode, with a clock gate's test pin high. Mutant 99 holds the enable of estimate bank 0
  (``u_bank_switch.u_bank_0``) high in every cycle. In cycles in which no port uses the bank, the bank
  then reads address 0 with its write low. Its read register loads only on the edge after a read by
  the Gram unit or the expansion, so no output uses these reads. The mutant therefore falls under the
  first two parts of the rule, a RAM's pins while idle and reads that no output uses.
* The sign-off's proof of the synthesized netlist against the RTL leaves 1036 of 34,114 compare points
  to random simulation, and no proof covers ``scan_en`` high or ``scan_out``. We keep no result of
  ``make equiv`` or ``make equiv-placed`` on the netlists of layout run 4.
* The gate-level runs and the scan shift simulation run without delays. Shift and functional timing
  rest on static timing in sign-off 8.
* The four-state run covers the RTL only, with one reset at power-on and one group.
* The accuracy is measured on the model alone. It holds for layers within 10 dB of each other. With
  one layer 15 dB weaker the mean error is -34.4 dB, and at 20 dB it is -5.2 dB (review item C5). The
  worst case at 20 dB SNR leaves 0.6 dB of margin.
* The top-level bench runs only at ``LANES`` = 3. The vectors for ``LANES`` = 1 and 2 are present but
  no run uses them, and the ingress and expansion unit benches run at ``LANES`` = 2. ``LANES`` = 1
  is checked only in the model.
* The power figure takes its activity from a run without delays, so glitch power is left out, and the
  SRAMs count at the specification's 2.5 mW each. It is an estimate.
* Coverage is of lines and branches only. The mutants are a drawn sample of 50.
