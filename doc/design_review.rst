Design review
=============

The architecture plan was reviewed before design work from the requirements
and the plan alone, by working concrete cases through it. A second set of cases
was later raised against the plan, a third (S1 to S4) against the plan for
spare cells and metal-only changes, a fourth (M1 to M5) against the plan
for revision 2, the first functional change made by metal only, and a fifth
(G1 to G5) against the plan for revision 3, the power-reduced base-layer
revision. Each row below is a case that failed on the
plan as written, the change that answers it and the test or run that covers
it. The review's figures were recomputed from the plan and from the kit's
Liberty and LEF files.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The lane read stream visits every ring bank every third cycle, so a chip
       arriving for ring index 1,200 (bank 0) can meet the read of chip 300
       (bank 0). About 22 of the 68 chips that arrive during a slot's passes
       collide in each partition. At the jump between data fields (chips 358
       and 496, both bank 1) the wait is two cycles.
     - high
     - Reads have priority. The chip waits in a one-word write buffer, at most
       two cycles, and a read of the buffered chip is served from the buffer.
     - Ring assertions (no read and write on one bank in one cycle, no wait
       over two cycles), which act in every bench run, and the ``ring_sweep``
       run. That run meets the read stream with about 1,650 chips at random
       phases, not at every phase, and no run reaches a read of the buffered
       chip.
   * - R2
     - A pass is 718 cycles, not 704, since the delay line refills at each data
       field. The first goal of 99,000 lane-cycles failed at 18 lanes with no
       overhead at all.
     - medium
     - The goal is cycles per pass, at most 780, for every lane count from 6
       to 20. The estimates of a pass leave the partition as soon as they are
       stored, so the covariance update overlaps the later passes.
     - ``FIGURE refine_cycles`` and ``refine_passes`` of the ``workload`` run
       against the goal ``refine_cycles_per_pass``.
   * - R3
     - With the FIFO pointers at 13, a short core reset cleared only the read
       pointer and the core re-read 13 words of an 8-word FIFO. A read of a
       core register during core reset froze the bus or returned stale data.
     - high
     - Each crossing sees both resets, synchronised into its own domain. The
       FIFO clears both pointers on either reset and drops samples without an
       overflow flag while its link side sees the core reset. Core registers
       answer ERROR during core reset.
     - ``reset_link``, ``reset_core`` and ``reset_fabric`` runs (each reset
       alone in mid-traffic, an access in the first cycle after it ends) and
       ``reset_min`` (each reset alone and all three together at their minimum
       lengths, in every core cycle of a chip's passage through the FIFO and
       of a bridge handshake, after a start from random values).
   * - R4
     - With only valid, ready and data, a slot of 21 words let the next slot's
       first word complete it, and every later slot stayed one word out of step.
     - high
     - ``dec_last`` marks a slot's last word and the first word carries the slot
       number. Short, long, stale and late slots are dropped with a status bit
       and ``ahb_irq``, and the code generator resynchronises at the next
       ``dec_last``.
     - ``framing`` run (slots of 21, 22 and 24 words against 23, a stale
       number, a slot late for the ring, a joint detector that restarts after
       10 words).
   * - R5
     - A user absent after reset has R = 0, so w becomes zero and stays zero
       after the user appears. Uncleared memories leave w unknown in
       four-state simulation.
     - high
     - w starts as a unit vector, an update below the floor keeps w and marks
       the user invalid, and the covariance and vector memories are swept
       after every core reset.
     - ``dir_restart`` run (a user who joins after reset and one who leaves),
       the reference model's tests of a user below the floor and of an absent
       user, and the four-state reset simulation (``make reset-check``).
   * - R6
     - The SRAMs need up to 1.05 ns of hold on data and mask and 0.85 ns on the
       address at the slow corner, against about 0.32 ns of clock to output,
       on about 1,200 inputs.
     - medium
     - Wrappers launch the macro inputs on the falling edge. The SRAM clock
       pins are taken about 0.4 ns early to widen the read path.
     - First clock-tree run of each level, with setup and hold on every macro
       pin at the slow and fast corners (runs P14 and T9, run record "Routed
       runs"), and the macro pin tables of the routed levels.
   * - C1
     - A user whose old w is (1,...,1)/sqrt(8) meets a new terminal with h
       proportional to (1,-1,1,-1,1,-1,1,-1). R w is zero, w is kept, and the
       user stays invalid for as long as it stays in that direction. Every
       fixed start vector has such directions.
     - high
     - When the norm of R w is below the floor but the largest diagonal entry
       of R is not, w restarts from the column of R at that entry. The user is
       invalid only when the diagonal is also below the floor.
     - ``dir_restart`` run and the model's restart test.
   * - C2
     - ``link_rst_n`` rises just after a clock edge and the front end sends chip
       0 at the next edge. The link side is still in reset there, chip 0 is
       lost, chip 1 becomes chip 0, and every later slot is one chip late.
     - high
     - ``smp_valid`` and ``smp_data`` pass three registers without reset before
       the link side, longer than its reset release.
     - ``reset_link`` run, which sends chip 0 in the first cycle after release.
   * - C3
     - The joint detector holds ``tap_ready`` low for 2,000 cycles after a
       refined run. The next midamble run would overwrite the tap stores before
       the refined taps have left.
     - high
     - A run starts only when the previous record has left in full, and the
       ring deadline is checked when a refined run starts, so a late slot is
       dropped with its status bit.
     - ``stalls`` run (``tap_ready`` low for 2,000 cycles).
   * - C4
     - The last rising-edge flip-flop of a chain followed by a falling-edge one
       copies one bit into both on every shift, so the rising-edge flip-flop's
       capture is never observed.
     - medium
     - The falling-edge registers come first in each chain, next to
       ``scan_in``. The scan shift simulation checks that each chain's delay
       equals its exact number of flip-flops.
     - Scan stitching order (``flow/scan_stitch.tcl``) and the scan shift
       simulation (``make scan-check``), which fails a chain whose delay is
       not exactly its number of flip-flops.
   * - C5
     - A core reset alone returns the core's copy of the configuration to its
       reset values while the register file keeps the software's values. An
       ``hclk`` reset alone does the reverse.
     - medium
     - After either reset the whole register file is sent through the bridge
       again, and the core joins the sample stream only once that copy is
       complete.
     - ``reset_core`` run, whose records after the core reset must follow the
       case's ``SCRAMBLE`` and midamble words, which differ from their reset
       values. ``THRESH``, ``COV_SHIFT`` and ``DIR_FLOOR`` of that case equal
       their reset values, so they show nothing here. ``reset_fabric`` run,
       in which the register file must read its reset values and the core
       must leave the stream, as the resent ``CTRL.RUN`` of 0 requires.
   * - S1
     - Spare flip-flops are scan flops on no chain. Inserted before the stitch,
       they join a chain and a later fix cannot take them. Inserted after it,
       the floorplan and scan-shift checks count them as flops on no chain
       and fail, or, if those checks simply skip them, a functional flop that
       falls out of a chain can hide among them.
     - high
     - Spares are inserted after the stitch. The floorplan and scan-shift
       checks leave out only instances named ``spare_`` and print how many,
       and the spare check holds every such flop to tied inputs and an open
       output in a planned cluster.
     - ``make check-floorplan`` (``chains hold all 4664 scan flops (4586)``
       when the prefix is not left out), ``make scan-check`` (``78 flops on
       no chain``, the same fault), and ``make spare-check``, which fails a
       spare with a floating or untied input.
   * - S2
     - A metal-only change run through the kit update's ECO stage removes
       fill, places cells again, refills and repairs antennas with new
       diodes, so cells are added and moved and the base layers change.
     - high
     - The metal-only stage runs none of those steps. It compares every cell,
       its master, place and status before routing and after it, and the
       splice fails when the components, pins, supply wiring or any net that
       the patch does not touch differ from the layout it started from.
       Antennas are mended with the clusters' spare diodes. Sign-off's
       ``[frozen]`` table keeps ``base_layers``.
     - ``scripts/metal_splice.py``, which fails on a patched layout with one
       spare moved by one site (``COMPONENTS differs from the layout before
       the change``), and the trials' ``frozen`` check (run record
       "Metal-only change trial").
   * - S3
     - Every leaf near a cluster already drives 8 sinks, the fanout limit. A
       spare flip-flop wired to the nearest leaf is a ninth sink and slows
       that leaf's edge, and a metal-only change has no cell to split it.
     - medium
     - Each cluster holds a spare ``sg13g2_buf_4`` from the tree's list. A fix
       connects the flip-flop to a leaf with fewer than 8 sinks, or drives it
       from that buffer fed by the leaf's parent net. The stage reports each
       joined leaf's driver, sinks and slowest edge, and stops on any pin
       over a slew, capacitance or fanout limit or a leaf edge over 0.18 ns.
     - The metal-only stage on a patch that puts a spare flip-flop on a
       leaf with 8 sinks (``9 sinks``, ``1 fanout over a limit``, stage
       stopped), sign-off's electrical checks on the trials, and the top's
       trial, which uses the spare clock buffer.
   * - S4
     - The router reroutes the clock trunk along with the touched nets.
       Sign-off, which counts one level's registers at a time and takes the
       partitions by their views, still passes, while the flat skew across
       the hierarchy (0.639 ns at release 1.0 after the kit update) goes over
       0.7 ns unseen.
     - high
     - Only the touched nets are routed, every other net is held as special
       wiring in the scratch session and spliced back unchanged, and the
       trial passes only with flat timing of the patched top within 5.1 ns
       of insertion and 0.7 ns of skew at both corners.
     - ``make flat-timing`` on the patched top, whose check fails on a
       report with a core clock skew of 0.720 ns (``flat timing: 1
       failures``), and the splice's check that every untouched net is
       unchanged.
   * - M1
     - The build reads revision 1 whatever the copy says. Synthesis takes its
       submodules from a folder fixed to ``rtl/``, the equivalence reference
       from ``-y rtl`` and the reset check from a literal ``--rtl rtl``, while
       the top's file list names only the package and ``sct_top.sv``. A
       patched ``sct_top.sv`` with a ``cfg_freeze`` port then stops
       elaboration against the revision-1 ``sct_ahb_slave``, and the reset
       check passes revision 1 silently.
     - high
     - One make variable, ``RTL_DIR`` (default ``rtl``), names the RTL folder
       for synthesis, the equivalence reference, the reset check and the
       revision's design description; the revision-2 targets set it to the
       patched copy. The revision-2 reset check reads ``ID`` and ``CTRL``
       after the resets and expects 0x53435402.
     - ``make rev2-probes``: equivalence of the revision-2 layout against
       ``rtl/`` ends NOT EQUIVALENT, and the revision-2 reset check on
       ``rtl/`` fails with ``ID reads 53435401``.
   * - M2
     - A checked table cannot carry sign-off's figures on a clean run: the
       views are built before any sign-off, and each sign-off empties its own
       folder, so an IR figure in a ``rebuilt`` table is missing or stale and
       fails the tops.
     - medium
     - Only figures that the databases give are in the rebuilt table. Sign-off's
       own figures are held by a project check that runs after the sign-offs.
     - The rebuilt table against an edited copy, and the sign-off figure check
       on a stale figure and on a missing report (run record "Revision 2 by
       metal only").
   * - M3
     - The scan-shift check sets every ``spare_`` flop aside, and the spare
       check exempts used spares, so a used flop whose scan input and enable
       stay tied passes both while its chain is one short. Equivalence holds
       ``scan_en`` at 0 and cannot see it.
     - high
     - The scan-shift check reads the patch and fails unless each flop that
       it uses is on exactly one chain whose other flops share its clock, and
       it prints every chain's length.
     - ``make rev2-probes``: a layout made from the patch without the
       ``hclk`` flop's scan connections fails with ``used spare
       spare_c17_sdfrbpq_1_0 is on 0 chains``.
   * - M4
     - The spare check fails on a tie cell whose loads are all used ("drives
       nothing"), and still counts a cluster complete by its masters after the
       patch has taken its flops and clock buffer, so the register-to-cluster
       figure reads 241.0 um where that area has none left.
     - medium
     - The check reads the patch. A tie whose loads are all used counts as
       used, and a cluster with a used spare is not complete for the
       distance. The specification gives the revision-2 figure, 461.8 um,
       over the base layers' 250 um, as a listed item.
     - ``make rev2-probes``: the spare check on the revision-2 layout told
       that the patch is empty fails on the connected spares.
   * - M5
     - A top sign-off takes about 31 GB of the 48, and every sign-off records
       into one ``runs/signoff.csv``, so two at once either run out of memory
       or lose a level's rows.
     - medium
     - The recorded sign-offs run one at a time in ``make signoff``, and only
       the project's checks overlap them.
     - The ``signoff-runs`` recipe, which runs the five levels in turn.
   * - G1
     - A second gate level defeats the skew fix. The tree builder balances a
       clock gate at its input, and the tree's finishing step walks buffers
       and inverters only and counts any clock pin as a register, so a fine
       gate under a coarse gate is never moved and a coarse gate is measured
       at its fine gates' pins. The only gate size takes 0.29 to 0.40 ns at
       the slow corner, against 78 ps left to the 0.7 ns skew limit in
       revision 2.
     - high
     - Revision 3's finishing step (``flow/clock_finish_gated.tcl``) walks
       through gates to the registers, takes the tree one gate level at a
       time from the root, so that a coarse gate moves first and early by its
       own delay, and moves a cell only within its own gate's domain. Flat
       insertion and skew at both corners are read at the tree stage of every
       revision-3 run (``reports/cts_flat.txt``).
     - ``make rev3-top-tree-flat`` in every top run, and ``make
       rev3-tree-probe``: the partition's tree built with each gate balanced
       at its input and finished by the released step fails under the routed
       top with a flat skew of 1.494 ns, where the flow's own tree passes at
       0.593 ns (run record "Revision 3's levels in the flow").
   * - G2
     - Register-pairing equivalence cannot prove fixes that change register
       contents. ``sct_ring`` reloads ``bank_addr`` every cycle and each
       wrapper copies it on every falling edge, so a wrapper input register
       held between accesses differs from revision 2's in a reachable state.
       The tap store has no fine gate and drains ``est_`` long after its last
       dump when ``tap_ready`` stalls, so a gate open only during dumps would
       hang the stream.
     - high
     - For every register under a new gate, an induction proof that the gate
       is open wherever revision 2 would load a new value. The RTL
       equivalence with revision 2 pairs registers by name, takes gates as
       enables and the held registers as cut points constrained by their
       valid, and takes the gate proofs as proven. The tap store's gate is
       open while a slot is valid, a read runs or a request is pending.
     - ``make rev3-proofs``, ``make rev3-rtl-equiv`` and ``make
       rev3-proof-probes``, in which every proof fails with a trace from
       reset on a copy of the RTL with one term of a gate enable dropped; the
       locked ``stalls`` runs; and ``make rev3-trace``, which compares every
       register of the top's units with revision 2's over all locked runs.
   * - G3
     - Bound assertions cannot catch a mutant, and the partition's release
       bar has no margin. Sign-off mutates a flattened copy of the RTL with
       its assertions removed, and at the release bars only the locked bench
       counts, which scored the partition 26 of 30, exactly the bar.
     - high
     - Mutants of revision 3 run on the first gated RTL of each level and in
       CI from then on, and each survivor is read in the verification plan.
       The design and the draw are never changed to remove one.
     - The mutant runs on the gated RTL (doc/verification.rst, Revision 3):
       the top 27 of 30, the partition 25 of 30 overall and 22 by its own
       bench, with four survivors in the gate enables that change no port.
       The partition's miss is listed in ``signoff/pending``.
   * - G4
     - Gating the SRAM clocks stops the tree stage and saves little. The tree
       stage detaches every macro's clock pin, stops unless its net comes from
       a port, and rejoins it 0.35 ns early; a gate would stop the stage or eat
       the lead. The saving is under 0.2 mW a partition.
     - medium
     - The macros' clock pins stay on the ungated core clock.
     - ``make rev3-macro-clocks`` at both levels, and ``make
       rev3-macro-clock-probe``, in which a copy of the partition with one
       macro clocked from a gate's output fails.
   * - G5
     - The release run would fail on the integration figures. The figure check
       holds the notes' IR and power figures of every released level to its
       sign-off report, which a run that does not sign it off again never
       makes.
     - medium
     - The notes give the rows of the six levels handed over, each held to
       its own report from the same run. The partition's frozen and
       kit-update layouts are held to release 1.2's DEF digests in
       ``runs/release12.json``.
     - ``make signoff-figure-probes``: the check fails on missing reports.
       At commit 00c4fd8 it also failed on a released figure changed from
       release 1.2's, and the layout check on a changed DEF.
