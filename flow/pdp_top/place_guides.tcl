# Merge guides: each slice's lane merge cells held above that slice during global placement

# Left free, global placement draws the merge cells of every slice toward the lane registers in
# the middle of the strip, and the strip's vertical layers overflow there (run T2). Each
# slice's cells therefore go into regions of MERGE_BAND_ROWS rows above the slice. The
# placer keeps all other cells out of a region, so drop_guides.tcl removes the regions as soon
# as global placement is done.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slices west to east
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "pdp_slice" } {
    lappend slices [list [[$inst getBBox] xMin] $inst]
  }
}
set slices [lsort -integer -index 0 $slices]
if { [llength $slices] != 8 } {
  utl::error FLW 831 "expected 8 pdp_slice instances, found [llength $slices]"
}

# chain nets of both lanes
# The arbiter keeps chain[k] of each lane, the partial merge that leaves the point above slice
# k. Flattened, it is one net a bit, as wide as a pipe_tx lane, so slice k owns bits k * width
# to (k + 1) * width - 1.
set width 0
foreach bterm [$block getBTerms] {
  if { [string match pipe_tx0_* [$bterm getName]] } {
    incr width
  }
}
set ::chain_pattern {^u_arbiter\.g_lane\\?\[[01]\\?\]\.chain\\?\[([0-9]+)\\?\]$}
set chain_nets {}
foreach net [$block getNets] {
  if { [regexp $::chain_pattern [$net getName] -> bit] } {
    if { $bit >= 8 * $width } {
      utl::error FLW 832 "lane chain net [$net getName] lies beyond 8 slices of $width bits"
    }
    lappend chain_nets [list $bit $net]
  }
}
if { [llength $chain_nets] == 0 } {
  utl::error FLW 839 "no lane chain nets (u_arbiter.g_lane\[*\].chain) found"
}

set ::slice_of [dict create]
for { set slice 0 } { $slice < 8 } { incr slice } {
  dict set ::slice_of [[lindex $slices $slice 1] getName] $slice
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_logic { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && ![$master isSequential] && ![string match TIE* [$master getName]] }]
}

# Slices whose vec_tx pins feed a net through logic, up to the chain nets
set ::behind [dict create]
proc slices_behind { net } {
  set name [$net getName]
  if { [dict exists $::behind $name] } {
    return [dict get $::behind $name]
  }
  set found {}
  set inst [net_driver $net]
  if { $inst ne "" && [dict exists $::slice_of [$inst getName]] } {
    set found [dict get $::slice_of [$inst getName]]
  } elseif { $inst ne "" && [is_logic $inst] && ![regexp $::chain_pattern $name] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set found [lsort -unique -integer [concat $found [slices_behind [$iterm getNet]]]]
      }
    }
  }
  dict set ::behind $name $found
  return $found
}

# The cone of a chain net reaches back to the previous chain net, the slice pins, flops and
# top ports. It holds the merge gate of that bit and the gates and buffers that bring the
# slice's grant (and for the valid and port bits its AND with vec_tx_valid) to it.
proc merge_cone { net depth } {
  set inst [net_driver $net]
  if { $inst eq "" || $depth == 0 || ![is_logic $inst] } {
    return {}
  }
  set cone [list $inst]
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if { [$iterm isInputSignal] && $input ne "NULL" && ![regexp $::chain_pattern [$input getName]] } {
      lappend cone {*}[merge_cone $input [expr { $depth - 1 }]]
    }
  }
  return $cone
}

# A cell goes to the one slice whose pins feed it. Where several do (the port and valid bits,
# which synthesis merges across slices because most of them are constant) or none does (the
# grant's inverter and buffers), it goes to the slice of the chain net that it was first
# reached from.
set owner [dict create]
set level [dict create]
set band_count $::env(MERGE_BAND_COUNT)
set merging 0
foreach entry $chain_nets {
  lassign $entry bit net
  foreach inst [merge_cone $net 4] {
    set name [$inst getName]
    if { [dict exists $owner $name] } {
      continue
    }
    dict set level $name [expr { ($bit % $width) * $band_count / $width }]
    set sources {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set sources [slices_behind [$iterm getNet]]
      }
    }
    if { [llength $sources] == 1 } {
      dict set owner $name $sources
    } else {
      dict set owner $name [expr { $bit / $width }]
      if { [llength $sources] > 1 } {
        incr merging
      }
    }
  }
}

# merge cells one size up
# Each merge gate drives the chain on to the next slice's gate, about 110 um away.
proc drive { text } {
  return [expr { [string map {p .} $text] + 0.0 }]
}

proc is_dont_use { name } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc next_size { master } {
  if { ![regexp {^([^x]+)x([0-9p]+)_(ASAP7_.*)$} [$master getName] -> function size kind] } {
    return ""
  }
  set best ""
  foreach candidate [[$master getLib] getMasters] {
    if { ![regexp {^([^x]+)x([0-9p]+)_(ASAP7_.*)$} [$candidate getName] -> other other_size other_kind]
         || $other ne $function || $other_kind ne $kind || [is_dont_use [$candidate getName]] } {
      continue
    }
    if { [drive $other_size] > [drive $size] && ($best eq "" || [drive $other_size] < [drive $best_size]) } {
      set best $candidate
      set best_size $other_size
    }
  }
  return $best
}

set resized 0
dict for {name slice} $owner {
  set inst [$block findInst $name]
  set larger [next_size [$inst getMaster]]
  if { $larger ne "" && [$inst swapMaster $larger] } {
    incr resized
  }
}

# MERGE_BAND_COUNT regions a slice, spread evenly up the strip
# A lane's bit goes to the band of its position in the lane, so each chain net runs straight
# along the strip at its band's height. With all merge cells in the rows right above the slices
# (run T14), a hop of 112 um was routed as 112 um on M6 and 90 um on M7, because the free M6
# tracks lay higher in the strip, and each hop took 270 ps.
set row_bottom [[lindex [$block getRows] 0] getBBox]
set strip_bottom [$row_bottom yMin]
set strip_top [$row_bottom yMax]
set row_height [$row_bottom dy]
foreach row [$block getRows] {
  set strip_bottom [expr { min($strip_bottom, [[$row getBBox] yMin]) }]
  set strip_top [expr { max($strip_top, [[$row getBBox] yMax]) }]
}
set strip_rows [expr { ($strip_top - $strip_bottom) / $row_height }]
set band_rows $::env(MERGE_BAND_ROWS)
set band_step [expr { $band_count > 1 ? ($strip_rows - $band_rows) / ($band_count - 1) : 0 }]
if { $band_count > 1 && $band_step < 2 * $band_rows } {
  utl::error FLW 841 "$band_count merge bands of $band_rows rows do not fit in the strip's $strip_rows rows with the table band"
}
set band_top [expr { $strip_bottom + $band_rows * $row_height }]

set groups {}
for { set slice 0 } { $slice < 8 } { incr slice } {
  set box [[lindex $slices $slice 1] getBBox]
  for { set band 0 } { $band < $band_count } { incr band } {
    set bottom [expr { $strip_bottom + $band * $band_step * $row_height }]
    set region [odb::dbRegion_create $block merge_band_${slice}_$band]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [$box xMin] $bottom [$box xMax] [expr { $bottom + $band_rows * $row_height }]
    lappend groups [odb::dbGroup_create $region merge_band_${slice}_$band]
  }
}
# entry registers above their slice
# Slice k's entry register takes its vector in the take cycle, and its bits start the chain
# above slice k in the next. Each bit goes to the band of its lane bit, beside its merge gate.
# The registered grant copies that select the slice's bits go into the slice's middle band.
set entry_flops 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isSequential]
       || ![regexp {^u_arbiter\.g_entry\\?\[([0-7])\\?\]\.([a-z_]+)\\?\[([0-9]+)\\?\]} [$inst getName] -> slice field bit] } {
    continue
  }
  switch $field {
    data_n_q { set lane_bit $bit }
    tag_n_q { set lane_bit [expr { 512 + $bit }] }
    default { set lane_bit [expr { $width / 2 }] }
  }
  dict set owner [$inst getName] $slice
  dict set level [$inst getName] [expr { $lane_bit * $band_count / $width }]
  incr entry_flops
}
if { $entry_flops != 8 * (518 + 4) } {
  utl::error FLW 846 "found $entry_flops entry registers and grant copies, expected [expr { 8 * (518 + 4) }]"
}

# table registers in the middle of the strip
# The bridge's table address and write data go to all eight slices. Left beside the bridge at
# the east end, they reached slice 0 about 80 ps late after the tree (run T8: an x1 scan flop
# and four wire buffers across the strip), so they sit midway between the end slices.
set middle [expr { ([[[lindex $slices 0 1] getBBox] xMin] + [[[lindex $slices 7 1] getBBox] xMax]) / 2 }]
set half_width [expr { int($::env(TABLE_BAND_WIDTH) * $dbu / 2) }]
set table_region [odb::dbRegion_create $block table_band]
$table_region setRegionType EXCLUSIVE
odb::dbBox_create $table_region [expr { $middle - $half_width }] $band_top [expr { $middle + $half_width }] \
  [expr { $band_top + $::env(MERGE_BAND_ROWS) * $row_height }]
set table_group [odb::dbGroup_create $table_region table_band]
set table_flops 0
foreach inst [$block getInsts] {
  if { [regexp {^u_bridge\.tbl_(addr|wdata)} [$inst getName]] && [[$inst getMaster] isSequential] } {
    $table_group addInst $inst
    incr table_flops
  }
}
if { $table_flops != 29 } {
  utl::error FLW 839 "found $table_flops table address and data registers, expected 29"
}

# The arbiter's grant registers (vec_tx_ready and the lanes' selects), its lane load flags and
# round-robin pointer go there too, so the loop from vec_tx_valid ends in the middle. In run
# T15 a grant register beside slice 1 was reached through 130 ps of wire after the arbiter
# logic, while its output has the slice's 600 ps input budget to cross the strip.
set arbiter_flops 0
foreach inst [$block getInsts] {
  if { [regexp {^u_arbiter\.(vec_tx_ready|pointer_mask|lane_select|lane_load)} [$inst getName]] && [[$inst getMaster] isSequential] } {
    $table_group addInst $inst
    incr arbiter_flops
  }
}
if { $arbiter_flops != 34 } {
  utl::error FLW 842 "found $arbiter_flops arbiter grant, load and pointer registers, expected 34"
}
utl::info FLW 840 "table band of $table_flops table and $arbiter_flops arbiter registers in the middle of the strip"

# distributor copies, one in each half
# Each copy of the returned fields takes its lane from the pipe_rx pins in the middle and feeds
# the four slices of its half. It sits over the channel one slice out from the middle slice's
# outer edge, in a band twice as tall as a merge band between the lowest merge band and the next.
# Midway in its half (run T21), the feed from the pins read -64.9 ps and the broadcast -56.3 ps
# at global routing, and the pins' 500 ps input budget leaves the feed the shorter cycle.
set distributor_flops 0
for { set half 0 } { $half < 2 } { incr half } {
  set west [[lindex $slices [expr { 2 + 2 * $half }] 1] getBBox]
  set east [[lindex $slices [expr { 3 + 2 * $half }] 1] getBBox]
  set centre [expr { ([$west xMax] + [$east xMin]) / 2 }]
  set half_width [expr { int($::env(DISTRIBUTOR_BAND_WIDTH) * $dbu / 2) }]
  set region [odb::dbRegion_create $block distributor_band_$half]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr { $centre - $half_width }] $band_top [expr { $centre + $half_width }] \
    [expr { $band_top + 2 * $::env(MERGE_BAND_ROWS) * $row_height }]
  set group [odb::dbGroup_create $region distributor_band_$half]
  foreach inst [$block getInsts] {
    if { [regexp "^u_distributor\\.g_half\\\\?\\\[$half\\\\?\\\]\\." [$inst getName]] && [[$inst getMaster] isSequential] } {
      $group addInst $inst
      incr distributor_flops
    }
  }
}
if { $distributor_flops == 0 } {
  utl::error FLW 847 "found no distributor copy registers (u_distributor.g_half)"
}
utl::info FLW 848 "$distributor_flops distributor copy registers in two bands"

set counts [lrepeat 8 0]
dict for {name slice} $owner {
  [lindex $groups [expr { $slice * $band_count + [dict get $level $name] }]] addInst [$block findInst $name]
  lset counts $slice [expr { [lindex $counts $slice] + 1 }]
}
utl::info FLW 833 [format "merge guides: %d bands of %d rows (%.2f um) a slice, %.2f um apart, %s cells by slice, %d of them fed by several slices, %d sized up" \
  $band_count $band_rows [expr { $band_rows * $row_height / double($dbu) }] [expr { $band_step * $row_height / double($dbu) }] \
  [join $counts /] $merging $resized]
foreach count $counts {
  if { $count == 0 } {
    utl::error FLW 834 "a slice has no merge cells to guide"
  }
}

# wide fan-outs into the merge untouched during global placement
# Timing-driven placement rebuffers nets between its rounds, and on the nets that fan out to a
# slice's merge gates (its vec_tx_valid, and the grant and its inverters) it stopped with
# RSZ-2008 (wire step options empty). Each slice's vec_tx_valid and every net on a guided cell
# are held and marked, and drop_guides.tcl frees them again, so the resize step buffers them as
# usual. Nets driven by flops or ports stay free, because the scan stitch after this hook
# connects to them.
set hold [dict create]
set checked [dict create]
foreach entry $slices {
  set net [[[lindex $entry 1] findITerm vec_tx_valid] getNet]
  if { $net ne "NULL" } {
    dict set hold [$net getName] $net
  }
}
dict for {name slice} $owner {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [dict exists $checked [$net getName]] } {
      continue
    }
    dict set checked [$net getName] 1
    set driver [net_driver $net]
    if { $driver ne "" && ![[$driver getMaster] isSequential] } {
      dict set hold [$net getName] $net
    }
  }
}
set held 0
dict for {name net} $hold {
  if { [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    odb::dbBoolProperty_create $net merge_guide_hold 1
    incr held
  }
}
utl::info FLW 835 "held $held nets that fan out into the merge during global placement"
