# Scan replacement
# OpenROAD's scan_replace cannot be used here because the kit's only scan
# flop, SDFHx1, has QN alone and no plain flop is marked as its twin. The
# swap is done on the database instead, and the chains are stitched by
# location after global placement.
source [file join [file dirname [info script]] common.tcl]

load_checkpoint 3_pdn slow

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 20 "no scan_en net"
}

# Scan input tie
# Every SI waits on one tie cell until the chains are stitched.
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie]
[$tie findITerm [lindex $tie_low 1]] connect $tie_net

# Swap
# swapMaster refuses masters with other pins, so each flop is rebuilt as a
# scan flop of the same Vt and drive, under its own name.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master_name -> base vt]} continue
  if {![dict exists $scan_map $base]} continue
  set scan_master [$db findMaster [dict get $scan_map $base]_ASAP7_75t_$vt]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}
utl::info FLW 22 "$swapped flops swapped to scan flops"

global_connect
check_supply_connections

write_checkpoint 4_scan
