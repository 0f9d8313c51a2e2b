# Scan chains by placement

set block [ord::get_db_block]
set ::scan_old_nets {}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    utl::error FLW 841 "no scan port $name"
  }
  return [$bterm getNet]
}

# Takes a scan input off whatever the RTL gave it and puts it on net.
proc attach { iterm net } {
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    $iterm disconnect
    lappend ::scan_old_nets [$old getName]
  }
  $iterm connect $net
}

proc output_net { block iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc end_chain { block net name } {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if { $old ne "NULL" } {
    $bterm disconnect
    lappend ::scan_old_nets [$old getName]
  }
  $bterm connect $net
}

proc has_loads { net } {
  if { [llength [$net getBTerms]] } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return 1
    }
  }
  return 0
}

proc centre_x { inst } {
  set box [$inst getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

# slice chains: top chain i runs through chain i of every slice, west to east
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "pdp_slice" } {
    lappend slices [list [centre_x $inst] $inst]
  }
}
set slices [lsort -integer -index 0 $slices]
for { set chain 0 } { $chain < 8 } { incr chain } {
  set net [port_net $block "scan_in\[$chain\]"]
  foreach entry $slices {
    set inst [lindex $entry 1]
    attach [$inst findITerm "scan_in\[$chain\]"] $net
    set net [output_net $block [$inst findITerm "scan_out\[$chain\]"]]
  }
  end_chain $block $net "scan_out\[$chain\]"
}

# clock of every scan flop
set domain [dict create]
foreach { clock first count } $::env(SCAN_CHAINS) {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain [$inst getName]] } {
    utl::error FLW 843 "scan flop [$inst getName] is clocked by none of $::env(SCAN_CHAINS)"
  }
}

# A synchronizer's first stage takes D straight from a flop of another clock. No chain may end
# on one, because its output is not stable while the chain is read.
proc first_stage { inst domain } {
  set net [[$inst findITerm D] getNet]
  if { $net eq "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    set source [[$iterm getInst] getName]
    if { [$iterm isOutputSignal] && [dict exists $domain $source]
         && [dict get $domain $source] ne [dict get $domain [$inst getName]] } {
      return 1
    }
  }
  return 0
}

# top chains: the flops of one clock cut into equal groups west to east, each group stitched
# in a snake through bands of 5.4 um
set band 5400
foreach { clock first count } $::env(SCAN_CHAINS) {
  set flops {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] && [dict get $domain [$inst getName]] eq $clock } {
      lappend flops [list {*}[$inst getLocation] $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]

  for { set group 0 } { $group < $count } { incr group } {
    set low [expr { $group * $total / $count }]
    set high [expr { ($group + 1) * $total / $count - 1 }]
    set rows [dict create]
    foreach member [lrange $flops $low $high] {
      dict lappend rows [expr { [lindex $member 1] / $band }] $member
    }
    set snake {}
    set turn 0
    foreach key [lsort -integer [dict keys $rows]] {
      set row [lsort -integer -index 0 [dict get $rows $key]]
      if { $turn } {
        set row [lreverse $row]
      }
      lappend snake {*}$row
      set turn [expr { !$turn }]
    }

    set moves 0
    while { [llength $snake] > 1 && [first_stage [lindex $snake end 2] $domain] } {
      set snake [linsert [lrange $snake 0 end-1] 0 [lindex $snake end]]
      if { [incr moves] > [llength $snake] } {
        utl::error FLW 844 "scan chain of $clock holds only synchronizer first stages"
      }
    }

    set chain [expr { $first + $group }]
    set net [port_net $block "scan_in\[$chain\]"]
    foreach member $snake {
      set inst [lindex $member 2]
      attach [$inst findITerm SI] $net
      set net [output_net $block [$inst findITerm QN]]
    }
    end_chain $block $net "scan_out\[$chain\]"
    utl::info FLW 842 "scan chain $chain: [llength $snake] $clock flops"
  }
}

# Logic that drove the scan ports before stitching (tie cells and their buffers) now drives
# nothing, so it is removed back to the first cell that still has a load.
set removed 0
set nets $::scan_old_nets
while { [llength $nets] } {
  set net [$block findNet [lindex $nets 0]]
  set nets [lrange $nets 1 end]
  if { $net eq "NULL" || [has_loads $net] || [$net isSpecial] } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] } {
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if { [$pin isInputSignal] && [$pin getNet] ne "NULL" } {
        lappend inputs [[$pin getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
    lappend nets {*}$inputs
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 845 "removed $removed cells that fed the scan ports before stitching"
