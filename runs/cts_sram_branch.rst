SRAM clock branch
=================

The SRAM clock pins must see the clock edge at least 60 ps ahead of the register tree's mean arrival
at the fast corner. The clock tree step takes the six pins off the clock net, builds the register tree
and then hangs the pins on a branch of its own. Advances below are after post-tree repair, from the
stage's ``latency.rpt``, as the smallest and largest over the six SRAMs.

====== ================================================ ============== ============== ============
Run    Branch                                           Advance SS     Advance FF     Hold buffers
====== ================================================ ============== ============== ============
cts-1  one buffer at the middle channel                 -24.6 to 91.5  -56.7 to 52.0  27
cts-2  two trunk buffers, one buffer per channel        39.4 to 50.1   14.6 to 24.4   2106
cts-3  buffers every 55 um, 6 delays before the root    150.1 to 200.3 85.4 to 117.4  2079
cts-4  as cts-2, 5 delays before the root               162.4 to 173.1 84.8 to 94.6   1783
====== ================================================ ============== ============== ============

In cts-1 one buffer drove all six pins over 240 um of wire, and the outer lanes were clocked up to
57 ps after the register mean at FF. One buffer in each channel, fed by two trunk buffers up the
middle of the core, brought the six pins within 11 ps of each other (cts-2), but the branch still
took 190 ps at SS against 239 ps for the register tree. Most of it was wire: the pins sit at the
north edge, 150 um from the clock port, while the register tree's mean sink is near the middle.

Shorter legs (cts-3) added buffer delay faster than they removed wire delay, and the outer lanes got
later. The branch of cts-2 was kept, and the step now puts BUFx4 delay buffers ahead of the register
tree's root, one at a time, until the FF advance reaches 75 ps on the estimated wires. Five were
needed in cts-4, and four in the layout that was signed off (signoff-2, ``cts.log``). Port budgets count from the registers' mean arrival, and the delay is common to every
register path, so it costs no register-to-register or port slack. The SRAM read data gains the
same time.

The hold buffers of cts-2 to cts-4 are mostly the 5 ps hold margin of the post-tree repair on the
scan and input paths, not the SRAM inputs. In cts-1 the SRAM write data missed hold by 75 ps before
repair.
