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
