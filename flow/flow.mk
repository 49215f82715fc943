# LAYOUT
# Each stage reads the previous stage's database and writes its own, with a
# DEF beside it. Make runs from the project root.

LAYOUT_DIR     := build/pnr
LAYOUT_NETLIST := build/synth/zfw.synth.v
LAYOUT_SDC     := $(FUNC_SDC)
# LAYOUT_RECOVER=off leaves out the threshold voltage recovery after routing,
# for a trial that reads the paths as repair left them.
LAYOUT_RECOVER ?= on
LAYOUT_ENV     := LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_RESULTS=$(LAYOUT_DIR) \
    LAYOUT_RECOVER=$(LAYOUT_RECOVER)
LAYOUT_COMMON  := flow/settings.tcl flow/load.tcl $(LAYOUT_SDC) /opt/signoff/sdc.tcl

# STAMPS
# A stage depends on a hash of its script, the shared settings and the tool
# versions, so an edit reruns it and a new date alone does not.
# $(call layout_stage,STAGE,SCRIPT,PREVIOUS,EXTRA_INPUTS)
define layout_stage
$(LAYOUT_DIR)/stamps/$(1).sha: FORCE $(4)
	$$(call hash_inputs,$$(TOOL_VERSIONS) $$(LAYOUT_RECOVER),$(2) $$(LAYOUT_COMMON) $(4))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/stamps/$(1).sha $(3)
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@start=$$$$(date +%s); \
	$$(LAYOUT_ENV) $$(PNR) -log $(LAYOUT_DIR)/logs/$(1).log $(2) > /dev/null || \
	    { tail -20 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }; \
	echo "wall_s $$$$(( $$$$(date +%s) - start ))" > $(LAYOUT_DIR)/reports/$(1)_runtime.rpt; \
	echo "$(1): $$$$(cat $(LAYOUT_DIR)/reports/$(1)_runtime.rpt)"
	@test -f $$@
endef

$(eval $(call layout_stage,1_1_floorplan,flow/floorplan.tcl,$(LAYOUT_NETLIST),$(LAYOUT_NETLIST)))
$(eval $(call layout_stage,1_2_scan_swap,flow/scan_swap.tcl,$(LAYOUT_DIR)/1_1_floorplan.odb))
$(eval $(call layout_stage,2_pdn,flow/pdn.tcl,$(LAYOUT_DIR)/1_2_scan_swap.odb))
$(eval $(call layout_stage,3_1_global_place,flow/place.tcl,$(LAYOUT_DIR)/2_pdn.odb))
$(eval $(call layout_stage,3_1_spares,flow/spares.tcl,$(LAYOUT_DIR)/3_1_global_place.odb))
$(eval $(call layout_stage,3_2_scan_stitch,flow/scan_stitch.tcl,$(LAYOUT_DIR)/3_1_spares.odb,flow/scan_chains.tcl))
$(eval $(call layout_stage,3_place,flow/place_opt.tcl,$(LAYOUT_DIR)/3_2_scan_stitch.odb))
$(eval $(call layout_stage,4_cts,flow/cts.tcl,$(LAYOUT_DIR)/3_place.odb,flow/reports.tcl flow/scan_chains.tcl flow/scan_order.tcl))
$(eval $(call layout_stage,5_1_global_route,flow/global_route.tcl,$(LAYOUT_DIR)/4_cts.odb,flow/reports.tcl))
$(eval $(call layout_stage,5_1_forward_trim,flow/forward_trim.tcl,$(LAYOUT_DIR)/5_1_global_route.odb,flow/reports.tcl))
$(eval $(call layout_stage,5_route,flow/detailed_route.tcl,$(LAYOUT_DIR)/5_1_forward_trim.odb,flow/reports.tcl))
$(eval $(call layout_stage,5_2_recover,flow/recover.tcl,$(LAYOUT_DIR)/5_route.odb,flow/reports.tcl))
$(eval $(call layout_stage,5_3_hold_trim,flow/hold_trim.tcl,$(LAYOUT_DIR)/5_2_recover.odb,flow/reports.tcl))
$(eval $(call layout_stage,6_final,flow/final.tcl,$(LAYOUT_DIR)/5_3_hold_trim.odb,flow/reports.tcl))

$(LAYOUT_DIR)/4_cts.def: $(LAYOUT_DIR)/4_cts.odb ;
$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v $(LAYOUT_DIR)/6_final.spef: $(LAYOUT_DIR)/6_final.odb ;

# GDS
# The routed DEF is streamed with the cells' layouts and the platform's layer
# map. The SRAM has no layout in the kit, so its cell is drawn from its LEF.
LAYOUT_PYTHON     := $(or $(PYTHON_EXE),python3)
LAYOUT_GDS_INPUTS := scripts/merge_gds.py scripts/check_plan.py $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

$(LAYOUT_DIR)/stamps/6_final_gds.sha: FORCE
	$(call hash_inputs,$(shell $(LAYOUT_PYTHON) -c 'import klayout; print(klayout.__version__)' 2>&1),\
	    $(LAYOUT_GDS_INPUTS) flow/settings.tcl)

$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/stamps/6_final_gds.sha $(LAYOUT_DIR)/6_final.def
	$(LAYOUT_PYTHON) scripts/merge_gds.py --settings flow/settings.tcl --def $(LAYOUT_DIR)/6_final.def \
	    --output $@ > $(LAYOUT_DIR)/logs/6_final_gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/6_final_gds.log; exit 1; }
	@tail -3 $(LAYOUT_DIR)/logs/6_final_gds.log

# PICTURE
$(LAYOUT_DIR)/stamps/layout_png.sha: FORCE
	$(call hash_inputs,$(TOOL_VERSIONS),scripts/layout_picture.tcl flow/settings.tcl)

$(LAYOUT_DIR)/layout.png $(LAYOUT_DIR)/spares.png &: $(LAYOUT_DIR)/stamps/layout_png.sha $(LAYOUT_DIR)/6_final.def
	$(LAYOUT_ENV) $(PICTURE) scripts/layout_picture.tcl > $(LAYOUT_DIR)/logs/layout_png.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/layout_png.log; exit 1; }

.PHONY: floorplan pdn place cts global-route route recover hold-trim final gds check-plan check-plan-fails check-chains \
    layout-picture spare-picture

floorplan: $(LAYOUT_DIR)/1_2_scan_swap.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb
cts: $(LAYOUT_DIR)/4_cts.odb
global-route: $(LAYOUT_DIR)/5_1_global_route.odb
route: $(LAYOUT_DIR)/5_route.odb
recover: $(LAYOUT_DIR)/5_2_recover.odb
hold-trim: $(LAYOUT_DIR)/5_3_hold_trim.odb
final: $(LAYOUT_DIR)/6_final.odb
gds: $(LAYOUT_DIR)/6_final.gds
layout-picture: $(LAYOUT_DIR)/layout.png
spare-picture: $(LAYOUT_DIR)/spares.png

# SPARE MAP
# Each spare cell of a stage's database with its place, clock, supplies and
# its chain place from the chain report of that stage's scan order.
SPARE_MAP_INPUTS := flow/spare_map.tcl $(LAYOUT_COMMON)

# $(call spare_map,STAGE,CHAIN_REPORT)
spare_map = $(LAYOUT_ENV) SPARE_STAGE=$(1) SPARE_CHAINS=$(2) SPARE_MAP=$@ \
    $(PNR) -log $(LAYOUT_DIR)/logs/$(1)_spares.log flow/spare_map.tcl > /dev/null || \
    { tail -20 $(LAYOUT_DIR)/logs/$(1)_spares.log; exit 1; }

$(LAYOUT_DIR)/reports/4_cts_scan_chains.rpt: $(LAYOUT_DIR)/4_cts.odb ;

$(LAYOUT_DIR)/reports/3_place_spares.txt: $(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/reports/3_2_scan_chains.rpt \
        $(SPARE_MAP_INPUTS)
	$(call spare_map,3_place,$(LAYOUT_DIR)/reports/3_2_scan_chains.rpt)

$(LAYOUT_DIR)/6_final_spares.txt: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/reports/4_cts_scan_chains.rpt \
        $(SPARE_MAP_INPUTS)
	$(call spare_map,6_final,$(LAYOUT_DIR)/reports/4_cts_scan_chains.rpt)

check-plan: $(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/reports/3_place_spares.txt
	python3 scripts/check_plan.py --settings flow/settings.tcl \
	    --floorplan $(LAYOUT_DIR)/1_2_scan_swap.def --placed $(LAYOUT_DIR)/3_place.def \
	    --spare-map $(LAYOUT_DIR)/reports/3_place_spares.txt

# The chains as the clock tree stage ordered them, on the routed layout.
check-chains: $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final_spares.txt
	python3 scripts/check_plan.py --settings flow/settings.tcl --only scan,spares --placed $< \
	    --spare-map $(LAYOUT_DIR)/6_final_spares.txt

# The broken case moves one east pin off its west twin, and the check must
# fail on that pin and on nothing else.
check-plan-fails:
	@mkdir -p $(LAYOUT_DIR)
	@if python3 scripts/check_plan.py --settings flow/settings.tcl --only pins \
	        --placed tests/cases/plan/east_pin_moved.def > $(LAYOUT_DIR)/check_plan_fails.log 2>&1; then \
	    echo "check_plan passed a broken case"; exit 1; \
	fi
	@test "$$(grep -c '^FAIL' $(LAYOUT_DIR)/check_plan_fails.log)" = 1 && \
	    grep -q '^FAIL pins east_valid' $(LAYOUT_DIR)/check_plan_fails.log || \
	    { cat $(LAYOUT_DIR)/check_plan_fails.log; echo "check_plan failed for another reason"; exit 1; }
	@echo "check_plan fails on the broken case, as it must"

# The second broken case takes the VDD pin of one spare off its net in the
# placed database, without saving it, and writes the spare map from there.
# The check must fail on that pin and on nothing else.
SPARES_FAILS_DIR := $(LAYOUT_DIR)/check_spares_fails

.PHONY: check-spares-fails
check-spares-fails: $(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/reports/3_2_scan_chains.rpt tests/cases/plan/unpower_spare.tcl \
        $(SPARE_MAP_INPUTS)
	@mkdir -p $(SPARES_FAILS_DIR)
	@rm -f $(SPARES_FAILS_DIR)/3_place_spares.txt
	@$(LAYOUT_ENV) SPARE_CHAINS=$(LAYOUT_DIR)/reports/3_2_scan_chains.rpt SPARE_MAP=$(SPARES_FAILS_DIR)/3_place_spares.txt \
	    $(PNR) -log $(SPARES_FAILS_DIR)/unpower_spare.log tests/cases/plan/unpower_spare.tcl > /dev/null || \
	    { tail -20 $(SPARES_FAILS_DIR)/unpower_spare.log; exit 1; }
	@if python3 scripts/check_plan.py --settings flow/settings.tcl --only spares --placed $(LAYOUT_DIR)/3_place.def \
	        --spare-map $(SPARES_FAILS_DIR)/3_place_spares.txt > $(SPARES_FAILS_DIR)/check_plan.log 2>&1; then \
	    echo "check_plan passed an unpowered spare"; exit 1; \
	fi
	@test "$$(grep -c '^FAIL' $(SPARES_FAILS_DIR)/check_plan.log)" = 1 && \
	    grep -q '^FAIL spares spare_g2_2_nand2/VDD: on none' $(SPARES_FAILS_DIR)/check_plan.log || \
	    { cat $(SPARES_FAILS_DIR)/check_plan.log; echo "check_plan failed for another reason"; exit 1; }
	@grep '^FAIL' $(SPARES_FAILS_DIR)/check_plan.log
	@echo "check_plan fails on the unpowered spare, as it must"
