# SCAN STITCHING AT THE PINS
# Port registers end next to their pins (port_registers.tcl, after detailed placement), often far
# from where the first global placement left them. Chains stitched from those first places then
# run from pin to pin along the edge, where the bus pins already crowd the wiring. Here, with the
# pins placed and before the global placement that follows, the port registers are moved to
# their pins first and the chains are stitched after.
source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
