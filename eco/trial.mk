# TRIAL METAL-ONLY ECO
# A copy of the routed base takes a spare flop fed from a functional flop on
# another clock leaf, through the cluster's hold cells where hold needs them.
# Only connections and wires change. The trial is not part of the release.
TRIAL_BASE    ?= $(LAYOUT_DIR)
TRIAL_DIR     ?= $(BUILD)/eco/trial
TRIAL_CONFIG  := signoff/$(TOP)-trial.toml
TRIAL_ENV     := LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_RESULTS=$(TRIAL_DIR) \
    TRIAL_BASE=$(TRIAL_BASE) TRIAL_THREADS=$(PNR_THREADS)
TRIAL_COMMON  := $(LAYOUT_COMMON) flow/reports.tcl


# STAGES
# Hashed like the layout stages. The first one reads the base's routed
# database and parasitics, and the last one writes the outputs under the
# base's names.
# $(call trial_stage,STAGE,SCRIPT,PREVIOUS)
define trial_stage
$(TRIAL_DIR)/stamps/$(1).sha: FORCE
	$$(call hash_inputs,$$(TOOL_VERSIONS) $$(PNR_THREADS),$(2) $$(TRIAL_COMMON))

$(TRIAL_DIR)/$(1).odb: $(TRIAL_DIR)/stamps/$(1).sha $(3)
	@mkdir -p $(TRIAL_DIR)/logs $(TRIAL_DIR)/reports
	@start=$$$$(date +%s); \
	$$(TRIAL_ENV) $$(PNR) -log $(TRIAL_DIR)/logs/$(1).log $(2) > /dev/null || \
	    { tail -20 $(TRIAL_DIR)/logs/$(1).log; exit 1; }; \
	echo "wall_s $$$$(( $$$$(date +%s) - start ))" > $(TRIAL_DIR)/reports/$(1)_runtime.rpt; \
	echo "$(1): $$$$(cat $(TRIAL_DIR)/reports/$(1)_runtime.rpt)"
	@test -f $$@
endef

$(eval $(call trial_stage,7_1_trial_edit,eco/trial_edit.tcl,$(TRIAL_BASE)/6_final.odb $(TRIAL_BASE)/6_final.spef))
$(eval $(call trial_stage,7_2_trial_route,eco/trial_route.tcl,$(TRIAL_DIR)/7_1_trial_edit.odb))
$(eval $(call trial_stage,6_final,eco/trial_final.tcl,$(TRIAL_DIR)/7_2_trial_route.odb))

$(TRIAL_DIR)/6_final.def $(TRIAL_DIR)/6_final.v $(TRIAL_DIR)/6_final.spef: $(TRIAL_DIR)/6_final.odb ;

# GDS
$(TRIAL_DIR)/stamps/6_final_gds.sha: FORCE
	$(call hash_inputs,$(shell $(LAYOUT_PYTHON) -c 'import klayout; print(klayout.__version__)' 2>&1),\
	    $(LAYOUT_GDS_INPUTS) flow/settings.tcl)

$(TRIAL_DIR)/6_final.gds: $(TRIAL_DIR)/stamps/6_final_gds.sha $(TRIAL_DIR)/6_final.def
	$(LAYOUT_PYTHON) scripts/merge_gds.py --settings flow/settings.tcl --def $(TRIAL_DIR)/6_final.def \
	    --output $@ > $(TRIAL_DIR)/logs/6_final_gds.log 2>&1 || { tail -20 $(TRIAL_DIR)/logs/6_final_gds.log; exit 1; }
	@tail -3 $(TRIAL_DIR)/logs/6_final_gds.log

# REROUTED NETS
# Every net whose wires differ from the base's routed DEF.
$(TRIAL_DIR)/reports/trial_nets_rerouted.rpt: $(TRIAL_BASE)/6_final.def $(TRIAL_DIR)/6_final.def eco/nets_rerouted.py
	python3 eco/nets_rerouted.py --list $(TRIAL_BASE)/6_final.def $(TRIAL_DIR)/6_final.def > $@.next
	mv $@.next $@
	@cat $@

# SIGN-OFF
# The trial's own configuration, pointed at the folders above. The release
# asks the trial for the frozen layers and the slack.
TRIAL_SIGNOFF_CHECKS ?= frozen,slack

.PHONY: trial trial-edit trial-route trial-final trial-gds trial-rerouted trial-signoff
trial-edit: $(TRIAL_DIR)/7_1_trial_edit.odb
trial-route: $(TRIAL_DIR)/7_2_trial_route.odb
trial-final: $(TRIAL_DIR)/6_final.odb
trial-gds: $(TRIAL_DIR)/6_final.gds
trial-rerouted: $(TRIAL_DIR)/reports/trial_nets_rerouted.rpt
trial: trial-gds trial-rerouted

trial-signoff: $(TRIAL_DIR)/6_final.def $(TRIAL_DIR)/6_final.gds $(TRIAL_BASE)/6_final.def
	signoff run $(TRIAL_CONFIG) -j $(SIGNOFF_CORES) --only $(TRIAL_SIGNOFF_CHECKS) \
	    -D trial=$(TRIAL_DIR) -D base=$(TRIAL_BASE) --out $(BUILD)/signoff/$(TOP)-trial
