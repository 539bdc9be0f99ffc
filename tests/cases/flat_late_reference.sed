# Resolved top constraints with the core_clk budgets counted from a late channel-stage register
# Fails: the reference pin lies some 17 ps after the mean of the top's registers at SS
/-clock \[get_clocks {core_clk}\]/s|-reference_pin \[get_pins {[^}]*}\]|-reference_pin [get_pins {u_channel_stage.rec_valid_out$_DFF_P_/CLK}]|
