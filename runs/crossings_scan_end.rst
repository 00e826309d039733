Crossings and the end of the ring chain
=======================================

The first whole sign-off run found the crossings between ``clk`` and ``ring_clk`` unlisted. Once they
were listed, the acknowledge synchronizer still failed::

    fail synchroniser/u_control.u_core_regs.access_ack: ... stage 1 of 2
    (u_control.u_ring_node.u_ack_sync.first) must feed one flip-flop of its own clock and nothing else,
    and feeds scan_out[10], u_control.u_ring_node.u_ack_sync.q

The ring chain ended on that flop. The stitch moves a synchronizer's first stage away from the end of
a chain, but it found first stages by tracing the D input back to a flop of the other domain through
buffers and inverters only. The acknowledge synchronizer is cleared by the ring's own reset, so its
D input passes an AND gate, and the trace stopped there. The floorplan check used the same trace and
passed the chain.

Every synchronizer in the design is a ``bfc_sync``, whose first flop is named ``first``, so the stitch
and the floorplan check now also take that name as a first stage. The placement after the fix ends
every chain elsewhere (``make check``: all eleven chains pass), and its sign-off run is signoff-2.

========== ================================ ==============================
Run        Crossings                        Chain 10 ends on
========== ================================ ==============================
signoff-1  99 crossings unlisted            ``u_ack_sync.first``
crossings  5 of 6 items, ack synchronizer   ``u_ack_sync.first``
signoff-2  6 of 6 items                     another ring flop
========== ================================ ==============================

Run signoff-2 read the layout of final-2 (RTL of the shadow weight change, scan fix, hold margins of
hold-2) and gave SIGNOFF PASS with 28 checks passed: setup slack +38.4 ps at SS, hold +7.5 ps at FF,
no router or DRC violation, 51.8 mW. It was run with ``--record`` and wrote ``runs/signoff.csv``.
