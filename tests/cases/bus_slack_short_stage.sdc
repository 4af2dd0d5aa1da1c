# ------------------------------------------------------------------
# bus_slack_short_stage.sdc      Residual bus stage given half a cycle
# ------------------------------------------------------------------
# Read after the functional constraints. The last stage of the residual
# bus gets half a clock period, as if atr_corr captured it on the
# falling edge, and its slack must then fail the check.
set_max_delay 4.167 -to [get_pins {u_corr/res_data_q*/D u_corr/res_valid_q*/D}]
