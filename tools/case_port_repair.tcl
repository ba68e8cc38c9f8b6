# The router repairs nets of ports under case analysis only when asked
repair_design -case_ports
