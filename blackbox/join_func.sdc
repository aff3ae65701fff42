set_units -time ps -capacitance fF

# CLOCKS
create_clock -name ck_core -period 800 [get_ports ck_core]

# The link PHY makes ck_link, so the clock starts at its output pin.
create_clock -name ck_link -period 1066.67 [get_pins u_link_phy/ck_link]

# Each vault forwards its ck_dram to its array. The quadrant's view carries an arc from ck_core to
# every tsvN_ck, which gives the forwarded clock its latency.
foreach vault {0 1 2 3} {
  create_generated_clock -name ck_dram_fwd$vault -source [get_ports ck_core] -divide_by 2 \
    [get_pins u_quadrant/tsv${vault}_ck]
}

set_clock_uncertainty -setup 24 [get_clocks ck_core]
set_clock_uncertainty -setup 32 [get_clocks ck_link]
set_clock_uncertainty -setup 48 [get_clocks ck_dram_fwd*]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
# The quadrant's view carries nominal delays, so its arcs get the specification's 5% on-chip
# variation here. The PHY and the arrays carry budgets, which take none.
set_timing_derate -early 0.95 -cell_delay [get_cells u_quadrant]
set_timing_derate -late 1.05 -cell_delay [get_cells u_quadrant]

# PROPAGATION
# The TSV budgets count from the forwarded clock at the pin, so ck_core and the forwarded clocks
# are propagated through the view's arcs. The link budgets count from the mean arrival at the
# registers, so ck_link stays ideal: the timer then puts the view's registers at the ideal edge,
# taking off its clock tree delay (the shortest for setup, the longest for hold), and the PHY's
# registers at the same edge.
set_propagated_clock [get_clocks {ck_core ck_dram_fwd*}]

# TSV PATHS
# The view gives the TSV registers, which run on ck_dram inside the vault, as arcs from its
# ck_core pin. They launch and sample only on the ck_core edges that start a ck_dram cycle, so
# each TSV path has one ck_dram period: two ck_core cycles for setup, and the same edge for hold.
set_multicycle_path -setup -start 2 -from [get_clocks ck_core] -to [get_clocks ck_dram_fwd*]
set_multicycle_path -hold -start 1 -from [get_clocks ck_core] -to [get_clocks ck_dram_fwd*]
set_multicycle_path -setup -end 2 -from [get_clocks ck_dram_fwd*] -to [get_clocks ck_core]
set_multicycle_path -hold -end 1 -from [get_clocks ck_dram_fwd*] -to [get_clocks ck_core]
