read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]
write_verilog $::env(SCAN_NETLIST)

# the port whose tree clocks a net, through clock gates, the top's muxes and buffers
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match AO22* $master]} {
      set net [[$inst findITerm A1] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# chain elements reached from a net through buffers and inverters, each with its inversion
proc successors {net} {
  set found {}
  set frontier [list [list $net 0]]
  set seen {}
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net inversion
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
          lappend found [list port $bterm $inversion]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
          lappend found [list flop $inst $inversion]
        } elseif {[$master getType] eq "BLOCK" && [string match {scan_in*} $pin]} {
          lappend found [list block $iterm $inversion]
        } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next [list $output $inversion]
          }
        } elseif {[regexp {^INV} [$master getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next [list $output [expr {1 - $inversion}]]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# expected lengths: scan flops per clock tree
# a clock net holds thousands of pins, so each net's root is found once
set members {}
set roots {}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    set name [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {![dict exists $roots $name]} {
      dict set roots $name [clock_root $net]
    }
    dict incr members [dict get $roots $name]
    incr flops
  }
}

set report [open $::env(SCAN_CHAINS_FILE) w]
set errors 0
set visited {}
set chains $::env(SCAN_CHAINS)
set index 0
while {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set parity 0
  set end ""
  while {$end eq ""} {
    set found [successors $net]
    if {[llength $found] != 1} {
      set end "[llength $found] successors after $length flops"
      break
    }
    lassign [lindex $found 0] kind object inversion
    set parity [expr {$parity ^ $inversion}]
    if {$kind eq "port"} {
      set end [$object getName]
    } elseif {$kind eq "block"} {
      set end "[[$object getInst] getName]/[[$object getMTerm] getName]"
    } elseif {[dict exists $visited [$object getName]]} {
      set end "a loop at [$object getName]"
    } else {
      dict set visited [$object getName] $index
      incr length
      set parity [expr {$parity ^ 1}]
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} {
        set end "open QN of [$object getName]"
      }
    }
  }

  if {$index < [llength $chains]} {
    set root [lindex $chains $index]
    set expected [expr {[dict exists $members $root] ? [dict get $members $root] : 0}]
    puts $report "chain $index $root $expected $length $parity"
    puts "scan chain $index ($root): $length flops traced of $expected on the tree, inversion parity $parity, ends at $end"
    if {$end ne "scan_out\[$index\]" || $length != $expected} {
      puts "scan chain $index: broken"
      incr errors
    }
  } else {
    # a partition's chain at the top: scan_in[2+3N+k] to u_portN/scan_in[k] and back out
    set partition [expr {($index - [llength $chains]) / 3}]
    set chain [expr {($index - [llength $chains]) % 3}]
    set pin "u_port$partition/scan_in\[$chain\]"
    set back "open"
    if {$end eq $pin} {
      set inst [$block findInst u_port$partition]
      set found [successors [[$inst findITerm "scan_out\[$chain\]"] getNet]]
      if {[llength $found] == 1 && [lindex $found 0 0] eq "port"} {
        set back [[lindex $found 0 1] getName]
        set parity [expr {$parity ^ [lindex $found 0 2]}]
      }
    }
    puts $report "block $index u_port$partition $chain $parity"
    puts "scan chain $index: scan_in to $end, u_port$partition/scan_out\[$chain\] to $back, inversion parity $parity"
    if {$end ne $pin || $back ne "scan_out\[$index\]"} {
      puts "scan chain $index: miswired at the partition"
      incr errors
    }
  }
  incr index
}

set outside [expr {$flops - [dict size $visited]}]
puts "scan flops: $flops, in no chain: $outside"
if {$outside} {
  incr errors
}
puts $report "errors $errors"
close $report
