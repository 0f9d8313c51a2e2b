# Gate-level scan shift and four-state reset runs of both levels

# The levels' databases are only read here. Netlists, chain files, models and logs go under
# GATE_WORK, and each run builds and logs in GATE_RUN. A run can take other databases, or
# other netlists and chain files, by setting the variables below.
GATE_WORK ?= build/gate
GATE_RUN ?= $(GATE_WORK)
GATE_BAD = $(GATE_WORK)/bad
GATE_SLICE_STAGE ?= 3_place
GATE_TOP_STAGE ?= 3_place
GATE_SLICE_DB ?= $(SLICE_RESULTS)/$(GATE_SLICE_STAGE).odb
GATE_TOP_DB ?= $(TOP_RESULTS)/$(GATE_TOP_STAGE).odb
GATE_SLICE_NETLIST ?= $(GATE_WORK)/pdp_slice.v
GATE_SLICE_CHAINS ?= $(GATE_WORK)/pdp_slice.chains
GATE_TOP_NETLIST ?= $(GATE_WORK)/pdp_top.v
GATE_TOP_CHAINS ?= $(GATE_WORK)/pdp_top.chains
GATE_VERILATOR_JOBS ?= 2

GATE_CELLS = $(GATE_WORK)/asap7_cells.v
GATE_MODELS = tb/gate/asap7_seq_models.v tb/gate/scan_chain_check.sv tb/macros/fakeregfile_128x64.v \
  tb/macros/fakeregfile_64x64.v $(GATE_CELLS)

.PHONY: gate-sims slice-scan-sim top-scan-sim slice-four-state top-four-state gate-sims-bad \
  gate-sims-bad-slice gate-sims-bad-top

gate-sims: slice-scan-sim slice-four-state top-scan-sim top-four-state

# The kit's combinational models are given for RVT only, so they are renamed for each Vt. Their
# unused flop and latch UDPs are left out, which Verilator cannot read. Flops and clock gates
# come from tb/gate/asap7_seq_models.v.
GATE_KIT_MODELS = $(foreach group,AO OA SIMPLE INVBUF,$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_201020.v)

$(GATE_CELLS): $(GATE_KIT_MODELS)
	mkdir -p $(@D)
	for vt in R L SL; do \
	  awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $^ \
	    | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g"; \
	done > $@.part
	mv $@.part $@

# netlist and chain file from a database: database, netlist, chain file, extra settings
define gate_netlist
	mkdir -p $(dir $(2))
	GATE_DB=$(1) GATE_NETLIST=$(2) GATE_CHAINS=$(3) $(4) \
	  openroad -no_init -no_splash -exit scripts/gate_write_netlist.tcl > $(2:.v=_netlist.log) 2>&1 \
	  || { tail -5 $(2:.v=_netlist.log); rm -f $(2) $(3); exit 1; }
	grep -h "FLW-095[79]" $(2:.v=_netlist.log)
endef

$(GATE_WORK)/pdp_slice.v $(GATE_WORK)/pdp_slice.chains &: $(GATE_SLICE_DB) scripts/gate_write_netlist.tcl
	$(call gate_netlist,$<,$(GATE_WORK)/pdp_slice.v,$(GATE_WORK)/pdp_slice.chains)

$(GATE_WORK)/pdp_top.v $(GATE_WORK)/pdp_top.chains &: $(GATE_TOP_DB) $(GATE_WORK)/pdp_slice.chains scripts/gate_write_netlist.tcl
	$(call gate_netlist,$<,$(GATE_WORK)/pdp_top.v,$(GATE_WORK)/pdp_top.chains,GATE_BLOCK_CHAINS=pdp_slice=$(GATE_WORK)/pdp_slice.chains)

# Icarus run: name, bench, netlists, plusargs, line that a pass prints
define gate_icarus
	mkdir -p $(GATE_RUN)
	/usr/bin/time -f "$(1) build: %e s, %M kB" -o $(GATE_RUN)/$(1)_build.time iverilog -g2012 -o $(GATE_RUN)/$(1).vvp \
	  -s $(2) tb/gate/$(2).sv $(GATE_MODELS) $(3) > $(GATE_RUN)/$(1)_build.log 2>&1 \
	  || { tail -20 $(GATE_RUN)/$(1)_build.log; exit 1; }
	cat $(GATE_RUN)/$(1)_build.time
	/usr/bin/time -f "$(1): %e s, %M kB" vvp -n $(GATE_RUN)/$(1).vvp $(4) > $(GATE_RUN)/$(1).log 2>&1; \
	  status=$$?; cat $(GATE_RUN)/$(1).log; [ $$status -eq 0 ] && grep -q "^$(5)" $(GATE_RUN)/$(1).log
endef

slice-scan-sim: $(GATE_SLICE_NETLIST) $(GATE_SLICE_CHAINS) $(GATE_CELLS)
	$(call gate_icarus,slice_scan,pdp_slice_scan_tb,$(GATE_SLICE_NETLIST),+chains=$(GATE_SLICE_CHAINS),SCAN PASS)

slice-four-state: $(GATE_SLICE_NETLIST) $(GATE_CELLS)
	$(call gate_icarus,slice_four_state,pdp_slice_reset_tb,$(GATE_SLICE_NETLIST),,FOUR-STATE PASS)

top-four-state: $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST) $(GATE_CELLS)
	$(call gate_icarus,top_four_state,pdp_top_reset_tb,$(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST),,FOUR-STATE PASS)

# The top's scan run is two-state, in Verilator, because its chains are eight slices long.
top-scan-sim: $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST) $(GATE_TOP_CHAINS) $(GATE_CELLS)
	mkdir -p $(GATE_RUN)
	/usr/bin/time -f "top_scan build: %e s, %M kB" -o $(GATE_RUN)/top_scan_build.time verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --output-groups 64 -j $(GATE_VERILATOR_JOBS) \
	  --top-module pdp_top_scan_tb -Mdir $(GATE_RUN)/top_scan_obj -o top_scan \
	  tb/gate/pdp_top_scan_tb.sv $(GATE_MODELS) $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST) \
	  > $(GATE_RUN)/top_scan_build.log 2>&1 || { tail -20 $(GATE_RUN)/top_scan_build.log; exit 1; }
	cat $(GATE_RUN)/top_scan_build.time
	/usr/bin/time -f "top_scan: %e s, %M kB" $(GATE_RUN)/top_scan_obj/top_scan +chains=$(GATE_TOP_CHAINS) \
	  > $(GATE_RUN)/top_scan.log 2>&1; \
	  status=$$?; cat $(GATE_RUN)/top_scan.log; [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(GATE_RUN)/top_scan.log

# Each check once on a planted fault: it must fail, and for the planted reason.
# name, command, expected line, second expected line
define gate_expect_fail
	@if ( $(2) ) > $(GATE_BAD)/$(1).out 2>&1; then \
	  echo "$(1): passed on a bad input"; exit 1; \
	fi
	@for expected in "$(3)" $(if $(4),"$(4)"); do \
	  if ! grep -q "$$expected" $(GATE_BAD)/$(1).out; then \
	    echo "$(1): failed without '$$expected', see $(GATE_BAD)/$(1).out"; exit 1; \
	  fi; \
	  echo "$(1) fails as planted: `grep -m1 "$$expected" $(GATE_BAD)/$(1).out`"; \
	done
endef

# planted faults in a copy of a database, and its netlist: database, plants, name, members file
define gate_break
	mkdir -p $(GATE_BAD)
	BREAK_DB=$(1) BREAK_PLANTS="$(2)" BREAK_OUT=$(GATE_BAD)/$(3).odb BREAK_MEMBERS=$(4) \
	  openroad -no_init -no_splash -exit scripts/gate_break.tcl > $(GATE_BAD)/$(3)_break.log 2>&1 \
	  || { tail -5 $(GATE_BAD)/$(3)_break.log; exit 1; }
	grep -h "FLW-096" $(GATE_BAD)/$(3)_break.log
	GATE_DB=$(GATE_BAD)/$(3).odb GATE_NETLIST=$(GATE_BAD)/$(3).v \
	  openroad -no_init -no_splash -exit scripts/gate_write_netlist.tcl > $(GATE_BAD)/$(3)_netlist.log 2>&1 \
	  || { tail -5 $(GATE_BAD)/$(3)_netlist.log; exit 1; }
endef

gate-sims-bad: gate-sims-bad-slice gate-sims-bad-top

# Slice: chain 2 runs past its flop 100, chain 5 gains an inverter in front of its flop 200, and
# tm_valid's flop takes its own output in place of its reset logic. The chain trace runs on the
# broken chains too, where flop 100 of chain 2 is in no chain.
gate-sims-bad-slice: $(GATE_WORK)/pdp_slice.v $(GATE_WORK)/pdp_slice.chains $(GATE_CELLS)
	$(call gate_break,$(GATE_SLICE_DB),{skip 2 100} {invert 5 200},slice_chains,$(GATE_WORK)/pdp_slice.members)
	$(call gate_break,$(GATE_SLICE_DB),{loop tm_valid},slice_reset,$(GATE_WORK)/pdp_slice.members)
	$(call gate_expect_fail,slice_chain_trace,GATE_DB=$(GATE_BAD)/slice_chains.odb GATE_NETLIST=$(GATE_BAD)/slice_trace.v \
	  GATE_CHAINS=$(GATE_BAD)/slice_trace.chains openroad -no_init -no_splash -exit scripts/gate_write_netlist.tcl,1 of [0-9]* scan flops are in no chain)
	$(call gate_expect_fail,slice_scan,$(MAKE) --no-print-directory slice-scan-sim GATE_RUN=$(GATE_BAD)/slice_scan \
	  GATE_SLICE_NETLIST=$(GATE_BAD)/slice_chains.v,FAIL: chain 2 is [0-9]* flops long,FAIL: chain 5: the pattern arrives)
	$(call gate_expect_fail,slice_four_state,$(MAKE) --no-print-directory slice-four-state GATE_RUN=$(GATE_BAD)/slice_four_state \
	  GATE_SLICE_NETLIST=$(GATE_BAD)/slice_reset.v,FAIL: tm_valid is unknown)

# Top: chain 11 (hclk) runs past its flop 10, chain 6 gains an inverter in front of its fifth
# slice, and hreadyout's flop takes its own output in place of its reset logic.
gate-sims-bad-top: $(GATE_WORK)/pdp_top.v $(GATE_WORK)/pdp_top.chains $(GATE_WORK)/pdp_slice.v $(GATE_CELLS)
	$(call gate_break,$(GATE_TOP_DB),{skip 11 10} {invert 6 4},top_chains,$(GATE_WORK)/pdp_top.members)
	$(call gate_break,$(GATE_TOP_DB),{loop hreadyout},top_reset,$(GATE_WORK)/pdp_top.members)
	$(call gate_expect_fail,top_scan,$(MAKE) --no-print-directory top-scan-sim GATE_RUN=$(GATE_BAD)/top_scan \
	  GATE_TOP_NETLIST=$(GATE_BAD)/top_chains.v,FAIL: chain 11 is [0-9]* flops long,FAIL: chain 6: the pattern arrives)
	$(call gate_expect_fail,top_four_state,$(MAKE) --no-print-directory top-four-state GATE_RUN=$(GATE_BAD)/top_four_state \
	  GATE_TOP_NETLIST=$(GATE_BAD)/top_reset.v,FAIL: hreadyout is unknown)
