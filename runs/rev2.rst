Revision 2 by metal only (T20R2)
================================

Revision 2 adds ``CTRL`` [1] ``FREEZE`` and the identifier 0x53435402
(specification, Revision 2). It was made on T20E, the release 1.1 top after
the kit update, by the metal-only stage alone (``make rev2``), with the patch
of spare connections in ``eco/rev2/sct_top.patch``. The result is T20R2. The
partition, the outline, the pins and the limits are unchanged.

From the RTL change to a patch
------------------------------

The RTL change (``eco/rev2/rtl.patch``) adds three registers and changes a
few terms: ``FREEZE`` in the fabric register file, its copy in the core half
of the bridge, and the tracker's sample at the start of a direction update,
where it fails both direction tests. The patched copy was synthesized as the
frozen top was (``make rev2-synth``). Its register record differs from the
frozen one by exactly those three registers. The equivalence checker, run
between the two synthesized netlists with registers paired by name (``make
rev2-difference``), names two points that differ, read data bit 0 and the
launch word's bit 0, and 73 more that rest on the three new registers and
were not compared in full. By the RTL change those are read data bit 1, the
launch word's bit 1, the new registers' inputs, and the tracker's state,
restart, issue and mask registers behind the two direction tests.

The cones were then read in the netlist of T20E, where the synthesized gates
keep their names, and the change was mapped by hand onto spares of the
nearest clusters. Every new term is exact, so that the routed netlist equals
the patched RTL at every state, not only at the reachable ones. The first
patch left the launch word's identifier at 0x01, since word 0 is never
copied, and the checker could not prove that unreachable difference away, so
the launch word takes the new identifier too.

.. list-table::
   :header-rows: 1

   * - RTL change
     - spares (cluster)
     - joins
     - farthest pin of the logic it joins
   * - ``FREEZE`` register, ``hclk``
     - ``sdfrbpq_1_0``, ``mux2_2_0`` (c17)
     - enable of ``RUN`` (``_001782_``), ``ahb_hwdata[1]`` buffer, leaf ``clknet_leaf_19_hclk``, fabric reset, hclk chain
     - 79 um
   * - read data bit 1: ``ID`` bit 1 and ``FREEZE`` at ``CTRL``
     - ``inv_2_0``, ``nor2_2_0``, ``a21oi_2_0``, ``xnor2_1_0`` (c17)
     - word decode (``net21314``, ``_001066_``, ``_001093_``), the bit's configuration term ``_001107_``
     - 73 um
   * - read data bit 0: ``ID`` bit 0 cleared
     - ``nor2_2_1``, ``xor2_1_0`` (c17)
     - word-0 decode, read qualifier ``net20293``, the bit's term ``_001075_``
     - 74 um
   * - launch word bits 0 and 1
     - ``nand2_2_0``, ``nand2_2_1``, ``or2_2_0``, ``and2_2_0`` (c17)
     - dirty bits 0 and 1, ``bridge_word[1:0]`` D pins
     - 111 um
   * - ``FREEZE`` core copy
     - ``sdfrbpq_1_0``, ``mux2_2_0``, ``buf_4_0``, ``buf_2_1`` (c20)
     - enable of the ``RUN`` copy (``_031079_``), ``bridge_word[1]`` buffer, clock parent ``clknet_11_1__f_clock_trunk_net_5``, core reset branch, core chain 12
     - 271 um (bridge word)
   * - repeaters to the tracker
     - ``buf_2_0`` (c20), ``buf_2_0`` (c23)
     - the 850 um from c20 to c27
     - 21 um
   * - tracker's sample of ``FREEZE``
     - ``sdfrbpq_1_1``, ``nor2_2_0``, ``a21oi_2_0``, ``inv_2_0``, ``inv_2_1``, ``buf_4_0`` (c27)
     - enable of ``DIR_FLOOR``'s sample (``_011118_``), clock parent ``clknet_10_48__f_clock_trunk_net_5``, core reset branch, core chain 12
     - 73 um
   * - both direction tests fail when frozen
     - ``xnor2_1_0``, ``nand2_2_0``, ``and2_2_0`` (c27)
     - ``_026784_`` (norm test), ``_021244_`` (diagonal test)
     - 116 um

27 spares in four clusters are used, and 70 nets are touched. Three points
needed a second try. The multiplexer of c27 and its first flip-flop had
their outputs shut in by the wiring held over them (the router found no
access point), and so did the OR gate of c27 once its neighbour's clock net
was held, so the sample's multiplexer is made of a NOR, an AOI and an
inverter, the second flip-flop is used, and the norm term is inverted by the
exclusive-NOR with its tied input. Six nets first had a ninth load, over the
kit's fanout limit of 8, and the flip-flops now take reset, scan-enable and
clock-parent branches with room. The core copy's scan input first came
straight from the flip-flop before it, which is clocked 0.22 ns earlier
through a clock gate and left 0.032 ns of hold at the fast corner, so it
passes a spare buffer (0.073 ns).

Stage
-----

.. list-table::
   :header-rows: 1

   * - figure
     - T20R2
   * - edits, nets touched
     - 122, 70
   * - spares used
     - 27 in c17, c20, c23 and c27 (3 flip-flops, 2 clock buffers)
   * - nets held as special wiring
     - 70,507
   * - new wiring, vias
     - 7,492 um, 701
   * - router markers on touched nets
     - 0 (2 on held nets' special copies, which the layout never gets)
   * - antenna violations
     - 0
   * - components, special nets, untouched nets
     - unchanged (156,230 components, 2 special nets)
   * - new flip-flops' clock: driver, sinks, slowest edge (slow)
     - ``sg13g2_buf_8`` leaf, 5, 0.040 ns (``hclk``); spare ``sg13g2_buf_4``, 1, 0.036 ns (core, twice)
   * - flow's slack after the change, slow setup and fast hold (ns)
     - 0.093 (read data bit 0 to ``ahb_hrdata[0]``), 0.073 (the core copy's scan input); T20E 0.264, 0.101

The setup figure is the fabric read path through the new exclusive-OR to the
port, which the output budget times. The hold figure is the new chain link.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - T20R2
   * - equivalence with the patched RTL
     - EQUIVALENT (40 s); NOT-EQUIVALENT against ``rtl/`` and with the ``FREEZE`` multiplexer's inputs swapped
   * - scan shift, 16 chains
     - pass; chain 12 5,051 flops, chain 15 292, each used flip-flop on one chain of its clock
   * - reset from unknown, patched RTL, its synthesis, routed netlist
     - pass; ``ID`` 0x53435402 and ``CTRL`` 0 after the resets (``ID`` 0x53435401 from ``rtl/``, which fails)
   * - flat timing, func setup and hold (ns)
     - 0.028, 0.073
   * - core clock insertion and skew, slow (ns)
     - 2.709 to 3.331, 0.622 (28,464 sinks, two more than T20E; ``hclk`` 292, one more)
   * - core clock insertion and skew, fast (ns)
     - 1.150 to 1.460, 0.311
   * - spare check
     - pass; 27 used and 2 ties used, every other spare as after the kit update; 461.8 um from ``u_code_gen`` to the nearest complete cluster (c26), over the base layers' 250 um
   * - pins and macros in place, TopMetal2 spacing, banned cells
     - pass, 0 misses, 0 banned
   * - antennas at the partitions' pins (deck with a diode test per net)
     - 0 items

Sign-off
--------

The release 1.2 run signed T20R2 off again from a clean checkout, after the
four revision-1 levels, with the same lines and figures as below (run record
"Release 1.2 sign-off from a clean checkout"). T20R2 was signed off whole by its own configuration (``signoff run
signoff/sct_top_rev2.toml --record``) in the working tree on 2026-12-25 from
21:22 to 22:49 UTC, after the partition after the kit update had been signed
off in the same build (SIGNOFF PASS, 31 checks). The configuration takes the
patched RTL copy as its design description, the synthesized patched RTL as
``files.synth``, and keeps ``base_layers``, ``ports``, ``pins``,
``pin_order`` and ``outline`` against T20E, with the locked limits of the top::

  PASS  frozen       5 of 5 items passed, 702 s
  PASS  crossings    10 of 10 items passed, 281 s
  PASS  slack        42 of 42 items passed, 310 s
  PASS  lvs          12 of 12 items passed, 1438 s
  PASS  drc          3 of 3 items passed, 4996 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 0 s
  OPEN  mutants      1 of 2 items passed, 1143 s
  SIGNOFF OPEN sct_top_rev2 (not signed off): 31 passed; open: mutants; not applicable: faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - T20E (release 1.1)
     - T20R2
   * - sign-off setup and hold slack (ns)
     - 0.326, 0.093
     - 0.171, 0.068
   * - ``frozen`` against T20E
     - (against T20) 1,075 added, 12,158 resized, 7,641 moved
     - 0 changes to base_layers, ports, pins, pin_order and outline; 0 cells added, removed, resized or moved; 70 nets rerouted
   * - crossings (qualified from ``u_ahb_slave.bridge_word``)
     - 2,125 (549)
     - 2,132 (556), none unlisted
   * - DRC, LVS, antenna nets
     - 0, pass, 0
     - 0, pass, 0
   * - static IR drop, power
     - 0.036% with the straps fed over their length, 133.8 mW
     - 0.197% fed at the line ends, 133.8 mW
   * - coverage, lines and branches
     - 99.1%, 98.7%
     - 99.1%, 98.7%
   * - mutants, all and control
     - 25 of 30, 17 of 20
     - 25 of 30, 17 of 20

The goals held 0 cells added, removed, resized and moved and at most 70
nets rerouted, the patch's count, and the joint-detector pin order, black
box and figure table rebuilt from T20R2 equal the committed copies. The
crossing check counts the core copy of ``FREEZE`` among the qualified
crossings from the bridge word, with none left unlisted. The setup figure is
the read data of the fabric slave to ``ahb_hrdata[0]``, through the change's
exclusive-OR. The mutant score over all modules is 25 of 30 against 26, as on
T20E: the draw is revision 1's and holds no revision-2 logic, and its
survivors are revision 1's. It stands as the pending row
``sct_top_rev2:mutants:all``, so revision 2 ends as the kit-update top does,
every check passing but that listed item. The run's ``--record`` rows are in
``runs/signoff.csv``.

Hand-off
--------

``make handoff`` (2026-12-25, 22:55 to 23:12 UTC, two jobs) wrote every view
of all five databases, revision 2 included, and read each hand-off SDC back
within 0.1 ps of the block's own constraints. The joint-detector pin order,
the black box and the three figure tables rebuilt from the databases equal
the committed copies. Sign-off's ``rebuilt`` and ``grid`` checks pass alone on
the frozen and kit-update tops with the new feed points and tables. The
kit-update top was then signed off whole again by its new configuration
(``--record``, 23:14 to 00:33 UTC)::

  PASS  rebuilt      3 of 3 items passed, 0 s
  PASS  ir           2 of 2 items passed, 937 s
  PASS  drc          3 of 3 items passed, 3923 s
  SIGNOFF OPEN sct_top_eco (not signed off): 31 passed; open: mutants; not applicable: faults, record

Its figures are release 1.1's (setup 0.326, hold 0.093 ns, 133.8 mW, DRC 0)
but for the IR drop, 0.197% with the feed at the line ends, which the
recorded figures do not hold, so ``runs/signoff.csv`` is unchanged. The frozen
top's whole sign-off was not run again.

Integration figures and feed points
-----------------------------------

The integration notes' figures that the databases give are now generated for
each handed-off top (``scripts/integration_figures.py``, ``make figures``)
and committed in ``views/``, where sign-off's ``rebuilt`` check holds them.
A second build into another folder gave the three tables byte for byte. The
check failed with the slow core-clock mean edited from 2.990 to 3.190 ns in
the frozen top's table (``differs from build/handoff/sct_top/...``), and with
the frozen table committed as the ECO one. Sign-off's own IR and power
figures are held by ``make signoff-figures`` after the sign-offs, to half a
unit of the notes' last digit. It failed on a stale figure (0.049% where the
report rounds to 0.099%), on the frozen and ECO partition figures swapped,
on a missing report, on a report without ``ir_drop_pct``, on an unparsed line
in the table (which it first read past, and was mended to stop at) and on a
row that reads "to be filled".

The tops' sign-off configurations take the feed points at the two ends of
every TopMetal2 line, 140 points a net, written by ``scripts/ir_sources.py``
from each top's DEF. Its check (``make power-sources``) failed on a point
moved by hand, on a ``[power]`` table without the generated block, on a DEF
without ``VSS``, on a point over the other net's wire, on straps ending
inside the core and on a polygon shape. The static drop reads 0.194% on T20
(131.5 mW) and 0.197% on T20E (133.8 mW), at the strip's Metal1 rails near
the die's centre, against 0.029% and 0.036% with the straps fed over their
whole length at release 1.1::

  drop/VDD 0.19183 % (at most 1.5), 2.3 mV at clkbuf_leaf_413_clock_trunk_net_5 (1969.9, 1251.67)
  drop/VSS 0.19392 % (at most 1.5), 2.33 mV at clkbuf_leaf_207_clock_trunk_net_5 (1913.64, 1254.58)

A partition report whose recorded inputs no longer match its files makes
sign-off count the partitions by their Liberty alone, with only a note (40.7
mW in place of 133.8 mW on T20E). That happened to a report taken from
another build folder, whose GDS differed only in its header's date, and the
figures above come from reports of the same build.
