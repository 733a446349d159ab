First whole sign-off of the top
===============================

Run top-9 routed the top on the floorplan of run top-7 and the final views of
the partition (beam-route-2): no overflow, no router violations and no
antenna violations after two repair rounds, then fill and a GDS streamed with
the partition's own GDS, the SRAMs' and the PLL's abstract cell. The whole
sign-off ran on it::

   signoff run signoff/dbf_top.toml -j 8

Its verdict was FAIL. The layout checks passed: placement, grid, routing,
antennas, IR drop and DRC (about 18 minutes of the run), and so did the
bench, equivalence, RTL comparison, coverage, mutants and gate-level
simulation.

.. list-table:: Main figures of run top-9
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss_100C_1v60
     - -0.297 ns (3 of 9,123 endpoints)
   * - hold slack, ff_n40C_1v95
     - +0.058 ns in func and shift
   * - setup slack, shift, ss_100C_1v60
     - +3.316 ns
   * - static drop, vccd1 and vssd1
     - 0.128% and 0.118% (2.3 and 2.1 mV)
   * - static drop, vdda_pll and vssa_pll
     - 0.012% (0.2 mV)
   * - placed cells of the top, cell area
     - 35,802, 298,829 um2
   * - cells of both levels
     - 93,939
   * - sign-off's utilisation_pct
     - 69.2%
   * - power on the workload
     - 190 mW
   * - router violations, DRC markers
     - 0, 0

.. list-table:: Checks that failed in run top-9
   :header-rows: 1

   * - check
     - what was seen
     - cause and next step
   * - structure
     - ``scan_lockup_0`` is a latch not listed
     - The scan stitch's lockup latch; listed under ``[[allow]]``.
   * - crossings
     - 9 crossings with no entry
     - The reset pins, the core reset request, the lock and lock-lost
       flags and the chain end on ``scan_out[3]``; listed with their
       schemes.
   * - slack
     - -0.297 ns from ``cmd_data[6]`` to ``u_cmd.next_address_q[6]``
     - ``wire1493`` (buf_6) drives 0.598 pF to 12 loads with a 1.42 ns
       edge, and the next buffer takes 3.04 ns. Repaired by the timing
       ECO stage.
   * - electrical
     - 1,169 pins over the 0.75 ns slew limit at ss, worst 3.61 ns at
       ``place10395/A``; ``u_align_a.u_macro/dout1[1]`` at 28.9 fF against
       27.6 fF
     - Nets that grew with diodes and detours after the last repair.
       ``repair_design`` in the ECO stage.
   * - clocks
     - clock slew 568 ps at tt against 150 ps (1,959 of 4,260 pins);
       port skew 0.568 ns at ss against 0.5 ns
       (``u_power_acc.low_select_q[11]``)
     - The top's tree clusters up to 40 sinks over 350 um, and its root
       buffer drives 0.64 pF; the tree needs rebuilding with smaller
       clusters, as in the partition (20 sinks, 150 um).
   * - lvs
     - ``inside/dbf_beam``: nothing shows the partition clean
     - The partition's own LVS stays open until the top's met5 joins its
       SRAM ring. The top now compares the partition's layout with its
       netlist, written by ``write_cdl`` from its final database.
   * - levels
     - the partition's run says OPEN
     - Listed at the partition's level.
   * - record
     - no row for dbf_top in runs/signoff.csv
     - Recorded by the next run.

Timing ECO, withdrawn
---------------------

Run top-10 tried to mend the setup and slew misses by an ECO stage on the
routed database: extraction in a session of its own (extraction in the same
session drops the detailed router's patches, and the router then stopped with
``DRT-1010`` on non-orthogonal wires), ``repair_design``, ``repair_timing``
for setup and hold, legalization of the new cells only, new wires for the
226 touched nets, detailed routing, antenna repair and fill. It made the top
worse, so the final database stays that of run top-9:

.. list-table:: Timing ECO, func, slow corner
   :header-rows: 1

   * - run
     - setup slack
     - router violations
     - antenna nets
   * - top-9 (routed)
     - -0.304 ns
     - 0
     - 0
   * - top-10 (ECO)
     - -4.332 ns
     - 6
     - 2

``repair_design`` put a ``clkbuf_1`` (``wire11560``) at x = 717.6 um, in the
last site before ``u_beam3``, ahead of the 1,040 um wire that carries
``rsp_valid`` through the beam2-beam3 channel, with the 22 diodes that the
antenna repair had hung on it::

   23  0.380  6.950  5.216  13.131 ^ wire11560/X (sky130_fd_sc_hd__clkbuf_1)

The same cell's met1 pin stands too close to the partition's obstruction,
which left the six spacing markers. A later ECO needs to keep the repair off
nets that cross a channel, where no buffer can stand, and to size the
drivers at the channel's ends instead.

Recorded run
------------

The same database was signed off again (``signoff run signoff/dbf_top.toml -j 8
--record``, in runs/signoff.csv) after three changes of the configuration:
the lockup latch under ``[[allow]]``, the six crossings with their schemes,
and the partition's netlist for LVS, written from its final database by
``write_cdl``. Structure, crossings and levels then passed, with 25 checks in
all, and the verdict stayed FAIL on four checks:

.. list-table:: Checks that failed in the recorded run
   :header-rows: 1

   * - check
     - items
   * - slack
     - ``setup/func/ss_100C_1v60``, -0.297 ns
   * - electrical
     - slew at every corner in both modes, capacitance at ss and tt
   * - clocks
     - clock slew at tt in both modes, port skew at ss
   * - lvs
     - ``inside/dbf_beam``: the netlist used ``sky130_sram_2kbyte_1rw1r_32x512_8``
       without defining it

The pending rows for these misses were written after the run had started, so
it still reads FAIL and not OPEN. The partition's netlist now ends with the
SRAM as an empty subcircuit, since LVS takes the kit's SRAM as a black box. A
run of ``lvs`` alone on it had not finished within 40 minutes at this commit,
so that item is pending too.

Own checks
----------

``make own-checks`` ran on the final databases of both levels, and the scan
shift, SRAM pin, floorplan and four-state checks ran beside it:

.. list-table:: Own checks on the routed levels
   :header-rows: 1

   * - check
     - result
   * - flat timing, setup, func, ss
     - FAIL: -0.197 ns at ``u_cmd.next_address_q[6]``
   * - flat timing, hold
     - PASS: +0.235 ns at ss, +0.004 ns at ff, in both modes
   * - flat timing, recovery and removal
     - PASS: +2.145 and +0.776 ns at ss, +8.386 and +0.243 ns at ff
   * - flat timing, parasitics of the top
     - FAIL: 2,889 nets of the four port stages have no parasitics, since
       their escaped names (``u_port_stage0\/_4_``) do not match the SPEF
   * - beam output budgets, flat against alone
     - FAIL on two of eight at ss: ``u_beam1`` hold 0.023 ns short,
       ``u_beam3`` setup 0.223 ns short; all pass at ff
   * - insertion, PLL to every flop and SRAM clock pin
     - PASS: 5.901 ns at ss, limit 6.0 ns
   * - skew over both levels
     - FAIL: 1.274 ns at ss and 0.757 ns at tt, 0.472 ns at ff, limit
       0.7 ns, from ``u_beam1``'s flops to ``u_align.write_address[0]``
   * - ``core_clk_out`` against the port registers
     - PASS: -0.097 ns at ss, -0.177 at tt, -0.132 at ff
   * - clock slew from the SDC
     - not applicable: the SDC sets no limit on clock paths
   * - hold buffers
     - PASS: 0.87% of the top's cell area, 0.85% of the partition's
   * - utilization
     - partition 61.8% of the free core against 50% (FAIL); top 20.4%,
       69.2% as sign-off counts it
   * - PLL halo, straps, supply drop
     - PASS: no cell or foreign wire in the halo, 0.0077% drop at 3 mA
   * - scan shift, final netlists
     - FAIL on length only: all 20 chains shift the pattern, the top's are
       1,062 to 1,063 flops long (R19)
   * - SRAM pin registers, four-state reset
     - PASS at both levels

Each check that must fail on a bad input failed on it. The skew and the clock
slew share one cause: the top's tree after routing spreads its flops from
4.760 to 5.901 ns at ss, while the tree's own estimate was 0.547 ns, because
its large clusters and the root buffer's 0.64 pF load grew with the routed
wires.
