# Our own checks of the kit ECO databases against their starts. eco.mk goes first.

ECO_CHECKS = build/eco_checks
ECO_CHECKS_BAD = $(ECO_CHECKS)/bad
KIT_BANNED = $(KIT_DIR)/banned_cells.txt
KIT_SLICE_DB ?= $(SLICE_KIT_FINAL)
KIT_SLICE_START ?= $(SLICE_ECO_FINAL)
KIT_TOP_DB ?= $(TOP_KIT_FINAL)
KIT_TOP_START ?= $(TOP_KIT_INPUT)

# database, start
check_eco_run = ECO_CHECK_DB=$(1) ECO_CHECK_START=$(2) ECO_CHECK_BANNED=$(KIT_BANNED) \
  openroad -no_init -no_splash -exit flow/scripts/check_eco.tcl

# database, start, log
# The project's shell has no pipefail of its own, and without it tee would hide the check's exit.
check_eco = mkdir -p $(dir $(3)) && set -o pipefail && $(call check_eco_run,$(1),$(2)) 2>&1 | tee $(3)

.PHONY: checks-eco checks-eco-slice checks-eco-top checks-eco-bad

checks-eco: checks-eco-slice checks-eco-top

checks-eco-slice: kit-update
	$(call check_eco,$(KIT_SLICE_DB),$(KIT_SLICE_START),$(ECO_CHECKS)/pdp_slice.log)

checks-eco-top: kit-update
	$(call check_eco,$(KIT_TOP_DB),$(KIT_TOP_START),$(ECO_CHECKS)/pdp_top.log)

# The check once on each bad copy of the slice's kit database: it must fail, and for the
# planted reason (checks_expect_fail in checks.mk, with its logs here).
checks-eco-bad: CHECKS_BAD = $(ECO_CHECKS_BAD)
checks-eco-bad: kit-update
	mkdir -p $(ECO_CHECKS_BAD)
	BREAK_ECO_DB=$(KIT_SLICE_DB) BREAK_ECO_OUT=$(ECO_CHECKS_BAD) BREAK_ECO_BANNED=$(KIT_BANNED) \
	  openroad -no_init -no_splash -exit flow/scripts/break_eco.tcl > $(ECO_CHECKS_BAD)/break_eco.log 2>&1
	$(call checks_expect_fail,banned_cell,FAIL: 1 instances of banned cells,\
	  $(call check_eco_run,$(ECO_CHECKS_BAD)/banned_cell.odb,$(KIT_SLICE_START)))
	$(call checks_expect_fail,moved_macro,FAIL: 1 macros moved or turned,\
	  $(call check_eco_run,$(ECO_CHECKS_BAD)/moved_macro.odb,$(KIT_SLICE_START)))
