SRAM read data captured at the macro pins
=========================================

Run P1 (outline 1,700 x 1,190 um, a scratch constraint file with 2 ns port
budgets) missed setup by 0.328 ns on the ring banks' read data:

::

     1    0.108    0.330    6.939    6.939 ^ u_ring2.u_macro/A_DOUT[1]
     1    0.004    0.050    0.267    7.207 ^ rebuffer8161/X (sg13g2_buf_1)
     1    0.050    0.186    0.288    7.495 ^ _32024_/X (sg13g2_a21o_2)
                                    -0.328   slack (VIOLATED)

The capture register sat about 600 um from its pin (0.108 pF), pulled by its
fanout in the logic region. Its report also showed 193 capacitance misses at
the SRAM outputs against a limit of 0.00 pF: the kit's SRAM Liberty gives
``max_capacitance : "6.4e-14"`` in a file whose unit is 1 pF. The flow and
synthesis now read run-time copies (``build/kit``) with 0.064 pF, and the
misses went to 0.

A fence of the wrapper's cells in the band under each SRAM (P2) put the named
registers there but left the unnamed gates in front of them behind (-0.606 ns
through an ``o21ai`` driving 0.094 pF), and adding those gates (P3) still let
the registers spread over the band's 784 um, so the capture enable became a
long net (-0.997 ns).

Fix: ``flow/pin_registers.tcl`` places each register and gate that meets an
SRAM signal pin, and the gates and register up to three levels behind a data
output, under that pin in the first rows beyond the pin edge and the halo,
and holds them there through global placement. From P5 on, the read path is
the best it can be at an ideal clock:

.. list-table::
   :header-rows: 1

   * - run
     - A_DOUT load (pF)
     - read path slack (ns)
   * - P1
     - 0.108
     - -0.328
   * - P2
     - 0.143
     - -0.606
   * - P5
     - 0.008
     - 0.101
   * - P11
     - 0.009
     - 0.266
