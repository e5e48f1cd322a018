# Bad input for the model check: the fast model written in a session that
# holds the slow corner too, which gives it the slow clock-to-output.
source [file join [file dirname [info script]] .. .. flow common.tcl]
load_libraries {slow fast}
read_db $result_dir/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $result_dir/6_final.spef
}
read_sdc $project_dir/constraints/soc_model.sdc
write_timing_model -scene fast -library_name eddy_dfs_ff -cell_name eddy_dfs $::env(CASE_MODEL)
