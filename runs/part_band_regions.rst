Bands under the SRAMs left to the placer
========================================

Runs P2 to P6 fenced each SRAM wrapper's cells into the band under its pin
edge with an inclusive region. The global placer then kept every other cell
out of the four bands (about 0.32 mm2), so the logic region east of the
column was the denser for it. Run P7 showed 3,831 gcell edges over capacity
(6,887 tracks), most of them horizontal, at x 600 to 800 um where the bands
meet the logic region and in the middle of that region.

Fix: no regions. The registers and gates at the SRAM pins are placed and held
under their pins instead (part_sram_capture), and the rest of each band is
open to the placer.

.. list-table::
   :header-rows: 1

   * - run
     - bands
     - overflow (edges, tracks)
     - data WNS (ns)
   * - P7
     - fenced
     - 3831, 6887
     - -0.248
   * - P8
     - open
     - 778, 1224
     - -0.302

The bands still hold only about 500 cells each (P11), the placer keeping the
ring and tap-store logic next to the lanes. Whether they could be narrowed is
left for the routed runs.
