# Free scan_en in the flow

# Release scan_en from its case analysis, so that the flow repairs the scan paths and buffers the enable too
unset_case_analysis [get_ports scan_en]

# Sign-off times scan_en in the shift mode only, at the tester's clock. The flow lets it start at its own clock edge
# instead of the late port budget, which keeps repair off the enable tree.
set_input_delay 0 -clock clk [get_ports scan_en]
