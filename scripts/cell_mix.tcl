# CELL_MIX_DATABASES holds level=file pairs; a DEF is read with the kit's LEFs
set limit 35.0
set misses {}

foreach entry $::env(CELL_MIX_DATABASES) {
  lassign [split $entry =] level file
  if {![file readable $file]} {
    puts "$level: missing $file"
    lappend misses "$level not measured"
    continue
  }

  set db [odb::dbDatabase_create]
  if {[string match *.def $file]} {
    set lef $::env(FLOW_HOME)/platforms/asap7/lef
    odb::read_lef $db $lef/asap7_tech_1x_201209.lef
    foreach flavor {R L SL} {
      odb::read_lef $db $lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    odb::read_def [$db getTech] $file
  } else {
    odb::read_db $db $file
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "$level: $file holds no design"
    lappend misses "$level not measured"
    continue
  }

  # standard cells by threshold flavor, without taps, fill, decaps or macros
  set counts [dict create SL 0 L 0 R 0 other 0]
  foreach inst [[$chip getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match DECAP* [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
    } else {
      dict incr counts other
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {$total == 0} {
    puts "$level: no standard cells in $file"
    lappend misses "$level not measured"
    continue
  }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  puts [format "%s: %d standard cells, SLVT %d (%.1f%%), LVT %d, RVT %d, other %d" $level $total \
    [dict get $counts SL] $share [dict get $counts L] [dict get $counts R] [dict get $counts other]]
  if {$share > $limit} {
    lappend misses [format "%s SLVT %.1f%% of cells, over %.0f%%" $level $share $limit]
  }
  odb::dbDatabase_destroy $db
}

if {[llength $misses]} {
  puts "FAIL cell_mix: [join $misses {, }]"
  exit 1
}
puts "PASS cell_mix"
