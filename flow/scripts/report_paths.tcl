# worst paths of each clock, and the logic depth of the worst hundred
set name [file join $::env(REPORTS_DIR) $::env(RUN_LOG_NAME_STEM)]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $name.paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $name.hold.rpt

set depth_file [open $name.depth.rpt w]
puts $depth_file [format "%9s %5s  %s" slack cells "startpoint -> endpoint"]
foreach path [find_timing_paths -path_delay max -group_path_count 100 -sort_by_slack] {
  # the launch flop is not logic
  set cells [expr {[get_property [get_property $path startpoint] is_register_clock] ? -1 : 0}]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr cells
    }
  }
  puts $depth_file [format "%9.1f %5d  %s -> %s" [get_property $path slack] $cells \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $depth_file
