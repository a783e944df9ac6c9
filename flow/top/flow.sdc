# ldq_top constraints for the flow: the functional mode with scan_en left free

source constraints/ldq_top_func.sdc

# Free scan_en so that repair also sees the shift paths at the functional period and fixes their hold.
unset_case_analysis [get_ports scan_en]

# Hold margin at the inputs
# Repair sees every input's hold path 20 ps shorter than sign-off does. At the first routed top,
# extraction left three snoop address inputs 7.7 ps (SS) and 7.1 ps (FF) short of hold, where the
# flow's own estimate had met it.
set_input_delay {*}$core -min -20 [concat $insert_inputs $store_inputs $snoop_inputs $rob_inputs $core_scan_inputs]
set_input_delay {*}$register_port -min -20 [concat $register_inputs [get_ports {scan_in[39]}]]
