# The top's constraints with core_clk at 2 ns, for the negative run of the ECO's timing reading
source constraints/lira_acc.sdc
create_clock -name core_clk -period 2.0 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
