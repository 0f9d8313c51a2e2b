# Fourth slice ECO round: hold margin on the MAC bus's control inputs for the top

# The top checks the slice's MAC inputs against the slice's timing view, with the top's clock
# trunk in front of the slice's clock pin. The launch counts from the top registers' mean
# arrival with the early derate and the capture from the slice pin with the late one, and the
# view carries no common-path credit, so at the top these inputs saw up to 85 ps less hold
# slack than in the slice's own run (run T14: mac_valid +69.3 ps in the slice, -16.1 ps at the
# top; mac_bytes +24.7 and -42.3 ps). The data bits kept enough slack, and the 17 control bits
# did not. This round repairs hold on those bits against a minimum input delay of -100 ps
# instead of 0, so that each gets about 100 ps more delay in the slice's input band. Their
# setup arcs leave some 500 ps at the top, so setup does not move. The delay cells can slow a
# port's net past the slew limit, so slew is repaired again after them.
SLICE_MAC_CONTROL_HOLD ?= -100
SLICE_MAC_CONTROL = mac_valid|mac_sop|mac_eop|mac_bytes

$(SLICE_ECO_RESULTS)/eco4/6_final.odb: $(SLICE_ECO_RESULTS)/eco3/6_final.odb
	mkdir -p $(SLICE_ECO_RESULTS)/eco4
	sed -E '/ -min / s/^set_input_delay [-0-9.]+ (.*\[get_ports \{($(SLICE_MAC_CONTROL))[][0-9]*\}\])$$/set_input_delay $(SLICE_MAC_CONTROL_HOLD) \1/' \
	  $(basename $<).sdc > $(SLICE_ECO_RESULTS)/eco4/port_hold.sdc
	@changed=$$(diff $(basename $<).sdc $(SLICE_ECO_RESULTS)/eco4/port_hold.sdc | grep -c '^>'); \
	  if [ $$changed -ne 17 ]; then echo "port_hold.sdc: $$changed minimum input delays changed, expected 17"; exit 1; fi
	$(call eco_round,$(SLICE_ECO_FLOW) FLOW_VARIANT=eco4,$(SLICE_ECO_RESULTS)/eco4,$<,,$(ECO_SETTINGS) \
	  ECO_INPUT_SDC=$(SLICE_ECO_RESULTS)/eco4/port_hold.sdc ECO_REPAIR_DESIGN=1 ECO_REPAIR_DESIGN_AFTER_HOLD=1)
