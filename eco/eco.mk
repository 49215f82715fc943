# PATCHED SOURCES
# The frozen sources stay as they are. The patches in eco/ go onto a copy,
# in the order of ECO_PATCHES, and each patch named there must exist.
ECO_DIR      ?= $(BUILD)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PNR      := $(ECO_DIR)/pnr
ECO_BASE_DIR ?= build/pnr
ECO_COPIED   := rtl tb tests model models
ECO_PATCHES  ?= rtl model tests
ECO_PATCH_DIR ?= eco

$(ECO_DIR)/stamps/src.sha: FORCE
	$(call hash_inputs,$(ECO_PATCHES),$(shell find $(ECO_COPIED) -type f | sort) \
	    $(wildcard $(foreach part,$(ECO_PATCHES),$(ECO_PATCH_DIR)/$(part).patch)))

# A patch that looks reversed or already applied fails here instead of
# being applied backwards.
$(ECO_SRC)/patched: $(ECO_DIR)/stamps/src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for part in $(ECO_PATCHES); do \
	    file=$(ECO_PATCH_DIR)/$$part.patch; \
	    test -f $$file || { echo "$$file is missing"; exit 1; }; \
	    echo "patch $$file"; \
	    patch -d $(ECO_SRC) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch < $$file || \
	        { echo "$$file does not apply"; exit 1; }; \
	done
	touch $@

# SYNTHESIS
# The patched RTL goes through the flow's synthesis script with the SDC and
# Liberty of the release. A file that the patch adds to rtl/ joins the list
# ahead of the top.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_RUN := $(ECO_SYNTH_DIR)/run
ECO_NETLIST   := $(ECO_SYNTH_DIR)/$(TOP).synth.v
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# The patched files exist only once the recipes run, so the shell lists them.
$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_SRC)/patched FORCE
	$(call hash_inputs,$(TOOL_VERSIONS) $(SYNTH_THREADS),$(DESIGN) $(ECO_SRC)/rtl/*.sv \
	    $(SYNTH_SDC) $(SYNTH_SCRIPT) $(SYNTH_LIBERTY) /opt/signoff/sdc.tcl)

$(ECO_SYNTH_RUN)/done: $(ECO_SYNTH_DIR)/inputs.sha
	rm -rf $(ECO_SYNTH_RUN) && mkdir -p $(ECO_SYNTH_RUN)
	added=$$(for file in $(ECO_SRC)/rtl/*.sv; do case " $(ECO_RTL_FILES) " in *" $$file "*) ;; *) echo $$file ;; esac; done); \
	$(call synthesize,$(ECO_SYNTH_RUN),$(TOP),$(SYNTH_SDC),$(SYNTH_LIBERTY),$$added $(ECO_RTL_FILES)) \
	    > $(ECO_SYNTH_RUN)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_RUN)/synth.log; exit 1; }
	$(call install_if_changed,$(ECO_SYNTH_RUN)/$(TOP).synth.v,$(ECO_NETLIST))
	@cat $(ECO_SYNTH_RUN)/reports/summary.txt
	touch $@

$(ECO_NETLIST): $(ECO_SYNTH_RUN)/done ;

# CONES
# The edit list names the gates to copy from the patched netlist, the new
# flops with the clock leaves they may take, and the registers to rewire.
ECO_EDITS := $(ECO_PNR)/eco_edits.txt
ECO_PYTHON_INPUTS := eco/cones.py eco/netlist.py eco/changed_registers.txt scripts/check_plan.py flow/settings.tcl

$(ECO_PNR)/stamps/eco_edits.sha: FORCE
	$(call hash_inputs,,$(ECO_PYTHON_INPUTS))

$(ECO_EDITS): $(ECO_PNR)/stamps/eco_edits.sha $(SYNTH_NETLIST) $(ECO_NETLIST) $(ECO_BASE_DIR)/6_final.v
	@mkdir -p $(ECO_PNR)/reports
	python3 eco/cones.py --settings flow/settings.tcl --base $(SYNTH_NETLIST) --patched $(ECO_NETLIST) \
	    --layout $(ECO_BASE_DIR)/6_final.v --changed eco/changed_registers.txt --edits $@.next \
	    --report $(ECO_PNR)/reports/eco_cones.rpt $(addprefix --stitched-port ,$(EQUIV_REMOVED))
	$(call install_if_changed,$@.next,$@)
	@rm -f $@.next

# STAGES
# Each stage follows the hash of its script and settings, as the layout
# stages do. The first one reads the routed database of the release, and
# the last one writes the outputs under the release's names.
ECO_ENV    := LAYOUT_NETLIST=$(ECO_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_RESULTS=$(ECO_PNR) \
    ECO_BASE=$(ECO_BASE_DIR) ECO_EDITS=$(ECO_EDITS)
ECO_COMMON := $(LAYOUT_COMMON) flow/reports.tcl eco/eco_common.tcl

# $(call eco_stage,STAGE,SCRIPT,PREVIOUS,EXTRA_INPUTS)
define eco_stage
$(ECO_PNR)/stamps/$(1).sha: FORCE $(4)
	$$(call hash_inputs,$$(TOOL_VERSIONS),$(2) $$(ECO_COMMON) $(4))

$(ECO_PNR)/$(1).odb: $(ECO_PNR)/stamps/$(1).sha $(3)
	@mkdir -p $(ECO_PNR)/logs $(ECO_PNR)/reports
	@start=$$$$(date +%s); \
	$$(ECO_ENV) $$(PNR) -log $(ECO_PNR)/logs/$(1).log $(2) > /dev/null || \
	    { tail -20 $(ECO_PNR)/logs/$(1).log; exit 1; }; \
	echo "wall_s $$$$(( $$$$(date +%s) - start ))" > $(ECO_PNR)/reports/$(1)_runtime.rpt; \
	echo "$(1): $$$$(cat $(ECO_PNR)/reports/$(1)_runtime.rpt)"
	@test -f $$@
endef

$(eval $(call eco_stage,7_1_eco_cones,eco/cones.tcl,$(ECO_BASE_DIR)/6_final.odb $(ECO_EDITS),$(ECO_EDITS)))
$(eval $(call eco_stage,7_2_eco_scan,eco/scan.tcl,$(ECO_PNR)/7_1_eco_cones.odb,flow/scan_chains.tcl))
$(eval $(call eco_stage,7_3_eco_repair,eco/repair.tcl,$(ECO_PNR)/7_2_eco_scan.odb))
$(eval $(call eco_stage,7_4_eco_route,eco/route.tcl,$(ECO_PNR)/7_3_eco_repair.odb))
$(eval $(call eco_stage,6_final,eco/final.tcl,$(ECO_PNR)/7_4_eco_route.odb))

$(ECO_PNR)/6_final.def $(ECO_PNR)/6_final.v $(ECO_PNR)/6_final.spef: $(ECO_PNR)/6_final.odb ;
$(ECO_PNR)/7_3_eco_repair.def: $(ECO_PNR)/7_3_eco_repair.odb ;

# The chains as the scan stage leaves them, for the scan shift simulation.
ECO_CHAINS := $(ECO_PNR)/reports/7_2_eco_scan_chains.rpt

# GDS
$(ECO_PNR)/stamps/6_final_gds.sha: FORCE
	$(call hash_inputs,$(shell $(LAYOUT_PYTHON) -c 'import klayout; print(klayout.__version__)' 2>&1),\
	    $(LAYOUT_GDS_INPUTS) flow/settings.tcl)

$(ECO_PNR)/6_final.gds: $(ECO_PNR)/stamps/6_final_gds.sha $(ECO_PNR)/6_final.def
	$(LAYOUT_PYTHON) scripts/merge_gds.py --settings flow/settings.tcl --def $(ECO_PNR)/6_final.def \
	    --output $@ > $(ECO_PNR)/logs/6_final_gds.log 2>&1 || { tail -20 $(ECO_PNR)/logs/6_final_gds.log; exit 1; }
	@tail -3 $(ECO_PNR)/logs/6_final_gds.log

# REROUTED NETS
# Every net whose wires differ from the release's routed DEF.
$(ECO_PNR)/reports/eco_nets_rerouted.rpt: $(ECO_BASE_DIR)/6_final.def $(ECO_PNR)/6_final.def eco/nets_rerouted.py
	python3 eco/nets_rerouted.py $(ECO_BASE_DIR)/6_final.def $(ECO_PNR)/6_final.def > $@.next
	mv $@.next $@
	@cat $@

# PICTURE
$(ECO_PNR)/stamps/eco_cells_png.sha: FORCE
	$(call hash_inputs,$(TOOL_VERSIONS),eco/picture.tcl flow/settings.tcl)

$(ECO_PNR)/eco_cells.png: $(ECO_PNR)/stamps/eco_cells_png.sha $(ECO_PNR)/6_final.def
	LAYOUT_RESULTS=$(ECO_PNR) $(PICTURE) eco/picture.tcl > $(ECO_PNR)/logs/eco_cells_png.log 2>&1 \
	    || { tail -20 $(ECO_PNR)/logs/eco_cells_png.log; exit 1; }

.PHONY: eco eco-src eco-synth eco-cones eco-scan eco-repair eco-route eco-final eco-gds eco-picture eco-rerouted
eco-src: $(ECO_SRC)/patched
eco-synth: $(ECO_NETLIST)
eco-cones: $(ECO_PNR)/7_1_eco_cones.odb
eco-scan: $(ECO_PNR)/7_2_eco_scan.odb
eco-repair: $(ECO_PNR)/7_3_eco_repair.odb
eco-route: $(ECO_PNR)/7_4_eco_route.odb
eco-final: $(ECO_PNR)/6_final.odb
eco-gds: $(ECO_PNR)/6_final.gds
eco-picture: $(ECO_PNR)/eco_cells.png
eco-rerouted: $(ECO_PNR)/reports/eco_nets_rerouted.rpt
eco: eco-gds eco-scan eco-picture eco-rerouted
