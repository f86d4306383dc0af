# A second pass of a stage on a later database (ECO_REPORT_PREFIX) writes its
# reports under names of its own.
proc report_stage {stage} {
  if {[info exists ::env(ECO_REPORT_PREFIX)]} {
    set stage $::env(ECO_REPORT_PREFIX)$stage
  }
  set file [open [file join $::env(REPORTS_DIR) $stage.summary.rpt] w]

  # slack at each corner
  foreach corner $::env(CORNERS) {
    set line [format "%-6s setup wns %8.1f tns %10.1f  hold wns %8.1f tns %10.1f" $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    puts $line
    puts $file $line
  }

  # insertion delay and skew at the registers, as the port budgets see them
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners { dict lappend times $corner [expr {$time * 1e12}] }
    }
    dict for {corner values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set line [format "%-6s %-9s latency min %6.1f mean %6.1f max %6.1f  skew %6.1f  (%d registers)" \
        $corner $clock $low $mean $high [expr {$high - $low}] [llength $values]]
      puts $line
      puts $file $line
    }
  }
  close $file
}
