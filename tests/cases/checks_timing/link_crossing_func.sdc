set_units -time ps -capacitance fF

# CLOCKS
create_clock -name ck_link -period 1066.67 [get_ports ck_link]
create_clock -name ck_core -period 800 [get_ports ck_core]
create_generated_clock -name ck_cfg -source [get_ports ck_core] -divide_by 2 [get_pins divider/QN]
set_clock_uncertainty -hold 8 [all_clocks]

# PORTS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_input_delay -clock ck_link 100 [get_ports flag]
set_output_delay -clock ck_core 100 [get_ports status]

# LINK CROSSINGS
# Bounded between ck_link and ck_core only, so the flag into ck_cfg is timed as a synchronous path.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ck_link] -to [get_clocks ck_core]
set_false_path -hold -from [get_clocks ck_link] -to [get_clocks ck_core]
