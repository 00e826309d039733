Global route overflow at the lane channels
==========================================

The signed-off layout (signoff-2) left 96 gcell edges over the capacity that the global route keeps
after its flat 25% layer adjustment. The detailed router closed them, but detailed routing is meant to
start from a global route without overflow. Four runs brought the count down to one edge. Overflow
below counts the edges after the repair round at global route, which is the route that the detailed
router receives.

Congestion before
-----------------

Nearly all overflowing edges were horizontal, in the rows between y = 57 and 67 um just south of the
SRAM row, at the mouths of the lane 1 and lane 2 channels. The first global route of the unchanged
flow on the current netlist (grt-channel-0) shows the same picture::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              699917         88518           12.65%             1 /  0 / 39
    M4              750756        188557           25.12%             1 /  0 / 29
    M6              715320        116843           16.33%             1 /  0 / 15
    Total          5045163        817529           16.20%             3 /  3 / 96

    violation type: Horizontal congestion
        comment: capacity:14 usage:17 congestion:3
        bbox = (184.6800, 62.7000) - (185.2500, 63.2700) on Layer -

Of the 1,068 nets on the overflowing edges of signoff-2, 413 were SRAM ``rd_out`` nets. The others
included the muxes and hold buffers in front of the read data registers and the buffered read data.

Cause
-----

The specification (section Floorplan) puts each lane's read data register in its channel. The layout
had them south of the SRAM row instead, lane 0 at x = 105 to 174 um, lane 1 at 189 to 213 um and lane
2 at 215 to 248 um. The channel's soft blockage kept the registers and their 2:1 muxes out of the
channel during global placement, and the paths to the east output stage pulled them east. The 512
``rd_out`` nets of each lane therefore left the channel through its south end and turned east under
the SRAM row, through the folded word-assembly register that stands at the same place. In signoff-2
between 751 and 784 nets crossed each channel mouth, 436 to 482 of them ``rd_out`` nets.

Fixes
-----

grt-channel-1. The slice script places each bit of a lane's read data register in its channel at the
height of the two ``rd_out`` pins that it takes, two bits to a row. The channel's soft blockage starts
1 um above the highest ``rd_out`` pin, so that the muxes and hold buffers of these registers can be
placed with them. All 768 muxes landed within 3 um of their registers. The overflow fell to 67 edges.
Lanes 0 and 2 were clear, 24 edges stayed at the lane 1 mouth and 43 new ones appeared in the
requantizer columns of the lane 0 and lane 1 MAC bands (x = 40 to 45 um).

grt-channel-2. The placer's routing estimate had left the top 1% of the die at 1.1 times its target
without making room there, and global placement is now routability-driven. The requantizer columns
went down to 11 edges, while the lane 1 mouth kept about 30.

At the lane 1 mouth the overflowing edges lay on the rows of the word-assembly fold (y = 56.6 to
65.2 um), at its outer columns. Inside the fold the global router counts 13 to 14 tracks per
horizontal edge, against 16 to 21 in ordinary rows nearby, because the scan flops carry M2 shapes
across most of their width. The nets there are the read data of lanes 0 and 1, 512 nets bound for the
east output stage. About 260 of them fit on M6 over the SRAMs, and the rest, with the local wiring,
needs some 400 horizontal tracks in the rows under the SRAM row.

grt-channel-3. At 17 tracks per ordinary row, 400 tracks take 24 gcell rows of 0.57 um, about 14 um.
The fold now stands 14 um below the SRAM halo (``fold_setback``, y = 43.6 to 52.2 um). The write data
still runs straight up the channel, 13 um longer, with more than 450 ps of setup slack at the SRAM
pins. Three M2 edges remained, at y = 63.8 um.

grt-channel-4. In the signed-off route the detailed router used 12 M4 tracks and 9 M6 tracks in a
single 0.57 um row, which is every track at their pitches of 0.048 and 0.064 um, and up to 12 of the
14.6 M2 tracks, at cuts through the lane 1 and lane 2 mouths and the rows between them, without a
violation. M2 and M3 carry the cells' pin access and keep the 25% adjustment. M4 to M7 keep 15%. One
edge remains::

    M6              816906        123870           15.16%             1 /  0 /  1

    violation type: Horizontal congestion
        comment: capacity:23 usage:24 congestion:1
        bbox = (173.8500, 64.9800) - (174.4200, 65.5500) on Layer -

It lies in the top row under the lane 1 mouth. Of its 24 nets, 23 carry lane 0 read data from buffers
that stand in the same row between x = 103 and 161 um. The edge has free tracks, and the detailed
router ended with no violation::

    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

Between grt-channel-0 and grt-channel-4 the nets crossing a channel mouth went from 725, 780 and 760
to 523, 562 and 511 (lanes 0, 1 and 2), with no ``rd_out`` net among them.

Results
-------

The RTL changed between grt-channel-2 and grt-channel-3 (commit cf436ed adds 30 registers to the
control block). signoff-2, grt-channel-1 and grt-channel-2 come from commit 8f204b5, and
grt-channel-0, -3 and -4 from cf436ed. grt-channel-0 is the unchanged flow, run for comparison.
Placement is repeatable, and grt-channel-3 and -4 share one placement.

============= ======= ===================== ========== ============ ========== ========== ==========
Run           Netlist Change                Overflow   Setup at     Hold at    Setup at   Hold at
                                            (first,    global route global     sign-off   sign-off
                                            repaired)  (ps)         route (ps) (ps)       (ps)
============= ======= ===================== ========== ============ ========== ========== ==========
signoff-2     8f204b5 none                  102, 96    +26.61       +0.05      +38.41     +7.49
grt-channel-1 8f204b5 read data in channel  67, 67     +22.11       +2.09      .          .
grt-channel-2 8f204b5 and routability       47, 40     +21.49       +1.86      .          .
grt-channel-0 cf436ed none                  96, 88     +21.94       +2.02      +38.29     +7.00
grt-channel-3 cf436ed and fold setback      3, 3       +20.82       +3.49      .          .
grt-channel-4 cf436ed and layer adjustment  1, 1       +20.77       +3.51      +31.12     +7.10
============= ======= ===================== ========== ============ ========== ========== ==========

Sign-off figures are ``signoff run --only slack,electrical`` on the final layout, setup at SS in the
func mode and hold at FF. Both layouts routed with 0 router violations. Final cell area was
24,996 um2 in grt-channel-0 and 24,997 um2 in grt-channel-4.

On the same netlist the changed flow loses 1.2 ps of setup slack at global route and 7.2 ps at
sign-off, where the worst setup paths at SS are, for grt-channel-0 and grt-channel-4::

    0.03829 ns (at least 0), g_lane[1].u_lane.u_resampler.u_nco.sample_i[1]$_DFF_P_/QN to g_lane[1].u_lane.u_resampler.u_nco.product_is[22]$_DFF_P_/D
    0.031122 ns (at least 0), g_lane[2].u_lane.u_resampler.u_nco.sample_q[1]$_DFF_P_/QN to g_lane[2].u_lane.u_resampler.u_nco.product_qs[30]$_DFF_P_/D

Both worst paths lie inside a resampler's NCO, whose cells none of the changes places. With ideal
clocks at placement the order is the other way round (+3.13 ps against -12.17 ps), so the loss comes in
with the clock tree and its repair. How much of it the routability-driven placement costs was not measured.

The SRAM to read data paths are now short. At SS the SRAM's fixed clock-to-output, less its 10% derate,
only just covers the 165 ps clock advance, and these paths need hold buffers (588 were added at global
route in grt-channel-3). The final layout holds 2,349 hold buffers, against 2,640 in grt-channel-0.

A fifth run (grt-channel-5, same placement as grt-channel-4) held back 10% on M6 instead of 15%, since
the last edge was on M6. The M6 edge cleared, but two others went over by one track each, on M2 at
(130.5, 62.1) and on M4 at (152.2, 63.8) um, with the same lane 0 read data buffer chains among their
nets::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

The overflow only moved along the chains, so the change was not kept, and the flow stays at
grt-channel-4. The remaining edge comes from the buffers that timing repair strings along the lane 0
read data, 256 nets of about 170 um from the lane 0 channel to the output stage, in the first rows
under the SRAM row. A register stage between the lane channels and the east edge, which the read
latency's spare cycle allows (specification, section Sizes and margins), would remove these chains but
changes the RTL and the read latency, and was not tried.

Not checked
-----------

Only the slack and electrical checks of sign-off were run on grt-channel-0 and grt-channel-4. DRC,
LVS, antennas, the grid and static drop were not checked by sign-off, and no GDS was written. Of the
project's own checks, the floorplan check, the layout check and the clock check passed on
grt-channel-4. The scan shift simulation, the four-state simulation and the equivalence check were not
run. The timing loss was not traced to one of the four changes, since each would need a run of its
own. The whole sign-off of the resulting layout is recorded with the release run.
