# Our own target checks and flat timing, on the levels' databases

# The levels' build folders are only read here. Logs, SPEF, netlists and reports go under CHECKS.
CHECKS = build/checks
CHECKS_BAD = $(CHECKS)/bad
CHECKS_THREADS = 4
CHECKS_SLICE_ROUTED = $(SLICE_ECO_FINAL)
CHECKS_TOP_ROUTED = $(TOP_ECO_FINAL)
CHECKS_RCX_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
CHECKS_FLAT_DIR = $(CHECKS)

# a level's flow settings: level, variable
checks_setting = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
  WORK_HOME=$(CHECKS)/flow print-$(2) | sed -e 's/^[^:]*: *//'

# check_targets.tcl in a session with the level's settings: level, database, stage, folder, name, extra settings
checks_targets = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
  WORK_HOME=$(CHECKS)/flow NUM_CORES=$(CHECKS_THREADS) run RUN_SCRIPT=flow/scripts/check_targets.tcl \
  RUN_LOG_NAME_STEM=$(5) TARGET_DB=$(2) TARGET_STAGE=$(3) TARGET_REPORT=$(4)/$(5).rpt \
  TARGET_FREEZE_DB=$(SLICE_RESULTS)/1_synth.odb $(6)

.PHONY: checks checks-targets checks-slice-targets checks-top-targets checks-slice-targets-placed \
  checks-top-targets-placed checks-flat checks-bad checks-slice-bad checks-top-bad checks-flat-bad checks-flat-kit

checks: checks-targets checks-flat

checks-targets: checks-slice-targets checks-top-targets

$(sort $(CHECKS) $(CHECKS_BAD) $(CHECKS_FLAT_DIR)):
	mkdir -p $@

# targets
checks-slice-targets: $(CHECKS_SLICE_ROUTED) $(SLICE_RESULTS)/1_synth.odb | $(CHECKS)
	$(call checks_targets,pdp_slice,$<,route,$(CHECKS),pdp_slice_targets)

checks-top-targets: $(CHECKS_TOP_ROUTED) | $(CHECKS)
	$(call checks_targets,pdp_top,$<,route,$(CHECKS),pdp_top_targets)

# At placement the layer check reads the flow's settings instead of wires.
checks-slice-targets-placed: $(SLICE_RESULTS)/3_place.odb $(SLICE_RESULTS)/1_synth.odb | $(CHECKS)
	$(call checks_targets,pdp_slice,$<,place,$(CHECKS),pdp_slice_targets_placed)

checks-top-targets-placed: $(TOP_RESULTS)/3_place.odb | $(CHECKS)
	$(call checks_targets,pdp_top,$<,place,$(CHECKS),pdp_top_targets_placed)

# parasitics and netlists of the routed levels
# Physical-only cells have no timing model, so they stay out of the netlist.
define checks_extract_tcl
read_db $$::env(EXTRACT_DB)
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$$library getMasters] {
    if {[$$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$$master getName]
    }
  }
}
write_verilog -remove_cells $$physical $$::env(EXTRACT_NETLIST)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $$::env(EXTRACT_RULES)
write_spef $$::env(EXTRACT_SPEF)
endef

# database, level
checks_extract = $(file > $(CHECKS_FLAT_DIR)/extract.tcl,$(checks_extract_tcl)) \
  EXTRACT_DB=$(1) EXTRACT_RULES=$(CHECKS_RCX_RULES) \
  EXTRACT_SPEF=$(CHECKS_FLAT_DIR)/$(2).spef EXTRACT_NETLIST=$(CHECKS_FLAT_DIR)/$(2).v \
  openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit $(CHECKS_FLAT_DIR)/extract.tcl \
  || { rm -f $(CHECKS_FLAT_DIR)/$(2).spef $(CHECKS_FLAT_DIR)/$(2).v; exit 1; }

$(CHECKS_FLAT_DIR)/pdp_slice.spef $(CHECKS_FLAT_DIR)/pdp_slice.v &: $(CHECKS_SLICE_ROUTED) $(CHECKS_RCX_RULES) | $(CHECKS_FLAT_DIR)
	$(call checks_extract,$<,pdp_slice)

$(CHECKS_FLAT_DIR)/pdp_top.spef $(CHECKS_FLAT_DIR)/pdp_top.v &: $(CHECKS_TOP_ROUTED) $(CHECKS_RCX_RULES) | $(CHECKS_FLAT_DIR)
	$(call checks_extract,$<,pdp_top)

# flat timing, one session for each mode and corner
# The top's list of libraries holds every VT that either level uses, and the slice's adds the
# buffer macros.
CHECKS_FLAT = $(foreach mode,func shift,$(foreach corner,slow fast,checks-flat-$(mode)-$(corner)))
CHECKS_FLAT_INPUTS = $(addprefix $(CHECKS_FLAT_DIR)/,pdp_top.spef pdp_top.v pdp_slice.spef pdp_slice.v)

# mode, corner, report, extra settings
checks_flat = libraries="$$($(call checks_setting,pdp_top,$(if $(filter slow,$(2)),WC,BC)_NLDM_LIB_FILES)) \
  $$($(call checks_setting,pdp_slice,ADDITIONAL_LIBS))" && \
  FLAT_TOP=pdp_top FLAT_BLOCK=pdp_slice FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$$libraries" \
  FLAT_SDC=constraints/pdp_top_$(1).sdc FLAT_NETLISTS="$(CHECKS_FLAT_DIR)/pdp_top.v $(CHECKS_FLAT_DIR)/pdp_slice.v" \
  FLAT_TOP_SPEF=$(CHECKS_FLAT_DIR)/pdp_top.spef FLAT_BLOCK_SPEF=$(CHECKS_FLAT_DIR)/pdp_slice.spef FLAT_REPORT=$(3) $(4) \
  sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit flow/scripts/flat_timing.tcl

.PHONY: $(CHECKS_FLAT)
checks-flat: $(CHECKS_FLAT)

$(CHECKS_FLAT): checks-flat-%: $(CHECKS_FLAT_INPUTS)
	$(call checks_flat,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(CHECKS_FLAT_DIR)/flat_$(subst -,_,$*).rpt)

# The same sessions on the kit ECO databases, with parasitics from the kit's scaled rules, under
# build/checks/kit (make checks-flat-kit, checks-flat-kit-func-slow and so on, checks-flat-kit-bad).
CHECKS_KIT_SETTINGS = CHECKS_FLAT_DIR=$(CHECKS)/kit CHECKS_BAD=$(CHECKS)/kit/bad \
  CHECKS_SLICE_ROUTED=$(SLICE_KIT_FINAL) \
  CHECKS_TOP_ROUTED=$(TOP_KIT_FINAL) CHECKS_RCX_RULES=$(KIT_DIR)/rcx_patterns.rules
CHECKS_FLAT_KIT = $(CHECKS_FLAT:checks-flat-%=checks-flat-kit-%)

.PHONY: $(CHECKS_FLAT_KIT) checks-flat-kit-bad checks-flat-kit-inputs
checks-flat-kit: $(CHECKS_FLAT_KIT)

# Netlists and parasitics come first, in one make of their own, so that sessions run side by
# side do not extract the same level at once.
checks-flat-kit-inputs:
	$(MAKE) --no-print-directory $(addprefix $(CHECKS)/kit/,pdp_top.spef pdp_top.v pdp_slice.spef pdp_slice.v) \
	  $(CHECKS_KIT_SETTINGS)

$(CHECKS_FLAT_KIT) checks-flat-kit-bad: checks-flat-kit-%: checks-flat-kit-inputs
	$(MAKE) --no-print-directory checks-flat-$* $(CHECKS_KIT_SETTINGS)

# Flat hold of a top kit round's input, extracted with the kit's rules. The session fails
# while hold is short, so the rule keeps the list of endpoints short of the top's hold margin
# and fails only without it. $(1) the list's folder, $(2) the top's database, $(3) the slice's,
# $(4) the round that reads the list.
define top_kit_flat
$(1)_SETTINGS = CHECKS_FLAT_DIR=$(1) CHECKS_SLICE_ROUTED=$(3) CHECKS_TOP_ROUTED=$(2) \
  CHECKS_RCX_RULES=$(KIT_DIR)/rcx_patterns.rules

.PHONY: $(1)/inputs
$(1)/inputs: kit-update
	$(MAKE) --no-print-directory $(addprefix $(1)/,pdp_top.spef pdp_top.v pdp_slice.spef pdp_slice.v) \
	  $$($(1)_SETTINGS)

$(1)/hold_slow.txt $(1)/hold_fast.txt: $(1)/hold_%.txt: $(2) $(3) flow/scripts/flat_timing.tcl
	$(MAKE) --no-print-directory $(1)/inputs
	rm -f $$@
	-$(MAKE) --no-print-directory checks-flat-func-$$* $$($(1)_SETTINGS) FLAT_HOLD_ENDS=$$@ \
	  FLAT_HOLD_MARGIN=$(TOP_HOLD_MARGIN)
	test -f $$@

$(4): $(1)/hold_slow.txt $(1)/hold_fast.txt
endef

# The first round reads the top's last ECO round with the slice's fourth kit round, and the
# second reads the first with the slice's kit database.
TOP_KIT_FLAT = $(CHECKS)/kit_input
TOP_KIT2_FLAT = $(CHECKS)/kit2_input
$(eval $(call top_kit_flat,$(TOP_KIT_FLAT),$(TOP_KIT_INPUT),$(SLICE_KIT4),$(TOP_KIT1)))
$(eval $(call top_kit_flat,$(TOP_KIT2_FLAT),$(TOP_KIT1),$(SLICE_KIT_FINAL),$(TOP_KIT_FINAL)))

# Each check once on a bad input: it must fail, and for the planted reason.
# name, expected line, command
define checks_expect_fail
	@if $(3) > $(CHECKS_BAD)/$(1).log 2>&1; then \
	  echo "$(1): passed on a bad input"; exit 1; \
	elif ! grep -q "$(2)" $(CHECKS_BAD)/$(1).log; then \
	  echo "$(1): failed without '$(2)', log $(CHECKS_BAD)/$(1).log"; exit 1; \
	else \
	  echo "$(1) fails as planted: `grep -m1 "$(2)" $(CHECKS_BAD)/$(1).log`"; \
	fi
endef

checks-bad: checks-slice-bad checks-top-bad checks-flat-bad

# The placed slice with every LVT cell swapped for its SLVT twin, and with one signal wire on M7.
define checks_break_slice_tcl
read_db $$::env(BREAK_DB)
set block [ord::get_db_block]
foreach net [$$block getNets] {
  if {[$$net getSigType] eq "SIGNAL" && [llength [$$net getITerms]] > 1} {
    break
  }
}
lassign [[lindex [$$net getITerms] 0] getAvgXY] found x y
set wire [odb::dbWire_create $$net]
set encoder [odb::dbWireEncoder]
$$encoder begin $$wire
$$encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
$$encoder addPoint $$x $$y
$$encoder addPoint [expr {$$x + 2000}] $$y
$$encoder end
write_db $$::env(BREAK_OUT)/slice_m7_wire.odb
odb::dbWire_destroy $$wire
foreach inst [$$block getInsts] {
  set name [[$$inst getMaster] getName]
  if {[string match *_ASAP7_75t_L $$name]} {
    set twin [[ord::get_db] findMaster [string range $$name 0 end-1]SL]
    if {$$twin ne "NULL"} {
      $$inst swapMaster $$twin
    }
  }
}
write_db $$::env(BREAK_OUT)/slice_slvt.odb
endef

checks-slice-bad: $(SLICE_RESULTS)/3_place.odb $(SLICE_RESULTS)/1_synth.odb | $(CHECKS_BAD)
	$(file > $(CHECKS_BAD)/break_slice.tcl,$(checks_break_slice_tcl))
	BREAK_DB=$< BREAK_OUT=$(CHECKS_BAD) openroad -no_init -no_splash -exit $(CHECKS_BAD)/break_slice.tcl \
	  > $(CHECKS_BAD)/break_slice.log 2>&1
	$(call checks_expect_fail,slice_freeze,FAIL: utilization at RTL freeze,\
	  $(call checks_targets,pdp_slice,$<,place,$(CHECKS_BAD),slice_freeze,TARGET_FREEZE_DB=$<))
	$(call checks_expect_fail,slice_slvt,FAIL: SLVT share,\
	  $(call checks_targets,pdp_slice,$(CHECKS_BAD)/slice_slvt.odb,place,$(CHECKS_BAD),slice_slvt))
	$(call checks_expect_fail,slice_unrouted,FAIL: routing layer check not run,\
	  $(call checks_targets,pdp_slice,$<,route,$(CHECKS_BAD),slice_unrouted))
	$(call checks_expect_fail,slice_m7_wire,FAIL: 1 signal nets have wires on M7,\
	  $(call checks_targets,pdp_slice,$(CHECKS_BAD)/slice_m7_wire.odb,route,$(CHECKS_BAD),slice_m7_wire))
	$(call checks_expect_fail,slice_settings,FAIL: routing layer settings M2 to M7,\
	  $(call checks_targets,pdp_slice,$<,place,$(CHECKS_BAD),slice_settings,MAX_ROUTING_LAYER=M7))

# The placed top with its east-most slice moved 6 um further east, and with M8 allowed for signals.
define checks_break_top_tcl
read_db $$::env(BREAK_DB)
set block [ord::get_db_block]
set east ""
foreach inst [$$block getInsts] {
  if {[[$$inst getMaster] isBlock] && ($$east eq "" || [[$$inst getBBox] xMin] > [[$$east getBBox] xMin])} {
    set east $$inst
  }
}
lassign [$$east getLocation] x y
set status [$$east getPlacementStatus]
$$east setPlacementStatus PLACED
$$east setLocation [expr {$$x + 6 * [$$block getDbUnitsPerMicron]}] $$y
write_db $$::env(BREAK_OUT)/top_wide_channel.odb
$$east setLocation $$x $$y
$$east setPlacementStatus $$status
set port [$$block findBTerm pipe_rx0_valid]
foreach iterm [[$$port getNet] getITerms] {
  set inst [$$iterm getInst]
  if {[string match BUF* [[$$inst getMaster] getName]]} {
    $$inst swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
    break
  }
}
write_db $$::env(BREAK_OUT)/top_port_inverter.odb
endef

checks-top-bad: $(TOP_RESULTS)/3_place.odb | $(CHECKS_BAD)
	$(file > $(CHECKS_BAD)/break_top.tcl,$(checks_break_top_tcl))
	BREAK_DB=$< BREAK_OUT=$(CHECKS_BAD) openroad -no_init -no_splash -exit $(CHECKS_BAD)/break_top.tcl \
	  > $(CHECKS_BAD)/break_top.log 2>&1
	$(call checks_expect_fail,top_wide_channel,FAIL: channel of 15.936,\
	  $(call checks_targets,pdp_top,$(CHECKS_BAD)/top_wide_channel.odb,place,$(CHECKS_BAD),top_wide_channel))
	$(call checks_expect_fail,top_settings,FAIL: routing layer settings M2 to M8,\
	  $(call checks_targets,pdp_top,$<,place,$(CHECKS_BAD),top_settings,MAX_ROUTING_LAYER=M8))
	$(call checks_expect_fail,top_port_inverter,FAIL: .* ports without a buffer or a slice pin.*pipe_rx0_valid,\
	  $(call checks_targets,pdp_top,$(CHECKS_BAD)/top_port_inverter.odb,place,$(CHECKS_BAD),top_port_inverter))

# Flat timing on a clock cut to 300 ps, and with one of the slice's inner nets left out of its SPEF.
checks-flat-bad: $(CHECKS_FLAT_INPUTS) | $(CHECKS_BAD)
	sed -e 's/-name core_clk -period 1000/-name core_clk -period 300/' constraints/pdp_top_func.sdc \
	  > $(CHECKS_BAD)/fast_clock.sdc
	awk '/^\*D_NET/ {block = $$0 "\n"; inside = 1; port = 0; next} \
	  inside {block = block $$0 "\n"; if (/^\*P /) port = 1; \
	    if (/^\*END/) {inside = 0; if (done || port) printf "%s", block; else done = 1}; next} \
	  {print}' $(CHECKS_FLAT_DIR)/pdp_slice.spef > $(CHECKS_BAD)/pdp_slice_short.spef
	$(call checks_expect_fail,flat_fast_clock,FAIL: setup slack,\
	  $(call checks_flat,func,slow,$(CHECKS_BAD)/flat_fast_clock.rpt,FLAT_SDC=$(CHECKS_BAD)/fast_clock.sdc))
	$(call checks_expect_fail,flat_short_spef,FAIL: 8 loaded nets without parasitics,\
	  $(call checks_flat,func,slow,$(CHECKS_BAD)/flat_short_spef.rpt,FLAT_BLOCK_SPEF=$(CHECKS_BAD)/pdp_slice_short.spef))
