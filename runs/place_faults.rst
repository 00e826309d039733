Placement on bad inputs
=======================

The placement stage stops on a constraint that matches nothing, an endpoint, clock or port that the
constraints leave open, an illegal macro and a supply pin off its net. Each was seen to fail once, on
a scratch copy of the flow and of the floorplan database, damaged by a script.

==================== ================================================== ===============================================
Fault                Damage                                             Stage result
==================== ================================================== ===============================================
unmatched constraint ``set_false_path -to [get_ports no_such_port]``    ``constraints: ... get_ports no_such_port
                     added to the flow constraints                      matches nothing``, exit 1
open endpoint        output delays of the east outputs removed          ``the constraints leave endpoints, clocks or
                                                                        ports open``, 260 outputs listed, exit 1
illegal macro        SRAM 1 of lane 0 moved 10 um east of SRAM 0,       ``g_sram[1] ... overlaps g_sram[0]`` (DPL-0033
                     overlapping it                                     at legalization), exit 1
open supply          VDD pin of one scan flop disconnected              ``supply pin ... read_active$_SDFF_PP0_/VDD is
                                                                        not on its supply net``, exit 1
==================== ================================================== ===============================================

The illegal macro stopped at the legality check of detailed placement, ahead of the stage's own macro
check, which therefore was not seen to fail on its own.

Floorplan check and slice report
--------------------------------

The floorplan and scan check (``make check``) and the slice report were each run once on a copy of
the placed database that a script in ``tests/faults/`` had damaged. ``make fault-floorplan`` and
``make fault-slices`` copy ``bfc.odb`` and ``slots.txt`` of the placement stage to a folder under
``build/faults/``, point the build folder there, damage the copy and run the unchanged check or
report on it. A target passes only when the run exits with an error, prints the expected line and
fails no other item, because a crash or a second failure would not show that the item under test
caught the damage. ``make faults`` runs both targets after the damaged inputs of the other checks.

============ ====================================================== ===================================================
Fault        Damage                                                 Result on the copy
============ ====================================================== ===================================================
SRAM turned  west SRAM of lane 1 (``g_lane[1].u_lane.g_sram[0]``)   ``FAIL: lane 1 SRAMs face each other (R0, R0)``,
             turned from MY to R0 in its own box                    77 items pass, exit 1
scan end     first stage of the ring node's ack synchronizer        ``FAIL: chain 10 does not end on a synchronizer's
             (``u_control.u_ring_node.u_ack_sync.first``) taken     first stage``, 77 items pass, exit 1
             out of chain 10 and placed behind its last flop,
             ahead of the ``scan_out[10]`` buffers
slot moved   ``u_input.ant_vec[0]`` moved 2 um east of its slot     ``slices: worst displacement 2.000 um, 1 over 1.0
             (3.078 um, 1.620 um)                                   um, 0 missing``, report stops with this error
============ ====================================================== ===================================================

After the scan damage chain 10 still holds 136 flops in the ring domain and ends on
``scan_out[10]``, and all 8,685 scan flops are still on chains, so the synchronizer item fails alone.

The real placed design was checked again after the fault runs:

================================ =============================== =====================================
Run                              Placed design                   Damaged copy
================================ =============================== =====================================
floorplan check, SRAM            78 pass, 0 failed               77 pass, 1 failed
floorplan check, scan            78 pass, 0 failed               77 pass, 1 failed
slice report                     worst 0.000 um, 0 over 1.0 um   worst 2.000 um, 1 over 1.0 um, error
================================ =============================== =====================================

The targets themselves were seen to fail on an undamaged copy (the check exits 0 without the line)
and when given a line that the check does not print.

Several items were not damaged here and have not been seen to fail: an SRAM moved off the north
edge, the channel width, the pair order, the halo, a chain over 1,000 flops and the slice report's
count of missing registers. The synchronizer's first stage was caught by its name. The trace of its
D input to a flop of the other domain was not exercised on its own, because the reset gate of the
ring node's synchronizers hides that flop. Every run read the placement stage, so the check under
another ``STAGE`` was not tried.
