# Tool commands

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQ_TOOL ?= eqcheck
SIM_TOOL ?= poppy

# Synthesis of one level: $(1) level, $(2) output folder
define run_synth
	@mkdir -p $(2)/logs
	@echo "flow: synthesis of $(1), log in $(2)/logs/synth.log"
	@DESIGN=$(1) SYNTH_DIR=$(2) THREADS=$(THREADS) SDC_FILE=constraints/$(1).sdc \
	SYNTH_LIBS="$(CELL_LIBS_SS) $(MACRO_LIBS_$(1))" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(MACRO_LEFS_$(1))" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" DONT_USE_EXCEPT="$(DONT_USE_EXCEPT)" \
	BLACKBOXES="$(BLACKBOXES_$(1))" RTL_FILES="$(RTL_FILES)" SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) SIGNOFF_MODE=func TMPDIR=/tmp \
	$(SYNTH_TOOL) --run-record $(2)/logs/synth.json tools/synth.tcl > $(2)/logs/synth.log 2>&1 \
	  || { tail -30 $(2)/logs/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]" $(2)/logs/synth.log | tail -3
endef

# One layout stage: $(1) stage script, $(2) log name, $(3) settings
define run_stage
	@mkdir -p $(@D)/logs
	@echo "flow: $(2) of $(notdir $(@D)), log in $(@D)/logs/$(2).log"
	@$(3) LAYOUT_HOOK=tools/layout_hook.tcl $(PNR_TOOL) -threads $(THREADS) -no_splash -exit -log $(@D)/logs/$(2).log $(1) > /dev/null 2>&1 \
	  || { grep -E "^\[?(ERROR|error)" -A3 $(@D)/logs/$(2).log | head -20; tail -20 $(@D)/logs/$(2).log; exit 1; }
	@grep -E "^(flow|check):" $(@D)/logs/$(2).log || true
	@! grep -E "\[WARNING STA-(0363|0366|0367|0368|0369|0471)\]" $(@D)/logs/$(2).log \
	  || { echo "check: a constraint matches nothing FAIL"; rm -f $@; exit 1; }
endef

# Equivalence of a netlist with the RTL: $(1) level, $(2) netlist, $(3) work folder (no symbolic link on its path)
define run_equiv
	@rm -rf $(3) && mkdir -p $(3)/in
	@echo "flow: equivalence of $(2) with the RTL, log in $(3)/eqcheck.log"
	@$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(CELL_LIBS_SS) $(MACRO_LIBS_$(1))) \
	  $(addprefix --blackbox ,$(BLACKBOXES_$(1))) --remove-port scan_out \
	  -o $(3)/in/ref.v --findings $(3)/in/ref.findings $(RTL_FILES) > $(3)/ref.log 2>&1 \
	  || { tail -20 $(3)/ref.log; exit 1; }
	@python3 flow/scan_out_cut.py $(2) $(3)/in/net.v
	@cp -r $(dir $(2))stages $(3)/in/stages
	@sed -e 's|@TOP@|$(1)|g' -e 's|@THREADS@|$(THREADS)|' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(foreach lib,$(CELL_LIBS_SS) $(MACRO_LIBS_$(1)),'$(lib)')))|' \
	  tools/eqcheck.yaml.in > $(3)/job.yaml
	@cd $(3) && $(EQ_TOOL) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -30 eqcheck.log; echo "check: eqcheck $(1) FAIL"; exit 1; }
	@echo "check: eqcheck $(1) PASS"
endef

comma := ,
space := $(subst ,, )

# One four-state run of the slice bench: $(1) file list, $(2) seed, $(3) plusargs, $(4) log
define run_bench_sim
$(SIM_TOOL) sim -f $(1) --top $(BENCH_TOP) --seed $(2) $(3) > $(4) 2>&1
endef

# Four-state simulation command: $(1) file list, $(2) top, $(3) seed
SIM_FOUR_STATE = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)
