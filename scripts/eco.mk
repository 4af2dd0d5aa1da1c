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
