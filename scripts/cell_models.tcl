# Kit cell models for netlist simulation, written under build/
# Usage: tclsh scripts/cell_models.tcl OUTPUT

if {$argc != 1} {
  puts stderr "usage: tclsh cell_models.tcl OUTPUT"
  exit 2
}
set output_file [lindex $argv 0]

set model_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set model_files {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  set found [glob -nocomplain $model_dir/asap7sc7p5t_${group}_RVT_TT_*.v]
  if {[llength $found] != 1} {
    puts stderr "cell_models: expected one $group model in $model_dir, found [llength $found]"
    exit 1
  }
  lappend model_files [lindex $found 0]
}
lappend model_files $model_dir/empty.v

# Split into primitives and modules
# Each primitive sits inside its own ifdef guard, and each module between
# its module and endmodule lines.
set primitives {}
set modules {}
foreach path $model_files {
  set channel [open $path]
  set block {}
  set kind {}
  while {[gets $channel line] >= 0} {
    if {$kind eq ""} {
      if {[regexp {^`ifdef (_udp_def_\w+)} $line -> guard]} {
        set kind primitive
      } elseif {[regexp {^module \w+_ASAP7_75t_R\M} $line]} {
        set kind module
      } else {
        continue
      }
    }
    append block $line \n
    if {$kind eq "primitive" && [string match `endif* $line]} {
      dict set primitives $guard $block
    } elseif {$kind eq "module" && [string match endmodule* $line]} {
      lappend modules $block
    } else {
      continue
    }
    set block {}
    set kind {}
  }
  close $channel
}
if {[llength $modules] < 200 || [dict size $primitives] < 10} {
  puts stderr "cell_models: only [llength $modules] modules and [dict size $primitives] primitives in $model_dir"
  exit 1
}

# Strip timing
# The timing checks and path delays are all zero, and the gates they need
# cost about a quarter of the run time. The delayed input copies that the
# checks drive become the inputs themselves. Every flop and latch output
# gets 50 ps instead, because the clock tree has no delay in these models
# and a flop behind a clock gate would otherwise take its neighbour's new
# output on the same edge.
set output_delay 0.05
set stripped {}
foreach module $modules {
  regsub {\n\s*// Timing\n.*\n\s*endspecify\n} $module \n module
  regsub -all {\mdelayed_(\w+)} $module {\1} module
  if {[regexp {\maltos_(dff|latch)} $module] && ![regexp {^module ICG} $module]} {
    set count [regsub -all {\mbuf \((QN?),} $module "buf #($output_delay) (\\1," module]
    if {$count == 0} {
      puts stderr "cell_models: no output buffer in [lindex $module 1]"
      exit 1
    }
  }
  lappend stripped $module
}

# One copy per Vt
# The kit ships RVT models only, and the functions are the same in every Vt.
set vt_list {L R SL}
set channel [open $output_file w]
puts $channel "// ASAP7 cell models for L, R and SL, from $model_dir by scripts/cell_models.tcl"
puts $channel "`timescale 1ns/10ps\n"
foreach block [dict values $primitives] {
  puts $channel $block\n
}
foreach vt $vt_list {
  foreach module $stripped {
    puts $channel [regsub -all {_ASAP7_75t_R\M} $module _ASAP7_75t_$vt]
  }
}
close $channel
