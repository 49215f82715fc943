# HAND-OFF VIEWS
# Every view is written from the routed database. Make runs from the project
# root.

VIEWS_DIR     := build/views
VIEWS_LAYOUT  ?= $(LAYOUT_DIR)
VIEWS_THREADS ?= 4
VIEWS_CORNERS := SS TT FF
VIEWS_MODES   := func_1106 func shift
VIEWS_ODB     := $(VIEWS_LAYOUT)/6_final.odb
VIEWS_SPEF    := $(VIEWS_LAYOUT)/6_final.spef
VIEWS_ENV     := LAYOUT_RESULTS=$(VIEWS_LAYOUT) VIEWS_DIR=$(VIEWS_DIR) VIEW_THREADS=$(VIEWS_THREADS) \
    TIMER_SETUP=$(TIMER_SETUP)
VIEWS_TIMER   := $(TIMER)
VIEWS_MODEL_SDC := $(VIEWS_DIR)/func_model.sdc

VIEWS := $(addprefix $(VIEWS_DIR)/,zfw.gds zfw.lef zfw.v zfw.spef $(VIEWS_MODES:%=zfw_%.sdc) \
    $(VIEWS_CORNERS:%=zfw_%.lib) zfw_spares.txt) $(VIEWS_EXTRA)

# $(call views_run,LOG,SCRIPT)
views_run = $(PNR) -log $(VIEWS_DIR)/logs/$(1).log $(2) > /dev/null || { tail -20 $(VIEWS_DIR)/logs/$(1).log; exit 1; }

# LAYOUT
$(VIEWS_DIR)/zfw.gds: $(VIEWS_LAYOUT)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# SPARE MAP
$(VIEWS_DIR)/zfw_spares.txt: $(VIEWS_LAYOUT)/6_final_spares.txt
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT, NETLIST AND PARASITICS
$(VIEWS_DIR)/zfw.lef $(VIEWS_DIR)/zfw.v $(VIEWS_DIR)/zfw.spef &: $(VIEWS_ODB) flow/views.tcl $(LAYOUT_COMMON)
	@mkdir -p $(VIEWS_DIR)/logs
	$(VIEWS_ENV) $(call views_run,views,flow/views.tcl)

# MODE CONSTRAINTS
# Written as the session reads them, with the port delays resolved against
# the routed clock tree.
$(VIEWS_DIR)/zfw_%.sdc: constraints/%.sdc $(VIEWS_ODB) $(VIEWS_SPEF) flow/mode_sdc.tcl $(LAYOUT_COMMON)
	@mkdir -p $(VIEWS_DIR)/logs
	LAYOUT_SDC=$< VIEW_MODE=$* $(VIEWS_ENV) $(call views_run,zfw_$*_sdc,flow/mode_sdc.tcl)

# LIBERTY MODELS
# The models read a copy of the functional constraints without the driving
# cell, which the model would otherwise count into every arc, and each corner
# has a session of its own. The flat timing that they are held to reads the
# same copy and times gates the same way.
$(VIEWS_MODEL_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@ || true
	@grep -q '^[[:space:]]*set_driving_cell' $< && ! grep -q set_driving_cell $@ || \
	    { rm -f $@; echo "$<: no driving cell taken out"; exit 1; }

$(VIEWS_DIR)/zfw_%.lib: $(VIEWS_MODEL_SDC) $(VIEWS_ODB) $(VIEWS_SPEF) flow/timing_model.tcl $(TIMER_SETUP) \
        $(LAYOUT_COMMON)
	@mkdir -p $(VIEWS_DIR)/logs
	LAYOUT_SDC=$< VIEW_CORNER=$* $(VIEWS_ENV) $(call views_run,zfw_$*_lib,flow/timing_model.tcl)

.PHONY: views check-views check-pair check-pair-base check-views-fails check-pair-fails

views: $(VIEWS)
	@ls -l $(VIEWS)

# FLAT PORT TIMING
$(VIEWS_DIR)/flat/port_timing_%.txt: $(VIEWS_MODEL_SDC) $(VIEWS_LAYOUT)/6_final.def $(VIEWS_SPEF) \
        scripts/flat_port_timing.tcl flow/settings.tcl $(TIMER_SETUP)
	@mkdir -p $(@D)
	FLAT_CORNER=$* FLAT_LAYOUT=$(VIEWS_LAYOUT) FLAT_SDC=$< FLAT_OUTPUT=$@.next TIMER_SETUP=$(TIMER_SETUP) \
	    $(VIEWS_TIMER) scripts/flat_port_timing.tcl > $(@D)/port_timing_$*.log 2>&1 || \
	    { tail -20 $(@D)/port_timing_$*.log; exit 1; }
	mv $@.next $@

# VIEW CHECKS
VIEWS_FLAT := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/flat/port_timing_%.txt)

check-views: $(VIEWS_DIR)/zfw.lef $(VIEWS_CORNERS:%=$(VIEWS_DIR)/zfw_%.lib) $(VIEWS_FLAT)
	python3 scripts/check_views.py --lef $(VIEWS_DIR)/zfw.lef --sdc $(VIEWS_MODEL_SDC) \
	    $(foreach corner,$(VIEWS_CORNERS),--corner $(corner) $(VIEWS_DIR)/zfw_$(corner).lib \
	    $(VIEWS_DIR)/flat/port_timing_$(corner).txt) | tee $(VIEWS_DIR)/check_views.log

# JOINT RULE
# The models written again with the inputs of a gate that carry one signal
# switching together, as some chip timers take them, and compared with the
# flat timing of the delivered models' rule. Arcs more than 10 ps apart are
# listed, which is the figure, so only a run that stops or leaves a corner
# out fails.
VIEWS_JOINT := $(VIEWS_DIR)/joint

$(VIEWS_JOINT)/zfw_%.lib: $(VIEWS_MODEL_SDC) $(VIEWS_ODB) $(VIEWS_SPEF) flow/timing_model.tcl $(TIMER_JOINT) \
        $(LAYOUT_COMMON)
	@mkdir -p $(VIEWS_JOINT)/logs
	LAYOUT_SDC=$< VIEW_CORNER=$* $(VIEWS_ENV) VIEWS_DIR=$(VIEWS_JOINT) TIMER_SETUP=$(TIMER_JOINT) \
	    $(PNR) -log $(VIEWS_JOINT)/logs/zfw_$*_lib.log flow/timing_model.tcl > /dev/null || \
	    { tail -20 $(VIEWS_JOINT)/logs/zfw_$*_lib.log; exit 1; }

.PHONY: views-joint
views-joint: $(VIEWS_CORNERS:%=$(VIEWS_JOINT)/zfw_%.lib) $(VIEWS_FLAT)
	@python3 scripts/check_views.py --sdc $(VIEWS_MODEL_SDC) $(foreach corner,$(VIEWS_CORNERS),--corner $(corner) \
	    $(VIEWS_JOINT)/zfw_$(corner).lib $(VIEWS_DIR)/flat/port_timing_$(corner).txt) > $(VIEWS_JOINT)/compare.txt; \
	    status=$$?; cat $(VIEWS_JOINT)/compare.txt; \
	    [ $$status -le 1 ] && grep -q '^VIEWS ' $(VIEWS_JOINT)/compare.txt && \
	    [ "$$(grep -c ' port arcs, ' $(VIEWS_JOINT)/compare.txt)" = $(words $(VIEWS_CORNERS)) ]

# PAIR
# Two abutted instances timed across their shared edge with the models, at
# the grade's clock and at the base grade's.
# $(call pair,SDC,DIR)
define pair
@mkdir -p $(2)
@failed=0; for corner in $(VIEWS_CORNERS); do \
    PAIR_CORNER=$$corner PAIR_LIBERTY=$(VIEWS_DIR)/zfw_$$corner.lib PAIR_SDC=$(1) \
        PAIR_DIR=$(2)/$$corner $(VIEWS_TIMER) scripts/check_pair.tcl \
        > $(2)/$$corner.log 2>&1 || failed=1; \
    grep -E '^(PAIR|FAIL)' $(2)/$$corner.log || { tail -5 $(2)/$$corner.log; failed=1; }; \
done; exit $$failed
endef

check-pair: $(VIEWS_CORNERS:%=$(VIEWS_DIR)/zfw_%.lib)
	$(call pair,$(FUNC_SDC),$(VIEWS_DIR)/pair)

check-pair-base: $(VIEWS_CORNERS:%=$(VIEWS_DIR)/zfw_%.lib)
	$(call pair,$(BASE_SDC),$(VIEWS_DIR)/pair_base)

# BROKEN CASES
# Each check must fail on a broken copy, and on the broken item itself: an
# east pin moved by one M4 track, a setup arc shifted by 20 ps, an output pin
# with 20 fF more capacitance (which the user's timer adds to the load), and a
# delay on every shared wire.
VIEWS_BROKEN := $(VIEWS_DIR)/broken

# $(call broken_liberty,NAME,BREAK_OPTIONS,FAILING_ARC,WHAT): the SS model
# broken by BREAK_OPTIONS must fail, and on FAILING_ARC.
define broken_liberty
python3 scripts/break_view.py $(VIEWS_DIR)/zfw_SS.lib $(VIEWS_BROKEN)/zfw_SS_$(1).lib $(2)
@if python3 scripts/check_views.py --sdc $(VIEWS_MODEL_SDC) --corner SS $(VIEWS_BROKEN)/zfw_SS_$(1).lib \
        $(VIEWS_DIR)/flat/port_timing_SS.txt > $(VIEWS_BROKEN)/$(1).log 2>&1; then \
    echo "check_views passed $(strip $(4))"; exit 1; fi
@grep '^FAIL liberty SS $(3)' $(VIEWS_BROKEN)/$(1).log || \
    { cat $(VIEWS_BROKEN)/$(1).log; echo "check_views missed $(strip $(4))"; exit 1; }
endef

check-views-fails: $(VIEWS_DIR)/zfw.lef $(VIEWS_DIR)/zfw_SS.lib $(VIEWS_DIR)/flat/port_timing_SS.txt
	@mkdir -p $(VIEWS_BROKEN)
	python3 scripts/break_view.py $(VIEWS_DIR)/zfw.lef $(VIEWS_BROKEN)/zfw_east_moved.lef --pin east_valid --move 0.288
	@if python3 scripts/check_views.py --lef $(VIEWS_BROKEN)/zfw_east_moved.lef > $(VIEWS_BROKEN)/lef.log 2>&1; then \
	    echo "check_views passed a moved east pin"; exit 1; fi
	@test "$$(grep -c '^FAIL' $(VIEWS_BROKEN)/lef.log)" = 1 && grep -q '^FAIL lef east_valid: y ' $(VIEWS_BROKEN)/lef.log || \
	    { cat $(VIEWS_BROKEN)/lef.log; echo "check_views failed the moved pin for another reason"; exit 1; }
	@grep '^FAIL' $(VIEWS_BROKEN)/lef.log
	$(call broken_liberty,shifted,--pin west_valid --shift 20,setup west_valid rise core_clk,a shifted arc)
	$(call broken_liberty,loaded,--pin north_valid --capacitance 20,clock_to_output_max north_valid rise core_clk,\
	    an output pin with 20 fF more capacitance)
	@echo "check_views fails on all three broken views, as it must"

check-pair-fails: $(VIEWS_DIR)/zfw_SS.lib
	@mkdir -p $(VIEWS_BROKEN)
	@if PAIR_CORNER=SS PAIR_LIBERTY=$(VIEWS_DIR)/zfw_SS.lib PAIR_SDC=$(FUNC_SDC) PAIR_SHARED_DELAY=700 \
	        PAIR_DIR=$(VIEWS_BROKEN)/pair $(VIEWS_TIMER) scripts/check_pair.tcl > $(VIEWS_BROKEN)/pair.log 2>&1; then \
	    echo "check_pair passed delayed shared wires"; exit 1; fi
	@grep -E '^(PAIR|FAIL)' $(VIEWS_BROKEN)/pair.log
	@grep -q '^FAIL pair SS setup: worst slack -' $(VIEWS_BROKEN)/pair.log || \
	    { tail -20 $(VIEWS_BROKEN)/pair.log; echo "check_pair failed the delayed wires for another reason"; exit 1; }
	@echo "check_pair fails on delayed shared wires, as it must"
