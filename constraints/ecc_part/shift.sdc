# ecc_part scan shift mode

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode controls
# Shift: the tester holds reset through the bypass.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so they carry twice the cells' margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chain ends
# The tester and the top's lockup latches take half the shift period.
set_input_delay {*}$outside -max 5000 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]

# Functional ports
# Their registers shift too, so they keep half the shift period for the
# paths that the scan muxes leave open (reset and port feedthroughs).
set functional_inputs [get_ports {sch_req_valid sch_req_write sch_req_addr* sch_req_tag* sch_req_wdata* sch_req_wmask* dfi_cmd_ready dfi_rddata*}]
set functional_outputs [get_ports {sch_req_ready sch_rsp_* dfi_cmd_valid dfi_cmd_write dfi_cmd_addr* dfi_wrdata* reg_rsp_* err_* bist_fail* bist_idle}]
set_input_delay {*}$outside -max 5000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs

# Register, BIST and reset inputs
# The top's bus registers that drive them shift on the same balanced clock
# as in the functional mode, so they keep the functional mode's 20 ps minimum.
set bus_inputs [get_ports {rst_n reg_req_* bist_active bist_op* bist_addr* bist_background* bist_invert}]
set_input_delay {*}$outside -max 5000 $bus_inputs
set_input_delay {*}$outside -min 20 $bus_inputs
set_output_delay {*}$outside -max 5000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
