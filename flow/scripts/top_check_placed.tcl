# Placed pdp_top: constraints, macros and supplies

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail { message } {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# constraints: every object that the SDC names must exist
# The warnings that OpenSTA gives for unmatched names are counted while the file is read.
set ::sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_counted
proc ::sta::sta_warn { id message } {
  lappend ::sdc_warnings "STA-$id $message"
  ::sta::sta_warn_counted $id $message
}
if { [catch { read_sdc $::env(TOP_CHECK_SDC) } message] } {
  fail "$::env(TOP_CHECK_SDC): $message"
}
rename ::sta::sta_warn ""
rename ::sta::sta_warn_counted ::sta::sta_warn
foreach warning $::sdc_warnings {
  fail "$::env(TOP_CHECK_SDC): $warning"
}

# constraints: no unclocked register, unconstrained endpoint or loop
# In shift mode scan_en holds the clock gates' test enable at 1, and OpenSTA then passes no
# clock edge through them, so the registers behind them look unclocked. The shift SDC is
# therefore only held to its names here, and signoff times it.
estimate_parasitics -placement
if { $::env(TOP_CHECK_SETUP) } {
  set setup_log [file join $::env(REPORTS_DIR) check_setup_[file rootname [file tail $::env(TOP_CHECK_SDC)]].rpt]
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $setup_log
  set stream [open $setup_log]
  set setup_text [string trim [read $stream]]
  close $stream
  if { $setup_text ne "" } {
    fail "check_setup reports problems, see $setup_log:\n[join [lrange [split $setup_text \n] 0 9] \n]"
  }
} else {
  puts "check_setup left out for $::env(TOP_CHECK_SDC)"
}

# macros: placed, inside the die, on the grid, apart
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM" } {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    fail "macro $name lies outside the die"
  }
  lappend macros $inst
}

# Off track: each signal pin of a macro must sit on its layer's routing track, so that the
# wire to it needs no jog.
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal] } {
      continue
    }
    set geometry [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [$geometry getTechLayer]
    set grid [$block findTrackGrid $layer]
    set shape [$iterm getBBox]
    if { [$layer getDirection] eq "VERTICAL" } {
      set centre [expr { ([$shape xMin] + [$shape xMax]) / 2 }]
      set tracks [$grid getGridX]
    } else {
      set centre [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
      set tracks [$grid getGridY]
    }
    if { [lsearch -exact -integer -sorted $tracks $centre] < 0 } {
      fail "pin [$inst getName]/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
      break
    }
  }
}

set count [llength $macros]
for { set i 0 } { $i < $count } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# cells: legal placement
if { [catch { check_placement -verbose } violations] || $violations > 0 } {
  fail "check_placement: $violations"
}

# supplies: every supply pin on its net, and each grid connected to its bumps
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ne "POWER" && $type ne "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      incr open_pins
      if { $open_pins <= 10 } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if { $open_pins > 10 } {
  fail "[expr { $open_pins - 10 }] more supply pins are open"
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -error_file [file join $::env(REPORTS_DIR) grid_$net.rpt] } message] } {
    fail "check_power_grid -net $net: $message"
  }
}

if { [llength $failures] } {
  utl::error FLW 851 "[llength $failures] placed-design checks failed"
}
puts "placed-design checks passed with [file tail $::env(TOP_CHECK_SDC)]"
