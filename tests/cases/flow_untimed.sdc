# A clock and nothing else, which leaves every port untimed
create_clock -name clk_core -period 960 [get_ports clk_core]
