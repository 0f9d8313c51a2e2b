# pdp_top on ASAP7

export PLATFORM = asap7
export DESIGN_NAME = pdp_top
export DESIGN_NICKNAME = pdp_top

# sources, with the slice as a black box from its Liberty view
TOP_SOURCES ?= rtl/pdp_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TOP_SOURCES)
export SDC_FILE = constraints/pdp_top_func.sdc

# slice views from the slice flow
SLICE_LEF ?= build/views/pdp_slice.lef
SLICE_SLOW_LIB ?= build/views/pdp_slice_slow.lib
SLICE_FAST_LIB ?= build/views/pdp_slice_fast.lib
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_SLOW_LIB)

# corners and cells
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB)
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan: slices along the south edge, the logic strip along the north edge
export PRE_FLOORPLAN_TCL = flow/pdp_top/outline.tcl
export SLICE_SOUTH_GAP = 3.0
export SLICE_CHANNEL = 10.0
export STRIP_HALO = 2.0
export STRIP_HEIGHT = 75.0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PIPE_PIN_SPAN = 300
export MACRO_PLACEMENT_TCL = flow/pdp_top/place_slices.tcl
export POST_MACRO_PLACE_TCL = flow/pdp_top/place_slice_pins.tcl
export PDN_TCL = flow/pdp_top/pdn.tcl
export POST_PDN_TCL = flow/pdp_top/bumps.tcl

# scan
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/pdp_top/scan_stitch.tcl
export SCAN_CHAINS = core_clk 8 3 hclk 11 1
# The lanes' entry registers bring the top's own core_clk flops to about 7,800, so each of the
# three core chains holds about 2,600. The joined slice chains are six times as long.
export SCAN_CHAIN_MAX = 2600

# placement
# Each slice's lane merge cells are held in bands of rows above it during global placement,
# one band for each sixth of the lane's bits, spread evenly up the strip. In run T14 one band
# of 16 rows (4.3 um) at the strip's bottom held 1,044 merge cells a slice, 3,342 of the
# detailed route's 4,419 violations lay in the strip's lowest 15 um (most of them end-of-line
# keep-outs on M2 at the merge cells' pins), and the chain wires climbed the strip to find
# free tracks (place_guides.tcl).
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/pdp_top/place_guides.tcl
export MERGE_BAND_COUNT = 6
export MERGE_BAND_ROWS = 8
export TABLE_BAND_WIDTH = 30
export DISTRIBUTOR_BAND_WIDTH = 60
export POST_GLOBAL_PLACE_TCL = flow/pdp_top/drop_guides.tcl
export PRE_IO_PLACEMENT_TCL = flow/pdp_top/pin_regions.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_GLOBAL_PLACE_TCL = flow/pdp_top/keep_bus_nets.tcl
export PLACE_DENSITY = 0.40
export PRE_RESIZE_TCL = flow/scripts/scan_enable_tree.tcl
export POST_DETAIL_PLACE_TCL = flow/pdp_top/place_repair.tcl
# Longest signal wire that the repairs leave unbuffered, in placed distance. Strip wires route
# about 1.8 times their placed distance (wire_rc.tcl), so 60 um is some 110 um of routed M6 and
# M7, about the repeater spacing of an x8 buffer on those layers at the slow corner.
export TOP_MAX_WIRE_LENGTH = 60
# The strip's crowding is in the lane buses, which no cell inflation relieves, so placement
# runs without the routability loop and global routing judges the strip.
export GPL_ROUTABILITY_DRIVEN = 0

# reports: the stage reports' power analysis takes minutes, and timing is reported by our own scripts
export SKIP_REPORT_METRICS = 1

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# settings of the clock tree and routing stages, in files of their own so that a change redoes
# only the stages that read it
include flow/pdp_top/cts.mk
include flow/pdp_top/route.mk
