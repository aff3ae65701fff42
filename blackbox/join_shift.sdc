set_units -time ps -capacitance fF

# CLOCKS
# The quadrant's view is written in functional clocking and has no arc from its ck_scan pin. In
# shift the clock muxes pass ck_scan into the trees behind the view's ck_core and ck_link pins,
# so the tester clock is applied at ck_core here, and at the PHY's ck_link pin, which the die
# switches to the tester clock in shift as well.
create_clock -name ck_scan -period 10000 [get_ports {ck_scan ck_core}]
create_clock -name ck_scan_link -period 10000 [get_pins u_link_phy/ck_link]

# Each vault forwards ck_scan on its TSV clock in shift.
foreach vault {0 1 2 3} {
  create_generated_clock -name ck_scan_fwd$vault -source [get_ports ck_core] -master_clock ck_scan \
    -divide_by 1 [get_pins u_quadrant/tsv${vault}_ck]
}

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
# The quadrant's view carries nominal delays, so its arcs get the specification's 5% on-chip
# variation here. The PHY and the arrays carry budgets, which take none.
set_timing_derate -early 0.95 -cell_delay [get_cells u_quadrant]
set_timing_derate -late 1.05 -cell_delay [get_cells u_quadrant]

# PROPAGATION
# As in functional operation: the TSV clocks are propagated through the view's arcs, and the
# link clock stays ideal so that both ends of the link count from the registers' mean arrival.
set_propagated_clock [get_clocks {ck_scan ck_scan_fwd*}]
