set_units -time ps -capacitance fF

# CLOCKS
# In shift the top drives ck_scan onto the vault's ck_core pin.
create_clock -name ck_scan -period 10000 [get_ports ck_core]

# tsv_ck carries ck_scan through the bypassed divider and its gate, so it is a forwarded clock
# here too and not a data output.
create_generated_clock -name ck_scan_fwd -source [get_ports ck_core] -divide_by 1 [get_ports tsv_ck]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Test clocking: the divider is bypassed, so every register runs on ck_scan.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
set scan_clock [at_mean_arrival ck_scan]
set_input_delay {*}$scan_clock -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$scan_clock -min 0 [all_inputs -no_clocks]
# The bus input registers and the reset's first register stand next to their pins, and their
# functional setup leaves no room for the padding that shift hold would put before them. The top
# takes the first 20 ps of hold there in shift, as it does in functional operation.
set_input_delay {*}$scan_clock -min 20 [get_ports {req_valid req_data* req_last rsp_ready reg_valid reg_write reg_addr* reg_wdata* rst_core_n}]
set data_outputs [get_ports {req_ready rsp_valid rsp_data* rsp_last reg_ack reg_rdata* tsv_row_* tsv_col_* tsv_wdata* scan_out*}]
set_output_delay {*}$scan_clock -max 4000 $data_outputs
set_output_delay {*}$scan_clock -min 0 $data_outputs
# The bus output registers stand next to their pins behind clock gates, which in shift bring their
# clock about 20 ps ahead of the mean, and their functional setup leaves no room for padding. The
# top takes the first 20 ps of hold in shift, where its own paths have most of the period to spare.
set_output_delay {*}$scan_clock -min 20 [get_ports {req_ready rsp_valid rsp_data* rsp_last reg_ack reg_rdata*}]
