set_units -time ps -capacitance fF

# CLOCKS
create_clock -name ck_core -period 800 [get_ports ck_core]
create_generated_clock -name ck_dram -source [get_ports ck_core] -divide_by 2 [get_pins u_clock.u_gate.u_icg/GCLK]
create_generated_clock -name ck_dram_fwd -source [get_pins u_clock.u_gate.u_icg/GCLK] -divide_by 1 [get_ports tsv_ck]
set_clock_uncertainty -setup 24 [get_clocks ck_core]
set_clock_uncertainty -setup 48 [get_clocks {ck_dram ck_dram_fwd}]
set_clock_uncertainty -hold 8 [all_clocks]

# PORTS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_input_delay -clock ck_core 100 [get_ports enable]
set_output_delay -clock ck_dram_fwd -max 600 [get_ports tsv_wdata]
set_output_delay -clock ck_dram_fwd -min 0 [get_ports tsv_wdata]

# LIMITS
set_max_transition -clock_path 100 [all_clocks]
