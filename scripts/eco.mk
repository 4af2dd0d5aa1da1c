# ------------------------------------------------------------------
# eco.mk      Release 1.3 as a change on the release 1.2 layout
# ------------------------------------------------------------------
# The sources of release 1.2 stay as they are. The change is a set of
# patches in eco/, applied to a copy under build/eco/src, whose RTL is
# synthesized in full as the reference of the changed layout.
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES   := rtl tb model scripts designs tests
ECO_DESIGN  := $(ECO_DIR)/atr_chip.json

eco_tree_files = $(shell find $(ECO_TREES) -type f | sort)
eco_rtl_files  = $(shell python3 -c "$$read_design" $(ECO_DESIGN) list 2>/dev/null | grep -v '^+')

.PRECIOUS: $(ECO_DIR)/synth/sources.tcl $(ECO_DIR)/synth/inputs.sum

# ------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------
$(ECO_DIR)/sources.sum: FORCE
	$(call stamp,$@,$(eco_tree_files) $(ECO_PATCHES) scripts/eco_design.py)

$(ECO_DESIGN): $(ECO_DIR)/sources.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(eco_tree_files) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	python3 scripts/eco_design.py designs/atr_chip.json $(ECO_SRC) > $@.part
	mv $@.part $@

.PHONY: eco-sources
eco-sources: $(ECO_DESIGN)

# ------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------
$(ECO_DIR)/synth/sources.tcl: $(ECO_DESIGN)
	@mkdir -p $(@D)
	@python3 -c "$$read_design" $< tcl > $@.new
	@python3 -c "$$read_design" $< list > $(@D)/sources.f
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/synth/inputs.sum: $(ECO_DIR)/synth/sources.tcl $(corr_abstract) FORCE
	$(call stamp,$@,$< $(filter %.lib,$^) $(eco_rtl_files) tools/synth.tcl flow/lib/kit.tcl flow/atr_chip/setup.tcl constraints/atr_chip.func.sdc)

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth/inputs.sum
	$(call synth,atr_chip,$(ECO_DIR)/synth,$@,)

.PHONY: eco-synth
eco-synth: $(ECO_DIR)/synth.v

# ------------------------------------------------------------------
# Layout of the change
# ------------------------------------------------------------------
# The change starts from release 1.2's final database and writes its
# own folder, build/atr_chip_eco: change (cells, clock, reset, scan,
# hold, routing) and finish (views, GDS, seal ring and fill).
ECO_LAYOUT := $(BUILD)/atr_chip_eco

$(ECO_LAYOUT)/change.sum: $(BUILD)/atr_chip/final.odb $(ECO_DIR)/synth.v FORCE
	$(call stamp,$@,$(BUILD)/atr_chip/final.odb $(ECO_DIR)/synth.v $(BUILD)/atr_chip/reports/place/scan_lengths.txt \
	    $(flow_library) flow/atr_chip/setup.tcl flow/atr_chip_eco/change.tcl $(wildcard constraints/atr_chip.*.sdc))

$(ECO_LAYOUT)/change.odb: $(ECO_LAYOUT)/change.sum
	$(call layout,flow/atr_chip_eco/change.tcl,$(ECO_LAYOUT)/logs/change.log)

$(ECO_LAYOUT)/finish.sum: $(ECO_LAYOUT)/change.odb $(BUILD)/atr_corr/final.gds FORCE
	$(call stamp,$@,$(ECO_LAYOUT)/change.odb $(BUILD)/atr_corr/final.gds $(flow_library) flow/atr_chip/setup.tcl \
	    flow/atr_chip_eco/finish.tcl flow/atr_chip/stream.py flow/atr_chip/fill_front.py flow/atr_chip/fill_gaps.py)

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/finish.sum
	$(call layout,flow/atr_chip_eco/finish.tcl,$(ECO_LAYOUT)/logs/finish.log)

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.odb ;

.PHONY: atr_chip_eco-change atr_chip_eco-finish atr_chip_eco-gds
atr_chip_eco-change: $(ECO_LAYOUT)/change.odb
atr_chip_eco-finish atr_chip_eco-gds: $(ECO_LAYOUT)/final.gds

# ------------------------------------------------------------------
# Equivalence of the change
# ------------------------------------------------------------------
# The changed layout's netlist against the patched RTL, as the chip's
# check does for release 1.2.
.PHONY: equiv-atr_chip_eco eco-bad-clock
equiv-atr_chip_eco: $(ECO_LAYOUT)/final.odb $(ECO_DIR)/synth.v
	$(call equiv,atr_chip,$(ECO_LAYOUT)/final.odb,$(ECO_DIR)/synth/sources.f,$(ECO_DIR)/synth/stages,$(ECO_LAYOUT)/equiv)

# The same change with the counter clocked from a queue entry's gated
# leaf must not pass: that counter never counts, since every entry
# gate is closed in a drop cycle. It must end in a difference (1), or
# in no answer (2) that names a counter register.
ECO_BAD := $(BUILD)/atr_chip_eco_bad
eco-bad-clock: $(BUILD)/atr_chip/final.odb $(ECO_DIR)/synth.v
	@mkdir -p $(ECO_BAD)/logs $(ECO_BAD)/reports
	ECO_OUT=$(ECO_BAD) ECO_BAD_CLOCK=1 $(call layout_command,flow/atr_chip_eco/change.tcl,$(ECO_BAD)/logs/change.log)
	grep 'change: bad case' $(ECO_BAD)/logs/change.log
	status=0; $(MAKE) --no-print-directory eco-bad-clock-equiv > $(ECO_BAD)/equiv.txt 2>&1 || status=$$?; \
	    cat $(ECO_BAD)/equiv.txt; \
	    if grep -q 'equivalence exit 1' $(ECO_BAD)/equiv.txt || \
	        { grep -q 'equivalence exit 2' $(ECO_BAD)/equiv.txt && grep -q 'dropped_count' $(ECO_BAD)/equiv/equiv.log; }; then \
	        echo "PASS  the counter on a gated leaf failed equivalence as it must"; \
	    else \
	        echo "FAIL  the counter on a gated leaf was not found by equivalence"; exit 1; \
	    fi

.PHONY: eco-bad-clock-equiv
eco-bad-clock-equiv:
	$(call equiv,atr_chip,$(ECO_BAD)/change.odb,$(ECO_DIR)/synth/sources.f,$(ECO_DIR)/synth/stages,$(ECO_BAD)/equiv)

# ------------------------------------------------------------------
# Sign-off of the change
# ------------------------------------------------------------------
# The project's checks run on the change's own sign-off output,
# netlist, chain lengths and patched scripts, beside the partition's
# sign-off, which the change reuses.
ECO_CHECK_DIR := $(BUILD)/checks_eco
ECO_CHECK_OUT := $(ECO_CHECK_DIR)/out

eco_check_variables = CHECK_OUT=$(ECO_CHECK_OUT) CHECK_DIR=$(ECO_CHECK_DIR) \
    CHECK_CHIP_DEF=$(ECO_LAYOUT)/final.def CHECK_SCAN_LENGTHS=$(ECO_LAYOUT)/reports/scan_lengths.txt \
    CHECK_SCRIPTS=$(ECO_SRC)/scripts KNOWN_DESIGN=$(ECO_DESIGN) \
    KNOWN_NETLISTS="$(ECO_CHECK_OUT)/atr_chip/layout/final.v $(ECO_CHECK_OUT)/atr_corr/layout/final.v"

.PHONY: signoff-atr_chip_eco checks-eco drc-extra-eco
signoff-atr_chip_eco: $(ECO_LAYOUT)/final.gds $(ECO_DESIGN) $(corr_abstract)
	$(SIGNOFF) run signoff/atr_chip_eco.toml $(SIGNOFF_FLAGS)

checks-eco: $(ECO_DESIGN)
	@mkdir -p $(ECO_CHECK_OUT)
	ln -sfn $(abspath $(BUILD)/signoff/atr_chip_eco) $(ECO_CHECK_OUT)/atr_chip
	ln -sfn $(abspath $(BUILD)/signoff/atr_corr) $(ECO_CHECK_OUT)/atr_corr
	$(MAKE) --no-print-directory checks $(eco_check_variables)

# The kit's extra rules on the change's GDS, as drc-extra runs them on
# release 1.2's.
drc-extra-eco: $(ECO_LAYOUT)/final.gds $(ECO_DESIGN) $(corr_abstract)
	@mkdir -p $(BUILD)/drc_extra
	sed -e 's/^extra_rules = false/extra_rules = true/' -e 's/^patience = .*/patience = 16/' \
	    signoff/atr_chip_eco.toml > $(BUILD)/drc_extra/atr_chip_eco_extra.toml
	grep -q '^extra_rules = true' $(BUILD)/drc_extra/atr_chip_eco_extra.toml
	$(SIGNOFF) run $(BUILD)/drc_extra/atr_chip_eco_extra.toml --only drc --out $(BUILD)/drc_extra/atr_chip_eco

# ------------------------------------------------------------------
# Hand-off views of release 1.3
# ------------------------------------------------------------------
# The views read a folder laid out as build/ is: the changed chip
# beside the partition it reuses, and both sign-off outputs.
ECO_VIEWS_FROM := $(BUILD)/views_eco_from
ECO_VIEWS      := VIEWS_FROM=$(ECO_VIEWS_FROM) VIEWS_DIR=$(BUILD)/views_eco VIEWS_WORK=$(BUILD)/views_eco_work \
                  VIEWS_LAYOUTS="atr_chip_eco-gds atr_corr-gds atr_corr-abstract" \
                  views_def_key_atr_chip=build/atr_chip_eco/final.def

.PHONY: views-eco views-eco-check
views-eco:
	@mkdir -p $(ECO_VIEWS_FROM)/signoff
	ln -sfn $(abspath $(ECO_LAYOUT)) $(ECO_VIEWS_FROM)/atr_chip
	ln -sfn $(abspath $(BUILD)/atr_corr) $(ECO_VIEWS_FROM)/atr_corr
	ln -sfn $(abspath $(BUILD)/signoff/atr_chip_eco) $(ECO_VIEWS_FROM)/signoff/atr_chip
	ln -sfn $(abspath $(BUILD)/signoff/atr_corr) $(ECO_VIEWS_FROM)/signoff/atr_corr
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

views-eco-check:
	$(MAKE) --no-print-directory views-check $(ECO_VIEWS)

# ------------------------------------------------------------------
# Early sign-off of the change
# ------------------------------------------------------------------
# Constraints and taps on the patched synthesis, as for the chip
.PHONY: early-eco
early-eco: $(ECO_DIR)/synth.v $(corr_abstract)
	$(SIGNOFF) run signoff/atr_chip_eco.toml --early $(ECO_DIR)/synth.v --out $(BUILD)/ci/early_atr_chip_eco

# ------------------------------------------------------------------
# Pictures of the change
# ------------------------------------------------------------------
# The whole die, and the host's corner with the new cells in red
.PHONY: atr_chip_eco-picture
atr_chip_eco-picture: $(ECO_LAYOUT)/final.odb
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -log $(ECO_LAYOUT)/logs/picture.log \
	    flow/atr_chip_eco/picture.tcl > /dev/null
	klayout -zz -r flow/atr_chip_eco/picture_change.py -rd def_path=$(ECO_LAYOUT)/final.def \
	    -rd lef=$(kit_platform)/lef/sg13g2_stdcell.lef -rd png=$(ECO_LAYOUT)/reports/change.png \
	    -rd area="2380 1000 2475 1135"
