# Signal wire RC for the top's repairs before routing

# The platform's average (32 ohm and 0.17 fF per um) matches the routed wire per micron of wire,
# but not per micron of placed distance. In run T14 a lane merge hop spans one slice pitch
# (112 um) and is routed as 112 um on M6 plus 90 um on M7, because the free M6 tracks lie
# higher in the strip than the merge cells. Extraction gives such a hop 44.5 fF and 3.2 kOhm,
# so per micron of placed distance the wire is 0.40 fF and 29 ohm. Long nets of the strip are
# repaired with these values, and short ones are over-estimated by a few fF, which costs little.
set_wire_rc -signal -resistance 0.029 -capacitance 0.40
