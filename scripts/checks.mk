# ------------------------------------------------------------------
# checks.mk      Project sign-off checks beyond the sign-off command
# ------------------------------------------------------------------
# Every check reads the sign-off output of both levels (CHECK_OUT) and
# writes its reports to build/checks/NAME. A check that cannot run
# fails, as does its bad case if it passes.
# The checks of another layout give its own folders and chain lengths
# through the same variables.
CHECK_OUT          ?= $(BUILD)/signoff
CHECK_CHIP_DEF     ?= $(BUILD)/atr_chip/final.def
CHECK_CHIP_GDS     ?= $(BUILD)/atr_chip/final.gds
CHECK_SCAN_LENGTHS ?= $(BUILD)/atr_chip/reports/place/scan_lengths.txt
CHECK_DIR          ?= $(BUILD)/checks
# The release-aware check scripts: a change gives its patched copy.
CHECK_SCRIPTS      ?= scripts
# The sources that the host queue bench reads: a change gives its
# patched copy (RTL and bench).
CHECK_SOURCES      ?= .
CHECK_CASES        := tests/cases

CHECKS := check-flat-timing check-scan-shift check-known-outputs check-clock-arrival \
          check-current-density check-ir-share check-bus-slack check-host-queue check-pps-timebase \
          check-resbuf-thaw check-spares check-tm2-space

.PHONY: checks checks-bad $(CHECKS)
checks:
	@status=0; for check in $(CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# ------------------------------------------------------------------
# Timing across the levels
# ------------------------------------------------------------------
check-flat-timing:
	@mkdir -p $(CHECK_DIR)/flat_timing
	CHECK_OUT=$(CHECK_OUT) CHECK_REPORTS=$(CHECK_DIR)/flat_timing \
	    $(call layout_shown,scripts/flat_timing.tcl,$(CHECK_DIR)/flat_timing/session.log)

check-clock-arrival:
	@mkdir -p $(CHECK_DIR)/clock_arrival
	CHECK_OUT=$(CHECK_OUT) CHECK_REPORTS=$(CHECK_DIR)/clock_arrival \
	    $(call layout_shown,scripts/clock_arrival.tcl,$(CHECK_DIR)/clock_arrival/session.log)

# The clock path of every sink, with the arrival table by unit and tree
# branch that the clock closure reads. A report, not a check.
.PHONY: clock-sinks
clock-sinks:
	@mkdir -p $(CHECK_DIR)/clock_sinks
	CHECK_OUT=$(CHECK_OUT) CHECK_REPORTS=$(CHECK_DIR)/clock_sinks \
	    $(call layout_shown,scripts/clock_sinks.tcl,$(CHECK_DIR)/clock_sinks/session.log)
	python3 scripts/clock_sinks.py $(CHECK_DIR)/clock_sinks/sinks.txt \
	    $(CHECK_OUT)/atr_chip/layout/final.def $(CHECK_OUT)/atr_corr/layout/final.def \
	    > $(CHECK_DIR)/clock_sinks/table.txt
	head -3 $(CHECK_DIR)/clock_sinks/table.txt

check-bus-slack:
	@mkdir -p $(CHECK_DIR)/bus_slack
	CHECK_OUT=$(CHECK_OUT) CHECK_REPORTS=$(CHECK_DIR)/bus_slack CHECK_CHIP_DEF=$(CHECK_CHIP_DEF) \
	    $(call layout_shown,scripts/bus_slack.tcl,$(CHECK_DIR)/bus_slack/session.log)

# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------
# The simulator's own exit status is kept in its log, where the
# verdict script finds it.
check-scan-shift:
	python3 scripts/scan_shift.py prepare $(CHECK_DIR)/scan_shift $(CHECK_OUT) $(CHECK_SCAN_LENGTHS)
	$(call simulate,$(CHECK_DIR)/scan_shift/files.f,scan_shift_tb,1,$$(cat $(CHECK_DIR)/scan_shift/plusargs)) \
	    > $(CHECK_DIR)/scan_shift/sim.log 2>&1 || echo "SIMULATION EXIT $$?" >> $(CHECK_DIR)/scan_shift/sim.log
	python3 scripts/scan_shift.py judge $(CHECK_DIR)/scan_shift/sim.log

check-known-outputs:
	@status=0; for view in rtl netlist; do \
	    python3 $(CHECK_SCRIPTS)/known_outputs.py prepare $$view $(CHECK_DIR)/known_outputs/$$view || { status=1; continue; }; \
	    $(call simulate,$(CHECK_DIR)/known_outputs/$$view/files.f,known_outputs_tb,1,) \
	        > $(CHECK_DIR)/known_outputs/$$view/sim.log 2>&1 || echo "SIMULATION EXIT $$?" >> $(CHECK_DIR)/known_outputs/$$view/sim.log; \
	    python3 $(CHECK_SCRIPTS)/known_outputs.py judge $$view $(CHECK_DIR)/known_outputs/$$view/sim.log || status=1; \
	done; exit $$status

# ------------------------------------------------------------------
# Host queue
# ------------------------------------------------------------------
# The host alone, in a testbench of its own. A drop in the cycle of a
# pop, of a write or of a read's sample, and the wrap of DROPPED,
# cannot be aimed at from the pins.
host_queue_rtl = rtl/lib/atr_clock_gate.sv rtl/lib/atr_revision.sv rtl/lib/atr_sync2.sv rtl/chip/atr_host_spi.sv \
                 rtl/chip/atr_host_pps.sv rtl/chip/atr_host_queue.sv rtl/chip/atr_host.sv
host_queue_models = $(kit_refs)/sg13g2_stdcell/verilog/sg13g2_udp.v $(kit_refs)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# $(call host_queue_bench,RTL_ROOT,WORK) as one shell command. It fails
# unless the run prints its PASS line and no FAIL line.
host_queue_bench = { mkdir -p $(2) \
    && printf '%s\n' $(host_queue_models) $(addprefix $(1)/,$(host_queue_rtl)) $(or $(3),tb)/atr_host_tb.sv > $(2)/files.f \
    && { $(call simulate,$(2)/files.f,atr_host_tb,1,) > $(2)/sim.log 2>&1 || echo "SIMULATION EXIT $$?" >> $(2)/sim.log; }; \
    grep -E '^(FAIL|HOST QUEUE|SIMULATION EXIT)' $(2)/sim.log || true; \
    grep -qx 'HOST QUEUE PASS' $(2)/sim.log && ! grep -qE '^(FAIL|SIMULATION EXIT)' $(2)/sim.log; }

check-host-queue:
	@$(call host_queue_bench,$(CHECK_SOURCES),$(CHECK_DIR)/host_queue,$(CHECK_SOURCES)/tb)

# ------------------------------------------------------------------
# PPS time base
# ------------------------------------------------------------------
# The time base alone at full scale: a second of 120,000,000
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
check-pps-timebase:
	@$(call pps_bench,.,$(CHECK_DIR)/pps_timebase)

# The bench on a copy of the time base that keeps the previous
# level after the select must fail at the first write with pps high.
pps_write_edge := FAIL +rise_write_high +edge [0-9]+: PPS_SECONDS 2, expected 1

check-pps-timebase-bad:
	@rm -rf $(CHECK_DIR)/bad/pps_timebase
	@mkdir -p $(CHECK_DIR)/bad/pps_timebase
	cp --parents $(pps_bench_rtl) $(abspath $(CHECK_DIR))/bad/pps_timebase/
	patch -d $(CHECK_DIR)/bad/pps_timebase -p1 --quiet --no-backup-if-mismatch < $(CHECK_CASES)/pps_select_after_register.patch
	$(call expect_failure,$(call pps_bench,$(CHECK_DIR)/bad/pps_timebase,$(CHECK_DIR)/bad/pps_timebase/run),pps_timebase,$(pps_write_edge))

# ------------------------------------------------------------------
# Residual buffer around the thaw
# ------------------------------------------------------------------
# The residual buffer alone, every position of both hydrophones read
# back through the window port after a thaw. The chip's sequencer
# gives no window with a sample in a chosen cycle of the thaw.
resbuf_bench_rtl    = rtl/lib/atr_clock_gate.sv rtl/lib/atr_sram_1p512x64.sv rtl/chip/atr_resbuf.sv
resbuf_bench_models = $(host_queue_models) \
                      $(kit_refs)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                      $(kit_refs)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

# $(call resbuf_bench,RTL_ROOT,WORK) as one shell command. It fails
# unless the run prints its PASS line and no FAIL line.
resbuf_bench = { start=$$(date +%s); mkdir -p $(2) \
    && printf '%s\n' $(resbuf_bench_models) $(addprefix $(1)/,$(resbuf_bench_rtl)) tb/atr_resbuf_tb.sv > $(2)/files.f \
    && { $(call simulate,$(2)/files.f,atr_resbuf_tb,1,) > $(2)/sim.log 2>&1 || echo "SIMULATION EXIT $$?" >> $(2)/sim.log; }; \
    grep -E '^(FAIL|RESBUF THAW|resbuf thaw|SIMULATION EXIT)' $(2)/sim.log || true; \
    echo "resbuf bench time: $$(( $$(date +%s) - start )) s"; \
    grep -qx 'RESBUF THAW PASS' $(2)/sim.log && ! grep -qE '^(FAIL|SIMULATION EXIT)' $(2)/sim.log; }

.PHONY: check-resbuf-thaw check-resbuf-thaw-bad
check-resbuf-thaw:
	@$(call resbuf_bench,.,$(CHECK_DIR)/resbuf_thaw)

# The bench on a copy of the residual buffer that writes the sample of
# the first thawed cycle directly must fail at the first thaw with a
# staged sample.
resbuf_thaw_direct := ^FAIL +thaw_k1 +hydro 0 position 801 expected 05000321, got 05000322

check-resbuf-thaw-bad:
	@rm -rf $(CHECK_DIR)/bad/resbuf_thaw
	@mkdir -p $(CHECK_DIR)/bad/resbuf_thaw
	cp --parents $(resbuf_bench_rtl) $(abspath $(CHECK_DIR))/bad/resbuf_thaw/
	patch -d $(CHECK_DIR)/bad/resbuf_thaw -p1 --quiet --no-backup-if-mismatch < $(CHECK_CASES)/resbuf_thaw_direct_write.patch
	$(call expect_failure,$(call resbuf_bench,$(CHECK_DIR)/bad/resbuf_thaw,$(CHECK_DIR)/bad/resbuf_thaw/run),resbuf_thaw,$(resbuf_thaw_direct))

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------
# The spare and revision cells of each level's placement. CI places
# the partition alone and so checks it with SPARE_LEVELS = atr_corr.
SPARE_LEVELS ?= $(LEVELS)

check-spares: $(foreach level,$(SPARE_LEVELS),$(BUILD)/$(level)/place.odb)
	@mkdir -p $(CHECK_DIR)/spares
	@status=0; for level in $(SPARE_LEVELS); do \
	    SPARE_LEVEL=$$level SPARE_REPORT=$(CHECK_DIR)/spares/$$level.txt \
	        $(call layout_shown,scripts/check_spares.tcl,$(CHECK_DIR)/spares/$$level.log) || status=1; \
	done; exit $$status

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------
check-current-density:
	python3 scripts/current_density.py $(CHECK_OUT)/atr_chip $(CHECK_CHIP_DEF)

check-ir-share:
	python3 scripts/ir_share.py $(CHECK_OUT)

# ------------------------------------------------------------------
# TopMetal2 space beside wide lines (the kit's rule TM2.bR)
# ------------------------------------------------------------------
# The kit's deck reports no marker of this rule, so the project's own
# statement of it runs on the chip's final GDS. The partition draws
# nothing on TopMetal2.
.PHONY: check-tm2-space
check-tm2-space:
	python3 scripts/tm2_wide_space.py $(CHECK_CHIP_GDS) atr_chip $(CHECK_DIR)/tm2_space

# ------------------------------------------------------------------
# Bad cases
# ------------------------------------------------------------------
# Each check must fail on its own bad input in tests/cases, and the
# log must hold the line of the item that the input breaks (an
# extended regular expression). A failure on anything else fails the
# case, so a check that merely cannot run is not taken for one that
# judges.
# $(call expect_failure,COMMAND,NAME,LINE)
define expect_failure
	@if $(1) > $(CHECK_DIR)/bad/$(2).log 2>&1; then \
	    echo "FAIL  $(2) passed its bad case"; cat $(CHECK_DIR)/bad/$(2).log; exit 1; \
	elif grep -E '$(3)' $(CHECK_DIR)/bad/$(2).log; then \
	    echo "PASS  $(2) failed its bad case on the expected item"; \
	else \
	    { grep -E '^(FAIL|Error|[A-Z ]+ FAIL)' $(CHECK_DIR)/bad/$(2).log || true; } | head -6; \
	    echo "FAIL  $(2) failed its bad case, but without the line: $(3)"; exit 1; \
	fi
endef

# The timing checks also run on the netlists that CI builds before any
# routing, without parasitics. These have no clock tree and no repair
# at the chip level, so they miss flat timing as they are. Insertion
# delay, skew and lead miss there as well, so the clock check is held
# to one late register inside atr_corr, where the insertion delay is
# otherwise zero, and the bus check to one stage given too little time.
UNROUTED_NETLISTS ?= $(BUILD)/atr_chip/synth.v $(BUILD)/atr_corr/place.v
unrouted = FLAT_NETLISTS="$(UNROUTED_NETLISTS)" FLAT_PARASITICS=none

# Expected lines
missing_netlist     := missing input $(CHECK_CASES)/signoff_reports_only/atr_chip/layout/final\.v
unrouted_setup      := ^FAIL +setup/func/slow +worst slack -[0-9]+\.[0-9]+ ns
late_register       := ^FAIL +partition_insertion +[0-9]+\.[0-9]+ ns inside atr_corr
short_stage         := ^FAIL +residual/capture to atr_corr +-[0-9]+\.[0-9]+ ns
broken_chain        := ^FAIL +chain [0-9]+ +pattern of [0-9]+ bits not found
unknown_output      := ^FAIL +rtl/unknown_outputs +[1-9][0-9]* times
over_current        := ^FAIL +VDD +Metal1 .* limit +[0-9.]+ mA
over_drop           := ^FAIL +total/VDD +[0-9.]+ %
host_saturates      := ^FAIL +wrap +register 0e read 00ff, expected 0000
untied_spare        := ^FAIL +gate_inputs +[0-9]+ spare gates, 1 inputs not on a tie cell: spare_[a-z0-9]+_nand[0-9]+/A
tm2_pairs_gap       := ^FAIL +TM2\.bR +1 markers in tm2_pairs: \(50\.00, 12\.00\)$$
pad_reset_spare     := ^FAIL +spare_flops +[0-9]+ spare flops, 1 faults: spare_[a-z0-9]+_flop[0-9]+ RESET_B from port rst_n, not the synchronized reset

checks-bad: check-host-queue-bad check-pps-timebase-bad check-resbuf-thaw-bad check-spares-bad
	@mkdir -p $(CHECK_DIR)/bad
	$(call expect_failure,CHECK_OUT=$(CHECK_CASES)/signoff_reports_only CHECK_REPORTS=$(CHECK_DIR)/bad/flat_timing \
	    $(call layout_shown,scripts/flat_timing.tcl,$(CHECK_DIR)/bad/flat_session.log),flat_timing,$(missing_netlist))
	$(call expect_failure,$(unrouted) CHECK_REPORTS=$(CHECK_DIR)/bad/flat_timing_unrouted \
	    $(call layout_shown,scripts/flat_timing.tcl,$(CHECK_DIR)/bad/flat_unrouted_session.log),flat_timing_unrouted,$(unrouted_setup))
	$(call expect_failure,python3 scripts/scan_shift.py judge $(CHECK_CASES)/scan_shift_broken.log,scan_shift,$(broken_chain))
	$(call expect_failure,python3 $(CHECK_SCRIPTS)/known_outputs.py judge rtl $(CHECK_CASES)/known_outputs_unknown.log,known_outputs,$(unknown_output))
	$(call expect_failure,CHECK_OUT=$(CHECK_CASES)/signoff_reports_only CHECK_REPORTS=$(CHECK_DIR)/bad/clock_arrival \
	    $(call layout_shown,scripts/clock_arrival.tcl,$(CHECK_DIR)/bad/clock_session.log),clock_arrival,$(missing_netlist))
	$(call expect_failure,$(unrouted) FLAT_EXTRA_SDC=$(CHECK_CASES)/clock_arrival_late_register.sdc \
	    CHECK_REPORTS=$(CHECK_DIR)/bad/clock_arrival_late_register \
	    $(call layout_shown,scripts/clock_arrival.tcl,$(CHECK_DIR)/bad/clock_late_session.log),clock_arrival_late_register,$(late_register))
	$(call expect_failure,python3 scripts/current_density.py $(CHECK_CASES)/current_density_over \
	    $(CHECK_CASES)/current_density_over/grid.def,current_density,$(over_current))
	$(call expect_failure,python3 scripts/ir_share.py $(CHECK_CASES)/signoff_reports_only,ir_share,$(over_drop))
	$(call expect_failure,CHECK_OUT=$(CHECK_CASES)/signoff_reports_only CHECK_REPORTS=$(CHECK_DIR)/bad/bus_slack \
	    $(call layout_shown,scripts/bus_slack.tcl,$(CHECK_DIR)/bad/bus_session.log),bus_slack,$(missing_netlist))
	$(call expect_failure,$(unrouted) FLAT_EXTRA_SDC=$(CHECK_CASES)/bus_slack_short_stage.sdc CHECK_CHIP_DEF=none \
	    CHECK_REPORTS=$(CHECK_DIR)/bad/bus_slack_short_stage \
	    $(call layout_shown,scripts/bus_slack.tcl,$(CHECK_DIR)/bad/bus_short_session.log),bus_slack_short_stage,$(short_stage))
	klayout -b -r $(CHECK_CASES)/tm2_wide_space_pairs.py -rd out=$(CHECK_DIR)/bad/tm2_pairs.gds > $(CHECK_DIR)/bad/tm2_pairs.log 2>&1
	$(call expect_failure,python3 scripts/tm2_wide_space.py $(CHECK_DIR)/bad/tm2_pairs.gds tm2_pairs \
	    $(CHECK_DIR)/bad/tm2_space,tm2_space,$(tm2_pairs_gap))

# The host bench on a copy of the host's RTL, in which DROPPED stops at
# 255, must fail at the wrap.
.PHONY: check-host-queue-bad
check-host-queue-bad:
	@rm -rf $(CHECK_DIR)/bad/host_queue
	@mkdir -p $(CHECK_DIR)/bad/host_queue
	cp --parents $(host_queue_rtl) $(CHECK_DIR)/bad/host_queue/
	patch -d $(CHECK_DIR)/bad/host_queue -p1 --quiet --no-backup-if-mismatch < $(CHECK_CASES)/host_counter_saturates.patch
	$(call expect_failure,$(call host_queue_bench,$(CHECK_DIR)/bad/host_queue,$(CHECK_DIR)/bad/host_queue/run),host_queue,$(host_saturates))

# A copy of the partition's placement with one spare gate input taken
# off its tie must fail the spare check.
.PHONY: check-spares-bad
check-spares-bad: $(BUILD)/atr_corr/place.odb
	@mkdir -p $(CHECK_DIR)/bad
	@rm -f $(CHECK_DIR)/bad/spares_untied.odb $(CHECK_DIR)/bad/spares_untied.txt
	SPARE_BAD_FROM=$(BUILD)/atr_corr/place.odb SPARE_BAD_TO=$(CHECK_DIR)/bad/spares_untied.odb \
	    $(call layout_command,tests/cases/spares_untied_input.tcl,$(CHECK_DIR)/bad/spares_untied_copy.log)
	$(call expect_failure,SPARE_LEVEL=atr_corr SPARE_DB=$(CHECK_DIR)/bad/spares_untied.odb \
	    SPARE_REPORT=$(CHECK_DIR)/bad/spares_untied.txt \
	    $(call layout_shown,scripts/check_spares.tcl,$(CHECK_DIR)/bad/spares_session.log),spares,$(untied_spare))

# A copy of the chip's placement with one spare flop's reset pin on the
# rst_n pad's net, ahead of the synchronizer, must fail the spare check.
# It needs the chip's placement, so it stays out of checks-bad and CI.
.PHONY: check-spares-reset-bad
check-spares-reset-bad: $(BUILD)/atr_chip/place.odb
	@mkdir -p $(CHECK_DIR)/bad
	@rm -f $(CHECK_DIR)/bad/spares_reset_pad.odb $(CHECK_DIR)/bad/spares_reset_pad.txt
	SPARE_BAD_FROM=$(BUILD)/atr_chip/place.odb SPARE_BAD_TO=$(CHECK_DIR)/bad/spares_reset_pad.odb \
	    $(call layout_command,tests/cases/spares_reset_pad.tcl,$(CHECK_DIR)/bad/spares_reset_pad_copy.log)
	grep -h 'moved from' $(CHECK_DIR)/bad/spares_reset_pad_copy.log
	$(call expect_failure,SPARE_LEVEL=atr_chip SPARE_DB=$(CHECK_DIR)/bad/spares_reset_pad.odb \
	    SPARE_REPORT=$(CHECK_DIR)/bad/spares_reset_pad.txt \
	    $(call layout_shown,scripts/check_spares.tcl,$(CHECK_DIR)/bad/spares_reset_session.log),spares_reset_pad,$(pad_reset_spare))
	@rm -f $(CHECK_DIR)/bad/spares_reset_pad.odb
