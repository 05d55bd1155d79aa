Timing ECO on the routed top
============================

Run T11 routed the top with port buffers on every scan input (P16's partition
views) and missed setup at the slow corner by 0.126 ns on five paths from the
read registers of ``u_cov2`` into the covariance update:

::

   u_cov_update.u_cov2.rdata[36]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
     fanout 4, 0.256 pF, slew 1.600 ns, delay 1.476 ns
   u_cov_update.update_im[25]$_DFF_P_/D      slack -0.108 (T12)

The register is the smallest scan flop and drives 0.256 pF. The repairs
before detailed routing had found no setup miss there, with wires estimated
from the global route at the rules' nominal capacitance, while the final
report reads the slow corner with 12% more capacitance, as sign-off does.

T12 kept 0.15 ns in hand at the global route's repair and still read
-0.108 ns after routing, since the estimate did not see the miss at all. The
margin was taken out again.

T13 added a timing ECO after the final report (``flow/eco.tcl``). It reads the
extracted wires of both corners, repairs setup to a margin of 0.05 ns and hold
to 0, legalizes, takes the wires off every net whose pins changed or moved,
and routes again. On T11's layout it sized up the five read registers, added
9 hold buffers, routed 39 nets again with no router violation and no antenna
violation, and gave:

.. list-table::
   :header-rows: 1

   * - run
     - setup slow (ns)
     - hold slow (ns)
     - setup fast (ns)
     - hold fast (ns)
     - cells
   * - T11
     - -0.126
     - 0.198
     - 2.848
     - 0.061
     - 70,335
   * - T13
     - 0.067
     - 0.238
     - 2.847
     - 0.088
     - 70,344

The partition (P16) had nothing to repair, and the stage left it as it was.
The repair warned that switching neighbours could move ``core_rst_n`` by 0.71
of the supply ahead of set and reset pins. No limit of the specification
covers crosstalk, and it was not analysed further.
