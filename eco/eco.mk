# PATCHED SOURCES
# The frozen sources stay as they are. The patches in eco/ go onto a copy,
# in the order of ECO_PATCHES, and each patch named there must exist.
ECO_DIR      ?= $(BUILD)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PNR      := $(ECO_DIR)/pnr
ECO_BASE_DIR ?= $(LAYOUT_DIR)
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

# METAL-ONLY STAGES
# Hashed like the layout stages. The first one reads the base's routed
# database and parasitics, and the last one writes the outputs under the
# base's names.
ECO_ENV    := LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_RESULTS=$(ECO_PNR) \
    ECO_BASE=$(ECO_BASE_DIR) ECO_THREADS=$(PNR_THREADS)
ECO_COMMON := $(LAYOUT_COMMON) flow/reports.tcl eco/netlist.tcl

# $(call eco_stage,STAGE,SCRIPT,PREVIOUS)
define eco_stage
$(ECO_PNR)/stamps/$(1).sha: FORCE
	$$(call hash_inputs,$$(TOOL_VERSIONS) $$(PNR_THREADS),$(2) $$(ECO_COMMON))

$(ECO_PNR)/$(1).odb: $(ECO_PNR)/stamps/$(1).sha $(3)
	@mkdir -p $(ECO_PNR)/logs $(ECO_PNR)/reports
	@start=$$$$(date +%s); \
	$$(ECO_ENV) $$(PNR) -log $(ECO_PNR)/logs/$(1).log $(2) > /dev/null || \
	    { tail -20 $(ECO_PNR)/logs/$(1).log; exit 1; }; \
	echo "wall_s $$$$(( $$$$(date +%s) - start ))" > $(ECO_PNR)/reports/$(1)_runtime.rpt; \
	echo "$(1): $$$$(cat $(ECO_PNR)/reports/$(1)_runtime.rpt)"
	@test -f $$@
endef

$(eval $(call eco_stage,7_1_eco_edit,eco/edit.tcl,$(ECO_BASE_DIR)/6_final.odb $(ECO_BASE_DIR)/6_final.spef))
$(eval $(call eco_stage,7_2_eco_route,eco/route.tcl,$(ECO_PNR)/7_1_eco_edit.odb))
$(eval $(call eco_stage,6_final,eco/final.tcl,$(ECO_PNR)/7_2_eco_route.odb $(ECO_BASE_DIR)/reports/4_cts_scan_chains.rpt))

$(ECO_PNR)/6_final.def $(ECO_PNR)/6_final.v $(ECO_PNR)/6_final.spef: $(ECO_PNR)/6_final.odb ;

.PHONY: eco-src eco-synth eco-edit eco-route eco-final
eco-src: $(ECO_SRC)/patched
eco-synth: $(ECO_NETLIST)
eco-edit: $(ECO_PNR)/7_1_eco_edit.odb
eco-route: $(ECO_PNR)/7_2_eco_route.odb
eco-final: $(ECO_PNR)/6_final.odb

# CHAIN REPORT
# Written by the last stage from the chains it walked, which must match the
# base's report.
$(ECO_PNR)/reports/6_final_scan_chains.rpt $(ECO_PNR)/reports/6_final_setup.txt: $(ECO_PNR)/6_final.odb ;
$(ECO_PNR)/6_final_spares_taken.txt $(ECO_PNR)/reports/7_1_base_setup.txt: $(ECO_PNR)/7_1_eco_edit.odb ;

# GDS
$(ECO_PNR)/stamps/6_final_gds.sha: FORCE
	$(call hash_inputs,$(shell $(LAYOUT_PYTHON) -c 'import klayout; print(klayout.__version__)' 2>&1),\
	    $(LAYOUT_GDS_INPUTS) flow/settings.tcl)

$(ECO_PNR)/6_final.gds: $(ECO_PNR)/stamps/6_final_gds.sha $(ECO_PNR)/6_final.def
	$(LAYOUT_PYTHON) scripts/merge_gds.py --settings flow/settings.tcl --def $(ECO_PNR)/6_final.def \
	    --output $@ > $(ECO_PNR)/logs/6_final_gds.log 2>&1 || { tail -20 $(ECO_PNR)/logs/6_final_gds.log; exit 1; }
	@tail -3 $(ECO_PNR)/logs/6_final_gds.log

# SPARE MAP
# The base's map writer on the ECO's database, with its ten columns.
$(ECO_PNR)/6_final_spares.txt: $(ECO_PNR)/6_final.odb $(ECO_PNR)/reports/6_final_scan_chains.rpt $(SPARE_MAP_INPUTS)
	$(LAYOUT_ENV) LAYOUT_RESULTS=$(ECO_PNR) SPARE_STAGE=6_final SPARE_CHAINS=$(ECO_PNR)/reports/6_final_scan_chains.rpt \
	    SPARE_MAP=$@ $(PNR) -log $(ECO_PNR)/logs/6_final_spares.log flow/spare_map.tcl > /dev/null || \
	    { tail -20 $(ECO_PNR)/logs/6_final_spares.log; exit 1; }

# REROUTED NETS AND SETUP
# Every net whose wires differ from the base's routed DEF, and the setup of
# every endpoint against the base.
$(ECO_PNR)/reports/eco_nets_rerouted.rpt: $(ECO_BASE_DIR)/6_final.def $(ECO_PNR)/6_final.def eco/nets_rerouted.py
	python3 eco/nets_rerouted.py --list $(ECO_BASE_DIR)/6_final.def $(ECO_PNR)/6_final.def > $@.next
	mv $@.next $@
	@head -7 $@

.PHONY: eco-setup eco-setup-fails
eco-setup: $(ECO_PNR)/reports/7_1_base_setup.txt $(ECO_PNR)/reports/6_final_setup.txt eco/compare_setup.py
	@python3 eco/compare_setup.py $(ECO_PNR)/reports/7_1_base_setup.txt $(ECO_PNR)/reports/6_final_setup.txt \
	    > $(ECO_PNR)/reports/eco_setup.txt; status=$$?; tail -4 $(ECO_PNR)/reports/eco_setup.txt; exit $$status

# The broken case takes 6 ps off the first endpoint that had 70 to 100 ps in the
# base, and the comparison must fail on that endpoint alone.
ECO_SETUP_BROKEN := $(ECO_DIR)/broken_setup

eco-setup-fails: $(ECO_PNR)/reports/7_1_base_setup.txt
	@mkdir -p $(ECO_SETUP_BROKEN)
	@awk '$$2 < 100 && $$2 > 70 && !done { printf "%s %.2f\n", $$1, $$2 - 6; done = 1; next } { print }' $< \
	    > $(ECO_SETUP_BROKEN)/eco_setup.txt
	@if python3 eco/compare_setup.py $< $(ECO_SETUP_BROKEN)/eco_setup.txt > $(ECO_SETUP_BROKEN)/compare.log 2>&1; then \
	    echo "compare_setup passed a 6 ps loss"; exit 1; fi
	@test "$$(grep -c '^FAIL' $(ECO_SETUP_BROKEN)/compare.log)" = 1 && \
	    grep -q '^FAIL setup_compare .* lost 6.0 ps' $(ECO_SETUP_BROKEN)/compare.log || \
	    { cat $(ECO_SETUP_BROKEN)/compare.log; echo "compare_setup failed for another reason"; exit 1; }
	@grep '^FAIL' $(ECO_SETUP_BROKEN)/compare.log
	@echo "compare_setup fails on a 6 ps loss, as it must"

# PICTURE
$(ECO_PNR)/stamps/eco_png.sha: FORCE
	$(call hash_inputs,$(TOOL_VERSIONS),eco/picture.tcl flow/settings.tcl)

$(ECO_PNR)/eco_spares.png: $(ECO_PNR)/stamps/eco_png.sha $(ECO_PNR)/6_final.def $(ECO_PNR)/6_final_spares_taken.txt
	LAYOUT_RESULTS=$(ECO_PNR) $(PICTURE) eco/picture.tcl > $(ECO_PNR)/logs/eco_png.log 2>&1 \
	    || { tail -20 $(ECO_PNR)/logs/eco_png.log; exit 1; }

.PHONY: eco eco-gds eco-spares eco-rerouted eco-picture
eco-gds: $(ECO_PNR)/6_final.gds
eco-spares: $(ECO_PNR)/6_final_spares.txt
eco-rerouted: $(ECO_PNR)/reports/eco_nets_rerouted.rpt
eco-picture: $(ECO_PNR)/eco_spares.png
eco: eco-gds eco-spares eco-rerouted eco-picture

# TAKEN SPARES VIEW
build/views/zfw_spares_taken.txt: $(ECO_PNR)/6_final_spares_taken.txt
	@mkdir -p $(@D)
	cp $< $@

# EQUIVALENCE
# The patched RTL against its resynthesis, and against the ECO's routed
# netlist, each with scan_en held low and the scan outputs left out.
ECO_EQUIV_DIR   := $(ECO_DIR)/equiv
ECO_FINAL_NETLIST := $(ECO_EQUIV_DIR)/final/$(TOP).final.v

$(ECO_FINAL_NETLIST): $(ECO_PNR)/6_final.odb $(TOOLS_DIR)/write_netlist.tcl
	@mkdir -p $(@D)
	$(call write_netlist,$<,$@)

$(ECO_EQUIV_DIR)/synth/passed: $(ECO_NETLIST) $(ECO_SRC)/patched
	rm -f $@
	$(call prove,$(@D)/work,$(TOP),$(ECO_NETLIST),$(ECO_SYNTH_RUN)/stages,$(EQUIV_LIBERTY),$(ECO_RTL_FILES),$(EQUIV_REMOVED))
	touch $@

$(ECO_EQUIV_DIR)/final/passed: $(ECO_FINAL_NETLIST) $(ECO_SRC)/patched
	rm -f $@
	$(call prove,$(@D)/work,$(TOP),$(ECO_FINAL_NETLIST),$(ECO_SYNTH_RUN)/stages,$(EQUIV_LIBERTY),$(ECO_RTL_FILES),$(EQUIV_REMOVED))
	touch $@

.PHONY: eco-equiv eco-equiv-final
eco-equiv: $(ECO_EQUIV_DIR)/synth/passed
eco-equiv-final: $(ECO_EQUIV_DIR)/final/passed
