source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# One corner in the session: with both loaded, the fast view would get the
# slow clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $file
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE)

# the functional constraints, without a driving cell on the inputs
# Views after the clock tree count the port budgets from its mean arrival,
# and routed views take the extracted parasitics.
set timing_model 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/$::env(DESIGN_NAME)/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(RESULTS_DIR)/$::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

file mkdir $::env(VIEW_DIR)
set view_file $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view_file

# The model's arcs are scalars and it carries no transition limit, so the
# top could drive a partition pin as slowly as it liked: in top_route_6, 157
# input pins saw over 320 ps at SS, up to 1,530 ps, which neither the top's
# repair nor sign-off saw, and flat timing lost 121.8 ps against the view on
# one of them (run record top_route_6). The view takes the limit of the kit's
# buffer and inverter libraries (320 ps), whose port buffers stand behind the
# partition's pins: on each input pin (the timer reads a library's default
# limit on outputs only) and as the library's default for the outputs.
set file [open $view_file]
set text [read $file]
close $file
set count [regsub {(\n\s*time_unit\s*:\s*"1ps";)} $text "\\1\n  default_max_transition : 320;" text]
if {$count != 1} {
  error "write_views: no time_unit line of 1ps in $view_file, no transition limit written"
}
set inputs [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : 320;" text]
if {$inputs == 0} {
  error "write_views: no input pin in $view_file"
}
puts "write_views: transition limit of 320 ps on $inputs input pins"
set file [open $view_file w]
puts -nonewline $file $text
close $file
if {$corner eq "slow"} {
  set lef_file $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  # The abstract's obstruction on each occupied layer is the bounding box of
  # the partition's own shapes, so it moved with the partition's routing: the
  # view of an earlier partition run left a strip 0.875 um wide free along
  # the left edge, where port_route_9 routes, and the top's LEF item failed
  # (run record top_route_11). Each obstruction takes the whole die instead,
  # so that the LEF stays the same through a routing ECO of the partition and
  # the top never routes over the partition below its top layer. No signal
  # pin lies in the strips that this closes (each edge pin already lies
  # inside the bounding box).
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set scale [$block getDbUnitsPerMicron]
  set die_rect [format "RECT  %g %g %g %g ;" [expr {double([$die xMin]) / $scale}] [expr {double([$die yMin]) / $scale}] \
    [expr {double([$die xMax]) / $scale}] [expr {double([$die yMax]) / $scale}]]
  set file [open $lef_file]
  set text [read $file]
  close $file
  if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text -> range]} {
    error "write_views: no OBS section in $lef_file"
  }
  set obs [string range $text {*}$range]
  set rects [regsub -all {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} $obs $die_rect widened]
  set layers [regexp -all {LAYER \S+ ;} $obs]
  if {$rects == 0 || $rects != $layers || [regexp {POLYGON} $obs]} {
    error "write_views: $rects obstruction rectangles on $layers layers in $lef_file; expected one on each"
  }
  set text [string replace $text {*}$range $widened]
  set file [open $lef_file w]
  puts -nonewline $file $text
  close $file
  puts "write_views: obstructions on $layers layers widened to the die, $die_rect"
}
