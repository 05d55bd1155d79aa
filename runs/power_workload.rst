Power on the workload
=====================

Revision 2 draws 23.28 mW in the partition (P22E) and 133.83 mW in the top
with its four partitions (T20R2). Both figures come from sign-off's power
check of the release 1.2 run (2026-12-26) on the locked bench's workload at
the typical corner: 266,621 core cycles (2.083 ms) with four slots, of which
three are refined in 11,575 cycles each. Revision 3 must reach 19.79 mW and
113.76 mW, a cut of 3.49 mW in the partition and 20.07 mW in the top.

The breakdown below groups sign-off's instance table of each level
(``make power-breakdown``, ``scripts/power_breakdown.py``). It runs no power
analysis of its own. The activity figures come from revision 2's RTL on the
same bench and workload in the simulator, with a monitor bound into the
bench (``make unit-activity``, run of 2026-12-26, 266,622 core cycles).

Method
------

A unit is the first level of hierarchy below the level, except that the 16
lanes (``g_lane``) are taken together. Registers, clock gates and macros keep
their hierarchical names in the routed netlist. Logic and buffers are flat,
so each is given to the unit that holds most of its fan-out. The clock tree
is traced from the clock ports through buffers and inverters. A tree cell
before any gate that feeds one unit only belongs to that unit, and the rest
of the tree is ``(shared tree)``. ``(level)`` is the level's own registers.

A register's power is split into its clock pin and its data. The clock pin
is an estimate from the typical Liberty at a 0.2 ns clock slew and
sign-off's own pin activities and states. On the registers whose outputs
never toggle, where the table holds only the clock pin, the estimate is
0.986 of the table in P22E and 0.959 in T20R2. Every other column is a sum
of the table's rows. In both levels the groups add up to ``power_mw``, and
the clock, register and macro columns to the report's ``clock_power_mw``,
``sequential_power_mw`` and ``macro_power_mw``, each within 0.0001 mW.

Breakdown (mW)
--------------

P22E, 23.278 mW:

=============  ==========  =====  ==========  ==========  ========  =====  =====  ======
unit           tree above  gates  tree below  clock pins  reg data  logic  SRAM   total
=============  ==========  =====  ==========  ==========  ========  =====  =====  ======
g_lane              0.807  0.070       0.219       2.513     0.721  0.802          5.132
u_tap_power         0.583  0.006                   2.757     0.048  0.006          3.401
(shared tree)       2.362                                                          2.362
u_ctrl              0.329                          1.448     0.208  0.001          1.985
u_tap_store         0.281                          1.541     0.024  0.002          1.848
u_ring1             0.649                          0.457     0.037  0.053  0.564   1.760
u_ring0             0.643                          0.459     0.039  0.051  0.565   1.756
u_ring2             0.585                          0.456     0.036  0.053  0.567   1.698
u_tapstore          0.570                          0.537     0.012  0.004  0.130   1.252
u_ring              0.114  0.010       0.003       0.482     0.083  0.057          0.747
u_delay_line               0.003       0.111       0.256     0.372                 0.741
(level)             0.031                          0.490     0.049  0.025          0.595
total               6.953  0.088       0.333      11.396     1.628  1.053  1.826  23.278
=============  ==========  =====  ==========  ==========  ========  =====  =====  ======

``u_ring0`` to ``u_ring2`` are the ring's bank wrappers with their macros,
and ``u_tapstore`` is the tap store's wrapper and macro. Sign-off's own
classes are clock 7.374 mW, sequential 13.024 mW, combinational 1.053 mW
and macro 1.826 mW. Leakage is 0.008 mW.

T20R2, 133.833 mW, of which the four partitions take 93.110 mW at P22E's
figure each:

=================  ==========  =====  ==========  ==========  ========  =====  =====  =========  =======
unit               tree above  gates  tree below  clock pins  reg data  logic  SRAM   partition  total
=================  ==========  =====  ==========  ==========  ========  =====  =====  =========  =======
u_part0 to 3            0.117                                           0.016            93.110   93.243
u_cov_update            3.588  0.015       0.002       7.618     0.182  0.163  0.255              11.823
u_dir_track             1.966  0.031       0.001       5.663     0.101  0.043  0.039               7.844
u_chan_out              0.084  0.121       2.018       5.251     0.101  0.011                      7.586
(shared tree)           5.123                                                                      5.123
u_link_fifo             0.416  0.006       0.015       0.726     1.705  0.257                      3.126
u_code_gen              0.333  0.019       0.156       1.257     0.743  0.522                      3.030
u_sample_dist           0.045  0.023       0.098       0.575     0.326  0.087                      1.154
u_ahb_slave             0.380  0.025       0.001       0.446     0.014  0.001                      0.866
other                   0.011                          0.026     0.001  0.002                      0.039
total                  12.061  0.240       2.290      21.563     3.173  1.101  0.294     93.110  133.833
=================  ==========  =====  ==========  ==========  ========  =====  =====  =========  =======

The top's own part is 40.723 mW. Other is the spares, the reset
synchronizer and the top's own logic.

Activity
--------

A unit is active in a core cycle where any of its registers changes. The
monitor (``verif/power/unit_activity.sv``) is generated from synthesis's
register records of both levels and bound into the bench, which it leaves
unchanged. The four partitions gave equal counts, so one is shown. The idle
clock is the unit's clock power (its tree, gates and register clock pins)
times its idle fraction. It bounds what a gate per unit could save, before
the tree above the new gate and the gate itself are paid for.

=============  ==========  ==========  ===============
P22E unit      active (%)  clock (mW)  idle clock (mW)
=============  ==========  ==========  ===============
g_lane              16.21       3.609            3.024
u_tap_power          0.87       3.347            3.318
u_ctrl              16.19       1.777            1.489
u_tap_store          1.81       1.822            1.789
u_ring0 to 2        17.47       3.248            2.680
u_tapstore           1.68       1.107            1.088
u_ring              19.19       0.608            0.492
u_delay_line        16.17       0.369            0.310
(level)             18.18       0.521            0.426
whole level         20.32
=============  ==========  ==========  ===============

=================  ==========  ==========  ===============
T20R2 unit         active (%)  clock (mW)  idle clock (mW)
=================  ==========  ==========  ===============
u_cov_update             3.04      11.222           10.881
u_dir_track              1.75       7.661            7.527
u_chan_out               1.24       7.474            7.381
u_link_fifo             28.10       1.163            0.836
u_code_gen              99.96       1.765            0.001
u_sample_dist           19.19       0.741            0.599
u_ahb_slave              0.07       0.852            0.851
=================  ==========  ==========  ===============

Every macro's clock toggles in all 266,622 cycles. Accesses per macro:

=======================  ========  ======  ========
macro                    accesses  writes  used (%)
=======================  ========  ======  ========
ring bank 0                15,504   1,152      5.81
ring bank 1                15,488   1,152      5.81
ring bank 2                15,568   1,152      5.84
tap store                   3,584   1,792      1.34
covariance bank 0           2,264     768      0.85
covariance bank 1           2,510     768      0.94
covariance bank 2           2,362     768      0.89
direction vectors             316     124      0.12
=======================  ========  ======  ========

The signals below mark a unit's busy periods. Outside is the number of
cycles in which the unit changed while the signal was low in that cycle and
the one before, so an enable made of the signal alone would have lost those
changes. The stalls run is the locked ``stalls`` test with seed 1 (38,697
cycles, ``tap_ready`` held low for 2,000 cycles).

============  =====================================================  ========  ==================  ================
unit          busy signal                                            busy (%)  outside (workload)  outside (stalls)
============  =====================================================  ========  ==================  ================
g_lane        ``u_ctrl.run_active``                                     16.16                 162                93
u_delay_line  ``u_ctrl.run_active``                                     16.16                  28                16
u_ctrl        ``u_ctrl.sts_busy``                                       16.30                   6                 6
u_tap_power   ``u_ctrl.dump_valid``, ``valid_a/b/c``, ``out_valid``      0.84                  68                41
u_tap_store   ``u_ctrl.sts_busy`` or reset                              16.35                   7                 4
u_tapstore    ``u_ctrl.sts_busy``                                       16.30                   2                 2
u_dir_track   ``state`` not ``IDLE``                                     1.79                   9                 6
u_cov_update  ``update_busy``, ``bank_req`` or reset                     1.77               2,652             1,858
u_chan_out    ``vec_valid``, ``dir_valid``, ``tap_valid``                0.80                 712               293
============  =====================================================  ========  ==================  ================

None of these is a complete enable yet. The lanes change in the cycles
around a run's start and end, the tap store in a few cycles outside its
status and the reset (not traced further), and the covariance update in its
clear sweep. In the stalls run the tap store changes in 7.3% of the cycles
against 3.4% for the tap power, since it streams ``est_`` long after the
last dump, and ``sts_busy`` covers that.

Causes
------

The clock takes most of the power. In P22E the tree (7.37 mW) and the
register clock pins (11.40 mW) make 18.77 mW, 81% of the level, while the
partition changes state in 20.3% of the cycles. In the top's own part the
tree (14.59 mW) and the clock pins (21.56 mW) make 36.15 mW of 40.72 mW.
Register data, logic and wires take 2.68 mW in P22E and 4.27 mW in the top.

1. Units clocked while idle. The tap power (0.87% active, 3.40 mW), the
   tap store (1.81%, 1.85 mW), the covariance update (3.04%, 11.82 mW), the
   direction tracker (1.75%, 7.84 mW) and the channel output (1.24%,
   7.59 mW) have no gate, or fine gates that stay open. Their registers
   take a full clock in every cycle.
2. Fine gates open while a stage is empty. The channel output's pin and
   relay gates take ``pin_advance = ~pin_valid | relay_in_ready``, so the
   clock passes them in every cycle (a toggle density of 2.56e8 per second
   at their outputs in sign-off's activity, equal to the clock's), and its
   tree below the gates takes 2.02 mW.
3. Data loaded without valid. The code generator's decision register
   (``in_data``, behind ``u_in_gate`` enabled by ``dec_ready``) follows the
   input bus in 87.0% of the cycles, and with the other input registers it
   makes the unit active in 99.96% of them. The link FIFO's input stages (``in_data[0]`` to ``[2]``,
   192 bits) load on every link clock, 24.0% of the core cycles, and the
   unit's register data takes 1.71 mW.
4. SRAM wrappers between accesses. Each ring bank is used in 5.8% of the
   cycles, but its wrapper's input registers follow ``sct_ring``'s
   ``bank_addr``, which changes in 16.5% of the cycles. The wrappers' data
   is small (0.04 mW each) and their clock pins take 0.46 mW each. The
   macros' own clock pins stay ungated (1.83 mW for the four macros of
   P22E, 0.29 mW for the top's four).

The falling-edge input registers that change in cycles without an access
of their macro:

===========================  =======  ==============
register                     changes  without access
===========================  =======  ==============
``u_ring0.addr_fall``         29,671          14,173
``u_ring1.addr_fall``         29,597          15,087
``u_ring2.addr_fall``         29,758          15,165
``u_ring0.req_fall``          30,487          15,244
``u_ring0.wdata_fall``         3,456           2,044
``u_ring0.write_fall``         2,305           1,065
``u_tapstore.addr_fall``       3,585             449
``u_tapstore.wdata_fall``      1,913               9
``u_cov0.addr_fall``           4,574           2,363
``u_cov1.addr_fall``           4,574           2,654
``u_cov2.addr_fall``           4,574           2,704
``u_cov0.req_fall``            3,859           1,930
``u_cov0.wdata_fall``          1,729             625
``u_dirvec.addr_fall``           724             425
``u_dirvec.wdata_fall``          492             341
===========================  =======  ==============

The other ring banks' ``req_fall``, ``wdata_fall`` and ``write_fall`` are
within 1% of bank 0's, and the other covariance banks' ``wdata_fall`` change
577 and 625 times without an access. A change of ``req_fall`` without an access is its fall after one, so it is
needed. The wrappers' ``read_pending`` and ``rdata`` change after an access
by design and are left out.

What the 15% rests on
---------------------

The partition must lose 3.49 mW. Gating the tap power while idle bounds
3.32 mW, and the lanes under ``run_active`` 3.61 mW times 83.8%, 3.02 mW.
Together they give 6.34 mW before the tree above the new gates and the
gates' own power, so the partition's target can be reached from these two
units, with the tap store (1.79 mW) and the control (1.49 mW) in reserve.

The top must lose 20.07 mW. Four partitions at their target give 13.96 mW,
and 6.11 mW must come from the top's own 40.72 mW. The covariance update,
the direction tracker and the channel output bound 25.79 mW of idle clock
between them. Neither target needs a change of function on these figures.
These are bounds, not savings: each fix is measured at placement or tree
stage in its own run.

Checks and what was not done
----------------------------

``scripts/power_breakdown.py`` failed as intended on a copy of P22E's
sign-off folder without its table, with a row whose total read ``nan?``,
with the row of ``u_ring0.u_macro`` removed (the netlist has an instance
that the table lacks), and with that macro's internal power doubled, where
the groups (23.841 mW) missed ``power_mw`` and ``macro_power_mw``. The
activity reader fails on a log without the bench's pass line or without the
monitor's lines.

The register clock pins are an estimate and carry the calibration above.
The activity comes from the RTL in the simulator, not from the netlist's
activity that sign-off computes, and the partition's units were measured in
the top bench only. The ring's ``bypass`` registers never changed in the
workload. The cycles in which the tap store changes outside its status and
the reset were not traced.

Revision 3 against revision 2
-----------------------------

Revision 3 answers causes 1 to 4 with a clock gate per unit and registers
that load only with their valid (specification, Revision 3). The same
breakdown of its sign-off runs, P24 (partition, 2026-12-26 from 10:18 UTC)
and T24 (top over P24, from 12:16 UTC), against P22E and T20R2, in mW. The
partition's own 1.12 mW less in the clock tree before any gate came from
synthesis on the updated kit alone (run record "Revision 3's levels in the
flow", P23).

==============  ======  =====
partition unit  P22E    P24
==============  ======  =====
g_lane           5.132  2.864
u_ring0 to 2     5.214  2.355
u_delay_line     0.741  0.742
u_ctrl           1.985  0.548
(shared tree)    2.362  0.322
(level)          0.595  0.324
u_ring           0.747  0.289
u_tapstore       1.252  0.195
u_tap_power      3.401  0.059
u_tap_store      1.848  0.059
total           23.278  7.759
==============  ======  =====

By class, the partition's tree above the gates fell from 6.953 to 0.668 mW
and the register clock pins from 11.396 to 1.781 mW, while register data
(1.628 to 1.564 mW), logic (1.053 to 1.031 mW) and the macros (1.826 to
1.817 mW) stayed. The lanes and ring banks now take most of what is left,
since they run through every pass.

=================  =======  ======
top unit           T20R2    T24
=================  =======  ======
u_part0 to 3        93.243  31.225
u_code_gen           3.030   1.664
u_cov_update        11.823   1.198
(shared tree)        5.123   1.154
u_ahb_slave          0.866   1.014
u_sample_dist        1.154   1.007
u_link_fifo          3.126   0.811
u_dir_track          7.844   0.403
u_chan_out           7.586   0.308
other                0.039   0.019
total              133.833  38.804
=================  =======  ======

The top's own part fell from 40.72 to 7.58 mW. Its tree above the gates
fell from 12.06 to 2.34 mW and its register clock pins from 21.56 to 1.87
mW. The fabric slave, which has no new gate, rose by 0.15 mW, which was not
traced. Both levels are far under their goals of
19.79 and 113.76 mW.
