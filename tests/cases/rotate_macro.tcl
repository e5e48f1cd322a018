# Bad input for check_floorplan: the placed database with one tone-buffer
# SRAM turned to R0, so that its pins face the core edge instead of its pair.
set build_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/eddy_dfs"}]
read_db $build_dir/5_place.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_tone_buffer* [$inst getName]] && [$inst getOrient] eq "MY"} {
    set x_before [[$inst getBBox] xMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $x_before - [[$inst getBBox] xMin]}] $y
    puts "turned [$inst getName] from MY to R0"
    break
  }
}
file mkdir $build_dir/tests
write_db $build_dir/tests/rotated_macro.odb
