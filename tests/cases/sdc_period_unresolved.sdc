# Constraints whose core period the hand-off cannot write in
set core_period [expr {$::env(CORE_PERIOD_NS) * 1e3}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
