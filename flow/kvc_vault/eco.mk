# ECO
# Hold slack kept at FF where a hold buffer is given back to a late path, and the setup slack at
# SS that the path is brought to, in ps.
export ECO_HOLD_KEPT = 3
export ECO_SETUP_AIM = 2

# Output port buffers farther than 20 um from their pins are moved to them.
export ECO_PORT_BUFFERS_AT_PINS = 1
