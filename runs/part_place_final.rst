Partition placed (P13)
======================

``make part-place`` with ``LANES`` at 8: 18,552 cells after synthesis (4,586
registers, four SRAMs) and 21,624 after placement, on 1,621.92 x 986.58 um.
Utilization is 63.0% with the SRAMs and 43.6% of the core that they leave
free. The SRAM column stands on the west edge with 68.04 um bands, and 688
cells were placed and held under the SRAM pins. The scan swap made all 4,586
flops scan flops, and the stitch built three chains of 1,528 and 1,529
flops, each starting with 78 or 79 falling-edge flops. ``make
part-check-floorplan`` passes. It failed on the utilization of P12, the
smaller partition still on P11's outline, and on a copy of P11's DEF in which
``u_ring1`` was mirrored, as it should:

::

   FAIL  placed utilization 0.513 within 0.55 to 0.68
   FAIL  SRAMs upright with pins facing south (found ['MX', 'R0'])

The functional data paths meet with 0.264 ns to spare; the worst is an SRAM
read (6.77 ns from the clock to ``A_DOUT`` at the slow corner, 0.012 pF on
the pin). The global route estimate shows 3 gcell edges over capacity.

Open: every violating path (TNS -238.3 ns, WNS -1.113 ns) runs from a scan
port into a falling-edge SRAM input register, which captures half a period
after the rising edge from which the port budget counts:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - worst slack (ns)
   * - ``scan_en`` (40% budget)
     - ``SCE`` of the ``*_fall`` registers
     - -1.113
   * - ``scan_in`` (40% budget)
     - ``SCD`` of the first flop of each chain, a ``*_fall`` register
     - about -0.85 (P11)

With 3.125 ns of input delay and a capture at 3.906 ns less 0.25 ns of
uncertainty, no wire can meet these. They need a change of constraints, for
example ``set_case_analysis 0`` on ``scan_en`` in the functional mode, where
the chains are idle and the shift mode times them. Since the SRAM input
registers lost their reset (P12), ``core_rst_n`` no longer reaches them.
Nothing is routed, and the tree, hold and routing stages are not run yet.
