# Drops the M6 obstruction over the replay-buffer wall, the first rectangle of
# that layer, which leaves the wall open to the chip's routes on M6.
/^    LAYER M6 ;$/{n;d}
