# Slice constraints naming a missing port
source constraints/slice/func.sdc
set_input_delay 100 -clock clk [get_ports desc_no_such_port]
