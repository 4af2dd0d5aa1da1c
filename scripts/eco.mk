# ------------------------------------------------------------------
# eco.mk      Release 1.5 as a metal-only change on release 1.4
# ------------------------------------------------------------------
# The sources of release 1.4 stay as they are, so that make rebuilds
# the release 1.4 database, which is the start of the change. The
# change's RTL, testbench, model and the checks that know the release
# are patches in eco/, applied to a copy under build/eco/src. Its RTL
# is synthesized in full as the reference of the changed layout; that
# netlist is never laid out.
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
# Testbench of release 1.5
# ------------------------------------------------------------------
# make sim-eco runs the patched testbench on the patched RTL (SEED,
# PLUSARGS as for sim-LEVEL) and fails without a BENCH PASS line.
.PHONY: sim-eco
sim-eco: $(ECO_DESIGN)
	@mkdir -p $(BUILD)/sim/eco
	@{ printf '%s\n' $(sim_models); python3 -c "$$read_design" $< bench; } > $(BUILD)/sim/eco/bench.f
	$(call simulate,$(BUILD)/sim/eco/bench.f,$$(python3 -c "$$read_design" $< bench_top),$(SEED),$(PLUSARGS)) \
	    | tee $(BUILD)/sim/eco/sim.log
	@grep -q '^BENCH PASS' $(BUILD)/sim/eco/sim.log || { echo "no BENCH PASS line"; exit 1; }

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
# The metal-only change
# ------------------------------------------------------------------
# change: rewire release 1.4's final database (touched-net report,
# layer list, changed netlist); route: the touched nets alone, on the
# changed layers; finish: views, GDS and fill of the changed layers.
METAL        := $(BUILD)/atr_chip_metal
metal_common := flow/atr_chip/setup.tcl flow/atr_chip_metal/setup.tcl flow/atr_chip_metal/lib.tcl $(flow_library)

$(METAL)/change.sum: $(BUILD)/atr_chip/final.odb FORCE
	$(call stamp,$@,$(BUILD)/atr_chip/final.odb $(metal_common) flow/atr_chip_metal/change.tcl)

$(METAL)/change.odb: $(METAL)/change.sum
	$(call layout,flow/atr_chip_metal/change.tcl,$(METAL)/logs/change.log)
	grep -h '^change: ' $(METAL)/logs/change.log | grep -v ' edit ' || true

$(METAL)/reports/change/properties.txt $(METAL)/reports/change/used_spares.txt: $(METAL)/change.odb ;

.PHONY: atr_chip_metal-change
atr_chip_metal-change: $(METAL)/change.odb

# ------------------------------------------------------------------
# Equivalence of the change
# ------------------------------------------------------------------
# The change's netlist against the patched RTL. PPS_FALL is a spare
# flop, named in the hints as the register that synthesis of the
# patched RTL gives. EQUIV_NETLIST=$(METAL)/change.v runs the job on
# the changed netlist before any routing.
METAL_EQUIV := $(METAL)/equiv
metal_pps_fall = $$(head -1 $(METAL)/reports/change/used_spares.txt)

.PHONY: equiv-atr_chip_metal
equiv-atr_chip_metal: $(call equiv_design,$(METAL)/final.odb) $(METAL)/change.odb $(ECO_DIR)/synth.v
	rm -rf $(METAL_EQUIV)
	$(call equiv_inputs,atr_chip,$(METAL)/final.odb,$(ECO_DIR)/synth/sources.f,$(ECO_DIR)/synth/stages,$(METAL_EQUIV))
	$(call equiv_hint_pair,$(METAL_EQUIV),u_host.cfg_pps_fall,$(metal_pps_fall))
	$(call equiv_check,$(METAL_EQUIV))

# ------------------------------------------------------------------
# PPS time base
# ------------------------------------------------------------------
# The patched time base alone at full scale: a second of 120,000,000
# cycles and a low pulse of 12,000,000. The cycle count reaches its
# ceiling only after 1.118 s without a counted edge, far beyond the
# pulses of the chip's testbench.
pps_bench_rtl = rtl/lib/atr_sync2.sv rtl/chip/atr_host_pps.sv

# $(call pps_bench,RTL_ROOT,WORK) as one shell command. It fails
# unless the run prints its PASS line and no FAIL line.
pps_bench = { start=$$(date +%s); mkdir -p $(2) \
    && printf '%s\n' $(addprefix $(1)/,$(pps_bench_rtl)) tb/atr_pps_tb.sv > $(2)/files.f \
    && { $(call simulate,$(2)/files.f,atr_pps_tb,1,) > $(2)/sim.log 2>&1 || echo "SIMULATION EXIT $$?" >> $(2)/sim.log; }; \
    grep -E 'FAIL  |^(PPS BENCH|pps bench|SIMULATION EXIT)' $(2)/sim.log || true; \
    echo "pps bench time: $$(( $$(date +%s) - start )) s"; \
    grep -qx 'PPS BENCH PASS' $(2)/sim.log && ! grep -qE 'FAIL  |^SIMULATION EXIT' $(2)/sim.log; }

.PHONY: check-pps-timebase check-pps-timebase-bad
check-pps-timebase: $(ECO_DESIGN)
	@$(call pps_bench,$(ECO_SRC),$(CHECK_DIR)/pps_timebase)

# The bench on a copy of the patched time base that keeps the previous
# level after the select must fail at the first write with pps high.
pps_write_edge := FAIL +rise_write_high +edge [0-9]+: PPS_SECONDS 2, expected 1

check-pps-timebase-bad: $(ECO_DESIGN)
	@rm -rf $(CHECK_DIR)/bad/pps_timebase
	@mkdir -p $(CHECK_DIR)/bad/pps_timebase
	cd $(ECO_SRC) && cp --parents $(pps_bench_rtl) $(abspath $(CHECK_DIR))/bad/pps_timebase/
	patch -d $(CHECK_DIR)/bad/pps_timebase -p1 --quiet --no-backup-if-mismatch < $(CHECK_CASES)/pps_select_after_register.patch
	$(call expect_failure,$(call pps_bench,$(CHECK_DIR)/bad/pps_timebase,$(CHECK_DIR)/bad/pps_timebase/run),pps_timebase,$(pps_write_edge))

# ------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------
$(METAL)/route.sum: $(METAL)/change.odb FORCE
	$(call stamp,$@,$(METAL)/change.def $(METAL)/reports/change/touched_nets.txt $(METAL)/reports/change/layers.txt \
	    $(metal_common) flow/atr_chip_metal/route.tcl scripts/splice_def_nets.py)

$(METAL)/routed.def: $(METAL)/route.sum
	$(call layout,flow/atr_chip_metal/route.tcl,$(METAL)/logs/route.log)
	python3 scripts/splice_def_nets.py $(METAL)/change.def $(METAL)/route_scratch.def \
	    $(METAL)/reports/change/touched_nets.txt $@.part
	mv $@.part $@

.PHONY: atr_chip_metal-route
atr_chip_metal-route: $(METAL)/routed.def

# ------------------------------------------------------------------
# Final views and GDS of the change
# ------------------------------------------------------------------
$(METAL)/finish.sum: $(METAL)/routed.def $(BUILD)/atr_corr/final.gds FORCE
	$(call stamp,$@,$(METAL)/routed.def $(METAL)/reports/change/properties.txt $(BUILD)/atr_corr/final.gds $(metal_common) flow/atr_chip_metal/finish.tcl \
	    flow/atr_chip/stream.py flow/atr_chip/fill_front.py flow/atr_chip/fill_gaps.py)

$(METAL)/final.odb: $(METAL)/finish.sum
	$(call layout,flow/atr_chip_metal/finish.tcl,$(METAL)/logs/finish.log)

$(METAL)/final.gds $(METAL)/final.def: $(METAL)/final.odb ;

.PHONY: atr_chip_metal-finish atr_chip_metal-gds
atr_chip_metal-finish atr_chip_metal-gds: $(METAL)/final.gds

# ------------------------------------------------------------------
# Sign-off of the change
# ------------------------------------------------------------------
# The project's checks run on the change's own sign-off output,
# netlist and patched scripts, beside the partition's sign-off, which
# the change reuses; the digest check holds the change's GDS to
# release 1.4 on every layer outside its list.
METAL_CHECK_DIR := $(BUILD)/checks_metal
METAL_CHECK_OUT := $(METAL_CHECK_DIR)/out

metal_check_variables = CHECK_OUT=$(METAL_CHECK_OUT) CHECK_DIR=$(METAL_CHECK_DIR) \
    CHECK_CHIP_DEF=$(METAL)/final.def CHECK_SCRIPTS=$(ECO_SRC)/scripts CHECK_SOURCES=$(ECO_SRC) KNOWN_DESIGN=$(ECO_DESIGN) \
    KNOWN_NETLISTS="$(METAL_CHECK_OUT)/atr_chip/layout/final.v $(METAL_CHECK_OUT)/atr_corr/layout/final.v"

.PHONY: signoff-atr_chip_metal checks-metal check-digest-metal drc-extra-metal check-spares-metal check-spares-metal-bad
signoff-atr_chip_metal: $(METAL)/final.gds $(ECO_DESIGN) $(ECO_DIR)/synth.v $(corr_abstract)
	$(SIGNOFF) run signoff/atr_chip_metal.toml $(SIGNOFF_FLAGS)

checks-metal: $(ECO_DESIGN)
	@mkdir -p $(METAL_CHECK_OUT)
	ln -sfn $(abspath $(BUILD)/signoff/atr_chip_metal) $(METAL_CHECK_OUT)/atr_chip
	ln -sfn $(abspath $(BUILD)/signoff/atr_corr) $(METAL_CHECK_OUT)/atr_corr
	$(MAKE) --no-print-directory checks $(metal_check_variables)

check-digest-metal: $(METAL)/final.gds
	$(MAKE) --no-print-directory check-digest DIGEST_GDS=$(METAL)/final.gds \
	    DIGEST_LAYERS_CHANGED="$$(tr '\n' ' ' < $(METAL)/reports/change/layers.txt)" \
	    DIGEST_REPORT=$(METAL_CHECK_DIR)/digest/report.txt

drc-extra-metal: $(METAL)/final.gds $(ECO_DESIGN) $(corr_abstract)
	@mkdir -p $(BUILD)/drc_extra
	sed -e 's/^extra_rules = false/extra_rules = true/' -e 's/^patience = .*/patience = 16/' \
	    signoff/atr_chip_metal.toml > $(BUILD)/drc_extra/atr_chip_metal_extra.toml
	grep -q '^extra_rules = true' $(BUILD)/drc_extra/atr_chip_metal_extra.toml
	$(SIGNOFF) run $(BUILD)/drc_extra/atr_chip_metal_extra.toml --only drc --out $(BUILD)/drc_extra/atr_chip_metal

# ------------------------------------------------------------------
# Hand-off views of release 1.5
# ------------------------------------------------------------------
# The views read a folder laid out as build/ is: the changed chip
# beside the partition it reuses, and both sign-off outputs.
METAL_VIEWS_FROM := $(BUILD)/views_metal_from
METAL_VIEWS      := VIEWS_FROM=$(METAL_VIEWS_FROM) VIEWS_DIR=$(BUILD)/views_metal VIEWS_WORK=$(BUILD)/views_metal_work \
                    VIEWS_LAYOUTS="atr_chip_metal-gds atr_corr-gds atr_corr-abstract" \
                    views_def_key_atr_chip=build/atr_chip_metal/final.def

.PHONY: views-metal views-metal-check
views-metal:
	@mkdir -p $(METAL_VIEWS_FROM)/signoff
	ln -sfn $(abspath $(METAL)) $(METAL_VIEWS_FROM)/atr_chip
	ln -sfn $(abspath $(BUILD)/atr_corr) $(METAL_VIEWS_FROM)/atr_corr
	ln -sfn $(abspath $(BUILD)/signoff/atr_chip_metal) $(METAL_VIEWS_FROM)/signoff/atr_chip
	ln -sfn $(abspath $(BUILD)/signoff/atr_corr) $(METAL_VIEWS_FROM)/signoff/atr_corr
	$(MAKE) --no-print-directory views $(METAL_VIEWS)

views-metal-check:
	$(MAKE) --no-print-directory views-check $(METAL_VIEWS)

# The spare check on the change's final database: the spares that the
# change script used are judged as function cells, the rest as before,
# and the report gives what is left. Its bad case names a cell that is
# no spare as used.
check-spares-metal: $(METAL)/final.odb
	@mkdir -p $(METAL_CHECK_DIR)/spares
	SPARE_LEVEL=atr_chip SPARE_DB=$(METAL)/final.odb SPARE_USED=$(METAL)/reports/change/used_spares.txt \
	    SPARE_REPORT=$(METAL_CHECK_DIR)/spares/atr_chip.txt \
	    $(call layout_shown,scripts/check_spares.tcl,$(METAL_CHECK_DIR)/spares/atr_chip.log)
	grep 'left after the change' $(METAL_CHECK_DIR)/spares/atr_chip.txt

check-spares-metal-bad: $(METAL)/final.odb
	@mkdir -p $(METAL_CHECK_DIR)/bad $(CHECK_DIR)/bad
	{ cat $(METAL)/reports/change/used_spares.txt; echo '_26919_'; } > $(METAL_CHECK_DIR)/bad/used_spares.txt
	$(call expect_failure,SPARE_LEVEL=atr_chip SPARE_DB=$(METAL)/final.odb SPARE_USED=$(METAL_CHECK_DIR)/bad/used_spares.txt \
	    SPARE_REPORT=$(METAL_CHECK_DIR)/bad/spares.txt \
	    $(call layout_shown,scripts/check_spares.tcl,$(METAL_CHECK_DIR)/bad/spares_session.log),spares_used_not_spare,^FAIL  used_spares .* 1 not spares)

# The change's equivalence bad case: the changed netlist with the
# write multiplexer's inputs exchanged (PPS_FALL loads its own value
# on a CTRL write and the write data otherwise) must end in a
# difference, status 1.
.PHONY: equiv-atr_chip_metal-bad
equiv-atr_chip_metal-bad: $(METAL)/change.odb $(ECO_DIR)/synth.v
	@mkdir -p $(METAL)/bad
	python3 scripts/netlist_swap_pins.py $(METAL)/change.v $(METAL)/bad/change.v spare_full0_mux0 A0 A1
	status=0; $(MAKE) --no-print-directory equiv-atr_chip_metal EQUIV_NETLIST=$(METAL)/bad/change.v \
	    METAL_EQUIV=$(METAL)/equiv_bad > $(METAL)/bad/equiv.txt 2>&1 || status=$$?; \
	    grep -E 'Verdict|Found difference|equivalence exit' $(METAL)/bad/equiv.txt | head -6; \
	    if grep -q 'equivalence exit 1' $(METAL)/bad/equiv.txt; then \
	        echo "PASS  the changed netlist with one connection made wrong gave a difference as it must"; \
	    else \
	        echo "FAIL  the changed netlist with one connection made wrong ended in status $$status"; exit 1; \
	    fi
