Integration notes
=================

Ericetum-SCT is handed to chip integration as one hardened block, ``sct_top``,
which holds four placed copies of the hardened partition ``sct_partition``.
Both levels are delivered, each as a frozen view and as an ECO view for the
kit update. The block sits with its sample-link pins facing the digital front
end (west), its AHB-Lite and scan pins facing the fabric (south), and its
decision and tap pins facing the joint detector (east).

Three tops are handed off: the frozen top (layout run T20 over partition
P22), the top after the kit update (T20E over P22E) and revision 2 (T20R2),
which the metal-only stage made from T20E over the same partition. The figures that a
database gives (clock arrival, the port delays of the hand-off constraints,
scan chains, contents and revision) are generated from each handed-off top by
``make handoff`` and stand in Figures of the handed-off tops. Sign-off holds
each of these tables equal to the one rebuilt from its database, so a changed
layout cannot leave them stale. The figures of sign-off itself, static IR drop
and power, are those of the sign-off runs named under Power, and ``make
signoff`` holds them to each level's sign-off report once its sign-offs have
run.

Hand-off views
--------------

``make handoff`` writes every view of both levels, frozen and ECO, and of the
revision-2 top into ``build/handoff/``. ``make handoff-frozen``, ``make
handoff-eco`` and ``make handoff-rev2`` write one set each. The views are
taken from each level's routed database as it stands, and a missing database
fails the target.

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
   * - ``LEVEL_figures.rst``
     - figures of the top from its database (top only), held equal to the
       copy in ``views/``

``LEVEL`` is ``sct_partition`` or ``sct_top`` for the frozen views,
``sct_partition_eco`` or ``sct_top_eco`` for the ECO views and
``sct_top_rev2`` for revision 2. The top's timing views treat the partitions
by the partition's views of the same set, and those of revision 2 by the
partition's ECO views.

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
   * - core
     - ``core_clk`` (southwest corner)
     - 7.8125 ns
   * - sample link
     - ``link_clk`` (west)
     - 32.552 ns
   * - fabric
     - ``hclk`` (south)
     - 10.0 ns

The arrival of each clock at every corner stands in Figures of the handed-off
tops. It comes from flat timing of the routed top over its partitions' routed
netlists and parasitics, at the typical corner as at the slow and fast ones,
and counts every register and SRAM clock pin of the hierarchy. The core
clock's limits are 5.1 ns of insertion and 0.7 ns of skew at every corner. The
SRAM clock pins are taken early on purpose, so they set the low end of each
core range (the groups of sinks in the same tables). The joint detector's tree
should be balanced to the mean arrival at the top's registers, which is also
the reference of the hand-off constraints. That mean differs between the
frozen, kit-update and revision-2 tops and between corners, so the tree is
balanced to the figure of the view that the chip takes. In ``shift`` and
``capture`` every clock has a period of 40 ns.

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
     - Clears the register file and the bridge's ``hclk`` half. The core
       leaves the sample stream within two core cycles of ``hresetn``
       asserting. It receives
       the reset values through the bridge after the release and, since
       ``CTRL.RUN`` resets to 0, rejoins only once software sets it again.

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
20 fF. In ``capture`` every pin has 10.0 ns, a quarter of the tester's period.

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
   * - scan enable
     - ``scan_en``
     - all three
     - held at 0
     - held at 1
   * - scan
     - ``scan_in[13:0]``, ``scan_out[13:0]``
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

``scan_en`` is constant in ``func`` and ``shift`` and is timed only in
``capture``, with 10.0 ns against the clock of each domain that it reaches
(16 ns, 40% of the period, at the partition's pin).

The hand-off constraints give the same budgets from the clock port, and
Figures of the handed-off tops lists them for every mode and corner with the
reference arrival that each file names. For example, the decisions' input
delay at the slow corner in ``func`` is 3.1 ns plus the late arrival of
``core_clk`` at the reference register at that corner, and the budget column
of the table gives back the 3.1 ns. The read-back of each file against the
block's own constraints (Constraints, above) is written to
``check/MODE_CORNER.txt`` in its folder.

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
the whole die. TopMetal1 straps of the same width and pitch run north to south
under them. A ring of TopMetal1 and TopMetal2, 8 um wide with 5 um spacing,
lies 2 um outside the core, with ``VDD`` on the outside. The ring's north and
south sides are on TopMetal2 and its west and east sides on TopMetal1.

The chip's grid joins the block on TopMetal2 at the block's west and east
edges, at the ends of the straps and of the ring's TopMetal2 sides. No layer
lies above TopMetal2, and the block's abstract obstructs TopMetal2 over the
whole outline, so the straps cannot be fed anywhere else. Each net has 70 such
lines, and every one of them can be reached on TopMetal2 from the edge.

.. list-table::
   :header-rows: 1

   * - net
     - TopMetal2 straps (4 um)
     - TopMetal2 ring sides (8 um)
     - ends of the lines (x)
   * - ``VDD``
     - 68, centred at y = 70.24 um + n x 40 um (n = 0 to 67)
     - centred at y = 11.24 um and 2,789.74 um
     - 7.24 um and 3,356.6 um
   * - ``VSS``
     - 68, centred at y = 50.24 um + n x 40 um (n = 0 to 67)
     - centred at y = 24.24 um and 2,776.74 um
     - 7.24 um and 3,356.6 um (straps), 20.24 um and 3,343.6 um (ring)

Every TopMetal2 line wider than 5 um keeps 5 um from a parallel neighbour over
50 um (TM2.bR), and the chip's grid must keep that rule against the ring.

Inside the top, each partition's TopMetal1 straps, which are the partition's
supply pins, meet the top's TopMetal2 straps by vias only.

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add. The table gives the drop and the power on the workload of
each sign-off configuration from its run in the release 1.2 sign-off
(run record "Release 1.2 sign-off from a clean checkout"), and of revision
3's two levels from their sign-offs P25 and T25 (run record "Sign-off of
revision 3"), rounded. ``make signoff-figures``, the last step of ``make
signoff``, holds revision 3's figures to the reports of the levels that it
signs off and the released levels' figures to the release 1.2 record
(``runs/release12.json``), each within half a unit of its last digit, and
fails on a missing report, figure or row.

.. list-table::
   :name: signoff-figures
   :header-rows: 1

   * - configuration
     - run
     - share of the 3%
     - static IR drop
     - power on the workload
   * - ``sct_partition``
     - P22
     - 1.5%
     - 0.099%
     - 22.9 mW
   * - ``sct_partition_eco``
     - P22E
     - 1.5%
     - 0.101%
     - 23.3 mW
   * - ``sct_top``
     - T20
     - 1.5% (to the partitions' pins)
     - 0.194%
     - 131.5 mW
   * - ``sct_top_eco``
     - T20E
     - 1.5% (to the partitions' pins)
     - 0.197%
     - 133.8 mW
   * - ``sct_top_rev2``
     - T20R2
     - 1.5% (to the partitions' pins)
     - 0.197%
     - 133.8 mW
   * - ``sct_partition_rev3``
     - P25
     - 1.5%
     - 0.0335%
     - 7.7 mW
   * - ``sct_top_rev3``
     - T25
     - 1.5% (to the partitions' pins)
     - 0.064%
     - 38.6 mW

A partition's power is that of one copy, and a top's includes its four
partitions. The top's share runs from the ends of its TopMetal2 lines to the
partitions' pins and the top's own cells. Drop in the chip's grid up to those
ends is not part of either share.


Sign-off feeds each net of the top at 140 points, the two ends of each of its
70 TopMetal2 lines, each point on the line's centre line, half the line's
width in from its end. The sign-off configurations of the three tops hold
these points as their ``[power]`` sources. ``scripts/ir_sources.py`` writes
them from each top's routed DEF, stops when a point lies on no wire of its own
net or on another net's wire, and with ``--check`` fails when a configuration
differs from its layout.

.. list-table::
   :header-rows: 1

   * - level
     - share of the 3%
     - fed
     - measured
     - run
   * - ``sct_partition``
     - 1.5%
     - over its TopMetal1 pins
     - 0.099% (0.101% after the ECO)
     - sign-off of P22 and P22E
   * - ``sct_top`` (to the partitions' pins)
     - 1.5%
     - over the whole TopMetal2 straps, as up to release 1.1
     - 0.029% (0.036% after the ECO)
     - release 1.1 sign-off of T20 and T20E
   * - ``sct_top`` (to the partitions' pins)
     - 1.5%
     - at the ends of the TopMetal2 lines
     - 0.194% (0.197% after the ECO)
     - release 1.2 sign-off of T20 and T20E

Up to release 1.1, sign-off fed the top over the whole length of its TopMetal2
straps, as if a grid above them joined them everywhere, and so it saw little
more than the drop in the vias and rails below the straps.

On T20E the block draws 133.8 mW, 93.4 mW of it in the partitions. The worst
drop lies in the strip near the die's centre, at the Metal1 rails of the top's
cells (2.37 mV on ``VSS`` at x = 1,443.8 um, y = 1,247.7 um, and 2.35 mV on
``VDD`` at x = 1,969.9 um, y = 1,251.7 um). The strip's own logic draws about
34 mA, which reaches it only along the 19 TopMetal2 straps of each net that
cross the strip, from the block's edges 1,675 um away. About 2.0 mV of the
worst drop is along those straps. The rest, 0.3 to 0.4 mV, lies in the vias
and rails below them, as in the release 1.1 sign-off, which fed the straps
over their whole length and saw 0.37 to 0.43 mV in the strip.

Note that sign-off reports one voltage for each partition (up to 0.68 mV of
drop on ``VDD`` and 0.60 mV on ``VSS`` on T20E), and its solution draws a
partition's current mostly through the pins nearest the block's west and east
edges, so the straps over the partitions drop at most 0.87 mV. A partition
drawing its 19.4 mA evenly over its width from its 24 straps would drop about
2.5 mV along them at its inner edge, which is close to the strip's worst
figure. With the partition's own 0.101%, the two levels together stay below
0.35% of the supply.

Scan
----

Full scan runs in mode ``shift``, with every clock at 40 ns (25 MHz) from the
tester, ``scan_en`` and ``test_mode`` held at 1 and the resets held high.
``scan_en`` selects the chains and opens every clock gate through its test
enable, and ``test_mode`` takes each synchronized reset straight from its pin.
Both must be 0 in functional use. Chains never mix clock domains, so no
lockup latch is needed.

Mode ``capture`` is the tester's cycle in which ``scan_en`` falls for a
capture or rises for the next shift, with the clocks, ``test_mode`` and the
resets as in ``shift``. The tester may move ``scan_en`` up to 10.0 ns after a
clock edge. The revision-3 levels meet that at both levels and flat, with
2.408 ns to spare flat at the slow corner (``make rev3-flat-timing``, run
record "Sign-off of revision 3"). The released frozen, kit-update and revision-2
levels do not: their ``scan_en`` reaches the falling-edge SRAM input
registers through chains of small buffers and misses by up to 4.076 ns at the
slow corner (listed in ``signoff/pending``). With those levels the block
relies on ``scan_en`` changing only while the tester holds the clocks. The
hand-off constraints cover ``func`` and ``shift`` only.

.. list-table::
   :header-rows: 1

   * - chains
     - place
     - clock
   * - 0 to 11
     - chain c of ``u_partN`` is chain 3N+c
     - ``core_clk``
   * - 12, 13
     - top
     - ``core_clk``
   * - 14
     - top
     - ``link_clk``
   * - 15
     - top
     - ``hclk``

The length of every chain, traced through the routed netlists of the top and
its partition, stands in Figures of the handed-off tops. The kit update keeps
every chain. Revision 2 puts the new registers of its change, which are spare
flip-flops, on chains of their own clocks, so some of its top chains are
longer than those of the other tops. The falling-edge input registers of the
SRAM wrappers come first in their chains, next to ``scan_in``. The scan pins
lie next to ``core_clk`` at the southwest corner.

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

Revision 2 is the top after the kit update with ``CTRL.FREEZE`` and a new
``ID``, made in the metal layers alone from spare cells by the metal-only
stage (``make rev2``). Every cell and place, the outline, the pins and the
SRAMs are those of the ECO top, so its pin order and black box must equal the
committed files too, and its timing views take the partition's ECO views. Its
views are rebuilt by ``make rev2`` followed by ``make handoff-rev2``.

.. list-table::
   :header-rows: 1

   * - views
     - revision
     - ``ID``
     - ``CTRL`` [1]
   * - ``sct_top``, ``sct_top_eco``
     - 1
     - 0x53435401
     - reads 0
   * - ``sct_top_rev2``
     - 2
     - 0x53435402
     - ``FREEZE``
   * - ``sct_partition_rev3``, ``sct_top_rev3``
     - 3
     - 0x53435403
     - ``FREEZE``

Revision 3 is the next base-layer revision: revision 2's function with its
units behind clock gates of their own, built from synthesis on the updated
kit (specification, Revision 3). Both levels are new layouts, with the
outline, pins, pin order, macro places and spare plan of revision 1, so the
partition's LEF pins, the top's pin order and its black box equal the
committed files, while the netlists, GDS, Liberty, SPEF and constraints
differ. Its views are rebuilt by ``make rev3`` followed by ``make
handoff-rev3-levels``, and the top takes the revision-3 partition's own views.

Software tells the revisions apart by ``ID``. With ``FREEZE`` set, every
direction update that starts keeps each user's vector and reports the user
invalid, while the covariances go on tracking the channel, so the joint
detector can hold its beamformer's directions during its own calibration and
resume at once when it clears the bit (interface description, Revision 2).

Revision 2 uses 27 of the top's 900 spares, in clusters c17 (beside the
fabric slave), c20 and c23 (the core copy and its repeater) and c27 (beside
the direction tracker), among them three of the 72 spare flip-flops and two
of the 36 spare clock buffers. 873 spares in 36 clusters are left, 32 of the
clusters complete, and the partition's 975 are all left. With those four
clusters used, a register of ``u_code_gen`` lies 461.8 um from the nearest
complete cluster, so a later fix there needs longer wires than the 250 um
that the spares were placed for (specification, Spare cells).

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
are open, so they carry no timing path. Until a change uses them, the spare
flip-flops are on no scan chain and sit in reset with their clock pin low.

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

Figures of the handed-off tops
------------------------------

The tables below are generated by ``scripts/integration_figures.py`` from the
database of each handed-off top and of its partition (``make handoff``), and
are committed in ``views/``. Sign-off of each top holds its table equal to the
one rebuilt from its database, and ``make figures`` does the same without a
sign-off. After a change of layout, ``make figures-update`` copies the rebuilt
tables into ``views/``.

The revision is read in simulation of the handed-off netlists, by a read of
``ID`` and a write and read of ``CTRL`` over AHB-Lite. Clock arrivals come from
flat timing in ``func`` with 5% OCV (late arrivals), the port delays are those
of the hand-off constraints, and the chains are traced from each ``scan_in``
to its ``scan_out`` through the netlists, so a spare flip-flop is counted only
where a change has put it on a chain. A spare cell counts as in use when one
of its outputs is connected, and a spare diode when its pin is.

Frozen top (T20 over P22)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: ../views/sct_top_figures.rst

Top after the kit update (T20E over P22E)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: ../views/sct_top_eco_figures.rst

Revision 2 (from T20E, over P22E)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: ../views/sct_top_rev2_figures.rst

Revision 3 (T25 over P25)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: ../views/sct_top_rev3_figures.rst
