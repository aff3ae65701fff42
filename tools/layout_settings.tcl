# CROSSTALK CURES
# laypnr buffers resets, block inputs and wires over blocks against crosstalk that no limit
# asks for. At the top that took 12,800 buffers at global route, so it is turned off. The
# setting is kept in the database.
set_signoff_parts -noise_cures 0

# CLOCK TREE OPTIONS
# The tree builder spends skew on timing unless -max_skew bounds it, -max_slew is the slew it
# aims at, and -no_gate_clones keeps it from copying clock gates. The level's clock settings
# give them, and the flow's tree step reads CTS_ARGS after its first hook, which sources this.
if {[info exists ::env(CTS_MAX_SKEW)]} {
  set arguments [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
    -max_skew $::env(CTS_MAX_SKEW)]
  if {[info exists ::env(CTS_MAX_SLEW)]} {
    lappend arguments -max_slew $::env(CTS_MAX_SLEW)
  }
  if {[info exists ::env(CTS_BUF_LIST)]} {
    lappend arguments -buf_list $::env(CTS_BUF_LIST)
  }
  if {[info exists ::env(CTS_GATE_CLONES)] && !$::env(CTS_GATE_CLONES)} {
    lappend arguments -no_gate_clones
  }
  set ::env(CTS_ARGS) $arguments
}
