First sign-off run of the top
=============================

The first whole run of the top (``signoff run signoff/sct_top.toml -j 6``,
sign-off 1.6d) was made on T13 with P16's partition. It took 71 minutes, most
of them in the DRC deck's extra rules, which run on one core. Verdict: SIGNOFF
FAIL, 20 checks passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause and answer
   * - lock, design, size, bench, placement, grid, antenna, electrical,
       corners, slack, constrained, exceptions, clocks, sdc, coverage,
       routing, macros, lvs, drc, goals
     - pass
     - setup slack 0.103 ns and hold slack 0.077 ns over all modes and
       corners, 0 DRC violations
   * - rtl, structure, crossings, equiv, power, ir
     - could not run
     - the trunk's nets took the names of its buffers (``clock_trunk_0``),
       which the netlist reader refuses; the nets are now
       ``clock_trunk_net_N``
   * - parasitics
     - 14 nets without parasitics
     - the same trunk nets
   * - gatesim
     - 4 of 13
     - the final netlist could not be read (as above); on the synthesized
       netlist the runs from random starts 2 and 3 zeroed every tap of slot 0,
       since the partitions' noise registers kept their start value (a gate
       closed in reset); the gate now stays open in reset
   * - mutants
     - open
     - 25 of 30 in the draw over all modules, listed in ``signoff/pending``
   * - levels
     - fail
     - the partition's passing run predates the noise register change
   * - record
     - error
     - no row yet in ``runs/signoff.csv``
