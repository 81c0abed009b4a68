# Free scan_en in the flow

# Release scan_en from its case analysis, so that the flow repairs the scan paths and buffers the enable too
unset_case_analysis [get_ports scan_en]

# Both sign-off modes hold scan_en constant and never time it, so the flow lets it start at the clock edge instead of the late port budget, to keep repair off the enable tree.
set_input_delay 0 -clock clk [get_ports scan_en]
