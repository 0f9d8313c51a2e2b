# Planted faults in a copy of a level's database, for the gate-level runs' bad inputs
#   skip CHAIN POSITION    the chain runs past that member, whose scan input is left open
#   invert CHAIN POSITION  an inverter goes in front of that member's scan input
#   loop PORT              the flop behind an output port takes its own output as D

read_db $::env(BREAK_DB)
set block [ord::get_db_block]

# chain members as written by gate_write_netlist.tcl
set members {}
set stream [open $::env(BREAK_MEMBERS)]
while {[gets $stream line] >= 0} {
  lassign [split $line " "] chain position name - inner
  dict set members $chain $position [list $name $inner]
}
close $stream

proc member {chain position} {
  global members block
  if {![dict exists $members $chain $position]} {
    utl::error FLW 961 "chain $chain has no member $position"
  }
  lassign [dict get $members $chain $position] name inner
  return [list [$block findInst $name] $inner]
}

proc scan_input {chain position} {
  lassign [member $chain $position] inst inner
  if {$inner eq ""} {
    return [$inst findITerm SI]
  }
  return [$inst findITerm "scan_in\[$inner\]"]
}

proc skip_member {chain position} {
  set skipped [scan_input $chain $position]
  set next [scan_input $chain [expr {$position + 1}]]
  set net [$skipped getNet]
  $skipped disconnect
  $next disconnect
  $next connect $net
  utl::info FLW 962 "chain $chain runs past [[$skipped getInst] getName]"
}

proc invert_link {chain position} {
  global block
  set input [scan_input $chain $position]
  set net [$input getNet]
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] planted_inverter_$chain]
  set inverted [odb::dbNet_create $block planted_inverter_${chain}_y]
  [$inverter findITerm A] connect $net
  [$inverter findITerm Y] connect $inverted
  $input disconnect
  $input connect $inverted
  utl::info FLW 963 "chain $chain: inverter in front of [[$input getInst] getName]"
}

# back from the port through buffers and inverters to its flop
proc loop_flop {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set data [$inst findITerm D]
      $data disconnect
      $data connect [[$inst findITerm QN] getNet]
      utl::info FLW 964 "[$inst getName] behind $port takes its own QN as D"
      return
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 965 "no flop found behind $port"
}

foreach plant $::env(BREAK_PLANTS) {
  switch [lindex $plant 0] {
    skip {
      skip_member {*}[lrange $plant 1 end]
    }
    invert {
      invert_link {*}[lrange $plant 1 end]
    }
    loop {
      loop_flop [lindex $plant 1]
    }
    default {
      utl::error FLW 966 "unknown plant $plant"
    }
  }
}
write_db $::env(BREAK_OUT)
