# eddy_dfs flow settings, read by every stage (yosys and openroad)

set design_name eddy_dfs
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]

# Libraries
# The first Vt gives the flops, tie cells and clock buffers.
set vt_list {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set corner_files {slow SS fast FF typical TT}

proc liberty_files {corner} {
  set files {}
  foreach vt $::vt_list {
    dict for {group date} $::lib_dates {
      set name asap7sc7p5t_${group}_[dict get $::vt_names $vt]_[dict get $::corner_files $corner]_nldm_$date.lib
      if {[file exists $::lib_dir/$name.gz]} {
        lappend files $::lib_dir/$name.gz
      } else {
        lappend files $::lib_dir/$name
      }
    }
  }
  return $files
}

set macro_master fakeram_256x128
# The SRAM has only a typical view, which serves every corner.
set macro_lib $lib_dir/$macro_master.lib
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_list { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lef $platform_dir/lef/$macro_master.lef

# Barred cells
# The weak xp cells crowd routing, and DFFHQx4 has no scan twin. Scan flops
# and clock gates come only from the scan stage and the RTL.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Synthesis
# abc maps each stage for 600 ps at the slow corner, leaving the rest of the
# 888.8 ps period to placement, the clock tree and the derates.
set synth_delay_ps 600
set synth_driver BUFx2_ASAP7_75t_L
# four BUFx2 inputs
set synth_load_ff 3.898
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}

# Floorplan
# The core is sized for the routed design: synthesized cell area, with every
# flop at its scan twin's area, grown by the expected share of repair, clock
# tree and hold buffers, plus the macros, at the target utilization.
set target_utilization 0.56
set expected_growth 0.15
set core_aspect 1.25
# core width and height at RTL freeze, 3,368 sites by 842 rows
set frozen_core {181.872 227.34}
set core_margin 2.16
set site asap7sc7p5t
set channel_width 12.0
set macro_halo 1.0
set mouth_depth 6.0
set mouth_density 0.25
# Macro rows are found by the instance path of their unit.
set macro_units {
  tone_buffer   {pattern *u_tone_buffer* edge south}
  channel_store {pattern *u_channel_store* edge north}
}
# Taps 25 um apart in the checkerboard keep every cell within the kit's
# 30 um of a tap.
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_row_min_width 2.0

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
# side, then the ports of each interface in the order they are placed
set pin_groups {
  fft      {side west  ports {fft_valid fft_ready fft_sop fft_data*}}
  est      {side west  ports {est_valid est_ready est_sop est_data*}}
  dec      {side east  ports {dec_valid dec_ready dec_sop dec_data*}}
  cpe      {side east  ports {cpe_valid cpe_ready cpe_sop cpe_data*}}
  rpt      {side east  ports {rpt_valid rpt_ready rpt_sop rpt_data*}}
  reg      {side north ports {reg_req reg_ack reg_we reg_addr* reg_wdata* reg_rdata*}}
  clocks   {side south ports {clk cfg_clk rst_n cfg_rst_n}}
  scan     {side south ports {scan_en scan_in* scan_out*}}
}

# Routing
set signal_layers {M1 M7}
set supply_layers {M1 M9}
# M8 and M9 have no resistance in the platform; these are the extraction rules' values.
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Power grid
set grid_pitch 10.8
set m5_width 0.12
set m6_width 0.288
set m7_width 0.544
set mesh_width 1.6
set mesh_pitch 12.0
# Via pitches that pass the kit's V6 spacing and the GDS wire check
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114

# Scan
set scan_chains 16
set scan_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_latch DLLx1_ASAP7_75t_L
set scan_out_gate AND2x2_ASAP7_75t_L

# Placement
# At 0.62 the logic formed one dense blob east of the SRAMs and left the
# north-east and south-east corners empty, and the router's faults gathered
# inside it (route-1, route-2). The cells fill 45% of the free area, so a
# target of 0.52 spreads them over most of it. Every cell keeps a site free
# on each side, at global and at detailed placement, for pin access.
set place_density 0.52
set cell_padding 1
set timing_overflow {20}
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 6}]
