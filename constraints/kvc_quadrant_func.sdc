set_units -time ps -capacitance fF

# CLOCKS
create_clock -name ck_core -period 800 [get_ports ck_core]
create_clock -name ck_link -period 1066.67 [get_ports ck_link]

# The divider's register feeds a clock gate, and ck_cfg is defined on the gate's output so that
# the tree builder sees a plain buffer tree below it.
create_generated_clock -name ck_cfg -source [get_ports ck_core] -divide_by 4 \
  [get_pins u_clock_reset.u_cfg_gate.u_icg/GCLK]
create_generated_clock -name ck_cfg_fwd -source [get_pins u_clock_reset.u_cfg_gate.u_icg/GCLK] \
  -divide_by 1 [get_ports cfg_ck]

# Each vault forwards its own ck_dram, which it divides from ck_core.
foreach vault {0 1 2 3} {
  create_generated_clock -name ck_dram_fwd$vault -source [get_ports ck_core] -divide_by 2 \
    [get_ports tsv${vault}_ck]
}

set_clock_uncertainty -setup 24 [get_clocks ck_core]
set_clock_uncertainty -setup 32 [get_clocks ck_link]
set_clock_uncertainty -setup 96 [get_clocks {ck_cfg ck_cfg_fwd}]
set_clock_uncertainty -setup 48 [get_clocks ck_dram_fwd*]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional clocking: the clock muxes pass ck_core and ck_link, and the divider is not bypassed.
set_case_analysis 0 [get_ports test_mode]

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

# LINK INTERFACE
set link_clock [at_mean_arrival ck_link]
set_input_delay {*}$link_clock -max 430 [get_ports {link_rx_data* link_rx_valid* link_tx_ready link_tx_credit*}]
set_input_delay {*}$link_clock -min 0 [get_ports {link_rx_data* link_rx_valid* link_tx_ready link_tx_credit*}]
set_output_delay {*}$link_clock -max 430 [get_ports {link_rx_ready link_rx_credit* link_tx_data* link_tx_valid*}]
set_output_delay {*}$link_clock -min 0 [get_ports {link_rx_ready link_rx_credit* link_tx_data* link_tx_valid*}]

# CONFIGURATION INTERFACE
set cfg_clock [at_mean_arrival ck_cfg]
set_input_delay {*}$cfg_clock -max 1760 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$cfg_clock -min 0 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$cfg_clock -max 1760 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg_clock -min 0 [get_ports {cfg_ack cfg_rdata*}]

# TSV INTERFACE
# Each array samples on its vault's forwarded clock, so these count from the tsvN_ck pin.
foreach vault {0 1 2 3} {
  set tsv_inputs [get_ports tsv${vault}_rdata*]
  set tsv_outputs [get_ports [list tsv${vault}_row_* tsv${vault}_col_* tsv${vault}_wdata*]]
  set_input_delay -clock ck_dram_fwd$vault -max 720 $tsv_inputs
  set_input_delay -clock ck_dram_fwd$vault -min 0 $tsv_inputs
  set_output_delay -clock ck_dram_fwd$vault -max 560 $tsv_outputs
  set_output_delay -clock ck_dram_fwd$vault -min 0 $tsv_outputs
}

# The partition's timing view gives its TSV registers, which run on ck_dram inside, as arcs from
# its ck_core pin, because a Liberty view cannot carry the divided clock. They launch and sample
# only on the ck_core edges that start a ck_dram cycle, so each TSV path has one ck_dram period:
# two ck_core cycles for setup, and the same edge for hold.
set tsv_inputs [get_ports tsv*_rdata*]
set tsv_outputs [get_ports {tsv*_row_* tsv*_col_* tsv*_wdata*}]
set_multicycle_path -setup -start 2 -from [get_clocks ck_core] -to $tsv_outputs
set_multicycle_path -hold -start 1 -from [get_clocks ck_core] -to $tsv_outputs
set_multicycle_path -setup -end 2 -from $tsv_inputs -to [get_clocks ck_core]
set_multicycle_path -hold -end 1 -from $tsv_inputs -to [get_clocks ck_core]

# TEST PORTS
# test_mode and the scan ports carry nothing in functional operation. They get a short outside
# delay of 200 ps, which leaves the scan enable tree most of the period and keeps the shift
# paths in view of hold repair.
set core_clock [at_mean_arrival ck_core]
set_input_delay {*}$core_clock -max 200 [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core_clock -min 0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$core_clock -max 200 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# LINK CROSSINGS
# ck_link and ck_core meet only at the two link FIFOs (Gray pointers, the run handshake and the
# words that the pointers guard) and at the freed-FLIT Gray counters, each behind kvc_sync. ck_link
# and ck_cfg meet only at the link-up flag, which kvc_cfg takes through kvc_sync for STATUS.

# Link to core: bounded to one ck_core period, so that a pointer's bits land within one sampling cycle.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ck_link] -to [get_clocks ck_core]
# Link to core: no hold check, because the two clocks have no fixed phase.
set_false_path -hold -from [get_clocks ck_link] -to [get_clocks ck_core]
# Core to link: bounded to one ck_core period, as above, which is shorter than a ck_link period.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ck_core] -to [get_clocks ck_link]
# Core to link: no hold check, because the two clocks have no fixed phase.
set_false_path -hold -from [get_clocks ck_core] -to [get_clocks ck_link]
# Link to cfg: ck_cfg is generated from ck_core, so it has no fixed phase to ck_link either and
# gets the same bound, which keeps the flag's wire within one ck_core period.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ck_link] -to [get_clocks ck_cfg]
# Link to cfg: no hold check, because the two clocks have no fixed phase.
set_false_path -hold -from [get_clocks ck_link] -to [get_clocks ck_cfg]
# Test inputs to ck_link registers: their delay counts from the ck_core tree's mean arrival, which
# -ignore_clock_latency does not take off a port's delay, so they get one ck_core period for that
# latency and one for the path.
set_max_delay 1600 -ignore_clock_latency -from [get_ports {scan_en scan_in*}] -to [get_clocks ck_link]

# RESETS
# Both resets are asynchronous at the pins and reach only kvc_sync first stages in ck_core and
# ck_link. The bound keeps their wires short.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_core_n rst_link_n}]
# No hold check on an asynchronous pin.
set_false_path -hold -from [get_ports {rst_core_n rst_link_n}]
