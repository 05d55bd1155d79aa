Ericetum-SCT interface
======================

This is what is seen at the ports of ``sct_top`` and ``sct_partition`` and in
the register map. The function behind them is in the specification
(doc/spec.rst). Every valid/ready interface transfers a word at a rising edge
of its clock where valid and ready are both high. A valid word is held, unchanged,
until it is transferred.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 128 MHz, enters at the southwest corner
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``link_clk``
     - in
     - 1
     -
     - sample-link clock, 30.72 MHz
   * - ``link_rst_n``
     - in
     - 1
     - async
     - sample-link reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 100 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``link_clk``
     - one chip of all eight antennas
   * - ``smp_data``
     - in
     - 192
     - ``link_clk``
     - antenna a at [24a+23:24a] as {Q, I}, 12 bits each
   * - ``dec_valid``
     - in
     - 1
     - ``core_clk``
     - decision word valid
   * - ``dec_last``
     - in
     - 1
     - ``core_clk``
     - last word of a slot's decisions
   * - ``dec_data``
     - in
     - 64
     - ``core_clk``
     - header or symbol word
   * - ``dec_ready``
     - out
     - 1
     - ``core_clk``
     - decision word accepted
   * - ``tap_valid``
     - out
     - 1
     - ``core_clk``
     - record word valid
   * - ``tap_last``
     - out
     - 1
     - ``core_clk``
     - last word of a record
   * - ``tap_data``
     - out
     - 128
     - ``core_clk``
     - record word, zero while ``tap_valid`` is low
   * - ``tap_ready``
     - in
     - 1
     - ``core_clk``
     - record word accepted
   * - ``ahb_hsel`` .. ``ahb_hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs: ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs; ``ahb_hrdata`` is zero outside a read data phase
   * - ``ahb_irq``
     - out
     - 1
     - ``hclk``
     - interrupt, level
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     -
     - scan chains

The direction words of a refined record leave at fixed intervals. While
``tap_ready`` stays high from the header of a refined record to its trailer,
the two words of one user leave in
consecutive ``core_clk`` cycles, and the first word of user u (1 to 15) leaves
a fixed number of cycles after the second word of user u - 1: 82 when user u
is marked invalid, 117 when its y passes the floor and 138 when it restarts
from the strongest diagonal of R.

Partition ports
---------------

All partition ports are in the core domain and registered next to their pins
on both sides of the boundary.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - clock and synchronised reset (a timed input)
   * - ``smp_valid``
     - in
     - 1
     - a chip for the pair
   * - ``smp_slot``
     - in
     - 1
     - the chip is chip 0 of a slot
   * - ``smp_data``
     - in
     - 48
     - antenna 2N at [23:0], 2N+1 at [47:24], each {Q, I} of 12 bits
   * - ``chip_valid``
     - in
     - 1
     - a ring read and its code chips
   * - ``chip_addr``
     - in
     - 11
     - ring address {bank[1:0], row[8:0]}
   * - ``chip_code``
     - in
     - 32
     - exponent of user u's code chip at [2u+1:2u]
   * - ``chip_acc``, ``chip_first``, ``chip_last``
     - in
     - 1
     - accumulate, first and last accumulate of the pass
   * - ``chip_pass``
     - in
     - 5
     - pass number within the run
   * - ``chip_kind``
     - in
     - 1
     - 0 midamble run, 1 refined run
   * - ``cfg_thresh``
     - in
     - 8
     - ``THRESH``, unsigned 4.4
   * - ``est_valid``, ``est_last``
     - out
     - 1
     - estimate word valid, last word of the run
   * - ``est_data``
     - out
     - 48
     - {Q[23:0], I[23:0]} thresholded, zero while ``est_valid`` is low
   * - ``est_ready``
     - in
     - 1
     - estimate word accepted
   * - ``sts_busy``
     - out
     - 1
     - a run or its estimates are in progress
   * - ``sts_overrun``
     - out
     - 1
     - one-cycle pulse, a chip met a full ring write buffer
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3
     - scan chains

Register map
------------

Registers are 32 bits wide at word addresses on ``ahb_haddr[11:0]``. Only word
accesses (``ahb_hsize`` = 2) are supported; any other size, at any address,
gets an ERROR response. A word access to an unmapped address reads as zero and
ignores writes, with an OKAY response. Bits outside the listed fields read 0
and ignore writes. A write to ``ID`` or ``SLOT`` is ignored, with an OKAY
response. Configuration registers are read and written in the ``hclk`` domain
with no wait state.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x53435401
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``RUN``: join the sample stream and run
   * - 0x008
     - ``THRESH``
     - RW
     - 0x20
     - [7:0] tap threshold, unsigned 4.4
   * - 0x00C
     - ``COV_SHIFT``
     - RW
     - 3
     - [3:0] forgetting shift s
   * - 0x010
     - ``DIR_FLOOR``
     - RW
     - 0x100
     - [15:0] direction floor
   * - 0x014
     - ``SCRAMBLE``
     - RW
     - 0
     - [15:0] scrambling code, bit q for chip q
   * - 0x018
     - ``IRQ_EN``
     - RW
     - 0
     - [6:0] interrupt enable for ``STATUS`` [6:0]
   * - 0x020 to 0x02C
     - ``MIDAMBLE0`` to ``MIDAMBLE3``
     - RW
     - 0
     - basic midamble, chip i at bit i mod 32 of ``MIDAMBLE`` floor(i/32)
   * - 0x040
     - ``STATUS``
     - core, W1C
     - 0
     - [0] ``SHORT``, [1] ``LONG``, [2] ``STALE``, [3] ``LATE``, [4] ``OVERFLOW`` (sample FIFO), [5] ``MISSED`` (midamble skipped), [6] ``OVERRUN`` (ring write buffer); read-only [16] joined, [17] configuration copied, [23:20] partition busy
   * - 0x044
     - ``SLOT``
     - core, RO
     - 0
     - [15:0] slot of the last midamble record, [31:16] slot of the last refined record; each field takes the slot's number when its run starts

The slave's own reset is released through a two-flop synchroniser, so it
takes transfers from the third ``hclk`` cycle after ``hresetn`` rises. During
reset and idle ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY. The
fabric's reset controller releases the bus master no earlier.

Configuration (``CTRL`` to ``MIDAMBLE3``) is copied to the core domain after
every write, in turn from the word after the last one copied, so that each
write reaches the core within 103 ``hclk`` cycles (144 if every synchroniser on
the way resolves an edge late), and all of it after either reset. The core takes ``THRESH``,
``SCRAMBLE`` and the midamble at the start of each run, ``COV_SHIFT`` at the
start of each refined run, and ``DIR_FLOOR`` (and ``FREEZE`` in revisions 2 and
3) at the start of each direction update, so a write during a run takes effect
at the next run, or for ``DIR_FLOOR`` and ``FREEZE`` at the next direction
update.

Core-domain registers (``STATUS``, ``SLOT``) are reached through the bridge.
The slave inserts wait states (``ahb_hreadyout`` low) until the core side
answers, at most 6 wait states on an idle bridge and 9 right after another
``STATUS`` or ``SLOT`` access, whose handshake is still returning to idle.
Configuration copies go first, and each one ahead of the access adds up to 10
``hclk`` cycles, so an access right behind ten written configuration words
waits at most 115 cycles.
Each synchroniser that resolves an edge late adds a cycle. A read of
``STATUS`` or ``SLOT`` returns the core's values of one core cycle during its
wait states. While the ``hclk`` domain's copy of the core reset is asserted,
such an access gets a two-cycle ERROR response. An access still waiting for
the core's answer when the core reset asserts ends with ERROR, and one that
the core answered before its reset ends with OKAY and that word. A write of
ones to ``STATUS`` [6:0] clears those bits. ``ahb_irq`` is high while any
``STATUS`` [6:0] bit is set whose bit is set in the core's copy of ``IRQ_EN``,
and follows a change of either within 4 ``hclk`` cycles. After either reset it
stays low until the configuration copy is complete (``STATUS`` [17]).

Revision 2
~~~~~~~~~~

Revision 2 (specification, Revision 2) changes two registers and nothing else
in the map, the pins or the timing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x53435402
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``RUN``: join the sample stream and run; [1] ``FREEZE``: keep every
       direction vector and mark every user invalid in the direction updates
       that start while it is set

``FREEZE`` reads back as written and is copied to the core domain with the
other configuration registers. The core takes it at the start of each
direction update, with ``DIR_FLOOR``. In an update that starts with it set,
every user is marked invalid, so its direction words follow those of the
user before by 82 cycles. On revision 1, ``CTRL`` [1] reads 0 and ``ID`` reads
0x53435401.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ring read and chip write on one bank in one cycle
     - the read goes ahead; the chip waits in the write buffer, at most two cycles; a read of the buffered chip returns it
   * - AHB access to ``STATUS`` or ``SLOT`` during core reset
     - ERROR response; no effect on the core
   * - a configuration copy and an AHB access to a core register at once
     - the bridge serves one transfer at a time, copies first; the AHB access waits
   * - a status event in the cycle that a W1C write of the same bit reaches the core
     - the event wins, and the bit stays set
   * - a decision slot arriving while the previous one waits or is refined
     - ``dec_ready`` stays low until the previous run's last read; no word is lost
   * - ``tap_ready`` held low
     - the record stalls; partitions stop sending estimates, runs in progress finish into their tap stores, and no new run starts until the record has left; a refined run that would then miss the ring deadline is dropped as late
   * - a slot's midamble window complete while a refined run is in progress
     - the midamble run starts after the refined record has left
   * - two slots' midamble windows complete before either is estimated
     - the older is skipped (``STATUS.MISSED``), the newer is estimated
