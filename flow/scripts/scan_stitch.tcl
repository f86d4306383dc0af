source $::env(PROJECT_DIR)/flow/scripts/load.tcl
open_database 3_1_place_gp_skip_io.odb
set block [ord::get_db_block]

# the port whose tree clocks a pin, through clock gates and the top's muxes
proc clock_root {iterm} {
  set net [$iterm getNet]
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
    } else {
      set net NULL
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
          break
        }
      }
    }
  }
  return ""
}

# the flop that a synchronizer's first stage feeds, through inverters
proc second_stage {first} {
  set net [[$first findITerm QN] getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set load [lindex $loads 0]
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} {
      return $inst
    }
    if {![regexp {^(INV|BUF)} $master]} break
    set net [[$inst findITerm Y] getNet]
  }
  error "[$first getName] feeds more than its second stage"
}

# scan flops by tree, with each synchronizer's second stage behind its first
# The first stage then feeds only its second stage, in shift too, and no chain
# ends on it.
set second_stages {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match {*.stage1$*} [$inst getName]]} {
    dict set second_stages [$inst getName] [second_stage $inst]
  }
}
set followers [dict values $second_stages]
set chains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $followers} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni $::env(SCAN_CHAINS)} {
    error "[$inst getName] is clocked from '$root', which has no chain"
  }
  dict lappend chains $root $inst
}

# order by location, in bands 2.16 um high that alternate in direction
proc snake_order {insts} {
  set band_height [dbu 2.16]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 $keyed] {
    lappend ordered $entry
  }
  set result {}
  foreach entry [lsort -integer -index 0 $ordered] {
    lappend result [lindex $entry 2]
  }
  return $result
}

# A chain takes the flops of one clock net (a clock gate's output, or the
# port's own net) together, since a hop between two branches of a tree sees
# their skew and needs hold buffers in shift. Branches follow each other
# nearest first, from the chain's scan input.
proc stitch_order {insts start} {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres [dict create]
  dict for {name members} $groups {
    set sx 0.0
    set sy 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set count [llength $members]
    dict set centres $name [list [expr {$sx / $count}] [expr {$sy / $count}]]
  }
  lassign $start px py
  set result {}
  while {[dict size $centres] > 0} {
    set best ""
    set best_distance 0
    foreach name [lsort [dict keys $centres]] {
      lassign [dict get $centres $name] cx cy
      set distance [expr {abs($cx - $px) + abs($cy - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    set ordered [snake_order [dict get $groups $best]]
    lappend result {*}$ordered
    lassign [[lindex $ordered end] getLocation] px py
    dict unset centres $best
  }
  return $result
}

# chains, from scan_in[k] through SI and QN to scan_out[k]
set index 0
foreach root $::env(SCAN_CHAINS) {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  set length 0
  set pin_box [$scan_in getBBox]
  set start [list [$pin_box xMin] [$pin_box yMin]]
  foreach inst [stitch_order [dict get $chains $root] $start] {
    [$inst findITerm SI] connect $previous
    if {[dict exists $second_stages [$inst getName]]} {
      set second [dict get $second_stages [$inst getName]]
      [$second findITerm SI] connect [[$second findITerm D] getNet]
      set inst $second
      incr length
    }
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $output connect $previous
    }
    incr length
  }

  # the RTL ties scan_out low until here
  set tied [$scan_out getNet]
  $scan_out disconnect
  set loads [llength [$tied getBTerms]]
  foreach iterm [$tied getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
  $scan_out connect $previous
  puts "scan chain $index ($root): $length flops"
  incr index
}

save_database 3_2_scan_stitch.odb
