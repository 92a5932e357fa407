Sign-off run S1
===============

S1 is ``signoff run signoff/readout.toml --record`` on the layout that ``make signoff`` had rebuilt from an
empty build folder at commit a93bf4f, byte-identical to run R4. It recorded the main figures in
``runs/signoff.csv`` and ended in SIGNOFF PASS. The run took 38 minutes, 30 of them in the DRC decks.

.. code-block:: text

   PASS  size         2 of 2 items passed, 10 s
   PASS  placement    3 of 3 items passed, 29 s
   PASS  bench        15 of 15 items passed, 34 s
   PASS  crossings    9 of 9 items passed, 100 s
   PASS  electrical   19 of 19 items passed, 100 s
   PASS  slack        39 of 39 items passed, 103 s
   PASS  clocks       16 of 16 items passed, 175 s
   PASS  gatesim      22 of 22 items passed, 233 s
   PASS  ir           2 of 2 items passed, 319 s
   PASS  routing      6 of 6 items passed, 320 s
   PASS  rtl          7 of 7 items passed, 375 s
           note: not a full proof: 320 of 16442 compare points rest on 20000 random cycles
   PASS  lvs          11 of 11 items passed, 467 s
   PASS  drc          3 of 3 items passed, 1785 s
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS readout: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Four checks had nothing to judge: no start database is frozen (no ECO yet), no hand-off view is
committed, the block has no hardened sub-block, and no project fault is listed. The record check compares
nothing on the run that writes the file. The next ``make signoff`` compares its figures with it.

The ``rtl`` comparison proved all but 320 of 16,442 points. The rest, bits of the lane mixers, rest on
20,000 random cycles, since the proof of a restructured multiplier did not close. The DRC ran the kit's main
and extra rule decks, without the density rules, which need fill that this block does not carry.
