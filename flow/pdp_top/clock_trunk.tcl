# Top clock trunk: an H-tree from core_clk to the eight slice clock pins, with taps for the
# top's own registers

# The tree builder balances the slices against their largest insertion delay from the views
# and buffers everything else to match (run T3's first tree: 101 delay buffers, top registers
# from 692 to 920 ps, 6,550 hold buffers). We build the trunk ourselves instead, so that every
# slice pin sees the same latency, and give the tree builder only the tap nets below it.
# clock_balance.tcl then delays each tap until its registers are clocked together with the
# slices' own registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires are estimated on the clock's routing layers, M4 and M6 across and M5 and M7 up,
# with about a third of the resistance that the platform assumes.
set_wire_rc -clock -layers {M4 M5 M6 M7}

# slice insertion delay from the views
# Each view gives the earliest and latest arrival at the slice's registers at its corner. The
# slice's port budgets count from their mean, which we take as midway.
proc view_insertion { file } {
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if { ![regexp "timing_type : $type;.*?values\\(\"(\[0-9.\]+)\"" $text -> value] } {
      utl::error FLW 891 "$file has no $type on core_clk"
    }
    lappend arcs $value
  }
  lassign $arcs earliest latest
  if { $latest > 1000 || $earliest > $latest } {
    utl::error FLW 892 "$file gives a clock tree path of $earliest to $latest ps, so it comes from a slice without its clock tree"
  }
  utl::info FLW 893 [format "%s: slice insertion delay %.1f to %.1f ps" [file tail $file] $earliest $latest]
  return [expr { ($earliest + $latest) / 2.0 }]
}
set ::slice_insertion [dict create slow [view_insertion $::env(SLICE_SLOW_LIB)] fast [view_insertion $::env(SLICE_FAST_LIB)]]

# slices and their clock pins, west to east
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "pdp_slice" } {
    lassign [[$inst findITerm core_clk] getAvgXY] found x y
    lappend slices [list $x $y $inst]
  }
}
set slices [lsort -integer -index 0 $slices]

set clock_net [[$block findBTerm core_clk] getNet]
set hclk_net [[$block findBTerm hclk] getNet]
set strip_bottom [[[lindex [$block getRows] 0] getBBox] yMin]
foreach row [$block getRows] {
  set strip_bottom [expr { min($strip_bottom, [[$row getBBox] yMin]) }]
}
set die [$block getDieArea]

# trunk buffers
set ::trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set ::tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::trunk_cells {}

proc clock_buffer { master name input x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $name
  return $net
}

# A branch longer than TOP_CLOCK_SPAN gets repeaters at even steps.
proc branch { name input x0 x1 y } {
  set span [expr { $::env(TOP_CLOCK_SPAN) * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set steps [expr { int(ceil(abs($x1 - $x0) / double($span))) }]
  for { set step 1 } { $step < $steps } { incr step } {
    set input [clock_buffer $::trunk_master ${name}_repeat$step $input \
      [expr { $x0 + ($x1 - $x0) * $step / double($steps) }] $y]
  }
  return [clock_buffer $::trunk_master $name $input $x1 $y]
}

# sinks of core_clk: slice pins, top registers and clock gates
set registers {}
set gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  } elseif { [string match ICG* [$master getName]] } {
    lappend gates $iterm
  } elseif { [$master isSequential] } {
    lappend registers $iterm
  } else {
    utl::error FLW 894 "core_clk reaches [$inst getName] ([$master getName]), which is neither a register nor a clock gate"
  }
}

proc nearest_slice { iterm slices } {
  lassign [$iterm getAvgXY] found x y
  set best 0
  for { set index 1 } { $index < [llength $slices] } { incr index } {
    if { abs([lindex $slices $index 0] - $x) < abs([lindex $slices $best 0] - $x) } {
      set best $index
    }
  }
  return $best
}

# root at the pin, then halves, pairs and one leaf above each slice pin
set trunk_y [expr { $strip_bottom + 2 * [[[lindex [$block getRows] 0] getSite] getHeight] }]
set middle [expr { ([lindex $slices 3 0] + [lindex $slices 4 0]) / 2 }]
set root_y [expr { [$die yMax] - 2 * $dbu }]
set root [clock_buffer $::trunk_master clktrunk_root $clock_net $middle $root_y]
set centre [clock_buffer $::trunk_master clktrunk_centre $root $middle $trunk_y]

set ::clock_taps {}
set tap_nets {}
for { set half 0 } { $half < 2 } { incr half } {
  set half_slices [lrange $slices [expr { 4 * $half }] [expr { 4 * $half + 3 }]]
  set half_x [expr { ([lindex $half_slices 1 0] + [lindex $half_slices 2 0]) / 2 }]
  set half_net [branch clktrunk_half$half $centre $middle $half_x $trunk_y]
  for { set pair 0 } { $pair < 2 } { incr pair } {
    set pair_slices [lrange $half_slices [expr { 2 * $pair }] [expr { 2 * $pair + 1 }]]
    set pair_x [expr { ([lindex $pair_slices 0 0] + [lindex $pair_slices 1 0]) / 2 }]
    set pair_net [branch clktrunk_pair[expr { 2 * $half + $pair }] $half_net $half_x $pair_x $trunk_y]
    foreach entry $pair_slices {
      lassign $entry slice_x slice_y inst
      set index [lsearch -exact -index 2 $slices $inst]
      set leaf [branch clktrunk_leaf$index $pair_net $pair_x $slice_x $trunk_y]
      set pin [$inst findITerm core_clk]
      $pin disconnect
      $pin connect $leaf
      set tap [clock_buffer $::tap_master clktap_$index $leaf $slice_x $trunk_y]
      lappend tap_nets [$tap getName]
      lappend ::clock_taps clktap_$index
    }
  }
}

# top registers onto the tap above the nearest slice, clock gates onto its leaf
# Each gate stays on the trunk, so clock_balance.tcl can delay it on its own, and its gated
# net is handed to the tree builder.
set moved [lrepeat 8 0]
foreach iterm $registers {
  set index [nearest_slice $iterm $slices]
  $iterm disconnect
  $iterm connect [$block findNet clktap_${index}_net]
  lset moved $index [expr { [lindex $moved $index] + 1 }]
}
foreach iterm $gates {
  set index [nearest_slice $iterm $slices]
  $iterm disconnect
  $iterm connect [$block findNet clktrunk_leaf${index}_net]
  set gated [[[$iterm getInst] findITerm GCLK] getNet]
  if { $gated ne "NULL" } {
    lappend tap_nets [$gated getName]
  }
  lappend ::clock_taps [[$iterm getInst] getName]
}
if { [llength [$clock_net getITerms]] != 1 } {
  utl::error FLW 895 "core_clk still has [expr { [llength [$clock_net getITerms]] - 1 }] sinks besides the trunk root"
}
utl::info FLW 896 "clock trunk of [llength $::trunk_cells] buffers, registers by tap [join $moved /], [llength $gates] clock gates on the leaves"

# the tree builder's own part: taps, gated nets and hclk
lappend tap_nets [$hclk_net getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $tap_nets " "]]
