Half-band history reset case
============================

The sign-offs of ``bfc`` in the release notes, from release 1.0 to 1.5, caught
29 of 30 drawn mutants. In run halfband-0 the survivor is mutant 23, bit 3 of
the reset data of entry 6 of lane 0's I half-band history, so that the entry
resets to 8 instead of 0. No case let a reset value of the history reach a
symbol, although a test at the ports can.

Cause
-----

The half-band forms an output on the tagged input and on every second input
after it (specification, Half-band decimator). While tags come an even number
of inputs apart, the history entries at even places (0, 2, 6 and 8) never sit
at a tap when an output is formed, and entry 4 meets only the center tap on the
tagged input. A second tag on an odd input restarts the decimation phase,
and the entries at even places then meet the taps 19984, -4920 and 1320. A
strobe held for two edges, or strobes on two accepted vectors in a row, is
legal input, and with ``PREFIX_FIRST`` below 5 those outputs are useful samples
of symbol 0. Through the tap -4920 an entry of 8 moves an output by 0.6 LSB,
so only some data show it after rounding.

Case
----

``+test=halfband`` (three lanes) and ``+test=halfband_lanes4`` run 24 turns of:
a core reset of 4 cycles, a 15 kHz set on every lane (no prefix, one-word
symbols, 31 symbols, random weights, ``SCALE`` from 20,000 to 65,535 and
``NCO_INCREMENT``), and 40 vectors 8 cycles apart with the first tag (subframe
flag set) on input 0 and a second on input 1, 3, 1 or 5 in turn. The bench
reads every word of every ready symbol and compares all 256 bits with the
model. The traffic of one turn is still in the history when the next reset
comes, so an entry that loses its reset also shows.

The second tag's outputs reach entries 0 to 4, 6 and 8. Entries 5, 7 and 9
meet their taps only on the first tag's output, which the second tag discards
with symbol 0, so this case does not reach them.

Runs
----

Both runs are ``signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage,mutants`` (with ``faults`` in halfband-1) on the
RTL alone. No layout was built.

=================== ============================ ============================
figure              halfband-0 (commit b9bf842)  halfband-1 (commit 1d3a1b5)
=================== ============================ ============================
``bfc`` bench       14 of 14                     15 of 15
``bfc`` mutants     29 of 30, 20 of 20 control   30 of 30, 20 of 20 control
``bfc4`` bench      15 of 15                     16 of 16
``bfc4`` mutants    30 of 30, 20 of 20 control   30 of 30, 20 of 20 control
coverage, each      878/878 lines, 532/532       878/878 lines, 532/532
                    branches                     branches
faults, each        not run                      4 of 4
=================== ============================ ============================

In halfband-1 mutant 23 fails ``+test=halfband``::

    ERROR at 3189.0 ns, core edge 3189 (cycle 158 after record 56), ring edge 319:
    fft_rd_data 7fff...02950104, expected 7fff...02950105

The run ends with BENCH FAIL after 13 error lines.

The planted fault ``tests/faults/rtl/halfband_history_reset.patch`` gives
entry 6 of every lane's I history a reset value of 8. It fails
``+test=halfband`` alone at three lanes (14 of 15 runs pass) and
``+test=halfband_lanes4`` alone at four (15 of 16), so no earlier case catches
it. Sign-off's ``faults`` check holds this in every full run.

Gate level
----------

Run halfband-2 synthesized both levels at commit 1d3a1b5 (``make synth``) and
ran sign-off's ``gatesim`` check alone. Every run, the new ones included,
passed on each synthesized netlist from three random starts and from all ones
(11 of 11 runs of ``bfc``, 12 of 12 of ``bfc4``). The check's item for the
final netlist failed, because no layout was built::

    error final/build: files.def: there is no file build/bfc/final/bfc.def

The new runs on the final netlists were therefore not simulated. The next full
sign-off of each level runs them.
