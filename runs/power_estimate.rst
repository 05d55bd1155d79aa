Workload power estimate before routing
======================================

``make power-estimate`` gives a level's workload power at the typical corner
from any stage's database (``3_place``, ``4_cts`` or ``6_final``), on the
same activity that sign-off's power check uses, so that a change can be
judged before the layout is routed::

   make power-estimate LEVEL_DIR=build/sct_partition_rev3 STAGE=4_cts DESIGN=sct_partition_rev3
   make power-estimate LEVEL_DIR=build/sct_top_rev3 STAGE=4_cts DESIGN=sct_top_rev3 \
     POWER_PART_DIR=build/sct_partition_rev3 POWER_PART_RUN=build/power_estimate/sct_partition_rev3_6_final

The router writes the stage's netlist and DEF and, for a stage without
extraction, its wire estimate from the placement with the kit update's scaled
rules (``flow/power_stage.tcl``). The locked bench then runs the workload
(``+test=workload``, ``+verilator+seed+1``, the core clock at 7.8125 ns) on
that netlist in Verilator, with the cells' models from the typical Liberty
and the clock gate's model written by hand (``scripts/power_activity.py``).
A partition has no workload of its own, so the top's RTL runs with all four
partitions replaced by the stage's netlist, and only ``u_part0`` is counted,
as in sign-off. A probe bound into the level's module counts every net's
transitions and high time, once per time step, and the script writes them as
SAIF for every cell pin. OpenROAD's timer then reads the DEF, the parasitics,
the stage's port loads and driving cells, and the SAIF, and reports power by
class and by instance (``flow/power_estimate.tcl``). The classes are formed
as sign-off forms them: the SRAMs, the registers, the cells that a clock
passes through from its port, and the rest. A top counts each partition at
the power of the partition's own estimate.

Each run leaves ``power.txt`` (the figures), ``instances.tsv`` (instance,
cell, class, internal, switching, leakage and total power in watts) and
``unannotated.txt`` in ``build/power_estimate/LEVEL_STAGE``. The run fails
when the bench does not pass, when the probe's count does not cover every
net, or when fewer than 95% of the cell pins take their activity from the
workload.

A partition's run takes about 4.5 minutes on two threads (2.3 minutes to
build, 130 s to run the 2.08 ms workload, 20 s for the report), and the top's
about 7 minutes. ``make power-report`` repeats the report alone on a run's
own activity.

Calibration on the released partition
-------------------------------------

Runs of 2026-12-26, 09:13 to 09:50 UTC, on P22E
(``build/sct_partition_eco/results/6_final.*``), against the release 1.2
sign-off of the same database. The estimate reads the flow's own typical
extraction (``sct_partition_eco_6_final``), the router's wire estimate on the
routed placement (``sct_partition_eco_6_final_estimated``), and, to separate
the activity and power calculation from the extraction, sign-off's own
extraction (``p22e_sospef``).

.. list-table:: P22E, power in mW
   :header-rows: 1

   * - class
     - sign-off
     - flow extraction
     - difference
     - wire estimate
     - sign-off's extraction
   * - clock
     - 7.374
     - 7.493
     - +0.119
     - 7.508
     - 7.376
   * - sequential
     - 13.024
     - 13.025
     - +0.001
     - 13.014
     - 13.024
   * - combinational
     - 1.053
     - 1.063
     - +0.010
     - 1.050
     - 1.053
   * - macro
     - 1.826
     - 1.826
     - 0.000
     - 1.827
     - 1.826
   * - total
     - 23.278
     - 23.407
     - +0.130 (+0.6%)
     - 23.399
     - 23.280
   * - internal, switching
     - 17.952, 5.318
     - 17.949, 5.450
     - -0.003, +0.132
     - 17.949, 5.443
     - 17.952, 5.320

A whole run from the committed files (``check_p22e``, 5 minutes 10 s) gave
the same figures as ``sct_partition_eco_6_final`` to the last digit. On
sign-off's extraction the estimate is within 0.002 mW of sign-off in every
class. The flow's typical extraction carries more capacitance on the clock
tree than sign-off's, which gives the clock class 0.12 mW more; the
placement's wire estimate does the same. The estimate's clock class also
holds the switching of the clock port's own net (0.002 mW here), which
sign-off leaves out.

Before routing
--------------

Revision 1's partition (P22, ``build/sct_partition/results``) has the same
RTL as P22E, without the kit update's cell swaps. Its placement and tree
stages, with the router's wire estimate on the scaled rules, against P22E's
sign-off:

.. list-table:: P22 before routing, power in mW
   :header-rows: 1

   * - class
     - 3_place
     - 4_cts
     - P22E sign-off
   * - clock
     - 2.362
     - 7.432
     - 7.374
   * - sequential
     - 13.047
     - 13.009
     - 13.024
   * - combinational
     - 0.944
     - 1.001
     - 1.053
   * - macro
     - 1.824
     - 1.827
     - 1.826
   * - total
     - 18.177
     - 23.270
     - 23.278

After the tree (``sct_partition_4_cts``) the estimate is within 0.04% of the
routed level's sign-off. At placement (``sct_partition_3_place``) there is no
tree: the clock port drives every clock pin itself, and its net's switching
(1.891 mW) stands for the tree's wires in the clock class. Without a tree the
registers came to 21.51 mW on the port's driving cell, and the clock pins'
mean slew stayed at 5.7 ns with the port alone given a slew. Before the tree
every pin on a clock net therefore takes 0.05 ns, the mean slew
at the registers' clock pins after the tree of P22 (0.051 ns) and after the
routing of P22E (0.050 ns) (``POWER_CLOCK_SLEW``). Registers, logic and SRAMs
are then within 0.03 mW, 0.11 mW and 0.002 mW of sign-off. The clock tree's
own power is judged after the tree.

Calibration on the released top
-------------------------------

T20R2 (``build/sct_top_rev2/results/6_final.*``) with P22E's netlist in its
four partitions, runs of 2026-12-26, 09:26 to 09:50 UTC. The first column
counts each partition at P22E's estimate on the flow's extraction (23.407 mW),
the second at the estimate on sign-off's extraction (23.280 mW) and with
sign-off's extraction of the top.

.. list-table:: T20R2, power in mW
   :header-rows: 1

   * - class
     - sign-off
     - flow extraction (``sct_top_rev2_6_final``)
     - sign-off's extraction (``t20r2_sospef``)
   * - clock
     - 14.592
     - 14.815
     - 14.632
   * - sequential
     - 24.737
     - 24.735
     - 24.737
   * - combinational
     - 1.101
     - 1.130
     - 1.120
   * - macro (four partitions and the top's SRAMs)
     - 93.404
     - 93.923
     - 93.413
   * - total
     - 133.833
     - 134.603
     - 133.903
   * - top without its partitions
     - 40.723
     - 40.974
     - 40.783

The top's own part is 0.25 mW (0.6%) above sign-off on the flow's
extraction, mostly in the clock class for the same reason as the
partition's, and 0.06 mW above on sign-off's extraction, of which 0.04 mW is
the clock ports' own nets.

What stands in, and what is not covered
----------------------------------------

The simulator's own engine had not finished the workload after 43 minutes,
and the router's power calculation gave the partition's registers 7.77 mW
against sign-off's 13.02 on the same activity and extraction, so the
workload runs in Verilator and the report in OpenROAD's timer, as in
sign-off (tools notes). Verilator stops with an internal error on the locked
bench once a net below it is traced for SAIF, which is why the estimate
counts with a probe of its own. The SRAMs' and the partition's timing views
have clocked output arcs, with which the timer takes them for registers and
replaces the workload's activity on their outputs and every pin of those
nets (856 pins unannotated on P22E); the estimate reads copies with those
arcs combinational, as sign-off does. The timer crashed when the clocks were
deleted after the constraints had set input delays, so only the port loads
and driving cells are read, as in sign-off.

The annotation check was seen to fail on a SAIF of two pins: "the workload
gives activity to 1 of 86630 pins, under 95%". Glitch power is left out, as
in sign-off. No released top has a placement or tree database, so the top's
estimate before routing is uncalibrated; its partitions count at their own
estimate, and its clock class at placement has no tree, as the partition's.
