# ------------------------------------------------------------------
# tools.mk      Command lines of the team's EDA tools
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Programs
# ------------------------------------------------------------------
GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
POPPY    ?= poppy
EQCHECK  ?= eqcheck
THREADS  ?= 4

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
# $(call synth,LEVEL,WORK_DIR,NETLIST,PARAMETERS)
define synth
	THREADS=$(THREADS) $(GATESYN) tools/synth.tcl $(1) $(2) $(3).part $(4) > $(2)/synth.log 2>&1 \
	    || { tail -40 $(2)/synth.log; exit 1; }
	mv $(3).part $(3)
	grep -h 'FLOW-040' $(2)/synth.log
endef

# $(call synth_lint,TOP,FILES)
synth_lint = $(GATESYN) lint --top $(1) $(2)

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------
# Steps that this layout tool does its own way are hooks, which the
# stages source through flow_hook.
export FLOW_HOOKS := tools/hooks
LAYOUT_HOOKS := $(wildcard tools/hooks/*.tcl)

# $(call layout,SCRIPT,LOG) as a recipe; layout_command runs in a
# shell line, and layout_shown also prints what the script prints.
define layout
	@mkdir -p $(dir $(2))
	$(call layout_command,$(1),$(2))
endef

layout_command = $(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 \
    || { tail -40 $(2); false; }
layout_shown   = $(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(2) $(1)

# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------
# $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3) $(4)

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------
# The checker refuses symbolic links and inputs in its own folder, so
# it runs in the resolved folder with every input one level below.
# Scan is held off and the scan outputs leave both designs.
#
# $(call equiv,LEVEL,LAYOUT_DB,SOURCE_LIST,STAGES_DIR)
define equiv
	rm -rf build/$(1)/equiv
	mkdir -p build/$(1)/equiv/in
	cp -r $(4) build/$(1)/equiv/in/stages
	$(GATESYN) ref --top $(1) --lib $(SLOW_LIB) --remove-port scan_out \
	    -o build/$(1)/equiv/in/ref.v -f $(3) \
	    > build/$(1)/equiv/ref.log 2>&1 || { tail -20 build/$(1)/equiv/ref.log; exit 1; }
	EQUIV_DB=$(2) EQUIV_OUT=build/$(1)/equiv/in/net.v \
	    $(LAYPNR) -exit -no_splash -log build/$(1)/equiv/netlist.log tools/equiv_netlist.tcl > /dev/null 2>&1 \
	    || { tail -20 build/$(1)/equiv/netlist.log; exit 1; }
	sed -e 's|@TOP@|$(1)|g' -e 's|@LIB@|$(SLOW_LIB)|g' -e 's|@THREADS@|$(THREADS)|g' \
	    tools/equiv_job.yaml > build/$(1)/equiv/job.yaml
	cd $$(realpath build/$(1)/equiv) && status=0 && $(EQCHECK) --config job.yaml > equiv.log 2>&1 || status=$$?; \
	    grep -E 'Verdict|Found difference|suspect' equiv.log | head -12; \
	    echo "equivalence exit $$status"; exit $$status
endef

SLOW_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# ------------------------------------------------------------------
# Presence
# ------------------------------------------------------------------
.PHONY: programs
programs:
	@for program in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	    command -v $$program > /dev/null || { echo "missing program: $$program"; exit 1; }; \
	done
