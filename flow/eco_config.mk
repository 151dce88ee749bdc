# settings of the engineering change on the routed database
# the patch's paths are repaired to this margin on the placement estimate, which reads them about
# 0.2 ns slower than the routed extraction
export ECO_SETUP_MARGIN := 0.1

# spare cells: one cluster a tile of SPARE_PITCH um where a quarter of the tile is free rows, and one
# more a 100 um tile that holds at least the given number of cells of the named units
export SPARE_PITCH := 200
export SPARE_OPEN_SHARE := 0.25
export SPARE_CELLS := sg13g2_dfrbpq_1 sg13g2_mux2_1 sg13g2_buf_4 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_inv_2
export SPARE_TIE_HIGH := sg13g2_buf_4 sg13g2_nor2_1
export SPARE_DENSE := {10 u_core.u_health_monitor} {55 u_core.u_replay_engine u_core.u_request_tracker u_core.u_a_egress u_core.u_b_egress}

# func setup repair on the routed layout: drivers of size 1 or 2 on a path below the aim, whose net
# carries more than the load in pF, get a strong buffer beside them to drive the wire
export ECO_SETUP_AIM := 0.7
export ECO_LONG_LOAD := 0.08
export ECO_BUFFER := sg13g2_buf_8

# margin in um round the clock groups' cells, in which no new cell is placed
export ECO_CLOCK_KEEPOUT := 30
