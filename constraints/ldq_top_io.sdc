# ldq_top drivers, loads, derates and port budgets of both modes (ps, fF)

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
# Signal ports only. A load on the VDD and VSS ports crashes OpenSTA when the constraints are read
# a second time in one session, as the flow does after the clock tree is built.
set_load 5 [concat [all_inputs] [all_outputs]]

# The bank inputs' transition limit comes with the bank's views, as a max_transition on each pin,
# because set_max_transition takes no pins. Repair and the electrical check read it from there.

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The bank views rest on the register file's typical-only model, so every ldq_bank takes the
# 10% derate of a typical-only view at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */ldq_bank]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */ldq_bank]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival rp_clk]

# West edge, load inserts
set insert_inputs [get_ports {ins?_valid ins?_addr[*] ins?_mask[*] ins?_age[*] ins?_fwd_valid ins?_fwd_age[*]}]
set insert_outputs [get_ports {ins?_ready ins?_rej_valid ins?_rej_age[*]}]
set_input_delay {*}$core -max 500 $insert_inputs
set_input_delay {*}$core -min 0 $insert_inputs
set_output_delay {*}$core -max 560 $insert_outputs
set_output_delay {*}$core -min 0 $insert_outputs

# West edge, store checks
set store_inputs [get_ports {st?_valid st?_addr[*] st?_mask[*] st?_age[*]}]
set store_outputs [get_ports {st?_ready st?_done}]
set_input_delay {*}$core -max 560 $store_inputs
set_input_delay {*}$core -min 0 $store_inputs
set_output_delay {*}$core -max 560 $store_outputs
set_output_delay {*}$core -min 0 $store_outputs

# East edge, snoops
set snoop_inputs [get_ports {snp_valid snp_addr[*]}]
set snoop_outputs [get_ports {snp_ready snp_done}]
set_input_delay {*}$core -max 625 $snoop_inputs
set_input_delay {*}$core -min 0 $snoop_inputs
set_output_delay {*}$core -max 625 $snoop_outputs
set_output_delay {*}$core -min 0 $snoop_outputs

# North edge, reorder buffer and core reset
set rob_inputs [get_ports {ret_valid ret_age[*] flush_valid flush_age[*] vio_ready rst_n}]
set violation_outputs [get_ports {vio_valid vio_age[*] vio_cause[*]}]
set_input_delay {*}$core -max 680 $rob_inputs
set_input_delay {*}$core -min 0 $rob_inputs
set_output_delay {*}$core -max 680 $violation_outputs
set_output_delay {*}$core -min 0 $violation_outputs

# South edge, register port
set register_inputs [get_ports {rp_rst_n rp_req rp_we rp_addr[*] rp_wdata[*]}]
set register_outputs [get_ports {rp_ack rp_rdata[*]}]
set_input_delay {*}$register_port -max 4000 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max 4000 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# South edge, scan chains
# Chains 0 to 38 shift on clk. Chain 39 holds the register port's rp_clk flops.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 4000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$register_port -max 4000 [get_ports {scan_in[39]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$register_port -max 4000 [get_ports {scan_out[39]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[39]}]
