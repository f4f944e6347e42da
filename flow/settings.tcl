# ============================================================================
# settings.tcl : layout settings by stage
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================
set site_name          asap7sc7p5t
set tap_cell           TAPCELL_ASAP7_75t_L
set tap_distance       25
set macro_halo         2.16

# ============================================================================
# Routing
# ============================================================================
# M1 is left to cell pins and rails, M8 and M9 to the power mesh.
set signal_layers      M2-M7
set clock_layers       M4-M7

# ============================================================================
# Placement
# ============================================================================
set place_density      0.70
set hold_buffer        BUFx2_ASAP7_75t_L
set port_buffer        BUFx2_ASAP7_75t_L

# The specification caps SLVT at 28% of cells: placement keeps a point in
# hand for the cells of the clock tree and of hold repair.
set slvt_cap           0.28
set slvt_target        0.27
set slvt_swap_slack    25

# ============================================================================
# Clock tree
# ============================================================================
# LVT buffers, on wires of M5 and above, whose resistance is well under the
# platform's estimate for clock wires.
set cts_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer    BUFx16f_ASAP7_75t_L
set cts_wire_layer     M5
set clock_delay_buffer BUFx4_ASAP7_75t_L
set balance_tolerance  10

# ============================================================================
# Hold
# ============================================================================
# Hold repair before routing mends the ends that miss and pads no others:
# a margin just under zero tells it so. The ends that then sit close to
# zero are judged again on extracted wires after detailed routing.
set hold_margin        -0.001

# ============================================================================
# Scan
# ============================================================================
set scan_chain_count   16
set lockup_latch       DLLx1_ASAP7_75t_L
set scan_mux           AO22x1_ASAP7_75t_L
set scan_inverter      INVx1_ASAP7_75t_L
set scan_port_buffer   BUFx2_ASAP7_75t_L
