# Descriptor and result ports

# Budgets by mode
# Shift runs at the APB rate, and the tester drives and samples every pin
# with the APB budgets.
if {$timing_mode eq "shift"} {
  set descriptor_budget 4000
  set result_budget 4500
} else {
  set descriptor_budget 300
  set result_budget 380
}

set outside [at_mean_arrival clk]

# Descriptor inputs of all slices
set descriptor_inputs [get_ports {desc*_valid desc*_seg_id* desc*_src_addr* desc*_dst_addr* desc*_proto* desc*_dport* desc*_tag*}]
set_input_delay {*}$outside -max $descriptor_budget $descriptor_inputs
set_input_delay {*}$outside -min 0 $descriptor_inputs

# Ready and result outputs of all slices
set result_outputs [get_ports {desc*_ready res*}]
set_output_delay {*}$outside -max $result_budget $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
