# ecc_part functional mode

# Core clock
create_clock -name clk -period 937 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode controls
# Normal traffic: the reset register is in use and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
# Normal traffic: every scan flop takes D.
set_case_analysis 0 [get_ports scan_en]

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

# Scheduler port
set scheduler_inputs [get_ports {sch_req_valid sch_req_write sch_req_addr* sch_req_tag* sch_req_wdata* sch_req_wmask*}]
set scheduler_outputs [get_ports {sch_req_ready sch_rsp_valid sch_rsp_tag* sch_rsp_rdata* sch_rsp_status*}]
set_input_delay {*}$outside -max 375 $scheduler_inputs
set_input_delay {*}$outside -min 0 $scheduler_inputs
set_output_delay {*}$outside -max 375 $scheduler_outputs
set_output_delay {*}$outside -min 0 $scheduler_outputs

# DFI
set dfi_inputs [get_ports {dfi_cmd_ready dfi_rddata*}]
set dfi_outputs [get_ports {dfi_cmd_valid dfi_cmd_write dfi_cmd_addr* dfi_wrdata*}]
set_input_delay {*}$outside -max 420 $dfi_inputs
set_input_delay {*}$outside -min 0 $dfi_inputs
set_output_delay {*}$outside -max 420 $dfi_outputs
set_output_delay {*}$outside -min 0 $dfi_outputs

# Register, error and BIST buses, and the core reset
# These run to bus registers in the top's north strip, up to two partitions
# away, so the top takes half the period and the partition the other half.
set bus_inputs [get_ports {rst_n reg_req_valid reg_req_write reg_req_addr* reg_req_wdata* bist_active bist_op* bist_addr* bist_background* bist_invert}]
set bus_outputs [get_ports {reg_rsp_valid reg_rsp_rdata* err_valid err_uncorrectable err_mode err_addr* err_position* bist_fail* bist_idle}]
set_input_delay {*}$outside -max 468 $bus_inputs
# The top launches these from registers balanced to this partition's clock
# pin plus its insertion delay, so the minimum counts from that launch. At FF
# those registers clock at most 25 ps before the mean register arrival here
# (191 ps in run C12) once balance error and early derate are counted, which
# is 6 ps before the reference edge (172 ps), and their clock-to-output of
# 33 ps (run FT32) puts the first change 27 ps after that edge. Flat timing at
# FF over both levels checks the 20 ps taken here.
set_input_delay {*}$outside -min 20 $bus_inputs
set_output_delay {*}$outside -max 468 $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# Scan chain ends
# The chain ends stay timed while shifting is off, since the last flop of each
# chain still drives its scan_out.
set_input_delay {*}$outside -max 468 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 468 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
