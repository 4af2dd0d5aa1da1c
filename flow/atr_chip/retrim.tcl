# ------------------------------------------------------------------
# retrim.tcl      Second SRAM clock trim on the ECO's layout
# ------------------------------------------------------------------
set eco_pass 2
source flow/atr_chip/eco.tcl
