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
