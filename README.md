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
4.0, whose cells releases 4.1 and 4.2 keep), shows the registers coloured by unit: green `u_forward` (the forwarding flops at the west and east
edges), yellow `u_ingress` and `u_bank_switch` with the four estimate SRAMs in the west column, cyan
`u_gram`, magenta `u_normalize` and `u_factor`, red `u_expansion`, dark green `u_weight_out` with the
two weight SRAMs in the north-east corner, and dark purple `u_control`, `u_axi_regs` and the reset
synchronizers. Other cells are not highlighted.

**Release 4.2, signed off at both grades, every project check passing.** Release 4.2 sets two rules of
the ingress framing (doc/plan.rst, Release 4.2). A start beat with the open group's tag that is not a
start of this carrier, after a write of `CONTROL` or `CARRIER`, drops the group as aborted, so no group
made of two groups' beats goes north. After a drop, loose beats of a new `CARRIER` are counted in
`BEATS_IGNORED`. It is a metal-only ECO on release 4.1's
routed layout, from the spare cells that release 4.1 left: no cell added, removed, moved or resized,
13 spares taken in g1_1 and g2_1 and 29 nets routed again. One ECO database, layout run 29 (DEF MD5
`a48c8e973d6d62084eba5b7374001092`), is signed off at both grades. `make` rebuilds release 4.0's layout
run 27 bit for bit (DEF MD5 `7b8e50e54c1218fda83ca9662548adbe`), release 4.1's layout run 28 on it bit
for bit (DEF MD5 `9b6d519157643aa3c15234a4dd4c6b89`) and the ECO on that. The release is built from
commit 01e11d7 on a clean checkout. There `make signoff SIGNOFF_FLAGS=--record` gave `SIGNOFF PASS` of `signoff/zfw_1106-framing.toml` (sign-off 49, 29 checks)
and of `signoff/zfw-framing.toml` (sign-off 50, 29 checks), and every project check that it runs passed,
the comparisons with release 4.1 on both timers among them. `signoff run
signoff/zfw_1106-framing.toml --release` gave `SIGNOFF PASS` with 30 checks, record 16 of 16 and nothing
open (sign-off 52). `signoff/pending` is empty. The commits after 01e11d7 change documents and records.
runs/eco_framing.rst records the ECO and runs/release.rst the release runs.

![The change beside the ingress framing: spares taken, spares left and the new nets](doc/eco_framing.png)

The picture, drawn by `eco/picture.tcl` from layout run 29, shows the spares that releases 4.1 and 4.2
took (bright), the spares left (green) and release 4.2's new nets (cyan) between clusters g1_1 and g2_1,
beside the framing flops of `u_ingress`.

For the chip:

- Release 4.0's base layers stand, so a chip taped out with them takes release 4.2 on M1 to M7 and
  their vias alone. The socket, the LEF's pins (353, shape for shape), the port budgets and the
  latency are release 4.0's.
- The interface changes only outside the arrival rule (doc/interface.rst, Group rules): the aborted
  row now names a start beat with the open group's tag.
- Every view is written again from layout run 29, and `zfw_spares_taken.txt` lists the 72 spares that
  releases 4.1 and 4.2 took (59 and 13).

**Older releases.** Each is rebuilt from its own commit on a clean checkout with `make`, and `make`
here still rebuilds releases 4.0 and 4.1 as the base of release 4.2. **Release 4.1** (commit 26ebe5b,
layout run 28, sign-off 38 to 40) adds the error flags by class as a metal-only ECO on release 4.0's
routed layout. **Release 4.0** (commit 83e7ebd, layout run 27, sign-off 33 to 35) is the 1,105.92 MHz grade, laid out again from RTL with the group error flag and
the spare cells for the next base layers. **Release 3.1** (commit 2c0bf12, layout run 22, sign-off 26
and 27) is the group error flag as a metal-only ECO on release 3.0's routed layout. **Release 3.0**
(commit 3a79c44, layout run 21, sign-off 22 and 23) lays release 2.1's function out again from RTL with
the spare cells. **Release 2.1** (commit 9caea7d, layout run 14, sign-off 18 and 19) is the
clamped-group counter as a functional ECO on release 2.0's routed layout. **Release 2.0** (commit
25fe75a, layout run 13, sign-off 14 and 16) gives every layer its own scale. **Release 1.1** (commit
e5cc656, layout run 10, sign-off 10 and 11) recovers power and hold cells on the placement of **release
1.0** (commit ddebd87, layout run 4, sign-off 7 and 8), the first design.

One margin is thin. Hold at FF is +8.88 ps at both grades, into `u_gram.active[19]`, and the chip's
flat timing may read it a few ps worse. The SRAM timing, power and drop rest on a typical-only SRAM
model and are estimates.

## Targets

Figures are from sign-off 49 (1,105.92 MHz) and 50 (983.04 MHz) and the project's own checks in the same `make signoff` run, on layout
run 29, unless the row says otherwise. Release 4.1's figures on layout run 28 (sign-off 38 and 39) are in
runs/eco_framing.rst beside them.

| Target | Specification | 1,105.92 MHz | 983.04 MHz | State |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +60.6 ps (`u_normalize`) | +173.7 ps | met |
| Setup at TT / FF | slack >= 0 | +138.5 / +181.0 ps | +251.5 / +294.0 ps | met |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +26.9 / +16.3 / +8.88 ps (FF thin, `u_gram.active[19]`) | the same | met |
| 69 groups of one carrier (`carrier_cycles`) | at most 165,888 (150 us) at 1,105.92 MHz, 147,456 at 983.04 MHz | 82,184 cycles, 74.3 us | 82,184 cycles, 83.6 us | met |
| Power at the workload, TT | | 38.23 mW, SRAMs 17.37 mW (estimate) | 35.73 mW, SRAMs 17.19 mW (estimate) | |
| Static IR drop per rail, fed at both ends of every M9 strap | at most 2% | 1.234% VDD, 1.131% VSS (estimate) | 1.186% VDD, 1.089% VSS (estimate) | met |
| Two abutted instances from the Liberty views | setup and hold met at SS, TT and FF | SS +418.3 / +246.7, TT +563.1 / +170.5, FF +640.4 / +128.8 ps (`make check-pair`) | SS +531.4 / +246.7, TT +676.2 / +170.5, FF +753.4 / +128.8 ps (`make check-pair-base`) | met |

| Target | Specification | Measured | State |
|---|---|---|---|
| Metal layers only | cells added, removed, moved, resized 0; base layers, placement, clock tree, M8 and M9 of layout run 28, and so of run 27 | 0, 0, 0, 0; `frozen` 9 of 9 in both sign-offs | met |
| Nets rerouted | at most 40 (23 in the change list, and room for neighbours) | 29 | met |
| Setup against release 4.1, flow's timer | worst at least +50.0 ps; under 100 ps in release 4.1, at most 5 ps lost; new or rewired endpoints at least 100 ps | worst +54.8 ps (release 4.1 +55.0), largest loss 0.8 ps under 100 ps, changed D pins at least 138.1 ps (`make eco-setup`) | met |
| Setup against release 4.1, sign-off's timer | the same, worst at least +55.7 ps | worst +60.6 ps (release 4.1 +60.7), largest loss 0.5 ps under 100 ps, changed D pins at least 150.5 ps (`make eco-signoff-setup`) | met |
| Hold against release 4.1 | new or changed D pins at least 10 ps at FF; no other endpoint loses more than 1 ps at SS or FF | D pins at least 27.3 ps at FF; largest loss 0.5 ps at SS, 0.3 ps at FF (`make eco-hold`) | met |
| Hold at FF into the SRAM inputs | at least 15 ps | +23.7 ps (`make eco-check-sram-hold`) | met |
| SLVT share | at most 35% of cells | 3.01%, 1,550 of 51,452 | met |
| Clock insertion delay at SS | at most 350 ps | 245.0 ps, SRAM clock pins included | met |
| Clock skew at SS | at most 80 ps | 61.0 ps with SRAM pins; 39.9 ps as the sign-off reads it | met |
| Forwarded estimate bus | at most 3 cycles, equal in every instance | 2 cycles in every state, every bench run | met |
| Forwarding ranks | within 10 ps | capture and launch clock pins spread 5.2 ps | met |
| Idle latency | 3,848 / 2,825 / 2,569 cycles at `LANES` = 1 / 2 / 3 | exactly, in the bench and the lane runs | met |
| Liberty port timing against flat STA | within 10 ps at SS, TT and FF | SS 2.12 ps, TT 0.49 ps, FF 0.37 ps over 1,346 arcs (`make check-views`) | met |
| LEF pins against release 4.0's | equal | 353 of 353, shape for shape (`make eco-lef-pins`); east pins at their west twins, 68 of 68 | met |
| Same socket as release 3.0 | ports, pins, pin order, outline | held through release 4.0's routed DEF, itself held to layout run 21 | met |
| Cells | about 50,000 (at most 100,000) | 46,628 from the resynthesis, 51,452 placed without taps and fill, the 476 spares among them | met |
| Spares | the change made from the spares that release 4.1 left | 13 taken in g1_1 and g2_1; with release 4.1's 59, 72 taken in 12 clusters and 404 left (`zfw_spares_taken.txt`) | met |
| Outline | height 1.4 x width, at most 17,662.1 um2 | 112.32 x 157.248 um, 17,662.1 um2 | met |
| `ERRORS` bits [4:0] | after every group, the interface's cases | every run of the sign-off's bench at 3 lanes, the lane runs at 1 and 2, unit benches | met |
| Group rules of the interface, with a start beat of the open group's tag | the aborted row and the discarded beats | `test_tag_rules` in the `framing` run at 3 lanes and at 1 and 2; the ingress unit bench | met |
| Coverage | 90% of lines and branches | 99.92% and 99.26% | met |
| Mutants | 85% and 70% caught | 96.7% and 90% on the patched RTL; survivors 19, 97 and 106 of this draw, release 4.1's 19, 96 and 105, proved on it (`make eco-formal`) | met |
| Scan | 8 chains, balanced within one flop | 1442 to 1443 flops, release 4.1's ten flops in their places; shift simulation through the ECO's netlist passes | met |
| Four-state simulation after reset | no control output or gate enable unknown | passes on the patched RTL, 6 SRAM and 114 clock-gate enables | met |
| DRC and LVS | no error class beyond a stock block's | pass in both sign-offs; DRC windows and further draws in runs/eco_framing.rst | met |
| Equivalence | the ECO's netlist equal to the patched RTL | the sign-off's `equiv` (against the resynthesis) and `rtl` pass; `make eco-equiv` passes; `make eco-equiv-final` gives no answer | open |

The SRAMs come with a typical-only timing view, which the constraints derate by 10%, and with typical
power, to which the specification adds 2.5 mW each. Every timing figure of a path through an SRAM, the
power and the drop therefore rest on that model and are estimates. doc/verification.rst lists what the
benches cover and what they do not. The three mutants that no run tells from the RTL are proved to
change nothing at the block's ports (`make eco-formal` on the patched RTL, `make formal` on release
4.0's): 97 and 106 of this draw (96 and 105 of release 4.1's) in the expansion, where for 106 that
the bank switch ignores an idle read address is read from the RTL, and 19 in the factor's load of the
group's scales, in the functional mode at `LANES` = 3.

What is open or weak:

- `make eco-equiv-final`, the equivalence tool on the ECO's routed netlist against the patched RTL,
  ends without an answer on release 4.2 (INCONCLUSIVE, no relation between the registers found without
  a named reset), as on releases 4.1 and 3.1. The sign-off's `equiv` and `rtl` pass on the ECO's
  netlist, and `make eco-equiv` proves the resynthesis.
- The SRAM timing, power and drop rest on a typical-only model.
- The sign-off samples DRC windows. On release 4.2 the default draw covered 24 of the 29 rerouted
  nets, and six further draws (`--seed 2` to `7`) covered the rest, all with 0 violations.
- Spare inputs load two nets to give back what a change took from them: on release 4.2 the buffer and
  XOR2 of g2_1 on `~late` of `u_ingress` (3.2 ps of hold at FF on `ev_late` without them), and on
  release 4.1 s0's buffer on the net that carries `NOISE_VAR` bit 5 into the core (1.6 ps on
  `fill_nv[5]`). Both figures are the flow's extraction.
- Models written with the joint rule for gate inputs that carry one signal ask for up to 22.3 ps more
  on 32 AXI arcs (doc/integration.rst), which the chip's margins must cover.
- Two error classes on one edge and both phases of the AXI clock are tested in the unit benches only.
- The south edge has no spare `axi_clk` flop left after release 4.1, and g2_1 no spare gate after
  release 4.2.
- The SRAM clock gates were checked for their edges at RTL with zero delay; their saving is known only
  from the sign-off's power and drop.
- `scan_out[2]` and `scan_out[7]` are driven by hold cells (HB1xp67), which allow 23.04 fF of load in
  the models (doc/integration.rst, Known limits).
- Up to release 4.0's first release run, `make check-views` looked the models' clock-to-output up at
  the external load alone and left out the output pin's own capacitance, which the chip's timer adds.
  The figures of older releases' view checks came from that lookup.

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
| `signoff/` | the sign-off configurations of release 4.2 at the two grades (`zfw_1106-framing.toml`, `zfw-framing.toml`), of release 4.1 (`zfw_1106-eco.toml`, `zfw-eco.toml`) and of release 4.0 (`zfw_1106.toml`, `zfw.toml`), the specification's locked limits, and the list of open items |
| `eco/` | release 4.1's RTL, model and test patches and edit script, release 4.2's in `eco/framing/`, the metal-only stages that both share, the comparisons with the base, and their make includes |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off figures (`signoff.csv`) that `--record` renews |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

`design.json` describes the design at the base grade and `design_1106.json` at 1,105.92 MHz; they differ
in the clock periods and the flow's SDC only.

## Building and testing

The tools needed are the sign-off command `signoff`, the synthesis, layout, simulation and equivalence
tools listed in `tools/README.rst`, Verilator, OpenROAD, KLayout, Yosys with SymbiYosys, Python 3 with
numpy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

- `make` builds release 4.0 to a routed, filled GDS (`build/pnr/6_final.gds`) with its pictures,
  release 4.1 on it (`build/eco/pnr`) and release 4.2 on that (`build/framing/pnr/6_final.gds`): the
  patched sources in `build/framing/src`, their resynthesis, the three ECO stages, the spare map, the
  rerouted nets and the ECO picture. `make views` writes release 4.2's hand-off views into
  `build/views`: GDS, LEF, netlist, SPEF, the SDCs of both grades and of the shift mode, Liberty at SS,
  TT and FF, the spare map and the list of spares taken. `make views-joint` writes the models again
  with the joint rule for gate inputs that carry one signal and lists the arcs more than 10 ps from the
  flat timing (doc/integration.rst).
- `make ci` is the test command, and `.ci/run` calls it. It runs the patches' failing case
  (`make eco-src-fails`, on the framing RTL patch), the patched testbench under the sign-off command at
  the grade (`signoff run signoff/zfw_1106-framing.toml --only lock,design,bench,mutants,coverage`), the
  patched top-level testbench
  at one and two lanes, the patched model tests and unit testbenches (`make eco-bench-lanes eco-model
  eco-unit`), the flow through placement at the grade's constraints, equivalence of the placed netlist
  with release 4.0's RTL, `signoff run --early` on the placed DEF, and the plan check with its broken
  cases and the unpowered-spare case. The proofs behind the three surviving mutants on the patched RTL
  (`make eco-formal`) run beside these steps. It ends with a line `N passed, N failed`. On a clean checkout of 01e11d7 with an empty environment it
  gave 13 passed, 0 failed in 1,681 s, beside sign-off 52.
- `make signoff` builds releases 4.0, 4.1 and 4.2, runs the whole sign-off of
  `signoff/zfw_1106-framing.toml` and then of `signoff/zfw-framing.toml` on the ECO's layout, then the
  project's
  own checks on it (four-state and scan shift simulations, SLVT share, clock insertion and skew, the
  clock arrivals at TT and FF, the plan check, the SRAM input hold with its failing case on release
  2.0's layout, the views against flat timing with their broken cases, the abutted pair at both grades
  with its broken case, the LEF pins against release 4.0's, setup against release 4.1 on the flow's and
  the sign-off's timers and hold at SS and FF, each with its failing case, and the rerouted nets).
  `make signoff-base` signs off release 4.0 alone. `make socket` rebuilds release 3.0's routed DEF from
  commit 3a79c44, and release 2.0's from commit 25fe75a for the failing case; both must come out bit
  for bit. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.
- `make eco-equiv` proves the resynthesis equal to the patched RTL, and `make eco-equiv-final` tries
  the ECO's routed netlist (no answer on releases 4.1 and 4.2). `make eco-chains-fails` runs the last ECO stage
  against a chain report with two flops swapped, which it must refuse. `make equiv` and `make
  equiv-placed` prove release 4.0's synthesized and placed netlists equal to its RTL;
  `make paths` counts the setup endpoints under `PATHS_BELOW` ps by unit; `make hold-trace` traces each
  hold-repair cell to its paths. The trial ran as `make final LAYOUT_DIR=build/trial/pnr
  LAYOUT_RECOVER=off`, and `signoff run ... -D layout=FOLDER` judges such a layout.

Only `SIGNOFF PASS` from `signoff run signoff/zfw_1106-framing.toml` counts as release 4.2 signed off
at 1,105.92 MHz, and from `signoff/zfw-framing.toml` at 983.04 MHz.
