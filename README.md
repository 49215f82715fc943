# Ruzizi-ZFW

The zero-forcing beamforming weight engine of a 32T32R massive-MIMO radio unit, hardened as an ASAP7
macro at 983.04 MHz. For every group of 4 PRBs it takes the SRS channel estimates of one carrier
(32 antennas x 8 layers), forms and inverts the Gram matrix with the programmed noise variance, and
sends 256 zero-forcing weights north, bit-exact against the model in `model/`. The SoC places four
instances in a row, one per 100 MHz carrier, and the estimate stream passes through each from west to
east.

![Routed layout, registers coloured by unit](doc/layout.png)

The picture, drawn by `scripts/layout_picture.tcl` from the routed database of layout run 21 (release
3.0, whose cells release 3.1 keeps in place), shows the registers coloured by unit: green `u_forward`
(the forwarding flops at the west and east edges), yellow `u_ingress` and `u_bank_switch` with the four
estimate SRAMs in the west column, cyan `u_gram`, magenta `u_normalize` and `u_factor`, red
`u_expansion`, dark green `u_weight_out` with the two weight SRAMs in the north-east corner, and dark
purple `u_control`, `u_axi_regs` and the reset synchronizers. Other cells are not highlighted.

**Release 3.1, signed off.** Release 3.1 adds one register, `ERRORS` at 0x030, whose bit 0 `GROUP_ERROR` is
set whenever a group is dropped or clamped and is cleared by writing 1 (doc/interface.rst, Group error
flag). It is made on the metal layers alone: release 3.0's sources and scripts are unchanged, the RTL,
model and test changes are patches in `eco/` that make applies to a copy, and the ECO is a scripted
stage on a copy of release 3.0's routed database (layout run 22 on layout run 21, runs/eco_group_error.rst).
It takes 29 of the 434 spare cells, in clusters `s0`, `s1`, `g2_0` and `g3_0`, changes connections and
wires only (cells added, removed, moved and resized 0, fill kept, 58 nets rerouted), and keeps the socket,
the base layers and the supply layers M8 and M9 (`[frozen]` of `signoff/zfw-eco.toml`). It is built from
commit 2c0bf12 on a clean checkout. There, `make signoff SIGNOFF_FLAGS=--record` rebuilt layout run 21
bit for bit (DEF MD5 `688c249c71b8624b822711002d14dd81`), the patched sources, their resynthesis and the
ECO, and gave `SIGNOFF PASS` of `signoff/zfw-eco.toml` (sign-off 26) with every project check passing.
`make views` wrote the hand-off views, `make check-views-fails check-pair-fails` failed the broken views
as they must, `make eco-equiv`, `make equiv` and `make equiv-placed` passed, and `signoff run
signoff/zfw-eco.toml --release` gave `SIGNOFF PASS` with 30 checks and nothing open (sign-off 27). `signoff/zfw.toml` passed again
on layout run 21 in the working checkout (sign-off 24). `signoff/pending` is empty. The design has one
hardened level, so flat timing across a hierarchy does not apply. runs/eco_group_error.rst records the
ECO and runs/release.rst the release runs. The commits after 2c0bf12 change documents and records only.

For the chip:

- Ports, pins, the LEF abstract, the outline, the port budgets, the north format, the weights and the
  latency are release 3.0's, and so release 2.1's socket. The GDS, netlist, SPEF, SDC and Liberty views
  come from the ECO's database, and the views add `zfw_spares_taken.txt`, the spares that release 3.1
  took and what for, beside the spare map `zfw_spares.txt` (doc/integration.rst, Release 3.1).
- Offset 0x030 answers `OKAY` with the flag, where it answered `SLVERR`; 0x034 and above still answer
  `SLVERR`. A read of `ERRORS` and the clear that follows it can lose an event between them from the
  flag; the four counters keep the exact record.

![ECO in the south core: spares left, spares taken, new nets](doc/eco_spares.png)

doc/eco_spares.png, drawn by `eco/picture.tcl` from the ECO's routed database, shows the south of the
core (x 36 to 90 um, y 0 to 24 um) with the spares left for later changes in green, the 29 spares taken
in yellow and the new nets of the ECO in cyan. doc/spares.png, drawn by `scripts/layout_picture.tcl` from
layout run 21, shows all 31 clusters.

**Spare cells.** The 434 spare cells stand apart from the synthesized logic: they are created by the
layout stage `3_1_spares` after global placement, are not in the RTL or the synthesized netlist, and
are named `spare_CLUSTER_ROLE`. 29 clusters lie on a 21.6 um grid over the standard-cell area and two
(`s0`, `s1`) on the south edge beside the register interface. Each has `NAND2x1`, `NOR2x1`, two
`INVx1`, `AOI22x1`, `OAI22x1`, `XOR2x1`, `AO22x1`, `BUFx2`, the hold cells `HB1xp67` and `HB4xp67`,
one scan flop `SDFHx1` on its domain's tree and chain, `TIEHIx1` and `TIELOx1`, all LVT; inputs are
tied low, outputs open, and every spare is `dont_touch` (doc/plan.rst, Spare cells). Release 3.1 uses
19 of their AND/OR-type gates, four inverters, three hold cells and three flops; 27 clusters are
untouched.

**Older releases.** Each is rebuilt from its own commit on a clean checkout with `make`.
**Release 3.0** (commit 3a79c44, layout run 21, sign-off 22 and 23; `signoff/zfw.toml` passed again on
layout run 21 in sign-off 24) lays release 2.1's function out again from RTL with the spare cells.
**Release 2.1** (commit 9caea7d, layout run 14, sign-off 18 and 19) is the clamped-group counter as a
functional ECO on release 2.0's routed layout. **Release 2.0** (commit 25fe75a, layout run 13, sign-off
14 and 16) gives every layer its own scale. **Release 1.1** (commit e5cc656, layout run 10, sign-off 10
and 11) recovers power and hold cells on the placement of **release 1.0** (commit ddebd87, layout run 4,
sign-off 7 and 8), the first design.

Two margins are thin. The static drop on VDD is 1.932% against 2%, and it holds only if the chip feeds
both ends of every M9 strap at the pins and the SRAMs draw no more than their typical power plus 2.5 mW
each, so it is an estimate. Hold at FF is +8.37 ps, from the input `s_axi_rready` into the register
interface, against its port budget (release 3.0 +8.51 ps); every SRAM input keeps at least +25.7 ps at
FF on estimated SRAM timing (`make eco-check-sram-hold`).

## Targets

Figures are from sign-off 26 and the project's own checks in the same run, on layout run 22, the ECO
of release 3.1 (runs/eco_group_error.rst, runs/release.rst), unless the row says otherwise.

| Target | Specification | Measured | State |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +67.7 ps (`core_clk`, `func`); release 3.0 +67.9, release 2.1 +51.9 | met |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +26.9 ps at SS, +8.37 ps at FF (thin, on the input `s_axi_rready`; release 3.0 +8.51) | met |
| Hold at FF into the SRAM inputs | aim +15 ps (doc/plan.rst, Timing budgets) | +25.7 ps, estimate bank 0 (`make eco-check-sram-hold`); release 2.1 +9.3 | met |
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
| Same socket and base layers as release 3.0 | ports, pins, pin order, outline, base layers, placement, clock tree, M8 and M9 | `frozen` 9 of 9 against layout run 21's routed DEF; release 3.0 held the socket to release 2.0's (sign-off 22) | met |
| Metal-only ECO | cells added, removed, moved, resized 0; nets rerouted at most 70 | 0, 0, 0, 0; 58 (`goals`) | met |
| Setup of each endpoint against release 3.0 | worst at least +62 ps; under 100 ps in release 3.0 lose at most 5 ps; all others keep 100 ps | 1,204 endpoints under 200 ps, largest loss 0.3 ps, worst +62.1 ps on the flow's timer (`make eco-setup`) | met |
| New and changed D pins, hold at FF on extracted wires | at least 10 ps | +17.9 ps at the clear request, the others +24.4 ps or more | met |
| Cells | about 50,000 (at most 100,000) | 45,202 from the patched RTL's synthesis (release 3.0 45,136); 49,786 placed without taps and fill, the 434 spares among them | met |
| Spare cells | about 30 grid clusters and two beside the register interface and the sequencer | 31 clusters of 14 LVT cells, 434 cells, within 1.64 um of their points (`make eco-check-plan`) | met |
| Utilization at the start | 58.75 +/- 2% | 59.08% after the scan swap, 59.36% with the spares (`make eco-check-plan`) | met |
| Outline | height 1.4 x width, at most 17,662.1 um2 | 112.32 x 157.248 um, 17,662.1 um2 (sign-off goal) | met |
| Weight accuracy (model) | -60 dB NMSE, worst of 200 channels | worst -64.7 dB over 18 bounded rows, layers up to 20 dB apart and rms down to 4 LSB (doc/plan.rst, Accuracy) | met |
| `GROUPS_CLAMPED` against the model | after every group, `LANES` = 1, 2 and 3 | every run of the sign-off's bench at 3 and `make eco-bench-lanes` at 1 and 2 | met |
| `GROUP_ERROR` against the interface and the model | the plan's list of cases | the patched top-level bench (`errors`, in the sign-off's `registers` run and at one and two lanes) and unit benches pass | met |
| Coverage | 90% of lines and branches | 99.92% and 99.43% on the patched RTL | met |
| Mutants | 85% and 70% caught | 96.7% and 90% on the patched RTL; survivors 19, 96 and 105 proved (`make eco-formal`) | met |
| Scan | 8 chains, balanced within one flop | 1433 to 1434 flops with the 31 spare flops, in release 3.0's order; shift simulation through the ECO's routed netlist passes (`make eco-checks`) | met |
| Four-state simulation after reset | no control output unknown | passes (`make checks`) | met |
| DRC and LVS | no error class beyond a stock block's | pass (DRC on 39 windows of the default draw, with wires of 48 of the 58 rerouted nets in them; the draws of seeds 2 and 3 also passed, and the three together reach all 58) | met |
| Power at the workload | | 50.32 mW at TT, 31.65 mW of it in the SRAMs (estimate) | |
| Hold repair cells | at most 2,560 | 1,831 in release 3.0 (`scripts/hold_cells.py`), and 3 spare hold cells in release 3.1 | met |

The SRAMs come with a typical-only timing view, which the constraints derate by 10%, and with typical
power, to which the specification adds 2.5 mW each. Every timing figure of a path through an SRAM, the
power and the drop therefore rest on that model and are estimates. doc/verification.rst lists what the
benches cover and what they do not. The three mutants that no run tells from the RTL are proved to
change nothing at the block's ports (`make formal`): 96 and 105 in the expansion, where for 105 that
the bank switch ignores an idle read address is read from the RTL, and 19 in the factor's load of the
group's scales, in the functional mode at `LANES` = 3.

What is open or weak: the sign-off samples 39 DRC windows a draw, so each run checks the deck on part
of the die only; the equivalence tool gave no answer on the ECO's routed netlist (`make eco-equiv-final`), where the
sign-off's `equiv` and `rtl` checks passed; the hold-repair change that release 3.0's hold trace points
to was not tried; the latest clock arrival is measured at SS only; the SRAM timing, power and drop rest
on a typical-only model.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan and specification (`plan.rst`), ports and registers (`interface.rst`), review findings (`design_review.rst`), integration notes (`integration.rst`), the verification summary (`verification.rst`), the pictures |
| `model/` | the bit-exact Python model, the group pipeline model, the accuracy sweep and their tests |
| `rtl/` | the SystemVerilog RTL, one module per file; `zfw.sv` is the top |
| `models/` | behavioural models of the SRAM macro and the two kit cells that the RTL instantiates |
| `tb/` | the self-checking top-level testbench, and its copy at one and two lanes |
| `tests/` | unit testbenches, the four-state and scan shift benches, the property proofs behind surviving mutants in `tests/formal/`, generated vectors and broken cases in `tests/cases/` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the layout scripts, one per stage, with their settings (spare clusters among them) in `flow/settings.tcl`, and the views |
| `scripts/` | the plan, SLVT, clock, SRAM-hold and view checks, the hold cell count and trace, the GDS merge and the pictures |
| `eco/` | release 3.1: the RTL, model and test patches, the metal-only ECO stages on release 3.0's routed database, the setup comparison with release 3.0, and their make rules |
| `signoff/` | the sign-off configurations of release 3.1 (`zfw-eco.toml`) and release 3.0 (`zfw.toml`), the specification's locked limits, and the list of open items |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off figures (`signoff.csv`) that `--record` renews |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The tools needed are the sign-off command `signoff`, the synthesis, layout, simulation and equivalence
tools listed in `tools/README.rst`, Verilator, OpenROAD, KLayout, Yosys with SymbiYosys, Python 3 with numpy and pytest, and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

- `make` builds release 3.0 to a routed, filled GDS (`build/pnr/6_final.gds`) with its pictures, and
  release 3.1 on it: the patched sources and their resynthesis, the ECO stages and its GDS
  (`build/eco/pnr/6_final.gds`), the spare map, the rerouted nets and the ECO picture. `make views`
  writes the hand-off views of release 3.1, the spare map and the list of taken spares among them, into
  `build/views`.
- `make ci` is the test command, and `.ci/run` calls it. It runs the patched testbench under the
  sign-off command (`signoff run signoff/zfw-eco.toml --only lock,design,bench,mutants,coverage`), the
  patched top-level testbench at one and two lanes (`make eco-bench-lanes`), the patched model tests
  and unit testbenches (`make eco-model eco-unit`), release 3.0's flow through placement, equivalence of
  the placed netlist with the RTL, `signoff run --early` on the placed DEF, the plan check with its
  broken cases and the unpowered-spare case, and a patch whose context moved, which must fail to apply
  (`make eco-src-fails`). The proofs behind the three surviving mutants (`make formal`) run beside these
  steps. It ends with a line `N passed, N failed`; the CI run of commit 2c0bf12 on a clean checkout took 1,533 s with a sign-off running beside it (13 passed, 0 failed).
- `make signoff` builds release 3.1 and runs the whole sign-off of `signoff/zfw-eco.toml`, then the
  project's own checks on the ECO's layout (four-state and scan shift simulations, SLVT share, clock
  insertion and skew, the plan check, the SRAM input hold with its failing case on release 2.0's
  layout, which `make socket` rebuilds from commit 25fe75a, the per-endpoint setup comparison with
  release 3.0 and its broken case, the rerouted nets, the views against flat timing and the abutted
  pair). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make signoff-base` runs release 3.0's own
  sign-off and checks.
- `make eco-equiv` proves the resynthesized patched netlist equal to the patched RTL, and `make equiv`
  and `make equiv-placed` prove release 3.0's synthesized and placed netlists equal to its RTL;
  `make eco-formal` runs the mutant proofs on the patched copy; `make hold-trace` traces each
  hold-repair cell of release 3.0 to its paths.

Only `SIGNOFF PASS` from `signoff run signoff/zfw-eco.toml` counts as signed off for release 3.1, and from `signoff/zfw.toml` for release 3.0.
