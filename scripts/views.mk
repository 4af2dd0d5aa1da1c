# ------------------------------------------------------------------
# views.mk      Hand-off views of both levels, and their read-back
# ------------------------------------------------------------------
VIEWS_FROM ?= $(BUILD)
VIEWS_DIR  ?= $(BUILD)/views
VIEWS_WORK ?= $(VIEWS_DIR)_work

view_levels  := atr_corr atr_chip
view_corners := slow typ fast
view_modes   := func shift
views_env     = VIEWS_FROM=$(VIEWS_FROM) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK)

# The layouts are brought up to date only where they are built. A
# folder named in VIEWS_FROM is taken as it stands, and the commit
# that built it is not known here.
# VIEWS_LAYOUTS names the targets that build the layouts of another
# folder, which is then taken as built from this commit too.
VIEWS_LAYOUTS ?=
ifeq ($(VIEWS_FROM),$(BUILD))
views_layouts    := atr_corr-gds atr_chip-gds atr_corr-abstract
views_copy_commit = $$commit
else ifneq ($(VIEWS_LAYOUTS),)
views_layouts    := $(VIEWS_LAYOUTS)
views_copy_commit = $$commit
else
views_layouts    :=
views_copy_commit = unrecorded
endif

# The key under which a level's sign-off report names its final DEF
views_def_key_atr_corr ?= build/atr_corr/final.def
views_def_key_atr_chip ?= build/atr_chip/final.def

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------
# The kit's calibrated extraction rules hold one nominal model, and
# the layout tool extracts one model a run, with no scaling for a
# corner. The kit's minimum, nominal and maximum rules made from open
# tools give 2.4 to 3.0 times the calibrated capacitance on the
# routed partition. The SPEF of each corner is therefore sign-off's
# own extraction, taken only from a sign-off run on the same final
# DEF.
views_spef_note := SPEF of each corner copied from sign-off's extraction (signoff/LEVEL/parasitics), the only per-corner extraction of the project

# $(call views_spef,LEVEL)
define views_spef
	@report=$(VIEWS_FROM)/signoff/$(1)/report.json; \
	test -f $$report || { echo "no sign-off report of $(1) in $(VIEWS_FROM)/signoff"; exit 1; }; \
	named=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
	    $$report $(views_def_key_$(1))); \
	actual=$$(sha256sum < $(VIEWS_FROM)/$(1)/final.def | cut -c1-64); \
	if [ "$$named" != "$$actual" ]; then \
	    echo "sign-off's extraction of $(1) is of another layout: run make signoff-$(1)"; exit 1; fi
	@for corner in $(view_corners); do \
	    files=($(VIEWS_FROM)/signoff/$(1)/parasitics/$${corner}_*.spef); \
	    if [ $${#files[@]} != 1 ] || [ ! -f "$${files[0]}" ]; then \
	        echo "no single $$corner SPEF of $(1) in $(VIEWS_FROM)/signoff"; exit 1; fi; \
	    $(call views_copy,$${files[0]},$(1)_$$corner.spef); \
	done
endef

# $(call views_copy,SOURCE,VIEW) copies a file and records where it came from.
views_copy = cp $(1) $(VIEWS_DIR)/$(2) && echo "$(2) copied from $(1)" >> $(VIEWS_WORK)/origins

# $(call views_session,SCRIPT,LOG,SETTINGS)
views_session = export $(views_env) $(3); $(call layout_command,flow/views/$(1),$(VIEWS_WORK)/logs/$(2).log)

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------
.PHONY: views views-check views-check-bad
views: $(views_layouts)
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)/logs
	@touch $(VIEWS_WORK)/origins

	@# Layouts, netlists and the partition's abstract
	@for level in $(view_levels); do \
	    $(call views_copy,$(VIEWS_FROM)/$$level/final.gds,$$level.gds); \
	    $(call views_copy,$(VIEWS_FROM)/$$level/final.v,$$level.v); \
	done
	@$(call views_copy,$(VIEWS_FROM)/atr_corr/abstract/atr_corr.lef,atr_corr.lef)
	@for corner in $(view_corners); do \
	    $(call views_copy,$(VIEWS_FROM)/atr_corr/abstract/atr_corr_$$corner.lib,atr_corr_$$corner.lib); \
	done

	$(call views_spef,atr_corr)
	$(call views_spef,atr_chip)

	@# Chip abstract and timing models, one corner a session
	@for corner in $(view_corners); do \
	    $(call views_session,timing_model.tcl,timing_model_$$corner,VIEWS_LEVEL=atr_chip VIEWS_CORNER=$$corner); \
	    echo "atr_chip_$$corner.lib written from $(VIEWS_FROM)/atr_chip/final.odb" >> $(VIEWS_WORK)/origins; \
	done
	@echo "atr_chip.lef written from $(VIEWS_FROM)/atr_chip/final.odb" >> $(VIEWS_WORK)/origins

	@# Constraints of each mode, and the nets without wires
	@for level in $(view_levels); do \
	    $(call views_session,unrouted_nets.tcl,unrouted_$$level,VIEWS_LEVEL=$$level); \
	    tail -1 $(VIEWS_WORK)/logs/unrouted_$$level.log; \
	    for mode in $(view_modes); do \
	        $(call views_session,constraints.tcl,constraints_$$level.$$mode,VIEWS_LEVEL=$$level VIEWS_MODE=$$mode); \
	        echo "$$level.$$mode.sdc written from constraints/$$level.$$mode.sdc on $(VIEWS_FROM)/$$level/final.odb" \
	            >> $(VIEWS_WORK)/origins; \
	    done; \
	done
	$(views_manifest)

# ------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------
# One line a file: sha256, bytes, name, commit, state of the work
# tree and origin.
define views_manifest
	@commit=$$(git rev-parse --short=12 HEAD); \
	tree=$$(if [ -z "$$(git status --porcelain)" ]; then echo clean; else echo modified; fi); \
	{ printf '# %s\n' "Hand-off views of Durance-ATR" "layouts from $(VIEWS_FROM)" \
	      "work tree at commit $$commit, $$tree" "$(views_spef_note)" \
	      "columns: sha256, bytes, file, commit, work tree, origin"; \
	  for path in $$(find $(VIEWS_DIR) -type f ! -name 'MANIFEST*' | sort); do \
	      file=$${path#$(VIEWS_DIR)/}; \
	      origin=$$(awk -v name=$$file '$$1 == name { $$1 = ""; print substr($$0, 2) }' $(VIEWS_WORK)/origins); \
	      if [ -z "$$origin" ]; then echo "no origin recorded for $$file" >&2; exit 1; fi; \
	      case $$origin in \
	          copied*) file_commit=$(views_copy_commit) ;; \
	          *)       file_commit=$$commit ;; \
	      esac; \
	      file_tree=$$([ $$file_commit = unrecorded ] && echo unknown || echo $$tree); \
	      printf '%s  %10d  %-20s  %-12s  %-8s  %s\n' $$(sha256sum < $$path | cut -c1-64) \
	          $$(stat -c %s $$path) $$file $$file_commit $$file_tree "$$origin"; \
	  done; } > $(VIEWS_DIR)/MANIFEST.part
	@mv $(VIEWS_DIR)/MANIFEST.part $(VIEWS_DIR)/MANIFEST
	@grep -v '^#' $(VIEWS_DIR)/MANIFEST | awk '{ printf "%-20s %12d bytes\n", $$3, $$2 }'
endef

# ------------------------------------------------------------------
# Read-back
# ------------------------------------------------------------------
# The manifest must list exactly the files of the folder with their
# hashes. Every level is then read at every corner in every mode, and
# its Liberty is timed against its netlist, even after a failure, so
# that one call lists every fault.
views-check:
	@test -f $(VIEWS_DIR)/MANIFEST || { echo "FAIL  no MANIFEST in $(VIEWS_DIR), run make views"; exit 1; }
	@cd $(VIEWS_DIR) && listed=$$(grep -v '^#' MANIFEST | awk '{ print $$3 }' | sort) \
	    && present=$$(find . -type f ! -name MANIFEST | sed 's|^\./||' | sort) \
	    && if [ "$$listed" != "$$present" ]; then \
	        echo "FAIL  manifest and folder differ:"; diff <(echo "$$listed") <(echo "$$present"); exit 1; fi \
	    && grep -v '^#' MANIFEST | awk '{ print $$1 "  " $$3 }' | sha256sum --check --quiet \
	    && echo "PASS  manifest lists $$(echo "$$listed" | wc -l) files with their hashes"
	@mkdir -p $(VIEWS_WORK)/logs
	@status=0; \
	for level in $(view_levels); do \
	    klayout -zz -r flow/views/read_gds.py -rd gds=$(VIEWS_DIR)/$$level.gds \
	        -rd top=$$level -rd lef=$(VIEWS_DIR)/$$level.lef || status=1; \
	    for corner in $(view_corners); do \
	        export $(views_env) VIEWS_LEVEL=$$level VIEWS_CORNER=$$corner; \
	        for mode in $(view_modes); do \
	            VIEWS_MODE=$$mode $(call layout_shown,flow/views/read_back.tcl,$(VIEWS_WORK)/logs/read_back_$$level.$$corner.$$mode.log) \
	                | grep -E '^(PASS|FAIL|FIGURE|VIEWS)' || status=1; \
	        done; \
	        VIEWS_SIDE=netlist $(call layout_command,flow/views/port_slacks.tcl,$(VIEWS_WORK)/logs/slacks_$$level.$$corner.log) \
	            || { echo "FAIL  netlist slacks of $$level at $$corner"; status=1; continue; }; \
	        VIEWS_SIDE=model $(call layout_shown,flow/views/port_slacks.tcl,$(VIEWS_WORK)/logs/model_$$level.$$corner.log) \
	            | grep -E '^(PASS|FAIL|FIGURE|MODEL)' || status=1; \
	    done; \
	done; \
	if [ $$status = 0 ]; then echo "VIEWS CHECK PASS"; else echo "VIEWS CHECK FAIL"; fi; exit $$status

# ------------------------------------------------------------------
# Bad case of the read-back
# ------------------------------------------------------------------
# The check must fail on a copy of the views in VIEWS_BAD_DIR whose
# slow SPEF of the partition lacks one wired net, its manifest
# rehashed, and on that item only: each read-back of that SPEF fails
# on the one unannotated driver of the dropped net, and no session of
# another file fails. Any other outcome fails the case. The views in
# VIEWS_DIR are read and left as they are.
VIEWS_BAD_DIR  ?= $(BUILD)/views_bad
VIEWS_BAD_WORK ?= $(VIEWS_BAD_DIR)_work

views_bad_level  := atr_corr
views_bad_corner := slow
views_bad_item   := ^FAIL +spef/unannotated +1 wired nets unannotated

views-check-bad:
	@if [ "$(abspath $(VIEWS_BAD_DIR))" = "$(abspath $(VIEWS_DIR))" ] \
	    || [ "$(abspath $(VIEWS_BAD_WORK))" = "$(abspath $(VIEWS_WORK))" ]; then \
	    echo "FAIL  the bad case must not be written over the views in $(VIEWS_DIR)"; exit 1; fi
	@test -f $(VIEWS_DIR)/MANIFEST || { echo "FAIL  no MANIFEST in $(VIEWS_DIR), run make views"; exit 1; }
	@test -f $(VIEWS_WORK)/$(views_bad_level).unrouted \
	    || { echo "FAIL  no $(views_bad_level).unrouted in $(VIEWS_WORK), run make views"; exit 1; }
	rm -rf $(VIEWS_BAD_DIR) $(VIEWS_BAD_WORK)
	@mkdir -p $(VIEWS_BAD_DIR) $(VIEWS_BAD_WORK)
	cp $(VIEWS_DIR)/* $(VIEWS_BAD_DIR)/
	cp $(VIEWS_WORK)/*.unrouted $(VIEWS_BAD_WORK)/
	python3 flow/views/drop_spef_net.py $(VIEWS_BAD_DIR) $(views_bad_level) $(views_bad_corner) \
	    $(VIEWS_BAD_WORK)/$(views_bad_level).unrouted > $(VIEWS_BAD_WORK)/dropped_driver
	@driver=$$(cat $(VIEWS_BAD_WORK)/dropped_driver); log=$(VIEWS_BAD_WORK)/check.log; \
	echo "net of $$driver dropped from $(VIEWS_BAD_DIR)/$(views_bad_level)_$(views_bad_corner).spef"; \
	if $(MAKE) --no-print-directory views-check VIEWS_DIR=$(VIEWS_BAD_DIR) VIEWS_WORK=$(VIEWS_BAD_WORK) > $$log 2>&1; then \
	    echo "FAIL  views_check passed its bad case"; cat $$log; exit 1; fi; \
	for line in '$(views_bad_item): '"$$driver"'$$' \
	        $(foreach mode,$(view_modes),'^VIEWS $(views_bad_level) $(views_bad_corner) $(mode) FAIL \(1\)$$'); do \
	    grep -E "$$line" $$log || { { grep -E '^(FAIL|Error|[A-Z ]+ FAIL)' $$log || true; } | head -6; \
	        echo "FAIL  views_check failed its bad case, but without the line: $$line"; exit 1; }; \
	done; \
	others=$$(grep -E '^((VIEWS|MODEL) .* FAIL|FAIL  netlist slacks)' $$log \
	    | grep -vE '^(VIEWS CHECK|(VIEWS|MODEL) $(views_bad_level) $(views_bad_corner)) ' || true); \
	if [ -n "$$others" ]; then \
	    echo "$$others"; echo "FAIL  views_check failed its bad case beyond $(views_bad_level) at $(views_bad_corner)"; exit 1; fi; \
	echo "PASS  views_check failed its bad case on the expected item"
