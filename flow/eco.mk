# ECO rounds on the routed slice and top. SLICE_DONT_USE, TOP_DONT_USE and SLICE_GDS come
# from slice.mk and top.mk, which go first.

ECO_VARIANT ?= eco
KIT_VARIANT ?= kit
ECO_THREADS ?= 4
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 5
KIT_DIR ?= build/kit_update

# Hold is repaired with the platform's delay cells, as in the flow's own repair.
ECO_HOLD_CELLS ?= HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# inputs
# An empty *_ECO_SPEF means OpenRCX extracts the input. Otherwise it lists corner=file.
SLICE_ECO_WORK ?= build/pdp_slice
SLICE_ECO_RESULTS = $(SLICE_ECO_WORK)/results/asap7/pdp_slice
SLICE_ECO_INPUT ?= $(SLICE_ECO_RESULTS)/base/6_final.odb
SLICE_ECO_SPEF ?=
TOP_ECO_WORK ?= build/pdp_top
TOP_ECO_RESULTS = $(TOP_ECO_WORK)/results/asap7/pdp_top
TOP_ECO_INPUT ?= $(TOP_ECO_RESULTS)/base/6_final.odb
TOP_ECO2 = $(TOP_ECO_RESULTS)/eco2/6_final.odb
TOP_ECO_FINAL = $(TOP_ECO_RESULTS)/eco3/6_final.odb
TOP_KIT_INPUT ?= $(TOP_ECO_FINAL)
TOP_KIT1 = $(TOP_ECO_RESULTS)/$(KIT_VARIANT)/6_final.odb
TOP_KIT_FINAL = $(TOP_ECO_RESULTS)/kit2/6_final.odb
TOP_ECO_SPEF ?=

SLICE_ECO_FLOW = $(if $(FLOW_HOME),,$(error FLOW_HOME is not set))$(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/pdp_slice/config.mk WORK_HOME=$(SLICE_ECO_WORK) \
  NUM_CORES=$(ECO_THREADS) "DONT_USE_CELLS=$(SLICE_DONT_USE)"
TOP_ECO_FLOW = $(if $(FLOW_HOME),,$(error FLOW_HOME is not set))$(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/pdp_top/config.mk WORK_HOME=$(TOP_ECO_WORK) \
  NUM_CORES=$(ECO_THREADS) "DONT_USE_CELLS=$(TOP_DONT_USE)" ADDITIONAL_GDS=$(SLICE_GDS) "GDS_ALLOW_EMPTY=fake.*"

# Untouched nets keep their extracted parasitics during the repair. On run S12 the global
# route's estimate read setup 51 ps better than extraction and showed no setup miss at all.
ECO_REPAIR_PARASITICS ?= extracted

# hold margin
eco_settings = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(1) \
  "ECO_HOLD_CELLS=$(ECO_HOLD_CELLS)" ECO_REPAIR_PARASITICS=$(ECO_REPAIR_PARASITICS)
ECO_SETTINGS = $(call eco_settings,$(ECO_HOLD_MARGIN))

# The kit's RC goes to the ECO session and to the final report alike.
kit_rc = LAYER_PARASITICS_FILE=$(1)/setRC.tcl RCX_RULES=$(1)/rcx_patterns.rules

# One round: $(1) the flow with its variant, $(2) that variant's results, $(3) the input
# database, $(4) SPEF files or empty, $(5) the ECO's settings. The final report and the GDS
# are the flow's own, from 6_1_fill.
define eco_round
	mkdir -p $(2)
	$(if $(4),,$(1) run RUN_SCRIPT=flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_extract \
	  ECO_INPUT_DB=$(3) ECO_SPEF=$(2)/eco_routed.spef)
	$(1) run RUN_SCRIPT=flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=6_eco ECO_INPUT_DB=$(3) \
	  "ECO_SPEF_FILES=$(if $(4),$(4),$(2)/eco_routed.spef)" $(5)
	cp $(2)/6_1_fill.sdc $(2)/6_final.sdc
	$(1) do-6_report do-gds
endef

.PHONY: slice-eco slice-kit-eco top-eco top-kit-eco kit-update

# The RTL as the ECO changes it: a copy of rtl/ with the patches in eco/ applied, for the
# ECO's synthesis, sign-off configurations and gate-level runs. The frozen RTL stays as it is,
# so that make rebuilds the closed databases.
ECO_RTL = build/eco_rtl
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

$(ECO_RTL)/patched: $(wildcard rtl/*.sv rtl/*/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_RTL)
	cp -r rtl $(ECO_RTL)/
	for patch in $(ECO_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(ECO_RTL) < $$patch || exit 1; done
	touch $@

.PHONY: eco-rtl slice-fix-synth
eco-rtl: $(ECO_RTL)/patched

# the patched slice's own synthesis, which sign-off proves the ECO's gate change against
slice-fix-synth: eco-rtl
	$(MAKE) --no-print-directory slice-synth SLICE_VARIANT=fix \
	  SLICE_RTL="$(ECO_RTL)/rtl/pdp_pkg.sv $$(ls $(ECO_RTL)/rtl/lib/*.sv $(ECO_RTL)/rtl/slice/*.sv | sort | tr '\n' ' ')"

kit-update:
	python3 eco/kit_update.py $(KIT_DIR)

# Slice ECO rounds, each on the result of the one before. One round of timing repair on run
# S12 left 10 endpoints short of setup, and a second met slack at every corner. Both left
# slew over the limit at the fast corner on one net of 39 loads, so the third round repairs
# slew and capacitance as well. A round is redone when its input is newer or its scripts'
# content has changed.
SLICE_ECO_ROUNDS = eco eco2 eco3 eco4 eco5
SLICE_ECO_FINAL = $(SLICE_ECO_RESULTS)/eco5/6_final.odb
ECO_STAGE_INPUTS = 6_final.odb=flow/scripts/eco_repair.tcl,flow/scripts/eco_extract.tcl
eco_inputs = inputs=$(ECO_STAGE_INPUTS); case $$round in eco) inputs=$$inputs,@$(SLICE_ECO_INPUT);; \
  eco4|eco5) inputs=$$inputs,flow/pdp_slice/eco_port_hold.mk;; esac

slice-eco: slice-final
	@for round in $(SLICE_ECO_ROUNDS); do $(eco_inputs); python3 flow/stage_inputs.py check $(SLICE_ECO_RESULTS)/$$round $$inputs; done
	$(MAKE) --no-print-directory $(SLICE_ECO_FINAL)
	@for round in $(SLICE_ECO_ROUNDS); do $(eco_inputs); python3 flow/stage_inputs.py record $(SLICE_ECO_RESULTS)/$$round $$inputs; done

$(SLICE_ECO_RESULTS)/eco/6_final.odb: $(SLICE_ECO_INPUT)
	$(call eco_round,$(SLICE_ECO_FLOW) FLOW_VARIANT=eco,$(SLICE_ECO_RESULTS)/eco,$<,$(SLICE_ECO_SPEF),$(ECO_SETTINGS))

$(SLICE_ECO_RESULTS)/eco2/6_final.odb: $(SLICE_ECO_RESULTS)/eco/6_final.odb
	$(call eco_round,$(SLICE_ECO_FLOW) FLOW_VARIANT=eco2,$(SLICE_ECO_RESULTS)/eco2,$<,,$(ECO_SETTINGS))

$(SLICE_ECO_RESULTS)/eco3/6_final.odb: $(SLICE_ECO_RESULTS)/eco2/6_final.odb
	$(call eco_round,$(SLICE_ECO_FLOW) FLOW_VARIANT=eco3,$(SLICE_ECO_RESULTS)/eco3,$<,,$(ECO_SETTINGS) ECO_REPAIR_DESIGN=1)

include flow/pdp_slice/eco_port_hold.mk

# Kit rounds on the slice's last ECO round. The first swaps the banned cells and repairs with
# the kit's RC. Its repair sees most nets through the global route's estimate, because every
# swapped flop's nets are rerouted, and on the base route (trial) it left setup at -19.0 ps
# after the reroute, so a second round repairs on the rerouted wires. A third and a fourth
# (below) mend one clock pin's slew on the second's result.
SLICE_KIT_ROUNDS = kit1 $(KIT_VARIANT) kit3 kit4 kit5
SLICE_KIT2 = $(SLICE_ECO_RESULTS)/$(KIT_VARIANT)/6_final.odb
SLICE_KIT4 = $(SLICE_ECO_RESULTS)/kit4/6_final.odb
SLICE_KIT_FINAL = $(SLICE_ECO_RESULTS)/kit5/6_final.odb
# Cells of the start that find no room in their row go to the detailed placer with the cells
# around them unlocked, within a bound on each axis. On S17's first kit round, with a bound of
# 2 um, the placer found no site for two output flops of the south band (tm_data[13] and [15])
# with 8 sites and 1 row unlocked around them. With the bound's full reach unlocked it placed
# them and found none for two ingress flops nearby, and with a bound of 6 um it found none
# for tm_data[469]. Near the east end of the band the wider flops fill what room there is
# within 6 um. Around tm_data[469] on S17 eco5:
#
#   radius   free row length   added by the swaps
#   2 um     1.3 um            1.1 um
#   4 um     3.8 um            3.7 um
#   6 um     8.0 um            7.6 um
#   10 um    45.3 um           16.7 um
#
# So kit rounds move cells up to 10 um, which adds at most about 2 fF of M2 wire to a net at
# the kit's capacitance, and the detailed placer gets every cell within that reach.
KIT_PLACEMENT = ECO_KIT_MAX_MOVE=10 ECO_KIT_WINDOW_SITES=185 ECO_KIT_WINDOW_ROWS=37
KIT_CHANGES = ECO_BANNED_CELLS=$(KIT_DIR)/banned_cells.txt ECO_REPAIR_DESIGN=1 $(KIT_PLACEMENT)
KIT_SETTINGS = $(ECO_SETTINGS) $(KIT_CHANGES)

kit_inputs = inputs=$(ECO_STAGE_INPUTS),eco/kit_update.py; [ $$round != kit1 ] || inputs=$$inputs,@$(SLICE_ECO_FINAL); \
  [ $$round != kit5 ] || inputs=$$inputs,eco/deparser_share.tcl

slice-kit-eco: kit-update
	@for round in $(SLICE_KIT_ROUNDS); do $(kit_inputs); python3 flow/stage_inputs.py check $(SLICE_ECO_RESULTS)/$$round $$inputs; done
	$(MAKE) --no-print-directory $(SLICE_KIT_FINAL)
	@for round in $(SLICE_KIT_ROUNDS); do $(kit_inputs); python3 flow/stage_inputs.py record $(SLICE_ECO_RESULTS)/$$round $$inputs; done

$(SLICE_ECO_RESULTS)/kit1/6_final.odb: $(SLICE_ECO_FINAL)
	$(call eco_round,$(SLICE_ECO_FLOW) FLOW_VARIANT=kit1 $(call kit_rc,$(KIT_DIR)),$(SLICE_ECO_RESULTS)/kit1,$<,,$(KIT_SETTINGS))

# The repair reads the global route's estimate on the nets that it touches, and the reroute
# then took 28.6 ps (first round) and 24.1 ps (second) of setup back on S15, so the second
# round repairs with a margin that covers this. It routes every net again inside its guides:
# keeping the wires of the nets that it left alone, it stalled at 489 violations on S15 eco5.
# A third round on its wires ended no better (-17.4 ps keeping wires, -4.8 ps routing all
# again, against -3.5 ps).
KIT_REROUTE_MARGIN ?= 35

$(SLICE_KIT2): $(SLICE_ECO_RESULTS)/kit1/6_final.odb
	$(call eco_round,$(SLICE_ECO_FLOW) FLOW_VARIANT=$(KIT_VARIANT) $(call kit_rc,$(KIT_DIR)),$(SLICE_ECO_RESULTS)/$(KIT_VARIANT),$<,,$(KIT_SETTINGS) ECO_SETUP_MARGIN=$(KIT_REROUTE_MARGIN) ECO_REROUTE_ALL=1)

# A third kit round on the second, for the second's sign-off on S17: one flop 50 um from its
# leaf buffer had 72.4 ps of clock slew at TT against 60 ps. Its clock pin moves to a nearer
# leaf of the same gate (70 ps at SS is about 50 ps at TT), and nothing else is repaired, so
# only the two clock nets are routed again. Two tries that also repaired setup did not end
# above the second round: keeping the other wires, the router stalled at 1,511 violations, and
# routing every net again left setup 5.9 ps lower (S17 kit3, first and third tries). Hold is
# still repaired, to 0 ps, in case the moved pin's new clock arrival needs it.
SLICE_KIT3 = $(SLICE_ECO_RESULTS)/kit3/6_final.odb
$(SLICE_KIT3): $(SLICE_KIT2)
	$(call eco_round,$(SLICE_ECO_FLOW) FLOW_VARIANT=kit3 $(call kit_rc,$(KIT_DIR)),$(SLICE_ECO_RESULTS)/kit3,$<,,$(KIT_SETTINGS) \
	  ECO_REPAIR_DESIGN=0 ECO_SETUP_REPAIR=0 ECO_HOLD_MARGIN=0 ECO_CLOCK_SLEW=70)

# The third round's router held 27 violations around the moved pin's old leaf net (S17 kit3,
# clock-only try), so a fourth routes again every net that they name, as the top's third ECO
# round does.
$(SLICE_KIT4): $(SLICE_KIT3)
	$(call eco_round,$(SLICE_ECO_FLOW) FLOW_VARIANT=kit4 $(call kit_rc,$(KIT_DIR)),$(SLICE_ECO_RESULTS)/kit4,$<,,$(KIT_SETTINGS) \
	  ECO_REPAIR_DESIGN=0 ECO_SETUP_REPAIR=0 ECO_HOLD_MARGIN=0 \
	  ECO_INPUT_DRC=$(SLICE_ECO_WORK)/reports/asap7/pdp_slice/kit3/eco_route_drc.rpt)

# The fifth round makes the gate change of eco/deparser_share.patch (eco/deparser_share.tcl:
# three gates in front of the stream's last_read_valid), placed and routed like a repair's
# cells, with hold repaired to 0 ps as in the rounds before.
$(SLICE_KIT_FINAL): $(SLICE_KIT4) eco/deparser_share.tcl
	$(call eco_round,$(SLICE_ECO_FLOW) FLOW_VARIANT=kit5 $(call kit_rc,$(KIT_DIR)),$(SLICE_ECO_RESULTS)/kit5,$<,,$(KIT_SETTINGS) \
	  ECO_REPAIR_DESIGN=0 ECO_SETUP_REPAIR=0 ECO_HOLD_MARGIN=0 ECO_NETLIST_EDIT=eco/deparser_share.tcl)

# The slice's views after the kit update, for the top's kit round and its sign-off
KIT_VIEWS = build/views_kit
# The top's first kit round read the views of the fourth (run T25 kit, second try), written
# while the fifth was made. They differ from the fifth's by at most 0.23 ps.
KIT4_VIEWS = build/views_kit4
.PHONY: slice-kit-views
slice-kit-views: slice-kit-eco
	$(MAKE) --no-print-directory $(KIT_VIEWS)/pdp_slice.lef $(KIT_VIEWS)/pdp_slice_slow.lib \
	  $(KIT_VIEWS)/pdp_slice_typical.lib $(KIT_VIEWS)/pdp_slice_fast.lib VIEWS=$(KIT_VIEWS) SLICE_VIEW_STAGE=kit \
	  SLICE_VIEW_DB=$(SLICE_KIT_FINAL) RCX_RULES=$(KIT_DIR)/rcx_patterns.rules
	$(MAKE) --no-print-directory $(KIT4_VIEWS)/pdp_slice.lef $(KIT4_VIEWS)/pdp_slice_slow.lib \
	  $(KIT4_VIEWS)/pdp_slice_typical.lib $(KIT4_VIEWS)/pdp_slice_fast.lib VIEWS=$(KIT4_VIEWS) SLICE_VIEW_STAGE=kit \
	  SLICE_VIEW_DB=$(SLICE_KIT4) RCX_RULES=$(KIT_DIR)/rcx_patterns.rules

# The round's two global routes only give the nets that the repair touches their guides, since
# every other net keeps its extracted parasitics and gets its own wires and guides back. On the
# top a full resistance-aware route with thirty extra iterations took 71 minutes (run T14), so
# the round routes with a few iterations, and the detailed router clears what overflows.
TOP_ECO_ROUTE_ARGS ?= -congestion_iterations 5 -allow_congestion -verbose

# The top's hold repair stopped short on T20 (RSZ-0064), so its rounds mend what is left, and
# they buffer scan_en's last load on the port net (T20's port-buffer target check).
TOP_HOLD_MEND = ECO_HOLD_MEND_PASSES=2 ECO_PORT_BUFFERS=1
# The reroute after T20's round took 7.9 ps of hold back on two scan links (+5.2 ps repaired,
# -2.7 ps routed), so the top repairs hold to 15 ps.
TOP_HOLD_MARGIN ?= 15
# Its router stopped three times on pin access beside new delay cells (T23), so kept wires
# within 0.3 um of a new cell are routed again.
# T23's round repaired setup to +13.9 ps at SS and its reroute left -11.5 ps, so the top
# repairs setup to 30 ps.
TOP_SETUP_MARGIN ?= 30
TOP_ECO_SETTINGS = $(call eco_settings,$(TOP_HOLD_MARGIN)) ECO_SETUP_MARGIN=$(TOP_SETUP_MARGIN) ECO_REPAIR_DESIGN=1 \
  ECO_LOW_WIRE_CLEARANCE=0.3 $(TOP_HOLD_MEND) "GLOBAL_ROUTE_ARGS=$(TOP_ECO_ROUTE_ARGS)"

top-eco: $(TOP_ECO_FINAL)

# The round reads the slice's views and GDS, so a new slice round redoes it.
$(TOP_ECO_RESULTS)/$(ECO_VARIANT)/6_final.odb: $(TOP_ECO_INPUT) $(SLICE_SLOW_LIB) $(SLICE_FAST_LIB) $(SLICE_GDS)
	$(call eco_round,$(TOP_ECO_FLOW) FLOW_VARIANT=$(ECO_VARIANT),$(TOP_ECO_RESULTS)/$(ECO_VARIANT),$(TOP_ECO_INPUT),$(TOP_ECO_SPEF),$(TOP_ECO_SETTINGS))

# The first round on T20 left hold at -2.7 ps at SS and -1.3 ps at FF on two scan links after
# its reroute, where its repair had met 5 ps on estimated wires, so a second round repairs on
# the rerouted wires.
$(TOP_ECO2): $(TOP_ECO_RESULTS)/$(ECO_VARIANT)/6_final.odb
	$(call eco_round,$(TOP_ECO_FLOW) FLOW_VARIANT=eco2,$(TOP_ECO_RESULTS)/eco2,$<,,$(TOP_ECO_SETTINGS))

# T25's second round stopped on pin access (DRT-1231), and its second route attempt ended with
# 1,003 violations in the strip's lowest rows and setup at -15.7 ps, so a third round repairs on
# its wires and routes again every signal net that those violations name.
TOP_ECO_REPORTS = $(TOP_ECO_WORK)/reports/asap7/pdp_top
$(TOP_ECO_FINAL): $(TOP_ECO2)
	$(call eco_round,$(TOP_ECO_FLOW) FLOW_VARIANT=eco3,$(TOP_ECO_RESULTS)/eco3,$<,,$(TOP_ECO_SETTINGS) ECO_INPUT_DRC=$(TOP_ECO_REPORTS)/eco2/eco_route_drc.rpt)

# The top's first kit round takes the fourth slice kit round's views and the fifth's GDS. It
# also repairs what the third round left: hold that only flat timing sees (the list of TOP_KIT_FLAT,
# from checks.mk), the delay cells on pipe_rx0_data[104]'s path and the 6 drivers over the slew
# limit. Its reroute lost
# setup on T23 and T25 as the other rounds did, so it repairs setup to the same margin. A delay
# cell on an input-port path short of setup goes where its paths keep 10 ps of hold without it.
# T25's third round lost 6.1 ps of hold at FF in its reroute (+15.0 repaired, +8.9 routed).
# The clock tree's drivers stay in place (ECO_KIT_FIXED_CLOCK), since the first try moved 116
# of them and rerouted the trunk. The slice's kit rounds run without it, as they were recorded,
# and their clocks pass in sign-off (run S17 kit5).
TOP_PORT_HOLD_FLOOR ?= 10
# flat hold list folder, more global-route arguments
top_kit_repairs = ECO_SETUP_MARGIN=$(TOP_SETUP_MARGIN) ECO_PORT_HOLD_TRIM=$(TOP_PORT_HOLD_FLOOR) ECO_SLEW_UPSIZE=1 \
  ECO_KIT_FIXED_CLOCK=1 \
  "ECO_FLAT_HOLD=$(foreach corner,slow fast,$(corner)=$(1)/hold_$(corner).txt)" \
  ECO_LOW_WIRE_CLEARANCE=0.3 "GLOBAL_ROUTE_ARGS=$(TOP_ECO_ROUTE_ARGS)$(2)"
TOP_KIT_REPAIRS = $(call top_kit_repairs,$(TOP_KIT_FLAT))

top-kit-eco: kit-update $(TOP_KIT_FINAL)

# variant, slice views
top_kit_flow = $(TOP_ECO_FLOW) FLOW_VARIANT=$(1) $(call kit_rc,$(KIT_DIR)) \
  SLICE_LEF=$(2)/pdp_slice.lef SLICE_SLOW_LIB=$(2)/pdp_slice_slow.lib \
  SLICE_FAST_LIB=$(2)/pdp_slice_fast.lib ADDITIONAL_GDS=$(basename $(SLICE_KIT_FINAL)).gds

$(TOP_KIT1): $(TOP_KIT_INPUT) $(SLICE_KIT_FINAL) $(KIT4_VIEWS)/pdp_slice_slow.lib
	$(call eco_round,$(call top_kit_flow,$(KIT_VARIANT),$(KIT4_VIEWS)),$(TOP_ECO_RESULTS)/$(KIT_VARIANT),$(TOP_KIT_INPUT),,$(call eco_settings,$(TOP_HOLD_MARGIN)) $(KIT_CHANGES) $(TOP_HOLD_MEND) $(TOP_KIT_REPAIRS))

# A second kit round on the first. The first routed the clock nets of its swapped flops again
# without the clock's layers, because the database keeps only the signal layers, and without
# the resistance-aware route (T25 kit, second try: 513 clock nets with more than 10 um on M2 and
# M3, two register clock pins at 160 ps of slew, a capture clock 53 ps late on one scan link).
# Its long signal wires went down as well, and 24 pins ended over the slew limit, 8 of them
# behind one wire on the setup paths from pipe_rx0. This round routes with the top's own
# global-route settings and the resistance-aware route, routes every clock net with more than
# 10 um on M2 and M3 again, and repairs slew with a margin for the reroute. Its flat hold list
# comes from the first round with the slice's kit database.
# It starts from a copy of the first round in which the slices take the abstract of the slice's
# kit LEF (eco_abstract.tcl), since the kit round reads the database, not the LEF.
TOP_KIT2_DIR = $(TOP_ECO_RESULTS)/kit2
TOP_KIT2_START = $(TOP_KIT2_DIR)/abstract.odb
TOP_KIT2_FLOW = $(call top_kit_flow,kit2,$(KIT_VIEWS))
TOP_KIT2_REPAIRS = $(call top_kit_repairs,$(TOP_KIT2_FLAT), -resistance_aware) \
  ECO_GLOBAL_ROUTE_TCL=flow/pdp_top/fastroute.tcl ECO_CLOCK_LOW_WIRE=10 \
  "ECO_REPAIR_DESIGN_ARGS=-slew_margin 15 -cap_margin 10"

$(TOP_KIT2_START): $(TOP_KIT1) $(KIT_VIEWS)/pdp_slice.lef flow/scripts/eco_abstract.tcl
	mkdir -p $(TOP_KIT2_DIR)
	$(TOP_KIT2_FLOW) run RUN_SCRIPT=flow/scripts/eco_abstract.tcl RUN_LOG_NAME_STEM=6_eco_abstract \
	  ECO_INPUT_DB=$< ECO_ABSTRACT_MASTER=pdp_slice ECO_ABSTRACT_LEF=$(KIT_VIEWS)/pdp_slice.lef ECO_OUTPUT_DB=$@
	cp $(basename $<).sdc $(basename $@).sdc

$(TOP_KIT_FINAL): $(TOP_KIT2_START)
	$(call eco_round,$(TOP_KIT2_FLOW),$(TOP_KIT2_DIR),$<,,$(call eco_settings,$(TOP_HOLD_MARGIN)) $(KIT_CHANGES) \
	  $(TOP_HOLD_MEND) $(TOP_KIT2_REPAIRS))
