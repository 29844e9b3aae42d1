# Slice timing views

# Write the views without port drivers, because a view counts the driver of
# clk into every arc. Leave scan_en free, so that the scan pins keep their
# arcs for the top's shift mode.
set timing_mode func
set port_drivers 0
source constraints/slice/clocks.sdc
source constraints/slice/ports.sdc
