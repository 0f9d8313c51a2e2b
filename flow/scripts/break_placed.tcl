# Broken copies of the placed slice, one fault each, for the checks to fail on

read_db $::env(SLICE_STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(SLICE_BAD)

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend macros $inst
  }
}
set macros [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set moved [lindex $macros 1]
set anchor [lindex $macros 0]

# a bank pushed half way onto its neighbour
lassign [$moved getLocation] x y
set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
lassign [$anchor getLocation] anchor_x anchor_y
$moved setLocation $anchor_x [expr {$anchor_y + 10 * $dbu}]
write_db $out/overlapping_macro.odb
$moved setLocation $x $y

# a bank turned away from the centre
set orient [$moved getOrient]
$moved setOrient [expr {$orient eq "MY" ? "R0" : "MY"}]
$moved setLocation $x $y
write_db $out/turned_macro.odb
$moved setOrient $orient
$moved setLocation $x $y
$moved setPlacementStatus $status

# one flop's VDD pin off its net
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
write_db $out/open_supply.odb
