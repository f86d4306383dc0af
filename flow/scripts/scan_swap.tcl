source $::env(PROJECT_DIR)/flow/scripts/load.tcl
open_database 2_1_floorplan.odb
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQN to SDFH of the same drive and flavor
# odb refuses swapMaster between masters with different pins, so each flop is
# rebuilt under its own name with its nets, and SE goes to scan_en. SI stays
# open until the chains are stitched after global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size vt]} {
    if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
      lappend kept "[$inst getName] ([$master getName])"
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops to SDFH"

# a flop without a scan twin would stay out of the chains
foreach name $kept {
  puts "scan swap: kept $name"
}
if {[llength $kept]} {
  error "[llength $kept] sequential cells have no scan twin"
}

save_database 2_2_scan_swap.odb
