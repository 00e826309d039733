=================
bfc integration
=================

The bfc block is delivered as a hardened macro for the digital front end of
the radio unit. Each instance serves one 100 MHz carrier, and the die holds two.
The block is flat and contains six ``fakeram7_256x256`` SRAMs. It takes antenna
vectors from the DFE on its west edge, gives finished symbols to the FFT on its
east edge, and joins the configuration ring on its north edge. Its function,
ports and registers are described in the specification and in the interface
description. The four-lane derivative ``bfc4`` has a section of its own at the
end of these notes.

Figures on this page come from the layout of release 1.4, sign-off run
signoff-12 (run record, Hold buffers at their cause), unless another run is
named. Release 1.3.1
(signoff-11) is given beside them where a figure moved. Release 1.4 is a new
base layout of release 1.3.1's function, with the scan chains in the clock
trees' order and 464 hold buffers in place of 3,884. Its outline, pin shapes
and pin order are release 1.3.1's, and every cell's place, the clock tree and
the chains are new.

Views
=====

``make views`` writes every view from the released layout into
``build/bfc/views``, and ``make check-views`` (part of ``make checks``) holds
them to the layout and the constraints. ``make compare-abstract`` compares
the LEF's outline and pins and the pin order with release 1.4's views, as
``make release-1.4`` rebuilds them, and found them equal. Against release
1.4's views every file is equal byte for byte but the GDS, whose library and
cell dates differ, and the slice script, which now also serves ``bfc4``.

=================== ============================================================================================
file                content and how it is made
=================== ============================================================================================
``bfc.gds``         the layout with the cells merged in, streamed from the final DEF
``bfc.lef``         abstract of the die (299.97 x 152.28 um), with the signal pins, the supply pins on M9 and
                    obstructions over the whole die on M1 to M8, written by the layout tool
``bfc_ss.lib``      timing model at SS, from the routed netlist and its parasitics with only SS loaded
``bfc_ff.lib``      timing model at FF, the same at FF, in a session of its own
``bfc.v``           the routed netlist, with scan flops, chains, taps and fill
``bfc.spef``        parasitics of the routed netlist
``bfc_func.sdc``    the ``func`` constraints, written out by the layout tool so that they read no other file
``bfc_shift.sdc``   the ``shift`` constraints, written out the same way
``bfc_pins.csv``    the pin order, one line per pin: name, edge, place along the edge, layer and centre
``slices.tcl``      the script that places the datapath slices
``slices.rpt``      each sliced register's distance from its slot in the final layout
``bfc_chains.csv``  every scan flop with its chain, its place from ``scan_in`` and its inversion (see Scan)
=================== ============================================================================================

Each timing model is written in a session with one corner loaded, because
with both corners loaded the FF model took the SS clock-to-output delays.
The models are written from constraints without driving cells on the inputs,
so the parent's own drivers are not counted twice. Both models carry the
``func`` clocks and port budgets. The kit's extraction rules hold one process
corner, so there is one SPEF, and both models use it with their own cell
delays. The SRAM has a typical timing view only, so every arc through an SRAM
is an estimate at SS and FF. The netlist contains tap and filler cells, which a
reader without their LEF takes as empty modules.

Pins
====

Pins sit on M4 on the west and east edges and on M5 on the north and south
edges, on the track grid. ``bfc_pins.csv`` and the LEF give every position.
West and east pins are counted from the south, north and south pins from the
west, and buses run in bit order, bit 0 first.

===== ===== ===== ==================== ==========================================================================================================================
edge  pins  layer span                 order, first to last
===== ===== ===== ==================== ==========================================================================================================================
west  259   M4    the core height      ``ant_data[0]`` to ``ant_data[127]``, ``ant_valid``, ``slot_strobe``, ``slot_subframe``, ``ant_data[128]`` to ``ant_data[255]``
east  272   M4    below the SRAM row   ``fft_rd_data``, ``fft_rd_valid``, ``fft_sym_ready``, ``fft_rd_en``, ``fft_rd_lane``, ``fft_rd_addr``
north 102   M5    west of the SRAM row ``ring_in_addr``, ``ring_in_data``, ``ring_in_hop``, ``ring_in_resp``, ``ring_in_valid``, ``ring_in_write``, ``ring_clk``,
                                       ``ring_rst_n``, then the ``ring_out_*`` fields in the same order
south 25    M5    the core width       ``scan_in[10]``, ``scan_out[10]``, chains 0 to 4, ``rst_n``, ``clk``, ``scan_en``, chains 5 to 9
===== ===== ===== ==================== ==========================================================================================================================

On the south edge each chain's ``scan_in`` and ``scan_out`` pins stand
together, in chain order. The east pins stay below the SRAM row, whose lower
edge is at y = 67.2 um, and the north pins west of it, at x < 54.4 um.

FFT status reads
================

From release 1.2 the FFT can ask which symbol a ready flag belongs to. With
``NUM_LANES`` at 2 or 3 (three in this macro), a read with ``fft_rd_lane`` = 3
and ``fft_rd_addr`` = w returns lane w's status word in ``fft_rd_data[15:0]``
at t + 5, with ``fft_rd_valid`` high and the upper bits 0. No pin changes, and
reads of lanes 0 to 2 are answered as before. The interface description
(Read port, Symbol status) gives the fields and their edges.

An FFT uses it as follows:

* On each rise of a lane's ``fft_sym_ready``, it reads the lane's status
  word once, at any edge after the rise, before or between the 512 data
  reads of the symbol. The word is held until the lane's next rise, so it
  belongs to the symbol being read.
* ``SYMBOL`` gives the symbol's index in its half subframe, so a lost symbol
  no longer shifts the symbols after it. ``BROKEN`` above 0 tells that
  symbols were discarded since the last ready, and ``TAGS`` tells whether
  the symbol lies in the same half subframe as the last one (equal), the next
  (one up) or a later one, with one strobe per half subframe.
* ``NUM_15KHZ`` gives the numerology with which the symbol was received, so a
  numerology change applied at a subframe tag shows on the first symbol
  received with it.
* ``SEEN`` is 0 only in the reset word, before a lane's first symbol after a
  core reset.

* ``SECOND`` (from release 1.3.1) gives the half subframe's place in its
  1 ms subframe: a 15 kHz symbol is symbol ``SYMBOL`` + M ``SECOND`` of its
  slot (M is the lane's ``SYMBOLS``, 7 on the standard grid), and a 30 kHz
  symbol lies in slot ``SECOND`` of the subframe. The bit is the subframe
  flag of the tag that began the half subframe, inverted, so the slot timing
  must raise ``slot_subframe`` with the strobe that starts each subframe, and
  at its last edge if the strobe is held longer than one cycle.

The four-lane derivative reads status words at lane code 4 (see Four-lane
derivative bfc4, FFT status reads).

Clocks
======

``clk`` (1.0 ns) must come from the same tree as the DFE's and the FFT's
clocks. The port budgets count from the mean clock arrival at the block's
registers, which the timing models give as the insertion delay, so the parent
balances its tree to that figure. ``ring_clk`` (10 ns) has no phase relation to
``clk`` and is only taken by the ring node. In ``shift`` mode both clocks run at
10 ns.

============================================ ======== ======== ===================
figure                                       SS       FF       release 1.3.1 SS/FF
============================================ ======== ======== ===================
``clk`` insertion delay, mean                349.9 ps 201.7 ps 349.4 / 202.6 ps
``clk`` port registers' skew about the mean  8.3 ps   7.4 ps   9.7 / 5.9 ps
``ring_clk`` insertion delay, mean           90.0 ps  48.5 ps  92.2 / 49.3 ps
``ring_clk`` port registers' skew            1.3 ps   1.1 ps   1.6 / 1.1 ps
============================================ ======== ======== ===================

The insertion delays are the mean of the early and late arrivals at the
registers (``make check-clock``). A parent balanced to release 1.3.1 moves its
``clk`` branch to the block by less than 1 ps.

The block is signed off with ``clk`` driven by a BUFx4_ASAP7_75t_R with no
input transition and 10 fF on the pin, as the mode constraints set every input,
which gives 33.7 ps at the clock pin at FF. Hold
inside the block does not depend on that edge, because every path inside
shares the block's clock root: the parent timing below gave the same worst
hold at FF, +9.06 ps in the layout tool's timer, for 12.6 to 155.9 ps at the
clock pin. The parent may therefore drive ``clk`` with any cell whose edge at
the pin lies in that range, and its port budgets move with the arrival.

Each SRAM is clocked through a clock gate of its own, which passes an edge
only in cycles with a read or a write of that SRAM, and register groups that
load rarely sit behind clock gates too (specification, Clock gating). All of
this is inside the block, and every gate is open while ``scan_en`` is high.
The SRAM clock pins are fed ahead of the registers by 87.1 to 93.2 ps at FF and
152.3 to 159.1 ps at SS (``make check-clock``), as the specification describes
under Clock tree, against 95 to 101 ps and 172 to 179 ps in release 1.0. The
parent sees only the ``clk`` pin.

Port budgets
============

The constraints assume the external delays below, with a minimum of 0 on
every port, taken from the clock edge at the block's boundary. The neighbours
must meet them.

===================================================================== ============ ====== ============== =========
ports                                                                 clock        period external delay mode
===================================================================== ============ ====== ============== =========
``ant_*``, ``slot_*``                                                 ``clk``      1 ns   400 ps         ``func``
``fft_*``, in and out                                                 ``clk``      1 ns   450 ps         ``func``
``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` of chains 0 to 9 ``clk``      1 ns   500 ps         ``func``
``scan_en``, ``scan_in[10]``, ``scan_out[10]``                        ``ring_clk`` 10 ns  500 ps         ``func``
``ring_*``                                                            ``ring_clk`` 10 ns  5 ns           ``func``
``ring_*``, ``scan_in[10]``, ``scan_out[10]``                         ``ring_clk`` 10 ns  5 ns           ``shift``
every other port                                                      ``clk``      10 ns  5 ns           ``shift``
===================================================================== ============ ====== ============== =========

* The DFE abuts the west edge. Its launch flop and the wire to the block's pin
  must fit within the west input delay, and its clock must not lag the block's
  so far that the block's port registers see a hold violation with a zero
  external delay.
* The FFT sits across a channel from the east edge. The wire across the channel
  and the FFT's launch or capture must fit within the east delay, in both
  directions.
* The ring pins have half of the ring period on each side of the block.

The ring chain (chain 10) starts and ends in the ``ring_clk`` domain, so its
``scan_in`` and ``scan_out`` pins are timed on ``ring_clk`` in both modes.
``scan_en`` reaches both domains, so in ``func`` it has its budget on both
clocks.
Sign-off holds ``scan_en`` at 0 in ``func`` and at 1 in ``shift`` by case
analysis. The timing views leave it free, so they carry its checks at the
scan flops and clock gates against both clocks.

Resets
======

Both resets are synchronous and active low, and each must be held for at least
4 cycles of its clock. The parent must deliver ``rst_n`` already synchronized
to ``clk`` and ``ring_rst_n`` to ``ring_clk``, because the block registers each
only in its own domain. Either can be asserted alone. The interface
description, section Resets, gives the cycle-exact behaviour.

=============== ====================================================================================
reset alone     what is seen at the ports
=============== ====================================================================================
``rst_n``       ``fft_rd_valid``, ``fft_rd_data`` and ``fft_sym_ready`` are 0 from two cycles after it
                is sampled. Vectors and read requests are ignored. The ring keeps passing frames, and
                ``NODE_STATUS`` shows the reset (bit 0 while it lasts and 32 cycles after, bit 1 until
                a read that returns bit 0 = 0). Core-register requests get an error response
                meanwhile. Every lane set returns to its reset values, so the ring controller must
                write them again.
``ring_rst_n``  ``ring_out_valid`` is 0 from two ring cycles after it is sampled, and frames are lost.
                The core keeps running on its sets. A core access that the reset cuts off gives no
                response and must be read back. ``NODE_STATUS`` bit 1 reads 1 afterwards.
=============== ====================================================================================

Scan
====

Every flop of the block is on one of 11 chains. Chains 0 to 9 are in the
``clk`` domain and chain 10 in the ``ring_clk`` domain, and no chain crosses
domains. ``scan_in[i]`` and ``scan_out[i]`` are the ends of chain i. Each scan
flop gives its next neighbour its inverted output, so a chain of odd length
inverts from pin to pin. The chains include the spare flops (see Spare cells).
``scan_en`` must be held low in function and driven high for shift, when both
clocks run at 10 ns with 5 ns of external delay on every port
(``bfc_shift.sdc``). Inside the block ``scan_en`` reaches every scan flop and
every clock gate's test pin through its own buffer tree, so the parent drives
one pin. ``scan_en`` must fall within one shift period (10 ns) before the first
functional or capture edge: the block's flow times that fall at every scan
flop and clock gate, but its sign-off holds ``scan_en`` by case analysis and
does not.

From release 1.4 the chains follow the clock tree (specification, Scan), so
their contents and order change with every layout. ``bfc_chains.csv`` in the
views lists every flop with its chain, its place from ``scan_in`` and whether
the value at its scan input is inverted against ``scan_in``. Test patterns
must be made again from it for each release, and release 1.3.1's patterns do
not apply. The chains were traced and shifted by ``make check-scan`` on the
final netlist.

====== ============ ===== ========= ==================== ======================================================
chain  domain       flops of them   shift from pin to    first and last flop
                          spare     pin
====== ============ ===== ========= ==================== ======================================================
0      ``clk``      879   9         inverted             ``g_lane[0].u_lane.u_mac.out_sum_q[0]``, ``[1]``
1      ``clk``      880   12        not inverted         ``u_control.u_core_regs.g_lane[1].u_lane_config``
                                                         ``shadow_weights[125]``, ``shadow[61]``
2      ``clk``      880   0         not inverted         ``g_lane[0].u_lane.u_requant.saturated[1][0]``,
                                                         ``[1][1]``
3      ``clk``      880   19        not inverted         ``u_control.u_core_regs.g_lane[2].u_lane_config``
                                                         ``pending[52]``, ``pending[53]``
4      ``clk``      880   24        not inverted         ``g_lane[0]`` half-band ``g_channel[0].near[1]``,
                                                         ``near[3]``
5      ``clk``      880   0         not inverted         ``g_lane[1].u_lane.u_symbol_timing.out_sample[5]``,
                                                         ``[31]``
6      ``clk``      880   12        not inverted         ``g_lane[1].u_lane.u_resampler.out_q[15]``, ``[14]``
7      ``clk``      880   0         not inverted         ``g_lane[1]`` half-band ``g_channel[1].history[4][11]``,
                                                         ``history[6][11]``
8      ``clk``      880   16        not inverted         ``u_read_path.fft_rd_data[33]``, ``[75]``
9      ``clk``      880   52        not inverted         ``spare_06_flop_0``, ``u_read_path.request_lane[0]``
10     ``ring_clk`` 141   4         inverted             ``spare_30_ringflop_0``,
                                                         ``u_control.u_ring_node.ring_out_addr[2]``
====== ============ ===== ========= ==================== ======================================================

A chain's ends stand 14 to 81 um from its pins (chain 10 about 150 um, since
the ring node sits in the north-west corner). A parent that joins a block's
chain to another chain, its own or the other carrier's, needs a lock-up latch
or hold repair at the join, because the two ends' clocks differ by up to the
block's insertion delay.

Parent timing
=============

``make parent-timing`` times the die's two copies of the block (``u_carrier0``
and ``u_carrier1``) under one parent, at SS and FF, in ``func`` and ``shift``,
each corner in a session of its own. ``clk``, ``ring_clk``, ``scan_en``,
``rst_n`` and ``ring_rst_n`` come from one parent port each through one
BUFx4_ASAP7_75t_R that drives both copies, and every other port is a parent
port with the block's budgets. It times the parent flat, with each copy's
routed netlist and SPEF, and again with the SS and FF views in place of the
copies, and reports the difference for each port group. The run stops if a
copy's nets lack parasitics.

=============================== ========= ========= ========= =========
worst slack of either copy, ps  setup SS  hold SS   setup FF  hold FF
=============================== ========= ========= ========= =========
inside a copy                   +26.85    +19.16    +446.6    +9.06
``ant_*`` in                    +124.68   +49.56    +338.85   +7.99
``fft_*`` in                    +252.67   +31.59    +391.45   +6.85
``fft_*`` out                   +155.57   +79.15    +338.38   +35.45
``ring_*`` in                   +4,208.8  +39.55    +4,605.2  +11.22
``ring_*`` out                  +4,816.7  +84.55    +4,892.7  +39.92
=============================== ========= ========= ========= =========

Flat timing inside each copy equals the block alone in the same timer, so the
die costs the block no hold. On the inputs the views read at most 0.9 ps more
optimistic than flat. On the outputs they read up to 33.5 ps more pessimistic,
because flat timing credits the clock path that a copy's launch flop shares
with the parent's reference register, which a view cannot. The views give the
``clk`` insertion as late 340.4 ps and early 292.5 ps at SS, and 200.9 and
174.0 ps at FF, behind the driver. A parent that times the views against one
mean figure in place of that pair reads its inputs up to 24 ps optimistic at
SS, so it must use both.

Power and supply
================

The block has one supply pair, VDD and VSS, with 14 supply pin shapes each on
M9. Signals use M2 to M7, and M8 and M9 hold the block's mesh, so the parent
routes no signal over the block and joins its M9 mesh to the block's pins. The
figures below were measured at the typical corner on the testbench's workload
run. The SRAM share is the SRAM's typical Liberty power plus the 3 mW per SRAM
that the specification takes, so the power and the drop are estimates.

=========================================== =============== ================ ==============
figure                                      release 1.4     release 1.3.1    release 1.0
=========================================== =============== ================ ==============
block power on the workload                 31.2 mW         31.0 mW          51.3 mW
of which the six SRAMs                      19.0 mW         19.0 mW          34.9 mW
of which the spare flops' clock pins        0.18 mW         0.18 mW          none
of which leakage                            0.9 mW          0.9 mW           0.9 mW
worst static drop inside the block, VDD     5.89 mV (0.84%) 5.91 mV (0.84%)  6.45 mV (0.92%)
worst static drop inside the block, VSS     5.58 mV (0.80%) 5.58 mV (0.80%)  6.03 mV (0.86%)
=========================================== =============== ================ ==============

The power fell with the SRAM and register gates, but the worst drop lies in
the west part, among the MAC's registers and clock leaf buffers, which still
switch every cycle, so the drop fell far less than the power. The block's
current at the parent's grid is that of 31.2 mW at 0.70 V, about 45 mA on the
workload.

The specification allows 3% of static drop per rail, 21 mV at 0.70 V. The
figures above are the block's own drop with ideal supplies at its M9 pins. In
the parent the drop of the parent's grid at the block's pins adds to them, so
the parent may use at most 3% less the block's figure, about 14.5 mV on VDD,
or must give the block the figure it finds so that the block can hold a
tightened limit in its own sign-off.

Spare cells
===========

The block carries 37 clusters of spare cells for a fix found after the base
layers are frozen, to be made by changing metal only. They are fixed in place,
are not in the RTL and are part of every view: the netlist, the SPEF, the GDS
and the LEF's obstructions. ``make spares`` lists every cluster's place, kinds
and ties, and ``doc/layout_spares.png`` shows them over the placed cells. Nine
clusters stand in the west part, 22 in the band below the SRAM row and two in
each lane channel, on a grid of about 42.5 x 30 um that leaves no standard
cell more than 37.3 um from a spare of any kind.

Each cluster holds four scan flops (``SDFHx1_ASAP7_75t_L``), three each of
AND2, OR2, NOR2 and INV, two BUFx2, and one each of NAND2, AOI21, OAI21, XOR2
and XNOR2 (all ``_R`` cells), with a TIEHI and a TIELO of its own. Names give
the cluster and kind, ``spare_NN_KIND_INDEX`` (``spare_12_or2_2``), with the
ties ``spare_NN_tiehi`` and ``spare_NN_tielo`` on the nets ``spare_NN_high``
and ``spare_NN_low``. AND-like inputs are tied low and OR-like inputs high.
Gate outputs are open. The spare gates, ties and tie nets are dont-touch in
the database.

Spare flops are ordinary sinks of the ``clk`` tree, with SE on ``scan_en``, D
on the cluster's TIELO and their place in a scan chain, so their QN feeds the
next flop's SI. In the two clusters beside the ring node (``spare_29`` and
``spare_30``) two flops are on ``ring_clk`` and on chain 10 instead
(``spare_29_ringflop_0`` and so on). In function a spare flop loads 0 on
every edge, and in shift it passes the chain's data.

A metal-only change uses them as follows:

* It takes the gates and flops of the clusters nearest to the logic it
  changes, and moves each used input from its tie net to the new signal.
* A used flop keeps its clock, SE and place in the chain. Only its D moves to
  the new logic, and its QN gains the new loads beside the next flop's SI, so
  the clock tree and the chains stay as they are. QN is the inverted state.
* A used flop that stands for a register with a synchronous reset needs a
  reset gate on D, and one for a gated register a hold multiplexer of three
  gates from its QN (specification, Spare cells).
* Long nets get repeaters from the clusters' BUFx2 or inverter pairs.
* The changed block needs new views and a new sign-off, and the parent sees
  new timing models with the same pins.

Release 1.3.1 was such a change. It used 37 spares of eight clusters in the
south band for the half subframe bit and changed only the masks of M1 to M4
and V1 to V3. Release 1.4 holds that bit in its RTL, and its spares are the
grid, mix, ties, names and clock and chain hook-up of release 1.3 again, every
one unused (``make spares``: all 1,443 spare inputs tied in their own cluster,
no gate output loaded). ``make spares-used`` lists the spares that a later
change takes and those left in each cluster.

Keep-outs and abutment
======================

The die includes a margin of 1.08 um around the core, and the parent needs no
further halo for placement. The parent must leave M1 to M8 free over the block
and route to the pins from outside the die on their own layers. The DFE abuts
the west edge with no channel, so its output pins must follow the west pin
order and positions of ``bfc_pins.csv``. The FFT is across a channel on the
east side, level with the block's south band, because the east pins sit below
the SRAM row. The ring pins are in the north-west corner, west of the SRAM row.
When both instances of the die share one ring, the ring output of the first
feeds the ring input of the second, and each is addressed by its hop count. A
core reset of one instance leaves its ring node passing frames to the other,
while a ring reset of that instance drops them.

Not checked
===========

* The parent timing (see Parent timing) has no parent wires: each driver joins
  its pins directly. Its clock driver sweep ran at FF only, and it uses the
  layout tool's timer, which reads hold at FF 1.1 ps above sign-off on this
  layout.
* The SRAM figures rest on a typical-only view, so the setup and hold on SRAM
  paths, the power and the drop are estimates.
* The drop figures assume ideal supplies at the block's pins. No parent grid or
  bump plan was analysed.
* Capture-mode scan at speed and ATPG were not run. The chains were shifted in
  simulation only.
* Release 1.3.1's metal-only change was checked by sign-off on the patched
  layout alone, and no mask shop rules for its changed masks were applied
  beyond the kit's DRC deck.

Four-lane derivative bfc4
=========================

``bfc4`` is the block with four beam lanes, for a radio unit that forms four
beams. Its top module sets ``NUM_LANES`` = 4 on ``bfc``, so it has the
function, clocks, modes, resets and pin edges of ``bfc``, with a fourth lane,
eight ``fakeram7_256x256`` SRAMs and a larger die of 344.574 x 176.04 um. The
SRAMs stand in one row along the north edge as four facing pairs, lane 0 to
lane 3 from west to east, and each lane's logic stands under its pair
(specification, Floorplan, Four-lane floorplan). This section is complete in
itself for an integration of ``bfc4``. Its figures come from the layout of
run bfc4-final-5 unless another run is named.

Views
-----

``make views LEVEL=bfc4`` writes the views into ``build/bfc4/views``, made as
for ``bfc`` and named after the level: ``bfc4.gds``, ``bfc4.lef``,
``bfc4_ss.lib``, ``bfc4_ff.lib``, ``bfc4.v``, ``bfc4.spef``,
``bfc4_func.sdc``, ``bfc4_shift.sdc``, ``bfc4_pins.csv``, ``slices.tcl``,
``slices.rpt`` and ``bfc4_chains.csv``. Each timing model is written with
one corner loaded and without driving cells on the inputs. Every arc through
an SRAM rests on the SRAM's typical-only view and is an estimate at SS and FF.
``make check-views LEVEL=bfc4`` holds the views to the layout and the
constraints.

Ports and pins
--------------

The ports are those of ``bfc`` with three widths that follow the lane count:
``fft_rd_lane`` has three bits, ``fft_sym_ready`` four, and ``scan_in`` and
``scan_out`` thirteen, chains 0 to 11 on ``clk`` and chain 12 on
``ring_clk``. The interface description (Ports) gives every port, and its
Read port section the cycle-exact read and status behaviour.

Pins sit on M4 on the west and east edges and on M5 on the north and south
edges, on the track grid. West and east pins are counted from the south, north
and south pins from the west, and buses run in bit order, bit 0 first.
``bfc4_pins.csv`` and the LEF give every position.

===== ===== ===== ==================== ==========================================================================================================================
edge  pins  layer span                 order, first to last
===== ===== ===== ==================== ==========================================================================================================================
west  259   M4    the core height      ``ant_data[0]`` to ``ant_data[127]``, ``ant_valid``, ``slot_strobe``, ``slot_subframe``, ``ant_data[128]`` to ``ant_data[255]``
east  274   M4    below the SRAM row   ``fft_rd_data``, ``fft_rd_valid``, ``fft_sym_ready[0]`` to ``[3]``, ``fft_rd_en``, ``fft_rd_lane[0]`` to ``[2]``,
                                       ``fft_rd_addr``
north 102   M5    west of the SRAM row ``ring_in_addr``, ``ring_in_data``, ``ring_in_hop``, ``ring_in_resp``, ``ring_in_valid``, ``ring_in_write``, ``ring_clk``,
                                       ``ring_rst_n``, then the ``ring_out_*`` fields in the same order
south 29    M5    the core width       ``scan_in[12]``, ``scan_out[12]``, chains 0 to 5, ``rst_n``, ``clk``, ``scan_en``, chains 6 to 11
===== ===== ===== ==================== ==========================================================================================================================

On the south edge each chain's ``scan_in`` and ``scan_out`` pins stand
together, in chain order. The east pins stay below the SRAM row, whose lower
edge is at y = 90.96 um, and the north pins west of it, at x < 17.49 um.

FFT status reads
----------------

``fft_rd_lane`` codes 0 to 3 read the data of lanes 0 to 3, and code 4 is the
status code. A request sampled at edge t with code 4 and ``fft_rd_addr`` = w
below 4 returns lane w's status word in ``fft_rd_data[15:0]`` at t + 5, with
``fft_rd_valid`` high and the upper bits 0. With w at 4 or above, and with
codes 5 to 7 at any address, ``fft_rd_valid`` is low at t + 5, no SRAM is
enabled and ``READ_DROP_COUNT`` does not count the request. Data and status
words both come 5 cycles after the request, and data and status requests may
follow each other at every edge.

The status word is the one of two and three lanes (interface description,
Read port, Symbol status). The FFT reads a lane's word once after each rise of
the lane's ``fft_sym_ready``, before or between the symbol's 512 data reads,
and the word is held until the next rise. ``SYMBOL``, ``TAGS`` and ``BROKEN``
tell which symbol of which half subframe is ready and whether symbols were
discarded, ``NUM_15KHZ`` gives its numerology and ``SECOND`` its half of the
1 ms subframe, for which the slot timing must raise ``slot_subframe`` with the
strobe that starts each subframe.

Clocks
------

``clk`` (1.0 ns) must come from the same tree as the DFE's and the FFT's
clocks, and the parent balances its tree to the block's insertion delay,
because the port budgets count from the mean clock arrival at the block's
registers. ``ring_clk`` (10 ns) has no phase relation to ``clk`` and is only
taken by the ring node. In ``shift`` mode both clocks run at 10 ns. Each SRAM
and the groups of registers that load rarely are clocked through clock gates
inside the block, every gate open while ``scan_en`` is high, and the parent
sees only the ``clk`` pin.

``make check-clock LEVEL=bfc4`` on the layout of run bfc4-final-5 gives the
figures below, with its extracted parasitics and each corner in a session of
its own. An insertion delay is taken at the register clock pins with the 5%
variation derates, and its mean is the average of the early and the late mean.
The SRAM advance is taken without the derates, as the specification's bar of
at least 60 ps at FF is stated (specification, Sizes and margins, SRAM clock
advance). With the derates, the early registers against a late SRAM pin, it is
41.5 to 49.0 ps at FF.

========================================================= ================= =================
figure                                                    SS                FF
========================================================= ================= =================
``clk`` insertion delay, mean                             381.2 ps          219.2 ps
``clk`` insertion delay, earliest to latest register      339.7 to 421.8 ps 195.6 to 246.0 ps
``ring_clk`` insertion delay, mean                        103.4 ps          56.2 ps
``ring_clk`` insertion delay, earliest to latest register 93.5 to 113.4 ps  49.6 to 62.5 ps
SRAM clock pins ahead of the ``clk`` register mean        143.1 to 151.0 ps 68.7 to 75.8 ps
========================================================= ================= =================

The ``clk`` tree spreads over 82.1 ps at SS and 50.4 ps at FF across its
11,467 registers, and the ``ring_clk`` tree over 19.8 and 12.9 ps across its
149. The port budgets count from the mean, so a parent balanced to ``bfc``
moves its ``clk`` branch to ``bfc4`` by the difference of the two means, 31.3
ps at SS and 17.5 ps at FF. The clock pin transitions over which hold inside
the block stays met are given under Parent timing.

Port budgets
------------

The constraints assume the external delays below, with a minimum of 0 on every
port, taken from the clock edge at the block's boundary. They are those of
``bfc``, with the chain numbers of four lanes.

====================================================================== ============ ====== ============== =========
ports                                                                  clock        period external delay mode
====================================================================== ============ ====== ============== =========
``ant_*``, ``slot_*``                                                  ``clk``      1 ns   400 ps         ``func``
``fft_*``, in and out                                                  ``clk``      1 ns   450 ps         ``func``
``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` of chains 0 to 11 ``clk``      1 ns   500 ps         ``func``
``scan_en``, ``scan_in[12]``, ``scan_out[12]``                         ``ring_clk`` 10 ns  500 ps         ``func``
``ring_*``                                                             ``ring_clk`` 10 ns  5 ns           ``func``
``ring_*``, ``scan_in[12]``, ``scan_out[12]``                          ``ring_clk`` 10 ns  5 ns           ``shift``
every other port                                                       ``clk``      10 ns  5 ns           ``shift``
====================================================================== ============ ====== ============== =========

The DFE abuts the west edge, so its launch flop and the wire to the pin must
fit within 400 ps, and its clock must not lag the block's so far that the
block's port registers see a hold violation with a zero external delay. The FFT sits across a channel from the east edge, and the
wire across it with the FFT's launch or capture must fit within 450 ps in both
directions. The ring pins have half of the ring period on each side of the
block. The ring chain's ``scan_in[12]`` and ``scan_out[12]`` are timed on
``ring_clk`` in both modes. Sign-off holds ``scan_en`` at 0 in ``func`` and at
1 in ``shift`` by case analysis, and the timing views leave it free, so they
carry its checks against both clocks.

Resets
------

Both resets are synchronous and active low, and each must be held for at least
4 cycles of its clock. The parent delivers ``rst_n`` synchronized to ``clk``
and ``ring_rst_n`` to ``ring_clk``, and either can be asserted alone. A core
reset alone leaves the ring passing frames, and a ring reset alone leaves the
core running on its lane sets. The interface description (Resets) gives what
each reset does at the ports, cycle by cycle.

Scan
----

Every flop is on one of 13 chains, chains 0 to 11 in the ``clk`` domain and
chain 12 in the ``ring_clk`` domain, and no chain crosses domains.
``scan_in[i]`` and ``scan_out[i]`` are the ends of chain i. Each scan flop
gives its next neighbour its inverted output, so a chain of odd length inverts
from pin to pin. ``scan_en`` is held low in function and driven high for shift,
when both clocks run at 10 ns with 5 ns of external delay on every port. It
reaches every scan flop and every clock gate's test pin through its own buffer
tree, and it must fall within one shift period before the first functional or
capture edge.

The chains follow the clock trees, so their contents and order change with
every layout. ``bfc4_chains.csv`` in the views lists every flop with its
chain, its place from ``scan_in`` and whether the value at its scan input is
inverted against ``scan_in``, and test patterns must be made from it for each
layout. The table gives the chains of the layout of run bfc4-final-5, traced
from the final netlist and shifted through in simulation by ``make check-scan
LEVEL=bfc4`` and held to their rules by ``make check-chains LEVEL=bfc4``
(both passed). Flop names are given below ``u_bfc.`` and without the register
suffix that synthesis adds. The ends are the distances from the first flop to
``scan_in`` and from the last flop to ``scan_out``.

===== ============ ===== ======= ============== =============== =========================================================================================
chain domain       flops of them shift from pin ends from their first and last flop
                         spare   to pin         pins, um
===== ============ ===== ======= ============== =============== =========================================================================================
0     ``clk``      951   60      inverted       10.8 and 22.5   ``g_lane[0].u_lane.u_mac.copy_i[0]``, ``copy_i[1]``
1     ``clk``      956   20      not inverted   36.2 and 47.9   ``g_lane[0].u_lane.u_mac.active_weight[6][0]``, ``[6][1]``
2     ``clk``      956   12      not inverted   5.9 and 20.5    ``g_lane[0].u_lane.u_requant.g_channel[1].middle_part[0]``, ``low_part[0]``
3     ``clk``      956   28      not inverted   32.1 and 44.6   ``g_lane[0].u_lane.u_mac.term_apply``, ``g_lane[0].u_lane.u_requant.apply_pipe[2]``
4     ``clk``      956   8       not inverted   23.0 and 26.6   ``u_control.u_core_regs.u_overrun_count.value[5]``, ``g_lane[1].u_lane.u_mac.term_apply``
5     ``clk``      956   8       not inverted   8.7 and 20.4    ``g_lane[1].u_lane.u_mac.out_sum_q[0]``, ``[1]``
6     ``clk``      956   8       not inverted   21.6 and 35.0   ``g_lane[2].u_lane.u_mac.active_weight[6][0]``, ``[4][0]``
7     ``clk``      956   16      not inverted   28.6 and 53.9   ``g_lane[2].u_lane.u_resampler.u_nco.sine_negative``, ``sine_magnitude[2]``
8     ``clk``      956   32      not inverted   37.6 and 50.6   ``g_lane[3].u_lane.u_requant.valid_pipe[2]``, ``apply_pipe[2]``
9     ``clk``      956   8       not inverted   6.0 and 17.7    ``g_lane[3].u_lane.u_mac.copy_i[0]``, ``copy_i[1]``
10    ``clk``      956   5       not inverted   6.9 and 15.3    ``g_lane[3].u_lane.u_mac.term_i[0]``, ``term_i[1]``
11    ``clk``      956   35      not inverted   15.3 and 12.3   ``g_lane[3].u_lane.u_requant.g_channel[1].middle_part[17]``, ``high_part[11]``
12    ``ring_clk`` 149   12      inverted       91.5 and 103.1  ``u_control.u_ring_node.response_data[22]``, ``response_data[24]``
===== ============ ===== ======= ============== =============== =========================================================================================

The 240 spare flops on ``clk`` and the 12 on ``ring_clk`` are among the
counts. A parent that joins a chain to another chain, its own or the other
carrier's, needs a lock-up latch or hold repair at the join, because the two
ends' clocks differ by up to the block's insertion delay.

Ring chain ends in shift
~~~~~~~~~~~~~~~~~~~~~~~~

The ring node stands in the north-west corner and the ring chain's pins at
the west end of the south edge, so the ring chain's ends lie about twice as
far from their pins as the farthest core chain ends. ``make chain-ends
LEVEL=bfc4`` times both ends of every chain in the ``shift`` mode, with both
clocks at 10 ns (100 MHz) and 5 ns of external delay on every port, on the
layout of run bfc4-final-5 with its extracted parasitics, in the router's
timer. Wire is the routed length of the nets from the pin to the flop.

================================== ========== ============ ========
end                                hold at FF setup at SS  wire
================================== ========== ============ ========
``scan_in[12]`` to the first flop  +14.42 ps  +4,840.81 ps 99.0 um
last flop to ``scan_out[12]``      +74.32 ps  +4,758.23 ps 102.9 um
core chains' worst input           +13.48 ps  +4,709.25 ps 50.5 um
core chains' worst output          +37.66 ps  +4,650.91 ps 54.8 um
================================== ========== ============ ========

The core chains' worst come from chain 6 (input hold), chain 2 (output hold)
and chain 7 (setup and wire at both ends). The ring chain's ends are no worse
than any core chain's in either check, so the distance costs nothing in shift.
The long input wire delays the data by itself (29.5 ps at FF from the pin to
the first flop, through the input buffer alone), so that end needs no hold
buffer, where every core chain's input has one or two. Setup keeps over 4.6 ns
at every end, because the ports take half of the 10 ns shift period.

Parent timing
-------------

``make parent-timing LEVEL=bfc4`` times two copies of ``bfc4`` under one
parent, as for ``bfc``: flat with each copy's routed netlist and SPEF and
again with the SS and FF views, at SS and FF, in ``func`` and ``shift``, with
``clk``, ``ring_clk``, ``scan_en``, ``rst_n`` and ``ring_rst_n`` from one
BUFx4_ASAP7_75t_R each that drives both copies. Its bars are those of ``bfc``:
hold inside a copy at least 0 over the clock pin sweep, and no view more than
5 ps optimistic against flat timing.

On the layout of run bfc4-final-5, in ``func``:

=============================== ========= ========= ========= =========
worst slack of either copy, ps  setup SS  hold SS   setup FF  hold FF
=============================== ========= ========= ========= =========
inside a copy                   +25.45    +17.22    +453.30   +8.53
``ant_*`` in                    +129.00   +63.85    +334.32   +17.18
``fft_*`` in                    +250.97   +60.16    +390.83   +11.28
``fft_*`` out                   +188.34   +80.98    +349.25   +34.49
``ring_*`` in                   +4,269.4  +50.55    +4,624.8  +14.41
``ring_*`` out                  +4,767.6  +115.21   +4,874.5  +52.70
=============================== ========= ========= ========= =========

Inside a copy the figures are those of the block alone in the same timer. Hold
inside a copy stays at +6.5 ps or more at all 16 points of the clock pin sweep,
with transitions of 14.4 to 188.5 ps at the block's pins. On the inputs the
views read at most 0.7 ps more optimistic than flat. On the outputs they read
up to 22.9 ps more pessimistic, for the reason given for ``bfc``. The views give
the ``clk`` insertion as late 372.0 ps and early 321.6 ps at SS, and 219.0 and
190.3 ps at FF, behind the driver. A parent that times the views against one
mean figure reads its inputs about 25 ps optimistic at SS, so it must use both.

Power and supply
----------------

The block has one supply pair, VDD and VSS, with 16 supply pin shapes each on
M9. Signals use M2 to M7, and M8 and M9 hold the block's mesh, so the parent
routes no signal over the block and joins its M9 mesh to the block's pins. The
derivative's power budget on the four-lane workload is 50.0 mW. The
specification allows 3% of static drop per rail, 21 mV at 0.70 V, shared
between the block and the parent's grid.

The figures below come from sign-off run bfc4-signoff-4 on the layout of run
bfc4-final-5, at the typical corner on the four-lane workload. The SRAM share
is the SRAM's typical Liberty power plus the 3 mW per SRAM that the
specification takes, so the power and the drop are estimates.

=========================================== ============
figure                                      ``bfc4``
=========================================== ============
block power on the workload                 41.30 mW
of which the eight SRAMs                    25.25 mW
of which leakage                            1.12 mW
worst static drop inside the block, VDD     4.07 mV (0.58%)
worst static drop inside the block, VSS     4.12 mV (0.59%)
=========================================== ============

The parent may use at most 3% less the block's own drop at the block's pins,
or must give the block the drop that it finds there so that the block can hold
a tightened limit in its own sign-off.

Spare cells
-----------

The block carries 63 clusters of spare cells for a fix made by changing metal
only. They are fixed in place, are not in the RTL and are part of every view.
Twelve clusters stand in a column of their own in the west part, two in each
lane channel and 43 in the band below the SRAM row. ``make spares LEVEL=bfc4``
on the layout of run bfc4-final-5 lists every cluster and passes: all 2,457
spare inputs are tied within their own cluster, no gate output is loaded,
every spare cell is fixed, and no standard cell is more than 35.1 um from a
spare of any kind (33.4 to 35.1 um by kind, against the 40 um of the
specification, Floorplan, Spare cells, Grid and distance).

Each cluster holds four scan flops (``SDFHx1_ASAP7_75t_L``), three each of
AND2, OR2, NOR2 and INV, two BUFx2, and one each of NAND2, AOI21, OAI21, XOR2
and XNOR2 (all ``_R`` cells), with a TIEHI and a TIELO of its own. Names give
the cluster and kind, ``spare_NN_KIND_INDEX``, with the ties ``spare_NN_tiehi``
and ``spare_NN_tielo``. AND-like inputs are tied low, OR-like inputs high, and
gate outputs are open. Spare flops are ordinary sinks of the ``clk`` tree with SE on
``scan_en``, D on the cluster's TIELO and a place in a core chain. The six west
clusters beside the SRAM row (``spare_49`` to ``spare_54``) give two of their
four flops to ``ring_clk`` and chain 12 instead (``spare_49_ringflop_0`` and
so on), and every cell of the ring node is within 11.8 um of one of these 12
flops. A metal-only change takes the spares nearest to the logic that it
changes and moves each used input from its tie to the new signal. A used flop
keeps its clock, SE and place in its chain, and only its D moves to the new
logic, so the clock trees and the chains stay as they are. A flop that stands
for a register with a synchronous reset needs a reset gate on D, and one for a
gated register a hold multiplexer from its QN (specification, Floorplan, Spare
cells). The changed block needs new views and a new sign-off, and the parent
sees new timing models with the same pins.

Keep-outs and abutment
----------------------

The die includes a margin of 1.08 um around the core, and the parent needs no
further halo for placement. The parent must leave M1 to M8 free over the block
and route to the pins from outside the die on their own layers. The DFE abuts
the west edge with no channel, so its output pins must follow the west pin
order and positions of ``bfc4_pins.csv``. The FFT is across a channel on the
east side, level with the block's south band, because the east pins sit below
the SRAM row. The ring pins are in the north-west corner, west of the row.

Not checked
-----------

* The parent timing and the power and drop figures above are still to be
  filled from their runs on the layout of run bfc4-final-5.
* The clock figures and the ring chain's end timing come from the router's
  timer with the layout's extracted parasitics, not from sign-off.
* The SRAM figures rest on a typical-only view, so the setup and hold on SRAM
  paths, the power and the drop are estimates.
* Capture-mode scan at speed and ATPG were not run. The chains were shifted in
  simulation only.
* The hand-off views of run bfc4-final-5 were not built or checked for these
  notes.
