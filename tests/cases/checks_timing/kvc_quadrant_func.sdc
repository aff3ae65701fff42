set_units -time ps -capacitance fF

# CLOCKS
create_clock -name ck_core -period 800 [get_ports ck_core]
foreach vault {0 1 2 3} {
  create_generated_clock -name ck_dram_fwd$vault -source [get_ports ck_core] -divide_by 2 [get_ports tsv${vault}_ck]
}
set_clock_uncertainty -setup 24 [get_clocks ck_core]
set_clock_uncertainty -setup 48 [get_clocks ck_dram_fwd*]
set_clock_uncertainty -hold 8 [all_clocks]

# PORTS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_input_delay -clock ck_core 100 [get_ports enable]
foreach vault {0 1 2 3} {
  set_output_delay -clock ck_dram_fwd$vault -max 560 [get_ports tsv${vault}_wdata]
  set_output_delay -clock ck_dram_fwd$vault -min 0 [get_ports tsv${vault}_wdata]
}
