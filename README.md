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

**Release 2.1, signed off.** Release 2.1 adds one read-only register, `GROUPS_CLAMPED` at 0x02C, as a
functional ECO on the routed layout of release 2.0. Release 2.1 is built from commit 9caea7d on a
clean checkout. There, `make signoff SIGNOFF_FLAGS=--record` rebuilt release 2.0's layout (layout run 13,
bit for bit), applied the ECO (layout run 14, bit for bit) and gave `SIGNOFF PASS` on the ECO'd design
(sign-off 18), with every project check passing. `make views` wrote the hand-off views from the ECO'd
layout, `make check-views-fails check-pair-fails` failed the broken views as they must, and
`signoff run signoff/zfw-eco.toml --release` gave `SIGNOFF PASS` with 30 checks and nothing open (sign-off 19).
`signoff/pending` is empty. The design has one hardened level, so flat timing across a hierarchy does
not apply. runs/eco_counter.rst records the ECO and runs/release.rst the release runs. The commits after
9caea7d change documents, records, the ECO's picture and tools/README.rst, and no input of synthesis,
layout, views or sign-off.

`GROUPS_CLAMPED` counts the groups whose weights are not zero-forcing weights: a pivot of the
factorization was clamped, a kept narrowing of the factor saturated, or a weight saturated (doc/interface.rst,
Clamped groups). The change is made in the ECO form: release 2.0's RTL, testbench, bench data,
constraints and stage scripts stay as they are, and every RTL, model and test change is a patch in
`eco/` that make applies to a copy (doc/plan.rst, ECO of release 2.1). The ECO's own sign-off
configuration, `signoff/zfw-eco.toml`, includes the same locked limits and holds the layout to release
2.0's with a `[frozen]` table: no cell of release 2.0 moved or changed size, 396 cells were added and
116 removed, and 1,120 nets were rerouted. For the chip:

- Offset 0x02C answers `OKAY` with the count, where it answered `SLVERR` in release 2.0.
- Ports, pins and their order, the outline, the north format, the weights, the latency and the form of
  the timing views are unchanged.

**Release 2.0** is rebuilt bit for bit from commit 25fe75a (layout run 13, sign-off 14 and 16). This
checkout still builds its layout as the ECO's start, and `make signoff-base` on it gave `SIGNOFF PASS`
with 29 checks (sign-off 20, at commit c1ab0af, on the working build), with lock and record passing
and every project check of release 2.0 passing. **Release 1.1** is rebuilt from commit e5cc656
(layout run 10, sign-off 10 and 11), and **release 1.0** from commit ddebd87 (layout run 4, sign-off 7
and 8).

Two margins are thin. The static drop on VDD is 1.93% against 2%, and it holds only if the chip feeds
both ends of every M9 strap at the pins and the SRAMs draw no more than their typical power plus 2.5 mW
each, so it is an estimate. Hold at FF is +9.3 ps, into a write-data pin of a weight SRAM, with
estimated SRAM timing.

doc/eco_cells.png, drawn by `eco/picture.tcl` from layout run 14, shows the cells that the ECO added:
the copied logic in green and the new flops in yellow, near the factor unit, the expansion and the
control and register logic on the south edge.

## Targets

Figures are from sign-off 18 and the project's own checks in the same run, on layout run 14
(runs/release.rst), unless the row says otherwise.

| Target | Specification | Measured | State |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +51.9 ps (`core_clk`, `func`) | met |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +27.4 ps at SS, +9.3 ps at FF (thin, SRAM estimate) | met |
| SLVT share | at most 35% of cells | 2.88% (`make check-slvt`) | met |
| Clock insertion delay at SS | at most 350 ps | 250.3 ps, SRAM clock pins included (`make check-clocks`) | met |
| Clock skew at SS | at most 80 ps | 65.5 ps with SRAM pins (`make check-clocks`) | met |
| Static IR drop per rail | at most 2% | 1.93% VDD (thin, estimate), 1.79% VSS, fed at both ends of every M9 strap | met |
| Forwarded estimate bus | at most 3 cycles, equal in every instance | 2 cycles in every state, every bench run | met |
| Forwarding ranks | within 10 ps | capture and launch clock pins spread 3.5 ps (`make check-clocks`) | met |
| 69 groups of one carrier (`carrier_cycles`) | at most 147,456 cycles | 82,184 (bench, `LANES` = 3); 145,287 and 82,440 at `LANES` = 1 and 2 (`make eco-bench-lanes`) | met |
| Liberty port timing against flat STA | within 10 ps at SS, TT and FF | 6.0 / 3.9 / 2.7 ps over 1,346 arcs (`make check-views`) | met |
| Two abutted instances from the Liberty views | setup and hold met at SS and FF | SS +500.7 / +245.5 ps, TT +656.6 / +169.2 ps, FF +739.2 / +128.4 ps (`make check-pair`) | met |
| East pins at their west twins in the LEF | same offset and layer | 68 of 68 (`make check-views`) | met |
| Cells | about 50,000 (at most 100,000) | 45,136 cells from the patched RTL's synthesis, 48,931 placed without taps and fill | met |
| Utilization at the start | 56% when the outline was sized | 58.75% after the scan swap, in the outline sized at the first RTL freeze (`make eco-check-plan`) | outline kept |
| Outline | height 1.4 x width, at most 17,662.1 um2 | 112.32 x 157.248 um, 17,662.1 um2 (sign-off goal) | met |
| ECO against release 2.0 | ports, pins, order, outline, placement, clock tree frozen | `frozen` 7 of 7; cells moved 0, resized 0, added 396 (goal 450), removed 116 (goal 130), nets rerouted 1,120 (goal 1,400) | met |
| Weight accuracy (model) | -60 dB NMSE, worst of 200 channels | worst -64.7 dB over 18 bounded rows, layers up to 20 dB apart and rms down to 4 LSB (doc/plan.rst, Accuracy) | met |
| `GROUPS_CLAMPED` against the model | after every group, `LANES` = 1, 2 and 3 | every run of the sign-off's bench at 3 and `make eco-bench-lanes` at 1 and 2 | met |
| Coverage | 90% of lines and branches | 99.9% and 99.4% (patched RTL) | met |
| Mutants | 85% and 70% caught | 96.7% and 90% (drawn on the patched RTL) | met |
| Scan | 8 chains, balanced within one flop | 1429 to 1430 flops, shift simulation through the ECO netlist passes (`make eco-checks`, `make eco-check-chains`) | met |
| Four-state simulation after reset | no control output unknown | passes on the patched RTL (`make eco-checks`) | met |
| DRC and LVS | no error class beyond a stock block's | pass | met |
| Power at the workload | | 50.11 mW at TT, 31.65 mW of it in the SRAMs (estimate) | |
| Hold repair cells | at most 2,560 | 1,808 (`scripts/hold_cells.py`) | met |

The SRAMs come with a typical-only timing view, which the constraints derate by 10%, and with typical
power, to which the specification adds 2.5 mW each. Every timing figure of a path through an SRAM, the
power and the drop therefore rest on that model and are estimates. The starting utilization is above
the 56% at which the outline was sized, because release 2.0 keeps that outline with about 1,600 more
cells; the plan check holds the start to the plan's 58.75%. doc/verification.rst lists what the benches
cover and what they do not. The three mutants that no run tells from the RTL are the same in release
2.0 and on the patched RTL, and are proved to change nothing at the block's ports (`make formal`,
`make eco-formal`): 96 and 105 in the expansion, where for 105 that the bank switch ignores an idle
read address is read from the RTL, and 19 in the factor's load of the group's scales, in the
functional mode at `LANES` = 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan and specification (`plan.rst`), ports and registers (`interface.rst`), review findings (`design_review.rst`), integration notes (`integration.rst`), the verification summary (`verification.rst`) |
| `model/` | the bit-exact Python model, the group pipeline model, the accuracy sweep and their tests |
| `rtl/` | the SystemVerilog RTL, one module per file; `zfw.sv` is the top |
| `models/` | behavioural models of the SRAM macro and the two kit cells that the RTL instantiates |
| `tb/` | the self-checking top-level testbench |
| `tests/` | unit testbenches, the four-state and scan shift benches, the property proofs behind surviving mutants in `tests/formal/`, generated vectors in `tests/cases/` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the layout scripts, one per stage, with their settings in `flow/settings.tcl` |
| `scripts/` | the plan, SLVT, clock and view checks, the hold cell count and the layout picture |
| `eco/` | the ECO of release 2.1: the patches of the RTL, model and tests, the ECO stages and their make rules |
| `signoff/` | the sign-off configurations of release 2.0 (`zfw.toml`) and of the ECO'd design (`zfw-eco.toml`), the specification's locked limits and the list of open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The tools needed are the sign-off command `signoff`, the synthesis, layout, simulation and equivalence
tools listed in `tools/README.rst`, Verilator, OpenROAD, KLayout, Yosys with SymbiYosys, Python 3 with numpy and pytest, and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

- `make` builds release 2.0 to a routed, filled GDS (`build/pnr/6_final.gds`) with its picture, then
  applies the ECO (`build/eco/pnr/6_final.gds`, `make eco`); `make views` writes the hand-off views of
  the ECO'd design into `build/views`.
- `make ci` is the test command. It runs release 2.0's testbench under the sign-off command
  (`signoff run signoff/zfw.toml --only lock,design,bench,mutants,coverage`), the top-level testbench at one and two lanes (`make bench-lanes`), the model tests, the unit testbenches, the
  proofs behind three surviving mutants (`make formal`), the flow through placement, equivalence of the placed netlist with the RTL, `signoff run --early` on the
  placed DEF and the plan check. On the patched copy it then checks that a patch whose context moved fails
  to apply (`make eco-src-fails`), runs the sign-off's bench and coverage (`make eco-bench`), the model,
  the unit testbenches, the top level at one and two lanes and the patched RTL's synthesis, and ends with
  a line `N passed, N failed`. `.ci/run` calls it.
- `make signoff` builds to the ECO'd GDS, runs the whole sign-off of `signoff/zfw-eco.toml` and then the
  project's own checks on the ECO'd layout (four-state and scan shift simulations, SLVT share, clock
  insertion and skew, the plan and chain checks, the views against flat timing and the abutted pair).
  `make signoff-base` does the same for release 2.0 with `signoff/zfw.toml`, and `make eco-formal` runs
  the proofs on the patched RTL.

Only `SIGNOFF PASS` from `signoff run signoff/zfw-eco.toml` counts as signed off for release 2.1.
