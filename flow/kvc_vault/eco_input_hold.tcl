# Minimum delays of the TSV inputs, $input_hold_margin ps ahead of the constraints' 0 ps. The bus
# inputs keep their 20 ps, beyond which the top pads its own paths.
set_input_delay -clock ck_dram_fwd -min [expr {-$input_hold_margin}] [get_ports {tsv_rdata*}]
