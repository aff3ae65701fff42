set_units -time ps -capacitance fF

# CLOCKS
create_clock -name ck_scan -period 10000 [get_ports ck_scan]

# Each vault forwards ck_scan on its TSV clock in shift, as it forwards ck_dram in functional
# operation, so each tsvN_ck is a generated clock here too.
foreach vault {0 1 2 3} {
  create_generated_clock -name ck_scan_fwd$vault -source [get_ports ck_scan] -divide_by 1 \
    [get_ports tsv${vault}_ck]
}

# The configuration network gets ck_scan on cfg_ck through the bypassed divider and its gate, so
# cfg_ck is a forwarded clock here too and not a data output.
create_generated_clock -name ck_scan_cfg -source [get_ports ck_scan] -divide_by 1 [get_ports cfg_ck]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Test clocking: both clock muxes pass ck_scan and the dividers are bypassed, so every
# register at both levels runs on ck_scan.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The FLIT buffer SRAMs have a typical view only, so they get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
set scan_clock [at_mean_arrival ck_scan]
set clocked_inputs [get_ports {link_rx_data* link_rx_valid* link_tx_ready link_tx_credit* cfg_valid cfg_write
  cfg_addr* cfg_wdata* tsv*_rdata* test_mode scan_en scan_in*}]
set data_outputs [get_ports {link_rx_ready link_rx_credit* link_tx_data* link_tx_valid* cfg_ack cfg_rdata*
  tsv*_row_* tsv*_col_* tsv*_wdata* scan_out*}]
set_input_delay {*}$scan_clock -max 4000 $clocked_inputs
set_input_delay {*}$scan_clock -min 0 $clocked_inputs
set_output_delay {*}$scan_clock -max 4000 $data_outputs
set_output_delay {*}$scan_clock -min 0 $data_outputs

# RESETS
# Both resets are asynchronous at the pins in every mode and reach only kvc_sync first stages,
# which are plain scan flops on ck_scan here. The bound keeps their wires short, as in
# functional operation.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_core_n rst_link_n}]
# No hold check on an asynchronous pin.
set_false_path -hold -from [get_ports {rst_core_n rst_link_n}]
