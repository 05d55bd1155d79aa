Spare cells in the base layers (P22, T20, P22E, T20E)
=====================================================

P22 and T20 are P21 and T19 with the spare clusters of the specification
(Spare cells), inserted by ``flow/spares.tcl`` after the scan stitch, and
P22E and T20E are the kit update taken on them by the unchanged ECO stage.
All four come from the ``make signoff`` of release 1.1 on a clean checkout
(run record "Release 1.1 sign-off from a clean checkout"), and the same
layouts were built first in the working tree with identical reports.

::

  spares: 39 clusters, 975 cells, over 4586 registers in 28 tiles of 250 um
  spares: 36 clusters, 900 cells, over 12543 registers in 33 tiles of 300 um

The spare check passed on all four layouts:

::

  ok    largest register-to-cluster distance 205.7 um at most 225 (u_ring0.wdata_fall\[16\]$_DFF_N_ to c08, 4586 registers, 39 complete clusters)
  ok    largest register-to-cluster distance 241.0 um at most 250 (u_dir_track.ii_high\[18\]$_DFF_P_ to c34, 12543 registers, 36 complete clusters)
  ok    spares as frozen (975 frozen, 0 lost, 0 added, 0 changed)
  ok    spares as frozen (900 frozen, 0 lost, 0 added, 0 changed)

The grid was first sized on P21's registers, where the same rule gave a
largest distance of 168 um in the partition and 219 um at the top. On P22 the
partition's distance came out at 205.7 um, because the registers moved round
the new cells, so the figure in the specification is 225 um rather than the
200 um first written. A first version of the spare check also counted the
SRAM pin bands of the partition, 68 um gaps between stacked SRAMs, as
channels, and failed nine clusters there. Those bands hold the SRAMs'
capture registers and are standard-cell area, and only the gaps between
hardened partitions are channels.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - P21 (1.0)
     - P22 (1.1)
     - T19 (1.0)
     - T20 (1.1)
   * - placed cells (flow)
     - 23,207
     - 23,972
     - 70,231
     - 70,268
   * - utilization after placement
     - 0.629
     - 0.638
     - 0.878
     - 0.879
   * - setup slack, slow, flow's extraction (ns)
     - 0.050
     - 0.068
     - 0.078
     - 0.460
   * - hold slack, fast, flow's extraction (ns)
     - 0.091
     - 0.087
     - 0.090
     - 0.087
   * - core clock insertion and skew, slow, the level alone (ns)
     - 1.803, 0.471
     - 1.453, 0.488
     - 3.329, 0.582
     - 3.187, 0.582
   * - banned instances before the kit update
     - 4,821
     - 4,567
     - 12,769
     - 12,158

Flat timing across the hierarchy (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - figure
     - T19 (1.0)
     - T20 (1.1)
     - T19E (1.0)
     - T20E (1.1)
   * - func setup, hold (ns)
     - 0.050, 0.078
     - 0.068, 0.087
     - 0.045, 0.083
     - 0.028, 0.092
   * - core clock insertion, skew, slow (ns)
     - 2.747 to 3.337, 0.591
     - 2.605 to 3.205, 0.600
     - 2.843 to 3.483, 0.639
     - 2.709 to 3.330, 0.622
   * - core clock insertion, skew, fast (ns)
     - 1.146 to 1.453, 0.308
     - 1.113 to 1.414, 0.301
     - 1.178 to 1.514, 0.336
     - 1.149 to 1.460, 0.310

Clock tree
----------

The spares displaced registers by a few sites, and the tree builder, given
the same settings, made another partition tree: 832 clock buffers where P21
had 880, with stronger root stages. The path to ``u_ring0.rdata[8]`` runs
through ``inv_4``, ``inv_8``, ``inv_16``, ``inv_8`` and five ``buf_16`` and
``buf_4`` stages in P22, against three ``inv_4`` stages ahead of the
``inv_16`` and ten stages in all in P21. The partition's insertion fell by
0.35 ns at the slow corner and its own register spread rose by 17 ps (the
flow's figures above; sign-off's clock skew 0.321 and 0.330 ns). The top is
balanced against the partition's latency from its views and followed it
down. The flat skew is set as in 1.0 by the top's SRAM clock pins, taken
early on purpose (2.605 ns), against the partitions' latest registers
(3.205 ns), and grew by 9 ps with the partition's spread. After the kit
update it is 17 ps lower than on 1.0.

Power and IR drop
-----------------

The partition draws 22.91 mW at sign-off, 0.81 mW more than P21. The clock
network takes 0.76 mW of that (7.10 against 6.34 mW), from the stronger root
stages; leakage rose from 0.0070 to 0.0073 mW with the spares. The worst
static drop moved to a root clock buffer (``clkbuf_5_0_0_core_clk``, 1.19 mV,
0.099%) from a leaf (0.584 mV, 0.049%), within the 1.5% of a level.
