# ------------------------------------------------------------------
# atr_chip_metal.toml      Sign-off of release 1.5, the metal-only change
# ------------------------------------------------------------------
# Release 1.5 is made on release 1.4's final layout by connections
# alone. The change's layers are those of its touched-net report
# (build/atr_chip_metal/reports/change/layers.txt: Metal1 to Metal5,
# Via1 to Via4), which the route stage reads. The sign-off's frozen
# layers are the layers held unchanged, so they list every routing
# and cut layer outside the change's list.
include = "signoff/atr_chip.limits.toml"
design  = "build/eco/atr_chip.json"
patience = 6

[files]
synth = "build/eco/synth.v"
def   = "build/atr_chip_metal/final.def"
gds   = "build/atr_chip_metal/final.gds"

[frozen]
start  = "build/atr_chip/final.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.5 is a metal-only change: the cells, their places, the fill cells, the clock tree, the ports and the outline are release 1.4's; the touched nets reach Metal5 (the release 1.4 edge net and the revision bit 2 tie-low net have base wires on it), so Metal1 to Metal5 and Via1 to Via4 are redrawn and TopVia1, TopMetal1, TopVia2 and TopMetal2 are held"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change touches 30 nets (specification, Release 1.5); a bound of
# 100 leaves room for the router's neighbours, which the splice of the
# touched nets alone does not move.
[[goal]]
figure = "nets_rerouted"
max = 100

# ------------------------------------------------------------------
# Kit views: the cells and the pad library
# ------------------------------------------------------------------
[platform]
lef     = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds     = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
           "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# ------------------------------------------------------------------
# Rule decks
# ------------------------------------------------------------------
# The chip holds over 10,000 cells, so its decks run as at a release,
# without the kit's extra rules. The partition runs them in its own
# sign-off.
[decks]
extra_rules = false

# ------------------------------------------------------------------
# Corners: the pad cells have their own Liberty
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
sdc  = ["constraints/atr_chip.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/atr_chip.shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "atr_corr"
lef  = "build/atr_corr/abstract/atr_corr.lef"
gds  = "build/atr_corr/final.gds"
lib  = { slow = "build/atr_corr/abstract/atr_corr_slow.lib", typical = "build/atr_corr/abstract/atr_corr_typ.lib", fast = "build/atr_corr/abstract/atr_corr_fast.lib" }

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["spi_sck", "spi_cs_n", "spi_mosi", "pps"]
reason = "SPI and PPS are asynchronous to clk and pass two-flop synchronizers"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through the reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizer so that scan controls the reset"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after placement"

# ------------------------------------------------------------------
# Board loads
# ------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["u_padring.u_pad_adc_cs_n_0.u_io/pad", "u_padring.u_pad_adc_cs_n_1.u_io/pad",
          "u_padring.u_pad_adc_cnv.u_io/pad", "u_padring.u_pad_adc_rd_n.u_io/pad",
          "u_padring.u_pad_spi_miso.u_io/pad", "u_padring.u_pad_irq.u_io/pad",
          "u_padring.u_pad_scan_out_0.u_io/pad", "u_padring.u_pad_scan_out_1.u_io/pad",
          "u_padring.u_pad_scan_out_2.u_io/pad", "u_padring.u_pad_scan_out_3.u_io/pad"]
reason = "the 10 pF board load lies above the output pad's Liberty limit of 2.09 pF but inside its delay tables"

# ------------------------------------------------------------------
# Port budgets beyond the ADC bus
# ------------------------------------------------------------------
# The host samples MISO and IRQ with the budget of a 10 MHz SPI
# half period, and the tester drives and reads scan at 25 MHz.
[[timing.port]]
name      = ["spi_miso", "irq"]
output_ns = [0.0, 2.0]
load_ff   = 10000

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
load_ff   = 10000

# In shift mode the tester changes its inputs 5 to 10 ns after the
# clock edge and reads scan_out within 10 ns.
[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 10.0]
load_ff   = 10000

[[timing.port]]
name     = ["scan_in*", "rst_n", "adc_d*"]
modes    = ["shift"]
input_ns = [5.0, 10.0]
