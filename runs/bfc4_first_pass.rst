Four-lane derivative, first pass and RTL freeze
===============================================

``bfc4`` is ``bfc`` with four lanes and eight SRAMs, as its own level (specification, Four-lane
derivative). This record covers its first synthesis, the floorplan and its review, placed timing,
the first full pass to sign-off in every mode, and the freeze of its RTL and outline. ``bfc`` itself
stays release 1.4's layout. All ``bfc4`` runs use the flow's six threads.

First synthesis
---------------

``make synth LEVEL=bfc4`` at commit 748a1a4 synthesized the wrapper ``bfc4`` with the status read at
code 4 and 13 scan ports. Against the lane count run of runs/synth_lanes.rst (four lanes on the RTL of
the first freeze, commit 7996f44) and release 1.4's ``bfc``:

============================= ============== =========== =================
figure                        lane count run ``bfc4``    ``bfc`` (1.4)
============================= ============== =========== =================
standard cells                61,490         62,304      46,688
registers                     11,223         11,364      8,792
clock gates                   62             102         77
standard-cell area            8,965.7 um2    9,044.9 um2 6,827.9 um2
worst slack at SS (synthesis) -97.6 ps       -156.6 ps   not recorded here
============================= ============== =========== =================

The 814 cells and 141 registers more than the lane count run come from the changes since the first
freeze (the status read, the half subframe bit, the apply count), and the 40 clock gates more from
the SRAM and read data gates of release 1.1's power recovery. ``bfc4`` has 1.33 times ``bfc``'s
cells. Synthesis times the half-band's longest path before any sizing, which placement repairs.

Floorplan
---------

The base floorplan does not hold eight SRAMs in its west part, so ``bfc4`` keeps the SRAM row, with
four facing pairs, and moves each lane's MAC and requantizer band under its own pair (specification,
Four-lane floorplan). The first outline (run bfc4-place-1, 343.062 x 171.72 um) was sized from the
netlist without the spare cells, and the starting utilization came out at 53.3% without them. The
outline was then derived with the spares' 165.8 um2 counted, which gives 342.414 x 173.88 um (1.97:1)
and 53.0% with the spares (specification, Sizes and margins, Outline). The west part is 16.4 um and
the south band 89.88 um high.

============ ===================================================== ====== ===== ======== ==========
run          change                                                setup  hold  overflow area
============ ===================================================== ====== ===== ======== ==========
bfc4-place-1 first outline, placement (ideal clocks)               +14.46 +6.82          32,979 um2
bfc4-grt-1   first outline, global route                           +21.42 +4.67 30       33,278 um2
bfc4-grt-2   outline with the spares, the layout that was reviewed +22.86 +1.65 5        33,268 um2
bfc4-grt-3   after the review's fixes                              +24.60 +3.31 7        33,351 um2
bfc4-grt-4   ring node held to the west part                       +21.48 +4.15 7        33,348 um2
bfc4-grt-5   ring spare flops in every west cluster by the row     +27.42 +1.27 7        33,349 um2
============ ===================================================== ====== ===== ======== ==========

Setup is the worst slack at SS and hold at FF in ps, in the flow's timer with estimated wires and the
clock tree from the global route on. Overflow counts the tracks over the capacity left after the
layer adjustments, all on gcell edges that still had free tracks.

On bfc4-grt-1 all 29 edges over the adjusted capacity stood at the mouths of the channels of lanes 1
and 2, where the read data of the western lanes passes the east output stage. The floorplan was
reviewed on bfc4-grt-2 (design review, Review of the four-lane floorplan, L1 to L7). Its serious
finding was that the spare grid's first column fell east of the SRAM row's west edge, so that the west
part had no spare cluster and no spare flop on ``ring_clk``. The fixes in bfc4-grt-3 give the west
part a column of clusters of its own, put each lane's sample and weight copies and its active weights
in its band, place the synchronizers' stages together and the output registers at their pins, and
keep the SRAM clock trunk below the row. Lane 3's copy to product path went from +22.9 to +52.5 ps.

The first routed layout (bfc4-final-1, from bfc4-grt-3) still had the ring node's access registers
in lane 0's channel, 97.5 um from the nearest spare flop on ``ring_clk``, and ``make spares`` failed
on it. A placement region holds the ring node to the west part beside the row (bfc4-grt-4). The node
then gathered at the region's south end, 55 um from the northern clusters' ring flops, so every west
cluster beside the row gives flops to ``ring_clk`` (bfc4-grt-5). ``make spares`` then passes, with
every kind within 35.2 um and the ring flops within 14.0 um of the ring node.

Placed timing stayed within 1 ps of the period at every stage (the worst, -0.24 ps at placement
with ideal clocks on bfc4-final-4's placement), against the 5% that would call for an RTL change.

First full pass
---------------

bfc4-final-1 was routed, filled and streamed, and ``signoff run signoff/bfc4.toml`` judged it in both
modes at SS, TT and FF (run bfc4-signoff-1, 66 minutes beside other runs)::

    PASS  bench        15 of 15 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 99 s
    PASS  mutants      2 of 2 items passed, 299 s
    PASS  rtl          7 of 7 items passed, 2000 s
    PASS  slack        36 of 36 items passed, 2105 s
    PASS  clocks       16 of 16 items passed, 3689 s
    PASS  ir           2 of 2 items passed, 3856 s
    PASS  goals        10 of 10 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bfc4: run once with --record, and commit it
    SIGNOFF FAIL bfc4 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Every check but the record passed. The record failed as it must on a level's first run, since
runs/signoff.csv had no row for ``bfc4``. No failure called for an RTL change.

================================== =================== ========================
figure                             bfc4-signoff-1      ``bfc`` signoff-12
================================== =================== ========================
setup at SS, func                  +32.48 ps           +31.98 ps
hold at FF, func and shift         +8.16 ps            +7.95 ps
port skew                          9.1 ps              8.3 ps
clock pin slew (TT)                30.9 ps             27.5 ps
power on the workload              41.59 mW            31.21 mW
static drop                        0.73%               0.84%
placed cells                       71,981              52,821
utilization                        56.0%               55.9%
wire length                        657,093 um          not in this table
routing and DRC violations         0                   0
================================== =================== ========================

Power is the four-lane workload's (``+test=workload_lanes4``), 25.2 mW of it in the SRAMs, within the
derivative's own budget of 50.0 mW. The workload, coverage (878 of 878 lines, 532 of 532 branches)
and mutants (30 of 30 and 20 of 20) are the four-lane bench's.

Second pass
-----------

bfc4-final-3, with the review's fixes, the ring node's region and the ring spare flops, was judged
with ``--record`` (run bfc4-signoff-2)::

    PASS  slack        36 of 36 items passed, 2256 s
    FAIL  goals        10 of 11 items passed, 0 s
            fail port_skew_ns: 0.027717 (at most 0.0155)
    SIGNOFF FAIL bfc4 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, record

Setup came out at +35.99 ps and hold at +6.90 ps, and the port registers' skew at 27.7 ps against
the 15.5 ps goal, where bfc4-signoff-1 had 9.1 ps. The input register's 16 northern bits took their
clock 26 ps later than the rest, from a leaf buffer at (51.9, 168.8) um in lane 0's channel, 48 um
east of them. The placement region that holds the ring node is a fence that no other cell may
enter, and it reached the core's west edge, so the legalizer had found no place for the leaf
buffer beside its input register bits. The region now starts 6 um off the west edge, which leaves
the input register's column and its clock leaves outside it.

Third pass
----------

With that region the layout was built again from placement (runs bfc4-grt-6 and bfc4-final-4:
placement at -0.24 ps with ideal clocks, global route +24.38 ps with 3 tracks over the adjusted
capacity, routed with no violation). Sign-off's clocks check alone gave a port skew of 9.8 ps, and the
whole run with ``--record`` (run bfc4-signoff-3, 45 minutes) passed::

    PASS  slack        36 of 36 items passed, 1417 s
    PASS  clocks       16 of 16 items passed, 2558 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       3 of 3 items passed, 96 s
    SIGNOFF PASS bfc4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

It wrote ``bfc4``'s rows into runs/signoff.csv, so the record check has a row to hold the next run to.

================================== ================ ================ ================
figure                             bfc4-signoff-1   bfc4-signoff-3   ``bfc`` signoff-12
================================== ================ ================ ================
setup at SS, func                  +32.48 ps        +25.09 ps        +31.98 ps
hold at FF, func and shift         +8.16 ps         +8.18 ps         +7.95 ps
port skew                          9.1 ps           9.8 ps           8.3 ps
clock pin slew (TT)                30.9 ps          30.8 ps          27.5 ps
power on the workload              41.59 mW         41.40 mW         31.21 mW
static drop                        0.73%            0.59%            0.84%
placed cells                       71,981           71,663           52,821
die area                           60,658.8 um2     60,658.8 um2     45,679.4 um2
================================== ================ ================ ================

The own checks on bfc4-final-4 passed: the floorplan and scan targets (``make check``), the
chains, the scan shift through all 13 chains, the layout check (starting utilization 52.7% without
the spares, 55.2% placed), the spare report and the SRAM clock advance at FF of 104.6 to 111.5 ps
(76.3 to 83.5 ps with the variation) against 60 ps.

Hold buffers
------------

bfc4-final-1 has 1,420 hold buffers, bfc4-final-3 1,563 (1,258 of them the kit's HB4xp67) and
bfc4-final-4 1,447, against 464 in release 1.4's ``bfc``. ``make hold-buffers LEVEL=bfc4`` on bfc4-final-3 sorts them by class
(slack without the buffers, worst over each class, in ps)::

    class                       chains  buffers   at FF   at SS
    shift paths                     61       63   -30.8   -17.0
    func: SRAM rd_out             1024     1024   +59.4   -25.8
    func: registers                 65       65    +2.0   +20.6
    func: input port               274      411   -32.0   -15.8

Two thirds are on the read data paths from the SRAMs' ``rd_out`` pins, one buffer on each of the 1,024
lane read data bits, all added at the clock tree stage. They are not needed at FF (+59.4 ps without
them) but are at SS, where every one misses hold by 20.2 ps on average without its buffer: the SRAM
branch leads the read data registers by 201 ps of nominal skew at SS, against the 60 ps at FF that
the SRAM inputs need. The clock tree stage adds delay ahead of the register tree until the advance at
FF is 75 ps on estimated wires, and the routed advance came out at 102.7 to 109.7 ps at FF (``make
check-clock`` on bfc4-final-1), larger than at three lanes (87.8 to 94.0 ps), where 224 such buffers
stand. The 411 on west and east input ports cover real misses at FF, as at three lanes. Trimming the
SRAM branch's lead at SS is left to the closure of ``bfc4``.

RTL freeze
----------

The first full pass called for no RTL change, so the RTL of commit 748a1a4 was frozen and the outline
with it (specification, Four-lane derivative freeze). ``signoff/bfc4.toml`` holds the die area of
60,658.8 um2 as a goal.

Three-lane build
----------------

The lane code's width, the status code and the scan port count became functions of the lane count
in ``bfc_pkg``, and the constraints, the pins, the stitch and the checks take the chain count from the
ports. At three lanes the synthesized netlist stayed byte for byte release 1.4's (sha256
b77361cf...). Run release-11 exported commit 37891fa with ``git archive`` into an empty folder beside
the lock. There ``make signoff`` took 59 minutes beside the ``bfc4`` runs, rebuilt release 1.4's final
DEF byte for byte (sha256 2393226c...c45053e1) and exited 0::

    SIGNOFF PASS bfc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    checks: 7 passed, 0 failed
    hold >= +6.5 ps at 16 of 16 points, clock pin transition 12.6 to 155.9 ps

``signoff run signoff/bfc.toml --release`` on that build (41 minutes) gave ``SIGNOFF PASS bfc: 30
passed`` with goals 11 of 11 and record 19 of 19. The later commits change the layout scripts for
``bfc4`` alone, and ``make final`` in exports of commits 710fa45 and a662d45 rebuilt the same DEF.

CI
--

``.ci/run`` with an empty environment and HOME ran both levels side by side on fresh clones: 19 of 19
steps passed in 589 s on commit c362d0c and in 718 s on commit 2c11661, within the 20 minutes. Each
level's sign-off of lock, design, bench, coverage and mutants took 182 to 210 s, and the early
sign-off 245 to 254 s.

Not run
-------

The hand-off views of ``bfc4``, its parent timing, ``make faults LEVEL=bfc4`` in full and a
``--release`` run are the next job's. ``bfc4`` has no ECO configuration.
