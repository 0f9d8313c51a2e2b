# pdp_top through placement and a global route of the strip, or through its own clock tree and
# the flow's global route, from the repository root:
#   make -f flow/top.mk top
#   make -f flow/top.mk top-groute

ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME is not set)
endif

SLICE_LEF ?= build/views/pdp_slice.lef
SLICE_SLOW_LIB ?= build/views/pdp_slice_slow.lib
SLICE_FAST_LIB ?= build/views/pdp_slice_fast.lib
export SLICE_LEF SLICE_SLOW_LIB SLICE_FAST_LIB

TOP_WORK ?= build/pdp_top
TOP_THREADS ?= 10
TOP_RESULTS = $(TOP_WORK)/results/asap7/pdp_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/pdp_top/base

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line. DFFHQx4 has no
# scan twin, so synthesis must map every flop to DFFHQN.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

include flow/pdp_top/detail_route.mk

# The GDS of the slice's last ECO round (flow/eco.mk) goes into the top's, and its SRAM cells
# have no layout of their own.
SLICE_GDS ?= $(basename $(SLICE_ECO_FINAL)).gds

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/pdp_top/config.mk \
  WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base NUM_CORES=$(TOP_THREADS) "DONT_USE_CELLS=$(TOP_DONT_USE)" $(TOP_DETAIL_ROUTE) \
  ADDITIONAL_GDS=$(SLICE_GDS) "GDS_ALLOW_EMPTY=fake.*"

# The stock rules do not follow our hooks, so a stage's database goes when a hook it runs
# has changed since.
define top_stale
	@for hook in $(2); do \
	  if [ -e $(TOP_RESULTS)/$(1) ] && [ $$hook -nt $(TOP_RESULTS)/$(1) ]; then \
	    echo "$$hook has changed, so $(1) is rebuilt"; rm -f $(TOP_RESULTS)/$(1); \
	  fi; \
	done
endef

.PHONY: top top-synth top-floorplan top-place top-check top-route top-cts top-groute top-final top-clean

top: top-route

top-synth: $(SLICE_LEF) $(SLICE_SLOW_LIB) $(SLICE_FAST_LIB)
	$(TOP_FLOW) synth

top-floorplan: top-synth
	$(call top_stale,2_1_floorplan.odb,flow/pdp_top/config.mk flow/pdp_top/outline.tcl flow/scripts/scan_swap.tcl)
	$(call top_stale,2_2_floorplan_macro.odb,flow/pdp_top/place_slices.tcl flow/pdp_top/place_slice_pins.tcl)
	$(call top_stale,2_4_floorplan_pdn.odb,flow/pdp_top/pdn.tcl flow/pdp_top/bumps.tcl)
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(call top_stale,3_1_place_gp_skip_io.odb,flow/pdp_top/place_guides.tcl flow/pdp_top/scan_stitch.tcl)
	$(call top_stale,3_2_place_iop.odb,flow/pdp_top/pin_regions.tcl)
	$(call top_stale,3_3_place_gp.odb,flow/pdp_top/keep_bus_nets.tcl flow/pdp_top/drop_guides.tcl)
	$(call top_stale,3_4_place_resized.odb,flow/scripts/scan_enable_tree.tcl)
	$(call top_stale,3_5_place_dp.odb,flow/pdp_top/place_repair.tcl flow/pdp_top/wire_rc.tcl)
	$(TOP_FLOW) place
	$(TOP_FLOW) run RUN_SCRIPT=flow/scripts/report_cells.tcl RUN_LOG_NAME_STEM=3_cells \
	  SLICE_STAGE_DB=$(TOP_RESULTS)/3_place.odb SLICE_CELL_REPORT=$(TOP_REPORTS)/placed_cells.txt

top-check: top-place
	$(TOP_FLOW) run RUN_SCRIPT=flow/scripts/top_check_placed.tcl RUN_LOG_NAME_STEM=3_check_placed_func \
	  TOP_CHECK_ODB=$(TOP_RESULTS)/3_place.odb TOP_CHECK_SDC=constraints/pdp_top_func.sdc TOP_CHECK_SETUP=1
	$(TOP_FLOW) run RUN_SCRIPT=flow/scripts/top_check_placed.tcl RUN_LOG_NAME_STEM=3_check_placed_shift \
	  TOP_CHECK_ODB=$(TOP_RESULTS)/3_place.odb TOP_CHECK_SDC=constraints/pdp_top_shift.sdc TOP_CHECK_SETUP=0
	$(TOP_FLOW) run RUN_SCRIPT=flow/scripts/top_check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan \
	  TOP_CHECK_ODB=$(TOP_RESULTS)/3_place.odb

top-route: top-check
	$(TOP_FLOW) run RUN_SCRIPT=flow/pdp_top/route_strip.tcl RUN_LOG_NAME_STEM=5_1_strip_grt

# The clock tree needs the slice's views from its clock-tree stage or later, whose core_clk
# carries the slice's insertion delay.
top-cts: top-place
	$(call top_stale,4_1_cts.odb,flow/pdp_top/cts.mk flow/pdp_top/clock_trunk.tcl flow/pdp_top/clock_balance.tcl flow/pdp_top/wire_rc.tcl)
	$(TOP_FLOW) cts

top-groute: top-cts
	$(call top_stale,5_1_grt.odb,flow/pdp_top/route.mk flow/pdp_top/fastroute.tcl flow/pdp_top/global_route_report.tcl)
	$(TOP_FLOW) grt

# detailed route, fill and GDS
top-final: top-groute
	$(call top_stale,5_2_route.odb,flow/pdp_top/detail_route.mk)
	$(TOP_FLOW) finish

top-clean:
	rm -rf $(TOP_WORK)
