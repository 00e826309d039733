Symbol status ECO
=================

Release 1.2 adds the status read of the FFT port (interface description, Read
port, Symbol status), which closes design review row C3 for three lanes. It was
made as a functional ECO on release 1.1's routed layout, with every other cell
held in size and place: the RTL first, then a patch between the routed netlist
and the changed RTL's netlist, placed, hooked to the clock tree and the scan
chains, routed and repaired on the patched paths. The sign-off run of the
patched layout is signoff-7 (``signoff run --record``). Release 1.2.1 keeps
the same patch as an ECO apart from the frozen tree and gives its flops clock
leaves of their own (runs/eco_clock_margins.rst).

Start
-----

``make start`` takes the files of commit dcd6567 from git into
``build/release-1.1/src`` and runs that commit's flow to its final stage in
``build/release-1.1/bfc``. The rebuilt DEF and netlist were byte-identical to
those of signoff-6, the release 1.1 layout. ``[frozen]`` in
``signoff/bfc.toml`` compares the patched layout with that DEF.

Patch
-----

Synthesis of the changed RTL, with the release flow's settings, gives 46,783
cells against 46,275. ``flow/eco_patch.py`` simulates the start's routed
netlist and the new netlist on the same 4,096 random words (a quarter of the
bits uniform, the rest with rare ones and zeros, so that a saturated counter
occurs), with every register, input and SRAM output a source keyed by its name.
A flop, clock gate enable, SRAM input or output whose input word differs, or
that is new, is a changed sink. Its cone is copied from the new netlist back to
the first nets that the start already has with the same word and the same
support, and the start gates that then drive nothing are swept.

The first patch matched nets on their words alone, and took the
``SHORT_SYMBOLS`` counter's saturating enable for the plain broken-symbol
event, since the counter never saturated on random words. Sign-off's
equivalence (build eco1) found the next states of eight broken counts
different::

    fail registers: 8 of 8793 registers' next states differ from the synthesised netlist:
      u_read_path.g_status[0].u_status.broken_count[0], ...

With the support required and the rare values added, the patched netlist's
9,186 sinks simulate equal to the new netlist's, and sign-off proves it.

================================ ====== ==================================================
kind                             cells  what
================================ ====== ==================================================
status flops (SDFH)              72     63 status and count registers, 9 status selects
logic copied from synthesis      242    83 INV, 32 OA332, 25 AO32, 18 AO21, 18 AND2,
                                        15 OA211, 11 NOR2, 11 OAI22 and 29 others
inverters for complement nets    3
repair buffers                   7      6 slew buffers on new nets, 1 hold buffer
added in all (``cells_added``)   324    goal at most 463 (1% of the design's cells)
swept start gates                89     73 INV, 14 OA332, 1 OA222, 1 AND4 of the old
                                        east select (``cells_removed``)
================================ ====== ==================================================

Sixteen start pins moved to patch nets: the D inputs of ``east_data[15:0]``
other than bits 6 and 7, which the status word leaves at 0, the D input of
``east_ok`` and the enable of the east stage's clock gate. The patch reuses 108
start nets.

Placement, clock and scan
-------------------------

The new cells start at the mean place of the cells on their nets and are
legalized with every start cell locked. The legalizer moved them 260 um in all,
at most 9.6 um, and no start cell (``cells_moved`` 0, ``cells_resized`` 0).
The patch cells lie between x = 97.7 and 252.0 um and y = 54.3 and 105.3 um,
most of them in the band below the lane 1 SRAMs; the flops lie between
x = 131.7 and 205.0 um just below the SRAM row (doc/layout_patch.png, patch
cells red, repair buffers cyan).

Each new flop joins the leaf net of the nearest flop on the free core clock,
takes that flop's scan enable net and stands in its chain just ahead of it.
The first hook-up put 34 and 29 new flops on two leaves of 5 flops each, which
then arrived about 45 ps later, and left a scan path into one of their own
flops 0.25 ps above hold in the flow. A leaf now takes new flops only up to
the tree's cluster size of 20 sinks, which spread them over eleven leaves
(build eco2) and gave +4.8 ps in the flow. A trial with at most two new flops
a leaf (build eco3, 37 leaves) gave +1.9 ps and was not kept. The chains 6, 7
and 8 grew to 879, 889 and 878 flops, and chains 6 and 7 now invert from pin to
pin (``make check-scan``: every chain shifted with 0 mismatches).

Routing and repair
------------------

Only the 486 nets whose pins changed lost their wires. Global routing ran
incrementally and left 56 gcell edges over the adjusted capacity, all with free
tracks (five in release 1.1), and detailed routing ended with 0 violations; the
router also
moved neighbouring wires, so sign-off counts 1,389 rerouted nets. The repair
stage held every start cell in size and place and worked with a hold margin of
-0.1 ps, since the layout tool pads every end that meets hold by less than
about 7 ps at any margin of 0 or more (329 buffers at 0, 648 at 2, most of them
on start paths). It found no setup miss, fixed 7 slew misses on new nets and
added one hold buffer.

Results
-------

Sign-off of the patched layout (signoff-7), frozen and equivalence items::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 89 changes
            note: clock_tree: frozen.except allows 72 changes
    ports, pins, pin_order, outline, placement, clock_tree: 0 changes
    listed: 0 frozen.except names that match no change
    registers pass 8793 of 8793 registers' next states proved equal to the synthesised netlist
    macros pass 1602 of 1602 macro inputs proved equal to the synthesised netlist
    goals: cells_added 324 (at most 463), cells_moved 0 (at most 0)
    SIGNOFF PASS bfc: 30 passed; not applicable: antenna, rebuilt, levels, record


=============================== ========================= =========================
figure                          signoff-6 (release 1.1)   signoff-7 (release 1.2)
=============================== ========================= =========================
verdict                         PASS, 29 passed           PASS, 30 passed
setup slack, func, SS / TT / FF +25.9 / +244.4 / +320.5   +25.9 / +244.9 / +319.6
hold slack, func, FF / TT / SS  +6.5 / +13.9 / +18.8      +3.6 / +11.8 / +17.9
setup slack, shift, SS          +4.26 ns                  +4.26 ns
``clk`` insertion, SS / FF      347.0 / 199.2 ps          347.4 / 199.4 ps
port registers' skew, SS / FF   13.5 / 10.3 ps            24.1 / 14.6 ps
SRAM clock advance, FF          83.6 to 89.9 ps           83.8 to 90.1 ps
  with 5% variation             59.9 to 66.5 ps           60.1 to 66.7 ps
power on the workload           30.44 mW                  30.60 mW
static drop, VDD / VSS          0.86% / 0.81%             0.86% / 0.81%
synthesized cells               46,275                    46,783
utilization                     55.9%                     56.0%
frozen                          not run                   7 of 7, 324 added, 89
                                                          removed, 0 resized, 0 moved
coverage, mutants               100/100, 29/30 and 20/20  100/100, 29/30 and 20/20
=============================== ========================= =========================

``make eco-paths`` gives the worst slack into the pins that the patch drives
(its flops' data and scan inputs, the moved pins and the scan inputs that its
flops feed), on the flow's extraction, the worse of SS and FF::

    patched layout: setup 29.9 ps at u_read_path.g_status[2].u_status.held_symbol[4]/D (178 pins)
                    hold 9.4 ps at u_read_path.g_status[0].u_status.held_symbol[0]/SI
    start layout:   setup 209.7 ps at u_read_path.east_data[4]/D (16 pins)
                    hold 40.9 ps at u_read_path.east_ok/D

The worst hold in sign-off, +3.6 ps at FF, is on a start path: a half-band
register into ``g_lane[1].u_lane.u_resampler.out_q[1]``, whose leaf
(``clknet_leaf_151_clk``) took four new flops, so its capture edge comes
later. The next ones (``lane_hit[1][0]`` to ``lane_hit[2][0]``, +4.4 ps, and a
scan path into ``fft_rd_valid``, +5.3 ps) sit on leaves that took new flops as
well. The port skew rose the same way: ``fft_sym_ready[0]``'s leaf took new
flops and arrives 24.1 ps after the mean at SS (at most 50 ps). No start path
was repaired. The worst setup into an SRAM input fell from +237.3 to +208.5 ps
at SS (``make sram-paths``) for the same cause: lane 1's write flag sits on
``clknet_leaf_158_clk``, which took 11 new flops (9 sinks before, 20 after) and
arrives 21 ps later.

Power rose by 0.16 mW (``scripts/power_groups.py`` on signoff-7's table): the
63 status registers on the free clock take 0.08 mW, the clock buffers 1.81 mW
against 1.76, the combinational cells 5.67 mW against 5.66. Gating the status
registers would add clock gates to the frozen tree, and was not done.

Release run
-----------

Run release-4 cloned commit 09331f0 beside the lock with an empty build
folder. ``make signoff`` rebuilt the start layout and the ECO, with a final DEF
byte-identical to signoff-7's, and ran the whole sign-off and ``make checks``;
``signoff run signoff/bfc.toml --release`` ran beside it::

    make signoff:  SIGNOFF PASS bfc: 31 passed; not applicable: antenna, rebuilt, levels
                   checks: 6 passed, 0 failed
    --release:     SIGNOFF PASS bfc: 31 passed; not applicable: antenna, rebuilt, levels

The figures equal signoff-7's. ``make faults`` on the signoff-7 layout gave
8 of 8, and CI (``.ci/run`` with an empty environment and home) passed on a
fresh clone of commit d26e757, 8 passed, 0 failed.

Not run, and weaknesses
-----------------------

* No start path was repaired, and none misses, but three hold paths into flops
  on leaves that took new flops lost 2 to 3 ps of their margin.
* Chains 6 and 7 invert from pin to pin since the new flops joined them; a
  parent's test patterns must follow the chains of the release 1.2 netlist.
* The status registers are on the free clock, so they are not gated.
* The highest clock pin slew at TT is 58.2 ps, against a limit of 60 ps, at
  ``u_read_path.g_status[1].u_status.held_symbol[3]``, a new flop hooked to
  ``clknet_leaf_154_clk``, whose flop nearest to it stands 34 um away.
* The patch's matching is a random simulation; its result rests on sign-off's
  equivalence, which proved it, and not on the script.
* The bench runs three lanes, so the status read with two lanes and its
  absence with four are in the reference model only.
