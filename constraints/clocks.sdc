# eddy_dfs clocks and operating conditions, shared by both modes (ps, fF)
# The mode file sets clk_period and cfg_clk_period before sourcing this one.

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has only a typical view, so it gets twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Neighbouring logic in the SoC
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Resets
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
# rst_n and cfg_rst_n are asynchronous and reach only the reset synchronizers,
# so their paths get a bound of one compute period instead of a clock edge.
set_max_delay -ignore_clock_latency 888.8 -from [get_ports {rst_n cfg_rst_n}]
# Removal is not checked because the synchronizer's second stage absorbs a
# release that lands next to the clock edge.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
