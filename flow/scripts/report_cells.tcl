# Cell count, flops, area and SLVT share, in total and per top-level unit

if {[[ord::get_db] getChip] eq "NULL"} {
  read_db $::env(SLICE_STAGE_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set units {}
set total {cells 0 flops 0 area 0.0 slvt 0 macros 0 macro_area 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set path [split [$inst getName] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
  if {![dict exists $units $unit]} {
    dict set units $unit {cells 0 flops 0 area 0.0 slvt 0 macros 0 macro_area 0.0}
  }
  if {[$master isBlock]} {
    set keys {macros macro_area}
  } elseif {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  } else {
    set keys {cells area}
    if {[regexp {^(DFF|SDF)} $name]} {
      lappend keys flops
    }
    if {[string match *_SL $name]} {
      lappend keys slvt
    }
  }
  foreach key $keys {
    set step [expr {$key in {area macro_area} ? $area : 1}]
    dict set units $unit $key [expr {[dict get $units $unit $key] + $step}]
    dict set total $key [expr {[dict get $total $key] + $step}]
  }
}

set out [open $::env(SLICE_CELL_REPORT) w]
set line [format "%-32s %8s %8s %10s %6s %7s" unit cells flops area_um2 slvt% macros]
puts $out $line
puts $line
foreach unit [lsort [dict keys $units]] {
  set row [dict get $units $unit]
  set cells [dict get $row cells]
  set line [format "%-32s %8d %8d %10.1f %6.1f %7d" $unit $cells [dict get $row flops] [dict get $row area] \
    [expr {$cells ? 100.0 * [dict get $row slvt] / $cells : 0}] [dict get $row macros]]
  puts $out $line
  puts $line
}
set cells [dict get $total cells]
set line [format "%-32s %8d %8d %10.1f %6.1f %7d" total $cells [dict get $total flops] [dict get $total area] \
  [expr {$cells ? 100.0 * [dict get $total slvt] / $cells : 0}] [dict get $total macros]]
puts $out $line
puts $line
puts $out [format "macro area %.1f um2" [dict get $total macro_area]]
close $out
