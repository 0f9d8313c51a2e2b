# Broken copies of a kit ECO database, one fault each, for check_eco.tcl to fail on

read_db $::env(BREAK_ECO_DB)
set block [ord::get_db_block]
set out $::env(BREAK_ECO_OUT)
file mkdir $out

# banned cell and its next size, from the kit update's list
set channel [open $::env(BREAK_ECO_BANNED)]
set smaller [dict create]
foreach line [split [read $channel] "\n"] {
  if { [string match "#*" $line] || [llength $line] < 2 } {
    continue
  }
  dict set smaller [lindex $line 1] [lindex $line 0]
}
close $channel

# one swapped cell back to its banned size
set victim ""
foreach inst [$block getInsts] {
  if { [dict exists $smaller [[$inst getMaster] getName]] } {
    set victim $inst
    break
  }
}
if { $victim eq "" } {
  error "no instance of a next size in $::env(BREAK_ECO_DB) to swap back"
}
set larger [$victim getMaster]
$victim swapMaster [[ord::get_db] findMaster [dict get $smaller [$larger getName]]]
write_db $out/banned_cell.odb
puts "banned_cell.odb: [$victim getName] is [[$victim getMaster] getName] again"
$victim swapMaster $larger

# the first macro by name, one site to the east
set macros [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : [continue] } }]]
if { [llength $macros] == 0 } {
  error "no macro in $::env(BREAK_ECO_DB) to move"
}
set macro [lindex $macros 0]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr { $x + $site_width }] $y
write_db $out/moved_macro.odb
puts "moved_macro.odb: [$macro getName] one site east"
