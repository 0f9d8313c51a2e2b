# Gate-level netlist of a level's database, and its scan chains traced from the scan ports

read_db $::env(GATE_DB)
set block [ord::get_db_block]

# Taps, fillers and decaps have no signal pin and no simulation model, so they stay out.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(GATE_NETLIST)
utl::info FLW 951 "wrote $::env(GATE_NETLIST)"

# without a chain file, as for a netlist with planted faults, the netlist is all
if {![info exists ::env(GATE_CHAINS)] || $::env(GATE_CHAINS) eq ""} {
  exit
}

# chains of hardened blocks from their own chain files, as master=file
set block_chains {}
if {[info exists ::env(GATE_BLOCK_CHAINS)]} {
  foreach entry $::env(GATE_BLOCK_CHAINS) {
    lassign [split $entry =] master file
    set stream [open $file]
    while {[gets $stream line] >= 0} {
      if {[regexp {^chain (\d+) flops (\d+) qn_stages (\d+) inverters (\d+)} $line -> chain flops stages inverters]} {
        dict set block_chains $master $chain [list $flops $stages $inverters]
      }
    }
    close $stream
  }
}

proc link_kind {master_name} {
  if {[regexp {^(BUF|HB)} $master_name]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $master_name]} {
    return inverter
  }
  return ""
}

# Scan inputs that a net reaches directly or through buffers and inverters, each as
# {kind term inverters}. Functional loads end the search.
proc scan_loads {net inverters} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
      lappend found [list port $bterm $inverters]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match {scan_in*} $pin]} {
        lappend found [list block $iterm $inverters]
      }
      continue
    }
    if {[string match SDFH* [$master getName]]} {
      if {$pin eq "SI"} {
        lappend found [list flop $iterm $inverters]
      }
      continue
    }
    set kind [link_kind [$master getName]]
    if {$kind eq ""} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet] [expr {$inverters + ($kind eq "inverter")}]]
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set summary [open $::env(GATE_CHAINS) w]
set members [open [file rootname $::env(GATE_CHAINS)].members w]
set chained {}
set chain_total 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set last "scan_in\[$chain\]"
  set flops 0
  set stages 0
  set inverters 0
  set position 0
  while {1} {
    if {$net eq "NULL"} {
      utl::error FLW 952 "chain $chain: $last drives no net"
    }
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} {
      utl::error FLW 953 "chain $chain: [llength $loads] scan inputs follow $last"
    }
    lassign [lindex $loads 0] kind term link_inverters
    incr inverters $link_inverters
    if {$kind eq "port"} {
      if {[$term getName] ne "scan_out\[$chain\]"} {
        utl::error FLW 954 "chain $chain ends on [$term getName]"
      }
      break
    }
    set inst [$term getInst]
    set key [$inst getName]
    if {$kind eq "block"} {
      append key " [[$term getMTerm] getName]"
    }
    if {[dict exists $chained $key]} {
      utl::error FLW 955 "chain $chain comes back to $key"
    }
    dict set chained $key $kind
    if {$kind eq "flop"} {
      incr flops
      incr stages
      puts $members "$chain $position [$inst getName]"
      set last [$inst getName]
      set net [[$inst findITerm QN] getNet]
    } else {
      set pin [[$term getMTerm] getName]
      regexp {\[(\d+)\]} $pin -> inner
      set master [[$inst getMaster] getName]
      if {![dict exists $block_chains $master $inner]} {
        utl::error FLW 956 "chain $chain: no chain file gives chain $inner of $master"
      }
      lassign [dict get $block_chains $master $inner] block_flops block_stages block_inverters
      incr flops $block_flops
      incr stages $block_stages
      incr inverters $block_inverters
      puts $members "$chain $position [$inst getName] chain $inner flops $block_flops"
      set last "[$inst getName]/scan_out\[$inner\]"
      set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
    }
    incr position
  }
  incr chain_total $flops
  puts $summary "chain $chain flops $flops qn_stages $stages inverters $inverters inverted [expr {($stages + $inverters) % 2}]"
  utl::info FLW 957 "chain $chain: $flops flops, $stages QN stages, $inverters inverters"
}
close $summary
close $members

# every scan flop of this level must sit in a chain
set own 0
dict for {key kind} $chained {
  if {$kind eq "flop"} {
    incr own
  }
}
if {$own != $scan_flops} {
  utl::error FLW 958 "[expr {$scan_flops - $own}] of $scan_flops scan flops are in no chain"
}
utl::info FLW 959 "$chain chains, $chain_total flops in all, every one of the $scan_flops scan flops of this level in a chain"
