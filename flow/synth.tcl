# Synthesis of eddy_dfs (yosys -c)
yosys -import
source [file join [file dirname [info script]] settings.tcl]

set out_dir $::env(RESULTS_DIR)
set report_dir $::env(REPORTS_DIR)
set rtl_files $::env(RTL_FILES)
set slow_libs [concat [liberty_files slow] $macro_lib]

# Cells and macros as black boxes
foreach lib $slow_libs {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

read_slang -D SYNTHESIS --ignore-assertions --top $design_name {*}$rtl_files
hierarchy -check -top $design_name

# The clock gates that the RTL instantiates stay as written.
setattr -set keep 1 t:ICGx*_ASAP7*

# Registers as written
# Every register of the RTL is kept: equal registers are not merged and state
# machines are not recoded, so that each flop of the final netlist pairs with
# one register of the RTL by name in the register-by-register proof against
# the RTL. With merging and recoding, 2,647 of 13,487 registers could not be
# paired or proved (run signoff-1); on the synthesized netlist alone, keeping
# the registers as written left 264 (run rtl-probe-3 in runs/), and none once
# memories were mapped first (run rtl-probe-6).
yosys proc
yosys flatten
# Memories become flops before the keep, since read_slang hands unpacked
# arrays over as memories and the keep would miss their words. Unkept,
# tone_buffer.return_bank[0] merged into read_bank, and channel_store's
# return_bank words were widened into one and renamed (run rtl-probe-4).
yosys memory_collect
yosys memory_map
yosys setattr -set keep 1 {t:$dff} {t:$sdff} {t:$dffe} {t:$sdffe} {t:$sdffce} {t:$adff}

# Generic synthesis
# The design is flattened, since placement and sign-off read it flat. Adders
# take the platform's Kogge-Stone carry map. The generic abc pass is skipped,
# so that the one abc run below maps the fine netlist for delay.
synth -top $design_name -flatten -noabc -nofsm \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# Register names
# Flops take the name of the register bit they hold, so that equivalence
# and scan reports can be read against the RTL.
splitnets
yosys rename -wire -suffix _reg {t:$_DFF*} {t:$_SDFF*} {t:$_DFFE*} {t:$_SDFFE*} {t:$_SDFFCE*} {t:$_DLATCH*}

# Flops, all LVT
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty [lindex [liberty_files slow] [lsearch [liberty_files slow] *SEQ_LVT*]] {*}$dont_use_args
opt

# Logic
setundef -zero
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $synth_driver"
puts $handle "set_load $synth_load_ff"
close $handle
set lib_args {}
foreach lib [liberty_files slow] { lappend lib_args -liberty $lib }
abc -D $synth_delay_ps -constr $constraint_file {*}$lib_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $out_dir/1_synth.v

# Reports
tee -q -o $report_dir/synth_stat.txt stat {*}$lib_args -liberty $macro_lib
tee -q -o $report_dir/synth_check.txt check

proc count_cells {pattern} {
  set listed [tee -q -s result.string select -list {*}$pattern]
  return [llength [lsearch -all -inline -glob $listed $::design_name/*]]
}

set total [count_cells {t:*_ASAP7_75t_*}]
set handle [open $report_dir/synth_cells.txt w]
puts $handle [format "%-28s %7d" "standard cells" $total]
puts $handle [format "%-28s %7d" "flops" [count_cells {t:DFF*_ASAP7_75t_* t:SDF*_ASAP7_75t_*}]]
puts $handle [format "%-28s %7d" "  of which scan-ready" [count_cells {t:DFFHQN*_ASAP7_75t_*}]]
puts $handle [format "%-28s %7d" "clock gates" [count_cells {t:ICG*_ASAP7_75t_*}]]
puts $handle [format "%-28s %7d" "latches" [count_cells {t:DLL*_ASAP7_75t_* t:DHL*_ASAP7_75t_*}]]
puts $handle [format "%-28s %7d" "macros" [count_cells t:$macro_master]]
foreach vt $vt_list {
  set count [count_cells "t:*_ASAP7_75t_$vt"]
  puts $handle [format "%-28s %7d  %5.1f%%" "[dict get $vt_names $vt] cells" $count [expr {100.0 * $count / $total}]]
}
close $handle
