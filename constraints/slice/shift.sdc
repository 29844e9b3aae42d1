# Slice scan shift mode

set timing_mode shift
set port_drivers 1
source constraints/slice/clocks.sdc
source constraints/slice/ports.sdc
