# Ruzizi-ZFW

The zero-forcing beamforming weight engine of a 32T32R massive-MIMO radio unit, hardened as an ASAP7
macro. For every group of 4 PRBs it takes the SRS channel estimates of one carrier (32 antennas x 8
layers), forms and inverts the Gram matrix with the programmed noise variance, and sends 256
zero-forcing weights north, bit-exact against the model in `model/`. The SoC places four instances in
a row, one per 100 MHz carrier, and the estimate stream passes through each from west to east. One
layout serves two speed grades: `core_clk` at 1,105.92 MHz with `axi_clk` at 552.96 MHz, and the base
grade of 983.04 MHz with 491.52 MHz.

![Routed layout, registers coloured by unit](doc/layout.png)

The picture, drawn by `scripts/layout_picture.tcl` from the routed database of layout run 27 (release
4.0), shows the registers coloured by unit: green `u_forward` (the forwarding flops at the west and east
edges), yellow `u_ingress` and `u_bank_switch` with the four estimate SRAMs in the west column, cyan
`u_gram`, magenta `u_normalize` and `u_factor`, red `u_expansion`, dark green `u_weight_out` with the
two weight SRAMs in the north-east corner, and dark purple `u_control`, `u_axi_regs` and the reset
synchronizers. Other cells are not highlighted.

**Release 4.0, signed off at both grades, every project check passing.** Release 4.0 is the 1,105.92
MHz speed grade in the same socket: release 3.1's function (the group error flag included) in the RTL,
laid out again from RTL for the next base layers, with the spare cells, and signed off at both grades on
one layout, layout run 27 (doc/plan.rst, Release 4.0). It is built from commit 83e7ebd on a clean
checkout, which rebuilt layout run 27 bit for bit (DEF MD5 `7b8e50e54c1218fda83ca9662548adbe`). There
`make signoff SIGNOFF_FLAGS=--record` gave `SIGNOFF PASS` of `signoff/zfw_1106.toml` (sign-off 33, 29
checks) and of `signoff/zfw.toml` (sign-off 34, 29 checks), and every project check that it runs
passed. `signoff run signoff/zfw_1106.toml --release` gave `SIGNOFF PASS` with 30 checks, record 16 of
16 and nothing open (sign-off 35). `make views` wrote the hand-off views, and `make equiv` and `make
equiv-placed` passed. `signoff/pending` is empty. runs/speed_grade.rst records the trial and the
closure runs, runs/power_drop.rst the power and drop work and runs/release.rst the release runs. The
commits after 83e7ebd change documents and records only.

For the chip:

- The socket is release 3.0's: outline, pins with their shapes, layers, edges and order, ports, north
  format, forwarded-bus latency, idle latency, port budgets in ps and the Liberty arc set. The
  sign-off holds ports, pins, pin order and outline to release 3.0's routed DEF (layout run 21). The
  LEF's pins equal release 3.1's.
- The base layers are new: every view changes, and the spare map lists five spare clusters with
  `axi_clk` flops on the south edge in place of two (34 clusters, 476 cells).
- Each SRAM is clocked through its own clock gate, so the SRAM power follows the accesses. At the
  workload the block draws 38.24 mW at 1,105.92 MHz and 35.73 mW at 983.04 MHz, against 50.32 mW
  in release 3.1 (doc/integration.rst, Release 4.0).

**Older releases.** Each is rebuilt from its own commit on a clean checkout with `make`.
**Release 3.1** (commit 2c0bf12, layout run 22, sign-off 26 and 27) is the group error flag as a
metal-only ECO on release 3.0's routed layout. **Release 3.0** (commit 3a79c44, layout run 21, sign-off
22 and 23) lays release 2.1's function out again from RTL with the spare cells. **Release 2.1** (commit
9caea7d, layout run 14, sign-off 18 and 19) is the clamped-group counter as a functional ECO on release
2.0's routed layout. **Release 2.0** (commit 25fe75a, layout run 13, sign-off 14 and 16) gives every
layer its own scale. **Release 1.1** (commit e5cc656, layout run 10, sign-off 10 and 11) recovers power
and hold cells on the placement of **release 1.0** (commit ddebd87, layout run 4, sign-off 7 and 8), the
first design.

One margin is thin. Hold at FF is +8.88 ps at both grades, into `u_gram.active[19]`, and the chip's
flat timing may read it a few ps worse. The SRAM timing, power and drop rest on a typical-only SRAM
model and are estimates.

## Targets

Figures are from sign-off 33 (1,105.92 MHz) and 34 (983.04 MHz) and the project's own checks in the same
run, on layout run 27, unless the row says otherwise. They equal those of sign-off 30 and 31 on the same
layout.

| Target | Specification | 1,105.92 MHz | 983.04 MHz | State |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +60.7 ps (`u_normalize`; `north_ready` +61.0 ps) | +173.8 ps | met |
| Setup at TT / FF | slack >= 0 | +138.7 / +181.0 ps | +251.8 / +294.0 ps | met |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +26.9 / +16.3 / +8.88 ps (FF thin, `u_gram.active[19]`) | the same | met |
| 69 groups of one carrier (`carrier_cycles`) | at most 165,888 (150 us) at 1,105.92 MHz, 147,456 at 983.04 MHz | 82,184 cycles, 74.3 us | 82,184 cycles, 83.6 us | met |
| Power at the workload, TT | | 38.24 mW, SRAMs 17.37 mW (estimate) | 35.73 mW (estimate) | |
| Static IR drop per rail, fed at both ends of every M9 strap | at most 2% | 1.234% VDD, 1.131% VSS (estimate) | 1.186% VDD, 1.089% VSS (estimate) | met |
| Two abutted instances from the Liberty views | setup and hold met at SS, TT and FF | SS +418.3 / +246.7, TT +563.1 / +170.5, FF +640.4 / +128.8 ps (`make check-pair`) | SS +531.4 / +246.7, TT +676.2 / +170.5, FF +753.4 / +128.8 ps (`make check-pair-base`) | met |

| Target | Specification | Measured | State |
|---|---|---|---|
| Hold at FF into the SRAM inputs | at least 15 ps | +23.6 ps (`make check-sram-hold`), the SRAM clocks gated | met |
| SLVT share | at most 35% of cells | 3.01%, 1,550 of 51,452 (`make check-slvt`) | met |
| Clock insertion delay at SS | at most 350 ps | 245.0 ps, SRAM clock pins included (`make check-clocks`) | met |
| Clock skew at SS | at most 80 ps | 61.0 ps with SRAM pins (`make check-clocks`); 40.0 ps as the sign-off reads it | met |
| Forwarded estimate bus | at most 3 cycles, equal in every instance | 2 cycles in every state, every bench run | met |
| Forwarding ranks | within 10 ps | capture and launch clock pins spread 5.2 ps (`make check-clocks`) | met |
| Idle latency | 3,848 / 2,825 / 2,569 cycles at `LANES` = 1 / 2 / 3 | exactly, in the bench and `make bench-lanes` | met |
| Liberty port timing against flat STA | within 10 ps at SS, TT and FF | SS 2.05 ps, TT 0.50 ps, FF 0.37 ps over 1,346 arcs (`make check-views`) | met |
| East pins at their west twins in the LEF | same offset and layer | 68 of 68 (`make check-views`) | met |
| Same socket as release 3.0 | ports, pins, pin order, outline | `frozen` 4 of 4, 0 changes, against layout run 21's routed DEF, in both sign-offs | met |
| Cells | about 50,000 (at most 100,000) | 46,263 from synthesis, 51,452 placed without taps and fill, the 476 spares among them | met |
| Hold-repair cells | at most 2,560 | 1,413 (`scripts/hold_cells.py`), after 823 were taken out on extracted wires | met |
| Spare cells | 29 grid clusters; more `axi_clk` flops and AND/OR-type cells on the south edge | 34 clusters of 14 LVT cells, five on the south edge, 476 cells, within 1.64 um of their points (`make check-plan`) | met |
| Utilization at the start | 58.75 +/- 2% | 59.83% after the scan swap (`make check-plan`) | met |
| Outline | height 1.4 x width, at most 17,662.1 um2 | 112.32 x 157.248 um, 17,662.1 um2 (sign-off goal) | met |
| Weight accuracy (model) | -60 dB NMSE, worst of 200 channels | worst -64.7 dB over 18 bounded rows, layers up to 20 dB apart and rms down to 4 LSB (doc/plan.rst, Accuracy) | met |
| `GROUPS_CLAMPED` and `GROUP_ERROR` | after every group, the interface's cases | every run of the sign-off's bench at 3 lanes and `make bench-lanes` at 1 and 2; unit benches | met |
| Coverage | 90% of lines and branches | 99.92% and 99.25% | met |
| Mutants | 85% and 70% caught | 96.7% and 90%; survivors 19, 96 and 105 proved (`make formal`) | met |
| Scan | 8 chains, balanced within one flop | 1442 to 1443 flops with the 34 spare flops; shift simulation through the routed netlist passes (`make final-checks`) | met |
| Four-state simulation after reset | no control output or gate enable unknown | passes, 6 SRAM and 114 clock-gate enables (`make final-checks`) | met |
| DRC and LVS | no error class beyond a stock block's | pass in both sign-offs | met |
| Equivalence | synthesized and placed netlists equal to the RTL | `make equiv` and `make equiv-placed` pass; the sign-off's `equiv` and `rtl` pass | met |

The SRAMs come with a typical-only timing view, which the constraints derate by 10%, and with typical
power, to which the specification adds 2.5 mW each. Every timing figure of a path through an SRAM, the
power and the drop therefore rest on that model and are estimates. doc/verification.rst lists what the
benches cover and what they do not. The three mutants that no run tells from the RTL are proved to
change nothing at the block's ports (`make formal`): 96 and 105 in the expansion, where for 105 that
the bank switch ignores an idle read address is read from the RTL, and 19 in the factor's load of the
group's scales, in the functional mode at `LANES` = 3.

What is open or weak:

- The SRAM timing, power and drop rest on a typical-only model.
- The sign-off samples DRC windows, so each run checks the deck on part of the die only.
- The SRAM clock gates were checked for their edges at RTL with zero delay; their saving is known only
  from the sign-off's power and drop.
- `scan_out[2]` and `scan_out[7]` are driven by hold cells (HB1xp67), which allow 23.04 fF of load in
  the models (doc/integration.rst, Known limits).
- Up to release 4.0's first release run, `make check-views` looked the models' clock-to-output up at
  the external load alone and left out the output pin's own capacitance, which the chip's timer adds.
  It read `scan_out[2]` 12.10 ps early at SS on layout run 27 and failed it, although the model agrees
  with flat timing within 0.2 ps there. The figures of older releases' view checks came from that
  lookup.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan and specification (`plan.rst`), ports and registers (`interface.rst`), review findings (`design_review.rst`), integration notes (`integration.rst`), the verification summary (`verification.rst`), the pictures |
| `model/` | the bit-exact Python model, the group pipeline model, the accuracy sweep and their tests |
| `rtl/` | the SystemVerilog RTL, one module per file; `zfw.sv` is the top |
| `models/` | behavioural models of the SRAM macro and the two kit cells that the RTL instantiates |
| `tb/` | the self-checking top-level testbench, and its copy at one and two lanes |
| `tests/` | unit testbenches, the four-state and scan shift benches, the property proofs behind surviving mutants in `tests/formal/`, generated vectors and broken cases in `tests/cases/` |
| `constraints/` | `func_1106.sdc` (1,105.92 MHz), `func.sdc` (983.04 MHz), which differ in their periods only, and `shift.sdc` |
| `flow/` | the layout scripts, one per stage, with their settings (spare clusters among them) in `flow/settings.tcl`, and the views |
| `scripts/` | the plan, SLVT, clock, SRAM-hold and view checks, the paths by unit, the hold cell count and trace, the GDS merge and the pictures |
| `signoff/` | the sign-off configurations of the two grades (`zfw_1106.toml`, `zfw.toml`), the specification's locked limits, and the list of open items |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off figures (`signoff.csv`) that `--record` renews |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

`design.json` describes the design at the base grade and `design_1106.json` at 1,105.92 MHz; they differ
in the clock periods and the flow's SDC only.

## Building and testing

The tools needed are the sign-off command `signoff`, the synthesis, layout, simulation and equivalence
tools listed in `tools/README.rst`, Verilator, OpenROAD, KLayout, Yosys with SymbiYosys, Python 3 with
numpy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

- `make` builds release 4.0 to a routed, filled GDS (`build/pnr/6_final.gds`) with its pictures.
  `make views` writes the hand-off views into `build/views`: GDS, LEF, netlist, SPEF, the SDCs of both
  grades and of the shift mode, Liberty at SS, TT and FF, and the spare map.
- `make ci` is the test command, and `.ci/run` calls it. It runs the testbench under the sign-off
  command at the grade (`signoff run signoff/zfw_1106.toml --only lock,design,bench,mutants,coverage`),
  the top-level testbench at one and two lanes (`make bench-lanes`), the model tests and unit
  testbenches (`make model unit`), the flow through placement at the grade's constraints, equivalence of
  the placed netlist with the RTL, `signoff run --early` on the placed DEF, and the plan check with its
  broken cases and the unpowered-spare case. The proofs behind the three surviving mutants (`make
  formal`) run beside these steps. It ends with a line `N passed, N failed`; on a clean checkout of 209571e with an empty environment it gave 12 passed, 0 failed in 1,265 s, with a sign-off running beside it.
- `make signoff` builds release 4.0 and runs the whole sign-off of `signoff/zfw_1106.toml` and then of
  `signoff/zfw.toml` on the same layout, then the project's own checks (four-state and scan shift
  simulations, SLVT share, clock insertion and skew, the clock arrivals at TT and FF, the plan check, the
  SRAM input hold with its failing case on release 2.0's layout, the views against flat timing, and the
  abutted pair at both grades with its broken case). `make socket` rebuilds release 3.0's routed DEF
  from commit 3a79c44 for the sign-off's `[frozen]` table, and release 2.0's from commit 25fe75a for the
  failing case; both must come out bit for bit. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.
- `make equiv` and `make equiv-placed` prove the synthesized and placed netlists equal to the RTL;
  `make paths` counts the setup endpoints under `PATHS_BELOW` ps by unit; `make hold-trace` traces each
  hold-repair cell to its paths. The trial ran as `make final LAYOUT_DIR=build/trial/pnr
  LAYOUT_RECOVER=off`, and `signoff run ... -D layout=FOLDER` judges such a layout.

Only `SIGNOFF PASS` from `signoff run signoff/zfw_1106.toml` counts as signed off at 1,105.92 MHz, and
from `signoff/zfw.toml` at 983.04 MHz.
