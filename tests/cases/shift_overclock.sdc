# Scan clocks at 2 GHz, twenty times the shift rate
# Appended to the shift constraints, these lines redefine the four scan clocks
# so that the shift-mode drop estimate sees twenty times the shift power.
create_clock -name scan_clk0 -period 500 -waveform {0 187.5} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 500 -waveform {125 312.5} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 500 -waveform {250 437.5} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 500 -waveform {375 562.5} [get_ports scan_clk3]
