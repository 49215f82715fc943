TOP    := zfw
DESIGN := design.json
# Release 4.0 is laid out at the 1,105.92 MHz grade and signed off at both
# grades on the same layout. The functional constraints of the two grades
# differ in their periods only. Release 4.1 is a metal-only ECO on that
# layout, and release 4.2 a metal-only ECO on release 4.1's, each with a
# configuration of its own at each grade.
GRADE           := 1106
CONFIG          := signoff/$(TOP)_$(GRADE).toml
BASE_CONFIG     := signoff/$(TOP).toml
ECO_CONFIG      := signoff/$(TOP)_$(GRADE)-framing.toml
ECO_BASE_CONFIG := signoff/$(TOP)-framing.toml
FUNC_SDC        := constraints/func_$(GRADE).sdc
BASE_SDC        := constraints/func.sdc
BUILD  := build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := all

include tools/tools.mk

# KIT
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVORS   := LVT SLVT
corner_libs   = $(foreach vt,$(VT_FLAVORS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
    INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
    SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
SS_LIBS  := $(call corner_libs,SS)
SRAM_LIB := $(LIB_DIR)/fakeram7_128x64.lib

# DESIGN FILES
design_field = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))$(1) or []))' 2>/dev/null)
RTL_FILES   := $(call design_field,["files"])
MODEL_FILES := $(wildcard models/*.sv)

# STAMPS
# A stage depends on a file holding the hash of its inputs and settings. The
# file is rewritten only when that hash changes, so stages follow content.
define hash_inputs
@mkdir -p $(@D)
@{ echo '$(1)'; sha256sum $(2); } | sha256sum > $@.next
@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
# A run writes into run/. The netlist and its SDC are copied out only when
# their content changes, so the layout stages keep their dates otherwise.
SYNTH_DIR     := $(BUILD)/synth
SYNTH_RUN     := $(SYNTH_DIR)/run
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).synth.v
SYNTH_SDC     := $(FUNC_SDC)
SYNTH_LIBERTY := $(SS_LIBS) $(SRAM_LIB)

define install_if_changed
if ! cmp -s $(1) $(2); then cp $(1) $(2); fi
endef

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call hash_inputs,$(TOOL_VERSIONS) $(SYNTH_THREADS),$(DESIGN) $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) \
	    $(SYNTH_LIBERTY) /opt/signoff/sdc.tcl)

$(SYNTH_RUN)/done: $(SYNTH_DIR)/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN) lists no RTL files"; exit 1; }
	rm -rf $(SYNTH_RUN) && mkdir -p $(SYNTH_RUN)
	$(call synthesize,$(SYNTH_RUN),$(TOP),$(SYNTH_SDC),$(SYNTH_LIBERTY),$(RTL_FILES)) \
	    > $(SYNTH_RUN)/synth.log 2>&1 || { tail -20 $(SYNTH_RUN)/synth.log; exit 1; }
	$(call install_if_changed,$(SYNTH_RUN)/$(TOP).synth.v,$(SYNTH_NETLIST))
	$(call install_if_changed,$(SYNTH_SDC),$(SYNTH_DIR)/$(TOP).synth.sdc)
	@cat $(SYNTH_RUN)/reports/summary.txt
	touch $@

$(SYNTH_NETLIST): $(SYNTH_RUN)/done ;

.PHONY: synth
synth: $(SYNTH_NETLIST)

# LAYOUT
# flow/flow.mk holds the layout stages through placement.
include flow/flow.mk
include tools/checks.mk

# RELEASE 4.2
# eco/framing/ holds the patches and the change list of the ingress framing
# fix. eco/eco.mk makes its stages on release 4.1's routed layout, which a
# run of the same include with release 4.1's settings builds as the base.
ECO_DIR           := $(BUILD)/framing
ECO_BASE_DIR      := $(BUILD)/eco/pnr
ECO_PATCHES       := rtl model tests framing/rtl framing/tests
ECO_DESIGN        := eco/framing/design_$(GRADE).json
ECO_EDIT          := eco/framing/edit.tcl
ECO_BROKEN_PATCH  := framing/rtl
ECO_PICTURE_AREA  := 24 20 68 44
ECO_NET_PREFIX    := framing_
BASE_SLACK_CONFIG := signoff/$(TOP)_$(GRADE)-eco.toml
BASE_SLACK_RUN    := $(BUILD)/signoff/release41_slack

# The hand-off views are release 4.2's, written from the ECO's database,
# with the list of the spares that both changes took.
VIEWS_LAYOUT := $(ECO_DIR)/pnr
VIEWS_EXTRA  := build/views/zfw_spares_taken.txt
include flow/views.mk
PLACED_DEF := $(LAYOUT_DIR)/3_place.def

$(PLACED_DEF): $(LAYOUT_DIR)/3_place.odb ;

# EQUIVALENCE
# Scan is inserted in layout, so scan_en is held low and the scan outputs are
# left out of both designs.
EQUIV_DIR      := $(BUILD)/synth/equiv
EQUIV_LIBERTY  := $(SS_LIBS) $(SRAM_LIB)
EQUIV_REMOVED  := scan_out
PLACED_NETLIST := $(EQUIV_DIR)/placed/$(TOP).placed.v

$(PLACED_NETLIST): $(LAYOUT_DIR)/3_place.odb $(TOOLS_DIR)/write_netlist.tcl
	@mkdir -p $(@D)
	$(call write_netlist,$<,$@)

$(EQUIV_DIR)/synth/inputs.sha: $(SYNTH_NETLIST) FORCE
	$(call hash_inputs,$(TOOL_VERSIONS) $(EQUIV_THREADS) $(EQUIV_WALL),$(DESIGN) $(RTL_FILES) $(SYNTH_NETLIST) \
	    $(EQUIV_JOB) $(TOOLS_DIR)/strip_ports.py)

$(EQUIV_DIR)/placed/inputs.sha: $(PLACED_NETLIST) FORCE
	$(call hash_inputs,$(TOOL_VERSIONS) $(EQUIV_THREADS) $(EQUIV_WALL),$(DESIGN) $(RTL_FILES) $(PLACED_NETLIST) \
	    $(EQUIV_JOB) $(TOOLS_DIR)/strip_ports.py)

$(EQUIV_DIR)/synth/passed: $(EQUIV_DIR)/synth/inputs.sha $(SYNTH_NETLIST)
	rm -f $@
	$(call prove,$(@D)/work,$(TOP),$(SYNTH_NETLIST),$(SYNTH_RUN)/stages,$(EQUIV_LIBERTY),$(RTL_FILES),$(EQUIV_REMOVED))
	touch $@

$(EQUIV_DIR)/placed/passed: $(EQUIV_DIR)/placed/inputs.sha $(PLACED_NETLIST)
	rm -f $@
	$(call prove,$(@D)/work,$(TOP),$(PLACED_NETLIST),$(SYNTH_RUN)/stages,$(EQUIV_LIBERTY),$(RTL_FILES),$(EQUIV_REMOVED))
	touch $@

.PHONY: equiv equiv-placed
equiv: $(EQUIV_DIR)/synth/passed
equiv-placed: $(EQUIV_DIR)/placed/passed

# MODEL AND UNIT TESTBENCHES
# A unit testbench tests/unit/NAME_tb.sv compiles with UNIT_FILES_NAME_tb if
# that is set, else with rtl/NAME.sv. The wrappers and cell models come with
# every one. Testbenches read their cases from the project root.
UNIT_DIR      := $(BUILD)/unit
UNIT_BENCHES  := $(patsubst tests/unit/%.sv,%,$(wildcard tests/unit/*_tb.sv))
UNIT_WRAPPERS := rtl/zfw_clock_gate.sv rtl/zfw_reset_sync.sv rtl/zfw_sram.sv
UNIT_SEED     ?= 1
unit_files     = $(or $(UNIT_FILES_$(1)),rtl/$(1:_tb=).sv) $(UNIT_WRAPPERS) $(MODEL_FILES) tests/unit/$(1).sv

UNIT_FILES_zfw_gram_tb      := rtl/zfw_gram.sv rtl/zfw_normalize.sv
UNIT_FILES_zfw_ingress_tb   := rtl/zfw_ingress.sv rtl/zfw_forward.sv rtl/zfw_control.sv
UNIT_FILES_zfw_factor_tb    := rtl/zfw_factor.sv rtl/zfw_factor_sequencer.sv rtl/zfw_factor_cell.sv rtl/zfw_rsqrt.sv
UNIT_FILES_zfw_expansion_tb := rtl/zfw_expansion.sv rtl/zfw_expansion_lane.sv rtl/zfw_expansion_round.sv \
    rtl/zfw_bank_switch.sv

$(UNIT_DIR)/%/inputs.sha: FORCE
	$(call hash_inputs,$(TOOL_VERSIONS) $(SIM_THREADS) $(UNIT_SEED),$(call unit_files,$*) $(wildcard tests/cases/*/*))

$(UNIT_DIR)/%/passed: $(UNIT_DIR)/%/inputs.sha
	@rm -f $@
	$(call unit_run,$*,$(call unit_files,$*),$(UNIT_SEED),,$(@D)/run.log) || { tail -20 $(@D)/run.log; exit 1; }
	@grep -q '^BENCH PASS' $(@D)/run.log || { tail -20 $(@D)/run.log; echo "$* ended without BENCH PASS"; exit 1; }
	touch $@

# The expansion testbench also runs at one and three lanes, its own default
# being two.
UNIT_LANE_RUNS := zfw_expansion_tb_lanes1 zfw_expansion_tb_lanes3

$(UNIT_DIR)/zfw_expansion_tb_lanes%/inputs.sha: FORCE
	$(call hash_inputs,$(TOOL_VERSIONS) $(SIM_THREADS) $(UNIT_SEED) $*,$(call unit_files,zfw_expansion_tb) \
	    $(wildcard tests/cases/*/*))

$(UNIT_DIR)/zfw_expansion_tb_lanes%/passed: $(UNIT_DIR)/zfw_expansion_tb_lanes%/inputs.sha
	@rm -f $@
	$(call unit_run,zfw_expansion_tb,$(call unit_files,zfw_expansion_tb),$(UNIT_SEED),LANES=$*,$(@D)/run.log) \
	    || { tail -20 $(@D)/run.log; exit 1; }
	@grep -q '^BENCH PASS' $(@D)/run.log || { tail -20 $(@D)/run.log; echo "LANES $* ended without BENCH PASS"; exit 1; }
	touch $@

.PHONY: model unit
model:
	@status=0; \
	python3 -m pytest -q model || status=1; \
	python3 model/gen_cases.py --check || status=1; \
	python3 tests/cases/gen_bench_cases.py --check || status=1; \
	exit $$status

unit: $(foreach bench,$(UNIT_BENCHES) $(UNIT_LANE_RUNS),$(UNIT_DIR)/$(bench)/passed)

# TOP LEVEL AT ONE AND TWO LANES
# Short runs of the top-level testbench with the engine built for one and
# two lanes by a configuration (tb/zfw_tb_lanes.sv). The sign-off runs every
# run at the built LANES = 3. Each run must end with BENCH PASS and no
# BENCH FAIL, and every run goes ahead after a failure.
LANES_DIR     := $(BUILD)/bench_lanes
LANES_COUNTS  := 1 2
LANES_RUNS    := workload stall corner layer_scale
LANES_SOURCES  = $(RTL_FILES) $(MODEL_FILES) $(call design_field,["bench"]["files"]) tb/zfw_tb_lanes.sv

.PHONY: bench-lanes
bench-lanes:
	@mkdir -p $(LANES_DIR)
	@failed=0; \
	for lanes in $(LANES_COUNTS); do \
	    for run in $(LANES_RUNS); do \
	        log=$(LANES_DIR)/lanes$$lanes-$$run.log; \
	        $(call bench_run,zfw_tb_lanes$$lanes,$(LANES_SOURCES),+test=$$run,$$log); status=$$?; \
	        if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	            echo "LANES $$lanes, $$run: pass"; \
	        else \
	            echo "LANES $$lanes, $$run: FAIL, see $$log"; grep -m 5 'BENCH FAIL\|error' $$log; failed=1; \
	        fi; \
	    done; \
	done; \
	exit $$failed

# PROOFS
# Invariants under which mutants 96 and 105 (expansion) and 19 (the factor's
# group-scale clock gate) of the sign-off's draw change nothing at the block's
# ports, each with cases that must fail. The second script runs even after the
# first fails.
.PHONY: formal
formal:
	@status=0; \
	python3 tests/formal/expansion_properties.py --out build/formal || status=1; \
	python3 tests/formal/scale_properties.py --out build/formal || status=1; \
	exit $$status

# HOLD CELLS
# Every hold-repair cell of the routed layout traced to the ends it serves,
# with the worst FF path through it, and the summary of why they are there.
HOLD_TRACE := $(LAYOUT_DIR)/reports/hold_cells_trace.txt

$(HOLD_TRACE): $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.spef scripts/hold_cells.tcl $(LAYOUT_COMMON)
	LAYOUT_RESULTS=$(LAYOUT_DIR) HOLD_REPORT=$@.next $(PNR) -log $(LAYOUT_DIR)/logs/hold_cells.log \
	    scripts/hold_cells.tcl > /dev/null || { tail -20 $(LAYOUT_DIR)/logs/hold_cells.log; exit 1; }
	mv $@.next $@

.PHONY: hold-trace
hold-trace: $(HOLD_TRACE) scripts/hold_summary.py
	python3 scripts/hold_summary.py $(HOLD_TRACE)

# PATHS BY UNIT
# Setup endpoints under PATHS_BELOW ps at SS on the routed layout, counted
# by the units they start and end in.
PATHS_BELOW ?= 0

.PHONY: paths
paths: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.spef scripts/paths_by_unit.tcl
	PATHS_DB=$(LAYOUT_DIR)/6_final.odb PATHS_SPEF=$(LAYOUT_DIR)/6_final.spef PATHS_BELOW=$(PATHS_BELOW) \
	    PATHS_REPORT=$(LAYOUT_DIR)/reports/paths_below_$(PATHS_BELOW).txt LAYOUT_SDC=$(LAYOUT_SDC) \
	    $(TIMER) scripts/paths_by_unit.tcl > $(LAYOUT_DIR)/logs/paths.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/paths.log; exit 1; }
	@cat $(LAYOUT_DIR)/reports/paths_below_$(PATHS_BELOW).txt

# OLDER LAYOUTS
# Each is rebuilt from its own commit in a worktree of its own and must come
# out bit for bit. [frozen] holds the ports, pins and outline to release
# 3.0's routed DEF (layout run 21), and release 2.0's routed DEF (layout run
# 13) is the failing case of the SRAM hold check.
SOCKET_COMMIT    := 3a79c44
SOCKET_MD5       := 688c249c71b8624b822711002d14dd81
SOCKET_DIR       := $(BUILD)/socket
SOCKET_DEF       := $(SOCKET_DIR)/build/pnr/6_final.def
RELEASE20_COMMIT := 25fe75a
RELEASE20_MD5    := fddd997771aa0fe526a2a196f6434cf1
RELEASE20_DIR    := $(BUILD)/release20
RELEASE20_DEF    := $(RELEASE20_DIR)/build/pnr/6_final.def

# $(call old_layout,DIR,COMMIT,MD5,LOG)
define old_layout
rm -rf $(1) && git worktree prune
git worktree add --detach $(1) $(2)
$(MAKE) -C $(1) --no-print-directory build/pnr/6_final.def > $(4) 2>&1 || { tail -20 $(4); exit 1; }
@test "$$(md5sum < $@ | cut -d' ' -f1)" = $(3) || { echo "$@ is not the routed DEF of $(2)"; mv $@ $@.wrong; exit 1; }
endef

$(SOCKET_DEF):
	$(call old_layout,$(SOCKET_DIR),$(SOCKET_COMMIT),$(SOCKET_MD5),$(BUILD)/socket.log)

$(RELEASE20_DEF):
	$(call old_layout,$(RELEASE20_DIR),$(RELEASE20_COMMIT),$(RELEASE20_MD5),$(BUILD)/release20.log)

.PHONY: socket
socket: $(SOCKET_DEF)

# SRAM INPUT HOLD
# Hold at FF on every SRAM input against the plan's aim, on extracted wires.
# Release 2.0's routed layout missed it on weight bank 1 and must fail here.
sram_hold = SRAM_HOLD_DB=$(1)/6_final.odb SRAM_HOLD_SPEF=$(1)/6_final.spef $(TIMER) scripts/check_sram_hold.tcl

.PHONY: check-sram-hold check-sram-hold-fails
check-sram-hold: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.spef
	@$(call sram_hold,$(LAYOUT_DIR)) > $(LAYOUT_DIR)/reports/sram_hold.txt 2>&1; status=$$?; \
	    grep 'sram_hold' $(LAYOUT_DIR)/reports/sram_hold.txt || tail -20 $(LAYOUT_DIR)/reports/sram_hold.txt; exit $$status

check-sram-hold-fails: $(RELEASE20_DEF)
	@if $(call sram_hold,$(RELEASE20_DIR)/build/pnr) > $(BUILD)/sram_hold_fails.log 2>&1; then \
	    echo "check_sram_hold passed release 2.0's layout"; exit 1; fi
	@test "$$(grep -c '^FAIL' $(BUILD)/sram_hold_fails.log)" = 1 && \
	    grep -q '^FAIL sram_hold u_weight_out.u_weight_bank_1' $(BUILD)/sram_hold_fails.log || \
	    { cat $(BUILD)/sram_hold_fails.log; echo "check_sram_hold failed for another reason"; exit 1; }
	@echo "check_sram_hold fails on release 2.0's layout, as it must"

# RELEASE 4.1
# Its sources, resynthesis and routed layout, made by a run of this Makefile
# with release 4.1's settings. That run reads this rule too, so the rule
# stands only where the ECO is another.
RELEASE41_DIR     := $(BUILD)/eco
RELEASE41         := ECO_DIR=$(RELEASE41_DIR) ECO_BASE_DIR=$(LAYOUT_DIR) ECO_PATCHES="rtl model tests" \
    ECO_DESIGN=eco/design_$(GRADE).json ECO_EDIT=eco/edit.tcl ECO_BROKEN_PATCH=rtl ECO_PICTURE_AREA="26 0 104 42" \
    ECO_NET_PREFIX=eco_ ECO_CONFIG=signoff/$(TOP)_$(GRADE)-eco.toml ECO_BASE_CONFIG=signoff/$(TOP)-eco.toml
RELEASE41_OUTPUTS := $(RELEASE41_DIR)/src/patched $(RELEASE41_DIR)/synth/$(TOP).synth.v \
    $(addprefix $(RELEASE41_DIR)/pnr/,6_final.odb 6_final.spef 6_final.def 6_final.gds 6_final_spares_taken.txt)
BASE_SLACK_INPUTS := $(RELEASE41_OUTPUTS) $(LAYOUT_DIR)/6_final.def

ifneq ($(ECO_DIR),$(RELEASE41_DIR))
$(RELEASE41_OUTPUTS) &: FORCE
	@$(MAKE) --no-print-directory $(RELEASE41_OUTPUTS) $(RELEASE41)
endif

# ECO STAGES
# eco/ holds the patches, the metal-only stages, the comparisons with the
# base and the tests of the patched sources. The tag rules test joins the runs
# at one and two lanes.
ECO_LANES_RUNS := $(LANES_RUNS) errors tag_rules
include eco/eco.mk
include eco/tests.mk

# SIGN-OFF
# Release 4.2 is judged by the whole run of each ECO configuration, the
# grade's first, and by the project's own checks on the same layout and
# views. Both configurations hold it to release 4.1's routed layout through
# their [frozen] table. Mutants and coverage join the bench.
BENCH_CHECKS   := lock,design,bench,mutants,coverage
SIGNOFF_CORES  ?= 4
SIGNOFF_FLAGS  ?=
EARLY_INPUT    ?= $(PLACED_DEF)
SIGNOFF_INPUTS := $(ECO_SRC)/patched $(ECO_NETLIST) $(ECO_PNR)/6_final.def $(ECO_PNR)/6_final.gds \
    $(ECO_BASE_DIR)/6_final.def
BASE_INPUTS    := $(SYNTH_NETLIST) $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.gds $(SOCKET_DEF)
FINAL_CHECKS   := CLOCK_DB=$(LAYOUT_DIR)/6_final.odb CLOCK_SPEF=$(LAYOUT_DIR)/6_final.spef CLOCK_SDC=$(FUNC_SDC) \
    SCAN_ODB=$(LAYOUT_DIR)/6_final.odb SCAN_REPORT=$(LAYOUT_DIR)/reports/4_cts_scan_chains.rpt \
    SLVT_INPUT=$(LAYOUT_DIR)/6_final.def
PROJECT_CHECKS := eco-checks eco-clock-arrivals eco-check-plan eco-check-sram-hold check-sram-hold-fails check-views \
    check-views-fails check-pair check-pair-base check-pair-fails eco-lef-pins eco-lef-pins-fails eco-setup \
    eco-setup-fails eco-signoff-setup eco-signoff-setup-fails eco-hold eco-hold-fails eco-rerouted
BASE_CHECKS    := final-checks clock-arrivals check-plan check-chains check-sram-hold

.PHONY: bench early signoff signoff-base final-checks
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only $(BENCH_CHECKS)

early: $(EARLY_INPUT)
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(EARLY_INPUT)

# The four-state simulation, scan shift through the routed netlist, the SLVT
# share and the clock trees of release 4.0's routed layout.
final-checks: $(BASE_INPUTS) $(LAYOUT_DIR)/reports/4_cts_scan_chains.rpt
	$(MAKE) --no-print-directory checks $(FINAL_CHECKS)

# The clock arrivals of release 4.0's routed layout at TT and FF, which the
# chip balances its tree against at those corners.
.PHONY: clock-arrivals
clock-arrivals: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.spef
	@for corner in TT FF; do \
	    $(MAKE) --no-print-directory check-clocks $(FINAL_CHECKS) CLOCK_CORNER=$$corner || exit 1; \
	done

# A failure of one run or check still runs the others, and any fails the
# target. SIGNOFF_FLAGS=--record renews runs/signoff.csv from both runs.
signoff: $(SIGNOFF_INPUTS)
	@status=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(ECO_BASE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k --no-print-directory $(PROJECT_CHECKS) || status=1; \
	exit $$status

# Release 4.0 alone at both grades, into folders of their own, with the
# project's checks of its layout. Its views are now release 4.2's.
signoff-base: $(BASE_INPUTS)
	@status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)_$(GRADE)-base || status=1; \
	signoff run $(BASE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)-base || status=1; \
	$(MAKE) -k --no-print-directory $(BASE_CHECKS) || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, and the last line counts them. The
# bench, model, unit and lane steps and the proofs run on the patched copy,
# which holds every frozen source and the patches of releases 4.1 and 4.2, and the
# lock check of its bench catches an edit to the frozen files. The proofs
# take one core for about a quarter of an hour (the broken case of the load
# rule has its counterexample at step 2282), so they run beside the other
# steps, and their log is printed and counted at the end.
CI_STEPS      := tools-check eco-src-fails eco-bench eco-bench-lanes eco-model eco-unit place equiv-placed early \
    check-plan check-plan-fails check-spares-fails
CI_BACKGROUND := eco-formal

.PHONY: all ci
all: gds layout-picture spare-picture eco

ci:
	@passed=0; failed=0; failures=""; \
	mkdir -p $(BUILD); \
	$(MAKE) --no-print-directory $(CI_BACKGROUND) > $(BUILD)/ci_$(CI_BACKGROUND).log 2>&1 & background=$$!; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$step"; \
	    fi; \
	done; \
	echo "=== $(CI_BACKGROUND)"; \
	if wait $$background; then \
	    passed=$$((passed + 1)); \
	else \
	    failed=$$((failed + 1)); failures="$$failures $(CI_BACKGROUND)"; \
	fi; \
	cat $(BUILD)/ci_$(CI_BACKGROUND).log; \
	if [ $$failed -gt 0 ]; then echo "failed steps:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
