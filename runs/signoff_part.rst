Partition sign-off, second to fourth runs
==========================================

The second whole run of the partition (P15's layout with its scan port
buffers missing, sign-off 1.6d) failed in three checks:

* gatesim, 0 of 24: every run on the synthesized netlist stopped at the
  first clock edge on an assertion of the top's RTL (``direction start while
  busy``), which began checking before the first reset had acted on a random
  start state. The checks of the top's and the partition's units now begin
  only after a reset has been seen.
* electrical, 18 of 19: ``scan_in[2]`` met the chain's first flip-flop with no
  buffer, since setup repair had removed the buffer that the flow gives it.
  Port buffers are now held.
* record: no row yet in ``runs/signoff.csv``.

The third run, on P16 (``signoff run signoff/sct_partition.toml --record``),
passed. Excerpt of its report:

::

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS sct_partition: 28 passed; not applicable: frozen, rebuilt,
   levels, goals, faults, record

Its figures: setup slack 0.369 ns and hold slack 0.094 ns over all modes and
corners, static IR drop 0.038% (0.46 mV), 22.4 mW in the workload, coverage
98.2% of lines and 99.1% of branches, mutants 86.7% (all) and 90% (control),
0 DRC violations, 22,730 placed cells, 64.0% utilization. The three
randomized-start runs and the run from all ones each took the partition
through the top's bench in all four instances.

The fourth run, on P18 (the balanced tree and the noise registers cleared in
reset, ``signoff run signoff/sct_partition.toml --record``), passed all 28
checks: setup slack 0.247 ns and hold slack 0.062 ns over all modes and
corners, static IR drop 0.072%, 22.8 mW in the workload, coverage 98.3% of
lines and 99.1% of branches, mutants 86.7% and 90%, 0 DRC violations, 23,318
placed cells, 64.4% utilization. Its figures are in ``runs/signoff.csv``.
