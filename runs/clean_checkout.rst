Build from a clean checkout
===========================

A fresh clone of the repository at the commit that drew the signed-off layout was built with
``make views`` at 8 threads, with no build folder. All stages ran, from synthesis to the hand-off
views, in 3 minutes 22 seconds, and the final DEF was byte for byte equal to the one that sign-off
read in signoff-2 (final-2). The flow has no random seed left open, so a clean build gives the same
layout.

The project's own checks (``make checks``) passed on that layout: four-state simulation after reset,
scan shift through all eleven chains, pin and utilization figures, the clock figures with the SRAM
advance, the cell count and equivalence of the placed netlist.

``make signoff`` itself (clean build, the whole sign-off and the checks in one call) was not run as
one command. Its three parts were run one after the other as described here and in the record of
signoff-2.
