# Router settings for the repair of slew and load

# The repair also buffers the nets of ports under case analysis (scan_en and
# test_mode), which it would otherwise leave with all their loads on the port.
set repair_design_tool_options {-case_ports}
