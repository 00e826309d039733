Hold margin
===========

The first routed layout carried 3,607 hold buffers, 6.6% of its cells. The repairs after the tree and
after global routing each had a 5 ps hold margin, and the second of them found one end at -1.7 ps and
still added 1,685 buffers to lift every end below 5 ps::

        0 |       0 |       0 |            0 |    +0.0% |  -1.701 |  -1.701 | u_read_path.east_data\[38\]...
    final |     621 |    1685 |            0 |    +0.6% |   7.012 |   0.000 | ...pending\[20\]$_SDFFE_PP0P_/SI

Sign-off's hold slack at FF came within 0.1 ps of the layout tool's on the routed wires, so the margin
is needed only once, there. A margin of 0 on estimated wires (hold-1) still padded ends that met hold
narrowly, and 1,767 buffers went in after global routing for a single end at -0.3 ps. A margin just
under zero (-0.1 ps) turns that padding off (hold-2). The routed repair round keeps a 2 ps margin.

======= ===================== ============= ======== ========= ==========
Run     Margin (tree, global, Hold buffers  WNS (ps) Hold (ps) Area (um2)
        routed) in ps
======= ===================== ============= ======== ========= ==========
final-1 5, 5, 3               3607          +25.48   7.73      25042
hold-1  0, 0, 2               3316          +25.29   7.53      25029
hold-2  -0.1, -0.1, 2         2556          +24.69   7.41      24955
======= ===================== ============= ======== ========= ==========

Most of the 1,461 buffers that remain after the tree in hold-2 mend real misses of up to 23 ps on the
west inputs (``ant_data`` into ``u_input.ant_vec``), whose minimum input delay is zero.
