# ECO LAYOUT
# New cells go where the bins of 4 um are at most ECO_BIN_DENSITY full, the vault's mean
# (cells and macros over the core) being 0.71, and take at most ECO_BIN_ADDED of a bin, so that
# they spread thinly over the gaps that the fillers held.
ECO_BIN_DENSITY := 0.80
ECO_BIN_ADDED := 0.06

# Setup slack that the repair on global-route parasitics aims for, in ps, since detailed routing
# and extraction move it by a few picoseconds either way.
ECO_SETUP_MARGIN := 10

# Hold slack that the repair on global-route parasitics aims for at FF, in ps. With 5 ps it
# inserted 528 buffers, and the whole route then kept 32 violations.
ECO_HOLD_MARGIN := 0
