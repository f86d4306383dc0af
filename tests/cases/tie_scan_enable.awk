# A bad input for scripts/shift_unselected.tcl (make checks-faults): copies a
# netlist with the SE pin of its first scan flop tied high, so that scan_en no
# longer drives it and the proof must fail for that one flop.
!done && /^ *SDF/ { armed = 1 }
armed && !done && sub(/\.SE\([^)]*\)/, ".SE(1'b1)") { done = 1 }
{ print }
END { if (!done) { print "tie_scan_enable.awk: no scan flop found" > "/dev/stderr"; exit 1 } }
