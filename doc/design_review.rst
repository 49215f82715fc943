Design review
=============

The plan was reviewed twice before the RTL was written, the per-layer scale of release 2.0 once more
before its RTL, the counter of release 2.1 before its patch, the spare cells of release 3.0 before its
layout and the group error flag of release 3.1 before its ECO, each time from the requirements and the
plan alone, by working concrete cases through it. Every finding below is fixed in the plan as
built. The last column names the test or run that covers it; the state of each is in the README's table and in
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
       reached -34 dB NMSE on average, and at 20 dB the weak layer's inverse saturated in Q8.10 (-5 dB).
       Very weak estimates (an rms of 4 LSB) lost precision to the single group exponent of the
       normalized Gram (-10 dB).
     - Closed in release 2.0 by a power-of-two scale for each layer (plan, Normalizing and Expansion and
       weight exponent). Worst total error -64.8 dB at 20 dB weaker and -66.9 dB at 4 LSB.
     - ``test_accuracy_bound`` for every bounded row of the plan's accuracy table; bench run ``corner``
       (groups with one layer 20 dB weaker, a 20 dB spread and an rms of 4 LSB)
   * - C6
     - medium
     - ``CARRIER`` = A, ``ENABLE`` 1, a group of tag A open for 8 to 120 beats, then ``CONTROL`` written
       0 or ``CARRIER`` moved, and the tag-A stream's next group starting four cycles later. The start
       beat was neither a start of this carrier nor a beat, so it was passed over, the next group's
       beats filled the open bank, and 128 weights of a group made of two went north with no drop and
       ``ERRORS`` at 0. R2's fix covered a start of this carrier only.
     - Closed in release 4.2. A start beat with the open group's tag drops the group as aborted, keeps
       its bank for the next start of this carrier, and the tag's later beats are discarded.
     - ``test_tag_rules`` (``framing`` run, ``+test=tag_rules`` at ``LANES`` = 1 and 2); the ingress
       unit bench
   * - C7
     - low
     - After a late or no-bank drop of tag A, ``CARRIER`` written B, and five beats of tag B without a
       start: ``BEATS_IGNORED`` stayed 0, because ``discarding`` blocked the count for every beat of
       ``CARRIER`` and not only for the dropped tag's.
     - Closed in release 4.2. Only beats with the dropped group's tag are discarded.
     - ``test_tag_rules``; the ingress unit bench

Review of the per-layer scale
-----------------------------

The change for C5 was reviewed from the requirements, its plan and the design of release 1.1, with a
numerical emulation of the plan on the release model. The plan as built carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - high
     - Seven layers at an rms of 0.25 of full scale, layer 7 empty, 30 dB SNR. The empty layer's
       diagonal is ``nv`` alone, so a bound of ``A^-1[7][7]`` sets ``E`` seven bits too high and the
       real layers' weights lose 7 bits (-35.9 dB). With ``nv`` = 1 every weight rounds to 0, and with
       ``nv`` = 0 the result depended on an undefined shift.
     - ``E`` comes from ``A^-1[l][l] G[l][l] / a_l``, which leaves the noise out, and a layer with
       ``G'_l`` = 0 is left out. A zero diagonal takes the top of the shift's range.
     - accuracy rows "one layer empty" at 10, 20 and 30 dB SNR; ``test_empty_layer`` with ``nv`` > 0
       and ``nv`` = 0; bench run ``corner`` (both empty-layer groups)
   * - L2
     - high
     - One layer 20 dB weaker: the weak layer sets ``E``, the strong layers keep about 9 bits, and their
       own error lies near -57.6 dB. Over a 20 dB spread most channels miss -60 dB per layer, and with
       ``P`` in Q8.10 the total error at 15 dB reached -58.1 dB on one channel.
     - The bound of -60 dB applies to the total error of every row, and each layer's own error is
       stated. ``P`` moves to Q6.12, and a sweep over correlated channels states its saturation.
     - accuracy rows for 10, 15 and 20 dB and the spread; ``test_weak_layer``, ``test_spread``; the
       correlated sweep of model/accuracy.py
   * - L3
     - medium
     - The rounding shift ``q_l`` runs from -3 to 33 with the bound of release 1.1, beyond the rounder's
       0 to 31, and the RTL would truncate 33 to 1 and saturate every weight.
     - ``q_l`` runs from 0 to 36 (plan, Expansion widths). ``E`` is at least ``1 - t_min - t_max``,
       which keeps ``q_l`` from going negative, and the rounder takes a 6-bit shift.
     - ``test_round_shift_ends``, ``test_exponent_ends_are_the_limits``; bench run ``corner`` (groups
       with ``q`` = 0 and ``q`` = 36)
   * - L4
     - medium
     - The drop on VDD had 0.29 mV of margin (about 1.1 mW at the workload), and 2,000 added cells at
       release 1.1's mean power would use about 0.9 mW of it.
     - A budget of 1.0 mW at TT for the change, read at placement with the workload's activity and
       again at sign-off, with the drop read before closure.
     - runs/layer_scale.rst (power at placement and at sign-off, drop of the sign-off)

Review of the clamped-group counter
-----------------------------------

The counter of release 2.1 was reviewed from the requirements, its plan and the design of release 2.0,
with the sign-off command's notes on functional ECOs. The plan as built carries every fix. Setup, the
static drop, the hold-repair cells and the clock skew were found to have room for a patch of this size.
The make targets in the last column are release 2.1's (commit 9caea7d). Release 3.0 has the counter in
its RTL, and the same benches and checks run as ``make bench-lanes``, ``make unit``, ``make checks`` and
``make check-chains``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - The saturation and clamp logic also sees values that are thrown away. A pivot operation narrows
       the loaded ``A'[i][i]`` with the previous group's shift, so ``A'[0][0]`` = 0.8 after a shift of 0
       gives 104,858^2 / 2^16 = 167,773, above 131,071, and saturates on a result that is dropped. The
       clamp sees R, S and P values between pivots, and the gated rounders hold their last outputs.
       Tapped as it stands, the counter counts nearly every group.
     - Every event is a qualified pulse: a valid pivot at or below zero, the inner narrowing only on
       sums that are used (not the inverse's diagonal), the outer narrowing only on results written
       back, the rounders only with a valid weight.
     - ``test_dropped_results_do_not_count``, ``test_clean_directed_groups_do_not_count``; bench runs
       ``workload`` and ``corner`` (the count read after every group, clean groups whose dropped pivot
       results saturate); factor unit bench
   * - E2
     - medium
     - At ``LANES`` = 1, and at 3 after a north stall, the copy of group n+1 reloads the expansion's
       store about five cycles before group n's last weight. A flag kept beside the store gives group
       n the flag of n+1, so with one clamped group k, group k-1 is counted. The total stays right, so
       a count read only at the end of a run passes.
     - The factor's flag rides with the group's tag into the emitting stage. The rounders' flag is a
       sticky flag of its own, restarted at the group's first weight.
     - ``test_next_copy_before_last_weight``; bench runs ``stall`` and ``corner`` at ``LANES`` = 1
       (``make eco-bench-lanes``) and ``stall`` at 3; expansion unit bench at ``LANES`` = 1 and 3
   * - E3
     - medium
     - The eight chains hold 1,426 or 1,427 flops, each a stretch of one clock's tree walk. About 20
       new flops, 16 in one place, stitched into the nearest chain take it to about 1,442 and break
       the one-flop balance of the flow and the plan check.
     - After insertion the chain boundaries move along the walk (scan input reconnections only), so
       every chain grows by 2 or 3. Chain 7's lockup latch stays, and the chain report is written
       again.
     - chain check on the ECO layout (``make eco-check-chains``); scan shift through every chain of
       the ECO netlist (``make eco-checks``)
   * - E4
     - medium
     - The counter sits beside the AXI read logic, where chain 7 ends in its 76-flop ``axi_clk``
       stretch. A counter flop on an ``axi_clk`` leaf misses one-cycle core events, stitched into
       that stretch it changes domain inside a chain without a lockup latch, and the equivalence
       check fails on its clock source.
     - Each new flop takes the clock net of its cone in the resynthesized netlist and that net's
       nearest leaf, and joins only a chain stretch of its own domain.
     - sign-off equiv and rtl (clock source of every register); clock check and scan shift on the
       ECO layout (``make eco-checks``)
   * - E5
     - medium
     - Repair on the touched paths resizes cells of release 2.0, which detailed placement then moves,
       so the frozen placement fails and ``cells_moved`` is not 0. ``nets_rerouted`` counts neighbours
       and clock trunks that the router moves, and ``cells_added`` counts repair buffers, so goals set
       from synthesis alone fail.
     - Every instance of release 2.0 is ``dont_touch`` during repair and locked during detailed
       placement. ``cells_moved`` is held at 0, the cell goals come from the patch with a written
       allowance, and ``nets_rerouted`` is bounded from a trial ECO run.
     - sign-off frozen and goals of signoff/zfw-eco.toml on the ECO layout

Review of the spare cells
-------------------------

The spare cells of release 3.0 were reviewed from the requirements, their plan, the design of release
2.1 and the sign-off command's notes on spares and ECOs. The plan as built carries both fixes. Tied
inputs, spare flops free of ``dont_touch`` through the tree build, the spare buffer's survival, the
chain balance, the utilization and the drop were found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - The clusters had no hold cell, and a metal-only change can't add one. The commonest new path is
       a spare flop copying an existing flop up to about 10 um away on another clock leaf, which comes
       out near -12 ps of hold at FF. The cluster's buffer and inverters give about 15 ps and use up
       the cluster. The trial as planned checked only the frozen layers and routing.
     - Two hold cells of the kit (``HB1xp67``, ``HB4xp67``) in every cluster. The trial takes a spare
       flop fed straight from a flop at least 10 um away on another leaf, and setup at SS and hold at
       SS and FF must pass on its database beside the frozen base layers.
     - the trial metal-only ECO (``make trial``, signoff/zfw-trial.toml, runs/spare_cells.rst)
   * - S2
     - medium
     - Spares set ``dont_touch`` when created are skipped by ``global_connect`` with a warning only, so
       about 440 instances have no VDD or VSS connection in the database. The GDS looks powered, while
       the drop analysis loses their current and every later ECO script meets the same trap.
     - Each spare's supplies are connected before ``dont_touch`` is set. The plan check fails when a
       spare's VDD or VSS pin is not on its net.
     - plan check on the placed and routed databases (``make check-plan``, ``make check-chains``);
       ``make check-spares-fails`` takes one spare's VDD pin off its net and must fail

Covering runs: for S1, the trial on layout run 21 in sign-off 22's run took ``spare_g3_3_flop`` as a
copy of a flop 14.25 um away with one ``HB1xp67``, which gave +25.1 ps of hold at FF on the trial's
extracted wires, and ``signoff/zfw-trial.toml`` passed ``frozen`` (7 of 7) and ``slack``; without the
hold cell the stage's estimate was +6.5 ps, under the 10 ps margin. For S2, the plan check found every
spare's VDD and VSS pin on its net in the placed and routed databases of layout run 21 (434 cells), and
``make check-spares-fails`` failed on ``spare_g2_2_nand2/VDD`` as it must, in the CI run of the
release commit.

Review of the group error flag
------------------------------

The group error flag of release 3.1 was reviewed from the requirements, its plan, the design of
release 3.0 and the sign-off command's notes on ``[frozen]`` and equivalence. The plan as built carries
every fix. Back-to-back clears (write handshakes at least three AXI cycles apart), both phases of the
AXI clock with the copy blocking the second core edge, an event on the edge of a clear, a read and a
clear in one cycle, the full 10-bit decode of 0x030 and 0x034, the core reset during a clear,
synchronous resets built as D logic on ``SDFHx1``, the ``[frozen]`` table under rewiring and tied
inputs, and setup across the crossings and from the ports were found sound. The crossings carry 48 ps
of hold uncertainty, so the trial's same-clock figures, moved by 40 ps, put the request into the flag
and the flag into the read data near -33.5 ps with no hold cell and +11.3 ps with ``HB4xp67``. The plan
gives each crossing a cluster's ``HB4xp67`` and states the hold cells' measured figures in place of an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - medium
     - The plan held every endpoint of release 3.0 to a setup loss of 5 ps, yet it rewires the D pins of
       ``write_error``, ``read_error`` and ``s_axi_rdata[0]`` through one more cell (12 to 35 ps at SS
       from NAND2x1 to AO22x1, and the trial's ``HB1xp67`` cost 29.7 ps), and a direct tap adds about
       2.5 fF of wire (15 to 20 ps downstream of an ``SDFHx1`` QN). The edit breaks the target by itself.
     - The design's worst stays at +62 ps or more. Endpoints under 100 ps in release 3.0 lose at most
       5 ps, with a spare buffer on any tap that would cost more. Every other endpoint, the rewired D
       pins included, keeps at least 100 ps.
     - per-endpoint setup comparison with release 3.0 (``make eco-setup``, eco/compare_setup.py, with
       ``make eco-setup-fails``); slack of the sign-off on the ECO layout
   * - G2
     - medium
     - ``read_error`` loads only on a read handshake and holds otherwise. With its D masked by index 12
       alone, a read of 0x034 answers ``SLVERR``, the master holds ``rready`` low and presents 0x030
       with ``arvalid``, and at the next AXI edge ``read_error`` falls, so ``rresp`` turns to ``OKAY``
       while ``rvalid`` is still high. Equivalence also fails on its next state.
     - The cut is made at the comparator, ahead of the hold mux. Index > 11 becomes index > 12 for both
       error bits, and the hold term is untouched.
     - bench: a read of 0x030 behind an ``SLVERR`` held by a low ``rready``; equivalence of the
       sign-off on the ECO netlist
   * - G3
     - low
     - The AXI reset falls in the cycle before a clear's ready cycle. The clear's handshake completes at
       the end of the ready cycle and loads the request, then ``bvalid`` is forced low and the reset
       takes effect, so no response comes. Yet the core takes the request one core cycle later and clears
       the flag, where the plan said that the AXI reset alone leaves the flag and the interface said
       that a dropped transfer has no effect.
     - The specification states that a clear whose handshake edge is at or before the edge at which
       the AXI reset takes effect clears the flag with no response.
     - bench: the AXI reset at each AXI cycle of a clear, and the core reset at each of the clear's two
       core edges; Interface of the ZFW engine, Group error flag
   * - G4
     - low
     - An eleventh column in the spare map for used or free fails the plan check, whose reader accepts
       only the ten columns that the map stage writes.
     - The map keeps its ten columns. The ECO writes the spares it took, and for what, in a list of its
       own, which goes into the views as ``zfw_spares_taken.txt``.
     - plan check on the ECO layout (``make eco-check-plan``) with the spare map's ten columns; the list
       6_final_spares_taken.txt
   * - G5
     - low
     - The plan counted 63 usable gates in seven clusters, but XOR2 with a tied input is only a buffer
       or an inverter, and the count held 14 inverters and 7 buffers. Only NAND2, NOR2, AOI22, OAI22
       and AO22 give an AND/OR-type function, five a cluster, so 25 beside the register interface
       against about 18 for the two decodes alone.
     - Five a cluster are counted, the second grid row is in the plan from the start, and existing
       decode nets are reused where their function is clear.
     - the change list (``7_1_eco_changes.rpt``)

Layout run 22, the ECO, and its release run (sign-off 26) cover every finding. For G1, ``make
eco-setup`` passed with a largest loss of 0.3 ps over 1,204 endpoints under 200 ps, the worst at
+62.1 ps on the flow's timer (+67.7 ps in the sign-off), and the rewired D pins at 417.1 ps or more.
For G2 and G3, the patched benches pass on the RTL, the resynthesis and the ECO's netlist, and the
sign-off's ``equiv`` and ``rtl`` pass. For G4, the plan check passes on the ECO's spare map with its ten
columns, and 6_final_spares_taken.txt lists the 29 spares taken. For G5, the change list uses 19
AND/OR-type cells in s0, s1, g2_0 and g3_0.

Review of the 1,105.92 MHz grade
--------------------------------

The grade of release 4.0 was reviewed from the requirements, its plan, the design of release 3.1 with
its reports and the draft limits. Three serious and three minor faults could be shown, and the plan as
built carries every fix.

.. list-table::
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - serious
     - The plan named one ``north_ready`` path. With the 560 ps budget kept, the sign-off's slacks on
       release 3.1 less 113.0 ps fail four endpoints at the grade: ``north_last`` -43.2 ps, ``full[0]``
       -24.9, ``credits_used[2]`` -19.0 and ``out_bank`` -17.1 ps. The logic behind the pin is seven
       gates deep with loads of 18 and 35.
     - ``north_ready`` reaches only the output stage's load and the flops ``loaded`` and
       ``valid_held``. The bank release, credit and pointer updates follow a cycle later, with a fifth
       skid entry so that beats still leave one a cycle.
     - sign-off port timing at SS at the grade; the weight-output unit bench; the top-level stall runs
   * - V2
     - serious
     - The plan allowed a stage in the factor's recursion. The testbench checks the idle latency of
       3,848, 2,825 and 2,569 cycles exactly, and one more stage in the internal cell moves the first
       beat at ``LANES`` = 3 to 2,577 or later.
     - The idle latency is part of the socket. No stage is added on the group's path, logic may move
       between registers, and a datapath that can't close is reported with its paths.
     - the top-level testbench's latency check on the RTL and the netlists
   * - V3
     - serious
     - The drop plan scaled the worst point with total power and counted on SRAM accesses. The SRAM
       model charges 1.345 pJ on every clock edge whatever its enable, and the SRAM clocks were not
       gated, so fewer accesses save nothing. The VDD drop moved 0.013 to 0.019 points per mW of
       standard-cell power, so about 3 mW of logic recovery buys 0.04 to 0.05 of the 0.10 points that
       the grade adds.
     - A clock gate on each SRAM inside ``zfw_sram``, enabled by the access. The target is the drop at
       the worst point, and the SRAM-pin hold at FF is measured again.
     - sign-off ``power`` and ``ir`` at the grade; ``make check-sram-hold``; the four-state run
   * - V4
     - minor
     - The plan's 11.7% of SLVT before recovery was the placed mix. Just before recovery release 3.0
       held 6,639 SLVT cells at +90.9 ps, which is -22.1 ps at the grade, and 512 endpoints were under
       113.0 ps on the flow's timer (393 on the sign-off's), not 519.
     - The figures are corrected. The first run is a trial of the grade's constraints without
       recovery, its paths under zero read by unit before any change.
     - layout run 23 (runs/speed_grade.rst)
   * - V5
     - minor
     - Release 4.0 is the next base layers but kept two ``axi_clk`` spare flops and ten AND/OR-type
       cells on the south edge, where a flag for each error class would need four or more ``axi_clk``
       flops.
     - Five south clusters, sized for that example.
     - the plan check of the spares on the grade's layout
   * - V6
     - minor
     - The drop's layer shares quoted (2.9 of 17.7 mV below M4, 83% along M9) came from layout run 4,
       fed at every third strap. Releases 1.1 and 3.0 are fed at every strap.
     - The shares are measured on release 3.0's database at the release feed points before any grid
       change.
     - runs/power_drop.rst

Layout run 27 and the release runs of release 4.0 (sign-off 30 to 35) cover every finding. For V1,
``north_ready`` reaches the output stage's two clock-gate enables and the flops ``loaded`` and
``valid_held`` only, and the sign-off's port timing at SS passes at the grade (its worst endpoint is the data gate's enable at +61.0 ps in sign-off 30, behind the datapath's +60.7 ps, where the trial had the twelve worst endpoints at +58.1 ps and up); the weight-output
unit bench and the top-level stall runs pass, and a side-by-side run against release 3.1's weight output
found no difference at its ports. For V2, no stage was added, and the testbench's latency check passes
on the RTL and both netlists at 3,848, 2,825 and 2,569 cycles. For V3, the sign-off reads 38.24 mW and a drop of 1.234% on VDD and 1.131% on VSS at the
grade (release 3.1: 50.32 mW, 1.932% at 983.04 MHz), the SRAM-pin hold at FF is +23.6 ps, and the four-state run finds no unknown enable on the 6
SRAM gates and 114 clock gates. For V4, the trial's record gives the corrected figures and its paths by
unit. For V5, the plan check passes with 34 clusters, five of them on the south edge. For V6, the shares
were measured on release 3.0's database at the release feed points (runs/power_drop.rst).

Review of the error flags by class
----------------------------------

The error flags of release 4.1 were reviewed from the requirements and release 4.0 (the RTL of the
register interface and the group error flag, the interface, the plan, the spare settings, the
constraints, and release 3.1's ECO record and scripts). Five faults could be shown, and the plan as
built carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - medium
     - The plan claimed no change for software of releases 3.1 and 4.0, which specify bits [31:1] of
       ``ERRORS`` as 0. A driver that polls the whole word and writes 0x1 after a late drop (it reads
       0x9) leaves bit 3 set and reports an error on every later poll.
     - The claim is withdrawn. The interface and the integration notes state the change and say that
       such software must test bit 0 alone or write back the value it read.
     - the patched bench's driver written to release 3.1's interface; Interface of the ZFW engine, What
       software of releases 3.1 and 4.0 sees
   * - F2
     - medium
     - "Also when that counter stands at 0xFFFF", read as a set term on the counter's value, keeps bit 1
       set after every clear once ``DROP_NO_BANK`` saturates. Taken from the counter's increment enable,
       a late drop at 0xFFFF sets bit 0 but not bit 3.
     - Each flag is set from the qualified event pulse that feeds bit 0's event OR, never from the
       counter's value or its increment enable.
     - the edit's query of the event OR's four inputs; the patched benches: a clear while saturated, no
       event leaves it clear, one more event sets it
   * - F3
     - low
     - The bench list left out reset cases that the requirements name: both resets together at their
       minimum lengths from a random state of the new flops, each reset at each cycle of a read of
       ``ERRORS``, the first access after each reset.
     - The cases are in the plan's bench list.
     - the patched top-level and unit benches
   * - F4
     - medium
     - The +55.7 ps floor came from the sign-off's timer, but the ECO's endpoint comparison reads the
       flow's timer, on which release 4.0 reads +55.0 ps, so it fails on the unchanged base. "Hold moves
       by no more than 1 ps" fails on every tap, whose load raises the hold of old paths.
     - A floor for each timer against the base on that timer, +55.7 ps on the sign-off's and +50.0 ps
       on the flow's. The hold bar counts losses only.
     - the ECO's setup and hold comparisons on both timers, each with its failing case
   * - F5
     - low
     - A spare buffer in the new gate's own cluster leaves the 2.5 fF tap wire on the old net, so the
       loss stays above 10 ps against the 5 ps bar (the core reset tree, +93.3 ps into ``north_valid``
       in the grade's trial).
     - A tap is taken at the net's point nearest the cluster, from another net of the same function
       with slack, or through a buffer in a cluster on the old net's route. A loss over 5 ps is named
       with its endpoint.
     - the change list's tapped nets with their setup, and the setup comparison

Layout run 28, the ECO, and its release runs (sign-off 38 to 40) cover every finding. For F1, the
interface and the integration notes state the change, and the patched top-level bench's driver written
to release 3.1's interface reads 0x9 after a late drop, writes 0x1 and reads 0x8 on every later poll,
as the specification now says. For F2, the edit stage takes each flag's set term from the four inputs
of the group error flag's event OR and stops if that OR does not feed the flag, and the benches clear
each flag with its counter at 0xFFFF, see it stay clear with no event and set again by one more. For F3,
the top-level and unit benches run both resets together at their minimum lengths from random flags,
each reset at each cycle of a read of ``ERRORS``, a class clear as the first write after the AXI reset
and a read in the first AXI cycle after the core reset. For F4, ``make eco-setup`` passed on the flow's
timer (worst +55.0 ps against +50.0) and ``make eco-signoff-setup`` on the sign-off's (worst +60.7 ps
against +55.7), with largest losses of 0.24 and 0.60 ps under 100 ps, and ``make eco-hold`` passed with
losses of at most 0.81 ps at SS and 0.36 ps at FF; each failed on its broken case. For F5, every tapped
net had 237.8 ps or more of setup at SS in release 4.0, so no tap needed a buffer for setup, and the
core reset is taken once from its 10-load branch through a spare buffer.
