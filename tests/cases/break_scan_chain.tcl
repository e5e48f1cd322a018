# Bad input for the scan shift simulation: chain 3 cut after its 100th flop,
# whose successor takes scan_en instead, so the chain shifts in constant ones.
read_db $::env(CASE_DB)
set block [ord::get_db_block]

proc next_flop {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  error "chain 3 ends before its 101st flop"
}

set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set index 0} {$index < 101} {incr index} {
  set flop [next_flop $net]
  set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect [[$block findBTerm scan_en] getNet]
puts "SI of [$flop getName] moved to scan_en"
write_verilog $::env(CASE_NETLIST)
