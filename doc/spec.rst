Ericetum-SCT specification
==========================

Ericetum-SCT tracks the uplink spatial channel of one TD-SCDMA carrier for an
eight-antenna base station. For every timeslot it estimates 8 taps for each of
16 users on every antenna, first from the midamble and then again from the data
chips that the joint detector has decided. From the refined taps it keeps an
8x8 spatial covariance for every user and tracks each user's direction vector.
The block is built in IHP SG13G2 as four identical hardened partitions
(``sct_partition``) under one top level (``sct_top``). The chip carries three
such blocks, one per carrier.

This document is the specification that the RTL, the reference model and the
testbench are written from. Port and register details are in the interface
description (doc/interface.rst).

Rates
-----

The core clock runs at 128 MHz, exactly 100 cycles per chip at 1.28 Mcps. A
timeslot of 864 chips lasts 86,400 core cycles. Chips within a slot are numbered
0 to 863.

.. list-table::
   :header-rows: 1

   * - chips
     - content
   * - 0 to 351
     - data field 1 (symbols 0 to 21 of every user)
   * - 352 to 495
     - midamble, of which chips 368 to 495 form the 128-chip estimation window
   * - 496 to 847
     - data field 2 (symbols 22 to 43)
   * - 848 to 863
     - guard period

The sample ring of each partition holds 1,536 chips. Chip 0 of a slot is
overwritten when the 1,537th chip counted from it arrives, 672 chips (67,200
cycles) after the slot's last chip.

A refinement pass reads the ring once per cycle. Each data field needs 352
reads for its chips and 7 more to fill the delay line, so a pass lasts
2 x (352 + 7) = 718 cycles. A midamble pass reads the 128-chip window with a
cyclic wrap of 7 chips, 135 reads. With ``LANES`` lanes per antenna a run takes
``PASSES = ceil(128 / LANES)`` passes. The lane count was set to 8 at the
first synthesis (planned 16), so a refined run is 16 passes and 11,488 read
cycles. The throughput goal is at most 780 cycles per pass, measured
from the first decision word of a slot accepted to the last tap word (word 256)
of that slot's refined record on ``tap_``.

Sizing
------

``LANES`` is set in the package ``sct_pkg`` and may be 6 to 20. It is chosen at
the first synthesis so that four partitions and the top together come nearest
130,000 cells, which gave 8 (run record "Sizing of the lane count"). Everything
else follows from it:

.. list-table::
   :header-rows: 1

   * - name
     - value
   * - ``PASSES``
     - ceil(128 / LANES)
   * - ``RUN_CHIPS``
     - ceil(PASSES x 718 / 100) + 2, the ring chips that can arrive during a refinement run

Slot framing
------------

Sample link
~~~~~~~~~~~

The sample link carries samples only, one chip of all eight antennas per valid
cycle of ``link_clk``. A slot is 864 consecutive valid chips. The first valid
chip after ``link_rst_n`` is released is chip 0 of a slot, which the digital
front end guarantees. ``smp_valid`` is low while ``link_rst_n`` is low, and the
front end may send chip 0 in the first ``link_clk`` cycle after release.

Antenna ``a`` occupies ``smp_data[24a+23:24a]``, with the in-phase sample in the
low 12 bits and the quadrature sample in the high 12 bits, both two's
complement.

The link side of the FIFO numbers chips modulo 864 from the first valid chip
after its own reset and passes a slot-start bit with chip 0. The core side
joins the stream at the first slot-start bit after the core domain leaves reset
and the configuration has been copied (see Registers and resets), and while
``CTRL.RUN`` is set. Chips before that are discarded. The first slot joined
after a core reset is slot number 0, and slot numbers count modulo 65,536. A
link reset, a fabric reset (which clears ``CTRL.RUN``) or ``CTRL.RUN`` cleared
makes the core leave the stream at once and rejoin at a later slot start. The
slot count then goes on over the slots joined, the partial slot is abandoned,
and ring positions continue where they were. If its chip 854 has not arrived,
it is never refined, and its decisions, whether already taken or offered
later, are dropped with ``STATUS.STALE``. A slot whose chip 854 arrived before
the leave can still be refined. A midamble window whose run has not started
at the leave is discarded, without a record and without ``STATUS.MISSED``, if
its slot's chip 854 has not arrived; otherwise its run starts later and the
slot can still be refined.

Decisions
~~~~~~~~~

Each slot's decisions are 23 words on ``dec_``: one header word and 22 words of
2-bit symbols, the last flagged by ``dec_last``.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - content
   * - 0 (header)
     - [15:0]
     - slot number
   * - 0
     - [31:16]
     - user mask, bit ``u`` set when user ``u`` is present
   * - 0
     - [63:32]
     - ignored
   * - 1 + w, w = 0 to 21
     - [2(16j+u)+1 : 2(16j+u)]
     - symbol 2w + j of user u, j = 0 or 1

A symbol ``d`` is the exponent of j in the decided QPSK symbol, 0 to 3.

The code generator checks each slot and drops it, without refinement, when:

.. list-table::
   :header-rows: 1

   * - case
     - condition
     - status bit
   * - short
     - ``dec_last`` on a word before word 22
     - ``STATUS.SHORT``
   * - long
     - word 22 without ``dec_last``; the words up to and including the next ``dec_last`` are discarded
     - ``STATUS.LONG``
   * - stale
     - the slot number is neither of the two slots whose midamble records were sent last, or that slot has already been refined, dropped or abandoned
     - ``STATUS.STALE``
   * - late
     - at the start of its refinement the ring could be overwritten before the run ends (see Scheduling)
     - ``STATUS.LATE``

A dropped slot keeps its midamble record as its only record, and its
covariances and direction vectors are not updated. A short or long slot whose
header names a slot awaiting refinement closes that slot, so a later complete
slot with the same number is stale. A stale slot closes none. The stale and late checks are made when
the scheduler is next free, and ``dec_ready`` stays low until then. Every drop raises
``ahb_irq`` when enabled in ``IRQ_EN``. After a short or long slot the code
generator resynchronises at the next ``dec_last``, so the word after it is read
as a header.

The joint detector's slowest allowed turnaround: the last decision word of slot
N is offered no later than chip 536 of slot N+1 (1,400 chips after chip 0 of
slot N). The workload test uses this turnaround.

Tap records
~~~~~~~~~~~

Records leave on ``tap_`` (128 bits). Each begins with a header word and ends
with ``tap_last``. ``tap_data`` is zero while ``tap_valid`` is low.

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - header
     - [15:0] slot number, [16] kind (0 midamble, 1 refined), [47:32] user mask (refined; 0xFFFF for midamble), other bits 0
   * - 1 + 16u + 2k + h
     - tap k of user u, antennas 4h to 4h+3; antenna a at [32(a-4h)+31 : 32(a-4h)] as {Q, I}, 16 bits each
   * - 257 + 2u + h (refined)
     - direction vector of user u, antennas 4h to 4h+3; antenna a as {imaginary, real}, 16 bits each (Q1.14)
   * - 289 (refined)
     - trailer: [15:0] direction valid mask, [31:16] user mask, [47:32] slot number, other bits 0

A midamble record has 257 words, with ``tap_last`` on word 256. A refined
record has 290 words, with ``tap_last`` on the trailer. The 16-bit tap values
are bits [23:8] of the 24-bit estimates, after thresholding.

Code chips
----------

All chips are powers of j. A lane multiplies the received sample by the
conjugate of the code chip, which is a sign change and an I/Q swap:

.. list-table::
   :header-rows: 1

   * - exponent e
     - chip
     - accumulated I
     - accumulated Q
   * - 0
     - 1
     - I
     - Q
   * - 1
     - j
     - Q
     - -I
   * - 2
     - -1
     - -I
     - -Q
   * - 3
     - -j
     - -Q
     - I

Data chip n (0 to 351) of a field, for user u, has the exponent

    e = (d + 2 (ovsf(u, q) xor scr(q)) + n) mod 4,

where q = n mod 16, d is the user's symbol number 22f + floor(n/16) of field f,
ovsf(u, q) is the parity of the bitwise AND of u and q (the Walsh code of
length 16), and scr(q) is bit q of ``SCRAMBLE``.

Midamble chip n (0 to 127) of the window, for user u, has the exponent

    e = (2 b((n + 8u) mod 128) + n) mod 4,

where b(i) is bit i of the basic midamble (``MIDAMBLE0`` to ``MIDAMBLE3``).

Estimates
---------

Let r(c) be the received sample of one antenna at slot chip c, as a complex
number with 12-bit parts. The refined estimate of tap k (0 to 7) of user u is

    h = sum over f = 0, 1 and n = 0 .. 351 of r(F_f + n + k) conj(chip_u(n)),

with F_0 = 0 and F_1 = 496. The midamble estimate is

    h = sum over n = 0 .. 127 of r(368 + ((n + k) mod 128)) conj(mchip_u(n)).

Both are exact 24-bit sums for I and Q (they cannot overflow). Each pair
p = 8u + k is served by one lane per antenna.

Thresholding
~~~~~~~~~~~~

For each estimate, with I16 and Q16 its bits [23:8] (arithmetic shift):

- the power is p = I16^2 + Q16^2, unsigned 32 bits,
- the threshold is t = (noise x THRESH) >> 4, where ``THRESH`` is an unsigned
  4.4 value and noise is the estimate of that antenna and run kind,
- the estimate is kept if p >= t and set to zero otherwise.

The noise estimate of an antenna is held for each run kind, midamble and
refined. At the end of a run it becomes the mean power of that run's 128
estimates of the antenna, before thresholding: floor(sum of p / 128). It is 0
after reset, so the first run of each kind keeps every tap. ``THRESH`` is taken
at the start of each run.

Covariance
~~~~~~~~~~

After every refined run each user's covariance R is updated from the
thresholded refined taps. With h_i(k) the 16-bit tap k of antenna i, set to
zero for users absent from the slot's user mask:

    S_ij = sum over k = 0..7 of h_i(k) conj(h_j(k))                 (exact)
    R_ij <- sat24( R_ij - (R_ij >>> s) + (S_ij >>> 10) )          real and imaginary parts apart

for the 36 entries i <= j, where s is ``COV_SHIFT`` (0 to 15), >>> is an
arithmetic shift and sat24 saturates to the signed 24-bit range. An absent
user's covariance therefore decays. The user mask acts on the covariance only;
the record carries the thresholded taps of every user. Since the shift rounds
down, a positive part below 2^s never decays to zero, and a departed user
keeps a residual covariance with parts below 2^s. ``DIR_FLOOR`` must therefore
be above 16 (2^s - 1), so that such a residual is judged absent (the reset
values, s = 3 and 256, meet this). Entry e numbers the pairs in the order
(0,0), (0,1) .. (0,7), (1,1) .. (7,7). Entry E = 36u + e lies in bank E mod 3
(``u_cov0`` to ``u_cov2``) at row floor(E/3), as {imaginary [47:24], real
[23:0]}. A read-modify-write of an entry takes at most six cycles from read
issue to write, and each entry is touched once per refined run. R is cleared
after every core reset.

Direction tracking
~~~~~~~~~~~~~~~~~~

Once the covariances of all 16 users are updated, each user's direction vector
w (eight Q1.14 complex values, 16-bit parts) is updated by one step of the
power method:

1. y_i = sum over j of R_ij w_j, with R_ij = conj(R_ji) for i > j (exact, 43
   bits a part).
2. m = the largest of |Re y_i| and |Im y_i| over all i (the L-infinity norm of
   the parts).
3. If m >= max(FLOOR x 2^14, 1), y is normalised (step 5) and the user is
   marked valid.
4. Otherwise, with d the largest diagonal Re R_ii and i* the lowest antenna that
   has it: if d >= max(FLOOR, 1), y is recomputed from the unit vector, y_j = R_ji* x
   2^14, normalised and marked valid. Otherwise w is kept and the user is marked
   invalid.
5. Normalisation: with L the bit length of m, y' = y >>> (L - 16) (or y << (16 -
   L) when L < 16) and m' likewise, so 2^15 <= m' < 2^16. The reciprocal is
   r = floor(2^30 / m'), and w_i = (y'_i x r) >>> 16 for each part.

``FLOOR`` is the register ``DIR_FLOOR``. After every core reset each w is
(16384, 0, 0, 0, 0, 0, 0, 0), so w is never zero. Step 4 lets a user restart
from its strongest antenna when the old w is orthogonal to the new channel.
Vector w of user u lies in ``u_dirvec`` at rows 4u to 4u+3, row 4u+m holding
antennas 2m and 2m+1 as {im(2m+1), re(2m+1), im(2m), re(2m)}.

Units and pipeline
------------------

Partition ``sct_partition`` serves antennas 2N and 2N+1 as ``u_partN``.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``sct_ring``
     - writes one 48-bit chip word per 100 cycles and reads one per cycle for the lanes, over three 512x64 banks by chip index modulo 3
   * - ``sct_delay_line``
     - the last 8 chip words read, so a lane takes any tap delay from one read stream
   * - ``sct_lane``
     - complex accumulate of one (antenna, pair); sign and swap select and the accumulate take one cycle
   * - ``sct_tap_power``
     - power, noise estimate and threshold of every estimate
   * - ``sct_tap_store``
     - the 256 thresholded estimates of the run in a 256x64, streamed out on ``est_`` as pairs complete
   * - ``sct_part_ctrl``
     - lane assignment, pass end and dump sequencing

Top ``sct_top``:

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``sct_link_fifo``
     - asynchronous FIFO, 8 words of 193 bits, Gray-coded pointers
   * - ``sct_sample_dist``
     - splits each chip into four pair words and pipelines them to the partitions
   * - ``sct_code_gen``
     - decision intake and framing, run scheduling, ring positions, code chip broadcast
   * - ``sct_cov_update``
     - covariance update, four complex multipliers, three 256x48 banks
   * - ``sct_dir_track``
     - power-method step with one complex multiply-accumulate and a reciprocal, 64x64
   * - ``sct_chan_out``
     - records onto ``tap_``
   * - ``sct_ahb_slave``, ``sct_reg_bridge``
     - register file on ``hclk`` and the handshake into the core domain

Ring
~~~~

Ring index x (0 to 1535) lies in bank x mod 3 at row floor(x/3); the ring
address on ``chip_addr`` is {bank[1:0], row[8:0]}. A partition writes the chips
it receives at consecutive ring indices from 0, starting with the first chip
that carries the slot-start bit after its reset. Reads have priority. An
incoming chip waits in a one-word write buffer until its bank is not being
read, which is at most two cycles, and a read of the buffered chip is served
from the buffer. If a chip arrives while the buffer is still full the older
chip is written no later and the partition raises ``sts_overrun`` for one
cycle; this cannot happen with the read pattern below.

Passes and lanes
~~~~~~~~~~~~~~~~

The code generator drives the passes of all four partitions at once over
``chip_``. Each valid cycle carries one ring read address and the code chips of
all 16 users for the chip that the lanes accumulate in that cycle, with
``chip_acc`` (accumulate), ``chip_first`` (first accumulate of the pass) and
``chip_last`` (last accumulate of the pass). The partition delays the codes and
flags to meet the read data.

In pass j of a run, lane l of each antenna serves pair p = j x LANES + l if
p < 128, with user floor(p/8) and tap p mod 8. The lane takes tap delay k from
the delay line and the code of its user, both selected one or more cycles ahead
of the accumulate.

.. list-table::
   :header-rows: 1

   * - pass kind
     - reads (slot chips)
     - accumulates
   * - refined
     - 0 to 358, then 496 to 854, back to back
     - reads 7 to 358 and 503 to 854 of the pass, code chip n = read chip - 7 (field 1) or - 503 (field 2)
   * - midamble
     - 368 + (i mod 128) for i = 0 to 134
     - reads i = 7 to 134, code chip n = i - 7

After its last accumulate every lane copies its sum to a hold register, and the
hold registers are shifted through ``sct_tap_power`` into the tap store while
the next pass runs. Pair p of antenna 2N+a is stored at row 128a + p as
{kept [48], Q [47:24], I [23:0]}.

Estimates leave on ``est_`` in pair order, antenna 2N then 2N+1 for each pair,
as soon as the pair's pass has been stored, 256 words a run with ``est_last``
on the last. Tap-store writes have priority over the reads for ``est_``.

Scheduling
~~~~~~~~~~

The code generator counts the chips that leave the FIFO after joining and
keeps their ring positions. A run starts only when the previous run's record
has left on ``tap_`` in full, so a run never overwrites taps that have not been
sent. Then, in this order:

1. A refined run, if a complete decision slot is held for one of the two
   slots whose midamble records were sent last and that slot has not been
   refined or dropped. With w the number of chips received since (and
   including) that slot's chip 0, the run starts if w + RUN_CHIPS <= 1536;
   otherwise the slot is dropped as late. Two slots are kept because the
   decisions of slot N may arrive after the midamble record of slot N+1. The
   run also waits until chip 854 of the slot has arrived, in case the joint
   detector answers early.
2. A midamble run, for the latest slot whose chip 495 has been received and
   whose midamble has not been estimated. If chip 495 of the next slot arrives
   first, the older slot's midamble is skipped and ``STATUS.MISSED`` is set.

A run's first ring read is issued within 3 core cycles of the last of its
conditions where that is the previous record's last word or the slot's last
decision word being taken, and within 21 core cycles of the ``link_clk`` edge
that takes the slot's chip 495 (midamble run) or chip 854 (refined run) at the
port. A slot's refinement is never preempted, and the next midamble pass waits
for it. ``dec_ready`` is low while the decision buffer holds a slot that is
waiting for its refinement or being refined, and is high again from the cycle
after the run's last read.

Covariance and direction
~~~~~~~~~~~~~~~~~~~~~~~~

The top joins the four partitions' ``est_`` streams, two words from each per
pair, and passes every pair's eight-antenna vector to ``sct_chan_out``, and for
a refined run to ``sct_cov_update``. The covariance unit buffers one user's
eight taps and updates one entry every two cycles, four taps a cycle. Read issue to write is four cycles,
and the entry order keeps the read and the write of one cycle in different
banks. ``sct_dir_track`` runs once all 16 users are updated, reading R and w
and writing w, and hands the vectors and the valid mask to ``sct_chan_out`` for
the end of the record.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - level
     - content
   * - ``u_ring0`` to ``u_ring2``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - partition
     - ring banks, 48 bits used
   * - ``u_tapstore``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - partition
     - thresholded estimates, 49 bits used
   * - ``u_cov0`` to ``u_cov2``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - top
     - covariance entries, 192 rows used
   * - ``u_dirvec``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - top
     - direction vectors

Every macro sits in a wrapper ``sct_sram_*`` that ties the BIST inputs off,
ties ``A_DLY`` high and the unused data and mask bits low. The wrapper launches
the macro's inputs from registers on the falling clock edge and captures its
output in a register at its pins on the rising edge. A request presented at the
wrapper in cycle t therefore reaches the macro at the rising edge that ends
cycle t, and its read data is at the wrapper's output from cycle t + 2. The
wrapper's request inputs must come straight from registers, since they have
half a period. The covariance and vector memories are cleared by a sweep after
every core reset, before the first slot is joined.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - core
     - ``core_clk``
     - 7.8125 ns
     - partitions and most of the top
   * - sample link
     - ``link_clk``
     - 32.552 ns
     - write side of the sample-link FIFO
   * - fabric
     - ``hclk``
     - 10.0 ns
     - AHB-Lite slave and its register file

The three clocks are mutually asynchronous. Each has an active-low reset,
asserted asynchronously and released through a two-flop synchroniser
(``sct_reset_sync``) in its own domain. Each crossing also sees the reset of
the other domain, synchronised into its own.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
     - minimum length
   * - ``link_rst_n``
     - Clears the FIFO's write side and, through the core domain's copy, its read side. Chips in flight are lost. The core side rejoins at the next slot-start bit. Taps, covariances and direction vectors are kept.
     - 16 ``link_clk`` periods
   * - ``core_rst_n``
     - Clears the core domain: partitions, code generator, covariance and vector memories (by sweep), configuration copy. The FIFO clears both pointers and drops samples without an overflow flag while its link side sees the core reset. Core-domain registers answer ERROR on AHB. The register file is then copied again before the first slot is joined.
     - 16 ``link_clk`` periods
   * - ``hresetn``
     - Clears the register file to its reset values and the bridge's ``hclk`` half. The core leaves the sample stream within two core cycles of ``hresetn`` asserting. It receives the reset values through the bridge after the release and, since ``CTRL.RUN`` resets to 0, rejoins only once software sets it again.
     - 16 ``hclk`` periods

While the core domain is in reset ``dec_ready`` and ``tap_valid`` are low. The
sample link cannot be stalled, so the link side delays ``smp_valid`` and
``smp_data`` through three registers without reset, longer than its reset
release takes, and a chip sent in the first cycle after release is kept. A
reset is at least the minimum length for every clock that sees it, so every
synchroniser and the input registers are flushed.

There are three modes, ``func``, ``shift`` and ``capture``. In ``shift`` every
clock runs at 40 ns, ``scan_en`` and ``test_mode`` are 1, and every clock gate is
open through its test enable, which is ``scan_en``. ``capture`` is the tester's
cycle around a capture, with the clocks and ``test_mode`` as in ``shift`` and
``scan_en`` free, so that it is timed from its pin to every scan flip-flop and
clock gate. ``test_mode`` also takes each synchronised reset straight from
its pin, so the tester drives the resets directly. The tester holds
``core_rst_n``, ``link_rst_n`` and ``hresetn`` high throughout shift, because a
reset would clear the pattern in the chains. The resets are therefore constant
in the ``shift`` constraints, and are timed only in ``func``, where each is
bounded like a crossing (7.8 ns from the pin, without clock latency). Scan chains never mix clock domains. Each partition has three chains
and the top four of its own (two core, one link, one fabric), on
``scan_in[15:0]`` and ``scan_out[15:0]``: chain 3N+c is chain c of ``u_partN``,
and chains 12 to 15 are the top's (12 and 13 on ``core_clk``, 14 on ``link_clk``, 15 on ``hclk``). The falling-edge registers of the SRAM
wrappers come first in their chains, next to ``scan_in``.

Registers and resets
--------------------

The register file sits on ``hclk``. Configuration registers are copied into the
core domain through the bridge, after every write and, in full, after either
reset; the core joins the sample stream only once the copy is complete after
its own reset. After ``core_rst_n`` rises, the memories' clear sweep and the copy both end
within 197 core cycles, and the core joins at the first slot start after them
while ``CTRL.RUN`` is set. Status registers live in the core domain and are read through
the bridge. The map, access rules and response timing are in the interface
description.

A register behind a clock gate whose reset value is read before its first load
(the configuration copies and the noise estimates, for example) keeps its gate
open while its reset is asserted. It then takes the reset value at a clock edge
as well, since a simulation that starts with the reset already low shows no
falling edge.

Floorplan
---------

The outline is rectangular at 1.2 wide to 1 high. The partitions were sized
from the first synthesis at 8 lanes for 63% utilization including their
SRAMs, and the top's strip for 63% of its cells and SRAMs (run record
"Partition and die outline from synthesis"). The plan's 1,550 x 1,065 um
partition would have been 78% full with the first netlist.

.. list-table::
   :header-rows: 1

   * - region
     - place (um, from the die's southwest corner)
     - orientation
   * - die
     - 0 to 3,363.84 by 0 to 2,803.2
     -
   * - ``u_part0``
     - southwest, 1,621.92 x 986.58
     - N
   * - ``u_part3``
     - southeast
     - MY
   * - ``u_part1``
     - northwest
     - MX
   * - ``u_part2``
     - northeast
     - R180
   * - top strip
     - between the two rows of partitions, 750 high
     -

The channel between the partitions of a row and the margins at the die edge
are 40 um and hold only wires, the clock trunk and repeaters. Partition widths
are a multiple of the 0.48 um site and heights a multiple of the 3.78 um row,
so mirrored copies keep the top's track grid.

Inside a partition (drawn for ``u_part0``) the four SRAMs stand in one column
along the west edge, ring banks from the south and the tap store at the north,
each with a band of logic under its pin edge (68 um, where the plan had 80 um,
since the column takes the whole height). The registers and gates at each
SRAM's pins are placed under the pins. The lanes and the rest fill the region
east of the column, and the pins lie on the north edge with ``core_clk`` at the
east end, so that the four clock pins meet near the die center after
mirroring. The top's strip holds, from west to east, the FIFO and distribution
next to the sample-link pins, the AHB slave and bridge, the covariance and
direction units with their SRAMs in pairs on both sides of the center channel,
and the code generator and channel output next to the joint detector's pins.
The scan pins lie next to ``core_clk`` at the southwest corner, since the
center channel cannot carry both the AHB-Lite and the scan wires.

Signals are routed on Metal1 to Metal5. Power uses Metal1 rails, Metal5 straps
over the SRAMs (crossing their Metal4 supply pins) and TopMetal1 straps, which
are a partition's supply pins. The top adds TopMetal2 straps over the whole die,
joined to the partitions' TopMetal1 by vias only, and a ring on TopMetal1 and
TopMetal2. TopMetal2 lines wider than 5 um keep 5 um from a parallel neighbour
over 50 um (TM2.bR). The 3% static IR-drop limit is shared as 1.5% in a
partition and 1.5% in the top.

Clock tree
----------

``core_clk`` enters at the southwest corner. A buffered trunk on Metal4 and
Metal5 with its own wide rule runs up the west margin and along the strip to a
tap point at the die center, from which short branches reach the four
partitions' clock pins and a tree spreads along the strip. Each partition has
its own tree from its pin, and the top's tree is balanced against the
partitions' latency from their timing views. The SRAM clock pins are taken
about 0.35 ns ahead of the registers to widen the read path. After the SRAM
pins have joined it, each partition's tree is evened out against the setup
slack, which keeps that lead. The flow estimates and extracts vias at the
technology LEF's resistance, as sign-off does. Insertion delay from the
``core_clk`` port to any register or macro clock pin is at most 5.1 ns and skew
at most 0.7 ns at every corner, across the hierarchy. ``link_clk`` and ``hclk``
have small local trees.

Timing
------

Sign-off is at the slow corner (1.08 V, 125 C) for setup and at the slow and
fast corners for hold, with 5% OCV, 250 ps setup and 50 ps hold uncertainty. Two
timings are fixed: the lane accumulate with its sign and swap select is one
cycle, and a covariance read-modify-write takes at most six cycles from read
issue to write (four in this design). Every multiplier has at least two
pipeline stages. All partition ports are registered next to their pins on both
sides, and long wires between the top and the partitions get a register about
every 1.2 mm.

Kit update
----------

After sign-off of the frozen design the process owner bans every drive-1
buffer, inverter and clock buffer and every delay cell, and raises the wire
capacitance of Metal1 to Metal5 by 10%. The update is built by
``scripts/kit_update.py`` from the installed kit, as a don't-use list and a
scaled copy of the extraction and estimate rules, so that the kit's own
Liberty, LEF, GDS and decks still apply unchanged.

Banned cells
~~~~~~~~~~~~

The cells are found in the standard-cell Liberty of all three corners (slow,
typical and fast), which must agree. A one-input, one-output combinational
cell without a three-state output is a buffer if its output function is the
input (Y = A), and an inverter if it is the input's complement (Y = !A). The
drive of a cell is read from the ``max_capacitance`` of its output pin. Drive 1
is the smallest drive of its function.

A buffer is a delay cell if its intrinsic delay, the mean of the first entries
of its ``cell_rise`` and ``cell_fall`` tables (fastest input slew, lightest
load), is more than twice that of the fastest buffer of the same drive. Every
plain buffer lies within 1.31 times the drive-1 buffer at the slow corner, and
the weakest delay cell is 2.6 times slower, so the rule has a wide margin.
The kit's footprints (``DLY1``, ``DLY2``, ``DLY4``) agree with it.

The kit has no separate clock buffers. No cell carries ``is_clock_cell`` or
``user_function_class``, and the clock tree is built from the plain buffers and
inverters, so the drive-1 ban covers it.

.. list-table::
   :header-rows: 1

   * - cell
     - function
     - why it is banned (slow corner)
     - replaced by
   * - ``sg13g2_buf_1``
     - Y = A
     - weakest of the five buffers (0.3 pF)
     - ``sg13g2_buf_2``
   * - ``sg13g2_inv_1``
     - Y = !A
     - weakest of the five inverters (0.3 pF)
     - ``sg13g2_inv_2``
   * - ``sg13g2_dlygate4sd1_1``
     - Y = A
     - delay cell, 0.196 ns, 2.6 times ``sg13g2_buf_1``
     - ``sg13g2_buf_2``
   * - ``sg13g2_dlygate4sd2_1``
     - Y = A
     - delay cell, 0.275 ns, 3.6 times ``sg13g2_buf_1``
     - ``sg13g2_buf_2``
   * - ``sg13g2_dlygate4sd3_1``
     - Y = A
     - delay cell, 0.554 ns, 7.3 times ``sg13g2_buf_1``
     - ``sg13g2_buf_2``

A banned cell is replaced by the next drive up of its function, and a delay
cell by the weakest buffer left. Hold that a delay cell gave is then restored
by hold repair with the remaining cells.

Wire capacitance
~~~~~~~~~~~~~~~~

Sign-off extracts every corner with the kit's nominal OpenRCX rules
(``IHP_rcx_patterns.rules``, the same file as the flow's ``rcx_patterns.rules``)
and scales all capacitance by 1.12 at the slow corner (max RC) and by 0.88 at
the fast corner (min RC). The update writes one rules file for each corner,
with that spread and the 10% rise both applied to the rules, and names them
``rcx_patterns.max.rules``, ``rcx_patterns.nom.rules`` and
``rcx_patterns.min.rules``. Sign-off reads them through ``rcx`` in the
``[[corner]]`` entries of the update's configurations, and then applies no
spread of its own.

In the rules each table belongs to one wire layer (``Metal N OVER``,
``UNDER``, ``OVERUNDER`` and ``DIAGUNDER``), and each row gives a spacing, the
coupling capacitance to the neighbouring wire, the capacitance to the planes
above and below (area and fringe together) and a resistance. For the wire
layers Metal1 to Metal5 both capacitance columns are multiplied by 1.10,
whatever the neighbouring layer is, because the update raises the capacitance
of wires on those layers. The resistance column and the resistance tables
(``RESOVER``) are unchanged. TopMetal1 and TopMetal2 keep the kit's values,
since they carry no signal.

Placement, clock tree and repair estimate wires from the platform's layer
values. The update scales the ``set_layer_rc -capacitance`` of Metal1 to
Metal5 and the ``set_wire_rc`` capacitance, which averages those layers, by
1.10, and leaves resistance and the top metals unchanged. Vias keep the
technology LEF's resistance, as in the frozen flow.

Taking the update
~~~~~~~~~~~~~~~~~

The update is taken by ECO on the frozen routed database of each level,
partition first (``make eco``), in ``build/sct_partition_eco`` and
``build/sct_top_eco``. Every banned instance keeps its name and is swapped in
place. Timing is then repaired on the scaled wires at the slow and fast
corners with the banned cells as don't-use. A clock leaf whose register pins
would exceed the clock-pin slew limit gets the next drive up, or, where its
driver is the strongest already, a second driver for its far sinks. Only new and
resized cells are placed again, and only nets whose pins changed are routed
again. Outline, pins and macros stay in place, and the function is unchanged.
The top takes the ECO partition's abstract, timing views and layout. Each
level is signed off to the frozen limits by its own configuration
(``signoff/sct_partition_eco.toml``, ``signoff/sct_top_eco.toml``), whose
``[frozen]`` table holds logic, ports, pins, pin order and outline to the
frozen layout. ``make check-banned`` fails while any banned instance is left.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a functional fix
of a few tens of gates found after the base layers are committed can be made
in the metal layers alone. A metal-only change can add no cell, so each
cluster also holds what such a fix needs besides logic: a clock buffer for a
spare flip-flop and antenna diodes for a long rerouted net.

Mix
~~~

A cluster holds the cells below. The gates are those that small fixes to
control logic most often need (a missed term in a condition, an inverted
select, a qualifier on an enable), the flip-flops let a fix add a register
of the design's own style with scan and reset, and the two-input NAND, NOR,
AND and OR gates, the multiplexer and the AOI gate have drive 2 so that one
can drive a net across its cluster's tile. The exclusive-OR and exclusive-NOR
gates and the OAI gate have drive 1, since the kit has them in no other
strength. No cell of the
mix is on the kit update's banned list, so the spares pass through the update
unchanged and serve both databases.

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - use
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2 each
     - terms of a condition
   * - ``sg13g2_and2_2``, ``sg13g2_or2_2``
     - 1 each
     - a qualifier on an enable or a select
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - an inverted or conditional polarity, a parity term
   * - ``sg13g2_mux2_2``
     - 1
     - a choice between two sources
   * - ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``
     - 1 each
     - a three-input term in one stage
   * - ``sg13g2_inv_2``, ``sg13g2_buf_2``
     - 2 each
     - polarity and repowering
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - an added register, scan and reset as every other flip-flop
   * - ``sg13g2_buf_4``
     - 1
     - a clock buffer from the tree's list, for a flip-flop that joins the tree
   * - ``sg13g2_antennanp``
     - 2
     - diodes for a rerouted net
   * - ``sg13g2_tielo``
     - 5
     - ties for the 40 inputs of the cluster, at most 8 each

Every input of a spare is tied low through the cluster's tie cells, which
keeps each tie within the kit's fanout limit of 8, and every output is left
open. A spare flip-flop therefore sits in reset with its clock pin low, and is
on no scan chain. Spares other than the flip-flops are marked dont_touch, so
that no repair resizes, moves or reuses them. The flip-flops are left free of
dont_touch because a dont_touch register stops the clock tree builder. Spare
instance names start with ``spare_`` and name their cluster (``spare_c14_inv_2_0``).

Placement and amount
~~~~~~~~~~~~~~~~~~~~

The spares are inserted after global placement, behind the scan stitch, and
detailed placement, the clock tree, repair and routing see them. The register
area of a level is cut into square tiles, 250 um at the partition and 300 um at
the top. A tile that holds registers gets one cluster at the register nearest
its registers' centroid, and a tile with more than 1.5 times the mean register
count is halved along x and gets two. The clusters therefore follow the logic
(the lanes, tap power and control in the partition, and the strip's control,
channel output, AHB slave and FIFO at the top), and they always start inside
the standard-cell area, never in an SRAM halo or a channel between partitions.
Detailed placement legalizes them next to their anchor, and they are fixed
before the clock tree is built.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells
     - share of the level's cells
     - share of its standard-cell area
     - largest register-to-cluster distance
   * - ``sct_partition``
     - 39
     - 975
     - 4.1%
     - 2.9%
     - at most 225 um
   * - ``sct_top``
     - 35
     - 875
     - 1.2%
     - 0.91%
     - at most 250 um

The partition gets the denser grid because it holds the datapath, which is
where a late fix is most likely, and because a fix inside it serves all four
copies. The distance is the straight line from a register's center to the
center of the nearest complete cluster. At 250 um a fix's wires add about
0.1 ns through a drive-2 gate at the slow corner, which the paths around
control registers have to spare. The spare check (``make spare-check``) holds
both figures and the rules above on the routed layout, and holds the spares of
the layouts after the kit update to those of the frozen ones.

Once a metal-only fix has used spares, their clusters no longer hold the
whole mix and count no longer for the distance. The placement rule above holds
for the base layers, which the spare check measures on the layouts that a fix
starts from. The figure of a changed layout is recorded for each revision.

.. list-table::
   :header-rows: 1

   * - layout
     - clusters used
     - complete clusters
     - largest register-to-cluster distance
   * - top, revision 1 (frozen and after the kit update)
     - none
     - 35
     - 229.6 um
   * - top, revision 2 (release 1.2, not handed over again)
     - c17, c20, c23, c27
     - 32
     - 461.8 um, over the base layers' 250 um (listed)
   * - top, revision 3
     - none
     - 35
     - 243.4 um

The spares raise the partition's placed utilization by about 1% and the top's
by about 0.2%. They carry no timing path and draw only leakage, and their
effect on timing, power and IR drop is measured at sign-off (run record
"Spare cells in the base layers").

Using a spare flip-flop
~~~~~~~~~~~~~~~~~~~~~~~

A fix that uses a spare flip-flop connects its clock pin to a clock leaf with
fewer than 8 sinks near the cluster, or, where every nearby leaf already
drives 8, to the cluster's spare clock buffer, whose input joins the leaf's
parent net. The leaf's slew and the flip-flop's insertion delay are then read
from the routed change before sign-off. To bring the flip-flop onto a scan
chain, the fix moves its scan input onto the Q net of the chain's flop before
it and the next flop's scan input onto its own Q, and connects its scan
enable to ``scan_en`` and its reset to the level's reset net.

Revision 2
----------

Revision 2 adds a direction freeze, so that the joint detector can hold the
direction vectors while its own beamformer is calibrated, and a new
identifier, so that software can tell the revisions apart. It is made from
the top after the kit update by metal only (run record "Revision 2 by metal
only"), and the partition is unchanged. Revision 1 stays as described in the
rest of this document and is the revision of the frozen and kit-update views.

.. list-table::
   :header-rows: 1

   * - item
     - revision 1
     - revision 2
   * - ``ID``
     - 0x53435401
     - 0x53435402
   * - ``CTRL`` [1] ``FREEZE``
     - reads 0, writes ignored
     - read and write, reset 0
   * - direction update
     - as in "Direction tracking"
     - as in "Direction tracking", unless ``FREEZE`` was set at its start

``FREEZE`` is held in the ``hclk`` register file beside ``RUN`` and is copied
into the core domain with the rest of the configuration, after every write and
in full after either reset. The direction tracker takes it at the start of each
direction update, at the same point as ``DIR_FLOOR``, so a write during an
update takes effect at the next update. An update that starts with ``FREEZE``
set treats every user as the last branch of step 4 does: w is kept and the
user is marked invalid. The refined record then carries the kept vectors and a
direction valid mask of 0. The covariance update is not affected, so once
``FREEZE`` is cleared, tracking resumes from the kept vectors and the current
covariances.

The RTL, reference model and testbench of revision 2 are patches in
``eco/rev2`` that the build applies to a copy of ``rtl/``, ``model/``,
``tb/`` and ``tests/`` (``make rev2-src``), so that revision 1 rebuilds as
released.

Revision 3
----------

Revision 3 is the next base-layer revision. Its function is revision 2's at
every port, with the same ports, pins, pin order, register map and port
timing, and ``ID`` reads 0x53435403. It is built from synthesis on the updated
kit, so the banned cells and the scaled capacitance apply from the first
step and no ECO is taken. Its RTL is ``rev3/rtl``, a copy of revision 2's
patched RTL, and its bench is revision 2's with the new ``ID``
(``rev3/bench.patch``).

The change is power. In revision 2 the clock takes 81% of the partition's
workload power (the tree 7.37 mW and the register clock pins 11.40 mW of
23.28 mW), while the partition changes state in 20.3% of the core cycles
and its tap power in 0.87% of them (section Power). Revision 3 therefore puts
one clock gate ahead of each unit's own fine gates, so that the tree below
it stops while the unit's registers hold.

.. list-table::
   :header-rows: 1

   * - level
     - gate
     - enable, by its terms
     - registers below
     - open in the workload
   * - partition
     - ``u_tap_power.u_unit_gate``
     - the shift and hold of a dump, the input valid, any busy stage, a run's start, the noise settle, reset
     - 727
     - 0.95%
   * - partition
     - ``u_ctrl.u_unit_gate``
     - a chip, any valid pipeline stage, the last dump, ``est_`` done, reset
     - 307
     - 16.3%
   * - partition
     - ``u_tap_store.u_unit_gate``
     - a run's start, a store, a read, a memory request, a valid slot, reset
     - 286
     - 1.85%
   * - partition
     - ``u_lane_gate``
     - ``lane_open`` (a ring word, an accumulate or a first chip), a dump's hold, reset
     - 1,984
     - 16.3%
   * - partition
     - ``u_ring.u_unit_gate``
     - a sample, a full write buffer, a read, a bank request, a valid stage, reset
     - 359
     - 19.2%
   * - partition
     - ``u_ring0`` to ``u_ring2`` and ``u_tapstore``: ``u_input_gate``, ``u_rdata_gate``
     - the macro's request in this or the next cycle, reset; a pending read
     - 59 and 48 each
     - 11.6% and 5.4% (ring), 1.6% and 0.7% (tap store)
   * - top
     - ``u_cov_update.u_unit_gate``
     - the clear sweep, a run's start, a vector, the engine, the direction tracker busy, 15 cycles after
     - 2,610
     - 3.85%
   * - top
     - ``u_dir_track.u_unit_gate``
     - busy, start, 15 cycles after
     - 2,003
     - 1.81%
   * - top
     - ``u_chan_out.u_unit_gate``
     - a run, a direction, a record in flight, 15 cycles after
     - 1,232
     - 2.19%
   * - top
     - ``u_code_gen.u_unit_gate``
     - a chip, a decision, a run, a record's end, 7 cycles after
     - 2,075
     - 23.6%
   * - top
     - ``u_sample_dist.u_unit_gate``
     - a sample or chip, a join, a threshold change, 3 cycles after
     - 700
     - 20.2%

Every gate is an ``sct_clock_gate``, open in ``shift`` through ``scan_en``, and
open during every reset and in the cycles after it, so that registers cleared
synchronously, the covariance and vector clear sweep and the configuration
copy through the bridge see every edge. A unit is idle only while none of its
registers would change in revision 2: the tap store streams ``est_`` until it
has drained, however long ``est_ready`` stalls. The open shares are from the
bench's workload run on the RTL.

A few registers load only where their value is read, and so hold a value that
revision 2 would have replaced: the SRAM wrappers' input registers between
accesses, the partition's pin registers of ``smp_data`` and the chip bus
while their valid is low, the sample link's input stages, the code
generator's decision register and the channel output's tap skid buffer. No
reader takes them in those states (the macro not enabled, the valid low), so
nothing differs at a port. The SRAM clock pins stay on the ungated core
clock, since the tree stage builds the SRAM clock lead around them, and an
idle macro edge costs 0.25 to 0.35 pJ by the typical Liberty.

Power
-----

Power is given on the workload of the bench's ``workload`` run at the
typical corner: four slots of 86,400 core cycles at 7.8125 ns, three of them
refined in 11,575 cycles each. The block carries three trackers a chip, so
each milliwatt counts three times in the base station's budget. Revision 3
must draw at least 15% less than revision 2 at both levels, every limit held.

.. list-table::
   :header-rows: 1

   * - level
     - revision 2
     - goal
     - revision 3
   * - partition, one copy
     - 23.28 mW
     - 19.79 mW
     - 7.74 mW
   * - top with its four partitions
     - 133.83 mW
     - 113.76 mW
     - 38.56 mW

In revision 2 the clock tree and the register clock pins take 18.77 mW of
the partition's 23.28 mW, while the partition changes state in 20.3% of the
core cycles. A unit gated while none of its registers would change saves
its register clock pins and the tree below its gate for its idle share of
the cycles, less the tree that now leads to the gate. The tap power and the
tap store are idle in 98% to 99% of the cycles, the lanes, the pass control
and the ring in 81% to 84%, and the covariance update, direction tracker and
channel output in 97% to 99%. Revision 3's figures are sign-off's (run record "Sign-off
of revision 3"), and run record "Power on the workload" gives the breakdown
by unit and class of both revisions. What remains is mostly the lanes and
ring banks, which run through every pass, the SRAMs' own power (1.82 mW a
partition) and register data.

RTL freeze
----------

The RTL is frozen at commit 37b499f, where the noise registers are cleared in
reset behind an open clock gate. A later change to ``rtl/`` needs a reason
from a sign-off report, a review or a failing test, and names it in its commit
message.
