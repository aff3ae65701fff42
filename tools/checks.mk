# TOOLS OF THE OWN CHECKS
# The own checks and the netlist writer run in the layout tool. The flat timing needs its
# hierarchical parasitics reading (read_spef -path).
LAYOUT_TOOL = $(LAYPNR)
