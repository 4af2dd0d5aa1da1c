# ------------------------------------------------------------------
# clock_arrival_late_register.sdc      One late clock inside atr_corr
# ------------------------------------------------------------------
# Read after the functional constraints of the netlists that CI builds
# before any clock tree. Every register of atr_corr then hangs on the
# clock root's own net, so the partition's insertion delay is zero. The
# wire to one of them is made 1.5 ns slow, which the check must report
# as partition insertion delay beyond its limit.
set_assigned_delay -net -max 1.5 \
    -from [get_pins u_clkrst.u_clk_root/X] \
    -to [get_pins {u_corr/bank_data_q[0]$_DFF_P_/CLK}]
