# Perdita-TXS layout settings at 12 lanes

# Outline fixed from the 12-lane synthesis at the same 62% and 1.6 : 1:
# 16,073.8 um2 of cells and 8,426.9 um2 of SRAMs give 39,517.3 um2, a core of
# 252.288 x 156.870 um and a die of 254.448 x 159.030 um
set frozen_core {252.288 156.870}

# Window file region: 24 x 66 um, its west edge 90 um into the core, for the
# larger file and the wider lane array
set window_region_west 90.0
set window_region_south 45.0
set window_region_width 24.0
set window_region_height 66.0

# Scan keeps its 32 chains, which the ports fix, so each chain is longer
set scan_chain_limit 800

# Recovery without the removal of repair buffers. On the first 12-lane
# layout the removal of 1,085 hold buffers, timed on estimated wires, left
# -12.9 ps of hold and -33.6 ps of setup once routed, and the round that took
# changes back ended in a wiring fault (run r21).
set recover_buffers 0
