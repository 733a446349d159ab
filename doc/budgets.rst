Landshut-DBF budgets
====================

Landshut-DBF is built as two levels. The top ``dbf_top`` holds the PLL, the
clock root, the six SRAMs and the stream port registers, and four copies of
the hardened partition ``dbf_beam`` form the beams. Wherever a limit of the
specification covers a path, the clock or the supply across both levels, it
is shared out between them, and each level is signed off against its own
share. The partition's figures below come from run beam-route-3, whose
recorded sign-off reads SIGNOFF PASS. The top's column gives the figures
of run top-27, the last routed top on the RTL before the SRAM reset
(Closure after the architecture change), and names another run where it
keeps one. Run top-30, the signed-off layout of the changed RTL, has a new
placement, its sign-off reads SIGNOFF PASS and its own checks stand OPEN
on the rows of ``signoff/pending``; it is named where its figure is given.

Top-level ports
---------------

The port budgets are the specification's. The front end is adjacent to the
west edge, so the element stream has 4.5 ns outside the block each way, and
the modem sits across the die, so the east ports have 6.1 ns. The hold bound
is 0 ns at every port. A path at ss has the 12.12 ns period less the 0.36 ns
setup uncertainty, which is 11.76 ns, and what the outside part does not take
is left inside the top for the pin wire, the port buffer and the port
register. That is 11.76 - 4.5 = 7.26 ns at the element stream and
11.76 - 6.1 = 5.66 ns at the east ports. The scan pins have 40% of their
clock's period outside (0.4 x 12.12 = 4.848 ns in func). In shift every
budget is timed against ``test_clk``, and the same subtraction from its 40 ns
period gives the shift column.

.. list-table:: Top-level port budgets
   :header-rows: 1

   * - ports
     - outside
     - inside at ss, func and shift
     - routed top
   * - ``elem_valid``, ``elem_first``, ``elem_data`` in, ``elem_ready`` out
     - 4.5 ns, 4.8 ns at ``elem_ready`` in func
     - 7.26 ns (6.96 ns at ``elem_ready``), 35.14 ns
     - setup and hold pass at every corner in sign-off (run top-27)
   * - ``cmd_valid``, ``cmd_last``, ``cmd_data`` in, ``cmd_ready``,
       ``rsp_valid``, ``rsp_data`` out
     - 6.1 ns, 6.4 ns at the outputs in func
     - 5.66 ns (5.36 ns at the outputs), 33.54 ns
     - setup and hold pass at every corner in sign-off (run top-27)
   * - ``beam_valid``, ``beam_data`` out
     - 6.1 ns, 6.4 ns in func
     - 5.36 ns, 33.54 ns
     - setup and hold pass at every corner in sign-off (run top-27)
   * - ``scan_in``, ``scan_out``
     - 4.848 ns in func, 16 ns in shift
     - 6.912 ns, 23.64 ns
     - setup and hold pass at every corner in sign-off (run top-27)

The neighbors count the budgets from the edge at ``core_clk_out``
(Landshut-DBF integration notes, Clocking), while the SDC counts them from
the mean clock arrival at the top's own registers. Once the clock tree is
built, the SDC takes as reference pin the register nearest that mean at every
corner, so the budgets move with the tree. Sign-off holds every port register
close to the mean. The beam pins are driven by the partitions' output
registers, so the top's tree must bring those to the mean as well.
``core_clk_out`` comes from a leaf that leads the port registers' mean by 0
to 0.3 ns at every corner. An early edge at ``core_clk_out`` takes that lead
from what a neighbor's logic would give the block, so the SDC adds 0.3 ns to
every output's outside part (4.8 ns at ``elem_ready``, 6.4 ns at the east
outputs, which leaves 6.96 and 5.36 ns inside at ss) and lets every input
change 0.3 ns before the mean edge at hold. A late input and an early output
lose nothing, so the other two bounds stay. Both limits are in the clock
budgets below. At hold, an input path at ff must be longer than its
register's hold time plus the 0.05 ns hold uncertainty and the time by which
that register is clocked after the mean.

Partition ports
---------------

The partition is identical in all four placements and has one set of budgets,
which the top must meet in each of its four rows. Row ``k`` holds
``dbf_port_stage(k)`` and ``dbf_coef_load(k)`` in the band beside the west
pins of ``u_beam(k)``, and the beam pins of ``u_beam(k)`` lie within 60 um of
the top's, so the outside part of every partition path is the same in every
row. The command and configuration nets that cross the partition column run
from a register in the east strip to one in a row band or the west column,
driven from a buf_8 at the near mouth of the channel to a buf_4 at the far
mouth. Each crossing has a whole cycle of its own, so no partition port path
shares its cycle with one.

Each west input comes from a top register in the row band (the broadcast and
slot-enable register or the reset synchronizer of ``dbf_port_stage(k)``, or
the capture register of ``dbf_coef_load(k)`` beside ``u_coef(k)``) and, but
for ``rst_n``, goes straight to a partition register, so 4.0 ns outside
leaves 11.76 - 4.0 = 7.76 ns inside. The partition's output register drives
each beam pin, and the top's wire and east-strip port buffer carry it to the
top's pin, behind which the top's 6.1 ns stands, counted from ``core_clk_out``
and so 6.4 ns from the mean. The partition therefore gets 6.4 ns plus 0.4 ns
for that wire, the buffer and the clock offset, which is 6.8 ns outside and
leaves 11.76 - 6.8 = 4.96 ns inside. Shift keeps the
functional budgets against ``test_clk``, because the outside part is the same
in both modes.

.. list-table:: Partition port budgets
   :header-rows: 1

   * - ports
     - outside
     - inside at ss, func and shift
     - partition alone, beam-route-3
     - flat, routed top
   * - ``bcast_valid``, ``bcast_pair``, ``bcast_data``, ``slot_enable``
     - 4.0 ns
     - 7.76 ns, 35.64 ns
     - within the worst of all paths, +1.128 ns setup at ss, +0.082 ns
       hold at ff
     - pass in every copy at ss and ff (run top-27)
   * - ``coef_valid``, ``coef_index``, ``coef_data``
     - 4.0 ns
     - 7.76 ns, 35.64 ns
     - within the worst of all paths
     - pass in every copy at ss and ff (run top-27): the top's share
       0.094 to 0.595 ns to spare in hold at ss and 0.009 to 0.159 ns at
       ff, since the ECO brings the capture registers of
       ``dbf_coef_load(k)`` to the top's mean clock arrival; run top-26
       failed by 0.005 ns at ss in ``u_beam0``, whose capture registers
       were clocked about 0.22 ns before the partition's reference
       register
   * - ``rst_n``
     - 4.0 ns
     - 7.76 ns, 35.64 ns
     - recovery +4.387 ns at ss, removal +0.224 ns at ff
     - pass in every copy at ss and ff (run top-27)
   * - ``beam_valid``, ``beam_data``
     - 6.8 ns
     - 4.96 ns, 32.84 ns
     - +3.583 ns setup at ss, +0.187 ns hold at ff
     - pass in every copy at ss and ff (run top-30, 6.8 ns budget): the
       top's share 0.079 to 0.138 ns to spare in setup at ss and 0.065 to
       0.071 ns in hold at ff (run top-27, 6.5 ns budget: 0.093 to 0.131
       and 0.066 to 0.081 ns); run top-25 failed by 1.10 to 1.15 ns at ss, behind hold
       buffers that its ECO put in before aligning the partitions

The partition's scan pins have the same 40% as the top's. The partition alone
counts its budgets from the mean arrival at its own flops. In the top, the
tree delivers each ``clk`` pin early by the partition's insertion delay, so
that its flops meet the top's, and any offset that remains is spent from the
budgets. A west input holds in place while its outside delay plus the
lateness of the top register against the partition's mean stays within
4.0 ns, and at hold while its shortest outside delay covers any lead of the
top register. A beam output holds while the wire and buffer delay plus the
lateness of the partition's mean against the top's stays within 0.4 ns, and
at hold while any lead of the partition's mean is smaller than the shortest
wire and buffer delay.

The project's flat timing check (``make own-checks-top``) times both levels
flat with extracted parasitics at ss and ff, and compares every port group of
each partition copy with the partition alone: the broadcast inputs, the slot
and coefficient ports, the resets, the scan pins and the beam outputs, at
setup and hold (recovery and removal for the resets). Each comparison has two
parts. The top's part holds when the top's data reaches the partition's first
buffer no later (setup) and no earlier (hold) than the input delay allowed,
or when the top leaves an output at least the required time that the output
delay gave. The partition's part holds when the path inside the partition is
no worse flat than alone, within 5 ps. Both are counted against the
register clock pin that the constraints refer the budget to.

The scan inputs and outputs of the partition come straight from and to top
pins. Their budget in the partition is the same 0.4 of the period as the
top's own pin budget, so it leaves the top nothing for its wires and buffers
between the pin and the partition (about 2.4 ns at ss), and the top's part of
these groups fails by design in ``func`` mode. Flat, these paths keep
+0.064 ns of slack at ss or more (run top-27, ``scan_out[20]`` from
``u_beam3``). The fix is a larger scan budget in the partition's
constraints, which needs a new partition run. Trial runs beam-route-4 and
beam-route-5 took it to 0.4 of the period plus 3.0 ns; the partition's
placement moved, and neither routed (Closure after the architecture change, Partition scan
budget: two trial runs), so the budget stays as it is.

Clock insertion and skew
------------------------

The specification limits the insertion from the PLL output to every flop and
SRAM clock pin to 6.0 ns at the slow corner, because the modem captures on
this clock. The shares are 0.5 ns for the root mux, 3.0 ns for the top's tree
to the farthest partition ``clk`` pin and 2.0 ns inside a partition, which is
5.5 ns and leaves 0.5 ns of the cap. Insertion takes nothing from a port
budget, since the budgets and ``core_clk_out`` follow the mean arrival. What
the tree costs is skew and derate. Skew between two registers comes off the
11.76 ns of a path at ss, up to the 0.7 ns limit, and at ff a path whose
capture register is later by ``s`` needs ``s`` + 0.05 ns of its own delay,
which hold buffers supply within 8% of the cell area. The 5% derates charge
0.05 ns on each side for every nanosecond of clock path that the two
registers don't share, so two flops of one partition can lose up to
2 x 0.05 x 2.0 = 0.2 ns at the partition's share. The partition's own flops
spread over 2.29 - 1.79 = 0.50 ns at ss, which leaves 0.7 - 0.50 = 0.20 ns of
the skew limit for the offsets between the partitions and for the top's own
registers and SRAMs.

.. list-table:: Clock budgets
   :header-rows: 1

   * - budget
     - share or limit
     - partition, beam-route-3
     - routed top
   * - root mux, then top tree to the farthest partition ``clk`` pin
     - 0.5 ns and 3.0 ns
     -
     - not measured apart; see the whole insertion below
   * - partition tree, ``clk`` pin to every flop, ss
     - 2.0 ns
     - 1.79 to 2.29 ns, 0.29 ns over
     -
   * - PLL output to every flop and SRAM clock pin, ss
     - 6.0 ns
     -
     - fail: 8.178 ns (run top-30, own clock tree check, at
       ``u_sched.gen_entry[1].entry_value_q[3]``; 7.491 ns in run top-27,
       before the SRAM reset)
   * - skew over both levels, every corner
     - 0.7 ns
     - 0.50 ns within the partition at ss
     - fail at ss and tt: 1.476 ns and 0.802 ns; 0.500 ns at ff passes
       (run top-30, own clock tree check; run top-27, before the SRAM
       reset: 0.755, 0.514 and 0.356 ns)
   * - port registers from their level's mean
     - top 0.5 ns (the larger of 3% of the period and 500 ps, with
       macros), partition 0.3 ns (2% and 300 ps, without), 1.2 and 0.8 ns
       in shift
     - 0.189 ns at ss
     - pass at every corner in sign-off of run top-27 (0.396 ns, the
       sign-off's figure); run top-16 failed at ss with 0.783 ns
       (``u_cmd_port.link_valid``, one register of 220)
   * - ``core_clk_out`` from the mean of the port registers, every corner
     - a lead of 0 to 0.3 ns, which the port budgets allow for
     -
     - -0.049 ns at ss, -0.224 ns at tt, -0.180 ns at ff (run top-30;
       run top-27, before the lead was bounded: -0.415, -0.447 and
       -0.317 ns)

The partition's miss of its 2.0 ns share is open, and the top's tree allows
for the measured figure. With estimated wires, the clock tree stage of runs
top-11 and top-12 takes the partition's insertion from its timing view
(2.040 ns at ss, 0.771 ns at ff) and puts the latest partition pin 3.155 ns
after the PLL output, inside the 3.5 ns of the root mux and top tree shares
together.

IR drop
-------

The specification limits the static drop to 3% per core rail at full load,
counting 8 mW for each SRAM. The drops of the two levels add, because a
partition's cells see the drop of the top's grid at its met4 strap pins and
their own below them. The limit is therefore shared out as 1.0% inside a
partition and 2.0% at the top, where all six SRAMs stand. The partition is
analyzed alone with ideal supplies at its met4 pins, and the top with ideal
supplies at the ends of its met5 straps. The PLL's own supply pair has a
separate limit of 2% at 3 mA (5.4 mW), inside the top from its pins. The
millivolt figures are at the nominal 1.8 V.

.. list-table:: Static drop
   :header-rows: 1

   * - grid
     - share or limit
     - partition, beam-route-3
     - routed top
   * - partition, ``vccd1`` and ``vssd1``
     - 1.0% (18 mV)
     - 0.015% (0.274 mV) and 0.009% (0.169 mV)
     -
   * - top, ``vccd1`` and ``vssd1``
     - 2.0% (36 mV)
     -
     - 0.11% (1.99 mV) and 0.10% (1.87 mV), run top-27
   * - both levels, per core rail
     - 3% (54 mV)
     -
     - 0.126% on ``vccd1``, the two levels' figures added
   * - PLL, ``vdda_pll`` and ``vssa_pll``
     - 2% (36 mV) at 3 mA
     -
     - 0.0077% at 3 mA (run top-27, own PLL check)
