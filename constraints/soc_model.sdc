# eddy_dfs constraints for the hand-off timing models (ps)
# No driving cell is set, because write_timing_model would add the clock
# port's driver to every arc. scan_en is left free, so the models hold the
# shift-mode arcs beside the functional ones.

create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name cfg_clk -period 5000.0 [get_ports cfg_clk]
set_propagated_clock [all_clocks]

# Resets
# rst_n and cfg_rst_n reach only their synchronizers, so they are bounded by
# one compute period, as in the block's own constraints.
set_max_delay -ignore_clock_latency 888.8 -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
