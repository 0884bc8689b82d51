# Moves flit data bit 300 of the queue manager from the west edge to the east
# edge, at its own height.
/^  PIN qm_flit_data\[300\]$/,/^  END qm_flit_data\[300\]$/s/RECT  0 \([0-9.]*\) 0\.1 \([0-9.]*\) ;/RECT  356.246 \1 356.346 \2 ;/
