# Placed slice: constraints, macros and supplies must be clean before anything goes on

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLICE_STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

# Constraints, read as written. A name that matches nothing is only a warning in the timer.
set sdc_file $::env(SLICE_CHECK_SDC)
if {![file readable $sdc_file]} {
  fail "cannot read $sdc_file"
} else {
  sta::redirect_string_begin
  set read_error [catch {read_sdc $sdc_file} message]
  set sdc_log [sta::redirect_string_end]
  puts $sdc_log
  if {$read_error} {
    fail "$sdc_file: $message"
  }
  foreach line [split $sdc_log \n] {
    if {[regexp {not found|matches no|no (ports|pins|cells|nets|clocks) matched} $line]} {
      fail "$sdc_file: $line"
    }
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -generated_clocks -loops
set setup_log [sta::redirect_string_end]
puts $setup_log
# In shift mode every clock gate has its SE pin held at 1, and the timer then passes no clock edge
# through it, so the registers behind a gate show as unconstrained there. Those alone are excused.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc behind_clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [set driver [driver_of $net]] ne "NULL"} {
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc gated_register {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return 0
  }
  set inst [$iterm getInst]
  return [expr {[string match SDFH* [[$inst getMaster] getName]] && [behind_clock_gate $inst]}]
}

# excused when its own register, or every register that launches into it, sits behind a gate
proc gated_endpoint {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    set pin [lindex [get_ports $name] 0]
  }
  if {[gated_register $pin]} {
    return 1
  }
  set starts [get_fanin -to $pin -startpoints_only -flat]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    if {![gated_register $start]} {
      return 0
    }
  }
  return 1
}

if {[regexp -line {^(?:Warning: )?There (?:are|is) (\d+) unconstrained endpoints?} $setup_log -> count]} {
  set names {}
  set listing 0
  foreach line [split $setup_log \n] {
    if {[regexp {unconstrained endpoints?} $line]} {
      set listing 1
    } elseif {$listing && [regexp {^  (\S+)$} $line -> name]} {
      lappend names $name
    } elseif {$listing} {
      set listing 0
    }
  }
  set open {}
  foreach name $names {
    if {!($::env(SLICE_CHECK_MODE) eq "shift" && [gated_endpoint $name])} {
      lappend open $name
    }
  }
  if {[llength $names] != $count} {
    fail "listed [llength $names] of $count unconstrained endpoints"
  }
  if {[llength $open]} {
    fail "[llength $open] unconstrained endpoints, for example [lrange $open 0 4]"
  } elseif {$count} {
    puts "excused $count endpoints behind clock gates in shift mode"
  }
}
if {[regexp -line {combinational loop} $setup_log]} {
  fail "combinational loops"
}

# standard cells
if {[catch {check_placement -verbose} violations] || ($violations ne "" && $violations != 0)} {
  fail "check_placement: $violations"
}

# Macros: placed, inside the core, on the manufacturing grid and apart from each other.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the [expr {$grid / double($dbu)}] um grid at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# Supplies: every supply pin on a net of its kind, and each grid whole.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_pins
      if {$open_pins <= 20} {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_pins} {
  fail "$open_pins supply pins are not on a supply net"
}
foreach net_name {VDD VSS} {
  if {[$block findNet $net_name] eq "NULL"} {
    fail "no $net_name net"
  } elseif {[catch {check_power_grid -net $net_name} message]} {
    fail "check_power_grid $net_name: $message"
  }
}

if {$failures} {
  utl::error FLW 941 "$failures placed-design checks failed on [file tail $::env(SLICE_STAGE_DB)] with [file tail $sdc_file]"
}
utl::info FLW 942 "placed-design checks passed on [file tail $::env(SLICE_STAGE_DB)] with [file tail $sdc_file]"
