Top sign-off on T16
===================

The whole run of the top on T16, with P18's partition signed off before it
(``signoff run signoff/sct_top.toml --record -j 8``, sign-off 1.6d, 77
minutes, of which the DRC deck took most), ended SIGNOFF OPEN: 29 checks
passed, and the one miss is listed in ``signoff/pending``. Two earlier
attempts on T15 stopped on the chain nets' names in the netlist reader and
on one slew buffer at 309.6 fF against 300 (both mended, runs T16 and
top_eco). Excerpt:

::

   PASS  slack        45 of 45 items passed
   PASS  electrical   19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN sct_top (not signed off): 29 passed; open: mutants;
   not applicable: frozen, rebuilt, faults, record

Its figures: setup slack 0.071 ns and hold slack 0.073 ns over all modes and
corners, with the partitions timed by their views; static IR drop 0.042%
(0.50 mV) at this level; 132 mW in the workload with the four partitions;
coverage 99.1% of lines and 98.7% of branches; mutants 25 of 30 (all) and 16
of 20 (control); 0 DRC violations; 71,283 placed cells; 124,718 logic cells
over both levels. They are in ``runs/signoff.csv``.
