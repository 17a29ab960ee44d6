# CLOCKS
create_clock -name clk -period 833.3 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Launch-on-capture test: the reset pins and the SRAM read bypass are selected, as in every test mode.
set_case_analysis 1 [get_ports test_mode]
# Launch and capture pulses with every flop on its functional input and every clock gate on its
# enable. scan_en falls a shift cycle before the launch, which the capture mode times.
set_case_analysis 0 [get_ports scan_en]
# The launch-on-capture procedure holds both resets released from the load to the unload, so the
# raw reset pins are static here. Their paths through the bypass are timed in capture.
set_case_analysis 1 [get_ports {rst_n presetn}]

# PORT ELECTRICAL
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so their arcs carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Index stream
set_input_delay {*}$core -max 355 [get_ports {idx_valid idx_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {idx_valid idx_data[*]}]
set_output_delay {*}$core -max 355 [get_ports idx_ready]
set_output_delay {*}$core -min 0 [get_ports idx_ready]

# Pooled output
set_input_delay {*}$core -max 400 [get_ports pool_ready]
set_input_delay {*}$core -min 0 [get_ports pool_ready]
set_output_delay {*}$core -max 400 [get_ports {pool_valid pool_data[*] pool_bag[*] pool_last}]
set_output_delay {*}$core -min 0 [get_ports {pool_valid pool_data[*] pool_bag[*] pool_last}]

# Fabric request and response
set_input_delay {*}$core -max 480 [get_ports {req_ready rsp_valid rsp_data[*] rsp_tag[*] rsp_last}]
set_input_delay {*}$core -min 0 [get_ports {req_ready rsp_valid rsp_data[*] rsp_tag[*] rsp_last}]
set_output_delay {*}$core -max 480 [get_ports {req_valid req_addr[*] req_tag[*] rsp_ready}]
set_output_delay {*}$core -min 0 [get_ports {req_valid req_addr[*] req_tag[*] rsp_ready}]

# APB
set_input_delay {*}$apb -max 5000 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$apb -max 5000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Reset, test and scan at 30% of their clock
# Chains 0 to 15 shift on clk, chain 16 on pclk.
set core_inputs {rst_n test_mode scan_en}
set core_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_inputs scan_in[$chain]
  lappend core_outputs scan_out[$chain]
}
set_input_delay {*}$core -max 250 [get_ports $core_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_inputs]
set_output_delay {*}$core -max 250 [get_ports $core_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_outputs]
set_input_delay {*}$apb -max 3000 [get_ports {presetn scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {presetn scan_in[16]}]
set_output_delay {*}$apb -max 3000 [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]

# APB AND CORE CROSSINGS
# clk and pclk are asynchronous. Every path between them starts at a handshake line or at a held
# register and is bounded to one core period, so that the held bits settle well inside the two
# synchronizer stages that the handshake waits for. Hold has no meaning across the crossing.
set crossing_bound [get_property [get_clocks clk] period]

# Request into the core synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_apb_bridge.cfg_request*] \
  -to [get_pins u_cfg_regs.u_request_sync.stage1*/D]
# Request into the core synchronizer, asynchronous so no hold check.
set_false_path -hold -from [get_cells u_apb_bridge.cfg_request*] -to [get_pins u_cfg_regs.u_request_sync.stage1*/D]

# Held address, direction and write data load only on a new access and stay fixed while the request is up.
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [get_cells {u_apb_bridge.cfg_address* u_apb_bridge.cfg_write*}] -to [get_clocks clk]
# Held address, direction and write data, no hold check across the crossing.
set_false_path -hold -from [get_cells {u_apb_bridge.cfg_address* u_apb_bridge.cfg_write*}] -to [get_clocks clk]

# Acknowledge into the APB synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_cfg_regs.cfg_acknowledge*] \
  -to [get_pins u_apb_bridge.u_acknowledge_sync.stage1*/D]
# Acknowledge into the APB synchronizer, asynchronous so no hold check.
set_false_path -hold -from [get_cells u_cfg_regs.cfg_acknowledge*] -to [get_pins u_apb_bridge.u_acknowledge_sync.stage1*/D]

# Held read data and error stay fixed while the acknowledge is up.
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [get_cells {u_cfg_regs.cfg_read_data* u_cfg_regs.cfg_error*}] -to [get_clocks pclk]
# Held read data and error, no hold check across the crossing.
set_false_path -hold -from [get_cells {u_cfg_regs.cfg_read_data* u_cfg_regs.cfg_error*}] -to [get_clocks pclk]

# The core reset state into the APB synchronizer has no bound here: with rst_n held released, the
# state is a constant in this mode and no path reaches the synchronizer. The functional and capture
# modes bound it.
