# Scan chain stitching by placement, within each clock domain

# SDFH has only QN, so every link inverts; the shift test has to count the inversions along each chain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set sync_pattern [expr {[info exists ::env(SCAN_SYNC_PATTERN)] ? $::env(SCAN_SYNC_PATTERN) : "*sync*"}]

# Follow a clock pin back through buffers, inverters and clock gates to the port that drives it.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input "NULL"
    foreach pin {A CLK} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

proc centre {inst axis} {
  set box [$inst getBBox]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq ""} {
    utl::error FLW 931 "cannot trace the clock of [$inst getName] to a port"
  }
  dict lappend domains $source $inst
}
set flop_total 0
dict for {source flops} $domains {
  incr flop_total [llength $flops]
}
if {[dict size $domains] > $chain_count} {
  utl::error FLW 932 "[dict size $domains] clock domains for $chain_count chains"
}

# Chains go to the domains in proportion to their flops, at least one each.
set chains_of {}
set left $chain_count
set domain_names [lsort [dict keys $domains]]
foreach source $domain_names {
  set share [expr {max(1, int(round($chain_count * [llength [dict get $domains $source]] / double($flop_total))))}]
  set share [expr {min($share, $left - ([llength $domain_names] - [llength $chains_of] - 1))}]
  dict set chains_of $source $share
  incr left -$share
}
if {$left > 0} {
  dict incr chains_of [lindex $domain_names 0] $left
}

# Each chain takes a vertical strip of equal flop count, down its west half and up its east half,
# so that it starts and ends near the north edge where the scan pins are.
set chains {}
dict for {source flops} $domains {
  set by_x [lsort -integer -command {apply {{a b} {expr {[centre $a x] - [centre $b x]}}}} $flops]
  set count [dict get $chains_of $source]
  set size [expr {double([llength $by_x]) / $count}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set members [lrange $by_x [expr {int(round($strip * $size))}] [expr {int(round(($strip + 1) * $size)) - 1}]]
    set half [expr {[llength $members] / 2}]
    set down [lsort -integer -decreasing -command {apply {{a b} {expr {[centre $a y] - [centre $b y]}}}} [lrange $members 0 [expr {$half - 1}]]]
    set up [lsort -integer -command {apply {{a b} {expr {[centre $a y] - [centre $b y]}}}} [lrange $members $half end]]
    set chain [concat $down $up]

    # never end on a synchronizer's first stage
    if {[string match $sync_pattern [[lindex $chain end] getName]]} {
      for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
        if {![string match $sync_pattern [[lindex $chain $index] getName]]} {
          set last [lindex $chain $index]
          set chain [lreplace $chain $index $index]
          lappend chain $last
          break
        }
      }
    }
    lappend chains [list $source $chain]
  }
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

# The chain's input is the scan_in net, or the output of the port buffer on it.
proc scan_input_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Hand scan_out over from its tie cell to the chain's last flop.
proc drive_scan_output {bterm net} {
  set block [ord::get_db_block]
  set port_net [$bterm getNet]
  set target $bterm
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set target [$inst findITerm A]
      set port_net [$target getNet]
    }
  }
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match TIELO* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  $target disconnect
  $target connect $net
  if {[llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
    odb::dbNet_destroy $port_net
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach entry $chains {
  lassign $entry source chain
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 933 "no scan_in\[$index\] or scan_out\[$index\] port"
  }
  set net [scan_input_net $scan_in]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  drive_scan_output $scan_out $net
  puts $report "chain $index clock $source flops [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
  incr index
}
close $report
utl::info FLW 934 "stitched $flop_total flops into $index chains"
