set_units -time ps -capacitance fF

# CLOCKS
create_clock -name ck_core -period 800 [get_ports ck_core]

# The divider's register feeds a clock gate, and ck_dram is defined on the gate's output so that
# the tree builder sees a plain buffer tree below it.
create_generated_clock -name ck_dram -source [get_ports ck_core] -divide_by 2 \
  [get_pins u_clock.u_gate.u_icg/GCLK]

create_generated_clock -name ck_dram_fwd -source [get_pins u_clock.u_gate.u_icg/GCLK] \
  -divide_by 1 [get_ports tsv_ck]

set_clock_uncertainty -setup 24 [get_clocks ck_core]
set_clock_uncertainty -setup 48 [get_clocks {ck_dram ck_dram_fwd}]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional clocking: the divider output is selected, not its bypass.
set_case_analysis 0 [get_ports test_mode]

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

# CORE INTERFACE
# Of the 800 ps between a top register and a vault register, 24 ps are uncertainty, 120 ps
# skew across the hierarchy and 456 ps the top's share, which leaves 200 ps inside the vault.
set core_inputs [get_ports {req_valid req_data* req_last rsp_ready reg_valid reg_write reg_addr* reg_wdata* rst_core_n}]
set core_outputs [get_ports {req_ready rsp_valid rsp_data* rsp_last reg_ack reg_rdata*}]
set core_clock [at_mean_arrival ck_core]
set_input_delay {*}$core_clock -max 576 $core_inputs
# The top's register and port buffer keep an input for at least 20 ps after the mean arrival at
# FF, and the top pads its own paths where the partition's timing view asks for more. The
# partition's own bus registers would otherwise need hold padding at FF that their setup at SS
# cannot give, because their clock leads the mean at SS and trails it at FF.
set_input_delay {*}$core_clock -min 20 $core_inputs
set_output_delay {*}$core_clock -max 576 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# TEST PORTS
# test_mode and the scan ports carry nothing in functional operation. The top takes 400 ps for
# its scan_en pin, tree and wires to the four vaults, and the rest leaves the vault's scan
# enable tree most of the period and keeps the shift paths in view of hold repair.
set_input_delay {*}$core_clock -max 400 [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core_clock -min 0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$core_clock -max 400 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# TSV INTERFACE
# The array samples on the forwarded clock, so these count from the tsv_ck pin. The top's
# budgets (720 ps in, 560 ps out) are tightened by 40 ps for its port wires.
set tsv_inputs [get_ports {tsv_rdata*}]
set tsv_outputs [get_ports {tsv_row_* tsv_col_* tsv_wdata*}]
set_input_delay -clock ck_dram_fwd -max 760 $tsv_inputs
set_input_delay -clock ck_dram_fwd -min 0 $tsv_inputs
set_output_delay -clock ck_dram_fwd -max 600 $tsv_outputs
set_output_delay -clock ck_dram_fwd -min 0 $tsv_outputs
