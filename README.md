# Ruzizi-ZFW

The zero-forcing beamforming weight engine of a 32T32R massive-MIMO radio unit, hardened as an ASAP7
macro at 983.04 MHz. For every group of 4 PRBs it takes the SRS channel estimates of one carrier
(32 antennas x 8 layers), forms and inverts the Gram matrix with the programmed noise variance, and
sends 256 zero-forcing weights north, bit-exact against the model in `model/`. The SoC places four
instances in a row, one per 100 MHz carrier, and the estimate stream passes through each from west to
east.

![Routed layout, registers coloured by unit](doc/layout.png)

The picture, drawn by `scripts/layout_picture.tcl` from the routed database of layout run 10, shows the
registers coloured by unit: green `u_forward` (the forwarding flops at the west and east edges),
yellow `u_ingress` and `u_bank_switch` with the four estimate SRAMs in the west column, cyan `u_gram`,
magenta `u_normalize` and `u_factor`, red `u_expansion`, dark green `u_weight_out` with the two weight
SRAMs in the north-east corner, and dark purple `u_control`, `u_axi_regs` and the reset synchronizers.
Other cells are not highlighted.

**Release 1.1, signed off.** Release 1.1 is built from commit e5cc656 on a clean checkout. There,
`make signoff SIGNOFF_FLAGS=--record` gave `SIGNOFF PASS` (sign-off 10, 28 checks, the outline goal
among them) and every project check passed, `make views` wrote the hand-off views, and `signoff run
signoff/zfw.toml --release` gave `SIGNOFF PASS` (29 checks, nothing open) (sign-off 11). The layout is layout run 10. It keeps the
placement, the RTL and the constraints of release 1.0 and recovers what hold repair had spent: the scan
chains are ordered along the clock tree, the forwarding ports' hold cells are trimmed with FF timed
alone, only hold repair uses the hold cells, and SLVT cells go to LVT after routing where the slack
allows. Hold repair adds 1,930 cells instead of 5,156, the SLVT share is 2.46% instead of 11.46%, and
the power at the workload is 52.33 mW instead of 52.55 mW (runs/power_recovery.rst). `signoff/pending`
is empty. The RTL is frozen at commit 0dba86d with `LANES` = 3 and an outline of 112.32 x 157.248 um.
The design has one hardened level, so flat timing across a hierarchy does not apply. runs/release.rst
records these runs. The commits after e5cc656 change documents and records, and no input of
synthesis, layout, views or sign-off.

**Release 1.0** is rebuilt bit for bit from commit ddebd87 (layout run 4, sign-off 7 and 8).

Two margins are thin. The static drop on VDD is 1.96% against 2%, and it holds only if the chip feeds
both ends of every M9 strap at the pins and the SRAMs draw no more than their typical power plus 2.5 mW
each. Hold at FF is +9.2 ps, on a write-data pin of a weight SRAM whose timing view is typical only.
Both are estimates that rest on that view.

## Targets

Figures are from sign-off 10 and the project's own checks in the same run, on layout run 10
(runs/release.rst), unless the row says otherwise.

| Target | Specification | Measured | State |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +62.3 ps (`core_clk`, `func`) | met |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +25.4 ps at SS, +9.2 ps at FF (thin, SRAM path, estimate) | met |
| SLVT share | at most 35% of cells | 2.46% (`make check-slvt`) | met |
| Clock insertion delay at SS | at most 350 ps | 241.1 ps, SRAM clock pins included (`make check-clocks`) | met |
| Clock skew at SS | at most 80 ps | 71.7 ps with SRAM pins (`make check-clocks`) | met |
| Static IR drop per rail | at most 2% | 1.96% VDD (thin, estimate), 1.82% VSS, fed at both ends of every M9 strap | met |
| Forwarded estimate bus | at most 3 cycles, equal in every instance | 2 cycles in every state, every bench run | met |
| Forwarding ranks | within 10 ps | capture and launch clock pins spread 3.6 ps (`make check-clocks`) | met |
| 69 groups of one carrier (`carrier_cycles`) | at most 147,456 cycles | 82,178 (bench, `LANES` = 3) | met |
| Liberty port timing against flat STA | within 10 ps at SS, TT and FF | 7.1 / 4.6 / 3.3 ps over 1,346 arcs (`make check-views`) | met |
| Two abutted instances from the Liberty views | setup and hold met at SS and FF | SS +530.1 / +243.3 ps, TT +676.7 / +168.2 ps, FF +754.6 / +128.1 ps (`make check-pair`) | met |
| East pins at their west twins in the LEF | same offset and layer | 68 of 68 (`make check-views`) | met |
| Cells | about 50,000 (at most 100,000) | 42,863 logic cells from synthesis, 47,815 placed without taps and fill | met |
| Utilization at the start | 56% | 57.3% after the scan swap (`make check-plan`) | met |
| Outline | height 1.4 x width, at most 17,662.1 um2 | 112.32 x 157.248 um, 17,662.1 um2 (sign-off goal) | met |
| Weight accuracy (model) | -60 dB NMSE | worst -60.6 dB over 800 random channels | met, layers within 10 dB |
| Coverage | 90% of lines and branches | 100% and 100% | met |
| Mutants | 85% and 70% caught | 96.7% and 90% | met |
| Scan | 8 chains, balanced within one flop | 1394 to 1395 flops, shift simulation through the routed netlist passes (`make scan-shift`, `make check-chains`) | met |
| Four-state simulation after reset | no control output unknown | passes (`make xprop`) | met |
| DRC and LVS | no error class beyond a stock block's | pass | met |
| Power at the workload | | 52.33 mW at TT, 31.65 mW of it in the SRAMs (estimate) | |
| Hold repair cells (recovery) | at most 2,560 | 1,930 (`scripts/hold_cells.py`) | met |

The SRAMs come with a typical-only timing view, which the constraints derate by 10%, and with typical
power, to which the specification adds 2.5 mW each. Every timing figure of a path through an SRAM, the
power and the drop therefore rest on that model and are estimates. The accuracy bound holds for layers
within 10 dB of each other; a weaker layer saturates the inverse (doc/design_review.rst, C5, open).
doc/verification.rst lists what the benches cover and what they do not. Of the three mutants that no
run tells from the RTL, two are proved to change nothing that the expansion passes on (`make formal`; for 105, that
the bank switch ignores an idle read address is read from the RTL), and one (28, in the factor's
load) is neither killed nor proved.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan and specification (`plan.rst`), ports and registers (`interface.rst`), review findings (`design_review.rst`), integration notes (`integration.rst`), the verification summary (`verification.rst`) |
| `model/` | the bit-exact Python model, the group pipeline model, the accuracy sweep and their tests |
| `rtl/` | the SystemVerilog RTL, one module per file; `zfw.sv` is the top |
| `models/` | behavioural models of the SRAM macro and the two kit cells that the RTL instantiates |
| `tb/` | the self-checking top-level testbench |
| `tests/` | unit testbenches, the four-state and scan shift benches, the expansion's property proofs in `tests/formal/`, generated vectors in `tests/cases/` |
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
  (`signoff run signoff/zfw.toml --only lock,design,bench,mutants,coverage`), the model tests, the unit testbenches, the
  proofs of the expansion's invariants behind two surviving mutants (`make formal`), the flow through placement, equivalence of the placed netlist with the RTL, `signoff run --early` on the
  placed DEF and the plan check, and ends with a line `N passed, N failed`. `.ci/run` calls it.
- `make signoff` builds to GDS, runs the whole sign-off and then the project's own checks (four-state and scan shift simulations, SLVT share, clock insertion and skew, the plan and chain checks, the views against flat timing and the abutted pair).

Only `SIGNOFF PASS` from `signoff run signoff/zfw.toml` counts as signed off.
