# Timing model of the routed block at one corner
source [file join [file dirname [info script]] common.tcl]

set corner $::env(HANDOFF_CORNER)
set model_file $::env(HANDOFF_MODEL)
set library_name eddy_dfs_[string tolower [dict get $corner_files $corner]]

# Only this corner is loaded. With several in one session the fast model took
# the slow clock-to-output, which hides hold at the SoC.
load_libraries [list $corner]
read_db $result_dir/6_final.odb
read_spef $result_dir/6_final.spef
read_sdc $project_dir/constraints/soc_model.sdc

write_timing_model -library_name $library_name -cell_name eddy_dfs $model_file

set in [open $model_file]
set text [read $in]
close $in
set out [open $model_file w]
puts $out "/* eddy_dfs timing model at $corner ([dict get $corner_files $corner]), written by flow/handoff_model.tcl (write_timing_model) */"
puts -nonewline $out $text
close $out
