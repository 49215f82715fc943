# TESTS OF THE PATCHED SOURCES
# The model, the unit testbenches and the top level at one and two lanes run
# on the patched copy in $(ECO_DIR)/src from the project root, where the
# patched testbenches look for their data. Every run goes ahead after a
# failure, and any failure fails the target.

ECO_UNIT_DIR     := $(ECO_DIR)/unit
ECO_UNIT_BENCHES ?= $(UNIT_BENCHES) zfw_errors_tb
UNIT_FILES_zfw_errors_tb := rtl/zfw_axi_regs.sv rtl/zfw_control.sv
ECO_UNIT_LANES   := $(UNIT_LANE_RUNS:zfw_expansion_tb_lanes%=%)
eco_unit_files    = $(addprefix $(ECO_SRC)/,$(call unit_files,$(1)))

# The error flags change what the errors run checks, and its late drop
# moves with the group interval, so it joins the runs at one and two lanes.
ECO_LANES_DIR     := $(ECO_DIR)/bench_lanes
ECO_LANES_RUNS    ?= $(LANES_RUNS) errors
ECO_LANES_SOURCES  = $(ECO_RTL_FILES) $(addprefix $(ECO_SRC)/,$(MODEL_FILES) \
    $(call design_field,["bench"]["files"]) tb/zfw_tb_lanes.sv)

# $(call eco_unit,BENCH,PARAMETERS,LOG)
define eco_unit
$(call unit_run,$(1),$(call eco_unit_files,$(1)),$(UNIT_SEED),$(2),$(3)); status=$$?; \
if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(3); then echo "$(strip $(1) $(2)): pass"; \
else echo "$(strip $(1) $(2)): FAIL, see $(3)"; tail -5 $(3); failed=1; fi
endef

.PHONY: eco-model eco-unit eco-bench-lanes eco-bench eco-formal eco-tests eco-src-fails

eco-model: $(ECO_SRC)/patched
	@status=0; \
	python3 -m pytest -q $(ECO_SRC)/model || status=1; \
	python3 $(ECO_SRC)/model/gen_cases.py --check || status=1; \
	python3 $(ECO_SRC)/tests/cases/gen_bench_cases.py --check || status=1; \
	exit $$status

# A testbench that the patch adds must join ECO_UNIT_BENCHES, with its
# sources in UNIT_FILES_NAME if it needs more than its own unit.
eco-unit: $(ECO_SRC)/patched
	@mkdir -p $(ECO_UNIT_DIR)
	@failed=0; \
	for file in $(ECO_SRC)/tests/unit/*_tb.sv; do \
	    bench=$$(basename $$file .sv); \
	    case " $(ECO_UNIT_BENCHES) " in *" $$bench "*) ;; \
	        *) echo "$$bench: FAIL, not in ECO_UNIT_BENCHES"; failed=1 ;; esac; \
	done; \
	$(foreach bench,$(ECO_UNIT_BENCHES),$(call eco_unit,$(bench),,$(ECO_UNIT_DIR)/$(bench).log);) \
	$(foreach lanes,$(ECO_UNIT_LANES),$(call eco_unit,zfw_expansion_tb,LANES=$(lanes),\
	    $(ECO_UNIT_DIR)/zfw_expansion_tb_lanes$(lanes).log);) \
	exit $$failed

eco-bench-lanes: $(ECO_SRC)/patched
	@$(MAKE) --no-print-directory bench-lanes LANES_DIR=$(ECO_LANES_DIR) LANES_SOURCES="$(ECO_LANES_SOURCES)" \
	    LANES_RUNS="$(ECO_LANES_RUNS)"

# The sign-off's bench, mutants and coverage on the patched sources, with a
# folder of their own.
eco-bench: $(ECO_SRC)/patched
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --only $(BENCH_CHECKS) --out $(ECO_DIR)/signoff_bench

eco-tests: eco-model eco-unit eco-bench-lanes

# The proofs of make formal, on the patched copy. The second script runs
# even after the first fails. The engine found the counterexample of the
# broken case load_hold_past_free in 378 to 758 s in eleven runs, but ran
# past the script's 1,200 s twice on this machine, so the scale proofs get
# twice that. A time-out still fails.
ECO_FORMAL_SECONDS ?= 2400

eco-formal: $(ECO_SRC)/patched
	@status=0; \
	out=$$(readlink -f $(ECO_DIR))/formal; \
	cd $(ECO_SRC) && { python3 tests/formal/expansion_properties.py --out $$out || status=1; \
	python3 tests/formal/scale_properties.py --out $$out --seconds $(ECO_FORMAL_SECONDS) || status=1; }; \
	exit $$status

# The broken case marks one context line of the last RTL patch, which must
# then fail to apply, and fail the target, with no fuzz.
ECO_BROKEN       := $(ECO_DIR)/broken/src
ECO_BROKEN_PATCH ?= rtl

eco-src-fails:
	@rm -rf $(ECO_BROKEN) && mkdir -p $(ECO_BROKEN)/patches
	@cd $(ECO_PATCH_DIR) && cp --parents $(addsuffix .patch,$(ECO_PATCHES)) $(abspath $(ECO_BROKEN))/patches/
	@sed -i '0,/^   logic /s/^\(   logic .*\)$$/\1  \/\/ moved/' $(ECO_BROKEN)/patches/$(ECO_BROKEN_PATCH).patch
	@! cmp -s $(ECO_PATCH_DIR)/$(ECO_BROKEN_PATCH).patch $(ECO_BROKEN)/patches/$(ECO_BROKEN_PATCH).patch || \
	    { echo "the broken patch equals the patch"; exit 1; }
	@if $(MAKE) --no-print-directory eco-src ECO_DIR=$(ECO_BROKEN)/tree ECO_PATCH_DIR=$(ECO_BROKEN)/patches \
	        > $(ECO_BROKEN)/eco_src.log 2>&1; then \
	    echo "eco-src applied a broken patch"; exit 1; fi
	@grep -q 'patches/$(ECO_BROKEN_PATCH).patch does not apply' $(ECO_BROKEN)/eco_src.log || \
	    { tail -20 $(ECO_BROKEN)/eco_src.log; echo "eco-src failed for another reason"; exit 1; }
	@echo "eco-src fails on a patch whose context moved, as it must"
