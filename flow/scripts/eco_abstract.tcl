# A hardened block's abstract in a routed database, taken from a new LEF
source $::env(SCRIPTS_DIR)/load.tcl

# The kit round on a block changes its obstructions only, so the new master must have the
# same size and the same pins as the one that it replaces. The LEF is read through a copy of
# another name, because odb names a library after its file and the old library keeps its name
# until it is destroyed. The copy stays out of the results folder, since the GDS merge reads
# every LEF beside the DEF and stopped on the second pdp_slice.
log_cmd read_db $::env(ECO_INPUT_DB)
set db [ord::get_db]
set name $::env(ECO_ABSTRACT_MASTER)
set old [$db findMaster $name]
if { $old eq "NULL" } {
  error "the database has no master $name"
}
set old_lib [$old getLib]
if { [llength [$old_lib getMasters]] != 1 } {
  error "library [$old_lib getName] holds more than $name"
}

set copy $::env(OBJECTS_DIR)/${name}_abstract.lef
file copy -force $::env(ECO_ABSTRACT_LEF) $copy
log_cmd read_lef -library $copy
set new [[$db findLib ${name}_abstract] findMaster $name]
if { $new eq "NULL" } {
  error "$::env(ECO_ABSTRACT_LEF) has no macro $name"
}

foreach query {getWidth getHeight getMTermCount} {
  if { [$old $query] != [$new $query] } {
    error "$name: $query is [$old $query] in the database and [$new $query] in the LEF"
  }
}
foreach mterm [$old getMTerms] {
  set other [$new findMTerm [$mterm getName]]
  if { $other eq "NULL" } {
    error "$name: pin [$mterm getName] is missing from the LEF"
  }
  set shapes {}
  foreach master_term [list $mterm $other] {
    set boxes {}
    foreach mpin [$master_term getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [lsort $boxes]
  }
  if { [lindex $shapes 0] ne [lindex $shapes 1] } {
    error "$name: pin [$mterm getName] has other shapes in the LEF"
  }
}

# instances, then the old library
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getMaster] eq $old } {
    if { ![$inst swapMaster $new] } {
      error "[$inst getName] did not take the new $name"
    }
    incr swapped
  }
}
odb::dbLib_destroy $old_lib
if { [$db findMaster $name] ne $new } {
  error "the old $name is still in the database"
}
puts "eco: $swapped instances of $name take the abstract of $::env(ECO_ABSTRACT_LEF)\
  ([llength [$new getObstructions]] obstructions)"

log_cmd write_db $::env(ECO_OUTPUT_DB)
