# A round with the minimum input delay of some ports replaced in the round before's SDC:
# $(1) the round, $(2) the ports (extended regular expression inside the braces), $(3) the
# delay, $(4) the number of ports, $(5) the round's settings
define port_hold_round
	mkdir -p $(SLICE_ECO_RESULTS)/$(1)
	sed -E '/ -min / s/^set_input_delay [-0-9.]+ (.*\[get_ports \{$(2)\}\])$$/set_input_delay $(3) \1/' \
	  $(basename $<).sdc > $(SLICE_ECO_RESULTS)/$(1)/port_hold.sdc
	@changed=$$(diff $(basename $<).sdc $(SLICE_ECO_RESULTS)/$(1)/port_hold.sdc | grep -c '^>'); \
	  if [ $$changed -ne $(4) ]; then echo "port_hold.sdc: $$changed minimum input delays changed, expected $(4)"; exit 1; fi
	$(call eco_round,$(SLICE_ECO_FLOW) FLOW_VARIANT=$(1),$(SLICE_ECO_RESULTS)/$(1),$<,,$(ECO_SETTINGS) \
	  ECO_INPUT_SDC=$(SLICE_ECO_RESULTS)/$(1)/port_hold.sdc $(5))
endef

# The last two rounds repair setup to 25 ps instead of 10. On run S16 each reroute took back
# what the repair had met on estimated wires (+10.3 to -36.1 ps, +6.5 to -3.4 ps and +8.1 to
# +0.1 ps in the first three rounds), and sign-off reads about 7 ps below our extraction (run
# S15 eco5: +13.2 and +6.2 ps), so a 10 ps margin left the slice at about zero.
SLICE_LAST_ROUNDS_SETUP_MARGIN ?= 25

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
	$(call port_hold_round,eco4,($(SLICE_MAC_CONTROL))[][0-9]*,$(SLICE_MAC_CONTROL_HOLD),17,ECO_REPAIR_DESIGN=1 ECO_REPAIR_DESIGN_AFTER_HOLD=1 \
  ECO_SETUP_MARGIN=$(SLICE_LAST_ROUNDS_SETUP_MARGIN))

# Fifth slice ECO round: hold margin on the MAC data inputs for the top
# On run T20 the slices' mac_data pins read hold -4.1 ps at FF at the top on 236 of 4,096 pins,
# where the slice's own run of its fourth round leaves the weakest 87 bits 5 to 10 ps. The top's
# trunk reaches the slices' clock pins up to 10 ps apart, and the launch counts from the top
# registers' mean arrival. This round asks hold on the 512 data bits against a minimum input
# delay of -20 ps, which adds about 20 ps to the bits that need it and nothing to the rest.
# The flow's hold repair is left out, because on this round it also buffered vec_rx_data ports,
# whose budget leaves no setup room (a first try read setup -23.7 ps after its reroute). Each
# endpoint short of hold instead gets a delay cell in front of its pin when its setup slack
# exceeds 200 ps, which the MAC inputs' 600 ps inside the slice gives.
SLICE_MAC_DATA_HOLD ?= -20

$(SLICE_ECO_RESULTS)/eco5/6_final.odb: $(SLICE_ECO_RESULTS)/eco4/6_final.odb
	$(call port_hold_round,eco5,mac_data\[[0-9]+\],$(SLICE_MAC_DATA_HOLD),512,ECO_REPAIR_DESIGN=1 ECO_HOLD_REPAIR=0 ECO_HOLD_MEND_PASSES=2 \
  ECO_SETUP_MARGIN=$(SLICE_LAST_ROUNDS_SETUP_MARGIN))
