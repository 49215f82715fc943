# PATCHED SOURCES
# The frozen sources stay as they are. The patches in eco/ go onto a copy,
# in the order of ECO_PATCHES, and each patch named there must exist. The
# defaults are release 4.1's, a change on release 4.0's routed layout.
ECO_DIR       ?= $(BUILD)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_PNR       := $(ECO_DIR)/pnr
ECO_BASE_DIR  ?= $(LAYOUT_DIR)
ECO_COPIED    := rtl tb tests model models
ECO_PATCHES   ?= rtl model tests
ECO_PATCH_DIR ?= eco
ECO_DESIGN    ?= eco/design_$(GRADE).json
ECO_EDIT      ?= eco/edit.tcl

$(ECO_DIR)/stamps/src.sha: FORCE
	$(call hash_inputs,$(ECO_PATCHES),$(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort) \
	    $(wildcard $(foreach part,$(ECO_PATCHES),$(ECO_PATCH_DIR)/$(part).patch)))

# A patch that looks reversed or already applied fails here instead of
# being applied backwards, and no context line may be off (no fuzz).
$(ECO_SRC)/patched: $(ECO_DIR)/stamps/src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for part in $(ECO_PATCHES); do \
	    file=$(ECO_PATCH_DIR)/$$part.patch; \
	    test -f $$file || { echo "$$file is missing"; exit 1; }; \
	    echo "patch $$file"; \
	    patch -d $(ECO_SRC) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch < $$file || \
	        { echo "$$file does not apply"; exit 1; }; \
	done
	touch $@

# SYNTHESIS
# The patched RTL goes through the flow's synthesis script with the grade's
# constraints and the release's Liberty. Its netlist is the reference of the
# equivalence checks. The file list is the ECO configuration's, and an RTL
# file that the patch adds must be listed there too.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_RUN := $(ECO_SYNTH_DIR)/run
ECO_NETLIST   := $(ECO_SYNTH_DIR)/$(TOP).synth.v
json_field     = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))$(2) or []))' 2>/dev/null)
ECO_RTL_FILES := $(patsubst build/eco/src/%,$(ECO_SRC)/%,$(call json_field,$(ECO_DESIGN),["files"]))

# The patched files exist only once the recipes run, so the shell lists them.
$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_SRC)/patched FORCE
	$(call hash_inputs,$(TOOL_VERSIONS) $(SYNTH_THREADS),$(ECO_DESIGN) $(ECO_SRC)/rtl/*.sv \
	    $(SYNTH_SDC) $(SYNTH_SCRIPT) $(SYNTH_LIBERTY) /opt/signoff/sdc.tcl)

$(ECO_SYNTH_RUN)/done: $(ECO_SYNTH_DIR)/inputs.sha
	@test -n "$(ECO_RTL_FILES)" || { echo "$(ECO_DESIGN) lists no RTL files"; exit 1; }
	@for file in $(ECO_SRC)/rtl/*.sv; do \
	    case " $(ECO_RTL_FILES) " in *" $$file "*) ;; *) echo "$$file is not listed in $(ECO_DESIGN)"; exit 1 ;; esac; \
	done
	rm -rf $(ECO_SYNTH_RUN) && mkdir -p $(ECO_SYNTH_RUN)
	$(call synthesize,$(ECO_SYNTH_RUN),$(TOP),$(SYNTH_SDC),$(SYNTH_LIBERTY),$(ECO_RTL_FILES)) \
	    > $(ECO_SYNTH_RUN)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_RUN)/synth.log; exit 1; }
	$(call install_if_changed,$(ECO_SYNTH_RUN)/$(TOP).synth.v,$(ECO_NETLIST))
	@cat $(ECO_SYNTH_RUN)/reports/summary.txt
	touch $@

$(ECO_NETLIST): $(ECO_SYNTH_RUN)/done ;

# METAL-ONLY STAGES
# Hashed like the layout stages. The first one reads the base's routed
# database and parasitics, and the last one writes the outputs under the
# base's names.
# The scan chains are release 4.0's in every change, so its chain report is
# the reference of the chain walk.
ECO_CHAINS := $(LAYOUT_DIR)/reports/4_cts_scan_chains.rpt
ECO_ENV    := LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_RESULTS=$(ECO_PNR) \
    ECO_BASE=$(ECO_BASE_DIR) ECO_THREADS=$(PNR_THREADS) ECO_CHAINS=$(ECO_CHAINS)
ECO_COMMON := $(LAYOUT_COMMON) flow/reports.tcl eco/netlist.tcl

# $(call eco_stage,STAGE,SCRIPT,PREVIOUS,SOURCED)
define eco_stage
$(ECO_PNR)/stamps/$(1).sha: FORCE
	$$(call hash_inputs,$$(TOOL_VERSIONS) $$(PNR_THREADS),$(2) $(4) $$(ECO_COMMON))

$(ECO_PNR)/$(1).odb: $(ECO_PNR)/stamps/$(1).sha $(3)
	@mkdir -p $(ECO_PNR)/logs $(ECO_PNR)/reports
	@start=$$$$(date +%s); \
	$$(ECO_ENV) $$(PNR) -log $(ECO_PNR)/logs/$(1).log $(2) > /dev/null || \
	    { tail -20 $(ECO_PNR)/logs/$(1).log; exit 1; }; \
	echo "wall_s $$$$(( $$$$(date +%s) - start ))" > $(ECO_PNR)/reports/$(1)_runtime.rpt; \
	echo "$(1): $$$$(cat $(ECO_PNR)/reports/$(1)_runtime.rpt)"
	@test -f $$@
endef

$(eval $(call eco_stage,7_1_eco_edit,$(ECO_EDIT),$(ECO_BASE_DIR)/6_final.odb $(ECO_BASE_DIR)/6_final.spef,eco/base.tcl eco/change.tcl))
$(eval $(call eco_stage,7_2_eco_route,eco/route.tcl,$(ECO_PNR)/7_1_eco_edit.odb))
$(eval $(call eco_stage,6_final,eco/final.tcl,$(ECO_PNR)/7_2_eco_route.odb $(ECO_CHAINS)))

# Written by the stages beside their databases.
ECO_EDIT_REPORTS  := $(addprefix $(ECO_PNR)/reports/,7_1_base_setup.txt 7_1_base_hold_slow.txt \
    7_1_base_hold_fast.txt 7_1_eco_changes.rpt) $(ECO_PNR)/6_final_spares_taken.txt
ECO_FINAL_REPORTS := $(addprefix $(ECO_PNR)/reports/,6_final_setup.txt 6_final_hold_slow.txt \
    6_final_hold_fast.txt 6_final_eco_pins.rpt 6_final_scan_chains.rpt)

$(ECO_EDIT_REPORTS): $(ECO_PNR)/7_1_eco_edit.odb ;
$(ECO_PNR)/6_final.def $(ECO_PNR)/6_final.v $(ECO_PNR)/6_final.spef $(ECO_FINAL_REPORTS): $(ECO_PNR)/6_final.odb ;

# The chain walk's broken case runs the last stage again into a folder of its
# own against the base's chain report with two neighbours of chain 3
# swapped, and the stage must stop on exactly that.
ECO_BROKEN_CHAINS := $(ECO_DIR)/broken/chains

.PHONY: eco-chains-fails
eco-chains-fails: $(ECO_PNR)/7_2_eco_route.odb $(ECO_CHAINS)
	@rm -rf $(ECO_BROKEN_CHAINS) && mkdir -p $(ECO_BROKEN_CHAINS)/reports
	@cp $(ECO_PNR)/7_2_eco_route.odb $(ECO_PNR)/7_1_eco_end_pins.txt $(ECO_BROKEN_CHAINS)/
	@awk '$$1 == "chain" && $$2 == 3 && $$4 == 10 { held = $$0; next } \
	    $$1 == "chain" && $$2 == 3 && $$4 == 11 { print; print held; next } { print }' \
	    $(ECO_CHAINS) > $(ECO_BROKEN_CHAINS)/4_cts_scan_chains.rpt
	@! cmp -s $(ECO_CHAINS) $(ECO_BROKEN_CHAINS)/4_cts_scan_chains.rpt || \
	    { echo "the broken chain report equals the base's"; exit 1; }
	@if $(subst LAYOUT_RESULTS=$(ECO_PNR),LAYOUT_RESULTS=$(ECO_BROKEN_CHAINS),$(ECO_ENV)) \
	        ECO_CHAINS=$(ECO_BROKEN_CHAINS)/4_cts_scan_chains.rpt $(PNR) -log $(ECO_BROKEN_CHAINS)/final.log \
	        eco/final.tcl > /dev/null 2>&1; then \
	    echo "the chain walk passed a chain report with two flops swapped"; exit 1; fi
	@grep -q '^Error: .*1 scan chains differ from the base' $(ECO_BROKEN_CHAINS)/final.log || \
	    { tail -5 $(ECO_BROKEN_CHAINS)/final.log; echo "the last stage failed for another reason"; exit 1; }
	@grep -m1 'scan chains differ' $(ECO_BROKEN_CHAINS)/final.log
	@echo "the chain walk fails on a swapped pair in chain 3, as it must"

.PHONY: eco-src eco-synth eco-edit eco-route eco-final
eco-src: $(ECO_SRC)/patched
eco-synth: $(ECO_NETLIST)
eco-edit: $(ECO_PNR)/7_1_eco_edit.odb
eco-route: $(ECO_PNR)/7_2_eco_route.odb
eco-final: $(ECO_PNR)/6_final.odb

# GDS
$(ECO_PNR)/stamps/6_final_gds.sha: FORCE
	$(call hash_inputs,$(shell $(LAYOUT_PYTHON) -c 'import klayout; print(klayout.__version__)' 2>&1),\
	    $(LAYOUT_GDS_INPUTS) flow/settings.tcl)

$(ECO_PNR)/6_final.gds: $(ECO_PNR)/stamps/6_final_gds.sha $(ECO_PNR)/6_final.def
	$(LAYOUT_PYTHON) scripts/merge_gds.py --settings flow/settings.tcl --def $(ECO_PNR)/6_final.def \
	    --output $@ > $(ECO_PNR)/logs/6_final_gds.log 2>&1 || { tail -20 $(ECO_PNR)/logs/6_final_gds.log; exit 1; }
	@tail -3 $(ECO_PNR)/logs/6_final_gds.log

# SPARE MAP
# The base's map writer on the ECO's database, with its ten columns. What
# the ECO took stands in a list of its own, which becomes a view.
$(ECO_PNR)/6_final_spares.txt: $(ECO_PNR)/6_final.odb $(ECO_PNR)/reports/6_final_scan_chains.rpt $(SPARE_MAP_INPUTS)
	$(ECO_ENV) SPARE_STAGE=6_final SPARE_CHAINS=$(ECO_PNR)/reports/6_final_scan_chains.rpt SPARE_MAP=$@ \
	    $(PNR) -log $(ECO_PNR)/logs/6_final_spares.log flow/spare_map.tcl > /dev/null || \
	    { tail -20 $(ECO_PNR)/logs/6_final_spares.log; exit 1; }

$(VIEWS_DIR)/zfw_spares_taken.txt: $(ECO_PNR)/6_final_spares_taken.txt
	@mkdir -p $(@D)
	cp $< $@

# PICTURE
# Release 4.1's covers the south part of the core, where the register
# interface, the event flops and its ten clusters sit. The new nets carry the
# prefix that the edit script gives them.
ECO_PICTURE_AREA ?= 26 0 104 42
ECO_NET_PREFIX   ?= eco_

$(ECO_PNR)/stamps/eco_png.sha: FORCE
	$(call hash_inputs,$(TOOL_VERSIONS) $(ECO_PICTURE_AREA) $(ECO_NET_PREFIX),eco/picture.tcl flow/settings.tcl)

$(ECO_PNR)/eco_spares.png: $(ECO_PNR)/stamps/eco_png.sha $(ECO_PNR)/6_final.def $(ECO_PNR)/6_final_spares_taken.txt
	LAYOUT_RESULTS=$(ECO_PNR) ECO_PICTURE_AREA="$(ECO_PICTURE_AREA)" ECO_NET_PREFIX=$(ECO_NET_PREFIX) \
	    $(PICTURE) eco/picture.tcl > $(ECO_PNR)/logs/eco_png.log 2>&1 \
	    || { tail -20 $(ECO_PNR)/logs/eco_png.log; exit 1; }
	@test -f $@

# REROUTED NETS
# Every net whose wires differ from the base's routed DEF.
$(ECO_PNR)/reports/eco_nets_rerouted.rpt: $(ECO_BASE_DIR)/6_final.def $(ECO_PNR)/6_final.def eco/nets_rerouted.py
	python3 eco/nets_rerouted.py --list $(ECO_BASE_DIR)/6_final.def $(ECO_PNR)/6_final.def > $@.next || \
	    { cat $@.next; exit 1; }
	mv $@.next $@
	@head -7 $@

.PHONY: eco eco-gds eco-spares eco-spares-taken eco-rerouted eco-picture
eco-gds: $(ECO_PNR)/6_final.gds
eco-spares: $(ECO_PNR)/6_final_spares.txt
eco-spares-taken: $(VIEWS_DIR)/zfw_spares_taken.txt
eco-rerouted: $(ECO_PNR)/reports/eco_nets_rerouted.rpt
eco-picture: $(ECO_PNR)/eco_spares.png
eco: eco-gds eco-spares eco-rerouted eco-picture

# EQUIVALENCE
# The patched RTL against its resynthesis, and the ECO's routed netlist
# against the patched RTL, each with scan_en held low and the scan outputs
# left out. A run that ends without a proof fails the target.
ECO_EQUIV_DIR     := $(ECO_DIR)/equiv
ECO_FINAL_NETLIST := $(ECO_EQUIV_DIR)/final/$(TOP).final.v

$(ECO_FINAL_NETLIST): $(ECO_PNR)/6_final.odb $(TOOLS_DIR)/write_netlist.tcl
	@mkdir -p $(@D)
	$(call write_netlist,$<,$@)

$(ECO_EQUIV_DIR)/synth/passed: $(ECO_NETLIST) $(ECO_SRC)/patched
	rm -f $@
	$(call prove,$(@D)/work,$(TOP),$(ECO_NETLIST),$(ECO_SYNTH_RUN)/stages,$(EQUIV_LIBERTY),$(ECO_RTL_FILES),$(EQUIV_REMOVED))
	touch $@

$(ECO_EQUIV_DIR)/final/passed: $(ECO_FINAL_NETLIST) $(ECO_NETLIST) $(ECO_SRC)/patched
	rm -f $@
	$(call prove,$(@D)/work,$(TOP),$(ECO_FINAL_NETLIST),$(ECO_SYNTH_RUN)/stages,$(EQUIV_LIBERTY),$(ECO_RTL_FILES),$(EQUIV_REMOVED))
	touch $@

.PHONY: eco-equiv eco-equiv-final
eco-equiv: $(ECO_EQUIV_DIR)/synth/passed
eco-equiv-final: $(ECO_EQUIV_DIR)/final/passed

# SETUP AGAINST THE BASE, FLOW'S TIMER
# Both lists come from the flow's timer on extracted wires: the base's from
# the edit stage before any change, the ECO's from the last stage. The D pins
# that the ECO connects anew are judged as new endpoints.
ECO_SETUP_DIR   := $(ECO_DIR)/setup
ECO_EDIT_PINS   := $(ECO_PNR)/reports/6_final_eco_pins.rpt
FLOW_SETUP_FLOOR := 50.0

.PHONY: eco-setup eco-setup-fails
eco-setup: $(ECO_PNR)/reports/7_1_base_setup.txt $(ECO_PNR)/reports/6_final_setup.txt $(ECO_EDIT_PINS) \
        eco/compare_setup.py
	@mkdir -p $(ECO_SETUP_DIR)
	@python3 eco/compare_setup.py $(ECO_PNR)/reports/7_1_base_setup.txt $(ECO_PNR)/reports/6_final_setup.txt \
	    --eco-pins $(ECO_EDIT_PINS) --floor $(FLOW_SETUP_FLOOR) > $(ECO_SETUP_DIR)/flow.txt; status=$$?; \
	    grep -E '^(endpoints|worst|FAIL|PASS)' $(ECO_SETUP_DIR)/flow.txt || tail -5 $(ECO_SETUP_DIR)/flow.txt; exit $$status

# The broken case takes 6 ps off the first endpoint that had 70 to 100 ps in
# the base, and the comparison must fail on that endpoint alone.
ECO_BROKEN_SETUP := $(ECO_DIR)/broken/setup

eco-setup-fails: $(ECO_PNR)/reports/7_1_base_setup.txt $(ECO_EDIT_PINS) eco/compare_setup.py
	@mkdir -p $(ECO_BROKEN_SETUP)
	@awk '$$2 < 100 && $$2 > 70 && !done { printf "%s %.2f\n", $$1, $$2 - 6; done = 1; next } { print }' $< \
	    > $(ECO_BROKEN_SETUP)/6_final_setup.txt
	@! cmp -s $< $(ECO_BROKEN_SETUP)/6_final_setup.txt || { echo "no endpoint between 70 and 100 ps to break"; exit 1; }
	@if python3 eco/compare_setup.py $< $(ECO_BROKEN_SETUP)/6_final_setup.txt --eco-pins $(ECO_EDIT_PINS) \
	        --floor $(FLOW_SETUP_FLOOR) > $(ECO_BROKEN_SETUP)/compare.log 2>&1; then \
	    echo "compare_setup passed a 6 ps loss"; exit 1; fi
	@test "$$(grep -c '^FAIL' $(ECO_BROKEN_SETUP)/compare.log)" = 1 && \
	    grep -q '^FAIL setup_compare .* lost 6.0 ps' $(ECO_BROKEN_SETUP)/compare.log || \
	    { cat $(ECO_BROKEN_SETUP)/compare.log; echo "compare_setup failed for another reason"; exit 1; }
	@grep '^FAIL' $(ECO_BROKEN_SETUP)/compare.log
	@echo "compare_setup fails on a 6 ps loss, as it must"

# SETUP AGAINST THE BASE, SIGN-OFF'S TIMER
# The same comparison on the database and SS parasitics of a sign-off run
# at the grade, for the base and for the ECO, timed as the sign-off times
# them. The base's run, with BASE_SLACK_CONFIG on BASE_SLACK_INPUTS, times
# slack alone unless BASE_SLACK_RUN names the folder of a whole run on the
# same layout. The ECO's is the folder of its whole run, made here with slack
# alone if that is missing or older than the ECO's DEF.
BASE_SLACK_RUN      ?= $(BUILD)/signoff/base_slack
BASE_SLACK_CONFIG   ?= $(CONFIG)
BASE_SLACK_INPUTS   ?= $(SYNTH_NETLIST) $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.gds $(SOCKET_DEF)
ECO_SLACK_RUN       ?= $(BUILD)/signoff/$(notdir $(basename $(ECO_CONFIG)))
SIGNOFF_SETUP_FLOOR := 55.7

$(BASE_SLACK_RUN)/parasitics/SS.spef: $(BASE_SLACK_INPUTS)
	signoff run $(BASE_SLACK_CONFIG) -j $(SIGNOFF_CORES) --only slack --out $(BASE_SLACK_RUN)
	@test -f $@

$(ECO_SLACK_RUN)/parasitics/SS.spef: $(ECO_NETLIST) $(ECO_PNR)/6_final.def $(ECO_PNR)/6_final.gds \
        $(ECO_BASE_DIR)/6_final.def $(ECO_SRC)/patched
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --only slack --out $(ECO_SLACK_RUN)
	@test -f $@

# $(call signoff_slacks,RUN,LIST)
define signoff_slacks
@mkdir -p $(@D)
SLACK_RUN=$(1) SLACK_SDC=$(FUNC_SDC) SLACK_LIST=$(2).next SLACK_BOUND=200 \
    $(SIGNOFF_TIMER) eco/signoff_slacks.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
mv $(2).next $(2)
@tail -1 $(2).log
endef

$(ECO_SETUP_DIR)/base_signoff_setup.txt: $(BASE_SLACK_RUN)/parasitics/SS.spef eco/signoff_slacks.tcl $(FUNC_SDC)
	$(call signoff_slacks,$(BASE_SLACK_RUN),$@)

$(ECO_SETUP_DIR)/eco_signoff_setup.txt: $(ECO_SLACK_RUN)/parasitics/SS.spef eco/signoff_slacks.tcl $(FUNC_SDC)
	$(call signoff_slacks,$(ECO_SLACK_RUN),$@)

.PHONY: eco-signoff-setup eco-signoff-setup-fails
eco-signoff-setup: $(ECO_SETUP_DIR)/base_signoff_setup.txt $(ECO_SETUP_DIR)/eco_signoff_setup.txt $(ECO_EDIT_PINS) \
        eco/compare_setup.py
	@python3 eco/compare_setup.py $(ECO_SETUP_DIR)/base_signoff_setup.txt $(ECO_SETUP_DIR)/eco_signoff_setup.txt \
	    --eco-pins $(ECO_EDIT_PINS) --floor $(SIGNOFF_SETUP_FLOOR) > $(ECO_SETUP_DIR)/signoff.txt; status=$$?; \
	    grep -E '^(endpoints|worst|FAIL|PASS)' $(ECO_SETUP_DIR)/signoff.txt || tail -5 $(ECO_SETUP_DIR)/signoff.txt; exit $$status

# The broken case is the base itself with the first new or changed D pin of
# the ECO at 95 ps, and the comparison must fail on that pin alone.
eco-signoff-setup-fails: $(ECO_SETUP_DIR)/base_signoff_setup.txt $(ECO_EDIT_PINS) eco/compare_setup.py
	@mkdir -p $(ECO_BROKEN_SETUP)
	@pin=$$(awk 'NR == 2 { gsub(/\\/, "", $$1); print $$1 }' $(ECO_EDIT_PINS)); \
	    test -n "$$pin" || { echo "$(ECO_EDIT_PINS) names no pin"; exit 1; }; \
	    awk -v pin="$$pin" '{ name = $$1; gsub(/\\/, "", name) } name != pin { print } \
	        END { printf "%s 95.00\n", pin }' $< \
	        > $(ECO_BROKEN_SETUP)/eco_signoff_setup.txt; \
	    if python3 eco/compare_setup.py $< $(ECO_BROKEN_SETUP)/eco_signoff_setup.txt --eco-pins $(ECO_EDIT_PINS) \
	            --floor $(SIGNOFF_SETUP_FLOOR) > $(ECO_BROKEN_SETUP)/signoff.log 2>&1; then \
	        echo "compare_setup passed a changed D pin at 95 ps"; exit 1; fi; \
	    test "$$(grep -c '^FAIL' $(ECO_BROKEN_SETUP)/signoff.log)" = 1 && \
	        grep -qF "FAIL setup_compare $$pin has 95.0 ps, under 100 ps" $(ECO_BROKEN_SETUP)/signoff.log || \
	        { cat $(ECO_BROKEN_SETUP)/signoff.log; echo "compare_setup failed for another reason"; exit 1; }
	@grep '^FAIL' $(ECO_BROKEN_SETUP)/signoff.log
	@echo "compare_setup fails on a changed D pin under 100 ps, as it must"

# HOLD AGAINST THE BASE
# Flow's timer on extracted wires, at SS and FF.
ECO_HOLD_DIR    := $(ECO_DIR)/hold
ECO_HOLD_LISTS  := $(foreach corner,slow fast,--corner $(corner) $(ECO_PNR)/reports/7_1_base_hold_$(corner).txt \
    $(ECO_PNR)/reports/6_final_hold_$(corner).txt)

.PHONY: eco-hold eco-hold-fails
eco-hold: $(ECO_EDIT_REPORTS) $(ECO_FINAL_REPORTS) eco/compare_hold.py
	@mkdir -p $(ECO_HOLD_DIR)
	@python3 eco/compare_hold.py $(ECO_HOLD_LISTS) --eco-pins $(ECO_EDIT_PINS) > $(ECO_HOLD_DIR)/compare.txt; \
	    status=$$?; grep -E '^(slow|fast|FAIL|PASS)' $(ECO_HOLD_DIR)/compare.txt || tail -5 $(ECO_HOLD_DIR)/compare.txt; \
	    exit $$status

# The broken case is the base itself, with 2 ps of FF hold taken from the
# first endpoint that is not an ECO pin and 5 ps given to the next, and the
# ECO's pins at 20 ps. Only the loss may fail.
ECO_BROKEN_HOLD := $(ECO_DIR)/broken/hold

eco-hold-fails: $(ECO_EDIT_REPORTS) $(ECO_EDIT_PINS) eco/compare_hold.py
	@mkdir -p $(ECO_BROKEN_HOLD)
	@awk 'NR == 1 { print; next } { printf "%s 20.00 40.00 400.00\n", $$1 }' $(ECO_EDIT_PINS) \
	    > $(ECO_BROKEN_HOLD)/6_final_eco_pins.rpt
	@awk 'NR == FNR { name = $$1; gsub(/\\/, "", name); if (FNR > 1) pins[name] = 1; next } \
	    { name = $$1; gsub(/\\/, "", name) } \
	    !(name in pins) && taken < 2 { printf "%s %.2f\n", $$1, $$2 + (taken++ ? 5 : -2); next } { print }' \
	    $(ECO_EDIT_PINS) $(ECO_PNR)/reports/7_1_base_hold_fast.txt > $(ECO_BROKEN_HOLD)/6_final_hold_fast.txt
	@if python3 eco/compare_hold.py --corner slow $(ECO_PNR)/reports/7_1_base_hold_slow.txt \
	        $(ECO_PNR)/reports/7_1_base_hold_slow.txt --corner fast $(ECO_PNR)/reports/7_1_base_hold_fast.txt \
	        $(ECO_BROKEN_HOLD)/6_final_hold_fast.txt --eco-pins $(ECO_BROKEN_HOLD)/6_final_eco_pins.rpt \
	        > $(ECO_BROKEN_HOLD)/compare.log 2>&1; then \
	    echo "compare_hold passed a 2 ps loss"; exit 1; fi
	@test "$$(grep -c '^FAIL' $(ECO_BROKEN_HOLD)/compare.log)" = 1 && \
	    grep -q '^FAIL hold_compare fast .* lost 2.0 ps' $(ECO_BROKEN_HOLD)/compare.log || \
	    { cat $(ECO_BROKEN_HOLD)/compare.log; echo "compare_hold failed for another reason"; exit 1; }
	@grep '^FAIL' $(ECO_BROKEN_HOLD)/compare.log
	@echo "compare_hold fails on a 2 ps loss and passes a 5 ps gain, as it must"

# LEF PINS AGAINST THE BASE
# Release 4.0's abstract is written by the views script from its own routed
# database into a folder of its own, and every pin of the ECO's abstract must
# equal it shape for shape.
ECO_BASE_VIEWS := $(ECO_DIR)/base_views

$(ECO_BASE_VIEWS)/zfw.lef: $(LAYOUT_DIR)/6_final.odb flow/views.tcl $(LAYOUT_COMMON)
	@mkdir -p $(@D)/logs
	LAYOUT_RESULTS=$(LAYOUT_DIR) VIEWS_DIR=$(@D) VIEW_THREADS=$(VIEWS_THREADS) \
	    $(PNR) -log $(@D)/logs/views.log flow/views.tcl > /dev/null || { tail -20 $(@D)/logs/views.log; exit 1; }

.PHONY: eco-lef-pins eco-lef-pins-fails
eco-lef-pins: $(ECO_BASE_VIEWS)/zfw.lef $(VIEWS_DIR)/zfw.lef eco/compare_lef_pins.py
	python3 eco/compare_lef_pins.py $(ECO_BASE_VIEWS)/zfw.lef $(VIEWS_DIR)/zfw.lef

# The broken case moves one west pin of the ECO's abstract by one M4 track.
eco-lef-pins-fails: $(ECO_BASE_VIEWS)/zfw.lef $(VIEWS_DIR)/zfw.lef eco/compare_lef_pins.py
	@mkdir -p $(VIEWS_BROKEN)
	python3 scripts/break_view.py $(VIEWS_DIR)/zfw.lef $(VIEWS_BROKEN)/zfw_west_moved.lef --pin west_valid --move 0.288
	@if python3 eco/compare_lef_pins.py $(ECO_BASE_VIEWS)/zfw.lef $(VIEWS_BROKEN)/zfw_west_moved.lef \
	        > $(VIEWS_BROKEN)/lef_pins.log 2>&1; then \
	    echo "compare_lef_pins passed a moved pin"; exit 1; fi
	@test "$$(grep -c '^FAIL' $(VIEWS_BROKEN)/lef_pins.log)" = 1 && \
	    grep -q '^FAIL lef_pins west_valid: ' $(VIEWS_BROKEN)/lef_pins.log || \
	    { cat $(VIEWS_BROKEN)/lef_pins.log; echo "compare_lef_pins failed the moved pin for another reason"; exit 1; }
	@grep '^FAIL' $(VIEWS_BROKEN)/lef_pins.log
	@echo "compare_lef_pins fails on a moved pin, as it must"

# PROJECT CHECKS ON THE ECO
# The four-state simulation of the patched RTL with the patched testbench,
# scan shift through the ECO netlist, the SLVT share and the clock trees of
# the ECO's layout, each into a folder of its own.
ECO_CHECKS := CHECKS_DIR=$(ECO_DIR)/checks XPROP_SOURCES="$(ECO_RTL_FILES) $(addprefix $(ECO_SRC)/,$(MODEL_FILES))" \
    XPROP_BENCH=$(ECO_SRC)/tests/xprop/zfw_xprop_tb.sv CLOCK_DB=$(ECO_PNR)/6_final.odb \
    CLOCK_SPEF=$(ECO_PNR)/6_final.spef CLOCK_SDC=$(FUNC_SDC) SCAN_ODB=$(ECO_PNR)/6_final.odb \
    SCAN_REPORT=$(ECO_PNR)/reports/6_final_scan_chains.rpt SLVT_INPUT=$(ECO_PNR)/6_final.def

.PHONY: eco-checks eco-clock-arrivals eco-check-plan eco-check-sram-hold
eco-checks: $(ECO_SRC)/patched $(ECO_PNR)/6_final.odb $(ECO_PNR)/6_final.spef $(ECO_PNR)/6_final.def \
        $(ECO_PNR)/reports/6_final_scan_chains.rpt
	$(MAKE) --no-print-directory checks $(ECO_CHECKS)

eco-clock-arrivals: $(ECO_PNR)/6_final.odb $(ECO_PNR)/6_final.spef
	@for corner in TT FF; do \
	    $(MAKE) --no-print-directory check-clocks $(ECO_CHECKS) CLOCK_CORNER=$$corner || exit 1; \
	done

# The plan check on the ECO's routed layout, with the release's floorplan for
# the starting utilization and the ECO's spare map, which also holds the
# chains. The keepouts item counts every cell in an SRAM's halo, fill
# included, so it reads the base's placed database, which the frozen
# placement carries over unchanged.
ECO_PLAN_ITEMS := outline,utilization,macros,channel,pins,scan,layers,spares

eco-check-plan: $(ECO_PNR)/6_final.def $(ECO_PNR)/6_final_spares.txt $(PLACED_DEF)
	python3 scripts/check_plan.py --settings flow/settings.tcl --only $(ECO_PLAN_ITEMS) \
	    --floorplan $(LAYOUT_DIR)/1_2_scan_swap.def --placed $< --spare-map $(ECO_PNR)/6_final_spares.txt
	python3 scripts/check_plan.py --settings flow/settings.tcl --only keepouts --placed $(PLACED_DEF)

eco-check-sram-hold: $(ECO_PNR)/6_final.odb $(ECO_PNR)/6_final.spef
	@$(call sram_hold,$(ECO_PNR)) > $(ECO_PNR)/reports/sram_hold.txt 2>&1; status=$$?; \
	    grep 'sram_hold' $(ECO_PNR)/reports/sram_hold.txt || tail -20 $(ECO_PNR)/reports/sram_hold.txt; exit $$status
