# routed repair of the patch
# The functional ECO repairs only the paths that miss. With a hold margin of 0 or more, the repair
# also pads every end that meets hold by less than about 7 ps, start paths among them (329 buffers at
# a margin of 0, 648 at 2), so the margin stands just under 0.
set patch_setup_margin 5
set patch_hold_margin -0.1
