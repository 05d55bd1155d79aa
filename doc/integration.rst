Integration notes
=================

Ericetum-SCT is handed to chip integration as one hardened block, ``sct_top``,
which holds four placed copies of the hardened partition ``sct_partition``.
Both levels are delivered, each as a frozen view and as an ECO view for the
kit update. The block sits with its sample-link pins facing the digital front
end (west), its AHB-Lite and scan pins facing the fabric (south), and its
decision and tap pins facing the joint detector (east).

Figures in these notes come from layout run T19 of the top and P21 of the
partition, their kit update by ECO (T19E and P21E), and from flat timing of
both routed levels (``make flat-timing``, and the same check on the ECO
databases in ``make eco-checks``). They are refreshed with every layout run
that is handed off.

Hand-off views
--------------

``make handoff`` writes every view of both levels, frozen and ECO, into
``build/handoff/``. ``make handoff-frozen`` and ``make handoff-eco`` write one
set each. The views are taken from each level's routed database as it stands,
and a missing database fails the target.

.. list-table::
   :header-rows: 1

   * - file (in ``build/handoff/LEVEL/``)
     - content
   * - ``DESIGN.gds``
     - layout, with the SRAMs and, at the top, the routed partitions merged in
   * - ``DESIGN.lef``
     - abstract of the pins and the obstructions of every used layer
   * - ``DESIGN_slow.lib``, ``DESIGN_typ.lib``, ``DESIGN_fast.lib``
     - timing view from the routed layout and its extracted parasitics, one
       corner each, with the clock latency inside the block in its arcs
   * - ``DESIGN.v``
     - routed netlist
   * - ``DESIGN_slow.spef``, ``DESIGN_typ.spef``, ``DESIGN_fast.spef``
     - extracted parasitics
   * - ``DESIGN_MODE_CORNER.sdc``
     - constraints of mode ``func`` or ``shift`` at one corner, standing alone
   * - ``check/MODE_CORNER.txt``
     - slack under the hand-off constraints against the block's own
   * - ``sct_top_jd_pins.txt``, ``sct_top_bb.v``
     - joint-detector pin order and black box (top only)

``LEVEL`` is ``sct_partition`` or ``sct_top`` for the frozen views and
``sct_partition_eco`` or ``sct_top_eco`` for the ECO views. The top's timing
views treat the partitions by the partition's views of the same set.

The netlist contains no fill cells. It keeps the antenna diodes
(``sg13g2_antennanp``), whose pins the SPEF names, so that the timer reads the
SPEF on the netlist without warnings.

Constraints
~~~~~~~~~~~

The block's own constraints count every port budget from the mean clock
arrival at its registers, which a helper of the sign-off tool works out on
the layout. Integration has no such helper, so each hand-off file states the
budgets as plain numbers counted from the clock port. Each number is the
budget plus the clock arrival at the register nearest the mean, late for
``-max`` and early for ``-min``, added at inputs and taken off at outputs. The
arrivals differ by corner, so there is one file per mode and corner, and the
file names the arrival that it used.

Every file is read back in a fresh session of the open timer on the handed-off
netlist and SPEF, and its setup and hold slack at every port is held within
5 ps of the block's own constraints on the same netlist. The hand-off fails
otherwise, and also when the timer reports anything while reading the file.

Clocks
------

The three clocks are mutually asynchronous. Insertion delay runs from the
clock port to the clock pins of registers and SRAMs, across both levels, with
5% OCV (late arrivals).

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period (func)
     - slow corner
     - typical corner
     - fast corner
   * - core
     - ``core_clk`` (southwest corner)
     - 7.8125 ns
     - 2.747 to 3.337 ns, mean 3.190 ns at the top's registers
     - 1.719 to 2.134 ns, mean 2.010 ns
     - 1.146 to 1.453 ns, mean 1.347 ns
   * - sample link
     - ``link_clk`` (west)
     - 32.552 ns
     - 1.215 to 1.262 ns
     - 0.764 to 0.813 ns
     - 0.513 to 0.557 ns
   * - fabric
     - ``hclk`` (south)
     - 10.0 ns
     - 1.173 to 1.197 ns
     - 0.746 to 0.763 ns
     - 0.503 to 0.523 ns

The core clock figures at the slow and fast corners are from flat timing on
T19, and the typical ones from T19's own clock report, which adds each
partition's internal latency from its own run. The skew is 0.591 ns at the
slow corner and 0.308 ns at the fast one. In the ECO view the core clock
arrives at 2.843 to 3.483 ns (mean 3.307 ns at the top's registers, skew
0.639 ns) at the slow corner and at 1.178 to 1.514 ns (mean 1.388 ns, skew
0.336 ns) at the fast one. The core clock's limits are
5.1 ns of insertion and 0.7 ns of skew at every corner. The SRAM clock pins are
taken about 0.35 ns early on purpose, so they set the low end of each core
range. The joint detector's tree should be balanced to the mean at the top's
registers, which is also the reference of the hand-off constraints. In
``shift`` every clock has a period of 40 ns.

Resets
------

Each clock domain has an active-low reset, asserted asynchronously and
released through a two-flop synchronizer in its own domain. Each reset is
also synchronized into the other domain of every crossing that it touches.
The resets can be asserted alone or together, in any order.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect when asserted alone
   * - ``core_rst_n``
     - 16 ``link_clk`` periods
     - Clears the core domain: partitions, code generator, covariance and
       vector memories (by a sweep after release) and the configuration copy.
       The FIFO clears both pointers and drops samples without flagging an
       overflow. Core-domain registers answer ERROR on AHB. The register file
       is copied again before the first slot is joined.
   * - ``link_rst_n``
     - 16 ``link_clk`` periods
     - Clears the FIFO's write side and, through the core domain's copy, its
       read side. Chips in flight are lost, and the core rejoins at the next
       slot start. Taps, covariances and direction vectors are kept.
   * - ``hresetn``
     - 16 ``hclk`` periods
     - Clears the register file and the bridge's ``hclk`` half. The core side
       clears its half of the handshake and then receives the reset values,
       so with ``CTRL.RUN`` at 0 it leaves the sample stream until software
       sets it again.

While the core domain is in reset, ``dec_ready`` and ``tap_valid`` are low.
The AHB-Lite slave takes transfers from the third ``hclk`` cycle after
``hresetn`` rises. A chip on the sample link in the first cycle after
``link_rst_n`` rises is kept. The resets are timed as crossings in ``func``
(7.8 ns from the pin without clock latency) and must be held high throughout
``shift``.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers and are
the same at every corner. Minimum input and output delays are 0 ns. The block
expects its inputs driven by ``sg13g2_buf_4`` and its outputs loaded with
20 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - func
     - shift
   * - sample link
     - ``smp_valid``, ``smp_data[191:0]``
     - ``link_clk``
     - 15.0 ns input
     - 10.0 ns
   * - decisions
     - ``dec_valid``, ``dec_last``, ``dec_data[63:0]`` in, ``dec_ready`` out
     - ``core_clk``
     - 3.1 ns input, 3.5 ns output
     - 10.0 ns
   * - taps
     - ``tap_valid``, ``tap_last``, ``tap_data[127:0]`` out, ``tap_ready`` in
     - ``core_clk``
     - 3.1 ns input, 3.5 ns output
     - 10.0 ns
   * - AHB-Lite
     - ``ahb_*``
     - ``hclk``
     - 4.5 ns input, 5.0 ns output
     - 10.0 ns
   * - scan
     - ``scan_en``, ``scan_in[13:0]``, ``scan_out[13:0]``
     - ``core_clk``
     - 1.953 ns (25% of the period)
     - 10.0 ns
   * - scan
     - ``scan_in[14]``, ``scan_out[14]``
     - ``link_clk``
     - 8.138 ns
     - 10.0 ns
   * - scan
     - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 2.5 ns
     - 10.0 ns

The hand-off constraints give the same budgets from the clock port. For
example, the decisions' input budget at the slow corner in ``func`` reads
6.290 ns on T19, which is 3.1 ns plus the mean arrival of 3.190 ns at the
top's registers. ``make handoff`` read every hand-off SDC alone in the timer on
the handed-off netlist and SPEF, with no warning, and its worst setup and hold
slack at every port lay within 0.1 ps of the block's own constraints, for
both modes, all three corners and the frozen and ECO views of both levels.

Joint-detector pins
-------------------

The 198 ``dec_`` and ``tap_`` pins lie on the east edge, on Metal3, from
``tap_data[127]`` in the north to ``dec_last`` in the south. Their order,
layer and centres are in ``views/sct_top_jd_pins.txt``, which
``scripts/pin_order.py`` writes from the routed DEF. The black box
``views/sct_top_bb.v`` has the top's ports only, in the order of the RTL, and
``scripts/blackbox.py`` writes it after checking that the routed netlist has
exactly these ports. ``make views`` rebuilds both from the frozen database and
fails when they differ from the committed files, and ``make views-update``
replaces the committed files.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The top's supply pins are its
TopMetal2 straps, 4 um wide at a pitch of 40 um, which run east to west over
the whole die. TopMetal1 straps of the same width and pitch run north to
south under them. A ring of TopMetal1 and TopMetal2, 8 um wide with 5 um
spacing, lies 2 um outside the core. The chip's grid joins the block on
TopMetal2, at the ring or the ends of the straps. Every TopMetal2 line wider than 5 um
keeps 5 um from a parallel neighbour over 50 um (TM2.bR), and the chip's grid
must keep that rule against the ring.

Inside the top, each partition's TopMetal1 straps, which are the partition's
supply pins, meet the top's TopMetal2 straps by vias only.

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - share of the 3%
     - measured
     - run
   * - ``sct_partition``
     - 1.5%
     - 0.049% (0.049% after the ECO, P21E)
     - sign-off of P21 and P21E
   * - ``sct_top`` (to the partitions' pins)
     - 1.5%
     - 0.033% (0.042% after the ECO, T19E)
     - sign-off of T19 and T19E

Drop in the chip's grid above the TopMetal2 straps is not part of either
share.

Scan
----

Full scan runs in mode ``shift``, with every clock at 40 ns (25 MHz) from the
tester, ``scan_en`` and ``test_mode`` held at 1 and the resets held high.
``test_mode`` opens every clock gate through its test enable and takes each
synchronized reset straight from its pin. It must be 0 in functional use.
Chains never mix clock domains, so no lockup latch is needed.

.. list-table::
   :header-rows: 1

   * - chains
     - place
     - clock
     - length (flops)
   * - 0 to 11
     - chain c of ``u_partN`` is chain 3N+c
     - ``core_clk``
     - 1,528 or 1,529
   * - 12, 13
     - top
     - ``core_clk``
     - 5,049 each
   * - 14
     - top
     - ``link_clk``
     - 2,154
   * - 15
     - top
     - ``hclk``
     - 291

The lengths are those of T19 and P21, and of their ECO, which keeps every
chain. The
falling-edge input registers of the SRAM wrappers come first in their chains,
next to ``scan_in``. The scan pins lie next to ``core_clk`` at the southwest
corner.

SRAMs
-----

The block holds 20 single-port SRAMs of the kit: in each partition three
``RM_IHPSG13_1P_512x64_c2_bm_bist`` (the sample ring) and one
``RM_IHPSG13_1P_256x64_c2_bm_bist`` (the tap store), and in the top three
``RM_IHPSG13_1P_256x48_c2_bm_bist`` (covariances) and one
``RM_IHPSG13_1P_64x64_c2_bm_bist`` (direction vectors). No BIST is built in.
Every macro's BIST port is tied off inside its wrapper, so the macros cannot
be tested through it from the chip.

.. list-table::
   :header-rows: 1

   * - macro pin
     - tied to
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
     - 0
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - all 0
   * - ``A_DLY``
     - 1
   * - ``A_BM``
     - 1 on the used bits, 0 on the unused ones (the upper 16 bits of the
       512x64 and 15 bits of the 256x64)

Frozen and ECO views
--------------------

After the frozen design signed off, the kit was updated: every drive-1 buffer
and inverter (``sg13g2_buf_1``, ``sg13g2_inv_1``) and every delay cell
(``sg13g2_dlygate4sd*``) is banned, and the capacitance of Metal1 to Metal5 is
10% higher. The ECO views are that update taken on the frozen database of each
level, partition first. The outline, pins and SRAMs stay in place, so the
LEF's pins, the pin order and the black box are those of the frozen views, and
``make handoff-eco`` fails if its pin order or black box differs from the
committed files. The netlist, GDS, Liberty, SPEF and constraints differ, since
cells were swapped and the parasitics were extracted with the raised
capacitance. The ECO views are rebuilt by ``make eco`` followed by ``make
handoff-eco``.

Spare cells and metal-only fixes
--------------------------------

Both levels carry spare clusters in their base layers, in the frozen and the
ECO views alike (specification, Spare cells). A partition holds 39 clusters
and the top 36, each with two-input gates, a multiplexer, AOI and OAI gates,
inverters, buffers, two scan flip-flops of the design's own style, a spare
clock buffer, two antenna diodes and the tie cells for all their inputs. Every
spare instance is named ``spare_cNN_...`` after its cluster, and
``results/spares.txt`` of each level lists the clusters with their anchors.
The spares are fixed in place, their inputs are tied low and their outputs
are open, so they carry no timing path. The spare flip-flops are on no scan
chain and sit in reset with their clock pin low.

A functional fix is made as a patch of connections (``net NAME``,
``connect INST PIN NET`` with ``@INST/PIN`` naming the net on a pin, and
``open INST PIN``) and applied by the metal-only stage to a copy of the
routed level:

.. code-block:: make

   make part-metal-trial PART_METAL_DIR=build/fix METAL_TRIAL=eco/fix

The stage applies the patch in a scratch session read from the layout's DEF,
holds every net that the patch does not touch as special wiring, routes only
the touched nets and splices their wiring into the layout. It stops when the
patch or the router changes a cell, its place or any fill, when the router
leaves a marker on a touched net, when an antenna cannot be mended with a
spare diode, and when a pin ends over a slew, capacitance or fanout limit.
The changed level is then signed off by a configuration whose ``[frozen]``
table keeps ``base_layers``, ``ports``, ``pins``, ``pin_order`` and
``outline`` against the released layout, with the same limits, and the
top's flat timing and equivalence with the changed RTL must pass too
(``make metal-trial-checks``, with the changed folders as ``PART_METAL_DIR``
and ``TOP_METAL_DIR``, and ``METAL_FLAT_PART_DIR`` set to the changed
partition when the fix changes it). The trial configurations in
``eco/metal_trial/`` are the model for that. A spare flip-flop joins a clock
leaf with fewer than 8 sinks, or the cluster's clock buffer fed from the
leaf's parent net, and a fix to a partition is made once and serves all four
instances.
