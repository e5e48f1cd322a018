# eddy_dfs functional mode (ps, fF)

set clk_period 888.8
set cfg_clk_period 5000.0
source [file join [file dirname [info script]] clocks.sdc]

# Scan is idle
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# FFT stream, west
set_input_delay {*}$compute -max 360 [get_ports {fft_valid fft_sop fft_data[*]}]
set_input_delay {*}$compute -min 0 [get_ports {fft_valid fft_sop fft_data[*]}]
set_output_delay {*}$compute -max 360 [get_ports fft_ready]
set_output_delay {*}$compute -min 0 [get_ports fft_ready]

# Channel estimates, west
set_input_delay {*}$compute -max 400 [get_ports {est_valid est_sop est_data[*]}]
set_input_delay {*}$compute -min 0 [get_ports {est_valid est_sop est_data[*]}]
set_output_delay {*}$compute -max 400 [get_ports est_ready]
set_output_delay {*}$compute -min 0 [get_ports est_ready]

# Decoded tones, east
set_input_delay {*}$compute -max 480 [get_ports {dec_valid dec_sop dec_data[*]}]
set_input_delay {*}$compute -min 0 [get_ports {dec_valid dec_sop dec_data[*]}]
set_output_delay {*}$compute -max 480 [get_ports dec_ready]
set_output_delay {*}$compute -min 0 [get_ports dec_ready]

# Common phase, east
set_input_delay {*}$compute -max 480 [get_ports {cpe_valid cpe_sop cpe_data[*]}]
set_input_delay {*}$compute -min 0 [get_ports {cpe_valid cpe_sop cpe_data[*]}]
set_output_delay {*}$compute -max 480 [get_ports cpe_ready]
set_output_delay {*}$compute -min 0 [get_ports cpe_ready]

# Report, east
set_input_delay {*}$compute -max 445 [get_ports rpt_ready]
set_input_delay {*}$compute -min 0 [get_ports rpt_ready]
set_output_delay {*}$compute -max 445 [get_ports {rpt_valid rpt_sop rpt_data[*]}]
set_output_delay {*}$compute -min 0 [get_ports {rpt_valid rpt_sop rpt_data[*]}]

# Register port, north, on cfg_clk
set_input_delay {*}$config -max 2000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$config -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$config -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$config -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan ports
# Every flop takes D while scan_en is low, so scan_in reaches nothing that is
# used here. Each chain's end is gated with scan_en, so scan_out stays low.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Clock domain crossings
# Configuration reaches clk through the four-phase handshake, whose word is
# held stable while the request is synchronized. One compute period without
# clock latency lets the word settle before the synchronized request samples it.
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks cfg_clk] -to [get_clocks clk]
# Status returns to cfg_clk through the same handshake, bounded the same way.
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks clk] -to [get_clocks cfg_clk]
# The clocks have no phase relation, so hold between them has no meaning.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# Likewise for status toward cfg_clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
