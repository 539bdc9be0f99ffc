# Resolved top constraints with the core_clk budgets counted from a late register of the top:
# a capture register of the result collector, behind the collector's clock gate
# Fails: the reference pin lies some 70 ps after the mean of the top's registers at SS
/-clock \[get_clocks {core_clk}\]/s|-reference_pin \[get_pins {[^}]*}\]|-reference_pin [get_pins {u_res_collect.capture_data_q[294]$_DFF_P_/CLK}]|
