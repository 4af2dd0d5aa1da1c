# ------------------------------------------------------------------
# atr_chip_eco.toml      Sign-off of release 1.3, an ECO on release 1.2
# ------------------------------------------------------------------
include = "signoff/atr_chip.limits.toml"
design  = "build/eco/atr_chip.json"
patience = 6

# The patched RTL's full synthesis is the reference for equivalence.
[files]
synth = "build/eco/synth.v"
def   = "build/atr_chip_eco/final.def"
gds   = "build/atr_chip_eco/final.gds"

# ------------------------------------------------------------------
# Frozen start: the final layout of release 1.2
# ------------------------------------------------------------------
# The change adds eight registers, their logic and their clock, reset
# and scan connections, so the netlist, the logic and the clock tree
# cannot be kept. Fillers are removed where the new cells stand and new
# ones close the gaps left over. The frozen check leaves fillers out of
# placement by itself and fails an except that matches no change
# (run 046), so the fillers are not listed under except.
[frozen]
start  = "build/atr_chip/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "logic and clock_tree are not kept because the change adds eight registers with their logic, and eight clock sinks on free-running leaves of the host; fillers, which give way where the new cells stand, are not counted by the placement item"

# ------------------------------------------------------------------
# Goals of the change
# ------------------------------------------------------------------
# No start cell moves. The change needs 43 cells (8 registers, 34
# gates, 1 tap buffer); the bound leaves 8 hold buffers and 8 diodes
# beside them, and new fillers are not counted as they take the place
# of removed ones. Its nets: 42 new and 33 changed start nets; the
# bound leaves as many again for hold buffers, diodes and the router's
# repairs of neighbours. Integration notes, section on the change.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 150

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
# As at release 1.2, the decks run without the kit's extra rules,
# which make drc-extra-eco runs on this GDS alone.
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
