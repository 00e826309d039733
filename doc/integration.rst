=================
bfc integration
=================

The bfc block is delivered as a hardened macro for the digital front end of
the radio unit. Each instance serves one 100 MHz carrier, and the die holds two.
The block is flat and contains six ``fakeram7_256x256`` SRAMs. It takes antenna
vectors from the DFE on its west edge, gives finished symbols to the FFT on its
east edge, and joins the configuration ring on its north edge. Its function,
ports and registers are described in the specification (doc/spec.rst) and the
interface description (doc/interface.rst).

Views
=====

======================= =========================================================================== ======================
view                    content                                                                     corners or modes
======================= =========================================================================== ======================
GDS                     the merged layout, cells and SRAMs included
abstract LEF            outline, pins, obstructions on M1 to M7, supply pins on M9
Liberty                 timing model of the block                                                   SS and FF, ``func``
netlist                 Verilog after routing, with scan flops and chains
SPEF                    parasitics of the routed block                                              SS and FF
SDC                     the block's constraints                                                     ``func`` and ``shift``
slice script and report placement of the datapath slices and each register's distance from its slot
======================= =========================================================================== ======================

The views are built from the routed layout by the project's Makefile. Each
timing view is written in a session with one corner loaded, from constraints
without a driving cell on the clock pins, so no clock-port drive delay is
counted into its arcs. The SRAM model is typical only, so every arc through an
SRAM is an estimate at SS and FF.

Pins
====

Pins sit on M4 on the west and east edges and on M5 on the north and south
edges, spread evenly on the track grid over the span given below. The abstract
LEF gives every position. Buses run in bit order, bit 0 first.

===== ==================== ===========================================================================================================================================================================================
edge  span                 order, first to last
===== ==================== ===========================================================================================================================================================================================
west  the core height      ``ant_data[0]`` to ``ant_data[127]``, ``ant_valid``, ``slot_strobe``, ``slot_subframe``, ``ant_data[128]`` to ``ant_data[255]``
east  below the SRAM row   ``fft_rd_data``, ``fft_rd_valid``, ``fft_sym_ready``, ``fft_rd_en``, ``fft_rd_lane``, ``fft_rd_addr``
north west of the SRAM row ``ring_in_addr``, ``ring_in_data``, ``ring_in_hop``, ``ring_in_resp``, ``ring_in_valid``, ``ring_in_write``, ``ring_clk``, ``ring_rst_n``, then the ``ring_out_*`` fields in the same order
south the core width       ``scan_in[10]``, ``scan_out[10]``, chains 0 to 4, ``rst_n``, ``clk``, ``scan_en``, chains 5 to 9
===== ==================== ===========================================================================================================================================================================================

West and east pins are counted from the south, north and south pins from the
west. On the south edge each chain's ``scan_in`` and ``scan_out`` pins stand
together, in chain order.

Clocks
======

``clk`` (1.0 ns) must come from the same tree as the DFE's and the FFT's
clocks. The block's port registers are clocked near the block's mean clock
arrival, and the Liberty view gives that insertion delay, so the parent
balances its tree against it. ``ring_clk`` (10 ns) has no phase relation to
``clk`` and is only taken by the ring node. In ``shift`` mode both clocks run at
10 ns.

The figures below are the mean clock arrival at the port registers of the
signed-off layout, measured in signoff-2.

======================================= ========
figure                                  value
======================================= ========
clock insertion delay, ``clk``, SS      347.1 ps
clock insertion delay, ``clk``, FF      200.8 ps
clock insertion delay, ``ring_clk``, SS 86.7 ps
======================================= ========

Resets
======

Both resets are synchronous and active low. The parent must deliver ``rst_n``
already synchronized to ``clk`` and ``ring_rst_n`` to ``ring_clk``, because the
block registers each only in its own domain. Either can be asserted alone. The
block's behaviour in each case, and the minimum pulse, are given in the
interface description, section Resets.

Port budgets
============

The block's constraints assume the external delays of the specification's
Port budgets table, with a minimum of 0 on every port. The neighbours must meet
them:

* The DFE abuts the west edge. Its launch flop and the wire to the block's pin
  must fit within the west input delay, and its clock must not lag the block's
  so far that the block's port registers see a hold violation with a zero
  external delay.
* The FFT sits across a channel from the east edge. The wire across the channel
  and the FFT's launch or capture must fit within the east delay, in both
  directions.
* The ring pins have half of the ring period on each side of the block.

Power
=====

The block has one supply pair, VDD and VSS, with its supply pins on M9. Signals
use M1 to M7 only, and M8 and M9 hold the block's mesh, so the parent routes no
signal over the block and connects its M9 mesh to the block's pins. The SRAM
power used for the figures below is discussed in the specification, section IR
drop.

The figures below were measured in signoff-2 at the typical corner on the
testbench's workload run. The SRAM power in them comes from the SRAM's typical
Liberty view, so they are estimates.

========================================== ================================
figure                                     value
========================================== ================================
block power on the workload, both supplies 51.8 mW
worst static drop inside the block         6.59 mV on VDD (0.94%)
========================================== ================================

The static drop limit of the specification is shared between the parent and
the block, because the drop of the parent's grid at the block's pins adds to
the block's own. The parent finds its own drop at the block's pins with the
block's current and gives the block the rest of the limit, which the block then
holds as a tightened limit in its own sign-off.

Scan
====

Every flop of the block is on one of 11 chains. Chains 0 to 9 are in the
``clk`` domain and chain 10 in the ``ring_clk`` domain, and no chain crosses
domains. ``scan_in[i]`` and ``scan_out[i]`` are the ends of chain i.
``scan_en`` must be held low in function and driven high for shift, when both
clocks run at 10 ns. Inside the block ``scan_en`` reaches every scan flop and
every clock gate's test pin through its own buffer tree, so the parent drives
one pin.

The chain lengths are those of the signed-off netlist, as traced by ``make
check-scan``.

====== ============ =====
chain  domain       flops
====== ============ =====
0 to 8 ``clk``      855
9      ``clk``      854
10     ``ring_clk`` 136
====== ============ =====

Abutment
========

The DFE abuts the west edge with no channel, so its output pins must follow
the west pin order and positions of the block's LEF. The FFT is across a
channel on the east side, level with the block's south band, because the east
pins sit below the SRAM row. The ring pins are in the north-west corner, west
of the SRAM row. When both instances of the die share one ring, the ring output
of the first feeds the ring input of the second, and each is addressed by its
hop count. A core reset of one instance leaves its ring node passing frames
to the other, while a ring reset of that instance drops them.
