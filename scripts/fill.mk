# ------------------------------------------------------------------
# fill.mk      Slack of both levels with the metal fill extracted
# ------------------------------------------------------------------
# The finish stage adds fill to the GDS only, so sign-off times both
# levels without it.
FILL_DIR             ?= $(BUILD)/fill
FILL_SIGNOFF         ?= $(BUILD)/signoff
FILL_CHIP_GDS        ?= $(BUILD)/atr_chip/final.gds
FILL_PARTITION_GDS   ?= $(BUILD)/atr_corr/final.gds
FILL_PARTITION_VIEWS ?= $(BUILD)/atr_corr/abstract
FILL_THREADS         ?= 3
FILL_COUNT           ?= 20
FILL_PYTHON          ?= $(or $(PYTHON_EXE),python3)
FILL_OPENROAD        ?= openroad

fill_kit   = $(FLOW_HOME)/platforms/ihp-sg13g2
fill_rules = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# The LEF views that sign-off reads with each level's DEF
fill_lefs_atr_corr = $(fill_kit)/lef/sg13g2_tech.lef $(fill_kit)/lef/sg13g2_stdcell.lef \
    $(fill_kit)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
fill_lefs_atr_chip = $(fill_lefs_atr_corr) $(fill_kit)/lef/sg13g2_io.lef \
    $(fill_kit)/lef/bondpad_70x70.lef $(FILL_PARTITION_VIEWS)/atr_corr.lef

fill_scenes = func:slow shift:slow func:fast shift:fast

.PHONY: fill-timing fill-flat fill-shapes $(addprefix fill-extract-,$(LEVELS))

# ------------------------------------------------------------------
# Fill shapes of each level
# ------------------------------------------------------------------
fill-shapes:
	@mkdir -p $(FILL_DIR)
	$(FILL_PYTHON) scripts/fill_timing.py shapes $(FILL_CHIP_GDS) $(FILL_PARTITION_GDS) $(FILL_DIR)

# ------------------------------------------------------------------
# Extraction with and without fill
# ------------------------------------------------------------------
# Both steps run in the extractor and timer that sign-off runs, so
# the bare extraction must give the sign-off SPEF itself and the
# sessions before the fill its slack. The layout tool gives some 5%
# less capacitance on the same DEF, and its timer checks the ADC
# strobe at its own pin and removal against a reference pin unlike
# sign-off.
$(addprefix fill-extract-,$(LEVELS)): fill-extract-%: fill-shapes
	@mkdir -p $(FILL_DIR)/$*/raw
	FILL_STEP=extract FILL_LEVEL=$* FILL_OUT=$(FILL_DIR)/$*/raw \
	    FILL_DEF=$(FILL_SIGNOFF)/$*/layout/final.def FILL_LEFS="$(fill_lefs_$*)" \
	    FILL_RULES=$(fill_rules) FILL_BOXES=$(FILL_DIR)/$*.boxes \
	    $(FILL_OPENROAD) -no_splash -exit -threads $(FILL_THREADS) scripts/fill_timing.tcl \
	    > $(FILL_DIR)/$*/extract.log 2>&1 || { tail -20 $(FILL_DIR)/$*/extract.log; exit 1; }
	grep -h '^FILL' $(FILL_DIR)/$*/extract.log
	$(FILL_PYTHON) scripts/fill_timing.py parasitics $(FILL_DIR)/$*/raw $(FILL_SIGNOFF)/$* $(FILL_DIR)/$*

# ------------------------------------------------------------------
# Timing before and after
# ------------------------------------------------------------------
# Each mode and corner is timed with the sign-off SPEF, with the
# filled one, and with the hand bound on the worst paths' nets. The
# last two report again the endpoints that were worst before.
fill_corner_slow = slow_1p08V_125C
fill_corner_fast = fast_1p32V_m40C
fill_spef_before = $(FILL_SIGNOFF)/$(1)/parasitics/$(fill_corner_$(2)).spef
fill_spef_after  = $(FILL_DIR)/$(1)/$(fill_corner_$(2)).spef
fill_spef_bound  = $(FILL_DIR)/$(1)/bound/$(fill_corner_$(2)).spef

# $(call fill_session,LEVEL,MODE,CORNER,TAG)
define fill_session
	@FILL_STEP=time FILL_LEVEL=$(1) FILL_MODE=$(2) FILL_CORNER=$(3) FILL_TAG=$(4) \
	FILL_OUT=$(FILL_DIR)/$(1) FILL_COUNT=$(FILL_COUNT) FILL_SPEF=$(call fill_spef_$(4),$(1),$(3)) \
	FILL_DEF=$(FILL_SIGNOFF)/$(1)/layout/final.def FILL_LEFS="$(fill_lefs_$(1))" \
	FILL_PARTITION_VIEWS=$(FILL_PARTITION_VIEWS) \
	$(if $(filter-out before,$(4)),FILL_ENDPOINTS=$(FILL_DIR)/$(1)/$(2).$(3).endpoints) \
	    $(FILL_OPENROAD) -no_splash -exit -threads $(FILL_THREADS) scripts/fill_timing.tcl \
	    > $(FILL_DIR)/$(1)/$(2).$(3).$(4).log 2>&1 || { tail -20 $(FILL_DIR)/$(1)/$(2).$(3).$(4).log; exit 1; }
	@grep -h '^FILL SLACK' $(FILL_DIR)/$(1)/$(2).$(3).$(4).log
	@$(if $(filter before,$(4)),$(FILL_PYTHON) scripts/fill_timing.py endpoints \
	    $(FILL_DIR)/$(1)/$(2).$(3).before.worst.rpt $(FILL_COUNT))

endef

# $(call fill_sessions,TAGS)
fill_sessions = $(foreach level,$(LEVELS),$(foreach scene,$(fill_scenes),$(foreach tag,$(1),\
    $(call fill_session,$(level),$(word 1,$(subst :, ,$(scene))),$(word 2,$(subst :, ,$(scene))),$(tag)))))

# ------------------------------------------------------------------
# Both levels flat
# ------------------------------------------------------------------
# These sessions run in the layout tool with the project's flat
# design, whose figures before the fill match sign-off. The filled
# folder mirrors the sign-off netlists and holds the filled SPEF.
fill_flat_out = $(if $(filter before,$(1)),$(FILL_SIGNOFF),$(FILL_DIR)/flat/filled)

# $(call fill_flat,MODE,CORNER,TAG)
define fill_flat
	@CHECK_OUT=$(call fill_flat_out,$(3)) FILL_STEP=flat FILL_LEVEL=atr_chip FILL_MODE=$(1) \
	FILL_CORNER=$(2) FILL_TAG=$(3) FILL_OUT=$(FILL_DIR)/flat \
	    $(call layout_shown,scripts/fill_timing.tcl,$(FILL_DIR)/flat/$(1).$(2).$(3).log) > /dev/null \
	    || { tail -20 $(FILL_DIR)/flat/$(1).$(2).$(3).log; exit 1; }
	@grep -h '^FILL FLAT' $(FILL_DIR)/flat/$(1).$(2).$(3).log

endef

fill-flat: THREADS = $(FILL_THREADS)
fill-flat: $(addprefix fill-extract-,$(LEVELS))
	@for level in $(LEVELS); do \
	    mkdir -p $(FILL_DIR)/flat/filled/$$level/layout $(FILL_DIR)/flat/filled/$$level/parasitics; \
	    ln -sf $$(realpath $(FILL_SIGNOFF)/$$level/layout/final.v) $(FILL_DIR)/flat/filled/$$level/layout/final.v; \
	    for corner in $(fill_corner_slow) $(fill_corner_fast); do \
	        ln -sf $$(realpath $(FILL_DIR)/$$level/$$corner.spef) $(FILL_DIR)/flat/filled/$$level/parasitics/$$corner.spef; \
	    done; \
	done
	$(foreach scene,$(fill_scenes),$(foreach tag,before after,\
	    $(call fill_flat,$(word 1,$(subst :, ,$(scene))),$(word 2,$(subst :, ,$(scene))),$(tag))))

fill-timing: $(addprefix fill-extract-,$(LEVELS)) fill-flat
	$(call fill_sessions,before)
	FILL_LEFS_atr_chip="$(fill_lefs_atr_chip)" FILL_LEFS_atr_corr="$(fill_lefs_atr_corr)" \
	    $(FILL_PYTHON) scripts/fill_timing.py bound $(FILL_DIR) $(FILL_CHIP_GDS) $(FILL_SIGNOFF) \
	    $(PDK_ROOT)/ihp-sg13g2/libs.tech/parasitics/itf/sg13g2_typ.itf \
	    $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
	$(call fill_sessions,after bound)
	$(FILL_PYTHON) scripts/fill_timing.py report $(FILL_DIR) $(FILL_SIGNOFF)
