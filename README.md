# Ruzizi-ZFW

The zero-forcing beamforming weight engine of a 32T32R massive-MIMO radio unit, hardened as an ASAP7
macro at 983.04 MHz. For every group of 4 PRBs it takes the SRS channel estimates of one carrier
(32 antennas x 8 layers), forms and inverts the Gram matrix with the programmed noise variance, and
sends 256 zero-forcing weights north, bit-exact against the model in `model/`. The SoC places four
instances in a row, one per 100 MHz carrier, and the estimate stream passes through each from west to
east.

![Routed layout, registers coloured by unit](doc/layout.png)

The picture is drawn by `scripts/layout_picture.tcl` from the routed database of run 4.

**Not signed off.** The sign-off command gives `SIGNOFF PASS` (sign-off 5, 28 checks, on layout run 4
built from commit bb6a2a1, with the feed points of commit 075d930). One of the project's own checks
still fails: the Liberty models lie up to 22.2 ps from flat timing on AXI address arcs, against 10 ps,
so the hand-off is not signed off. The open items, each with its figure, are in `signoff/pending`. The
RTL is frozen at commit 0dba86d with `LANES` = 3 and an outline of 112.32 x 157.248 um. The design has
one hardened level, so flat timing across a hierarchy does not apply.

## Targets

Figures are from sign-off 5 and from the project's own checks on layout run 4 (runs/runs.rst), unless
the row says otherwise.

| Target | Specification | Measured | State |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +53.4 ps (`core_clk`, `func`) | met |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +21.2 ps at SS, +7.9 ps at FF | met |
| SLVT share | at most 35% of cells | 11.46% (`make check-slvt`) | met |
| Clock insertion delay at SS | at most 350 ps | 238.1 ps, SRAM clock pins included (`make check-clocks`) | met |
| Clock skew at SS | at most 80 ps | 70.0 ps with SRAM pins, 25.9 ps over registers (sign-off) | met |
| Static IR drop per rail | at most 2% | 1.96% VDD, 1.82% VSS, fed at both ends of every M9 strap | met |
| Forwarded estimate bus | at most 3 cycles, equal in every instance | 2 cycles in every state, every bench run | met |
| 69 groups of one carrier (`carrier_cycles`) | at most 147,456 cycles | 82,178 (bench, `LANES` = 3) | met |
| Liberty port timing against flat STA | within 10 ps | up to 22.2 ps at SS on AXI address arcs, 4.5 ps elsewhere (`make check-views`) | **open** |
| Two abutted instances from the Liberty views | setup and hold met at SS and FF | SS +514.9 / +255.8 ps, FF +747.1 / +134.4 ps (`make check-pair`) | met |
| East pins at their west twins in the LEF | same offset and layer | 68 of 68 (`make check-views`) | met |
| Cells | about 50,000 (at most 100,000) | 42,863 logic cells | met |
| Utilization at the start | 56% | 57.3% after the scan swap (`make check-plan`) | met |
| Outline | height 1.4 x width | 112.32 x 157.248 um | met |
| Weight accuracy (model) | -60 dB NMSE | worst -60.6 dB over 800 random channels | met, layers within 10 dB |
| Coverage | 90% of lines and branches | 100% and 100% | met |
| Mutants | 85% and 70% caught | 96.7% and 90% | met |
| Scan | 8 chains, balanced within one flop | 1394 to 1395 flops, shift simulation passes (`make scan-shift`) | met |
| Four-state simulation after reset | no control output unknown | passes (`make xprop`) | met |
| DRC and LVS | no error class beyond a stock block's | pass | met |
| Power at the workload | | 52.6 mW at TT, 31.6 mW of it in the SRAMs | |

The SRAMs come with a typical-only timing view, which the constraints derate by 10%, and with typical
power, to which the specification adds 2.5 mW each. Every timing figure of a path through an SRAM, the
power and the drop therefore rest on that model and are estimates. The accuracy bound holds for layers
within 10 dB of each other; a weaker layer saturates the inverse (doc/design_review.rst, C5).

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
