# LAYOUT THROUGH PLACEMENT
# Each stage reads the previous stage's database and writes its own, with a
# DEF beside it. Make runs from the project root.

LAYOUT_DIR     := build/pnr
LAYOUT_NETLIST := build/synth/zfw.synth.v
LAYOUT_SDC     := constraints/func.sdc
LAYOUT_ENV     := LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_RESULTS=$(LAYOUT_DIR)
LAYOUT_COMMON  := flow/settings.tcl flow/load.tcl

define layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_ENV) $(PNR) -log $(LAYOUT_DIR)/logs/$(notdir $(basename $@)).log $<
endef

$(LAYOUT_DIR)/1_1_floorplan.odb: flow/floorplan.tcl $(LAYOUT_COMMON) $(LAYOUT_NETLIST) $(LAYOUT_SDC)
	$(layout_stage)

$(LAYOUT_DIR)/1_2_scan_swap.odb: flow/scan_swap.tcl $(LAYOUT_DIR)/1_1_floorplan.odb
	$(layout_stage)

$(LAYOUT_DIR)/2_pdn.odb: flow/pdn.tcl $(LAYOUT_DIR)/1_2_scan_swap.odb
	$(layout_stage)

$(LAYOUT_DIR)/3_1_global_place.odb: flow/place.tcl $(LAYOUT_DIR)/2_pdn.odb
	$(layout_stage)

$(LAYOUT_DIR)/3_2_scan_stitch.odb: flow/scan_stitch.tcl $(LAYOUT_DIR)/3_1_global_place.odb
	$(layout_stage)

$(LAYOUT_DIR)/3_place.odb: flow/place_opt.tcl $(LAYOUT_DIR)/3_2_scan_stitch.odb
	$(layout_stage)

$(LAYOUT_DIR)/layout.png: scripts/layout_picture.tcl $(LAYOUT_DIR)/3_place.odb
	$(LAYOUT_ENV) $(PICTURE) scripts/layout_picture.tcl

.PHONY: floorplan pdn place check-plan check-plan-fails layout-picture

floorplan: $(LAYOUT_DIR)/1_2_scan_swap.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb
layout-picture: $(LAYOUT_DIR)/layout.png

check-plan: $(LAYOUT_DIR)/3_place.odb
	python3 scripts/check_plan.py --settings flow/settings.tcl \
	    --floorplan $(LAYOUT_DIR)/1_2_scan_swap.def --placed $(LAYOUT_DIR)/3_place.def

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
