# eddy_dfs scan shift mode (ps, fF)
# One tester clock drives both clock pins, so clk and cfg_clk share a period
# and waveform and are timed together.

set clk_period 10000.0
set cfg_clk_period 10000.0
source [file join [file dirname [info script]] clocks.sdc]

# Every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# Scan ports
set_input_delay {*}$compute -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$compute -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$compute -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$compute -min 0 [get_ports {scan_out[*]}]

# Stream ports
set streams_in [get_ports {fft_valid fft_sop fft_data[*] est_valid est_sop est_data[*]
  dec_valid dec_sop dec_data[*] cpe_valid cpe_sop cpe_data[*] rpt_ready}]
set streams_out [get_ports {fft_ready est_ready dec_ready cpe_ready rpt_valid rpt_sop rpt_data[*]}]
set_input_delay {*}$compute -max 2000 $streams_in
set_input_delay {*}$compute -min 0 $streams_in
set_output_delay {*}$compute -max 2000 $streams_out
set_output_delay {*}$compute -min 0 $streams_out

# Register port
set_input_delay {*}$config -max 2000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$config -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$config -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$config -min 0 [get_ports {reg_ack reg_rdata[*]}]
