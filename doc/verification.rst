Verification
============

The top level is verified by the self-checking testbench ``sct_tb``
(tb/sct_tb.sv), which drives ``sct_top`` only at its ports. It was written from
the specification and the interface description, not from the RTL. Expected
records come from the reference model, which writes them with the stimulus
into tests/cases/. The bench is meant to run unchanged on the RTL and on the
netlists, in two-state and in four-state simulation.

Stimulus and checks
-------------------

Each case folder holds the configuration, the chip words of every slot, the
decision words of the decided slots, and the records that the model expects on
``tap_``. The bench loads one case, writes its configuration over AHB-Lite,
sets ``CTRL.RUN`` and sends chip 0 of the first slot once the configuration has
been copied. Chips are sent either at the real rate (one valid cycle in 24 of
``link_clk``) or, where a run does not measure throughput, in every cycle of
``link_clk``. A fast run returns to the real rate from the moment it offers a
slot's decisions until that slot's refined record has arrived, because the
ring deadline in the code generator counts on it. It also holds the link
before chip 480 of slot N+1 until slot N has its midamble record and its
decisions have been taken, and before chip 600 until slot N has its refined
record. The order of events then matches the real rate, in which the joint
detector answers before the next midamble window closes and the ring still
holds every slot that is being refined. The plusarg ``+fast_refine`` keeps
the fast rate during refinements as well, up to the hold at chip 600.

The joint-detector model offers a slot's decisions only after that slot's
midamble record has arrived, and takes the slot number from that record. Its
words are held until ``dec_ready`` takes them, with optional idle cycles
between words. ``tap_ready`` is held high, driven at random, or held low for a
set time. Both change at the rising edge of ``core_clk``, as
they would from the joint detector's registers. One bus process drives every
AHB-Lite transfer that a test hands to it, so the timed bus code is built once
and the bench builds in about a minute.

Records are collected word by word and matched to the expected ones by the
header's kind and slot number, since records of different slots can follow in
either order. Every expected record must arrive exactly once and bit for bit,
and no other record may arrive. Where a run repeats one case slot over many
link slots, the slot fields of the header and trailer are compared with the
slot number that the design gives, and a refined record other than the first
after a core reset is compared in its header, its taps and its trailer fields
except the direction vectors and the valid mask, which depend on the earlier
updates.

These checks hold in every run once the resets have acted:

- ``tap_data`` is zero while ``tap_valid`` is low, and a word offered on
  ``tap_`` stays unchanged until it is taken.
- ``dec_ready`` and ``tap_valid`` are low during a core reset.
- While ``tap_ready`` stays high over the direction words of a refined record,
  each user's two words leave in consecutive cycles, 82, 117 or 138 cycles
  after the previous user's (invalid, kept above the floor, restarted), as
  the interface description gives. A valid user may take either of the last
  two, since its path is not visible at the ports.
- ``ahb_hrdata`` is zero outside a read data phase, and every ERROR response
  takes exactly two cycles.
- No control output is unknown.
- In the RTL's simulation-only checks of the bridge, ``core_done`` changes
  only at a rising ``hclk`` edge and ``take`` only at a rising core edge, but
  for their own domain's reset, and a written configuration word is sent
  within 100 ``hclk`` cycles.

Each run has a watchdog and ends with ``BENCH PASS`` or ``BENCH FAIL``.

Runs
----

The bench takes ``+test=NAME``, and ``+case=NAME`` and ``+seed=N`` where the
run needs them. A run may chain tests separated by commas, with all three
resets asserted between them, since sign-off takes at most twelve runs. A case run may name several cases separated by commas. It runs
them in order, and between two cases it asserts all three resets together for
their minimum length and starts the next case from the reset state on the next
link slot. The core clock period comes from ``+period_ns``. The link clock
runs at 32.552 ns and ``hclk`` at 10.0 ns, except in ``ring_sweep``. The wall
times are the simulator's own CPU time of each run in the sign-off run
recorded under Sign-off results (Verilator 5.046, ``-O1``, four runs side by
side).

.. list-table::
   :header-rows: 1
   :widths: 12 18 44 18 8

   * - run
     - plusargs
     - what it checks
     - covers
     - wall time (s)
   * - workload
     - ``+test=workload``
     - Slots 0 to 3 of case ``workload``. Slot 0 is sent fast, since no
       refinement runs while it arrives, and slots 1 to 3 follow back to back
       at the real chip rate. The decisions of slots 0, 1 and 2 are offered at
       chip 536 of the next slot (the slowest turnaround), so every slot that
       the run carries up to the last is refined, and ``tap_ready`` is always
       high. Slot 3 has no decisions in the case. All records, STATUS and SLOT
       at the end. Prints ``FIGURE refine_cycles`` (core cycles from the first
       decision word taken to the last tap word of that slot's refined record,
       worst slot) and ``FIGURE refine_passes``.
     - Estimates, Thresholding, Covariance, Direction tracking, Scheduling
       (the older of two open slots), R2
     - 6.5
   * - stalls
     - ``+test=stalls +seed=1``, ``+test=stalls +seed=2``
     - The first two slots of case ``workload`` with ``tap_ready`` high in
       60% of cycles at random and idle cycles between decision words.
       Decisions are offered at chip 440 of the next slot, so the next
       midamble window completes during the refinement, and ``tap_ready`` is
       held low for 2,000 cycles after the first refined header. All records
       must be exact and STATUS clean.
     - Where requests meet (``tap_ready`` held low, a midamble window during a
       refinement), C3
     - 1.0, 0.9
   * - threshold, levels
     - ``+test=case +case=threshold,levels``
     - Case ``threshold``, whose second slot zeroes taps under the noise
       estimates of the first. Then case ``levels``, whose antenna 0 is
       silent and whose six users are so weak that no part of their
       covariances exceeds 19, with ``COV_SHIFT`` 0 and ``DIR_FLOOR`` 1. In
       slot 0 R w is zero, so each of them restarts from its strongest
       antenna. In slot 1 each is tracked with the norm of R w at 16 to 21
       bits, so the low bits of each product reach the vectors. The model
       chooses ``THRESH`` so that a tap of each run kind in slot 1 has a
       power exactly equal to its threshold, and at least one other tap lies
       one below it. From slot 2 a further user is far above full scale, so
       most samples are clipped to -2048 or 2047 and refined estimates reach
       1,441,452 of a possible 1,441,792. The noise estimates of slot 2 then
       zero the weak users in slot 3, whose vectors are kept and marked
       invalid.
     - Thresholding (p >= t), Direction tracking (restart, small
       covariances), Estimates at full scale, all three resets together
     - 2.8
   * - dir_restart
     - ``+test=case +case=dir_restart``
     - Case ``dir_restart``, in which one user restarts from its strongest
       antenna, one joins after reset and one leaves.
     - Direction tracking, R5, C1
     - 3.0
   * - framing
     - ``+test=framing``
     - Repeats case slot 0 with ``THRESH`` 0. Slots of 21, 22 and 24 words, a
       slot already dropped, a joint detector that restarts after 10 words, a
       slot whose midamble record is held on ``tap_ready`` past the ring
       deadline, and a slot offered while another is refined. Each drop must
       raise exactly its STATUS bit and ``ahb_irq``, clear on a write of ones,
       and leave no refined record. The slot after the drops must refine
       exactly.
     - Decisions, R4
     - 1.4
   * - ahb
     - ``+test=ahb,copy_order,reset_edges,abandon_run,abandon_run_out,abandon_pending +leave=run``
     - ID and every reset value (``DIR_FLOOR`` 0x100), read and write of each
       field with reserved bits reading zero, read-only and unmapped addresses,
       ERROR for byte, halfword and doubleword sizes, back-to-back transfers
       including a read right after a write and a core register behind a
       configuration copy, STATUS write-one-to-clear and ``ahb_irq`` against
       ``IRQ_EN``, ERROR for core registers during a core reset and for an
       access that a core reset catches while it waits. ``copy_order``: link
       slots 0 to 3 start from a wrong ``MIDAMBLE2``, and from chip 100 to 519
       ``IRQ_EN`` or ``THRESH`` is rewritten back to back or with 4 or 8 idle
       cycles while ``MIDAMBLE2`` is written correctly once at chip 160, so
       each midamble record must carry the new midamble. It also times STATUS
       reads on an idle bridge (at most 6 wait states) and behind ten
       configuration writes (at most 115). ``reset_edges``: ``core_rst_n`` at
       20 points and ``hresetn`` at 24, half a clock apart across a STATUS
       read, which must end with ERROR or with OKAY and a clean word.
       ``abandon_run``: slot 1's decisions are taken as soon as its midamble
       record has left, ``CTRL.RUN`` is cleared at chip 600 to 800 of slot 1
       and set again 500 to 20,000 core cycles later. ``dec_ready`` must rise,
       ``STATUS`` must hold exactly ``STALE``, no refined record of slot 1 may
       leave, and case slot 1 resent as slot 2 must give exactly the case's
       refined record, so no covariance or direction update came from slot 1.
       ``abandon_run_out``: the same leave with ``RUN`` left at 0 and the
       decisions offered afterwards, held for two slots.
       ``abandon_pending``: slot 0's refined record is held on ``tap_ready``
       from its first direction word, so it is still under way at chip 495
       of slot 1 and slot 1's midamble window waits for its run; ``CTRL.RUN``
       is cleared at chip 600 to 800 of slot 1 while the window waits, and
       the hold is then released. Slot 1 must give neither a midamble nor a
       refined record, its decisions offered afterwards must be dropped with
       exactly ``STALE``, and case slot 1 resent as slot 2 must give exactly
       the case's refined record.
     - Register map, Where requests meet, Slot framing
     - 0.1 (ahb alone)
   * - reset_link
     - ``+test=reset_link,abandon_link,abandon_link_out,abandon_pending``
     - The first two slots of case ``workload``. ``link_rst_n`` alone at chip
       30 of slot 1 while chips flow. At release a STATUS read and the
       decisions of slot 0 are issued, and chip 0 of the resent slot is sent
       in the first ``link_clk`` cycle. Every later record must be exact. The
       number of the resent slot may be one or two above the last, since the
       specification does not fix whether the cut slot uses a number.
       ``abandon_link`` and ``abandon_link_out`` leave slot 1 as
       ``abandon_run`` does, by ``link_rst_n`` for 16 periods, and held for
       two slots, and ``abandon_pending`` makes its leave by ``link_rst_n``
       for 16 periods.
     - Clocks, resets and modes, R3, C2, Slot framing
     - 1.0 (reset_link alone)
   * - reset_core
     - ``+test=reset_core``
     - The first two slots of case ``workload``. ``core_rst_n`` alone during a
       refined record, with chips, STATUS reads and record words in flight. A
       STATUS read and a decision slot with a stale number are issued in the
       first cycle after release. The core must join at the next slot start
       with the configuration of the register file and give every record of
       the case again, numbered from 0.
     - Clocks, resets and modes, R3, C5
     - 1.3
   * - reset_fabric
     - ``+test=reset_fabric,abandon_fabric,reset_release``
     - The first two slots of case ``workload``. ``hresetn`` alone during the
       refined record of slot 0 and a STATUS read, with the link held inside
       slot 1. The first access that the slave can take after release, in the
       third ``hclk`` cycle after ``hresetn`` rises, reads ID, and the
       register file must read its reset values. ``CTRL.RUN`` is then 0, so
       the core leaves the stream and the cut slot 1 is abandoned. The
       refined record of slot 0 must still arrive exactly. After the
       configuration and ``RUN`` are written again, the next link slot
       carries case slot 1 again, and the core must rejoin there and give
       its records exactly, numbered one or two above slot 0.
       ``abandon_fabric`` leaves slot 1 as ``abandon_run`` does, by
       ``hresetn`` for 16 periods with the configuration and ``RUN`` written
       again. ``reset_release``: 25 times, all three resets are asserted
       together for at least their minimum lengths, ``hresetn`` is released
       just after an ``hclk`` edge and ``core_rst_n`` 10 to 20 ns later, in
       equal steps.
       The release takes the ``hclk`` edge that brings the next core edge
       nearest a given phase, so the 25 releases meet each of the 25 core
       phases that ``hclk`` edges can see once, and the link clock's phase
       drifts freely. From the third ``hclk`` cycle after ``hresetn`` rises,
       ``THRESH``, ``COV_SHIFT``, ``DIR_FLOOR``, ``SCRAMBLE``, ``MIDAMBLE0``
       to ``MIDAMBLE3``, ``IRQ_EN`` and ``CTRL`` (``RUN`` 1) are written, one
       write every two cycles, each taken at once. Once STATUS shows the
       configuration copied, ``link_rst_n`` is released and slot 0 of case
       ``dir_restart`` or ``levels``, in turn, is sent fast and refined. Its
       midamble and refined records must equal the case's, so a copy that the
       bridge loses, and that leaves its register at the reset value, fails
       the iteration.
     - Clocks, resets and modes, R3, C5, Slot framing, Register map
     - 1.0 (reset_fabric alone)
   * - reset_min
     - ``+test=reset_min +verilator+rand+reset+2 +verilator+seed+5``
     - Starts with every register, memory and bench variable at random values
       (seed 5) and all three resets held from time zero for exactly their
       minimum lengths. Then repeats case slot 0 with ``THRESH`` 0, with a
       chip in every ``link_clk`` cycle. Each reset alone and all three
       together, at exactly their minimum lengths, are asserted in every core
       cycle from the ``link_clk`` edge that samples a chip, while a STATUS
       read started at the next ``hclk`` edge crosses the bridge: 17 cycles
       for the link, the core and all three, which covers a chip's whole
       passage through the input registers, the FIFO and its output register
       (at most 16 cycles), and 14 for the fabric, which the read's handshake
       (10 to 14 core cycles) fits. The core reset comes at chip 700, with
       FIFO words in flight and the midamble record on ``tap_``. After a
       fabric reset the configuration and ``RUN`` are written again from the
       third ``hclk`` cycle after release and must read back. After each
       reset the next midamble record must be exact and STATUS must show no
       overflow, overrun or missed midamble.
     - Clocks, resets and modes (from a random start), R3
     - 11.2
   * - ring_sweep
     - ``+test=ring_sweep``
     - Repeats case slot 0 with ``THRESH`` 0 over four refinements, with
       ``link_clk`` 0.7% slow and the decisions offered 11 core cycles later in
       each of the first three slots. During those refinements chips arrive
       three to seven link cycles apart at random, about 550 of them, so that
       in all about 1,650 chips meet the read stream at scattered phases of
       its 3-bank pattern. ``CTRL.RUN`` is then cleared at chip 600 of slot 3,
       the core must leave the stream (STATUS joined bit clear) and rejoin at
       slot 4, which therefore starts at ring index 120, and slot 4 is refined
       as the older of the two open slots after the midamble record of slot 5.
       Every refined record's taps must be exact.
     - Ring, Slot framing (``RUN`` cleared), Scheduling, R1
     - 1.9
   * - partition
     - ``+test=midamble``, ``+test=refined`` (bench ``sct_partition_tb``)
     - ``sct_partition`` alone, with every ``est_`` word compared in all 48
       bits and ``est_last``. ``midamble`` carries six midamble runs over one
       slot. The first begins before chip 495 has arrived, and that chip
       arrives in the cycle before its read, so the read is served from the
       ring's write buffer. The next runs use a second basic midamble with a
       threshold that keeps about half of the taps, ``THRESH`` 0 against a
       nonzero noise estimate, and the first midamble again at about half,
       with ``est_ready`` at random (held low for 300 cycles in one run). A
       core reset then cuts a run after 100 words, and the run after it, at
       ``THRESH`` 0xFF, must keep every tap since the noise estimates are
       zero again. ``refined`` sends five chips without a slot start and then
       three slots, the second of which wraps round the ring. It carries a
       midamble run and three refined runs on that slot while the third
       slot's chips arrive at the real rate. The first refined run has
       ``THRESH`` 0x30 and no refined noise estimate yet, so it must keep
       every tap although the midamble one is nonzero. The second keeps about
       half, and the third has ``THRESH`` 0 with ``est_ready`` low for 3,000
       cycles. In every run ``THRESH`` changes on the port after the run has
       begun. One strong user per slot brings one part of each antenna near
       full scale (refined estimates from -1,423,541 to 1,424,055, midamble
       from -259,223 to 258,984), and noise on every sample sets the low
       bits. ``sts_busy`` is checked before, during and after each run, and
       ``sts_overrun`` must stay low.
     - Estimates (all bits), Thresholding, Ring (read of a buffered chip,
       wrap, chips before the slot start), Partition ports
     - 0.2, 0.2

The twelve runs took 32.2 s together, of which ``reset_min`` took 11.2 s and
``workload`` 6.5 s. Before the per-cycle reset sweep, the random start and the
workload's fourth slot they took 26.3 s.

The tests of the faults mended after release 1.2, ``copy_order``,
``reset_edges`` and the ``abandon_`` tests, each fail on release 1.2's RTL of
every revision and pass on the mended RTL, each revision with its own bench.
On the earlier RTL ``abandon_pending`` ended with 8 errors on each revision,
with either leave, in the four-state simulator and in Verilator:
``dec_ready`` stayed low after slot 1's decisions, a midamble record and then
a refined record of slot 1 built from the next slot's chips left, ``STALE``
was not set, and the next slot's refined record differed from the case in
113 words.

``reset_release`` fails on the RTL in which the bridge opened on ``core_up``,
whose reset value is 1, and passes on the mended RTL, in which it opens on a
copy of the core reset that resets low, each revision with its own bench. Run
alone in the four-state simulator on the earlier RTL of every revision, it
ended with 8 errors, in the same two of its 25 iterations. With ``core_rst_n``
released 11.25 ns after ``hresetn`` (case ``levels``) the refined record of
slot 0 differed from the case in 268 words, since ``SCRAMBLE`` kept its reset
value, and at 17.08 ns (case ``levels``) the midamble record differed in 256
words, since ``MIDAMBLE3`` kept its reset value. In sign-off's runs in
Verilator, where it follows ``reset_fabric`` and ``abandon_fabric``, it ended
with 8 errors on each revision, at 13.75 and 17.08 ns (both case ``levels``),
each time with a midamble record that differed in 256 words, and every other
run passed. The test was also seen to fail on revision 1's mended RTL with a
bench that writes one register's reset value in place of the case's. Slot 0
shows a lost ``MIDAMBLE0``, ``MIDAMBLE3`` or ``SCRAMBLE`` in either case and a
lost ``DIR_FLOOR`` in case ``levels`` (13 words of the refined record).

The partition has a bench of its own, ``sct_partition_tb``
(tb/sct_partition_tb.sv), which drives ``sct_partition`` alone as ``dut`` at
its ports, in the way that the sample distribution and the code generator
drive them: chips one at a time with the slot-start bit on chip 0, and runs of
back-to-back passes with the codes of the specification's formulas. It
computes every expected estimate, its power, the noise estimates and the
threshold from the specification, and takes no files. It is listed in the
partition's sign-off configuration as an extra bench, so it counts for
coverage and mutants there. Its two runs took 0.2 s each in ``signoff run``
on the partition's configuration with that entry, ``--only
bench,coverage,mutants -j 3``, run on 2026-12-24 from 22:18 to 22:30 UTC
(verdict SIGNOFF PARTIAL, every check run passed). The whole sign-off of the
partition in ``make signoff`` on 2026-12-25 gave the same figures with it.
At the release bars only the top bench counts.

.. list-table::
   :header-rows: 1

   * - check (``sct_partition``)
     - top bench alone
     - with the partition bench
   * - coverage, lines
     - 98.3%
     - 100%
   * - coverage, branches
     - 99.1%
     - 100%
   * - mutants, all
     - 26 of 30
     - 29 of 30
   * - mutants, control
     - 18 of 20
     - 18 of 20

The three mutants that only the partition bench catches are bit 5 of an I
estimate and bit 2 of a Q estimate stuck in a lane's hold register, and a
bit of the tap store's output queue, all below bit 8 of an estimate. The
survivors are ``read_pending`` stuck at 1 in a ring bank's wrapper, the tap
store's ``req_fall`` stuck at 1, and ``buffer_full`` stuck at 1 in the
ring's drain condition (control).

Four-state simulation
---------------------

Both benches were run in the four-state simulator on the present bench and
RTL on 2026-12-25, from 01:19 to 01:24 UTC. Each run read the kit's SRAM
models (with ``FUNCTIONAL`` defined) and its standard-cell models as a
library, then the level's file list from its design description, and took
the plusargs of its sign-off entry with ``+period_ns=7.8125`` last. Every
register and memory of the design starts unknown, and the bench fails on any
unknown control output once the resets have acted. The runs used two threads
each, two at a time, beside other jobs on the build machine, and each bench builds in
under a second.

Every run ended with ``BENCH PASS`` and exit code 0. ``workload`` printed
``FIGURE refine_cycles 11575`` and ``FIGURE refine_passes 16``, as in
two-state simulation (Measurements), and the partition bench printed the
estimate ranges given under Runs. The benches draw their stimulus from a
generator of their own, so the seeded runs get the same stimulus in both
simulators.

The random start of ``reset_min`` is given by plusargs of the two-state
simulator, which the four-state simulator ignores. The entry as listed
therefore ran from unknown. It was run again with ``sct_top`` and every
module below it simulated in two states from random values (seed 5), by an
option of the simulator, and the bench in four states. Both passed with the
same output, and the random start ran about nine times slower.

.. list-table::
   :header-rows: 1

   * - run
     - four-state, wall time (s)
     - two-state, CPU time (s)
   * - workload
     - 9.2
     - 6.5
   * - stalls (seeds 1, 2)
     - 2.6, 3.3
     - 1.0, 0.9
   * - threshold, levels
     - 5.5
     - 2.8
   * - dir_restart
     - 4.6
     - 3.0
   * - framing
     - 4.0
     - 1.4
   * - ahb
     - 0.6
     - 0.1
   * - reset_link
     - 2.6
     - 1.0
   * - reset_core
     - 2.7
     - 1.3
   * - reset_fabric
     - 3.1
     - 1.0
   * - reset_min
     - 23.0 from unknown, 201.5 from a random start
     - 11.2
   * - ring_sweep
     - 4.1
     - 1.9
   * - partition (midamble, refined)
     - 0.5, 0.7
     - 0.2, 0.2

The twelve runs of the top bench took 65.3 s together from unknown. The
two-state times are those under Runs.

Measurements
------------

With sign-off's options and four compile jobs, the bench builds in 44 to 74 s
on the build machine (2 to 4 s to translate, the rest to compile), against
about 390 s before the bus transfers were moved into one process. The
machine was shared, so a run's time can vary by a third or more between
measurements. The workload run gives ``refine_cycles`` 11,575 and
``refine_passes`` 16, which is 723.4 cycles a pass against the goal of 780,
and each of its three refined slots took exactly 11,575 cycles.

Sign-off results
----------------

The figures come from the sign-offs of the frozen top and of its kit update
(T29 and T29E, with their partitions P22 and P22E) with ``--record`` in the
working tree on 2026-12-27, on the present bench and RTL with the default
draw of mutants (run records "Mends in the frozen and kit-update tops" and
"``scan_en`` in mode capture at the frozen top"). Both tops are open on
their listed mutant score and on the levels check, which reads the
partition's open report, and on nothing else. Each partition's sign-off, with its own
bench, ends SIGNOFF OPEN on its listed ``scan_en`` miss in mode ``capture``
alone, at 100% of lines and branches and 29 of 30 mutants (18 of 20 in
control logic).

.. list-table::
   :header-rows: 1

   * - check
     - level
     - result
   * - bench (12 runs)
     - sct_top, sct_partition
     - every run passes; the partition is tested through the top, in all four
       instances, and by its own bench (2 runs)
   * - coverage
     - sct_top
     - lines 99.2% (1,660 of 1,674), branches 98.9% (645 of 652)
   * - mutants, all
     - sct_top
     - 25 of 30 caught (83%), under the bar of 26
   * - mutants, control
     - sct_top
     - 17 of 20 caught (85%, 2 more proved equivalent), over the bar of 14

The first mutant run left seven survivors in the draw of 30. One of them, in
the ring position of the older of two open slots (``sent_pos0`` in the code
generator), showed that no run refined that slot at a ring index other than a
multiple of 32, and ``ring_sweep`` now does and catches it. Another,
``ri_low`` bit 1 stuck at 1 in ``sct_dir_track``, adds 2 to a product, which
the normalisation shifts out unless the norm of R w lies within a few bits of
2^16. Case ``levels`` brings the norm there and catches it. A third,
``scale_done`` inverted in ``sct_dir_track`` (control), ended the wait after
scaling four cycles early and changed only when the direction words leave.
The interface description now gives those intervals, the bench checks them to
the cycle, and every run with a valid user fails on the mutant (by 4 cycles,
113 or 134 where 117 or 138 are due). The check was also seen to fail on a
copy of the RTL with that one change, in runs ``dir_restart`` and
``workload``.

The remaining survivors, five in the draw of all modules and three in the
control draw, change nothing at the top's ports under the specification's
schedule and clock rates. Sign-off's own proof gave up on each of them within
its time limit, so the reasons are given here. A run of the mutant check alone
with every time limit five times longer (``patience = 5`` in a scratch copy of
the top's configuration, ``--only mutants -j 6``, 2026-12-25 from 01:18 UTC,
534 s) gave the same eight survivors and proved none of them equivalent. The draw of all modules
therefore stays at 25 of 30 with tests of the specification. The two bit-31
mutants could be caught only at the partitions' ``est_`` ports, which the top
bench may not probe, and the FIFO mutant only with clocks outside the
specification.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run fails
   * - ``sct_ring`` ``pipe_hit`` stuck at 0 (``u_part1``)
     - A read of the chip in the write buffer must come at most two cycles
       after that chip arrives. A midamble pass reads its window at least 127
       cycles after chip 495 has arrived and ends long before the ring comes
       round to the window again. A refined run starts after chip 854, and the
       late check keeps the chips that arrive during the run off the ring
       indices of its slot. The coverage report lists the three bypass
       registers as never loaded in any run.
   * - ``sct_part_ctrl`` ``dump_lane`` bit 4 inverted (``u_part0``)
     - Equivalent. The counter is loaded with 0 and then adds 1 to the
       inverted value, so over the eight dump steps of a pass it reads 16, 1,
       18, 3, 20, 5, 22 and 7. It meets 7 at the eighth step, exactly as
       without the mutant, and is loaded again before the next dump.
   * - ``sct_link_fifo`` word 3 gate open
     - The word is then written at every ``link_clk`` edge. The core side
       takes it at the third core edge after the edge that wrote it (two
       synchroniser stages and the output register), at most 23.4 ns later,
       while the next ``link_clk`` edge comes 32.55 ns after it. The read side
       has no stall, so it never leaves a word waiting. A core reset cannot
       keep one either, because ``core_rst_n`` clears both pointers
       asynchronously as it falls (the write side through its clear
       synchroniser), and on release the read side starts two core cycles
       later and the write side two link cycles later. A link reset does the
       same. ``reset_min`` asserts the core reset in each of 17 core cycles of
       a chip's passage, with words in flight, and the mutant survives it as
       this predicts. Only a core clock slower than 10.85 ns, or a link clock
       about 40% faster than specified, would show the fault.
   * - tap store and tap power data bit 31 inverted (``u_part0``
       ``u_tapstore``, ``u_part2`` ``u_tap_power``)
     - Equivalent at the top. Bit 31 is bit 7 of the quadrature estimate, and
       ``sct_chan_out`` takes only bits [47:32] and [23:8] of each
       ``est_data`` word, while the tap power takes the high parts alone. The
       fault is seen only at the partition's own ``est_`` port, which the top
       bench cannot reach (see Missing and weak checks). The partition bench
       fails on either fault in both its runs, shown on copies of the RTL with
       ``wdata_fall[31]`` of ``sct_sram_256x64`` or ``word_a[31]`` of
       ``sct_tap_power`` inverted.
   * - ``sct_tap_power`` ``power_total`` bit 34 never loaded (control)
     - An estimate's high part lies between -5,632 and 5,631, so a power is at
       most 63,438,848 and the sum over the 128 estimates of an antenna stays
       below 2^33. Bits 33 to 38 of the sum are never set. Case ``levels``
       brings high parts to 5,631 and the sum to bit 26.
   * - ``sct_dir_track`` ``vec_req`` with ``state == WRITE`` stuck at 1
       (control)
     - The vector memory is then read in every cycle in which it is not
       written. w takes memory data only in the cycles that carry the reads
       issued in state LOAD, so the extra reads reach nothing.
   * - ``sct_sram_512x64`` ``read_pending`` stuck at 1 (``u_part3``
       ``u_ring1``, control)
     - The macro's output changes only at a read, so the output register
       captures the same word whenever the ring takes it.

Missing and weak checks
-----------------------

- ``abandon_pending`` reaches the close of a pending midamble window only
  for a leave before the slot's chip 854. A window still waiting after its
  slot's chip 854 is kept at a leave and its record leaves afterwards, as
  the specification allows (Slot framing); no run checks that case. The
  bench cannot see the window itself, so the test checks instead that slot
  0's refined record is still under way at the leave. Each run draws one
  leave point from the bench's random stream.
- The stay-out tests hold the core out for two slots at the bench's fast link
  rate (56 us), not two slots in real time, and the link is silent meanwhile.
- ``reset_release`` sees a lost copy only where slot 0's records depend on
  it. ``THRESH`` and ``COV_SHIFT`` act only from slot 1 (the noise estimate
  and the covariances start at zero), case ``dir_restart`` does not show a
  lost ``DIR_FLOOR`` in slot 0, and a lost ``IRQ_EN`` is not looked for. On
  the earlier RTL a copy was lost at only some phases. In a sweep of 525
  releases on revision 1's earlier RTL (offsets in 0.5 ns steps, each with
  the 25 core phases), with a copy of the bench that read the core's
  configuration directly, a copy was lost in 94, and two of the test's 25
  iterations meet such a point. Each iteration refines a slot, so the
  ``reset_fabric`` run took 22.6 s of CPU time with the test in sign-off's
  bench run of revision 1 (20.5 s on revision 2, 29.9 s on revision 3), the
  longest of the twelve, and the twelve runs took 84 s together.
- ``copy_order`` starves the copies with back-to-back rewrites and with 4
  idle cycles. With 8 idle cycles the earlier RTL was not starved at the
  bench's clock phases (nor with 6 or 7 in trials), so that slot passes on
  both.
- The bridge's edge checks find a change between edges in zero-delay
  simulation, not metastability, and the copy check bounds a write to its
  launch, not to the core. A reset asserted exactly at a rising edge of its
  own domain's clock can still glitch the word gate's enable (``hresetn``) or
  the read-data gate's (``core_rst_n``), and no check looks for it. After a
  fabric reset every word is copied again before it is used, so the first is
  not seen at a port. The second was not analysed further.
- The covariance update never saturates. A slot adds at most 495,616 to an
  entry part, so saturation at 2^23 needs at least 17 slots at full scale,
  with ``COV_SHIFT`` 15, which is more than the bench's time allows.
- The sum of the noise estimate reaches bit 26 in case ``levels``. Its bits 33
  to 38 cannot be set by any input.
- ``reset_min`` steps each reset in whole core cycles from a ``link_clk``
  edge. The fraction of a core cycle between the two clocks changes from one
  step to the next, since the periods are not in a whole ratio, but it is not
  swept on purpose. The run starts from one random state. Sign-off puts a
  seed option of its own ahead of the entry's, and which of the two the
  simulator takes was not checked.
- The direction words' intervals are checked only where ``tap_ready`` stays
  high over them, so not in ``stalls``. A valid user is allowed either of its
  two intervals.
- ``ring_sweep`` places chips at random, not at every phase of the read
  pattern. No run of the top bench can reach the read of a buffered chip.
  The partition bench reads one chip in the cycle after it arrives, but not
  a chip that waits two cycles at the jump between data fields. The ring's
  assertions check only that a read and a write never meet one bank and that
  no write waits over two cycles.
- Throughput is measured at the chosen ``LANES`` value of 8 only.
- Where a cut slot may or may not use a slot number, the bench accepts both.
- The low byte of each estimate (bits [7:0] and [31:24] of ``est_data``),
  which ``sct_chan_out`` does not take, is checked only by the partition
  bench. An extra bench does not count at a release, where the top bench
  alone binds. A probe of the partitions' ``est_`` ports from the top bench
  is not possible, since sign-off's design check fails a bench that reaches
  inside the design (``bench/inside``, seen on such a probe).
- The partition bench runs on one slot's data in each run and at ``LANES`` 8
  only. Its refined runs reach full scale only with a positive I and a
  negative Q, and no power meets its threshold exactly (case ``threshold``
  does that through the top, since the power takes only bits [23:8]). On the
  seven fill reads of each field it drives random codes, where the code
  generator repeats those of chip 0.
- Gate-level runs are sign-off's own: every bench run on the synthesized and
  final netlists of each level, with the other level as RTL, from three random
  start states and from all ones, without cell delays. They found the noise
  registers that a closed clock gate kept from their reset in simulation
  (runs/signoff_top1). The bench's own random start is that of ``reset_min``.
- The spare check reads the routed DEF, which carries no dont_touch, so the
  marking of the spares is not checked there. It does not check a cluster's
  place against its planned anchor, the legality of the spares' places or
  their supply pins, which sign-off's placement and LVS checks cover for
  every cell. A spare is matched to the frozen layout by name.
- The metal-only stage was tried on logic-neutral patches only (two spare
  inverters in series on one net and a spare flip-flop on the clock tree at
  each level). No antenna violation arose in either trial, nor in an exercise
  with a 775 um net of two spare inputs and no driver, whose long run the
  router broke with Metal5 jumps, so its mending with spare diodes has not
  run on a real violation. ``make antenna-probe`` shows only that the
  antenna report names a violating net in the form the stage parses (run
  record "Metal-only change trial"). The stage takes a patch of connections
  and computes none: the cone of a functional change is mapped onto spares by
  hand.

Revision 2
----------

Revision 2 adds ``CTRL.FREEZE`` and reads ``ID`` as 0x53435402. Its
reference model, cases and bench are those of revision 1 with the patches
eco/rev2/model.patch and eco/rev2/bench.patch, which ``make rev2-src``
applies after the RTL patch to the source copy in build/rev2/src. Sign-off
runs the bench from the project's root, so the bench reads its cases from
that copy (``+cases=DIR`` names another folder). Every run of revision 1 is
kept. The new checks are folded into ``ahb``, ``reset_core`` and
``reset_fabric``, and ``reset_core`` takes the new case, so the bench still
has twelve runs.

The model takes ``FREEZE`` at the start of each direction update, where it
takes ``DIR_FLOOR``. A frozen update keeps every w and gives a valid mask of
0, and the covariances are updated as before. Three tests of the model cover
it. A frozen step keeps a vector that the same covariance would move, a
tracker frozen for one slot keeps its vectors while its covariances equal
those of an unfrozen tracker and then steps from the kept vectors, and a case
run follows a FREEZE value for each slot.

Case freeze
~~~~~~~~~~~

The case has five slots, all decided, with ``COV_SHIFT`` 2 and ``DIR_FLOOR``
0x40. Its file freeze.hex holds ``FREEZE`` at the start of each slot's
direction update. Each file of the case begins with a comment line that names
its generator.

.. list-table::
   :header-rows: 1
   :widths: 8 10 42 40

   * - slot
     - ``FREEZE``
     - users
     - direction update
   * - 0
     - 1
     - 0, 3 and 6 (steady), 7, and 10 in its first direction
     - every w kept as the unit vector, valid mask 0
   * - 1
     - 0
     - as in slot 0
     - users 0, 3, 6, 7 and 10 tracked from the unit vector with the covariances of slots 0 and 1
   * - 2
     - 1
     - user 10 in a second direction, user 13 joins with no signal on antenna 0
     - every w kept as after slot 1, valid mask 0
   * - 3
     - 1
     - user 7 has left
     - as in slot 2
   * - 4
     - 0
     - as in slot 3
     - users 0, 3, 6, 7 and 10 tracked from the kept vectors, user 13 restarted from its strongest antenna

The covariances cannot be read at the ports, so the bench checks them through
the update after each release. The generator checks that the case can show
them. Without ``FREEZE`` the users of slots 0 and 2 would be updated, and with
the covariances held at their values after slot 1, users 10 and 13 would get
other vectors in slot 4.

The configuration is written with the ``FREEZE`` of slot 0. A change for slot
c is written once the direction words of user 0 of slot c - 1 have left
(record word 259), so during the update of slot c - 1. A STATUS read then
shows that the copy has reached the core while that record is still under
way. The record of slot c - 1 must keep the old value and the record of slot c
must follow the new one.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 56 12

   * - run
     - plusargs
     - revision-2 checks
     - CPU time (s)
   * - ahb
     - ``+test=ahb``
     - ``ID`` reads 0x53435402, as it must in every run after reset. ``CTRL``
       reads 0 after reset, 3 after all ones, 2 after 0xA5A55A5A and 0 after
       zero, so ``FREEZE`` reads back as written, apart from ``RUN``.
     - 0.1
   * - reset_core
     - ``+test=reset_core +case=freeze +slots=5``
     - Case ``freeze`` with ``FREEZE`` set from the configuration. The core
       reset comes during the refined record of slot 0, with chips, STATUS
       reads and record words in flight. After the STATUS read in the first
       cycle after release, ``CTRL`` must still read 3. The copy after the
       reset must take ``FREEZE`` to the core, so slot 0 is frozen again. The
       three changes above are then written, and all five slots must give the
       model's records, with the kept vectors, the zero masks and the updates
       after both releases. A frozen user's direction words leave 82 cycles
       after the previous user's, as an invalid user's do.
     - 3.5
   * - reset_fabric
     - ``+test=reset_fabric``
     - As in revision 1, with ``FREEZE`` set after the decisions of slot 0
       are taken and before the fabric reset. The first access after
       release reads ``ID``, and ``CTRL`` must then read 0. A STATUS read
       must show the reset values copied while slot 0's record is still in
       its taps (word 240 or earlier), before that slot's direction update.
       The configuration is written again only after that record, which must
       equal the case's record without ``FREEZE``.
     - 1.9
   * - workload
     - ``+test=workload``
     - Unchanged. ``FIGURE refine_cycles 11575`` and ``FIGURE
       refine_passes 16``, 723.4 cycles a pass.
     - 6.4

The CPU times are those of the sign-off run below. The twelve runs took
39.8 s together there, against 32.2 s for revision 1. The five slots of
``reset_core`` add about 2.2 s, and the rest of the difference is the load of
other jobs on the machine (``reset_min``, unchanged, took 14.5 s against
11.2 s), so the sum lies close to the 40 s that sign-off asks for. The
revision-1 entry ``+test=reset_core`` on case ``workload`` still passes on
revision 2, but is no longer listed.

Sign-off of revision 2
~~~~~~~~~~~~~~~~~~~~~~

The figures come from ``signoff run signoff/sct_top_rev2.toml --only
lock,design,bench,coverage,mutants -j 4`` on the copy made by ``make
rev2-src``, 2026-12-25 from 20:54 to 21:11 UTC, with the default draw of
mutants. It ends SIGNOFF FAIL on the mutant score alone.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design
     - pass (12 runs, no write, DPI or probe inside the design)
   * - bench
     - every run passes
   * - coverage
     - lines 99.1% (1,621 of 1,635), branches 98.7% (628 of 636)
   * - mutants, all
     - 25 of 30 caught (83%), under the bar of 26
   * - mutants, control
     - 17 of 20 caught (85%, 2 more proved equivalent), over the bar of 14

The draw is that of revision 1 and takes nothing from the change. Its eight
survivors are those of revision 1, for the reasons given under Sign-off
results, and no test of the specification reaches them. The new lines are
all covered, and the lines and branches left uncovered are those of
revision 1.

Checks of the bench
~~~~~~~~~~~~~~~~~~~

The revision-2 bench was run on revision 1's RTL, with only the model and
bench patches applied to a copy. Every run fails at the first read of ``ID``.
``ahb`` also fails on ``CTRL`` (1 after all ones, 0 after the pattern),
``reset_fabric`` on ``CTRL`` before the reset, and ``reset_core`` on ``CTRL``
and on the direction words of all five refined records.

The bench was also run on three faulty copies of revision 2. Each is caught.

.. list-table::
   :header-rows: 1

   * - fault
     - runs that fail, and where
   * - ``FREEZE`` used as it is copied, not as taken at the start of the update
     - reset_core, in slot 0 from the users after the write
   * - the core copy of ``FREEZE`` set by a copy of 1 and never cleared
     - reset_fabric (slot 0 frozen), reset_core (from slot 1)
   * - no user present in the covariance update while ``FREEZE`` is set
     - reset_core, from slot 1

The two timing guards fail when provoked. With the change written after the
last direction word, ``reset_core`` reports each copy as late, and with the
STATUS read of ``reset_fabric`` moved past record word 245 it reports the
reset values as copied too late. A freeze.hex with a value of 2 stops the
run at loading. The model's new tests fail on a model that ignores
``FREEZE`` and on one that holds the covariances while it is set.

``ahb``, ``reset_core`` and ``reset_fabric`` also pass in the four-state
simulator, with every register starting unknown, on the RTL and the memory
and clock-gate models of the sign-off build.

Missing and weak checks
~~~~~~~~~~~~~~~~~~~~~~~

- The covariances are compared only through the updates after each release.
  A fault that changes them without changing a vector bit passes.
- A change of ``FREEZE`` is written at one point of an update, after the
  first user's words. Writes in the cycles around the start of an update,
  where the outcome depends on the copy's latency, are not run.
- ``reset_min`` runs with ``FREEZE`` 0, so no reset meets a copy that
  carries it, and no run with ``tap_ready`` stalls sets it.
- The intervals of frozen users are checked only where ``tap_ready`` stays
  high, as for every user.
- The cases of revision 1 do not say in their files that they are
  generated.
- Only three runs were taken through the four-state simulator, and none of
  them from a random start.

Revision 3
----------

Revision 3 has revision 2's function with clock gates ahead of the units'
own and a few registers that load only where they are read (specification,
Revision 3). It is judged by the locked benches unchanged: revision 2's
patched bench with the new ``ID`` (``rev3/bench.patch``, the only bench
difference, made by ``make rev3-src``), which reads revision 2's cases, and
the partition's own bench. Nothing else in the benches, the model or the cases
changed, and sign-off's lock check holds them equal to the locked copies.

Checks of the gating
~~~~~~~~~~~~~~~~~~~~

The benches see only the ports, and a gate that stays open costs power
without changing a port. The gating is therefore checked on the RTL by the
following, besides the benches.

.. list-table::
   :header-rows: 1

   * - check
     - what it shows
   * - ``make rev3-proofs``
     - for every register below a new gate, an induction proof that the gate
       is open wherever revision 2 would load a new value, the enables' other
       terms and the reset included (``formal/README.rst``)
   * - ``make rev3-rtl-equiv``
     - revision 3's RTL against revision 2's at the partition and at the top,
       registers paired by name, gates taken as enables, the registers that
       load only where read taken as cut points constrained by their valid,
       with every reader named
   * - ``make rev3-proof-probes``
     - each proof fails with a trace from reset on a copy of the RTL with one
       term of a gate enable dropped
   * - ``make rev3-trace``
     - every locked run on both revisions, with every register of the top's
       units compared by name in every cycle, the held registers wherever
       their valid is set
   * - ``make rev3-reset-check``
     - the four-state reset of the RTL, its synthesis and the routed
       netlists, ``ID`` 0x53435403 and ``CTRL`` 0 after the resets
   * - ``make rev3-macro-clocks``
     - every SRAM clock pin reaches ``core_clk`` through buffers and
       inverters only

The trace comparison passed all 12 runs. With the term ``dir_busy`` dropped
from the covariance update's enable, 73 signals differed and the workload
run itself failed; with the threshold term dropped from the sample
distribution's enable, the ``ahb`` run still passed, and only the trace
comparison failed. That fault is one the locked bench misses, so the
comparison runs in CI.

Sign-off of revision 3
~~~~~~~~~~~~~~~~~~~~~~

The partition's figures come from its sign-off with ``--record`` on P25
(2026-12-27, 02:59 to 03:16 UTC), the layout with the mends after release
1.2 and ``scan_en`` repaired for ``capture``, which ends SIGNOFF OPEN on its
mutant score alone, with the same draw and survivors as P24. Its sign-off
again after the bench gained ``abandon_pending`` (08:25 to 08:42 UTC) and
after it gained ``reset_release`` (17:06 to 17:17 UTC) gave the same verdict
and figures.

.. list-table::
   :header-rows: 1

   * - check
     - level
     - result
   * - bench
     - both
     - every run passes, 12 of the top's bench and 2 of the partition's own
   * - coverage
     - sct_partition_rev3
     - lines 100% (372 of 372), branches 98.3% (115 of 117); 98.4% and
       97.4% by the top's bench alone
   * - mutants, all
     - sct_partition_rev3
     - 25 of 30 caught (83%), under the bar of 85%; 22 (73%) by the top's
       bench alone, against 26 at the release bars
   * - mutants, control
     - sct_partition_rev3
     - 17 of 20 caught (85%), over the bar of 70%

The draw is new, since the gated units' text changed. The partition's eight
survivors:

.. list-table::
   :header-rows: 1

   * - survivor
     - cause
   * - 4 and 18, the tap power's enable stuck at 1
     - the gate stays open, which changes no register that a port reads
   * - 106, ``lane_open`` stuck at 1
     - the lanes' gate stays open, as above
   * - 110, the reset term of the pass control's enable inverted
     - the gate is open at every edge outside reset; whether a reset with
       the gate closed leaves a register uncleared that a port later shows
       was not traced
   * - 3 and 12, ``pipe_last`` and ``word_valid`` never reset
     - each follows a flag of the stage before, which the reset clears, so a
       reset of the specified length flushes it
   * - 15, the ring bank wrapper's ``read_pending`` stuck at 1
     - the read data register loads in every cycle, and its reader takes it
       only after a read
   * - 98, the ring's ``buffer_full`` stuck at 1 in the drain
     - a survivor of revision 1's draw as well, for the reason given under
       Sign-off results

No test at the ports can reach the four survivors in the gate enables,
since a gate that stays open costs power and nothing else, and sign-off
mutates a copy without assertions. The partition's release run was
therefore not made, and the score stands as ``sct_partition_rev3:mutants:all``
in ``signoff/pending``.

Missing and weak checks
~~~~~~~~~~~~~~~~~~~~~~~

- The top's RTL equivalence with revision 2 ends undecided: its rising-edge
  check of ``u_dir_track`` reaches its 600 s limit. It passed in under 105 s
  before the covariance update's gate proof was decided (706a4ca), and it
  stays undecided with the direction tracker's new invariants left out of
  the configuration, so the cause is not found. Every other check of the top
  passes, and the partition's passes. The part
  stands in ``formal/open.txt``, which ``make rev3-rtl-equiv`` reads, and
  the register traces of all locked runs (``make rev3-trace``) stand in for
  it meanwhile.
- To decide the covariance update's gate proof, its three wrappers'
  ``wdata_fall`` registers are taken as held: after a reset asserted while
  the unit's gate is closed, revision 3 copies the cleared write word one
  cycle later than revision 2, while the macro is not enabled. This was
  found by the induction and read from the RTL, not traced from reset.
- The direction tracker's gate proof takes about 25 minutes, the longest
  step of CI.
- A gate held open by a fault is seen only by the gate proofs' probes and by
  power, never by a bench run.
- The gate proofs assume the environment: a reset of at least 16 cycles,
  inputs that change only at a rising edge, test enables low, and for the
  top's units the partitions' outputs free. Three proofs replace the wide
  arithmetic by uninterpreted functions.
- Revision 2's bench weaknesses stand, since the bench is locked.
