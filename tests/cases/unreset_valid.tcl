# Bad input for the four-state reset simulation: the register behind
# rpt_valid loses its reset and toggles from its own output, so the port
# stays unknown.
read_db $::env(CASE_DB)
set block [ord::get_db_block]

set net [[$block findBTerm rpt_valid] getNet]
while {1} {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} { error "rpt_valid has no driver" }
  set master [[$driver getMaster] getName]
  if {[string match SDFH* $master]} break
  if {![regexp {^(BUF|HB|INV)} $master]} { error "rpt_valid is driven by $master, not by a flop through buffers" }
  set net [[$driver findITerm A] getNet]
}
[$driver findITerm D] disconnect
[$driver findITerm D] connect [[$driver findITerm QN] getNet]
puts "D of [$driver getName] tied to its own QN"
write_verilog $::env(CASE_NETLIST)
