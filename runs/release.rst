Sign-off of main, releases 1.0 to 4.0
=====================================

Every run below started from a clean checkout with an empty build folder, so that ``make`` rebuilt
synthesis, layout and views from the committed files. Each rebuild gave the DEF of layout run 4 bit for
bit (MD5 ``092c13f49c23a506cb8ca3ed66a3c863``), so the figures equal those of sign-off 5.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Verdict
   * - sign-off 6
     - 1a74989
     - ``make signoff``
     - ``SIGNOFF PASS`` (29 checks, the outline goal among them); ``make check-views`` failed
   * - sign-off 7
     - ddebd87
     - ``make signoff SIGNOFF_FLAGS=--record``
     - ``SIGNOFF PASS`` (28 checks); every project check passed
   * - views
     - ddebd87
     - ``make views``
     - every view written
   * - sign-off 8 (release 1.0)
     - ddebd87
     - ``signoff run signoff/zfw.toml --release``
     - ``SIGNOFF PASS`` (29 checks), nothing open

Sign-off 6
----------

Sign-off 6 was the first run with the outline goal from the locked limits. The sign-off passed, with
the goal ``die_area_um2`` at 17,662.1 um2 against at most 17,662.1 um2. The four-state run, the scan
shift, the SLVT share, the clocks and the plan check passed. ``make check-views`` failed on the AXI
address arcs (22.24, 15.82 and 12.20 ps at SS, TT and FF, against 10 ps), as on layout run 4, so
``make signoff`` failed. The cause and its fix are in port_timing.rst.

Sign-off 7
----------

The whole sign-off ran first, then the project's checks. From the sign-off's output::

    PASS  slack        42 of 42 items passed, 470 s
    PASS  ir           2 of 2 items passed, 1004 s
    PASS  drc          3 of 3 items passed, 1259 s
    PASS  mutants      2 of 2 items passed, 1516 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS zfw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes runs/signoff.csv. The file was rewritten with the
same values as before. From the project's checks::

    XPROP PASS
    SCAN PASS
    PASS slvt share 11.46 % of logic cells, limit 35.00 %
    core_clk     11091       6     168.1     219.6     238.1      70.0    yes
    axi_clk         76       0     210.1     213.5     217.5       7.3    yes
    spread 3.9 ps, limit 10 ps
    PASS clocks
    8 passed, 0 failed
    PASS lef: 68 east pins at their west twins' offsets, layers and sizes, on the east edge
    SS build/views/zfw_SS.lib: 1346 port arcs, 1346 flat timings, largest difference 6.93 ps at
       clock_to_output_max s_axi_rdata[31] rise axi_clk (model 353.22, flat 360.15)
    TT ... largest difference 4.58 ps at clock_to_output_max s_axi_rdata[31] rise axi_clk
    FF ... largest difference 3.32 ps at clock_to_output_max s_axi_rdata[31] rise axi_clk
    PAIR SS setup worst 514.9 ps over 68 shared pins, at u_east/west_start
    PAIR SS hold worst 255.8 ps over 68 shared pins, at u_east/west_data[21]
    PAIR FF setup worst 747.1 ps over 68 shared pins, at u_east/west_start
    PAIR FF hold worst 134.4 ps over 68 shared pins, at u_east/west_data[21]

The pair passed at TT as well (+665.4 / +176.8 ps).

.. list-table:: Main figures of sign-off 7
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``, SS / TT / FF
     - +53.4 / +172.6 / +230.9 ps
   * - Hold slack, ``func``, SS / TT / FF
     - +21.2 / +14.4 / +7.9 ps
   * - Setup slack, ``shift``, SS
     - +485.9 ps
   * - Mean clock arrival at SS, ``core_clk`` / ``axi_clk``
     - 211.7 / 206.5 ps
   * - Static drop, VDD
     - 1.963% (13.74 mV)
   * - Power at the workload, TT
     - 52.55 mW, 31.65 mW of it in the SRAMs
   * - Logic cells, registers, placed cells
     - 42,863, 11,160, 50,456
   * - Wire length, vias, router violations
     - 255,731 um, 501,129, 0
   * - Coverage, lines / branches
     - 100% / 100%
   * - Mutants, all / control
     - 96.7% / 90%
   * - ``carrier_cycles``
     - 82,178

Views
-----

``make views`` wrote ``zfw.gds``, ``zfw.lef``, ``zfw.v``, ``zfw.spef``, ``zfw_func.sdc``,
``zfw_shift.sdc`` and ``zfw_SS.lib``, ``zfw_TT.lib`` and ``zfw_FF.lib`` into ``build/views``. The LEF
leaves M9 free for the chip's straps and blocks M1 to M8 over the whole die. The LEF read back and the
view checks of sign-off 7 ran on these files.

Sign-off 8
----------

The release run applies the release bars, under which an open item fails. ``signoff/pending`` was
empty. From its output::

    PASS  slack        42 of 42 items passed, 835 s
    PASS  mutants      2 of 2 items passed, 2013 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_carrier_cycles=82178 synth_cells=43037 die_area_um2=17662 core_area_um2=17013
       cell_area_um2=8247.8 wire_length_um=2.5573e+05 power_mw=52.551 period_ns=1.0172
       setup_slack_ns=0.053441 hold_slack_ns=0.007886 timed_endpoints=46070 exceptions=6
       excepted_endpoints=16 max_delays_ns=0.5
    SIGNOFF PASS zfw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` compared the figures with runs/signoff.csv as written by sign-off 7, and every figure of the
report equals that of sign-off 7 apart from the bench's simulation time. Not applicable: ``frozen``
(the configuration freezes nothing), ``rebuilt`` (no view is listed), ``antenna`` (the kit has no
antenna rules), ``levels`` (no hardened block inside) and ``faults`` (none listed).

Broken cases and what was not run
---------------------------------

* The broken-view cases ran on the release views after sign-off 7 and failed as they must
  (``make check-views-fails check-pair-fails``): the east pin moved by one M4 track (``FAIL lef
  east_valid``), the setup arc shifted by 20 ps (``FAIL liberty SS setup west_valid rise core_clk``,
  20.00 ps apart) and 700 ps on every shared wire (``FAIL pair SS setup: worst slack -220.1 ps``).
* ``make equiv`` and ``make equiv-placed`` were not run on the release build. The sign-off's own
  ``equiv`` and ``rtl`` checks ran in sign-off 7 and 8.
* The GDS was not read into a chip-level layout, and no chip-level drop analysis was run.

Release 1.1
-----------

Release 1.1 carries layout run 10 (power_recovery.rst) and is built from commit e5cc656. As for release
1.0, every run started from a clean checkout with an empty build folder. The DEF came out as in the
local build of run 10 (MD5 ``b667a8d5df697acfccf87e7518c1bf6c``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Verdict
   * - clean-checkout run of layout run 8
     - 8cc03ad
     - ``make signoff SIGNOFF_FLAGS=--record``
     - ``SIGNOFF PASS``; ``make check-views`` failed (hold cells on output ports), stopped
   * - sign-off 10
     - e5cc656
     - ``make signoff SIGNOFF_FLAGS=--record``
     - ``SIGNOFF PASS`` (28 checks); every project check passed
   * - views
     - e5cc656
     - ``make views``, ``make check-views-fails check-pair-fails``
     - every view written; both broken cases failed as they must
   * - sign-off 11 (release 1.1)
     - e5cc656
     - ``signoff run signoff/zfw.toml --release``
     - ``SIGNOFF PASS`` (29 checks), nothing open

From the output of sign-off 10 and the project's checks::

    SIGNOFF PASS zfw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    XPROP PASS
    SCAN PASS
    PASS slvt share 2.46 % of logic cells, limit 35.00 %
    core_clk     11091       6     169.4     220.7     241.1      71.7    yes
    axi_clk         76       0     210.1     213.4     217.3       7.3    yes
    spread 3.6 ps, limit 10 ps
    PASS clocks
    8 passed, 0 failed
    PASS scan: 8 chains of 1394 to 1395 flops
    PASS lef: 68 east pins at their west twins' offsets, layers and sizes, on the east edge
    SS build/views/zfw_SS.lib: 1346 port arcs, 1346 flat timings, largest difference 7.08 ps at
       clock_to_output_max s_axi_rdata[31] rise axi_clk (model 350.65, flat 357.74)
    TT ... largest difference 4.57 ps at clock_to_output_max s_axi_rdata[31] rise axi_clk
    FF ... largest difference 3.30 ps at clock_to_output_max s_axi_rdata[31] rise axi_clk
    PAIR SS setup worst 530.1 ps over 68 shared pins, at u_east/west_data[0]
    PAIR SS hold worst 243.3 ps over 68 shared pins, at u_east/west_data[2]
    PAIR FF setup worst 754.6 ps over 68 shared pins, at u_east/west_data[0]
    PAIR FF hold worst 128.1 ps over 68 shared pins, at u_east/west_data[2]

The pair passed at TT as well (+676.7 / +168.2 ps). runs/signoff.csv was rewritten from sign-off 10.

.. list-table:: Main figures of sign-off 10
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``, SS / TT / FF
     - +62.3 / +177.0 / +234.0 ps
   * - Hold slack, ``func``, SS / TT / FF
     - +25.4 / +15.9 / +9.2 ps
   * - Mean clock arrival at SS, ``core_clk`` / ``axi_clk``
     - 212.8 / 206.4 ps
   * - Static drop, VDD / VSS
     - 1.9587% (13.71 mV) / 1.8151% (12.71 mV)
   * - Power at the workload, TT
     - 52.33 mW, 31.65 mW of it in the SRAMs
   * - Standard-cell area
     - 8,136.0 um2
   * - Wire length
     - 269,602 um

Sign-off 11
~~~~~~~~~~~

The release run applied the release bars with ``signoff/pending`` empty. From its output::

    PASS  slack        42 of 42 items passed, 676 s
    PASS  ir           2 of 2 items passed, 1050 s
    PASS  drc          3 of 3 items passed, 1314 s
    PASS  mutants      2 of 2 items passed, 1592 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_carrier_cycles=82178 synth_cells=43037 die_area_um2=17662 core_area_um2=17013
       cell_area_um2=8136 wire_length_um=2.696e+05 power_mw=52.33 period_ns=1.0172
       setup_slack_ns=0.062319 hold_slack_ns=0.009164 timed_endpoints=46070 exceptions=6
       excepted_endpoints=16 max_delays_ns=0.5
    SIGNOFF PASS zfw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` compared the figures with runs/signoff.csv as written by sign-off 10, and they agree. The
mutant survivors are those of release 1.0 (28, 96 and 105, and 99 set aside by rule), since the RTL and
the testbench are unchanged. The broken-view cases failed on the views of release 1.1 as they must
(``FAIL lef east_valid``, ``FAIL liberty SS setup west_valid rise core_clk`` 20.00 ps apart, ``FAIL
pair SS setup: worst slack -204.9 ps``). ``make equiv`` and ``make equiv-placed`` were not run on the
release build; the sign-off's equivalence check passed.

Release 2.0
-----------

Release 2.0 carries layout run 13 (layer_scale.rst) and is built from commit 25fe75a. Every run started
from a clean checkout with an empty build folder, and the DEF came out as in the local build of run 13
(MD5 ``fddd997771aa0fe526a2a196f6434cf1``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Verdict
   * - sign-off 14
     - 25fe75a
     - ``make signoff SIGNOFF_FLAGS=--record``
     - ``SIGNOFF PASS`` (27 checks); every project check passed
   * - views
     - 25fe75a
     - ``make views``, ``make check-views-fails check-pair-fails``
     - every view written; both broken cases failed as they must
   * - sign-off 15
     - 25fe75a
     - ``signoff run signoff/zfw.toml --release``
     - ``SIGNOFF PASS`` (28 checks), with ``lock`` not applicable
   * - sign-off 16 (release 2.0)
     - 25fe75a
     - ``signoff run signoff/zfw.toml --release``
     - ``SIGNOFF PASS`` (29 checks), nothing open

The checkout of sign-off 14 and 15 lay where the specification's locked limits could not be reached,
so ``lock`` was not applicable there and compared nothing. The same checkout, moved beside them, gave
sign-off 16 with ``lock`` passing, on the same build folder. From the output of sign-off 14, 16 and the
project's checks::

    SIGNOFF PASS zfw: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    XPROP PASS
    SCAN PASS
    PASS slvt share 2.85 % of logic cells, limit 35.00 %
    core_clk     11349       6     184.5     233.9     250.0      65.4    yes
    axi_clk         76       0     228.5     231.9     235.5       7.0    yes
    spread 3.5 ps, limit 10 ps
    8 passed, 0 failed
    PASS scan: 8 chains of 1426 to 1427 flops
    PASS lef: 68 east pins at their west twins' offsets, layers and sizes, on the east edge
    SS build/views/zfw_SS.lib: 1346 port arcs, 1346 flat timings, largest difference 6.03 ps at
       clock_to_output_max scan_out[7] rise axi_clk (model 430.75, flat 436.78)
    TT ... largest difference 3.92 ps at clock_to_output_max scan_out[7] rise axi_clk
    FF ... largest difference 2.73 ps at clock_to_output_max scan_out[7] rise axi_clk
    PAIR SS setup worst 500.7 ps over 68 shared pins, at u_east/west_data[51]
    PAIR SS hold worst 245.5 ps over 68 shared pins, at u_east/west_data[61]
    PAIR FF setup worst 739.2 ps over 68 shared pins, at u_east/west_data[51]
    PAIR FF hold worst 128.4 ps over 68 shared pins, at u_east/west_data[61]
    SIGNOFF PASS zfw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The pair passed at TT as well (+656.7 / +169.1 ps). runs/signoff.csv was rewritten from sign-off 14.

.. list-table:: Main figures of sign-off 14
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, ``func``, SS / TT / FF
     - +61.7 / +210.8 / +262.4 ps
   * - hold slack, ``func``, SS / TT / FF
     - +26.9 / +16.4 / +7.2 ps
   * - power at the workload, TT
     - 50.061 mW (SRAMs 31.647 mW, estimate)
   * - static drop, VDD / VSS
     - 1.9284% / 1.7894%
   * - cells from synthesis, standard-cell area
     - 44,659, 8,310.0 um2
   * - wire length
     - 277,907 um
   * - coverage, lines / branches
     - 99.8% / 99.2%
   * - mutants, all / control
     - 96.7% (29 of 30) / 90% (18 of 20)

The commits after 25fe75a change documents, records, the formal proofs' files and the Makefile's
``formal`` target, and no input of synthesis, layout, views or sign-off. ``make equiv`` and
``make equiv-placed`` were not run on the release build; the sign-off's equivalence checks passed.

Release 2.1
-----------

Release 2.1 carries layout run 14, the ECO of eco_counter.rst on layout run 13, and is built from
commit 9caea7d. Every run started from a clean checkout beside the specification's locked limits with
an empty build folder. ``make signoff`` rebuilt release 2.0's layout and the ECO, and both DEFs came
out as in the local builds (run 13 MD5 ``fddd997771aa0fe526a2a196f6434cf1``, run 14 MD5
``47ac65553572dd1e82e2f76c13bebc75``). The figures therefore equal those of sign-off 17 in the working
checkout, and runs/signoff.csv came out the same from both.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Verdict
   * - sign-off 18
     - 9caea7d
     - ``make signoff SIGNOFF_FLAGS=--record``
     - ``SIGNOFF PASS`` (29 checks); every project check passed
   * - views
     - 9caea7d
     - ``make views``, ``make check-views-fails check-pair-fails``, ``make eco-formal``
     - every view written; both broken cases failed as they must; the proofs on the patched RTL passed (15 cases)
   * - sign-off 19 (release 2.1)
     - 9caea7d
     - ``signoff run signoff/zfw-eco.toml --release``
     - ``SIGNOFF PASS`` (30 checks), nothing open; ``lock``, ``frozen``, ``goals`` and ``record`` passed

From the output of sign-off 18 and the project's checks on the ECO'd layout::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 116 changes
            note: clock_tree: frozen.except allows 21 changes
    PASS  equiv        6 of 6 items passed
    PASS  goals        7 of 7 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 19 (all): build/eco/src/rtl/zfw_factor.sv:93: u_factor.u_scale_gate.enable stuck at 1
            note: survivor 96 (control): build/eco/src/rtl/zfw_expansion.sv:125: 'mac_set == read_set' stuck at 1
            note: survivor 105 (control): build/eco/src/rtl/zfw_expansion.sv:171: u_expansion.read_next stuck at 1
    SIGNOFF PASS zfw-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    XPROP PASS
    SCAN PASS
    PASS slvt share 2.88 % of logic cells, limit 35.00 %
    core_clk     11370       6     184.8     234.3     250.3      65.5    yes
    axi_clk         76       0     228.3     231.6     235.3       7.0    yes
    PASS scan: 8 chains of 1429 to 1430 flops
    8 passed, 0 failed
    PASS liberty SS: every port arc within 10 ps of flat timing
    VIEWS PASS
    PAIR SS setup worst 500.7 ps over 68 shared pins, at u_east/west_data[51]
    PAIR SS hold worst 245.5 ps over 68 shared pins, at u_east/west_data[61]
    PAIR FF hold worst 128.4 ps over 68 shared pins, at u_east/west_data[61]

Sign-off 18's figures line gives the same setup and hold slack, power, cell area and wire length as
sign-off 17. Its report was emptied by sign-off 19 in the same folder, so the slacks at TT and FF and
the power split below are read from sign-off 17's report, on the same DEF.

.. list-table:: Main figures of sign-off 17 and 18
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, ``func``, SS / TT / FF
     - +51.9 / +210.6 / +263.1 ps
   * - hold slack, ``func``, SS / TT / FF
     - +27.4 / +16.4 / +9.3 ps
   * - power at the workload, TT
     - 50.111 mW (SRAMs 31.647 mW, estimate)
   * - static drop, VDD / VSS
     - 1.9291% / 1.7900%
   * - cells from synthesis, standard-cell area
     - 45,136, 8,343.7 um2
   * - wire length
     - 282,087 um
   * - coverage, lines / branches
     - 99.9% / 99.4%
   * - mutants, all / control
     - 96.7% (29 of 30) / 90% (18 of 20)
   * - frozen: cells added / removed / resized / moved, nets rerouted
     - 396 / 116 / 0 / 0, 1,120

The DRC deck ran on 39 of the die's 192 windows, as the sign-off draws them, and its markers lie in the
13 rules that stock blocks break too. The commits after 9caea7d change documents, records and the ECO's
picture, and no input of synthesis, layout, views or sign-off. ``make equiv`` and ``make equiv-placed``
were not run on the release build; the sign-off's equivalence checks passed.

Sign-off 20 ran ``make signoff-base`` at commit c1ab0af on the working build, whose release 2.0 layout
is layout run 13 bit for bit. It gave ``SIGNOFF PASS zfw: 29 passed`` with ``lock`` and ``record``
passing, and the four-state, scan shift, SLVT, clock, plan and chain checks of release 2.0 passed.

Release 3.0
-----------

Release 3.0 carries layout run 21 (spare_cells.rst) and is built from commit 3a79c44. Every run started
from a clean checkout beside the specification's locked limits with an empty build folder. ``make
signoff`` rebuilt layout run 21 as in the working checkout (DEF MD5
``688c249c71b8624b822711002d14dd81``) and, in a scratch worktree of commit 25fe75a, release 2.0's
routed DEF as the socket (MD5 ``fddd997771aa0fe526a2a196f6434cf1``, which make checks). The CI run
(``.ci/run`` with an empty environment) on a second clean checkout of the same commit ended
``12 passed, 0 failed``. Sign-off 23 ran in the same checkout and build folder after pulling commit
57b07d2, whose changes after 3a79c44 are documents, records, pictures, tools/README.rst and the CI
recipe, and no input of synthesis, layout, views or sign-off. The CI run of 57b07d2 on another clean
checkout, with the proofs beside the other steps, ended ``12 passed, 0 failed`` in 1,245 s while
sign-off 23 ran beside it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Verdict
   * - sign-off 22
     - 3a79c44
     - ``make signoff SIGNOFF_FLAGS=--record``
     - ``SIGNOFF PASS`` (29 checks); every project check passed; the trial's ``frozen`` and ``slack``
       passed
   * - views
     - 3a79c44
     - ``make views``, ``make check-views-fails check-pair-fails``, ``make equiv equiv-placed``
     - every view written, the spare map among them; both broken cases failed as they must; both
       netlists proved equal to the RTL (``EQUIVALENT (exit 0)``)
   * - sign-off 23 (release 3.0)
     - 57b07d2
     - ``signoff run signoff/zfw.toml --release``
     - ``SIGNOFF PASS`` (30 checks), nothing open; ``lock``, ``frozen``, ``goals`` and ``record`` (16 of
       16) passed

From the output of sign-off 22 and the project's checks in the same run::

    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 39 of the die's 192 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
            note: survivor 19 (all): rtl/zfw_factor.sv:93: u_factor.u_scale_gate.enable stuck at 1
            note: survivor 96 (control): rtl/zfw_expansion.sv:125: 'mac_set == read_set' stuck at 1, ...
            note: survivor 105 (control): rtl/zfw_expansion.sv:171: u_expansion.read_next stuck at 1 ...
    SIGNOFF PASS zfw: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    XPROP PASS
    SCAN PASS
    PASS slvt share 2.31 % of logic cells, limit 35.00 %
    core_clk     11399       6     178.1     223.5     243.9      65.8    yes
    axi_clk         78       0     228.2     231.1     233.9       5.7    yes
    spread 4.6 ps, limit 10 ps
    PASS spares: 31 clusters of 14 cells, 434 cells, all LVT and within 1.64 um of their points
      (reach 4.0 um), supplies on VDD and VSS, 31 flops in stretches of their own clocks
    9 passed, 0 failed
    PASS scan: 8 chains of 1433 to 1434 flops
    VIEWS PASS
    PAIR SS setup worst 494.0 ps over 68 shared pins, at u_east/west_data[52]
    PAIR FF hold worst 131.2 ps over 68 shared pins, at u_east/west_data[12]
    PASS sram_hold worst 25.7 ps at FF on the inputs of 6 SRAMs, aim 15.0 ps
    check_sram_hold fails on release 2.0's layout, as it must
    PASS  frozen       7 of 7 items passed        (signoff/zfw-trial.toml)
    PASS  slack        42 of 42 items passed      (signoff/zfw-trial.toml)

``record`` is not applicable in a run with ``--record``, which writes runs/signoff.csv (14 figures)
instead of comparing it. The rows of release 2.1's configuration, ``zfw-eco``, which this tree no
longer has, were taken out of the file.

.. list-table:: Main figures of sign-off 22
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, ``func``, SS / TT / FF
     - +67.9 / +181.8 / +241.1 ps
   * - hold slack, ``func``, SS / TT / FF
     - +26.9 / +15.4 / +8.51 ps
   * - power at the workload, TT
     - 50.321 mW (SRAMs 31.647 mW, estimate)
   * - static drop, VDD / VSS
     - 1.9319% / 1.7921%
   * - cells from synthesis, placed cells, standard-cell area
     - 45,136, 49,786, 8,462.3 um2 (62.83%)
   * - wire length
     - 285,445 um
   * - coverage, lines / branches
     - 99.92% / 99.42%
   * - mutants, all / control
     - 96.7% (29 of 30) / 90% (18 of 20)
   * - frozen against release 2.0's routed DEF
     - ports, pins, pin order, outline: 0 changes

The ``[frozen]`` table keeps only the socket. Against release 2.0's DEF the sign-off's figures count
3,666 cells added, 2,562 removed, 28,155 resized, 46,049 moved and 55,517 nets rerouted, which the new
layout is free to do. The DRC deck ran on 39 of the die's 192 windows, as the sign-off draws them, and
its 172,406 markers lie in 15 rules that stock blocks break too.

Release 3.1
-----------

Release 3.1 carries layout run 22, the metal-only ECO of eco_group_error.rst on layout run 21, and is
built from commit 2c0bf12 on a clean checkout beside the locked files. ``make signoff
SIGNOFF_FLAGS=--record`` (sign-off 26) rebuilt release 3.0's synthesis and layout run 21 bit for bit
(DEF MD5 688c249c71b8624b822711002d14dd81), the patched sources and their resynthesis (45,202 cells),
the ECO (DEF MD5 618c8fc2f468e0cd7595e14d628dcab0, the same as in the working checkout) and its GDS,
and release 2.0's routed layout for the SRAM hold check's failing case. It took 2,901 s with 8 sign-off
cores::

    PASS  frozen       9 of 9 items passed, 348 s
    PASS  equiv        6 of 6 items passed, 1178 s
    PASS  bench        16 of 16 items passed, 1190 s
    PASS  drc          3 of 3 items passed, 2046 s
    PASS  gatesim      24 of 24 items passed, 2121 s
    PASS  rtl          7 of 7 items passed, 2133 s
    PASS  ir           2 of 2 items passed, 2291 s
    PASS  mutants      2 of 2 items passed, 2332 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS zfw-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's checks in the same run::

    XPROP PASS
    SCAN PASS
    PASS slvt share 2.31 % of logic cells, limit 35.00 %
    PASS clocks
    PASS spares: 31 clusters of 14 cells, 434 cells, all LVT and within 1.64 um of their points
    PASS keepouts: 6 SRAMs with row keep-outs and pin-side halos at most 3 % filled, no narrow rows
    PASS sram_hold worst 25.7 ps at FF on the inputs of 6 SRAMs, aim 15.0 ps
    check_sram_hold fails on release 2.0's layout, as it must
    PASS setup_compare
    compare_setup fails on a 6 ps loss, as it must
    nets_rerouted                  58
    VIEWS PASS
    PAIR SS setup worst 494.0 ps over 68 shared pins, at u_east/west_data[52]
    PAIR FF hold worst 131.2 ps over 68 shared pins, at u_east/west_data[12]

The 14 figures that ``--record`` wrote equal the rows that sign-off 25 and the patched bench run had
put in runs/signoff.csv, so the file did not change.

.. list-table:: Main figures of sign-off 26
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, ``func``, SS / TT / FF
     - +67.7 / +181.4 / +240.2 ps
   * - hold slack, ``func``, SS / TT / FF
     - +26.9 / +15.4 / +8.37 ps
   * - power at the workload, TT
     - 50.321 mW (SRAMs 31.647 mW, estimate)
   * - static drop, VDD / VSS
     - 1.9319% / 1.7921%
   * - cells from synthesis, placed cells, standard-cell area
     - 45,202, 49,786, 8,462.3 um2 (62.83%)
   * - wire length
     - 285,796 um
   * - coverage, lines / branches
     - 99.92% / 99.43%
   * - mutants, all / control
     - 96.7% / 90%, survivors 19, 96 and 105
   * - frozen against layout run 21's routed DEF
     - base layers, placement, clock tree, ports, pins, pin order, outline, M8, M9: 0 changes
   * - cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 58 (goal at most 70)
   * - ``rtl``
     - 10,481 of 11,466 registers' next states proved, the rest with 0 differences in 64 random runs

``signoff run signoff/zfw-eco.toml -j 8 --release`` on the same checkout and build (sign-off 27, 2,113 s)
applied the release bars with nothing open::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS zfw-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

In the same checkout ``make views`` wrote the hand-off views of release 3.1, ``zfw_spares_taken.txt``
among them, ``make check-views-fails check-pair-fails`` failed the broken views as they must, and
``make eco-equiv``, ``make equiv`` and ``make equiv-placed`` passed. ``make eco-formal`` proved the
three survivors on the patched copy (15 cases pass). ``.ci/run`` on a
clean checkout of 2c0bf12 with an empty environment gave 13 passed, 0 failed in 1,533 s, with sign-off
26 running beside it.

Release 4.0
-----------

Release 4.0 carries layout run 27 (speed_grade.rst) and is built from commit 83e7ebd (Release run of
83e7ebd, below). Its first release runs were made on a clean checkout of 209571e beside the locked
files. ``make signoff SIGNOFF_FLAGS=--record`` rebuilt synthesis (46,263 cells) and layout run 27 bit for bit (DEF MD5 7b8e50e54c1218fda83ca9662548adbe, the same as in the working
checkout), and release 3.0's routed DEF for ``[frozen]`` (MD5 688c249c71b8624b822711002d14dd81). Its
first step, the whole sign-off of ``signoff/zfw_1106.toml`` with 4 cores (sign-off 30), took 3,370 s::

    PASS  frozen       4 of 4 items passed, 265 s
    PASS  equiv        6 of 6 items passed, 298 s
    PASS  slack        42 of 42 items passed, 1258 s
    PASS  bench        16 of 16 items passed, 1412 s
    PASS  power        4 of 4 items passed, 1904 s
    PASS  ir           2 of 2 items passed, 2410 s
    PASS  rtl          7 of 7 items passed, 2856 s
    PASS  drc          3 of 3 items passed, 2916 s
    PASS  gatesim      24 of 24 items passed, 3065 s
    PASS  mutants      2 of 2 items passed, 3370 s
    PASS  goals        2 of 2 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS zfw_1106: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

To finish within the session, the recipe was then stopped and its remaining steps run by hand in the
same checkout: ``signoff run signoff/zfw.toml -j 9 --record`` (sign-off 31), beside it ``make -k`` of
the project checks that the recipe lists, and then ``make views equiv equiv-placed``. The base grade's
run gave::

    PASS  frozen       4 of 4 items passed, 351 s
    PASS  slack        42 of 42 items passed, 393 s
    PASS  equiv        6 of 6 items passed, 424 s
    PASS  bench        16 of 16 items passed, 765 s
    PASS  rtl          7 of 7 items passed, 1340 s
    PASS  power        4 of 4 items passed, 1623 s
    PASS  drc          3 of 3 items passed, 1628 s
    PASS  gatesim      24 of 24 items passed, 1707 s
    PASS  mutants      2 of 2 items passed, 1808 s
    PASS  ir           2 of 2 items passed, 1820 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS zfw: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's checks::

    XPROP PASS
    SCAN PASS
    PASS slvt share 3.01 % of logic cells, limit 35.00 %
    PASS clocks   (SS: core_clk 184.0 to 245.0 ps, skew 61.0 ps; TT and FF pass too)
    PASS spares: 34 clusters of 14 cells, 476 cells, all LVT and within 1.64 um of their points
    PASS utilization: 59.83 % after the scan swap
    PASS sram_hold worst 23.6 ps at FF on the inputs of 6 SRAMs, aim 15.0 ps
    check_sram_hold fails on release 2.0's layout, as it must
    FAIL liberty SS clock_to_output_max scan_out[2] rise core_clk: model 317.40 ps, flat 329.50 ps, 12.10 ps apart
    FAIL liberty SS clock_to_output_min scan_out[2] rise core_clk: model 269.85 ps, flat 281.12 ps, 11.27 ps apart
    PASS liberty TT: every port arc within 10 ps of flat timing
    PASS liberty FF: every port arc within 10 ps of flat timing
    check_views fails on both broken views, as it must
    PAIR SS setup worst 418.3 ps, hold 246.7 ps (1,105.92 MHz); 531.4 ps, 246.7 ps (983.04 MHz)
    PAIR FF hold worst 128.8 ps
    check_pair fails on delayed shared wires, as it must

``make check-views`` is the one project check that failed. Release 2.0's routed DEF was rebuilt from
commit 25fe75a bit for bit (MD5 fddd997771aa0fe526a2a196f6434cf1) for the SRAM hold check's failing case.
``make equiv`` and ``make equiv-placed`` passed.

.. list-table:: Main figures of sign-off 30 and 31 (layout run 27)
   :header-rows: 1

   * - Figure
     - 1,105.92 MHz (sign-off 30)
     - 983.04 MHz (sign-off 31)
   * - setup slack, ``func``, SS / TT / FF
     - +60.7 / +138.7 / +181.0 ps
     - +173.8 / +251.8 / +294.0 ps
   * - hold slack, ``func``, SS / TT / FF
     - +26.9 / +16.3 / +8.88 ps
     - +26.9 / +16.3 / +8.88 ps
   * - power at the workload, TT
     - 38.24 mW (SRAMs 17.37, clock network 3.64, registers 10.83, logic 6.40)
     - 35.73 mW (SRAMs 17.19, clock network 3.23, registers 9.62, logic 5.68)
   * - static drop, VDD / VSS
     - 1.2341% / 1.131%
     - 1.186% VDD, 1.089% VSS (estimate)
   * - cells from synthesis, placed cells, standard-cell area
     - 46,263, 51,452, 8,635.0 um2
     - the same
   * - wire length
     - 288,586 um
     - the same
   * - coverage, lines / branches; mutants, all / control
     - 99.92% / 99.25%; 96.7% / 90%, survivors 19, 96 and 105
     - the same bench: 99.92% / 99.25%; 96.7% / 90%

``signoff run signoff/zfw_1106.toml -j 12 --release`` on the same checkout and build, with the recorded
figures (sign-off 32):

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS zfw_1106: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 1,964 s with 12 cores.

``.ci/run`` on a clean checkout of 209571e with an empty environment gave 12 passed, 0 failed in
1,265 s, with sign-off 30 running beside it.

Release run of 83e7ebd
~~~~~~~~~~~~~~~~~~~~~~

The one failing check, ``make check-views`` on ``scan_out[2]``, came from the check and not from the
model. A one-instance top that reads the SS model into the timer drives ``scan_out[2]`` into 5.52 fF,
the constraints' 4 fF plus the 1.52 fF that the model gives the output pin for the block's internal
net, and reads 314.0 ps, or 329.7 ps with the late derate, against 329.5 ps in flat timing. The check had
looked the arc up at 4 fF alone. Its driver is an HB1xp67, to which hold repair at FF had sized the output
buffer, so the missing 1.52 fF cost 11.7 ps there, and about 1 ps behind the stronger buffers of the
other ports. Commit 83e7ebd adds the pin capacitance to the lookup, and ``make check-views-fails`` gains
a model with 20 fF more on ``north_valid``, which fails by 37.2 ps. The layout and views are unchanged.

On a clean checkout of 83e7ebd beside the locked files, ``make -j3 signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=12`` rebuilt synthesis and layout run 27 bit for bit (DEF MD5
7b8e50e54c1218fda83ca9662548adbe), release 3.0's and release 2.0's routed DEFs (MD5 688c249c... and
fddd9977...), and ran both sign-offs and every project check in one go (2,811 s). Sign-off 33
(``signoff/zfw_1106.toml``, 1,498 s) and sign-off 34 (``signoff/zfw.toml``, 1,213 s)::

    SIGNOFF PASS zfw_1106: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS zfw: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` wrote runs/signoff.csv with the same 14 figures as sign-off 30 and 31, so the file did not
change. The project's checks::

    XPROP PASS
    SCAN PASS
    PASS slvt share 3.01 % of logic cells, limit 35.00 %
    PASS clocks   (SS: core_clk 184.0 to 245.0 ps, skew 61.0 ps; TT and FF pass too)
    PASS sram_hold worst 23.6 ps at FF on the inputs of 6 SRAMs, aim 15.0 ps
    check_sram_hold fails on release 2.0's layout, as it must
    SS build/views/zfw_SS.lib: 1346 port arcs, 1346 flat timings, largest difference 2.05 ps at
        clock_to_output_min s_axi_bvalid fall axi_clk (model 301.46, flat 303.51)
    TT ... largest difference 0.50 ps at clock_to_output_max north_valid fall core_clk
    FF ... largest difference 0.37 ps at clock_to_output_max east_data[60] rise core_clk
    VIEWS PASS
    check_views fails on all three broken views, as it must
    PAIR SS setup worst 418.3 ps, hold 246.7 ps (1,105.92 MHz); 531.4 ps, 246.7 ps (983.04 MHz)
    PAIR FF hold worst 128.8 ps
    check_pair fails on delayed shared wires, as it must
    9 passed, 0 failed    (plan)

In the same checkout ``make views`` wrote the hand-off views, and ``make equiv`` and ``make
equiv-placed`` passed. ``signoff run signoff/zfw_1106.toml -j 8 --release`` (sign-off 35, 2,294 s, with
the equivalence runs and CI beside it)::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS zfw_1106: 30 passed; not applicable: antenna, rebuilt, levels, faults

``.ci/run`` on a clean checkout of 83e7ebd with an empty environment gave 12 passed, 0 failed in 1,445
s, with sign-off 35 running beside it.

What was not run: the sign-off sampled DRC on 39 of 192 windows, as in every run. The GDS was not read
into a chip-level layout.

Release 4.1
-----------

Release 4.1 carries layout run 28, the metal-only ECO of the error flags by class on layout run 27
(eco_error_classes.rst), and is built from commit 26ebe5b.

On a clean checkout of 26ebe5b beside the locked files, ``make -j3 signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=12`` rebuilt synthesis and layout run 27 bit for bit (DEF MD5
7b8e50e54c1218fda83ca9662548adbe) as the base, release 2.0's routed DEF for the SRAM-hold failing case
(MD5 fddd9977...), the patched sources, their resynthesis (46,536 cells) and layout run 28 (DEF MD5
9b6d519157643aa3c15234a4dd4c6b89, the same as in the working checkout), and ran both sign-offs and every
project check in one go (5,592 s, with CI and DRC draws beside it). Sign-off 38
(``signoff/zfw_1106-eco.toml``, about 2,140 s) and sign-off 39 (``signoff/zfw-eco.toml``, about 1,870
s)::

    PASS  frozen       9 of 9 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS zfw_1106-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS zfw-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` wrote the rows of the two ECO configurations into runs/signoff.csv (the ``zfw-eco`` rows of
release 3.1 gave way to release 4.1's). The project's checks::

    XPROP PASS    (patched RTL, 6 SRAM and 114 clock-gate enables)
    SCAN PASS     (8 chains of 1442 to 1443 flops, the ECO's netlist)
    PASS slvt share 3.01 % of logic cells, limit 35.00 %
    PASS clocks   (SS: core_clk 184.0 to 245.0 ps, skew 61.0 ps; TT and FF pass too)
    PASS sram_hold worst 23.6 ps at FF on the inputs of 6 SRAMs, aim 15.0 ps
    check_sram_hold fails on release 2.0's layout, as it must
    SS ... largest difference 2.12 ps at clock_to_output_min s_axi_bvalid fall axi_clk
    TT ... largest difference 0.50 ps, FF ... 0.38 ps
    VIEWS PASS
    check_views fails on all three broken views, as it must
    PAIR SS setup worst 418.3 ps, hold 246.7 ps (1,105.92 MHz); 531.4 ps, 246.7 ps (983.04 MHz)
    check_pair fails on delayed shared wires, as it must
    PASS lef_pins: 353 pins equal to the base's, shape for shape, with direction and use
    compare_lef_pins fails on a moved pin, as it must
    9 passed, 0 failed    (plan, with the ECO's spare map)
    PASS setup_compare    (flow's timer: worst 55.0 ps, floor 50.0 ps)
    compare_setup fails on a 6 ps loss, as it must
    PASS setup_compare    (sign-off's timer: worst 60.7 ps, floor 55.7 ps)
    compare_setup fails on a changed D pin under 100 ps, as it must
    PASS hold_compare     (largest loss 0.8 ps at SS, 0.4 ps at FF)
    compare_hold fails on a 2 ps loss and passes a 5 ps gain, as it must
    nets_rerouted 89

In the same checkout ``signoff run signoff/zfw_1106-eco.toml -j 8 --release`` (sign-off 40, 2,158 s,
with CI beside it)::

    PASS  frozen       9 of 9 items passed
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS zfw_1106-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``.ci/run`` on a clean checkout of 26ebe5b with an empty environment gave 13 passed, 0 failed in 1,484
s, with sign-off 40 running beside it. Two other CI runs of the same code (26ebe5b, and 88c6aa3 with
documents only on top) failed one step each: the broken case ``load_hold_past_free`` of the scale
proofs timed out at 1,200 s, where eleven earlier runs found its counterexample in 378 to 758 s. Commit
76a601f gives that script 2,400 s in ``make eco-formal``, and ``.ci/run`` on a clean checkout of it gave
13 passed, 0 failed in 1,079 s, the broken case failing as it must in about 4 minutes.

In the working checkout, on the same ECO database, ``make eco-equiv`` passed, ``make eco-equiv-final``
ended without an answer (eco_error_classes.rst, Not run or open), ``make eco-formal`` passed, and ``make
eco-chains-fails``, ``make eco-setup-fails``, ``make eco-hold-fails`` and ``make eco-src-fails`` failed
as they must. ``make views`` wrote release 4.1's views.

What was not run: the GDS was not read into a chip-level layout, and the software change was not run
against a driver of the radio unit.

Release 4.2
-----------

Release 4.2 carries layout run 29, the metal-only ECO of the ingress framing on layout run 28
(eco_framing.rst), and is built from commit 01e11d7. The commits after it change documents and records.

On a clean checkout of 01e11d7 beside the locked files, ``make -j3 signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=12`` rebuilt synthesis and layout run 27 bit for bit (DEF MD5
7b8e50e54c1218fda83ca9662548adbe), release 4.1's patched sources, resynthesis and layout run 28 on it
with release 4.1's settings, bit for bit (DEF MD5 9b6d519157643aa3c15234a4dd4c6b89), release 2.0's
routed DEF for the SRAM-hold failing case (MD5 fddd9977...), release 4.2's patched sources, their
resynthesis (46,634 cells) and layout run 29 (DEF MD5 a48c8e973d6d62084eba5b7374001092, the same as in
the working checkout), and ran both sign-offs and every project check in one go (3,741 s). Sign-off 49
(``signoff/zfw_1106-framing.toml``, about 1,510 s) and sign-off 50 (``signoff/zfw-framing.toml``, about
1,300 s)::

    PASS  frozen       9 of 9 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS zfw_1106-framing: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS zfw-framing: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` wrote the rows of the two configurations into runs/signoff.csv, the same as the working
checkout's. Sign-off 51 timed layout run 28 with ``slack`` alone (``signoff/zfw_1106-eco.toml``) as the
base of the comparison on the sign-off's timer. The project's checks::

    XPROP PASS    (patched RTL, 6 SRAM and 114 clock-gate enables)
    SCAN PASS     (8 chains of 1442 to 1443 flops, the ECO's netlist)
    PASS slvt share 3.01 % of logic cells, limit 35.00 %
    PASS clocks   (SS: core_clk 184.0 to 245.0 ps, skew 61.0 ps; TT and FF pass too)
    PASS sram_hold worst 23.7 ps at FF on the inputs of 6 SRAMs, aim 15.0 ps
    check_sram_hold fails on release 2.0's layout, as it must
    SS ... largest difference 2.12 ps at clock_to_output_min s_axi_bvalid fall axi_clk
    TT ... largest difference 0.49 ps, FF ... 0.37 ps
    VIEWS PASS
    check_views fails on all three broken views, as it must
    PAIR SS setup worst 418.3 ps, hold 246.7 ps (1,105.92 MHz); 531.4 ps, 246.7 ps (983.04 MHz)
    check_pair fails on delayed shared wires, as it must
    PASS lef_pins: 353 pins equal to the base's, shape for shape, with direction and use
    compare_lef_pins fails on a moved pin, as it must
    8 passed, 0 failed    (plan, with the ECO's spare map), 1 passed, 0 failed (keep-outs)
    PASS setup_compare    (flow's timer: worst 54.8 ps, floor 50.0 ps)
    compare_setup fails on a 6 ps loss, as it must
    PASS setup_compare    (sign-off's timer: worst 60.6 ps, floor 55.7 ps)
    compare_setup fails on a changed D pin under 100 ps, as it must
    PASS hold_compare     (largest loss 0.5 ps at SS, 0.3 ps at FF)
    compare_hold fails on a 2 ps loss and passes a 5 ps gain, as it must
    nets_rerouted 29

In the same checkout ``signoff run signoff/zfw_1106-framing.toml -j 8 --release`` (sign-off 52, 1,775
s, with CI beside it)::

    PASS  frozen       9 of 9 items passed
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS zfw_1106-framing: 30 passed; not applicable: antenna, rebuilt, levels, faults

``.ci/run`` on a clean checkout of 01e11d7 with an empty environment gave 13 passed, 0 failed in 1,681
s, with sign-off 52 running beside it.

In the working checkout, on the same ECO database, ``make eco-formal`` passed (11 proofs, the broken
case ``load_hold_past_free`` failing as it must in 1,416 s), ``make eco-unit`` and ``make
eco-bench-lanes`` passed, and ``make eco-chains-fails``, ``make eco-setup-fails``, ``make
eco-hold-fails``, ``make eco-lef-pins-fails`` and ``make eco-src-fails`` failed as they must. ``make
views`` wrote release 4.2's views, and ``make views-joint`` measured the joint rule on them.

``make eco-equiv`` proved the resynthesis equal to the patched RTL (23 s), and ``make eco-equiv-final``
ended without an answer (INCONCLUSIVE, as on release 4.1). Sign-off 53 to 57
(``--only drc --seed 3`` to ``7``) and sign-off 48 (``--seed 2``) drew further DRC windows on layout run
29, all with 0 violations, and with the default draw they cover all 29 rerouted nets.

What was not run: the GDS in a chip-level layout, and the framing change against the radio unit's
estimate source.
