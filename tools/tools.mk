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
# $(call equiv,LEVEL,LAYOUT_DB,SOURCE_LIST,STAGES_DIR[,DIR])
# DIR defaults to build/LEVEL/equiv.
#
# EQUIV_NETLIST names a gate netlist of the level (such as its
# synth.v) that is read in place of LAYOUT_DB when given. A target
# that wants the database names $(call equiv_design,DB) instead, so
# that it does not build a layout that is not read.
EQUIV_NETLIST ?=
equiv_design = $(or $(EQUIV_NETLIST),$(1))

define equiv
	rm -rf $(or $(5),build/$(1)/equiv)
	$(call equiv_inputs,$(1),$(2),$(3),$(4),$(or $(5),build/$(1)/equiv))
	$(call equiv_check,$(or $(5),build/$(1)/equiv))
endef

# The inputs and job of one check in DIR. A level's macros are read
# from their slow views (equiv_libs_LEVEL), copied into DIR/in, and
# its pad cells from Verilog models that both designs and the stages
# read (equiv_models_LEVEL): the checker takes a library's pad cell
# for a box and holds constants at the top ports only, so scan_en
# would stop at its pad. The supply pads, which have no signal pin,
# leave the copies of the stages as they leave both designs. A level
# with a job file of its own (equiv_job_LEVEL.yaml) runs it.
# $(call equiv_inputs,LEVEL,LAYOUT_DB,SOURCE_LIST,STAGES_DIR,DIR)
define equiv_inputs
	mkdir -p $(5)/in
	cp -r $(4) $(5)/in/stages
	$(if $(equiv_libs_$(1)),cp $(equiv_libs_$(1)) $(5)/in/)
	$(if $(equiv_models_$(1)),cp $(equiv_models_$(1)) $(5)/in/)
	$(if $(equiv_models_$(1)),for stage in $(5)/in/stages/*.v; do \
	    sed -i -E '/^\s*($(equiv_supply_pads))\s.*\(\);\s*$$/d' $$stage; \
	    cat $(equiv_models_$(1)) >> $$stage; \
	done)
	$(GATESYN) ref --top $(1) $(foreach lib,$(SLOW_LIB) $(equiv_libs_$(1)),--lib $(lib)) --remove-port scan_out \
	    -o $(5)/in/ref.v -f $(3) $(equiv_models_$(1)) \
	    > $(5)/ref.log 2>&1 || { tail -20 $(5)/ref.log; exit 1; }
	$(if $(EQUIV_NETLIST),EQUIV_NETLIST=$(EQUIV_NETLIST) EQUIV_LEVEL=$(1),EQUIV_DB=$(2)) EQUIV_OUT=$(5)/in/net.v \
	    $(LAYPNR) -exit -no_splash -log $(5)/netlist.log tools/equiv_netlist.tcl > /dev/null 2>&1 \
	    || { tail -20 $(5)/netlist.log; exit 1; }
	sed -e 's|@TOP@|$(1)|g' -e "s|@LIBS@|$(subst ' ','$(comma) ',$(foreach lib,$(SLOW_LIB) $(addprefix in/,$(notdir $(equiv_libs_$(1)))),'$(lib)'))|g" \
	    -e 's|@THREADS@|$(THREADS)|g' \
	    $(or $(wildcard tools/equiv_job_$(1).yaml),tools/equiv_job.yaml) > $(5)/job.yaml
endef

# $(call equiv_check,DIR) runs the job in DIR; its status is the checker's.
define equiv_check
	cd $$(realpath $(1)) && status=0 && $(EQCHECK) --config job.yaml > equiv.log 2>&1 || status=$$?; \
	    grep -E 'Verdict|Found difference|suspect' equiv.log | head -12; \
	    echo "equivalence exit $$status"; exit $$status
endef

# A bad case: the same job on a copy of the netlist in which one gate
# before REGISTER is swapped for its dual. It passes only when the
# checker ends in a difference (1) at the port OUTPUT and names the
# changed gate as a suspect. No answer (2) fails the case, as does a
# difference at another port, because neither shows that this change
# was found.
#
# $(call equiv_bad,LEVEL,LAYOUT_DB,SOURCE_LIST,STAGES_DIR,REGISTER,OUTPUT)
define equiv_bad
	rm -rf build/$(1)/equiv/bad
	$(call equiv_inputs,$(1),$(2),$(3),$(4),build/$(1)/equiv/bad)
	mv build/$(1)/equiv/bad/in/net.v build/$(1)/equiv/bad/net_good.v
	python3 scripts/netlist_mutate.py build/$(1)/equiv/bad/net_good.v build/$(1)/equiv/bad/in/net.v '$(5)' \
	    | tee build/$(1)/equiv/bad/mutation.txt
	gate=$$(awk '{print $$2; exit}' build/$(1)/equiv/bad/mutation.txt); \
	cd $$(realpath build/$(1)/equiv/bad) && status=0 && $(EQCHECK) --config job.yaml > equiv.log 2>&1 || status=$$?; \
	    grep -E 'Verdict|Found difference|suspect' equiv.log | head -12; \
	    echo "equivalence exit $$status on the changed netlist"; \
	    if [ $$status = 1 ] && grep -qF "Found difference for PO: $(6) " equiv.log \
	            && grep -qF "suspect: $$gate " equiv.log; then \
	        echo "PASS  the changed gate $$gate gave a difference at $(6) as it must"; \
	    else \
	        echo "FAIL  the netlist with $$gate changed ended in status $$status, without a difference at $(6) that names it"; exit 1; \
	    fi
endef

comma := ,
SLOW_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The chip: the SRAM macros and the partition are boxes, compared at
# their pins by their slow views; the pads are logic by their models.
equiv_libs_atr_chip = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                      $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                      $(BUILD)/atr_corr/abstract/atr_corr_slow.lib
equiv_models_atr_chip = tools/equiv_pads.v
equiv_supply_pads     = sg13g2_IOPadVdd|sg13g2_IOPadVss|sg13g2_IOPadIOVdd|sg13g2_IOPadIOVss

# ------------------------------------------------------------------
# Presence
# ------------------------------------------------------------------
.PHONY: programs
programs:
	@for program in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	    command -v $$program > /dev/null || { echo "missing program: $$program"; exit 1; }; \
	done

# $(call equiv_hint_pair,DIR,RTL_REGISTER,INSTANCE) names a register
# pair in the hints of the job in DIR: the synthesis ladder's line of
# RTL_REGISTER is given INSTANCE as its cell, for a register that the
# layout takes from a cell of another name (a spare flop). The checker
# believes nothing in the hints; the pair only guides its search.
define equiv_hint_pair
	awk -F'\t' -v OFS='\t' -v reg='$(2)' -v inst="$(3)" \
	    '$$1 == reg && $$2 == "kept" { $$3 = inst; found = 1 } { print } END { exit !found }' \
	    $(1)/in/stages/ladder.txt > $(1)/in/stages/ladder.txt.new \
	    || { echo "no ladder line of $(2) in the hints"; exit 1; }
	mv $(1)/in/stages/ladder.txt.new $(1)/in/stages/ladder.txt
	grep -P '^\Q$(2)\E\tkept\t' $(1)/in/stages/ladder.txt
endef
