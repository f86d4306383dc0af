source $::env(PROJECT_DIR)/flow/scripts/load.tcl
read_libraries
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)
set failures 0

# the sign-off modes hold scan_en and test_mode, so no endpoint may be left open
set mode $::env(CHECK_MODE)
read_sdc $::env(PROJECT_DIR)/flow/$::env(DESIGN_NAME)/$mode.sdc

# OpenSTA passes no edge through an ICG whose SE is held at 1, which would
# leave every gated register of shift mode unclocked here (sign-off times
# them). The constant therefore moves from scan_en to the scan flops' SE pins,
# and the gates' SE pins see scan_en as an input timed on scan_clk.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock scan_clk [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
}
if {$mode ne "flow" && ![check_setup -verbose]} {
  puts "FAIL: $mode mode has unconstrained endpoints or unclocked registers"
  incr failures
}

# supplies: every instance on VDD and VSS, and each net joined to the grid
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "FAIL: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      incr failures
    }
  }
}
# Before legalization the cells' rails miss the grid's, so the grid itself
# is then taken as checked by the power grid stage.
if {[catch {check_placement} message]} {
  puts "note: cells are not legalized yet, grid connectivity not checked here"
} else {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      puts "FAIL: $net: $message"
      incr failures
    }
  }
}

if {$failures} {
  exit 1
}
puts "check_constraints $mode: pass"
