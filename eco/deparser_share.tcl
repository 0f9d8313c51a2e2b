# Gate change of deparser_share.patch on the routed slice, sourced by eco_repair.tcl
# (ECO_NETLIST_EDIT) before its global route.
#
# The patch clears last_read_valid whenever the reader enters a ring entry. In the netlist the
# reader enters exactly when read_has is set next and the reader either leaves an entry
# (read_index[0] toggles) or held none. The stream's flops are scan twins with QN only, so
#
#   enter = read_has/D & ((read_index[0]/D xnor read_index[0]/QN) | read_has/QN)
#
# and last_read_valid/D becomes its old input and not enter. Both D pins carry the
# synchronous reset, so enter is 0 in reset, where the old input is 0 as well.

set edit_block [ord::get_db_block]
set edit_dbu [$edit_block getDbUnitsPerMicron]

# The register's name up to the cell suffix that synthesis gives it. Names in the database
# escape their brackets.
proc stream_flop { block prefix } {
  set found {}
  set full "deparser/stream/$prefix"
  foreach inst [$block getInsts] {
    if { [string equal -length [string length $full] $full [string map {\\ {}} [$inst getName]]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "deparser_share: [llength $found] instances are named $full*"
  }
  set inst [lindex $found 0]
  foreach pin {D QN} {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      error "deparser_share: [$inst getName] ([[$inst getMaster] getName]) has no connected $pin"
    }
  }
  return $inst
}

proc pin_net { inst pin } {
  return [[$inst findITerm $pin] getNet]
}

proc new_gate { block master name x y } {
  set cell [[ord::get_db] findMaster $master]
  if { $cell eq "NULL" } {
    error "deparser_share: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc join_pin { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "deparser_share: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

set valid [stream_flop $edit_block {last_read_valid$}]
set has [stream_flop $edit_block {read_has$}]
set index0 [stream_flop $edit_block {read_index[0]$}]
if { [[[$valid findITerm D] getNet] getName] eq "eco_share_valid_d_net" } {
  error "deparser_share: last_read_valid already has the change"
}

# the two enter gates between read_has and read_index[0], the AND beside last_read_valid
lassign [$has getLocation] has_x has_y
lassign [$index0 getLocation] index_x index_y
set middle_x [expr { ($has_x + $index_x) / 2 }]
set middle_y [expr { ($has_y + $index_y) / 2 }]
lassign [$valid getLocation] valid_x valid_y

set leave_gate [new_gate $edit_block XNOR2x1_ASAP7_75t_L eco_share_leave $middle_x $middle_y]
set enter_gate [new_gate $edit_block OAI21x1_ASAP7_75t_L eco_share_enter_n $middle_x $middle_y]
set valid_gate [new_gate $edit_block AND2x2_ASAP7_75t_L eco_share_valid_d $valid_x $valid_y]
set leave_net [odb::dbNet_create $edit_block eco_share_leave_net]
set enter_net [odb::dbNet_create $edit_block eco_share_enter_n_net]
set valid_net [odb::dbNet_create $edit_block eco_share_valid_d_net]

join_pin $leave_gate A [pin_net $index0 D]
join_pin $leave_gate B [pin_net $index0 QN]
join_pin $leave_gate Y $leave_net

join_pin $enter_gate A1 $leave_net
join_pin $enter_gate A2 [pin_net $has QN]
join_pin $enter_gate B [pin_net $has D]
join_pin $enter_gate Y $enter_net

set old_input [pin_net $valid D]
join_pin $valid_gate A $old_input
join_pin $valid_gate B $enter_net
join_pin $valid_gate Y $valid_net
[$valid findITerm D] disconnect
join_pin $valid D $valid_net

puts [format "eco: deparser_share: 3 gates added, last_read_valid/D from %s through %s (%.3f um, %.3f um)" \
  [$old_input getName] [$valid_net getName] [expr { $valid_x / double($edit_dbu) }] [expr { $valid_y / double($edit_dbu) }]]
