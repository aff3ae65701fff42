# ECO
# Hold slack kept at FF where a hold buffer is given back to a late path, and the setup slack at
# SS that the path is brought to, in ps.
export ECO_HOLD_KEPT = 3
export ECO_SETUP_AIM = 2

# Shift hold is mended too, 10 ps ahead of the constraints. The repair does not see the wires of
# its own buffers, and with 6 ps the TSV read data met by only 2 ps in sign-off. Those nets are
# opened for it: in shift their minimum input delay counts from the top's mean arrival, which the
# vaults' TSV registers follow by about 30 ps at FF.
export ECO_SHIFT_SDC         = $(PROJECT_ROOT)/constraints/kvc_quadrant_shift.sdc
export ECO_SHIFT_HOLD_MARGIN = 10

# An output port is padded ahead of its port buffer at the pin, and the wire from its register to
# the new buffers is longer than the repair sees: with 10 ps the link outputs missed by 5.5 ps.
export ECO_SHIFT_PORT_HOLD_MARGIN = 18
export ECO_SHIFT_OPEN        = u_vault*/tsv_rdata*
