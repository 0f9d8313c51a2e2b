# Buffer and descriptor macro columns

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

set band $::env(SLICE_SOUTH_BAND)
set stack_gap $::env(SLICE_MACRO_GAP)

proc slice_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Banks are numbered by the last index in their instance path, so bank b holds bytes 8b to 8b+7.
set banks {}
foreach inst [slice_macros fakeregfile_128x64] {
  if {![regexp {.*\[(\d+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 901 "cannot find a bank index in [$inst getName]"
  }
  dict set banks $index $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 902 "expected hold banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}
set descriptor [slice_macros fakeregfile_64x64]
if {[llength $descriptor] != 1} {
  utl::error FLW 903 "expected one descriptor macro, found [llength $descriptor]"
}

# Region 0 (banks 0 to 3) stands on the west and region 1 on the east, the outer byte lanes lowest.
set hold_width [expr {[[[dict get $banks 0] getMaster] getWidth] / double($dbu)}]
set hold_height [expr {[[[dict get $banks 0] getMaster] getHeight] / double($dbu)}]
set west_x $core_left
set east_x [expr {$core_right - $hold_width}]
set y [expr {$core_bottom + $band}]
foreach west_bank {0 1 2 3} east_bank {7 6 5 4} {
  place_macro -macro_name [[dict get $banks $west_bank] getName] -location [list $west_x $y] -orientation MY
  place_macro -macro_name [[dict get $banks $east_bank] getName] -location [list $east_x $y] -orientation R0
  set y [expr {$y + $hold_height + $stack_gap}]
}

# The descriptor tops the west column, between the vector builder and the deparser.
place_macro -macro_name [$descriptor getName] -location [list $west_x $y] -orientation MY

# Leave room for the hold buffers on every macro input: the pin side gets a soft blockage, which keeps
# global placement out and lets the resizer and legalizer use it. Rows are cut around the macros by tapcell.
set escape $::env(SLICE_PIN_ESCAPE)
foreach inst [concat [dict values $banks] $descriptor] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] / double($dbu)}]
    set x1 [expr {$x0 + $escape}]
  } else {
    set x1 [expr {[$box xMin] / double($dbu)}]
    set x0 [expr {$x1 - $escape}]
  }
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}
