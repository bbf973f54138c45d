# Clock of the long branch case
create_clock -name clk -period 943 [get_ports clk]
