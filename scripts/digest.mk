# ------------------------------------------------------------------
# digest.mk      Per-layer digest of the chip GDS against release 1.4
# ------------------------------------------------------------------
# The rebuilt release 1.4 base must equal the committed digest on
# every layer. A metal-only change lists its layers, by the kit's name
# (Metal2 stands for each of its datatypes) or as number/datatype, and
# must equal the digest on every other layer.
DIGEST_GDS            ?= $(BUILD)/atr_chip/final.gds
DIGEST_REFERENCE      ?= digests/atr_chip_1_4.digest
DIGEST_LAYERS_CHANGED ?=
DIGEST_REPORT         ?= $(CHECK_DIR)/digest/report.txt
DIGEST_PYTHON         ?= $(or $(PYTHON_EXE),python3)
DIGEST_OUT            ?= $(BUILD)/digest/atr_chip.digest
DIGEST_SOURCE         ?= $(DIGEST_GDS)

digest_layer_names = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# $(call digest_check,GDS,CHANGED,REPORT) as one shell command
digest_check = $(DIGEST_PYTHON) scripts/gds_digest.py check $(1) $(DIGEST_REFERENCE) \
    --changed "$(2)" --layer-names $(digest_layer_names) --report $(3)

.PHONY: gds-digest check-digest check-digest-bad

# ------------------------------------------------------------------
# Digest of a GDS
# ------------------------------------------------------------------
# The committed digest was written from the release 1.4 chip GDS with
# DIGEST_OUT = $(DIGEST_REFERENCE).
gds-digest:
	@mkdir -p $(dir $(DIGEST_OUT))
	$(DIGEST_PYTHON) scripts/gds_digest.py write $(DIGEST_GDS) $(DIGEST_OUT) \
	    --source "$(DIGEST_SOURCE)" --layer-names $(digest_layer_names) | tail -1

# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------
check-digest: $(DIGEST_GDS)
	@mkdir -p $(dir $(DIGEST_REPORT))
	$(call digest_check,$(DIGEST_GDS),$(DIGEST_LAYERS_CHANGED),$(DIGEST_REPORT))

# ------------------------------------------------------------------
# Bad cases
# ------------------------------------------------------------------
# A copy of the GDS with one Metal5 shape moved must fail on 67/0,
# alone and with the layers that the metal change aims at listed, and
# a truncated copy must fail as unreadable.
digest_moved     := ^FAIL +67/0 +Metal5\.drawing +[0-9]+ +[0-9]+ +differs$$
digest_truncated := ^FAIL +digest +cannot read
digest_aim       := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4

check-digest-bad: $(DIGEST_GDS)
	@mkdir -p $(CHECK_DIR)/bad
	$(DIGEST_PYTHON) tests/cases/digest_moved_shape.py $(DIGEST_GDS) $(CHECK_DIR)/bad/digest_moved.gds
	$(call expect_failure,$(call digest_check,$(CHECK_DIR)/bad/digest_moved.gds,,$(CHECK_DIR)/bad/digest_moved.txt),digest_moved,$(digest_moved))
	$(call expect_failure,$(call digest_check,$(CHECK_DIR)/bad/digest_moved.gds,$(digest_aim),$(CHECK_DIR)/bad/digest_moved_listed.txt),digest_moved_listed,$(digest_moved))
	head -c 4000000 $(DIGEST_GDS) > $(CHECK_DIR)/bad/digest_truncated.gds
	$(call expect_failure,$(call digest_check,$(CHECK_DIR)/bad/digest_truncated.gds,,$(CHECK_DIR)/bad/digest_truncated.txt),digest_truncated,$(digest_truncated))
	rm -f $(CHECK_DIR)/bad/digest_moved.gds $(CHECK_DIR)/bad/digest_truncated.gds
