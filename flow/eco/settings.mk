# ECO LAYOUT
# New cells go where the bins of 4 um are at most ECO_BIN_DENSITY full, the vault's mean
# (cells and macros over the core) being 0.71, and take at most ECO_BIN_ADDED of a bin. Packed
# at the bank state's own density, or as one block in a sparser place, the 417 cells left the
# router 3,000 to 26,000 violations that did not converge.
ECO_BIN_DENSITY := 0.80
ECO_BIN_ADDED := 0.06

# Setup slack that the repair on global-route parasitics aims for, in ps, since detailed routing
# and extraction move it by a few picoseconds either way.
ECO_SETUP_MARGIN := 10
