# Power grid of the top

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strip cells, then the mesh over the whole die
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M7 pitch is a tenth of the slice pitch (112.32 um), so every slice sees the same straps,
# and the offset puts a VSS and a VDD strap 0.47 um either side of each slice's middle. At 10.8
# um the straps fell anywhere from 0.1 to 5.4 um from a slice's middle, and on T14's database
# VSS at u_slice3 read 2.51%, 13 of its 17.6 mV along the slice's own M6 pins. With this pitch
# our own analysis reads 1.23% on VSS and 1.01% on VDD at 0.70 V (1.09% and 0.80% with the
# slice's current spread over its M5 to M6 vias).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.4 -pitch 11.232 -offset 3.56
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The cut pitches keep pdngen's via arrays within the V6, V7 and V8 spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 supply pins join the M7 straps
# The halo reaches across half a channel and down to the south edge, so the strip's M5 and M6
# straps stay out of the channels and off the MAC and traffic-manager pin wires. Above the
# slices it stops 0.1 um short of the strip, because the strip's lowest row starts 0.06 um
# above STRIP_HALO: with the full halo its VDD rail lay under no M5 strap and was fed from the
# west end of the die alone (run T14, 809% static drop).
set side [expr { $::env(SLICE_CHANNEL) / 2.0 }]
set below $::env(SLICE_SOUTH_GAP)
set above [expr { $::env(STRIP_HALO) - 0.1 }]
define_pdn_grid -macro -cells pdp_slice -name slices -voltage_domains CORE \
  -halo [list $side $below $side $above]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
