Wide control nets buffered as chains
====================================

Three steps of the flow left wide nets as strings of small cells, each of
which showed as the worst data path of a run.

Run P4 missed by 9.4 ns on the capture enable of a ring bank (48 loads along
784 um). The setup repair that the floorplan step runs on the unplaced
netlist had strung 17 small cells (``sg13g2_inv_1`` and ``sg13g2_buf_1``)
along it, and inserted 894 such cells in all.
Removing the synthesis buffers at the floorplan instead
(``REMOVE_ABC_BUFFERS = 1``) gave P5, 0.101 ns of slack on the data paths.

Run P6 (the new outline and RTL) missed by 5.1 ns on the same net: the
timing-driven global placement had left its trial buffering behind as a chain
of ``rebuffer`` inverters. Placing without timing weights
(``GPL_TIMING_DRIVEN = 0``) gave P7, -0.248 ns.

Run P9 missed by 1.15 ns on the lane hold enable (``u_ctrl.hold_load``, 1,536
loads), which the design repair after placement buffers for slew as a chain
of ``load_slew`` buffers, 16 of them in the first 5.1 ns of the path:

::

     1    0.008    0.082    0.317    0.317 ^ u_ctrl.hold_load$_DFF_PN0_/Q
     1    0.071    0.071    0.161    0.477 ^ load_slew9667/X (sg13g2_buf_8)
     ...
     2    0.039    0.257    0.401    5.083 ^ load_slew9689/X (sg13g2_buf_1)

Fix: a setup repair on the placed netlist before detailed placement
(``flow/repair_place.tcl``), which rebuilds such nets as trees. It took
3.6 s on the partition.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - data WNS (ns)
     - TNS (ns)
     - cells
   * - P4
     - repair before placement
     - -9.362
     - -711.5
     - 36,639
   * - P5
     - synthesis buffers removed instead
     - 0.101
     - -439.6
     - 34,863
   * - P6
     - new outline and RTL, timing-driven placement
     - -5.077
     - -1291.4
     - 35,306
   * - P7
     - placement without timing weights
     - -0.248
     - -481.1
     - 34,072
   * - P9
     - (pin registers after the row cut)
     - -1.151
     - -522.6
     - 34,086
   * - P10
     - setup repair after placement
     - 0.261
     - -291.8
     - 34,143
   * - T3
     - top, no repair
     - -0.023
     - -504.6
     - 66,286
   * - T4
     - top, setup repair after placement
     - 0.616
     - -309.0
     - 65,833

The repair cannot mend the ports that reach falling-edge registers (see
part_place_final); it reports them as far behind and sets them apart.
