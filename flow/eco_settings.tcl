# routed repair of the patch
# Start cells and nets are held, so the repair works on the patch's own paths. Their hold margin is
# the start layout's worst hold slack in the flow's timing, 7.7 ps, with 1.3 ps for the difference
# to sign-off's.
set patch_setup_margin 5
set patch_hold_margin 9

# clock of the new flops
# Leaf buffers of their own, of the size that the start tree gives leaves of about 18 flops, fed by a
# branch buffer of the start tree's own branch size from the tap net.
set eco_clock_group_size 18
set eco_clock_leaf_master BUFx8_ASAP7_75t_L
set eco_clock_taps {clknet_leaf_10_clk}
set eco_clock_branch_master BUFx12_ASAP7_75t_L
