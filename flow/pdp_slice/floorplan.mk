# pdp_slice floorplan settings

# floorplan
export DIE_AREA = 0 0 102.384 203.04
export CORE_AREA = 1.08 1.08 101.304 201.96
export SLICE_UTILIZATION = 56
export SLICE_MAX_UTILIZATION = 75
export SLICE_SOUTH_BAND = 12.15
export SLICE_MACRO_GAP = 1.08
export SLICE_PIN_ESCAPE = 2.0
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACEMENT_TCL = flow/pdp_slice/macros.tcl
export IO_CONSTRAINTS = flow/pdp_slice/pins.tcl
export PDN_TCL = flow/pdp_slice/pdn.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
