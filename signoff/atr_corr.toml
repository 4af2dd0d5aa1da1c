# ------------------------------------------------------------------
# atr_corr.toml      Sign-off configuration of the correlator partition
# ------------------------------------------------------------------
include = "signoff/atr_corr.limits.toml"
design  = "designs/atr_corr.json"
patience = 3

[files]
synth = "build/atr_corr/synth.v"
def   = "build/atr_corr/final.def"
gds   = "build/atr_corr/final.gds"

# ------------------------------------------------------------------
# Corners: the chip-level testbench has pad cells
# ------------------------------------------------------------------
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/atr_corr.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/atr_corr.shift.sdc"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after placement"

# ------------------------------------------------------------------
# Macros of the chip-level testbench
# ------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ------------------------------------------------------------------
# Port budgets from the bus plan
# ------------------------------------------------------------------
# Every port is registered inside the partition. Bank read data comes
# straight from the macros, 7.0 ns after the clock edge at the slow
# corner, and the bank inputs must meet the macros' setup across the
# 40 um channel. The other buses end at chip-level registers.
[[timing.port]]
name      = "*"
input_ns  = [1.5, 4.0]
output_ns = [0.0, 0.8]
driver    = "sg13g2_buf_4"
load_ff   = 15

[[timing.port]]
name     = ["bank_rd_data*"]
input_ns = [1.5, 7.0]

[[timing.port]]
name      = ["bank_rd_en*", "bank_wr_en*"]
output_ns = [-0.5, 1.7]

[[timing.port]]
name      = ["bank_rd_addr*", "bank_wr_addr*", "bank_wr_data*"]
output_ns = [-0.5, 0.8]

[[timing.port]]
name      = ["spec_*", "pre_*", "res_*", "ctl_*", "pk_*"]
input_ns  = [0.2, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = ["rst_n"]
input_ns = [0.3, 4.0]

[[timing.port]]
name      = ["scan_in*", "scan_en", "test_mode", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.2, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["scan_in*", "scan_en", "test_mode", "scan_out*"]
input_ns  = [0.2, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition's memories sit at the chip level, so nothing inside it changes in test mode; the port keeps the scan interface of both levels alike"
