set_units -time ps -capacitance fF

# CLOCKS
create_clock -name ck_scan -period 10000 [get_ports ck_scan]

# Each vault forwards ck_scan on its TSV clock in shift, as it forwards ck_dram in functional
# operation. The vault's timing view has no arc to that pin, so the port is made a clock of its own.
foreach vault {0 1 2 3} {
  create_generated_clock -name ck_scan_fwd$vault -source [get_ports ck_scan] -divide_by 1 \
    [get_ports tsv${vault}_ck]
}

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
set_input_delay {*}$scan_clock -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$scan_clock -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan_clock -max 4000 [all_outputs]
set_output_delay {*}$scan_clock -min 0 [all_outputs]
