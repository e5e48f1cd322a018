# Abstract and netlists of the final database for the SoC
source [file join [file dirname [info script]] settings.tcl]

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

proc prepend_header {file line} {
  set in [open $file]
  set text [read $in]
  close $in
  set out [open $file w]
  puts $out $line
  puts -nonewline $out $text
  close $out
}

# Supply pins
# The database gives each rail its M9 straps as the pin. The M8 mesh joins
# the pins here, in this session only, so that the abstract shows the whole
# supply mesh as pins rather than as obstructions.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pin [odb::dbBPin_create [$block findBTerm $net_name]]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  $pin setPlacementStatus FIRM
}

# Abstract
# Obstructions are written as routed, merged at the writer's default bloat,
# and kept on the signal layers alone. M8 and M9 hold only the supply pins,
# and the implants stay inside the core rows.
set lef_file $handoff_dir/eddy_dfs.lef
write_abstract_lef $lef_file
lassign $signal_layers bottom_layer top_layer
set obstruction_layers {}
for {set level [string range $bottom_layer 1 end]} {$level <= [string range $top_layer 1 end]} {incr level} {
  lappend obstruction_layers M$level
}
set in [open $lef_file]
set lines [split [read -nonewline $in] \n]
close $in
set kept {}
set in_obstructions 0
set keep_layer 1
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
    set keep_layer 1
  } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set keep_layer [expr {$layer in $obstruction_layers}]
  }
  if {$keep_layer} { lappend kept $line }
}
set out [open $lef_file w]
puts $out "# eddy_dfs abstract, written by flow/handoff_views.tcl (write_abstract_lef)"
puts $out [join $kept \n]
close $out

# Netlists
# Taps, fillers and decaps have no function, so the logical netlist leaves
# them out. The physical one keeps them and the supply connections.
set physical_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match *DECAP* [$master getName]]} {
    dict set physical_masters [$master getName] 1
  }
}
puts "physical-only cells: [lsort [dict keys $physical_masters]]"
write_verilog -remove_cells [dict keys $physical_masters] $handoff_dir/eddy_dfs.v
prepend_header $handoff_dir/eddy_dfs.v "// eddy_dfs netlist without physical-only cells, written by flow/handoff_views.tcl"
write_verilog -include_pwr_gnd $handoff_dir/eddy_dfs_physical.v
prepend_header $handoff_dir/eddy_dfs_physical.v "// eddy_dfs netlist with taps, fillers and supply connections, written by flow/handoff_views.tcl"
