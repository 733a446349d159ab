Top clock tree and global route
===============================

Run top-4 built the top's clock tree on the placed partition's views, and
run top-5 tried to route it. The tree met its budgets, and global routing
did not converge, so no detailed routing, fill or GDS of the top was made.

Clock tree
----------

``flow/dbf_top/cts.tcl`` takes the SRAM clock pins, the partitions' ``clk``
pins and ``core_clk_out`` off the root net, builds the register tree through
the 113 clock gates from a buffer beside the fixed root mux, and pads each
gated branch until every group's mean arrival meets the latest. The
partitions get a trunk of their own north along the column's east side, with
one tap a partition, padded so that each ``clk`` pin arrives early by the
partition's insertion delay. The SRAMs hang on the leaf whose flops are
nearest the mean, and ``core_clk_out`` is padded to the mean arrival of the
port registers (review finding R9). The reference tree is delayed by about
4 ns so that it meets the core flops in shift; without that ``scan_out[3]``
missed hold by 2.86 ns in shift.

The placed partition's views carry ideal clocks. On views written from the
partition's clock-tree database with propagated clocks, the arrivals from the
PLL's output were, in ns:

.. list-table:: Clock arrivals, propagated partition views
   :header-rows: 1

   * - sinks
     - slow
     - fast
   * - top flops (4,246)
     - 4.34 to 4.91
     - 1.60 to 1.80
   * - partition ``clk`` pins
     - 2.48 to 2.63
     - 0.91 to 0.97
   * - partition flops
     - 4.57 to 4.72
     - 1.71 to 1.78
   * - SRAM clock pins
     - 4.49 to 4.83
     - 1.66 to 1.78
   * - ``core_clk_out``
     - 4.70
     - 1.64

That is 4.91 ns of insertion against 6.0 ns and 0.57 ns of skew at the slow
corner against 0.7 ns. After the tree and repair, with estimated wires, setup
at the slow corner is +0.741 ns in ``func`` and +4.62 ns in ``shift``, hold
at the fast corner +0.107 and +0.102 ns, and hold buffers are 2.27% of the
cell area.

Global route
------------

The router stopped after its extra iterations::

   [ERROR GRT-0116] Global routing finished with congestion.

with 51,496 overflow, 35,442 of it on met2 and 10,369 on met1. About 77% of
it lies in the rows beside the two alignment SRAMs. Each SRAM band is crossed
north to south by about 190 (``u_align_a``) and 175 (``u_align_b``) nets:
the broadcast to the port stages, the schedule's coefficient writes and slot
control, the gain registers, repeaters and the clock. The SRAMs block met1 to
met3 over their whole width and met4 over their arrays, and the column's row
strips beside them are only about 35 and 40 um wide, which leaves about 140
vertical tracks on met2 and met4. Lower layer adjustments (0.2, 0.1, 0) took
the overflow only from 36,648 to 27,221, so the cause is the floorplan and
not a router setting.

The next run needs a floorplan change: about 125 um more of row strip beside
the SRAMs, which gives about 250 vertical tracks, or the port stages and the
schedule's write fan-out placed so that their nets do not pass the SRAM
band. That change is left open.

Floorplan change
----------------

Two global routes of the placed top, without its clock tree and with the
route stage's layer adjustments, judged the change before the tree was built
again (runs top-6 and top-7, ``global_route -allow_congestion``).

Run top-6 widened the column by 159 um, three met4 strap pitches, and moved
the partitions to x = 719 um. Overflow fell to 9,617, but now it sat beside
``u_align_b`` and over ``u_beam2``::

   met1  224318  61718  27.51%  3 / 1 / 1551
   met2  310718 112479  36.20%  1 / 4 / 6982
   Total                        7 / 9 / 9617

The placer had filled the new rows east of ``u_align_b`` with the schedule
table (562 of its 1,414 flops between y = 1,800 and 2,100 um, at x about
630 um), and the nets that had no tracks left there were sent over the
partition, where no layer below met5 is free. Only 94 nets cross that SRAM's
band from south to north, so the cause was the table's own wiring in the
strip, not through traffic.

Run top-7 keeps no rows east of each SRAM but a 60 um strip along the
partition column, by giving each SRAM a halo that reaches x = 659 um. The
port stages of ``u_beam1`` and ``u_beam2`` stay in that strip, the schedule
table moved north (median y 2,652 um) and the router found room::

   met2  312283 104463  33.45%  0 / 0 / 0
   Total 1122850 253212 22.55%  0 / 0 / 0

.. list-table:: Global route of the placed top
   :header-rows: 1

   * - run
     - column
     - rows east of the SRAMs
     - overflow
   * - top-5 (after the tree)
     - 560 um
     - 30 um strip
     - 51,496
   * - top-6
     - 719 um
     - 189 um strip
     - 9,617
   * - top-7
     - 719 um
     - 60 um strip
     - 0

With no rows east of the SRAMs, the ungated leaves nearest the SRAMs'
``clk0`` pins lie 529 um (``u_align_a``) and 310 um (``u_align_b``) away, more
than the tree's reach of 300 um, so the clock tree now hangs such a pin on the
nearest leaf instead of stopping. Those pins arrive at 5.134 and 5.140 ns at
the slow corner, against a mean of 4.808 ns and a latest flop at 5.164 ns.

Clock tree and global route on the new floorplan
------------------------------------------------

Run top-8 built the tree again on the final partition views and routed the
top globally. The tree's own report at the slow corner, from the PLL output:

.. list-table:: Clock arrivals of run top-8, estimated wires
   :header-rows: 1

   * - sinks
     - slow (ns)
     - fast (ns)
   * - top flops (4,246)
     - 4.617 to 5.164, mean 4.808
     - 1.663 to 1.911, mean 1.747
   * - partition flops, by their views
     - 4.682 to 4.831
     - 1.740 to 1.799
   * - SRAM clock pins
     - 4.751 to 5.140
     - 1.742 to 1.899
   * - ``core_clk_out``
     - 4.822
     - 1.679

After the tree the flow's free-mode report read -0.506 ns, all of it the
shift-only lockup path, and 246 hold buffers were added at the fast corner.
On the global routes, which then had hold repair only, the stage read
-0.928 ns and -90.6 ns of total negative slack. A report of the same database
in ``func`` with placement-estimated wires put the command inputs, which cross
the partition column to ``dbf_cmd``, worst at -0.368 ns::

   cmd_valid (in)                      11.113
   wire11512/X (sky130_fd_sc_hd__buf_16)  12.763
   u_cmd.state_q[1]$_DFF_PN0_/D        16.163
                                       -0.368   slack (VIOLATED)

so the global-route stage now repairs setup before hold. It then ended with
no overflow, -0.478 ns (the lockup path again) and +0.099 ns of hold.
