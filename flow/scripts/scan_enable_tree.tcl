# Scan enable tree

# The functional constraints hold scan_en at 0, so repair_design would leave its 15,000 loads on one
# net. Free it for this step only, with the shift budget, so that the net gets its buffer tree now.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk 4000 [get_ports scan_en]
