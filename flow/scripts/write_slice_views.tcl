# Slice timing view for one corner, and its abstract LEF, for the top level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLICE_STAGE_DB)
if { [llength [sta::scenes]] != 1 } {
  utl::error FLW 861 "a view is written with one corner loaded, not [llength [sta::scenes]]"
}
source $::env(PLATFORM_DIR)/setRC.tcl

# With the tree built, the port budgets follow it and the clock is propagated.
set has_tree [expr { [llength [get_cells -quiet clkbuf*]] > 0 }]
if { $has_tree } {
  set ::clock_tree_built 1
}

# parasitics: extracted once routed, estimated before
# They come ahead of the SDC, whose port budgets are measured on the clock tree as timed.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
# The extraction reaches the timer only through a SPEF. Without it the views of runs S12 to
# S15 eco5 timed every wire as zero, which put the slice's clock latency 110 ps early at SS
# (251 ps against 361 ps to vec_tx_valid's register), and flat timing of the top read setup
# -129.3 ps where sign-off on those views read +19 ps.
if { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/[file rootname [file tail $::env(SLICE_VIEW_LIB)]].spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
# The view's SDC has no set_driving_cell, because write_timing_model would count the
# clock port's driver into every arc and hide hold misses at the top.
read_sdc $::env(SLICE_VIEW_SDC)

puts "views: tree $has_tree, routed $routed"

# The top's own tree supplies the source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(SLICE_VIEW_LIB)

# Outputs that the slice ties (tm_sop[1]) leave the model without an arc or a function, and
# the top would see them as untimed outputs of unknown value. Their pins get the tie cell's
# function, so the top's STA takes them as constants, as flat timing does.
set tied {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "OUTPUT" || $net eq "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set master [[$iterm getInst] getMaster]
      if { [string match TIELO* [$master getName]] } {
        lappend tied [$bterm getName] 0
      } elseif { [string match TIEHI* [$master getName]] } {
        lappend tied [$bterm getName] 1
      }
    }
  }
}
set model_file [open $::env(SLICE_VIEW_LIB)]
set model [read $model_file]
close $model_file
foreach {port value} $tied {
  set header "pin(\"$port\") \{\n      direction : output;\n"
  set at [string first $header $model]
  if { $at < 0 } {
    utl::error FLW 862 "tied output $port not found in the timing model"
  }
  set at [expr { $at + [string length $header] }]
  set model "[string range $model 0 [expr { $at - 1 }]]      function : \"$value\";\n[string range $model $at end]"
}
set model_file [open $::env(SLICE_VIEW_LIB) w]
puts -nonewline $model_file $model
close $model_file
utl::info FLW 863 "tied outputs in the timing model: [dict keys $tied]"

if { [env_var_exists_and_non_empty SLICE_VIEW_LEF] } {
  write_abstract_lef -bloat_occupied_layers $::env(SLICE_VIEW_LEF)
}
