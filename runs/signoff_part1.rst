First sign-off run of the partition
===================================

The first routed partition (run R1 of the routing flow, 22,719 cells, 64.0%
utilization) was run through the logic, timing, layout and decks groups of
sign-off (``signoff run signoff/sct_partition.toml --only
logic,timing,layout,decks -j 3``, 14 minutes). The function group was left
out while the bench was being reworked. Verdict: SIGNOFF FAIL, 11 checks
passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - placement, macros, grid, antenna, routing
     - pass
     -
   * - corners, clocks, sdc, constrained, exceptions
     - pass
     -
   * - slack
     - setup -0.209 ns in func at slow, hold +0.087 ns
     - scan data from ``scan_in[1]`` into the falling-edge chain head
       ``u_ring1.addr_fall[3]``, which the timer checks although ``scan_en``
       is held at 0
   * - electrical
     - 12 of 19
     - three clock leaf buffers drive 9 and 10 sinks against the kit's fanout
       limit of 8; ``scan_out[0]`` and ``scan_out[1]`` leave the last chain
       flip-flop with no buffer
   * - parasitics
     - 4 nets without parasitics
     - the nets of the early SRAM clock buffers
   * - rtl, equiv, structure, crossings, power, ir
     - could not run
     - the early SRAM clock buffers carried the names of their own nets, which
       the netlist reader refuses
   * - drc, lvs
     - fail
     - the GDS was streamed before the final route and lacked 108,238 of the
       database's shapes

Some lines of the report::

    FAIL  slack        41 of 42 items passed, 106 s
            fail setup/func/slow_1p08V_125C: -0.20878 ns (at least 0), scan_in[1] to u_ring1.addr_fall[3]$_DFF_N_/SCD; 3 of 9447 endpoints miss, by 0.5614 ns in all
    FAIL  electrical   12 of 19 items passed, 106 s
            fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_leaf_318_core_clk/X 10 (at most 8), clkbuf_leaf_105_core_clk/X 9 (at most 8)
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
    FAIL  parasitics   0 of 3 items passed, 106 s
            fail slow_1p08V_125C: 4 of 23026 loaded nets have no or partial parasitics (unrouted or open?): sram_clock_1, sram_clock_2, sram_clock_3, sram_clock_4
    PASS  clocks       10 of 10 items passed, 529 s
    figures: synth_cells=18461 ... setup_slack_ns=-0.20878 hold_slack_ns=0.086655 timed_endpoints=20270

Fixes that followed: scan data is cut from timing in the functional mode,
where the equivalence proof at ``scan_en`` 0 shows it reaches no register;
the SRAM clock buffers are named apart from their nets; the clock tree's
leaf fanout, the scan output buffers and the GDS order go to the next
routing run.
