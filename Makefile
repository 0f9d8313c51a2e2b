# Bittern-PDP: build, test and sign-off entry points, run from the repository root

SHELL := /bin/bash
.DEFAULT_GOAL := test
export TMPDIR := /tmp

include flow/slice.mk
include flow/top.mk
include flow/eco.mk
include flow/eco_checks.mk
include flow/checks.mk
include flow/gate_sims.mk
include flow/handoff.mk

.PHONY: test cases model-test slice-early top-early slice-place-checked

# the test command that CI runs
test:
	scripts/run_tests.sh

# directed cases and the reference model's own checks
cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

# the slice through global placement, with its placement and floorplan checks
slice-place-checked: slice-check slice-report

slice-early: slice-place
	signoff run signoff/pdp_slice.toml -j 4 --early $(SLICE_RESULTS)/3_place.odb --out build/signoff/pdp_slice.early

top-early: top-synth
	signoff run signoff/pdp_top.toml -j 4 --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/pdp_top.early

# Slice views for the top, one corner in each session: with several corners loaded, the fast
# view would get the slow clock-to-output. They come from the slice's last ECO round unless
# SLICE_VIEW_STAGE names an earlier database (3_place for the early checks in CI). The stamp
# file makes a change of stage rewrite them.
VIEWS = build/views
SLICE_VIEW_STAGE ?= eco
SLICE_VIEW_DB = $(if $(filter eco,$(SLICE_VIEW_STAGE)),$(SLICE_ECO_FINAL),$(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb)
SLICE_VIEW_FILES = $(VIEWS)/pdp_slice.lef $(VIEWS)/pdp_slice_slow.lib $(VIEWS)/pdp_slice_typical.lib $(VIEWS)/pdp_slice_fast.lib

$(VIEWS)/stage-%:
	mkdir -p $(VIEWS)
	rm -f $(VIEWS)/stage-*
	touch $@

$(SLICE_VIEW_FILES) &: $(SLICE_VIEW_DB) $(VIEWS)/stage-$(SLICE_VIEW_STAGE) constraints/pdp_slice_func.sdc flow/scripts/write_slice_views.tcl
	grep -v set_driving_cell constraints/pdp_slice_func.sdc > $(VIEWS)/pdp_slice_view.sdc
	$(SLICE_FLOW) run RUN_SCRIPT=flow/scripts/write_slice_views.tcl RUN_LOG_NAME_STEM=views_slow CORNERS= CORNER=WC \
	  SLICE_STAGE_DB=$(SLICE_VIEW_DB) SLICE_VIEW_SDC=$(VIEWS)/pdp_slice_view.sdc \
	  SLICE_VIEW_LIB=$(VIEWS)/pdp_slice_slow.lib SLICE_VIEW_LEF=$(VIEWS)/pdp_slice.lef
	$(SLICE_FLOW) run RUN_SCRIPT=flow/scripts/write_slice_views.tcl RUN_LOG_NAME_STEM=views_typical CORNERS= CORNER=TC \
	  SLICE_STAGE_DB=$(SLICE_VIEW_DB) SLICE_VIEW_SDC=$(VIEWS)/pdp_slice_view.sdc \
	  SLICE_VIEW_LIB=$(VIEWS)/pdp_slice_typical.lib
	$(SLICE_FLOW) run RUN_SCRIPT=flow/scripts/write_slice_views.tcl RUN_LOG_NAME_STEM=views_fast CORNERS= CORNER=BC \
	  SLICE_STAGE_DB=$(SLICE_VIEW_DB) SLICE_VIEW_SDC=$(VIEWS)/pdp_slice_view.sdc \
	  SLICE_VIEW_LIB=$(VIEWS)/pdp_slice_fast.lib

# the slice database that the views come from, then the views
.PHONY: slice-views
slice-views:
	$(MAKE) $(if $(filter 3_place,$(SLICE_VIEW_STAGE)),slice-place,$(if $(filter eco,$(SLICE_VIEW_STAGE)),slice-eco,slice-final))
	$(MAKE) $(SLICE_VIEW_FILES)

# Every level from its sources to GDS, its ECO rounds and the kit update's rounds, then the
# sign-off command on all four configurations and our own scripts on the routed databases. It
# takes hours and runs outside CI. Every step runs even when an earlier sign-off step fails,
# and the summary at the end names the ones that failed.
SIGNOFF_THREADS ?= 8
SIGNOFF_STEPS = \
  "slice_signoff:signoff run signoff/pdp_slice.toml -j $(SIGNOFF_THREADS) --out build/signoff/pdp_slice" \
  "top_signoff:signoff run signoff/pdp_top.toml -j $(SIGNOFF_THREADS) --out build/signoff/pdp_top" \
  "slice_kit_signoff:signoff run signoff/pdp_slice_eco.toml -j $(SIGNOFF_THREADS) --out build/signoff/pdp_slice_eco" \
  "top_kit_signoff:signoff run signoff/pdp_top_eco.toml -j $(SIGNOFF_THREADS) --out build/signoff/pdp_top_eco" \
  "checks:$(MAKE) checks" \
  "checks_bad:$(MAKE) checks-bad" \
  "checks_eco:$(MAKE) checks-eco" \
  "checks_eco_bad:$(MAKE) checks-eco-bad" \
  "checks_flat_kit:$(MAKE) checks-flat-kit" \
  "gate_sims:$(MAKE) gate-sims GATE_SLICE_DB=$(SLICE_KIT_FINAL) GATE_TOP_DB=$(TOP_KIT_FINAL)" \
  "gate_sims_bad:$(MAKE) gate-sims-bad GATE_SLICE_DB=$(SLICE_KIT_FINAL) GATE_TOP_DB=$(TOP_KIT_FINAL)" \
  "handoff:$(MAKE) handoff" \
  "handoff_bad:$(MAKE) handoff-bad"

.PHONY: signoff
signoff:
	$(MAKE) slice-final SLICE_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) slice-eco ECO_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) slice-views
	$(MAKE) top-final
	$(MAKE) top-eco ECO_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) slice-kit-eco ECO_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) slice-kit-views
	$(MAKE) top-kit-eco ECO_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) slice-fix-synth
	@mkdir -p build/signoff
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  name=$${step%%:*}; \
	  if bash -c "$${step#*:}" > build/signoff/$$name.log 2>&1; then \
	    echo "PASS $$name"; \
	  else \
	    echo "FAIL $$name, log build/signoff/$$name.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# routed layout pictures (runs/pictures takes a copy of the ones that a record cites)
.PHONY: slice-picture top-picture
slice-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(SLICE_ECO_FINAL) PICTURE_FILE=$(SLICE_WORK)/pdp_slice_routed.png \
	  PICTURE_RESOLUTION=0.25 openroad -no_init -no_splash -exit flow/scripts/routed_picture.tcl

top-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(TOP_ECO_FINAL) PICTURE_FILE=$(TOP_WORK)/pdp_top_routed.png \
	  PICTURE_RESOLUTION=1.0 openroad -no_init -no_splash -exit flow/scripts/routed_picture.tcl
