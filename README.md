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

**Release 2.0, signed off.** Release 2.0 is built from commit 25fe75a on a clean checkout. There,
`make signoff SIGNOFF_FLAGS=--record` gave `SIGNOFF PASS` (sign-off 14) and every project check passed,
`make views` wrote the hand-off views, `make check-views-fails check-pair-fails` failed the broken views
as they must, and `signoff run signoff/zfw.toml --release` gave `SIGNOFF PASS` with 29 checks and
nothing open (sign-off 16). The layout is layout run 13, which the clean checkout rebuilt bit for bit.
`signoff/pending` is empty. The design has one hardened level, so flat timing across a hierarchy does
not apply. runs/release.rst records these runs, and runs/layer_scale.rst the change. The commits after
25fe75a change documents, records and the formal proofs, and no input of synthesis, layout, views or
sign-off.

Release 2.0 gives every layer its own power-of-two scale (doc/plan.rst, Arithmetic), which closes the
design review's C5: one layer 20 dB weaker than the others, layer powers spread over 20 dB and
estimates with an rms of 4 LSB now meet -60 dB, where release 1.1 gave -1.0, -2.6 and -4.0 dB. The RTL
freeze was lifted for this change alone and the RTL is frozen again at commit 15d7cd7, with `LANES` = 3
and the outline of 112.32 x 157.248 um. For the chip:

- The weights and group exponents differ bit for bit from release 1.x for the same estimates and noise
  variance. Ports, pins, the north format (16-bit Q1.15 I/Q, one signed 8-bit group exponent, beat
  order) and the form of the timing views are unchanged.
- The first weight beat of a group leaves 6 cycles later than in release 1.x (3848, 2825 or 2569
  cycles after beat 127 at `LANES` = 1, 2 and 3, doc/interface.rst).
- The power at the workload falls from 52.33 to 50.06 mW and the drop on VDD from 1.96% to 1.93%.

**Release 1.1** is rebuilt bit for bit from commit e5cc656 (layout run 10, sign-off 10 and 11), and
**release 1.0** from commit ddebd87 (layout run 4, sign-off 7 and 8).

Two margins are thin. The static drop on VDD is 1.93% against 2%, and it holds only if the chip feeds
both ends of every M9 strap at the pins and the SRAMs draw no more than their typical power plus 2.5 mW
each, so it is an estimate. Hold at FF is +7.2 ps, on `scan_in[3]` into the scan input of an ingress
flop.

## Targets

Figures are from sign-off 14 and the project's own checks in the same run, on layout run 13
(runs/release.rst), unless the row says otherwise.

| Target | Specification | Measured | State |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +61.7 ps (`core_clk`, `func`) | met |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +26.9 ps at SS, +7.2 ps at FF (thin) | met |
| SLVT share | at most 35% of cells | 2.85% (`make check-slvt`) | met |
| Clock insertion delay at SS | at most 350 ps | 250.0 ps, SRAM clock pins included (`make check-clocks`) | met |
| Clock skew at SS | at most 80 ps | 65.4 ps with SRAM pins (`make check-clocks`) | met |
| Static IR drop per rail | at most 2% | 1.93% VDD (thin, estimate), 1.79% VSS, fed at both ends of every M9 strap | met |
| Forwarded estimate bus | at most 3 cycles, equal in every instance | 2 cycles in every state, every bench run | met |
| Forwarding ranks | within 10 ps | capture and launch clock pins spread 3.5 ps (`make check-clocks`) | met |
| 69 groups of one carrier (`carrier_cycles`) | at most 147,456 cycles | 82,184 (bench, `LANES` = 3); 145,287 and 82,440 at `LANES` = 1 and 2 (`make bench-lanes`) | met |
| Liberty port timing against flat STA | within 10 ps at SS, TT and FF | 6.0 / 3.9 / 2.7 ps over 1,346 arcs (`make check-views`) | met |
| Two abutted instances from the Liberty views | setup and hold met at SS and FF | SS +500.7 / +245.5 ps, TT +656.7 / +169.1 ps, FF +739.2 / +128.4 ps (`make check-pair`) | met |
| East pins at their west twins in the LEF | same offset and layer | 68 of 68 (`make check-views`) | met |
| Cells | about 50,000 (at most 100,000) | 44,659 cells from synthesis, 48,651 placed without taps and fill | met |
| Utilization at the start | 56% when the outline was sized | 58.75% after the scan swap, in the outline sized at the first RTL freeze (`make check-plan`) | outline kept |
| Outline | height 1.4 x width, at most 17,662.1 um2 | 112.32 x 157.248 um, 17,662.1 um2 (sign-off goal) | met |
| Weight accuracy (model) | -60 dB NMSE, worst of 200 channels | worst -64.7 dB over 18 bounded rows, layers up to 20 dB apart and rms down to 4 LSB (doc/plan.rst, Accuracy) | met |
| Coverage | 90% of lines and branches | 99.8% and 99.2% | met |
| Mutants | 85% and 70% caught | 96.7% and 90% | met |
| Scan | 8 chains, balanced within one flop | 1426 to 1427 flops, shift simulation through the routed netlist passes (`make scan-shift`, `make check-chains`) | met |
| Four-state simulation after reset | no control output unknown | passes (`make xprop`) | met |
| DRC and LVS | no error class beyond a stock block's | pass | met |
| Power at the workload | | 50.06 mW at TT, 31.65 mW of it in the SRAMs (estimate) | |
| Power of the per-layer scale | at most +1.0 mW at TT | -2.0 mW at placement (`scripts/placed_power.tcl`), -2.27 mW at sign-off | met |
| Hold repair cells | at most 2,560 | 1,807 (`scripts/hold_cells.py`) | met |

The SRAMs come with a typical-only timing view, which the constraints derate by 10%, and with typical
power, to which the specification adds 2.5 mW each. Every timing figure of a path through an SRAM, the
power and the drop therefore rest on that model and are estimates. The starting utilization is above
the 56% at which the outline was sized, because release 2.0 keeps that outline with about 1,600 more
cells; the plan check holds the start to the plan's 58.75%. doc/verification.rst lists what the benches
cover and what they do not. The three mutants that no run tells from the RTL are proved to change
nothing at the block's ports (`make formal`): 96 and 105 in the expansion, where for 105 that the bank
switch ignores an idle read address is read from the RTL, and 19 in the factor's load of the group's
scales, in the functional mode at `LANES` = 3.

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
| `signoff/` | the sign-off configuration, the specification's locked limits and the list of open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The tools needed are the sign-off command `signoff`, the synthesis, layout, simulation and equivalence
tools listed in `tools/README.rst`, Verilator, OpenROAD, KLayout, Yosys with SymbiYosys, Python 3 with numpy and pytest, and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

- `make` builds the design to a routed, filled GDS (`build/pnr/6_final.gds`) and its picture; `make views` writes the hand-off views into `build/views`.
- `make ci` is the test command. It runs the testbench under the sign-off command
  (`signoff run signoff/zfw.toml --only lock,design,bench,mutants,coverage`), the top-level testbench at one and two lanes (`make bench-lanes`), the model tests, the unit testbenches, the
  proofs behind three surviving mutants (`make formal`), the flow through placement, equivalence of the placed netlist with the RTL, `signoff run --early` on the
  placed DEF and the plan check, and ends with a line `N passed, N failed`. `.ci/run` calls it.
- `make signoff` builds to GDS, runs the whole sign-off and then the project's own checks (four-state and scan shift simulations, SLVT share, clock insertion and skew, the plan and chain checks, the views against flat timing and the abutted pair).

Only `SIGNOFF PASS` from `signoff run signoff/zfw.toml` counts as signed off.
