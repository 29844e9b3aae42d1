# Slice functional mode

set timing_mode func
set port_drivers 1
source constraints/slice/clocks.sdc

# Hold scan_en at 0, as in functional operation, so that the clock gates
# follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Ports
source constraints/slice/ports.sdc
