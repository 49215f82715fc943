# Ruzizi-ZFW

The zero-forcing beamforming weight engine of a 32T32R massive-MIMO radio unit, hardened as an ASAP7
macro at 983.04 MHz. For every group of 4 PRBs it takes the SRS channel estimates of one carrier
(32 antennas x 8 layers), forms and inverts the Gram matrix with the programmed noise variance, and
sends 256 zero-forcing weights north, bit-exact against the model in `model/`. The SoC places four
instances in a row, one per 100 MHz carrier, and the estimate stream passes through each from west to
east.

![Routed layout, registers coloured by unit](doc/layout.png)

The picture is drawn by `scripts/layout_picture.tcl` from the routed database of run 3.

**Not signed off.** The last whole `signoff run` (sign-off 2, on layout run 3 built from commit
2d59fa6) passed 26 checks and failed two: `structure`, which passes since with the `[[allow]]` entries
of commit 1475794, and `ir`, where the static drop is 8.05% on VDD against the specification's 2%. The
open items, each with its figure, are in `signoff/pending`. The RTL is frozen at commit 0dba86d with
`LANES` = 3 and an outline of 112.32 x 157.248 um. The design has one hardened level, so flat timing
across a hierarchy does not apply.

## Targets

Figures are from sign-off 2 and from the project's own checks on layout run 3 (runs/runs.rst), unless
the row says otherwise.

| Target | Specification | Measured | State |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +43.4 ps (`core_clk`, `func`) | met |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +21.9 ps at SS, +5.6 ps at FF | met |
| SLVT share | at most 35% of cells | 8.57% (`make check-slvt`) | met |
| Clock insertion delay at SS | at most 350 ps | 239.4 ps, SRAM clock pins included (`make check-clocks`) | met |
| Clock skew at SS | at most 80 ps | 61.3 ps with SRAM pins, 25 ps over registers (sign-off) | met |
| Static IR drop per rail | at most 2% | 8.05% VDD, 6.28% VSS | **open** |
| Forwarded estimate bus | at most 3 cycles, equal in every instance | 2 cycles in every state, every bench run | met |
| 69 groups of one carrier (`carrier_cycles`) | at most 147,456 cycles | 82,178 (bench, `LANES` = 3) | met |
| Liberty port timing against flat STA | within 10 ps | not built yet | **open** |
| Two abutted instances at SS and FF | setup and hold met | not built yet | **open** |
| Cells | about 50,000 (at most 100,000) | 42,863 logic cells | met |
| Utilization at the start | 56% | 57.3% after the scan swap (`make check-plan`) | met |
| Outline | height 1.4 x width | 112.32 x 157.248 um | met |
| Weight accuracy (model) | -60 dB NMSE | worst -60.6 dB over 800 random channels | met, layers within 10 dB |
| Coverage | 90% of lines and branches | 100% and 100% | met |
| Mutants | 85% and 70% caught | 96.7% and 90% | met |
| Scan | 8 chains, balanced within one flop | 1394 to 1395 flops, shift simulation passes (`make scan-shift`) | met |
| Four-state simulation after reset | no control output unknown | passes (`make xprop`) | met |
| DRC and LVS | no error class beyond a stock block's | pass | met |
| Power at the workload | | 52.3 mW at TT, 31.6 mW of it in the SRAMs | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan and specification (`plan.rst`), ports and registers (`interface.rst`), review findings (`design_review.rst`), integration notes (`integration.rst`) |
| `model/` | the bit-exact Python model, the group pipeline model, the accuracy sweep and their tests |
| `rtl/` | the SystemVerilog RTL, one module per file; `zfw.sv` is the top |
| `models/` | behavioural models of the SRAM macro and the two kit cells that the RTL instantiates |
| `tb/` | the self-checking top-level testbench |
| `tests/` | unit testbenches, the four-state and scan shift benches, generated vectors in `tests/cases/` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the layout scripts, one per stage, with their settings in `flow/settings.tcl` |
| `scripts/` | the plan, SLVT and clock checks and the layout picture |
| `signoff/` | the sign-off configuration, the specification's locked limits and the list of open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The tools needed are the sign-off command `signoff`, the synthesis, layout, simulation and equivalence
tools listed in `tools/README.rst`, Verilator, OpenROAD, KLayout, Python 3 with numpy and pytest, and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

- `make` builds the design to a routed, filled GDS (`build/pnr/6_final.gds`) and its picture; `make views` writes the hand-off views into `build/views`.
- `make ci` is the test command. It runs the testbench under the sign-off command
  (`signoff run signoff/zfw.toml --only lock,design,bench,mutants,coverage`), the model tests, the unit testbenches, the
  flow through placement, equivalence of the placed netlist with the RTL, `signoff run --early` on the
  placed DEF and the plan check, and ends with a line `N passed, N failed`. `.ci/run` calls it.
- `make signoff` builds to GDS, runs the whole sign-off and then the project's own checks (four-state and scan shift simulations, SLVT share, clock insertion and skew, the plan check, the views against flat timing and the abutted pair).

Only `SIGNOFF PASS` from `signoff run signoff/zfw.toml` counts as signed off.
