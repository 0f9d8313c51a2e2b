# Hand-off views of both levels from the kit ECO databases (make handoff)

# Views go to build/handoff/<level>, and scripts, logs and session times to build/handoff/work.
HANDOFF = build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_THREADS = 3
HANDOFF_SLICE_DB ?= $(SLICE_KIT_FINAL)
HANDOFF_TOP_DB ?= $(TOP_KIT_FINAL)
HANDOFF_SLICE_GDS ?= $(basename $(HANDOFF_SLICE_DB)).gds
HANDOFF_TOP_GDS ?= $(basename $(HANDOFF_TOP_DB)).gds
HANDOFF_RULES = $(KIT_DIR)/rcx_patterns.rules
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

handoff_db = $(if $(filter pdp_slice,$(1)),$(HANDOFF_SLICE_DB),$(HANDOFF_TOP_DB))
handoff_gds = $(if $(filter pdp_slice,$(1)),$(HANDOFF_SLICE_GDS),$(HANDOFF_TOP_GDS))
handoff_corner = $(if $(filter slow,$(1)),WC,$(if $(filter typical,$(1)),TC,BC))
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef $(HANDOFF_CORNERS:%=_%.lib) .v .spef $(HANDOFF_MODES:%=_%.sdc))

handoff_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
  WORK_HOME=$(HANDOFF_WORK)/flow NUM_CORES=$(HANDOFF_THREADS)
handoff_openroad = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# A file is written again only when its text changes, so what reads it is redone by content.
# file, text
handoff_write = $(file > $(1).new,$(2)) if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# One session for one view, timed and logged under HANDOFF_WORK. A failed or empty view is removed.
# level, command
handoff_session = echo "writing $@"; \
  /usr/bin/time -f %e -o $(HANDOFF_WORK)/$(1)/$(@F).time env $(2) > $(HANDOFF_WORK)/$(1)/$(@F).log 2>&1 \
  || { tail -20 $(HANDOFF_WORK)/$(1)/$(@F).log; rm -f $@; exit 1; }; \
  [ -s $@ ] || { echo "$@ was not written, log $(HANDOFF_WORK)/$(1)/$(@F).log"; rm -f $@; exit 1; }

.PHONY: handoff handoff-slice handoff-top FORCE

# Sessions run one at a time, even under make -j, so that each keeps its HANDOFF_THREADS.
.NOTPARALLEL: handoff handoff-slice handoff-top

handoff: handoff-slice handoff-top

# the kit update's scaled RC
$(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/setRC.tcl $(KIT_DIR)/banned_cells.txt &: eco/kit_update.py \
  $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $(FLOW_HOME)/platforms/asap7/setRC.tcl
	python3 eco/kit_update.py $(KIT_DIR)

# session scripts
define handoff_lef_tcl
read_db $$::env(HANDOFF_DB)
write_abstract_lef -bloat_occupied_layers $$::env(HANDOFF_OUT)
endef

# Physical-only cells have no timing model, so they stay out of the netlist.
define handoff_netlist_tcl
read_db $$::env(HANDOFF_DB)
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$$library getMasters] {
    if {[$$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$$master getName]
    }
  }
}
write_verilog -remove_cells $$physical $$::env(HANDOFF_OUT)
endef

# The kit has one RC table, so the one extraction serves the slow, typical and fast corners.
define handoff_spef_tcl
read_db $$::env(HANDOFF_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $$::env(HANDOFF_RULES)
write_spef $$::env(HANDOFF_OUT)
endef

# The timing model is the slice views' own script. At the top, the outputs that a slice's view
# ties (tm<k>_sop[1]) reach their ports on a bare wire and get no arc and no function from
# write_timing_model, so they take the slice pin's constant as the slice's tied outputs do.
define handoff_views_tcl
source flow/scripts/write_slice_views.tcl

set tied {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$$bterm getNet]
  if { [$$bterm getIoType] ne "OUTPUT" || $$net eq "NULL" } {
    continue
  }
  foreach iterm [$$net getITerms] {
    set inst [$$iterm getInst]
    if { [$$iterm isOutputSignal] && [[$$inst getMaster] isBlock] } {
      set value [sta::pin_sim_logic_value [sta::find_pin "[$$inst getName]/[[$$iterm getMTerm] getName]"]]
      if { $$value in {0 1} } {
        lappend tied [$$bterm getName] $$value
      }
    }
  }
}
if { [llength $$tied] } {
  set model_file [open $$::env(SLICE_VIEW_LIB)]
  set model [read $$model_file]
  close $$model_file
  foreach {port value} $$tied {
    set header "pin(\"$$port\") \{\n      direction : output;\n"
    set at [string first $$header $$model]
    if { $$at < 0 } {
      error "output $$port, tied in its block, not found in the timing model"
    }
    set at [expr { $$at + [string length $$header] }]
    set model "[string range $$model 0 [expr { $$at - 1 }]]      function : \"$$value\";\n[string range $$model $$at end]"
  }
  set model_file [open $$::env(SLICE_VIEW_LIB) w]
  puts -nonewline $$model_file $$model
  close $$model_file
}
puts "outputs tied in a block: [dict keys $$tied]"
endef

# The mode's constraints count each port budget from the register clock pin whose arrival on the
# tree as built is nearest the mean (at_mean_arrival, a helper outside the repository). They are
# read on the routed database with its parasitics and written out with that pin as the
# reference pin, so the file reads anywhere. The pin is chosen at the slow corner.
define handoff_sdc_tcl
source $$::env(SCRIPTS_DIR)/util.tcl
source $$::env(PLATFORM_TCL)
source $$::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $$::env(HANDOFF_DB)
read_spef $$::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $$::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $$::env(HANDOFF_OUT)
endef

HANDOFF_SCRIPTS = lef netlist spef views sdc

$(HANDOFF_SCRIPTS:%=$(HANDOFF_WORK)/%.tcl): $(HANDOFF_WORK)/%.tcl: FORCE | $(HANDOFF_WORK)
	@$(call handoff_write,$@,$(handoff_$*_tcl))

$(HANDOFF_WORK):
	mkdir -p $@

# one level: its name, and the views of the slice that it holds (none for the slice)
define handoff_level
$(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1):
	mkdir -p $$@

# Where the views come from. A change of database, GDS or rules redoes them.
$(HANDOFF_WORK)/$(1)/inputs.txt: FORCE | $(HANDOFF_WORK)/$(1)
	@$$(call handoff_write,$$@,$(call handoff_db,$(1)) $(call handoff_gds,$(1)) $(HANDOFF_RULES))

$(HANDOFF)/$(1)/$(1).gds: $(call handoff_gds,$(1)) $(HANDOFF_WORK)/$(1)/inputs.txt | $(HANDOFF)/$(1)
	@$$(call handoff_session,$(1),cp $$< $$@)

$(HANDOFF)/$(1)/$(1).lef: $(call handoff_db,$(1)) $(HANDOFF_WORK)/lef.tcl $(HANDOFF_WORK)/$(1)/inputs.txt | $(HANDOFF)/$(1)
	@$$(call handoff_session,$(1),HANDOFF_DB=$$< HANDOFF_OUT=$$@ $(handoff_openroad) $(HANDOFF_WORK)/lef.tcl)

$(HANDOFF)/$(1)/$(1).v: $(call handoff_db,$(1)) $(HANDOFF_WORK)/netlist.tcl $(HANDOFF_WORK)/$(1)/inputs.txt | $(HANDOFF)/$(1)
	@$$(call handoff_session,$(1),HANDOFF_DB=$$< HANDOFF_OUT=$$@ $(handoff_openroad) $(HANDOFF_WORK)/netlist.tcl)

$(HANDOFF)/$(1)/$(1).spef: $(call handoff_db,$(1)) $(HANDOFF_RULES) $(HANDOFF_WORK)/spef.tcl $(HANDOFF_WORK)/$(1)/inputs.txt \
  | $(HANDOFF)/$(1)
	@$$(call handoff_session,$(1),HANDOFF_DB=$$< HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_OUT=$$@ \
	  $(handoff_openroad) $(HANDOFF_WORK)/spef.tcl)

# Timing views, one corner in each session and without set_driving_cell, as for the slice's views.
$(HANDOFF_WORK)/$(1)/view.sdc: constraints/$(1)_func.sdc $(HANDOFF_WORK)/$(1)/inputs.txt
	grep -v set_driving_cell $$< > $$@

$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.lib): $(HANDOFF)/$(1)/$(1)_%.lib: $(call handoff_db,$(1)) \
  $(HANDOFF_WORK)/$(1)/view.sdc $(HANDOFF_WORK)/views.tcl flow/scripts/write_slice_views.tcl $(HANDOFF_RULES) \
  $(if $(2),$(HANDOFF)/pdp_slice/pdp_slice_%.lib) | $(HANDOFF)/$(1)
	@$$(call handoff_session,$(1),$(call handoff_flow,$(1)) run RUN_SCRIPT=$(HANDOFF_WORK)/views.tcl \
	  RUN_LOG_NAME_STEM=$(1)_$$*_lib CORNERS= CORNER=$$(call handoff_corner,$$*) RCX_RULES=$(HANDOFF_RULES) \
	  $(if $(2),ADDITIONAL_LIBS=$(HANDOFF)/pdp_slice/pdp_slice_$$*.lib) \
	  SLICE_STAGE_DB=$$< SLICE_VIEW_SDC=$(HANDOFF_WORK)/$(1)/view.sdc SLICE_VIEW_LIB=$$@ SLICE_VIEW_LEF=)

# constraints of each mode
$(HANDOFF_MODES:%=$(HANDOFF)/$(1)/$(1)_%.sdc): $(HANDOFF)/$(1)/$(1)_%.sdc: constraints/$(1)_%.sdc \
  $(call handoff_db,$(1)) $(HANDOFF)/$(1)/$(1).spef $(HANDOFF_WORK)/sdc.tcl \
  $(if $(2),$(HANDOFF)/pdp_slice/pdp_slice_slow.lib) | $(HANDOFF)/$(1)
	@$$(call handoff_session,$(1),$(call handoff_flow,$(1)) run RUN_SCRIPT=$(HANDOFF_WORK)/sdc.tcl \
	  RUN_LOG_NAME_STEM=$(1)_$$*_sdc CORNERS= CORNER=WC \
	  $(if $(2),ADDITIONAL_LIBS=$(HANDOFF)/pdp_slice/pdp_slice_slow.lib) \
	  HANDOFF_DB=$(call handoff_db,$(1)) HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef HANDOFF_MODE_SDC=$$< HANDOFF_OUT=$$@)
endef

$(eval $(call handoff_level,pdp_slice,))
$(eval $(call handoff_level,pdp_top,pdp_slice))

# what was written: level
define handoff_list
	@echo "hand-off views of $(1), from $(call handoff_db,$(1))"
	@for file in $(call handoff_files,$(1)); do \
	  case $$file in \
	    *.gds) from="copy of $(call handoff_gds,$(1))";; \
	    *.lef) from="abstract (write_abstract_lef)";; \
	    *.lib) from="timing model (write_timing_model), one corner";; \
	    *.v) from="netlist without physical-only cells";; \
	    *.spef) from="extracted with $(HANDOFF_RULES), for every corner";; \
	    *.sdc) from="write_sdc after the mode's constraints, slow corner";; \
	  esac; \
	  printf '  %-40s %12s bytes %8s s  %s\n' $$file $$(stat -c %s $$file) \
	    $$(tail -1 $(HANDOFF_WORK)/$(1)/$${file##*/}.time) "$$from"; \
	done
endef

handoff-slice: $(call handoff_files,pdp_slice)
	$(call handoff_list,pdp_slice)

handoff-top: $(call handoff_files,pdp_top)
	$(call handoff_list,pdp_top)

# The views once on bad inputs: a database that is not there, and the placed slice, which has no
# wires to extract. Both must fail, and for that reason.
HANDOFF_BAD = $(HANDOFF)/bad

.PHONY: handoff-bad
handoff-bad: $(SLICE_RESULTS)/3_place.odb
	mkdir -p $(HANDOFF_BAD)
	$(call checks_expect_fail,handoff_missing_db,No rule to make target '$(HANDOFF_BAD)/missing,\
	  $(MAKE) --no-print-directory handoff-slice HANDOFF=$(HANDOFF_BAD) HANDOFF_SLICE_DB=$(HANDOFF_BAD)/missing.odb)
	$(call checks_expect_fail,handoff_unrouted,pdp_slice.spef was not written,\
	  $(MAKE) --no-print-directory $(HANDOFF_BAD)/pdp_slice/pdp_slice.spef HANDOFF=$(HANDOFF_BAD) HANDOFF_SLICE_DB=$<)
