# Top taps delayed to the slices' insertion, then setup and hold repair

# constraints again, now with the tree
# The port budgets count from the registers' mean clock arrival, so they move with the tree.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# The tap or clock gate on the trunk that clocks a register, through the tree builder's buffers
proc trunk_tap { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  while { 1 } {
    set driver ""
    foreach term [[$iterm getNet] getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    if { [lsearch -exact $::clock_taps [$driver getName]] >= 0 } {
      return [$driver getName]
    }
    if { ![string match BUF* [[$driver getMaster] getName]] } {
      return ""
    }
    set iterm [$driver findITerm A]
  }
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# latencies in ps at each corner: the slice pins' mean, and the registers of each tap
# The registers' latencies come first, because they bring the timing up to date.
proc tap_latencies {} {
  set taps {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    if { [set tap [trunk_tap $pin]] eq "" } {
      continue
    }
    foreach corner {slow fast} {
      dict lappend taps $tap $corner [expr { [dict get $corners $corner] * 1e12 }]
    }
  }
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq "pdp_slice" } {
      set vertex [lindex [[sta::find_pin [$inst getName]/core_clk] vertices] 0]
      dict for {corner seconds} [dict get [::clock_arrival::at_vertex $vertex rise] core_clk] {
        dict lappend pins $corner [expr { $seconds * 1e12 }]
      }
    }
  }
  set targets {}
  foreach corner {slow fast} {
    dict set targets $corner [expr { [mean [dict get $pins $corner]] + [dict get $::slice_insertion $corner] }]
  }
  set means {}
  dict for {tap times} $taps {
    foreach corner {slow fast} {
      set values {}
      foreach {name value} $times {
        if { $name eq $corner } {
          lappend values $value
        }
      }
      dict set means $tap $corner [list [mean $values] [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values] [llength $values]]
    }
  }
  return [list $targets $means]
}

# Each tap and clock gate on the trunk gets BUFx4f buffers ahead of its input until its
# registers are clocked, on average, within 10 ps of the slices' own registers at the slow
# corner and at least 10 ps after them at the fast one, where the derates take about that
# much from the top's side of a hold check. A buffer gives about 18 ps at the slow corner and
# 9 ps at the fast one, while the slice's tree keeps two thirds of its delay there, so the
# fast corner decides. Aligned at the slow corner alone, the MAC inputs, which are straight
# wires to the slice pins, missed hold by 34 ps at the fast corner. Late taps are left as
# they are.
set delay_master BUFx4f_ASAP7_75t_L
set delay_buffers 0
for { set round 0 } { $round < 8 } { incr round } {
  lassign [tap_latencies] targets means
  set early 0
  dict for {tap corners} $means {
    set slow_gap [expr { [dict get $targets slow] - [lindex [dict get $corners slow] 0] }]
    set fast_gap [expr { [dict get $targets fast] + 10 - [lindex [dict get $corners fast] 0] }]
    if { $slow_gap <= 10 && $fast_gap <= 0 } {
      continue
    }
    incr early
    set inst [[ord::get_db_block] findInst $tap]
    set input [expr { [string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A" }]
    set location [lmap value [$inst getLocation] { ord::dbu_to_microns $value }]
    set count [expr { max(1, int(max($slow_gap / 18.0, $fast_gap / 9.0))) }]
    for { set step 0 } { $step < $count } { incr step } {
      insert_buffer -buffer_cell $delay_master -load_pins [sta::find_pin $tap/$input] -location $location \
        -buffer_name clkdelay_$delay_buffers -net_name clkdelay_net_$delay_buffers
      incr delay_buffers
    }
  }
  utl::info FLW 897 [format "round %d: targets %.1f ps slow and %.1f ps fast, %d of %d taps early, %d delay buffers in all" \
    $round [dict get $targets slow] [dict get $targets fast] $early [dict size $means] $delay_buffers]
  if { $early == 0 } {
    break
  }
  estimate_parasitics -placement
}

foreach inst [[ord::get_db_block] getInsts] {
  if { [string match clkdelay_* [$inst getName]] } {
    [[$inst findITerm Y] getNet] setSigType CLOCK
  }
}
detailed_placement

# tap table
lassign [tap_latencies] targets means
puts [format "%-44s %6s %7s %7s %7s %7s %7s %7s" tap flops "slow" min max "fast" min max]
dict for {tap corners} $means {
  lassign [dict get $corners slow] slow_mean slow_min slow_max count
  lassign [dict get $corners fast] fast_mean fast_min fast_max
  puts [format "%-44s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $tap $count $slow_mean $slow_min $slow_max \
    $fast_mean $fast_min $fast_max]
}
puts [format "%-44s %6s %7.1f %15s %7.1f" "slice pins + insertion" "" [dict get $targets slow] "" [dict get $targets fast]]

# timing repair at both corners with the budgets of the balanced tree, then legalize
# Signal wires take the routed strip's RC, as at placement. Hold is repaired with the
# platform's delay cells (HB*), which its dont-use list bars along with the other small cells.
source $::env(CONSTRAINTS_SDC)
source flow/pdp_top/wire_rc.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
repair_timing_helper -setup
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing_helper -hold
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
