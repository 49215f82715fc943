# Ruzizi-ZFW

The zero-forcing beamforming weight engine of a 32T32R massive-MIMO radio unit, hardened as an ASAP7
macro at 983.04 MHz. For every group of 4 PRBs it takes the SRS channel estimates of one carrier
(32 antennas x 8 layers), forms and inverts the Gram matrix with the programmed noise variance, and
sends 256 zero-forcing weights north, bit-exact against the model in `model/`. The SoC places four
instances in a row, one per 100 MHz carrier, and the estimate stream passes through each from west to
east.

![Routed layout, registers coloured by unit](doc/layout.png)

The picture, drawn by `scripts/layout_picture.tcl` from the routed database of layout run 13, shows the
registers coloured by unit: green `u_forward` (the forwarding flops at the west and east edges),
yellow `u_ingress` and `u_bank_switch` with the four estimate SRAMs in the west column, cyan `u_gram`,
magenta `u_normalize` and `u_factor`, red `u_expansion`, dark green `u_weight_out` with the two weight
SRAMs in the north-east corner, and dark purple `u_control`, `u_axi_regs` and the reset synchronizers.
Other cells are not highlighted.

**Release 3.0, signed off.** Release 3.0 is release 2.1's function in release 2.1's socket, laid out
again from RTL with the clamped-group counter (`GROUPS_CLAMPED` at 0x02C) in the RTL and with 31
clusters of spare cells in the base layers, so that a later change of a few dozen gates and a few
flops can be made on the metal layers alone. It is layout run 21 and is built from commit 3a79c44 on a
clean checkout. There, `make signoff SIGNOFF_FLAGS=--record` rebuilt layout run 21 bit for bit (DEF MD5
`688c249c71b8624b822711002d14dd81`) and release 2.0's routed layout as the socket, and gave
`SIGNOFF PASS` (sign-off 22) with every project check passing. `make views` wrote the hand-off views,
`make check-views-fails check-pair-fails` failed the broken views as they must, `make equiv` and
`make equiv-placed` passed, and `signoff run signoff/zfw.toml --release` at commit 57b07d2 gave
`SIGNOFF PASS` with 30 checks and nothing open (sign-off 23). `signoff/pending` is empty. The design has one hardened level, so flat
timing across a hierarchy does not apply. runs/spare_cells.rst records the layouts of release 3.0 and
compares them with release 2.1, and runs/release.rst holds the release runs. The commits after 3a79c44
change documents, records, pictures, tools/README.rst and the CI recipe (the proofs run beside the other
steps), and no input of synthesis, layout, views or sign-off.

For the chip:

- Ports, pins with their shapes, layers, edges and order, the outline, the north format, the weights,
  the latency, the port budgets and the form of the timing views are release 2.1's. The sign-off's
  `[frozen]` table holds ports, pins, pin order and outline to release 2.0's routed DEF, which
  `make socket` rebuilds from commit 25fe75a and checks by its MD5; release 2.1 kept the same.
- The SRAM places, the power grid and the feed points are unchanged.
- Offset 0x02C answers `OKAY` with the count of groups whose weights are not zero-forcing weights
  (doc/interface.rst, Clamped groups), as in release 2.1.
- The views include the spare map, `zfw_spares.txt` (doc/integration.rst, Spare cells).

**Spare cells.** The 434 spare cells stand apart from the synthesized logic: they are created by the
layout stage `3_1_spares` after global placement, are not in the RTL or the synthesized netlist, and
are named `spare_CLUSTER_ROLE`. 29 clusters lie on a 21.6 um grid over the standard-cell area and two
(`s0`, `s1`) on the south edge beside the register interface. Each has `NAND2x1`, `NOR2x1`, two
`INVx1`, `AOI22x1`, `OAI22x1`, `XOR2x1`, `AO22x1` (a mux with one inverter), `BUFx2`, the hold cells
`HB1xp67` and `HB4xp67`, one scan flop `SDFHx1` on its domain's tree and chain, `TIEHIx1` and
`TIELOx1`, all LVT, 47.9 um2 in all; inputs are tied low, outputs open, and every spare is
`dont_touch` (doc/plan.rst, Spare cells). A trial metal-only change on a copy of the routed database
took one spare flop and one of its cluster's hold cells, routed three nets again and passed its own
sign-off configuration's `frozen` (base layers kept) and slack checks; it is not part of the release.

![Routed layout, registers coloured by unit](doc/layout.png)

The picture, drawn by `scripts/layout_picture.tcl` from the routed database of layout run 21, shows the
registers coloured by unit: green `u_forward` (the forwarding flops at the west and east edges),
yellow `u_ingress` and `u_bank_switch` with the four estimate SRAMs in the west column, cyan `u_gram`,
magenta `u_normalize` and `u_factor`, red `u_expansion`, dark green `u_weight_out` with the two weight
SRAMs in the north-east corner, and dark purple `u_control`, `u_axi_regs` and the reset synchronizers.
Other cells are not highlighted. doc/spares.png, drawn by the same script from the same database,
shows the spare gates, hold cells and ties in green, the spare flops in yellow and the clock-tree
buffers in cyan, so that the leaves near each of the 31 clusters show.

**Older releases.** Each is rebuilt from its own commit on a clean checkout with `make`.
**Release 2.1** (commit 9caea7d, layout run 14, sign-off 18 and 19) is the counter as a functional ECO
on release 2.0's routed layout. **Release 2.0** (commit 25fe75a, layout run 13, sign-off 14 and 16)
gives every layer its own scale. **Release 1.1** (commit e5cc656, layout run 10, sign-off 10 and 11)
recovers power and hold cells on the placement of **release 1.0** (commit ddebd87, layout run 4,
sign-off 7 and 8), the first design.

Two margins are thin. The static drop on VDD is 1.932% against 2%, and it holds only if the chip feeds
both ends of every M9 strap at the pins and the SRAMs draw no more than their typical power plus 2.5 mW
each, so it is an estimate. Hold at FF is +8.51 ps, from the input `s_axi_rready` into the register interface,
against its port budget; every SRAM input keeps at least +25.7 ps at FF on estimated SRAM timing
(`make check-sram-hold`).

## Targets

Figures are from sign-off 22 and the project's own checks in the same run, on layout run 21
(runs/release.rst), unless the row says otherwise.

| Target | Specification | Measured | State |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +67.9 ps (`core_clk`, `func`); release 2.0 +61.7, release 2.1 +51.9 | met |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +26.9 ps at SS, +8.51 ps at FF (thin, on the input `s_axi_rready`) | met |
| Hold at FF into the SRAM inputs | aim +15 ps (doc/plan.rst, Timing budgets) | +25.7 ps, estimate bank 0 (`make check-sram-hold`); release 2.1 +9.3 | met |
| SLVT share | at most 35% of cells | 2.31% (`make check-slvt`) | met |
| Clock insertion delay at SS | at most 350 ps | 243.9 ps, SRAM clock pins included (`make check-clocks`) | met |
| Clock skew at SS | at most 80 ps | 65.8 ps with SRAM pins (`make check-clocks`); 31.4 ps as the sign-off reads it | met |
| Static IR drop per rail | at most 2% | 1.932% VDD (thin, estimate), 1.792% VSS, fed at both ends of every M9 strap | met |
| Forwarded estimate bus | at most 3 cycles, equal in every instance | 2 cycles in every state, every bench run | met |
| Forwarding ranks | within 10 ps | capture and launch clock pins spread 4.6 ps (`make check-clocks`) | met |
| 69 groups of one carrier (`carrier_cycles`) | at most 147,456 cycles | 82,184 (bench, `LANES` = 3); `make bench-lanes` passes at `LANES` = 1 and 2 | met |
| Liberty port timing against flat STA | within 10 ps at SS, TT and FF | 7.35 / 4.95 / 3.60 ps over 1,346 arcs (`make check-views`) | met |
| Two abutted instances from the Liberty views | setup and hold met at SS and FF | SS +494.0 / +250.9 ps, TT +652.3 / +173.3 ps, FF +735.6 / +131.2 ps (`make check-pair`) | met |
| East pins at their west twins in the LEF | same offset and layer | 68 of 68 (`make check-views`) | met |
| Same socket as release 2.1 | ports, pins, pin order, outline | `frozen` 4 of 4 against release 2.0's routed DEF, 0 changes | met |
| Cells | about 50,000 (at most 100,000) | 45,136 from synthesis; 49,786 placed without taps and fill, the 434 spares among them | met |
| Spare cells | about 30 grid clusters and two beside the register interface and the sequencer | 31 clusters of 14 LVT cells, 434 cells, within 1.64 um of their points (`make check-plan`) | met |
| Utilization at the start | 58.75 +/- 2% | 59.08% after the scan swap, 59.36% with the spares (`make check-plan`) | met |
| Outline | height 1.4 x width, at most 17,662.1 um2 | 112.32 x 157.248 um, 17,662.1 um2 (sign-off goal) | met |
| Weight accuracy (model) | -60 dB NMSE, worst of 200 channels | worst -64.7 dB over 18 bounded rows, layers up to 20 dB apart and rms down to 4 LSB (doc/plan.rst, Accuracy) | met |
| `GROUPS_CLAMPED` against the model | after every group, `LANES` = 1, 2 and 3 | every run of the sign-off's bench at 3 and `make bench-lanes` at 1 and 2 | met |
| Coverage | 90% of lines and branches | 99.92% and 99.42% | met |
| Mutants | 85% and 70% caught | 96.7% and 90% | met |
| Scan | 8 chains, balanced within one flop | 1433 to 1434 flops with the 31 spare flops; shift simulation through the routed netlist passes (`make checks`, `make check-chains`) | met |
| Four-state simulation after reset | no control output unknown | passes (`make checks`) | met |
| DRC and LVS | no error class beyond a stock block's | pass (DRC on 39 of 192 windows, as the sign-off draws them) | met |
| Trial metal-only ECO | `frozen` with base layers, setup at SS, hold at SS and FF | `frozen` 7 of 7 and `slack` pass (`signoff/zfw-trial.toml`); new D pin +25.1 ps hold at FF | met, not released |
| Power at the workload | | 50.32 mW at TT, 31.65 mW of it in the SRAMs (estimate) | |
| Hold repair cells | at most 2,560 | 1,831 (`scripts/hold_cells.py`) | met |

The SRAMs come with a typical-only timing view, which the constraints derate by 10%, and with typical
power, to which the specification adds 2.5 mW each. Every timing figure of a path through an SRAM, the
power and the drop therefore rest on that model and are estimates. doc/verification.rst lists what the
benches cover and what they do not. The three mutants that no run tells from the RTL are proved to
change nothing at the block's ports (`make formal`): 96 and 105 in the expansion, where for 105 that
the bank switch ignores an idle read address is read from the RTL, and 19 in the factor's load of the
group's scales, in the functional mode at `LANES` = 3.

What is open or weak: the hold-repair change that the hold trace points to (most functional-path hold
cells sit on ends that already met the margin on the global-route wires) was not tried in a layout
run; the trial ECO took a spare flop and a hold cell but no spare gate and no `axi_clk` spare, and its
database had no DRC, LVS, drop, equivalence or scan run; the latest clock arrival is measured at SS
only; DRC is sampled on 39 of 192 windows (runs/spare_cells.rst, Not run or open).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan and specification (`plan.rst`), ports and registers (`interface.rst`), review findings (`design_review.rst`), integration notes (`integration.rst`), the verification summary (`verification.rst`), the two pictures |
| `model/` | the bit-exact Python model, the group pipeline model, the accuracy sweep and their tests |
| `rtl/` | the SystemVerilog RTL, one module per file; `zfw.sv` is the top |
| `models/` | behavioural models of the SRAM macro and the two kit cells that the RTL instantiates |
| `tb/` | the self-checking top-level testbench, and its copy at one and two lanes |
| `tests/` | unit testbenches, the four-state and scan shift benches, the property proofs behind surviving mutants in `tests/formal/`, generated vectors and broken cases in `tests/cases/` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the layout scripts, one per stage, with their settings (spare clusters among them) in `flow/settings.tcl`, and the views |
| `scripts/` | the plan, SLVT, clock, SRAM-hold and view checks, the hold cell count and trace, the GDS merge and the pictures |
| `eco/` | the trial metal-only ECO on the spare cells, its stages and make rules |
| `signoff/` | the sign-off configuration (`zfw.toml`), the trial's (`zfw-trial.toml`), the specification's locked limits, and the list of open items |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off figures (`signoff.csv`) that `--record` renews |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The tools needed are the sign-off command `signoff`, the synthesis, layout, simulation and equivalence
tools listed in `tools/README.rst`, Verilator, OpenROAD, KLayout, Yosys with SymbiYosys, Python 3 with numpy and pytest, and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

- `make` builds release 3.0 to a routed, filled GDS (`build/pnr/6_final.gds`) with both pictures;
  `make views` writes the hand-off views, the spare map among them, into `build/views`.
- `make ci` is the test command, and `.ci/run` calls it. It runs the testbench under the sign-off
  command (`signoff run signoff/zfw.toml --only lock,design,bench,mutants,coverage`), the top-level
  testbench at one and two lanes (`make bench-lanes`), the model tests, the unit testbenches, the flow
  through placement, equivalence of the placed netlist with the RTL, `signoff run --early` on the placed
  DEF, the plan check with its broken cases and the unpowered-spare case (`make check-spares-fails`).
  The proofs behind the three surviving mutants (`make formal`) run beside these steps. It ends with a
  line `N passed, N failed`; the CI run of commit 57b07d2 took 1,245 s with a sign-off running beside it.
- `make signoff` builds the GDS and, in a scratch worktree, release 2.0's routed DEF as the socket
  (`make socket`), runs the whole sign-off of `signoff/zfw.toml`, then the project's own checks on the
  same layout (four-state and scan shift simulations, SLVT share, clock insertion and skew, the plan
  and chain checks, the views against flat timing, the abutted pair and the SRAM input hold, with its
  failing case on release 2.0's layout), and the trial metal-only ECO with `signoff/zfw-trial.toml`
  (`frozen` and `slack`). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.
- `make equiv` and `make equiv-placed` prove the synthesized and placed netlists equal to the RTL;
  `make hold-trace` traces each hold-repair cell to its paths.

Only `SIGNOFF PASS` from `signoff run signoff/zfw.toml` counts as signed off.
