# ------------------------------------------------------------------
# Makefile      Synthesis, layout and checks of Durance-ATR
# ------------------------------------------------------------------
SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD        := build
LEVELS       := atr_corr atr_chip
STAGES       := floorplan place clock route finish
SIGNOFF      ?= signoff

include tools/tools.mk
include scripts/checks.mk
include scripts/views.mk
include scripts/fill.mk

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

.PHONY: help
help:
	@echo "make synth-LEVEL            netlist in $(BUILD)/LEVEL/synth.v"
	@echo "make LEVEL-STAGE            layout stage ($(STAGES), abstract)"
	@echo "make LEVEL-gds              GDS of the final layout"
	@echo "make LEVEL-picture          PNG of a layout stage (STAGE, IMAGE)"
	@echo "make synth-lanes            atr_corr cell counts at LANES = 1 and 2"
	@echo "make equiv-atr_corr         placed netlist against the RTL"
	@echo "make equiv-atr_chip         final chip netlist against the RTL (-bad: a changed gate must differ)"
	@echo "make early                  sign-off of constraints before routing"
	@echo "make check-floorplan        floorplan and scan targets"
	@echo "make check-spares           spare and revision cells (SPARE_LEVELS; -bad: an open input must fail)"
	@echo "make check-spares-reset-bad a spare flop on the chip's reset pad net must fail"
	@echo "make sim-LEVEL              testbench run (SEED, PLUSARGS)"
	@echo "make ci                     the checks that run on every landing"
	@echo "make signoff                every level from its sources to GDS, and its sign-off"
	@echo "make views-check-bad        the views check must fail on a copy with one SPEF net dropped"
	@echo "LEVEL is one of: $(LEVELS)"

FORCE:

# Stamps and source lists are kept between runs, as steps compare them.
.PRECIOUS: $(BUILD)/synth/%/sources.tcl $(BUILD)/synth/%/inputs.sum

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------
# A stamp lists the hashes of a step's inputs and is rewritten only
# when they change, so a step reruns on content and not on dates.
# $(call stamp,STAMP,FILES,WORDS)
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(sort $(2)); echo "$(3)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------
# designs/LEVEL.json lists the RTL. It becomes a Tcl file for the
# synthesis script and a plain file list for the other tools.
define read_design
import json, sys
design = json.load(open(sys.argv[1]))
files = design["files"]
include = design.get("inc") or []
defines = design.get("defines") or []
if isinstance(defines, dict):
    defines = [f"{name}={value}" for name, value in defines.items()]
if sys.argv[2] == "tcl":
    print("set rtl_files   {%s}" % " ".join(files))
    print("set rtl_include {%s}" % " ".join(include))
    print("set rtl_defines {%s}" % " ".join(defines))
elif sys.argv[2] == "bench":
    bench = design["bench"]
    for folder in include + (bench.get("inc") or []):
        print(f"+incdir+{folder}")
    for name in files + bench["files"]:
        print(name)
elif sys.argv[2] == "bench_top":
    print(design["bench"]["top"])
else:
    for folder in include:
        print(f"+incdir+{folder}")
    for define in defines:
        print(f"+define+{define}")
    for name in files:
        print(name)
endef
export read_design

rtl_files = $(shell python3 -c "$$read_design" designs/$(1).json list 2>/dev/null | grep -v '^+')

$(BUILD)/synth/%/sources.tcl: designs/%.json FORCE
	@mkdir -p $(@D)
	@python3 -c "$$read_design" $< tcl > $@.new
	@python3 -c "$$read_design" $< list > $(@D)/sources.f
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
# LANES is left to the RTL's default unless given.
LANES ?=
lanes_parameter = $(if $(LANES),LANES=$(LANES))

$(BUILD)/synth/%/inputs.sum: $(BUILD)/synth/%/sources.tcl FORCE
	$(call stamp,$@,$< $(filter %.lib,$^) $(call rtl_files,$*) tools/synth.tcl flow/lib/kit.tcl flow/$*/setup.tcl constraints/$*.func.sdc,$(lanes_parameter))

$(BUILD)/%/synth.v: $(BUILD)/synth/%/inputs.sum
	@mkdir -p $(@D)
	$(call synth,$*,$(BUILD)/synth/$*,$@,$(lanes_parameter))

.PHONY: $(addprefix synth-,$(LEVELS)) synth-lanes
$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth.v

# Counts at one and two lanes, apart from the flow's netlist, for the
# choice of LANES.
synth-lanes: $(BUILD)/synth/atr_corr/sources.tcl
	@mkdir -p $(BUILD)/synth/atr_corr_lanes1 $(BUILD)/synth/atr_corr_lanes2
	@cp $< $(BUILD)/synth/atr_corr_lanes1/sources.tcl
	@cp $< $(BUILD)/synth/atr_corr_lanes2/sources.tcl
	$(call synth,atr_corr,$(BUILD)/synth/atr_corr_lanes1,$(BUILD)/synth/atr_corr_lanes1/synth.v,LANES=1)
	$(call synth,atr_corr,$(BUILD)/synth/atr_corr_lanes2,$(BUILD)/synth/atr_corr_lanes2/synth.v,LANES=2)

# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------
# One run of a level's testbench in the four-state simulator, with
# PLUSARGS such as +test=workload. The testbench ends with $finish
# after a failing run too, so the run fails without its PASS line.
SEED     ?= 1
PLUSARGS ?=

# The kit's own models stand in for the cells, pads and SRAMs that the
# RTL instantiates.
kit_refs   = $(PDK_ROOT)/ihp-sg13g2/libs.ref
sim_models = $(kit_refs)/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(kit_refs)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(kit_refs)/sg13g2_io/verilog/sg13g2_io.v \
             $(kit_refs)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(kit_refs)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
             $(kit_refs)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             $(kit_refs)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v

.PHONY: $(addprefix sim-,$(LEVELS))
$(addprefix sim-,$(LEVELS)): sim-%: designs/%.json
	@mkdir -p $(BUILD)/sim/$*
	@{ printf '%s\n' $(sim_models); python3 -c "$$read_design" $< bench; } > $(BUILD)/sim/$*/bench.f
	$(call simulate,$(BUILD)/sim/$*/bench.f,$$(python3 -c "$$read_design" $< bench_top),$(SEED),$(PLUSARGS)) \
	    | tee $(BUILD)/sim/$*/sim.log
	@grep -q '^BENCH PASS' $(BUILD)/sim/$*/sim.log || { echo "no BENCH PASS line"; exit 1; }

# ------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------
# flow/LEVEL/STAGE.tcl reads the previous stage from build/LEVEL and
# writes STAGE.odb, STAGE.def and reports/STAGE/.
flow_library = $(wildcard flow/lib/*.tcl) $(LAYOUT_HOOKS)

# $(call layout_stage,LEVEL,STAGE,PREVIOUS_OUTPUT,EXTRA_INPUTS[,OUTPUT])
# OUTPUT names the database when it is not the stage's own name.
define layout_stage
$(BUILD)/$(1)/$(2).sum: $(BUILD)/$(1)/$(3) $(4) FORCE
	$$(call stamp,$$@,$(BUILD)/$(1)/$(3) $(4) $(flow_library) flow/$(1)/setup.tcl flow/$(1)/$(2).tcl $$(wildcard constraints/$(1).*.sdc))

$(BUILD)/$(1)/$(or $(5),$(2)).odb: $(BUILD)/$(1)/$(2).sum
	$$(call layout,flow/$(1)/$(2).tcl,$(BUILD)/$(1)/logs/$(2).log)

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/$(or $(5),$(2)).odb
endef

# The chip places the partition as a hard macro from its abstract.
# Its clock and ECO stages share the procedures of sram_clock.tcl.
corr_abstract = $(BUILD)/atr_corr/abstract/atr_corr.lef \
                $(foreach corner,slow typ fast,$(BUILD)/atr_corr/abstract/atr_corr_$(corner).lib)

# The chip's synthesis times the paths through the partition with its
# slow view, so it waits for the partition's abstract.
$(BUILD)/synth/atr_chip/inputs.sum: $(corr_abstract)

$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),floorplan,synth.v,$(if $(filter atr_chip,$(level)),$(corr_abstract)))))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),place,floorplan.odb)))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),clock,place.odb,$(if $(filter atr_chip,$(level)),flow/atr_chip/sram_clock.tcl))))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),route,clock.odb)))

# An ECO edits the routed partition with the commands in ECO_SCRIPT,
# and the finish stage then starts from it (FINISH_FROM = eco).
ECO_SCRIPT ?=
export ECO_SCRIPT
export FINISH_FROM ?= route

$(eval $(call layout_stage,atr_corr,eco,route.odb,$(ECO_SCRIPT)))
$(eval $(call layout_stage,atr_corr,finish,$(FINISH_FROM).odb,,final))
# The chip's clock trim reads the sign-off command's extraction of the
# routed layout, at the corners that sign-off times.
chip_route_extraction = $(BUILD)/atr_chip/extraction/parasitics
chip_route_spefs = $(chip_route_extraction)/slow_1p08V_125C.spef $(chip_route_extraction)/fast_1p32V_m40C.spef

$(chip_route_spefs) &: $(BUILD)/atr_chip/route.odb
	$(SIGNOFF) run signoff/atr_chip.toml -D layout=route --only parasitics --out $(BUILD)/atr_chip/extraction

$(eval $(call layout_stage,atr_chip,eco,route.odb,flow/atr_chip/sram_clock.tcl $(chip_route_spefs)))

# The retrim stage sizes the SRAM clock buffers once more on the
# extraction of the ECO's own layout, whose rerouted nets move them.
chip_eco_extraction = $(BUILD)/atr_chip/extraction_eco/parasitics
chip_eco_spefs = $(chip_eco_extraction)/slow_1p08V_125C.spef $(chip_eco_extraction)/fast_1p32V_m40C.spef

$(chip_eco_spefs) &: $(BUILD)/atr_chip/eco.odb
	$(SIGNOFF) run signoff/atr_chip.toml -D layout=eco --only parasitics --out $(BUILD)/atr_chip/extraction_eco

$(eval $(call layout_stage,atr_chip,retrim,eco.odb,flow/atr_chip/eco.tcl flow/atr_chip/sram_clock.tcl $(chip_eco_spefs)))
$(eval $(call layout_stage,atr_chip,finish,retrim.odb,$(BUILD)/atr_corr/final.gds,final))

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------
# The partition's final DEF is streamed with the kit's layer map, and
# every cell is taken from its own GDS. The chip's finish stage streams
# its own GDS, with seal ring and fill, beside its final database.
kit_platform  = $(FLOW_HOME)/platforms/ihp-sg13g2
kit_layer_map = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
kit_lefs      = $(kit_platform)/lef/sg13g2_tech.lef $(kit_platform)/lef/sg13g2_stdcell.lef
kit_layouts   = $(kit_refs)/sg13g2_stdcell/gds/sg13g2_stdcell.gds

$(BUILD)/atr_corr/final.gds: $(BUILD)/atr_corr/final.odb flow/lib/stream_gds.py
	klayout -zz -r flow/lib/stream_gds.py -rd design=$(BUILD)/atr_corr/final.def -rd gds=$@.part \
	    -rd map=$(kit_layer_map) -rd lefs="$(kit_lefs)" -rd layouts="$(kit_layouts)" \
	    > $(BUILD)/atr_corr/logs/gds.log 2>&1 || { tail -20 $(BUILD)/atr_corr/logs/gds.log; exit 1; }
	mv $@.part $@
	tail -1 $(BUILD)/atr_corr/logs/gds.log

$(BUILD)/atr_chip/final.gds: $(BUILD)/atr_chip/final.odb ;

.PHONY: $(addsuffix -gds,$(LEVELS))
$(addsuffix -gds,$(LEVELS)): %-gds: $(BUILD)/%/final.gds

# ------------------------------------------------------------------
# Partition abstract
# ------------------------------------------------------------------
# Each timing view is written in a session of its own, since a
# session with several corners gives every view the slow clock to
# output. ABSTRACT_FROM names the stage that the views describe. The
# netlist and nominal parasitics of a routed stage go beside them.
ABSTRACT_FROM ?= final

# The final views take each corner's parasitics from the sign-off
# command's own extraction of the final layout, since the layout tool
# extracts one nominal model only. Views of an earlier stage use the
# layout tool's estimate.
corr_extraction = $(BUILD)/atr_corr/extraction/parasitics
corr_extraction_spefs = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(corr_extraction)/$(corner).spef)

$(corr_extraction_spefs) &: $(BUILD)/atr_corr/final.gds
	$(SIGNOFF) run signoff/atr_corr.toml --only parasitics --out $(BUILD)/atr_corr/extraction

$(BUILD)/atr_corr/abstract/inputs.sum: $(BUILD)/atr_corr/$(ABSTRACT_FROM).odb \
        $(if $(filter final,$(ABSTRACT_FROM)),$(corr_extraction_spefs)) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^) $(flow_library) flow/atr_corr/setup.tcl flow/atr_corr/abstract.tcl constraints/atr_corr.func.sdc,$(ABSTRACT_FROM))

$(corr_abstract) &: $(BUILD)/atr_corr/abstract/inputs.sum
	@mkdir -p $(BUILD)/atr_corr/logs
	for corner in slow typ fast; do \
	    export ABSTRACT_FROM=$(ABSTRACT_FROM) ABSTRACT_CORNER=$$corner ABSTRACT_PARASITICS=$(corr_extraction); \
	    $(call layout_command,flow/atr_corr/abstract.tcl,$(BUILD)/atr_corr/logs/abstract_$$corner.log); \
	done
	if [ -f $(BUILD)/atr_corr/$(ABSTRACT_FROM).spef ]; then \
	    cp $(BUILD)/atr_corr/$(ABSTRACT_FROM).v $(BUILD)/atr_corr/abstract/atr_corr.v; \
	    cp $(BUILD)/atr_corr/$(ABSTRACT_FROM).spef $(BUILD)/atr_corr/abstract/atr_corr.spef; \
	fi

.PHONY: atr_corr-abstract
atr_corr-abstract: $(corr_abstract)

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------
# The netlist of the partition's placement, scan held off, against
# its RTL.
.PHONY: equiv-atr_corr equiv-atr_chip equiv-atr_chip-bad
equiv-atr_corr: $(call equiv_design,$(BUILD)/atr_corr/place.odb) $(BUILD)/atr_corr/synth.v
	$(call equiv,atr_corr,$(BUILD)/atr_corr/place.odb,$(BUILD)/synth/atr_corr/sources.f,$(BUILD)/synth/atr_corr/stages)

# The chip's final netlist (after the ECO, scan stitched), scan held
# off, against its RTL, with the partition and the SRAMs compared at
# their pins. EQUIV_NETLIST=$(BUILD)/atr_chip/synth.v checks the
# synthesized netlist in its place, without a layout.
equiv-atr_chip: $(call equiv_design,$(BUILD)/atr_chip/final.odb) $(BUILD)/atr_chip/synth.v
	$(call equiv,atr_chip,$(BUILD)/atr_chip/final.odb,$(BUILD)/synth/atr_chip/sources.f,$(BUILD)/synth/atr_chip/stages)

# The same job on a copy of that netlist with one gate swapped before
# the register of the ADC convert strobe must end in a difference at
# adc_cnv. The strobe differs within the first conversion frame after
# reset. A change that reaches the pins only after a detection, such
# as one before the canceller's product, ends in no answer instead.
equiv-atr_chip-bad: $(call equiv_design,$(BUILD)/atr_chip/final.odb) $(BUILD)/atr_chip/synth.v
	$(call equiv_bad,atr_chip,$(BUILD)/atr_chip/final.odb,$(BUILD)/synth/atr_chip/sources.f,$(BUILD)/synth/atr_chip/stages,u_adc.cnv_q,adc_cnv)

# ------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------
CHECK_LEVELS ?= $(LEVELS)

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/place.odb)
	@status=0; for level in $(CHECK_LEVELS); do \
	    export FLOORPLAN_LEVEL=$$level; \
	    $(call layout_shown,scripts/check_floorplan.tcl,$(BUILD)/$$level/logs/check_floorplan.log) || status=1; \
	done; exit $$status

# A settings file with wrong layers and pin sides must fail the check.
check-floorplan-bad: $(BUILD)/atr_corr/place.odb
	@export FLOORPLAN_LEVEL=atr_corr FLOORPLAN_SETTINGS=tests/cases/check_floorplan_bad_setup.tcl; \
	if $(call layout_shown,scripts/check_floorplan.tcl,$(BUILD)/atr_corr/logs/check_floorplan_bad.log); then \
	    echo "the bad settings passed"; exit 1; else echo "the bad settings failed as they must"; fi

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------
STAGE ?= final
IMAGE ?=

.PHONY: $(addsuffix -picture,$(LEVELS))
$(addsuffix -picture,$(LEVELS)): %-picture:
	QT_QPA_PLATFORM=offscreen STAGE=$(STAGE) $(if $(IMAGE),IMAGE=$(IMAGE)) \
	    openroad -exit -no_splash -log $(BUILD)/$*/logs/picture.log flow/$*/picture.tcl > /dev/null

# Cells of a stage with the spare islands in red and the revision
# cells in blue, as build/LEVEL/reports/STAGE_spares.png.
picture_lefs = $(kit_lefs) $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,$(kit_refs)/sg13g2_sram/lef/$(macro).lef) \
               $(kit_platform)/lef/sg13g2_io.lef $(BUILD)/atr_corr/abstract/atr_corr.lef

.PHONY: $(addsuffix -spares-picture,$(LEVELS))
$(addsuffix -spares-picture,$(LEVELS)): %-spares-picture:
	klayout -zz -r scripts/picture_spares.py -rd def_path=$(BUILD)/$*/$(STAGE).def \
	    -rd lefs="$(wildcard $(picture_lefs))" -rd png=$(or $(IMAGE),$(BUILD)/$*/reports/$(STAGE)_spares.png) \
	    -rd pixels=$(if $(filter atr_corr,$*),900,700)

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------
# A whole run writes to build/signoff/LEVEL, where the chip's check of
# its hardened blocks looks for it. The partition goes first.
.PHONY: bench mutants coverage early signoff $(addprefix signoff-,$(LEVELS))
# Every level and every own check runs even when one fails, so that one
# call lists all the misses; the call fails if any of them failed.
signoff:
	@status=0; \
	$(MAKE) signoff-atr_corr SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) signoff-atr_chip SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) equiv-atr_chip || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# make signoff applies the release bars (SIGNOFF_FLAGS = --release),
# under which nothing may be open; a level's own target does not.
SIGNOFF_FLAGS ?=

$(addprefix signoff-,$(LEVELS)): signoff-%: $(BUILD)/%/final.gds
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS)

signoff-atr_chip: $(corr_abstract)

bench:
	$(SIGNOFF) run signoff/atr_corr.toml --only lock,design,bench --out $(BUILD)/ci/bench_atr_corr
	$(SIGNOFF) run signoff/atr_chip.toml --only lock,design,bench --out $(BUILD)/ci/bench_atr_chip

mutants:
	$(SIGNOFF) run signoff/atr_corr.toml --only mutants --out $(BUILD)/ci/mutants_atr_corr
	$(SIGNOFF) run signoff/atr_chip.toml --only mutants --out $(BUILD)/ci/mutants_atr_chip

coverage:
	$(SIGNOFF) run signoff/atr_corr.toml --only coverage --out $(BUILD)/ci/coverage_atr_corr
	$(SIGNOFF) run signoff/atr_chip.toml --only coverage --out $(BUILD)/ci/coverage_atr_chip

early: $(BUILD)/atr_corr/place.odb $(BUILD)/atr_chip/synth.v $(corr_abstract)
	$(SIGNOFF) run signoff/atr_corr.toml --early $(BUILD)/atr_corr/place.def --out $(BUILD)/ci/early_atr_corr
	$(SIGNOFF) run signoff/atr_chip.toml --early $(BUILD)/atr_chip/synth.v --out $(BUILD)/ci/early_atr_chip

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------
# Three streams run side by side, each sign-off run on four cores: the
# testbench, mutants and coverage of each level (one build of the
# testbench serves all three), and the layout stream with the checks
# that need no routed layout. The PPS bench runs in the layout stream,
# about 2.5 minutes on one core, and the residual buffer bench about
# 12 s.
CI_CORES ?= 4
CI_TESTS := lock,design,bench,mutants,coverage

.PHONY: ci ci-tests-atr_corr ci-tests-atr_chip ci-layout
ci:
	$(MAKE) -j3 --output-sync=target ci-tests-atr_corr ci-tests-atr_chip ci-layout

ci-tests-atr_corr ci-tests-atr_chip:
	$(SIGNOFF) run signoff/$(@:ci-tests-%=%).toml --only $(CI_TESTS) -j $(CI_CORES) --out $(BUILD)/ci/tests_$(@:ci-tests-%=%)

ci-layout:
	$(MAKE) check-host-queue
	$(MAKE) check-resbuf-thaw
	$(MAKE) check-pps-timebase
	$(MAKE) atr_corr-place
	$(MAKE) check-spares SPARE_LEVELS=atr_corr
	$(MAKE) equiv-atr_corr
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) checks-bad

# ------------------------------------------------------------------
# Formal proofs of surviving mutants
# ------------------------------------------------------------------
# Each surviving mutant that a run at the pins cannot see is proved
# equal to the RTL at its module's outputs, 15 to 23 minutes on one
# thread. Outside CI.
.PHONY: prove-mutants
prove-mutants:
	python3 tb/formal/prove_mutants.py --out $(BUILD)/formal

# ------------------------------------------------------------------
# DRC with the kit's extra rules
# ------------------------------------------------------------------
# The chip's sign-off leaves the extra rules out, as at a release of
# its size. This target runs them alone on the final GDS, from a copy
# of the configuration that turns them on, into a folder of its own.
.PHONY: drc-extra
drc-extra: $(BUILD)/atr_chip/final.gds $(corr_abstract)
	@mkdir -p $(BUILD)/drc_extra
	sed -e 's/^extra_rules = false/extra_rules = true/' -e 's/^patience = .*/patience = 16/' \
	    signoff/atr_chip.toml > $(BUILD)/drc_extra/atr_chip_extra.toml
	grep -q '^extra_rules = true' $(BUILD)/drc_extra/atr_chip_extra.toml
	$(SIGNOFF) run $(BUILD)/drc_extra/atr_chip_extra.toml --only drc --out $(BUILD)/drc_extra/atr_chip
