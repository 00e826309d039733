Shift enable in the flow constraints
====================================

The first clock tree run ended at -80 ps with 136 failing endpoints, all of them scan enable pins of
the ring node::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_control.u_ring_node.access_data[19]$_DFFE_PP_
     500.00  822.69 v input external delay
    1000.00 1000.00   max_delay
     -80.44   slack (VIOLATED)

The flow constraints leave ``scan_en`` free, so that repair also sees the shift paths. Its input delay
against ``clk`` then made every path into a ring register a crossing, bounded by the 1 ns crossing
limit, and 8,970 enable pins had to be reached within that bound through a buffer tree. The enable
changes only between cycles of the 10 ns shift clock, and sign-off holds it by case analysis in both
modes. The flow constraints now bound every path from ``scan_en`` to 10 ns, and its hold checks stay.

====== ======== ========== ========= ==========
Run    WNS (ps) TNS (ps)   Hold (ps) Area (um2)
====== ======== ========== ========= ==========
cts-1  -80.44   -10146.89  5.16      25270
cts-2  +24.61   0.00       5.20      25009
====== ======== ========== ========= ==========

Run cts-2 also carried the second SRAM clock branch (see the record on the SRAM clock branch), which
touches no path into the ring node. The change moved no functional path. The sign-off modes do not read the flow constraints.
