# settings of the engineering change on the routed database
# the patch's paths are repaired to this margin on the placement estimate, which reads them about
# 0.2 ns slower than the routed extraction
export ECO_SETUP_MARGIN := 0.1

# func setup repair on the routed layout: drivers of size 1 or 2 on a path below the aim, whose net
# carries more than the load in pF, get a strong buffer beside them to drive the wire
export ECO_SETUP_AIM := 0.7
export ECO_LONG_LOAD := 0.08
export ECO_BUFFER := sg13g2_buf_8

# margin in um round the clock groups' cells, in which no new cell is placed
export ECO_CLOCK_KEEPOUT := 30
