# THREADS
# Every tool runs with a fixed thread count, so that runs repeat exactly.
SYNTH_THREADS ?= 4
PNR_THREADS   ?= 4
SIM_THREADS   ?= 4
EQUIV_THREADS ?= 4
TIMER_THREADS ?= 4

# COMMANDS
SYNTH     := gatesyn
PNR       := laypnr -threads $(PNR_THREADS) -no_init -no_splash -exit
SIM       := poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
EQUIV     := eqcheck
PICTURE   := QT_QPA_PLATFORM=offscreen openroad -threads $(PNR_THREADS) -no_init -no_splash -exit

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# TIMING OF THE VIEWS
# Models, flat port timing and the abutted pair run on the layout tool, with
# the sign-off timer's rule for gate inputs that carry one signal.
TIMER       := laypnr -threads $(TIMER_THREADS) -no_init -no_splash -exit
TIMER_SETUP := $(TOOLS_DIR)/one_input_timing.tcl
TIMER_JOINT := $(TOOLS_DIR)/joint_input_timing.tcl

# The ECO's setup against its base on the sign-off's own timer. laypnr
# counts an output delay from its reference pin's early arrival, and reads
# the north outputs 28.8 ps short of the sign-off.
SIGNOFF_TIMER := openroad -threads $(TIMER_THREADS) -no_init -no_splash -exit

# Versions go into the stage hashes, so a new tool rebuilds its stages.
TOOL_VERSIONS = $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | head -1; \
    eqcheck --version 2>&1 | head -1; poppy --version 2>&1 | head -1)

# SYNTHESIS
# $(call synthesize,OUT,TOP,SDC,LIBERTY,SOURCES)
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
synthesize = $(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_THREADS) $(1) $(2) $(3) $(4) -- $(5)

# EQUIVALENCE
# $(call prove,WORK,TOP,NETLIST,STAGES,LIBERTY,SOURCES,REMOVED_PORTS)
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with the reference and the netlist one level down.
EQUIV_JOB  := $(TOOLS_DIR)/equiv.job.in
EQUIV_WALL ?= 1800
define prove
rm -rf $(1) && mkdir -p $(1)/ref $(1)/net
$(SYNTH) ref --top $(2) $(addprefix --lib ,$(5)) $(addprefix --remove-port ,$(7)) \
    --findings $(1)/ref/findings.txt -o $(1)/ref/$(2).ref.v $(6) > $(1)/ref.log 2>&1 || { tail -5 $(1)/ref.log; exit 1; }
python3 $(TOOLS_DIR)/strip_ports.py $(3) $(1)/net/$(2).v --top $(2) $(addprefix --port ,$(7))
cp -r $(4) $(1)/stages
sed -e 's|@TOP@|$(2)|g' -e "s|@LIBERTY@|$(foreach lib,$(5),'$(lib)',)|" -e 's|,\]|]|' \
    -e 's|@WALL@|$(EQUIV_WALL)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' $(EQUIV_JOB) > $(1)/job.yaml
work="$$(readlink -f $(1))"; cd "$$work" && $(EQUIV) --config job.yaml > run.log 2>&1; \
    status=$$?; tail -1 "$$work/run.log"; exit $$status
endef

# PRESENCE
.PHONY: tools-check
tools-check:
	@gatesyn --version | head -1
	@laypnr -version
	@poppy --version
	@eqcheck --version
	@openroad -version

# TESTBENCH RUNS
# $(call unit_run,TOP,SOURCES,SEED,PARAMETERS,LOG), PARAMETERS of the top as NAME=VALUE
unit_run = $(SIM) $(2) --top $(1) --seed $(3) $(addprefix -G,$(4)) > $(5) 2>&1
# $(call bench_run,TOP,SOURCES,PLUSARGS,LOG), where TOP may be a configuration
bench_run = $(SIM) $(2) --top $(1) $(3) > $(4) 2>&1

# LAYOUT NETLIST
# $(call write_netlist,ODB,NETLIST)
write_netlist = PLACED_ODB=$(1) PLACED_NETLIST=$(2) $(PNR) $(TOOLS_DIR)/write_netlist.tcl
