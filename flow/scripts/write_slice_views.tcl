# Slice timing view for one corner, and its abstract LEF, for the top level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLICE_STAGE_DB)

# The view's SDC has no set_driving_cell, because write_timing_model would count the
# clock port's driver into every arc and hide hold misses at the top.
read_sdc $::env(SLICE_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The top's own tree supplies the source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(SLICE_VIEW_LIB)

if {[env_var_exists_and_non_empty SLICE_VIEW_LEF]} {
  write_abstract_lef -bloat_occupied_layers $::env(SLICE_VIEW_LEF)
}
