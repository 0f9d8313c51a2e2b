# pdp_slice: one 400G port, hardened and placed eight times in pdp_top

export PLATFORM = asap7
export DESIGN_NAME = pdp_slice
export DESIGN_NICKNAME = pdp_slice

# sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= rtl/pdp_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
export SDC_FILE = constraints/pdp_slice_func.sdc
export SLICE_SDC = constraints/pdp_slice_func.sdc

# buffer and descriptor macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
export DIE_AREA = 0 0 101.52 200.88
export CORE_AREA = 1.08 1.08 100.44 199.8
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

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export SKIP_REPORT_METRICS = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export PRE_RESIZE_TCL = flow/scripts/scan_enable_tree.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/connect_supplies.tcl

# scan chains
export SCAN_CHAINS = 8
export SCAN_MAX_LENGTH_SPREAD = 1.05
export SCAN_SYNC_PATTERN = *first_stage*
