# Bumps on M9: supply pins where the package feeds the grid

# A column of bumps stands over every channel, where the macro columns of two slices face each
# other, one over the middle of every slice, where the slice's current is drawn in the IR
# analysis, and one at each end of the die. VDD and VSS alternate every 30 um along a column,
# so each rail has a bump every 60 um, and neighbouring columns are staggered by half that.
set pad 16.0
set rail_pitch 60.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M9]

set edges {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "pdp_slice" } {
    lappend edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set edges [lsort -integer -index 0 $edges]
set columns [list [expr { [$die xMin] + round($pad / 2 * $dbu) }]]
for { set i 0 } { $i < [llength $edges] } { incr i } {
  lassign [lindex $edges $i] left right
  if { $i > 0 } {
    lappend columns [expr { ([lindex $edges [expr { $i - 1 }] 1] + $left) / 2 }]
  }
  lappend columns [expr { ($left + $right) / 2 }]
}
lappend columns [expr { [$die xMax] - round($pad / 2 * $dbu) }]

set step [expr { round($rail_pitch / 2 * $dbu) }]
set half [expr { round($pad / 2 * $dbu) }]
set rows [expr { ([$die dy] - 2 * $half) / $step + 1 }]
set y0 [expr { [$die yMin] + ([$die dy] - ($rows - 1) * $step) / 2 }]

# M9 straps of each rail
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps($name) {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] && [$sbox getTechLayer] eq $layer } {
        lappend straps($name) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set port($name) [odb::dbBTerm_create $net $name]
  $port($name) setSigType [$net getSigType]
  $port($name) setIoType INOUT
}

set bumps 0
for { set column 0 } { $column < [llength $columns] } { incr column } {
  set x [lindex $columns $column]
  for { set row 0 } { $row < $rows } { incr row } {
    set y [expr { $y0 + $row * $step }]
    set name [expr { ($row + $column) % 2 ? "VSS" : "VDD" }]
    set pin [odb::dbBPin_create $port($name)]
    set shapes 0
    foreach strap $straps($name) {
      lassign $strap x1 y1 x2 y2
      set left [expr { max($x1, $x - $half) }]
      set right [expr { min($x2, $x + $half) }]
      set bottom [expr { max($y1, $y - $half) }]
      set top [expr { min($y2, $y + $half) }]
      if { $left < $right && $bottom < $top } {
        odb::dbBox_create $pin $layer $left $bottom $right $top
        incr shapes
      }
    }
    if { $shapes == 0 } {
      utl::error FLW 871 "bump at ([expr { $x / $dbu }], [expr { $y / $dbu }]) covers no $name strap"
    }
    $pin setPlacementStatus FIRM
    incr bumps
  }
}
utl::info FLW 872 "[llength $columns] bump columns of $rows, $bumps bumps"
