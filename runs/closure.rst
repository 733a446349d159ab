Closure after the architecture change
=====================================

The first full pass (runs beam-route-2 and top-9) left misses that the
present architecture could not pass: the partition's SRAM ring reached only
by the top's met5, four top chains for 4,251 scan flops, command inputs that
crossed the partition column behind one weak buffer, and a top tree with
568 ps of clock slew. The RTL changed once (runs/rtl_freeze.rst), and this
record follows the misses class by class. Each section gives the tool's
lines before, the cause, the fix and the figures after.

Partition outline and sign-off
------------------------------

Before, in run beam-route-2::

   FAIL  macros  ... u_coef.u_macro/vccd1 and vssd1 reach only the partition's pins
   FAIL  grid    ... 5 pins and shapes cut off, all of them the SRAM's vccd1 ring
   utilization/dbf_beam  FAIL  61.8% of the free core ... target 50.0%

Cause. The coefficient SRAM's supply rings lie inside its own met3 and met4
obstructions, so a partition built on met1 to met4 cannot join them, and the
SRAM and its halo left the logic 455,000 um2 of rows in a 707,610 um2 die.

Fix. The SRAM moved to the top (u_coef0 to u_coef3), and the partition now
holds logic only. Its outline follows from the routed cell area of
beam-route-2 without the SRAM (209,284 um2 with taps) at the
specification's 50% and 1.5:1: a core of 819.72 x 535.84 um in an
840 x 560 um die. The west pins sit in the south 125 um of the west edge,
facing the row band under u_coef(k) at the top.

Run beam-route-3 (``make beam-gds beam-views``, six threads, 36 minutes) and
its recorded sign-off (``signoff run signoff/dbf_beam.toml --record -j 6``)::

   SIGNOFF PASS dbf_beam: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   utilization/dbf_beam  PASS  47.7% of the free core (202149 um2 of cells and 7345 of taps in 439239 um2 of rows)

.. list-table:: Partition before and after
   :header-rows: 1

   * - figure
     - beam-route-2
     - beam-route-3
   * - die
     - 1,030 x 687 um, 707,610 um2
     - 840 x 560 um, 470,400 um2
   * - utilization of the core, routed
     - 61.8% of the free core
     - 47.7%
   * - setup slack, func, ss_100C_1v60
     - +0.868 ns
     - +1.128 ns
   * - hold slack, ff_n40C_1v95
     - +0.098 ns
     - +0.082 ns
   * - router, antenna and DRC violations
     - 0, 0, 0
     - 0, 0, 0
   * - clock insertion at ss, earliest and latest flop (timing view)
     - 2.27 ns latest
     - 1.79 to 2.29 ns
   * - power on the workload
     - 32.6 mW
     - 20.8 mW (the SRAM's 8 mW now counts at the top)
   * - sign-off verdict
     - OPEN (grid, macros, ir, lvs pending)
     - SIGNOFF PASS

The partition's latest flop is clocked 2.29 ns after its clk pin at the slow
corner, against the 2.0 ns share of the insertion budget. The tree's
register branch runs through the input buffer, the tree builder's register
root and three levels of buf_16 before its leaves (0.40, 0.28, 0.39 and
0.67 ns at the placed stage), and the level of fan-out 15 drives 0.36 pF.
The miss is open; the top's tree allows for the partition's measured figure,
and the cap of 6.0 ns over both levels is judged by the project's clock tree
script.

Scan chains
-----------

Before, in run top-9::

   scan: 4251 flops in 4 chains of at most 1063
   scan: WARNING chains of 1063 flops exceed the limit of 1000

Cause. The top holds the schedule table, the power accumulators and their
results, and the command unit's registers, which four chains of 1,000 can't
take (review finding R19).

Fix. A fifth top chain with the pins ``scan_in[20:0]`` and
``scan_out[20:0]``: chains 0 to 4 are the top's, and ``u_beam(k)`` takes
chains 4k+5 to 4k+8. After the architecture change the top holds 4,646 scan
flops (the loaders and the command port added theirs), and run top-11
stitches them by place::

   scan: 4646 flops in 5 chains of at most 930
   scan: lockup latch scan_lockup_0 in chain 4, from u_core_clk_mux.u_mux to u_ref_clk_mux.u_mux

The partition keeps four chains of 634, 634, 634 and 631 flops. The CI
floorplan and scan check traces every chain from its pin and holds each
partition chain to its own top pins.

Flow constraints by mode
------------------------

Before, the flow's own report of the placed top read::

   Startpoint: scan_lockup_0 (negative level-sensitive latch clocked by core_clk)
   Endpoint: u_ref_ctrl.u_reset_sync.stage2_q$_DFF_PN0_ (rising edge-triggered flip-flop clocked by ref_clk)
                                    -1.058   slack (VIOLATED)
   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_ref_ctrl.lock_count_q[2]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by ref_clk)

Cause. The flow times the top with ``test_mode`` and ``scan_en`` free, so
that it repairs the shift paths too. It then also timed two kinds of path
that no mode has: ``scan_en`` launched on ``core_clk``, which in use moves
only under the tester on ``test_clk``, and paths from ``core_clk`` into the
scan data pins of the reference domain, which pass data only in shift, where
``test_clk`` runs both domains.

Fix. In the flow mode the SDC times ``scan_en`` and ``test_mode`` against
``test_clk``, and drops only the ``core_clk`` to ``ref_clk`` paths through
scan data pins (``SCD``). The sign-off modes are unchanged, and they time
both kinds of path where they exist: shift on ``test_clk``, and no such path
in func, where case analysis holds ``scan_en`` at 0.

Top floorplan
-------------

Before, run top-9 held the partitions' coefficient SRAMs inside them and
placed the top in two columns: the west column with the PLL, the alignment
SRAMs and all shared logic, and the partition column. The command nets
crossed that column in a channel to ``dbf_cmd``, and no rows stood beside
the SRAMs but a 60 um strip.

Fix. The top follows the plan's three columns and an east strip, in a
2,388 x 2,404 um die (flow/dbf_top/config.mk and floorplan.tcl):

- West column, x 0 to 720 um: the PLL at (25, 25) with its 25 um halo and
  pin corridors, ``u_align_a`` (R0) and ``u_align_b`` (MX) at x 40 with the
  element pins level with the band between them, no rows east of them but
  the strip from x 660 um.
- Middle column: ``u_coef0`` to ``u_coef3`` at x 760 um in orientation N,
  each in the north part of its partition's row, with 147 to 152 um of rows
  under it along its port-0 pins. Their north halos reach the channel line
  above, because a single row left over the top SRAM had no strap and
  pdngen stopped with PDN-0179.
- East column: the partitions at x 1,500 um, 599.76 um apart (a channel of
  39.76 um), and an east strip of 43 um with rows along the whole edge for
  ``dbf_cmd_port`` and the port buffers.
- Grid: met4 strap pairs at a pitch of 54 um from an offset of 15 um, which
  puts one pair into every strip of rows beside a macro (west of the
  alignment SRAMs, between them and the coefficient SRAMs, between those and
  the partitions, and in the east strip), and met5 pairs over the whole die
  but the PLL, landing on the met4 sides of all six SRAM rings and on the
  partitions' met4 pins.

Run top-11 placed it with +1.68 ns of setup slack (estimated wires, ideal
clocks). The picture in the README shows the placement: the shared logic
gathers round the band between the alignment SRAMs and climbs the strip
east of them to the row bands. The global route is the next judge of that
strip, and its congestion map belongs here once the run has it.

Nets across the partition column
--------------------------------

Before, in run top-9::

   dbf_top:electrical:slew/func/ss_100C_1v60  1,169 pins over 0.75 ns at ss (worst 3.61 ns at place10395/A on cmd_data[6], behind wire1493, a buf_6 driving 0.598 pF)

Cause. No cell can stand in a channel, and the repair left each crossing to
one buffer ahead of the channel, whose far end then saw a 1.4 ns edge; the
timing ECO of run top-10 made it worse with a clkbuf_1 in the same place.

Fix. Every command and response pin is registered in ``dbf_cmd_port`` in
the east strip, so each crossing runs register to register. Before global
routing the flow finds every net with loads on the far side of the
partition column and drives its channel stretch from a buf_8 at the near
mouth to a buf_4 at the far mouth, and that stretch is kept out of the
repair (``set_dont_touch``). Tried on the placed top with its clock tree,
58 nets crossed, all of them so driven. The repair after global routing now
leaves 30% of the slew limit and 20% of the capacitance limit in hand, and a
second repair follows the antenna diodes. The routed figures belong here
once run top-11 is routed.

Top clock tree
--------------

Before, in run top-9::

   dbf_top:clocks:slew/func/tt_025C_1v80  568 ps at tt against 150 ps, 1,959 of 4,260 clock pins over
   own check: skew over both levels 1.274 ns at ss

Cause. The tree builder clustered up to 40 sinks over 350 um, and stood the
register tree's root in the middle of its flops, 2.4 mm from the buffer
beside the root mux, on one wire.

Fix. Leaf clusters of 20 sinks within 150 um, as in the partition. The
partitions' clock runs on a trunk north at x 705 um, in the strip between
the west column and the coefficient SRAMs, with a trunk buffer level with
each partition's clk pin, a branch buffer halfway east through the row band
and a tap buffer beside the pin. ``repair_clock_nets`` then repeats every
clock wire longer than 700 um. At 300 um (a first try on the placed top)
the repeaters on the 1.3 mm from the root mux to the tree's root and on the
trunk added 0.9 ns of insertion, and the latest group of flops, behind the
power accumulators' gate, arrived at 6.48 ns before any balancing; at
700 um it arrived at 4.82 ns.

The clock tree stage of run top-11 reported, with estimated wires at ss::

   cts: group means from 4.716 to 4.869 ns
   cts: partition insertion by its view 2.040 ns slow, 0.771 ns fast
   cts: mean arrival at the top's flops 4.802 ns slow, 1.752 ns fast
   cts: latest partition pin 3.155 ns, 0.393 ns behind its target
   cts: 2 buffers ahead of the top's tree, mean arrival now 5.156 ns slow
   cts: core_clk_out padded with 9 buffers to 5.180 ns

Four SRAM clock pins had no leaf of the ungated tree within 300 um
(the nearest 418 to 549 um away) and hang on the nearest one. The stage
then padded the reference domain for shift one buffer at a time, timing
every register twice a round, and after 75 minutes it had not ended, so
the run was stopped. The script now adds each round's whole chain at once
and times the reference registers alone. Run top-12 repeated the clock tree
stage from top-11's placement with it, and reproduced every figure above
exactly, as the fixed thread count should; its padding then ended in one
round::

   cts: reference domain padded with 11 buffers, -0.029 ns from the core flops in shift

After the tree, run top-12 read +1.353 ns setup and +0.111 ns hold with
estimated wires. Its global route then stopped on overflow::

   Total          1290684        269868           20.91%             5 /  5 / 197
   [ERROR GRT-0116] Global routing finished with congestion.

The 197 overflowing tracks (met4 127, met3 53) lie mostly at x 750 to
800 um, y 1,150 to 1,400 um, the west edge of the middle column beside
``u_coef1`` and ``u_coef2``, where the placed logic climbs from the band
between the alignment SRAMs to the row bands. The congestion map
(doc/images/dbf_top_congestion.png, routed over free tracks, drawn from a
rerun of the same route with a script that has not landed, named
top11b-test in its caption) shows that strip, the band under ``u_coef2`` and
the strip between the coefficient SRAMs and the partitions near full. The
next top run must widen the path there, with a wider strip between the west
column and the coefficient SRAMs or the bands' logic held in the row bands,
before detailed routing. The routed figures (clock slew, skew over
both levels, port skew) belong here once a run is routed.

Top placement and global routing
--------------------------------

Before, in run top-12::

   Total          1290684        269868           20.91%             5 /  5 / 197
   [ERROR GRT-0116] Global routing finished with congestion.

Cause. The top fills about 11% of its rows, but run top-12's placement
packed the shared logic into the band between the alignment SRAMs, the
strip west of the coefficient SRAMs and bands 2 and 3, at 50 to 94% of the
row area in 60 um bins, and left the rest of the west column and bands 0
and 1 empty. The schedule table sat in the west mouth of band 2, where every
wire from the west column into the middle column passes between
``u_coef1`` and ``u_coef2``.

Fix, in run top-13 (``flow/dbf_top/config.mk``, ``floorplan.tcl`` and
``global_route.tcl``):

- The placement density falls from 0.55 to 0.35, so that the same logic
  spreads over about 1.6 times the area.
- Soft blockages keep the global placer out of the row strips beside the
  bodies of the coefficient SRAMs, west and east, which carry the wires from
  band to band. The clock tree's and the repairs' buffers may still stand
  there.
- A trial global route of the first placement with these changes found
  1,045 tracks of overflow, 900 of them over ``u_align_a``: the placer had
  put input and calibration cells into the 25 um strip between the west
  edge and each alignment SRAM, which reaches the rest of the die only
  across the SRAM. Soft blockages now cover those strips too. The trial
  route of the next placement found 15.
- After the clock tree the stage's own route overflowed by 84 tracks in
  band 2 (met3 42, met4 20), and the router advised lowering the 15% reserve
  of the upper layers to 11% (GRT-0704). A trial route of the same database
  with 0.1 on met3 and 0.11 on met4 and met5 left no overflow. A region
  adjustment of met1 in the bands made it worse (1,078), since a region
  adjustment takes its share from the layer's already reserved capacity,
  and a trial with met1 at 0.5 ended without a report, so neither was kept.

Run top-13 placed the top at +1.60 ns (estimated wires, ideal clocks), and
no 60 um bin of rows now holds more than 45% cells. Its clock tree stage
took 73 minutes (``make top-cts``, eight threads), most of it in the
balancing loops, which time every register once a round::

   cts: group balancing done, 1383 s after the start
   cts: partition padding done, 2420 s after the start
   cts: reference domain padding done, 3153 s after the start
   cts: setup repair done, 4359 s after the start
   cts: slow corner, 4641 top flops from 4.454 to 5.727 ns, mean 5.166 ns
   cts: slow corner, core_clk_out                 5.439 ns
   worst slack max 0.353
   worst slack min 0.120

With the new reserves the stage's own global route left 13 gcells over,
ten of them on one net (``net8682``, coefficient write data from band 2 to
the loaders of bands 0 and 1) pressed over the north-west corner of
``u_coef1``::

   Total          1376133        292116           21.23%             5 /  4 / 51

The stage now lets up to 20 such gcells stand, since the detailed router
reroutes a net that the global router pressed over a macro's edge, and the
route stage counts what is left. The first try without that allowance in
the incremental routes after the repair ran 25 minutes on the same net and
was stopped.

The next try of the stage reached the repair, and then failed in the
antenna repair, which may not add a diode to a net held with
``set_dont_touch`` (ODB-0373 on ``channel_13_near``). Its report after the
repair on the global routes read::

   route: 0 gcells with overflow after the repair
   worst slack max -1.807
   worst slack min 0.097
   place7302/X                             0.75    4.39   -3.64 (VIOLATED)
   clkbuf_leaf_12_net270_regs/A            0.75    1.14   -0.39 (VIOLATED)
   channel_47_far/A                        0.75    1.05   -0.30 (VIOLATED)

Three kinds of miss show there. A placement buffer ended 410 um from where
the repair left it (``max displacement 410.8 u``) and drives a long wire.
The channel stretches reach their far buffer with 0.9 to 1.05 ns edges
behind a buf_8. The top's register tree, whose edges were estimated before
routing, reaches some leaf buffers with 1.09 to 1.14 ns edges on the global
routes. The stage now releases the channel stretches for the diodes alone,
drives them from a buf_16, and lists every cell that legalization moves
more than 50 um after the repair, so that the next run can find the cause
of the long move. The clock edges need the tree's upper levels resized on
routed wires, which has not been done.

The third try repaired on the global routes to -0.042 ns setup and
-0.063 ns hold, with a few pins still over the slew limit (worst 1.20 ns at
``place9420/A``, and 0.92 to 0.94 ns at two clock buffers of the register
tree). Legalization after the repair moved 31 cells more than 50 um, every
one a long-wire buffer of ``repair_design`` that the repair had stood in a
place without rows: the east halo of the alignment SRAMs (x 520 to 610 um,
moved 50 to 132 um) and the channels between the partitions (moved 108 to
415 um)::

   route: wire12252 (sky130_fd_sc_hd__buf_16) moved 415.4 um from (1904.9, 1218.6) by legalization after the repair
   route: 31 cells moved more than 50 um after the repair

The antenna repair then added 2,054 diodes, and the incremental global route
that follows it had not ended after 40 minutes, so the run was stopped
without a global-route database. Two changes are left for the next run:
route the whole design again after the antenna repair instead of
incrementally (the first route took 5 minutes), and keep ``repair_design``'s
long-wire buffers out of the halos and channels, or remove and redo those
that legalization moves far. Detailed routing, the ECO stage, sign-off and
the routed figures of this record are still open.

Top global routing: channel layers and antenna diodes
-----------------------------------------------------

Run top-14 repeats the global-route stage on the clock tree of run top-13
(``make top-global-route``, eight threads, 20 minutes in two sessions).

Before, in run top-13, the channel stretches reached their far buffers with
0.75 to 0.85 ns edges behind a buf_16, and the antenna repair's own
incremental route did not end. The guides of three channel stretches show
the cause of the slow edges::

   channel_9_near   met1 987 um   met2 1,076 um   met3 35 um   met4 21 um
   channel_2_near   met1 1,058 um met2 1,083 um
   channel_45_near  met1 911 um   met2 1,000 um   met3 28 um

Cause. The global router assigns layers by congestion and via count, so a
stretch across the partition column ran on met1 and met2, whose resistance
is five times that of met3. Separately, ``repair_antennas`` with diodes
legalized the cells around its 2,054 diodes and then rerouted every net that
those moves touched.

Fix (``flow/dbf_top/global_route.tcl``, ``route.tcl`` and ``eco.tcl``):

- The channel stretches are typed as clock nets, so the router keeps them on
  met3 to met5 with the clock. A trial route put them on met3 and met5
  (``channel_2_near``: met5 911 um, met3 55 um). A trial with
  ``-resistance_aware`` left them on met1 and met2. A trial that let the
  clock nets use met2 put parts of the stretches back on met2, and read
  -5.548 ns, so the clock stays on met3 to met5.
- Antennas are repaired by layer jumpers first, then by one diode placed at
  each pin that still breaks the rule, and only the changed nets are routed
  again. The route and ECO stages use the same diodes after detailed
  routing.
- The antenna step runs in a second session, read back from the repaired
  database (``9_global_route_repaired.odb``). Run on in the same session, the
  last repair stopped with EST-0104 (inconsistent parasitics state).

Run top-14's global route::

   route: 3 gcells with overflow after global routing
   route: 0 gcells with overflow after the repair
   worst slack max 0.604
   worst slack min 0.020
   [INFO GRT-0302] Inserted 531 jumpers for 484 nets.
   [INFO ANT-0001] Found 332 pin violations.
   route: 332 antenna diodes placed beside their pins
   [INFO ANT-0001] Found 58 pin violations.
   route: 0 gcells with overflow after round 2 of the last repair
   worst slack max 0.201
   worst slack min 0.051

.. list-table:: Global route of the top, runs top-13 and top-14
   :header-rows: 1

   * - figure
     - top-13
     - top-14
   * - setup and hold after the first repair
     - -0.042 and -0.063 ns
     - +0.604 and +0.020 ns
   * - antenna diodes
     - 2,054, then no end
     - 332, in seconds
   * - setup and hold at the end of the stage
     - not reached
     - +0.201 and +0.051 ns
   * - pins over the slew limit at the end
     - not reached
     - 29, all on clock nets

Every remaining slew violation lies on a clock net of the register tree in
the west mouth of bands 1 and 2 (x 500 to 1,000 um, y 870 to 1,340 um). Their
guides are four to five times their Steiner length (``net11225``, from
``wire11226`` to nine leaf buffers within 210 by 420 um, has 2,440 um on met3
and 2,129 um on met4), which gives 1.25 ns edges at the leaf buffers. The
repair never touches a clock net. A trial split each of these nets into two
load groups, each behind a buf_16 midway from the driver, and routed the new
nets incrementally. The wire capacitance of ``clknet_0_net270`` fell from
0.51 to 0.06 pF, the new nets carry 0.03 to 0.07 pF, and no pin stayed over
the slew limit (setup +0.634 ns). The ECO
stage now makes this split on the extracted routes.

Top detailed routing
--------------------

Run top-14's route stage (``make top-route``, eight threads, 37 minutes)
routed the top in detail, then placed antenna diodes at the pins that the
detailed routes left over the rule and routed again, twice::

   route: 173 antenna violations before round 1
   route: 54 antenna violations before round 2
   route: 234 antenna diodes placed after detailed routing
   [INFO ANT-0001] Found 36 pin violations.

The detailed router reached 40 violations by its 17th iteration, and 37
more iterations over 50 minutes left 38 to 41, so the stage now stops each
detailed route at the 20th iteration. After the two rounds of diodes, 118
metal spacing violations remain (met1 and met3), every one of them between
x 2,339 and 2,343 um, along the east edge of the partition column::

   srcs: inst:u_beam3 net:channel_77_far
   bbox = (2340.0000, 1828.9150) - (2340.2600, 1829.1450) on Layer met1
   srcs: net:net215 net:vccd1
   bbox = (2340.8100, 1449.5700) - (2341.0900, 1449.5950) on Layer met3

Cause. A met4 strap of the core grid (``vccd1``, 1.6 um at a pitch of 54 um
from an offset of 15 um) falls at x 2,340.8 to 2,342.4 um, 0.8 um east of the
partitions' edge, over the whole height of the die. Its via stacks to every
met1 rail put met2 and met3 shapes in that gap, and the signals that leave
the east strip for the partitions' east pins have no legal track between
the partitions' obstructions and the strap. The fix is a strap offset or pitch that
keeps every met4 strap clear of the partition edges, which changes the power
grid and so reruns the top from its grid stage. It has not been made.

Top ECO on the routed database
------------------------------

The ECO stage of run top-14 (``make top-eco``, eight threads, 41 minutes)
extracted the routed top and found::

   eco: routed database, extracted: setup 0.513 ns, hold 0.046 ns, 40 slew and 0 capacitance violations

Most of the slew violations lay on the clock nets that the global router
had run around the west mouth of the bands. The stage split the eight clock
nets whose extracted edges exceeded 0.65 ns into two load groups each, behind
16 new buf_16 (``net11225``: 1.28 ns edges, groups of five and four leaf
buffers), resized nine cells for the rest, routed the changed nets, and
placed 64 more antenna diodes in two rounds. Judged on its own extraction::

   eco: after the ECO, extracted: setup 0.435 ns, hold 0.050 ns, 0 slew and 0 capacitance violations

.. list-table:: Routed top of run top-14, extracted, at the flow's corners
   :header-rows: 1

   * - figure
     - after the route stage
     - after the ECO
   * - setup slack at ss
     - +0.513 ns
     - +0.435 ns
   * - hold slack at ff
     - +0.046 ns
     - +0.050 ns
   * - pins over the slew or capacitance limit
     - 40, 0
     - 0, 0
   * - router violations
     - 118
     - 124 (122 beside the met4 strap at x 2,340.8 um, 2 beside its
       ``vssd1`` partner at x 2,347.4 um)
   * - pins over the antenna rule
     - 36
     - 29 (20 partition input pins, 8 channel far buffers, 1 flop)

The antenna misses that stay are on long nets that a diode cannot bring
under the rule: the partition's input pins carry the assumed gate area of
0.06 um2, and the channel stretches run about 900 um of met3 into a buf_4.
Both need the stretch broken by a layer jumper or a buffer. Whether the
global-route stage's layer jumpers reach the channel stretches, which are now
typed as clock nets, was not checked. These misses and the router violations
are open.

Sign-off of run top-14
----------------------

The whole sign-off ran on the final database of run top-14 and its GDS
(``signoff run signoff/dbf_top.toml -j 8``, about 27 minutes)::

   SIGNOFF FAIL dbf_top (not signed off): 14 passed; failed: gatesim, equiv, rtl, structure, crossings, routing, antenna, power, ir, drc, lvs, parasitics, slack, electrical, record; open: clocks

Setup and hold, slew, capacitance and fanout now pass at every corner in
both modes. The slack and electrical checks failed only on their old pending
rows, which nothing fails under any more and which are removed. LVS of the
whole layout ran to its end in 503 s and found only the two router shorts.

.. list-table:: Sign-off of the top, runs top-9 and top-14
   :header-rows: 1

   * - check
     - top-9 (old architecture)
     - top-14
   * - setup, func, ss
     - -0.297 ns
     - pass
   * - slew and capacitance
     - 1,169 pins over at ss
     - pass at every corner
   * - clock-pin slew at tt (150 ps)
     - 568 ps, 1,959 of 4,260 pins
     - 420.8 ps, 272 of 4,655 pins
   * - port skew at ss (0.5 ns)
     - 0.568 ns
     - 0.569 ns, ``u_cmd_port.skid_data_q[20]``
   * - routing and DRC
     - pass
     - 43 spacing violations and 2 shorts, all at the partitions' east
       edge (DRC: 30 markers there)
   * - LVS
     - not finished
     - only the two shorts
   * - antenna
     - pass
     - 29 nets
   * - netlist checks (rtl, structure, equiv, crossings, gatesim, power, ir)
     - pass
     - error: the netlist cannot be read

Two causes explain most of the misses. Each buffer that the global-route
stage puts at a channel mouth, and each buffer of the ECO's clock split,
shared its name with its output net. Yosys then cannot read the final
netlist (``Cannot add cell `\channel_10_far' because a signal with the same
name was already created``), which stopped every check that reads it, and
the timer reads the SPEF nodes of those nets (``channel_4_near:12``) as pins
of the buffer, so 137 to 160 nets keep only part of their parasitics. The
buffers now carry a ``_buffer`` suffix, which reruns the top from its
global-route stage. The second cause is the met4 strap beside the
partitions' east edge (Top detailed routing). A macro halo of 6 um on the
grid's macro section was tried as its fix. It cut the strap beside the
partitions, but drew core straps 2 to 7 um into every partition at the
channels, and the project's floorplan check failed on the placed top of CI::

   check keepouts         FAIL  40931 placed cells against the PLL halo, 3 channels and the partition column, core straps, blockages on 5 layers
       vssd1 met4 strap at (2293.40, 572.98) to (2295.00, 621.53) over u_beam0

The halo was withdrawn. The fix still has to keep every met4 strap clear of
the partition edges, and it reruns the top from its grid stage.

The project's own checks ran on the same databases (``make own-checks-top``,
with the databases as inputs):

.. list-table:: Own checks of run top-14
   :header-rows: 1

   * - check
     - result
   * - flat setup and hold, func
     - pass: +0.435 ns setup at ss, +0.388 ns hold at ss, +0.050 ns hold at
       ff; recovery and removal pass
   * - flat parasitics
     - fail: the 160 channel and clock-split nets above
   * - partition port budgets, flat against alone
     - fail: the scan groups of every copy (the top's share 0.7 to 3.8 ns
       short, as derived in Budgets) and the broadcast hold of ``u_beam3``
       (the top's share 0.055 ns short at ss, 0.058 ns at ff); every other
       group of every copy passes at ss and ff
   * - insertion over both levels at ss (6.0 ns)
     - pass: 5.891 ns
   * - skew over both levels (0.7 ns)
     - fail: 1.248 ns at ss and 0.757 ns at tt; 0.492 ns at ff
   * - ``core_clk_out`` against the port registers
     - pass: 5.259 ns against a mean of 5.073 ns at ss
   * - hold buffers (8%)
     - pass: 2.84% of the top's cell area
   * - PLL halo, straps and supply drop
     - pass: 0.0077% at 3 mA

The scan shift simulation, the SRAM pin check and the four-state check were
not run on these databases.

Top run 15: grid, partition inputs and side edges
-------------------------------------------------

Run top-15 rebuilds the top from synthesis at 1f9d7a0 and c4b0bc6
(``make top-gds``, eight threads). Its synthesis, placement and clock tree
match those of run top-13 figure for figure (setup +0.353 ns and hold
+0.120 ns after the tree, 66 minutes). Three classes of run top-14 are
fixed at their cause.

Cause and fix, met4 strap. At a pitch of 54 um no offset keeps the core's
met4 straps more than 3.9 um from every macro edge. The grid now has a pitch
of 61 um from an offset of 54.6 um, which keeps every strap at least 16 um
from the edges at x 25, 40, 225, 519.8, 760, 1,443.1, 1,500 and 2,340 um. A
grid-only trial on the floorplan database showed the straps, with the grid
generator's own pairs in the strips that the pitch misses::

   met4 straps near the partitions: 1461.40 1468.00 (strip west of the column), 2360.38 2376.40 (east strip)

Cause and fix, antennas. The partition inputs carry the assumed gate area of
0.06 um2, and the 20 failing ones were driven from 200 to 390 um away.
Every partition input whose driver stands more than 150 um from its pin now
gets a buf_8 20 um west of the pin (90 of them). Each channel's far buffer is
a buf_8, whose gate is three times that of the buf_4 that broke the rule on
eight stretches.

Cause and fix, side edges. The first detailed route of run top-15 left 54
met1 spacing violations, every one at x 2,340.0 um between y 1,828 and
1,897 um::

   bbox = (2340.0000, 1842.5150) - (2340.1050, 1842.7450) on Layer met1

The partition's met1 obstruction reaches its edge, and flops of the command
port that abut the edge (``u_cmd_port.link_data[14]``, a sedfxtp_4) got pin
access within 0.14 um of it. Of the cells that stood within two sites of a
partition's side edge, 55 on the east and 52 on the west, the ECO now moves
every one out behind a hard blockage (99 cells, largest move 76 um), and
takes the blockage off before the fill.

.. list-table:: Routed top of runs top-14 and top-15, at the flow's corners
   :header-rows: 1

   * - figure
     - top-14
     - top-15
   * - global route, setup and hold at the end
     - +0.201 and +0.051 ns
     - +0.008 and +0.073 ns
   * - detailed route, time and violations left
     - 37 minutes, 118
     - 17 minutes, 54 (all at the side edge)
   * - ECO, setup and hold, extracted
     - +0.435 and +0.050 ns
     - +0.001 and +0.029 ns
   * - router violations after the ECO
     - 124
     - 0
   * - antenna pins left by the flow's own check
     - 29
     - 0
   * - pins over the flow's slew limit (0.75 ns)
     - 0
     - 14

Setup came out 0.43 ns lower than in run top-14. The worst path runs from
``u_cmd.write_address[11]`` through 15 long-wire buffers to the clock gate
of ``u_sched.gen_entry[21]`` (10.3 ns of data path). It is met only because
the slow root net of the register tree (0.97 ns edges) delays that gate's
clock, as the fifth trial below shows.

The ECO stage was run six times on the same routed database; the stage
rejects a result whose extracted slack is worse than it found, and did so
three times:

.. list-table:: ECO trials of run top-15 (found: setup +0.006 ns, hold -0.030 ns, 12 slew violations)
   :header-rows: 1

   * - clock nets split
     - result
   * - every clock net with a pin over 0.20 ns at ss (133 nets)
     - stopped by hand before the repair
   * - register clock pins over 0.20 ns at ss (83 nets)
     - setup -0.008 ns, hold -0.062 ns: rejected
   * - the same, repair after every split, channel stretches routed again
       on met3 to met5
     - stopped with RSZ-0089: the stage had no wire estimates for the
       setup repair
   * - the same, with wire estimates (85 nets)
     - setup -0.284 ns, hold -0.052 ns: rejected
   * - every clock net over 0.65 ns (9 nets, the register tree's root
       among them)
     - setup -0.534 ns, hold -0.010 ns: rejected; the root's split moved the
       clock of the schedule's gate 0.5 ns earlier
   * - leaf clock nets over 0.65 ns (5 nets, 10 buffers)
     - setup +0.001 ns, hold +0.029 ns, 14 slew violations: kept

The route again of the slow channel stretches on met3 to met5 left their
edges as they were (``channel_83_far_buffer/A`` at 1.16 ns), so it was taken
out. The 14 pins over the flow's slew limit are six channel far buffers
(0.78 to 1.16 ns), the register tree's root and first level (0.84 to
0.97 ns), the trunk branch of ``u_beam2`` and a few long signal nets. The
global router put those channel stretches on met1 and met2 although they
are typed as clock nets (``channel_83_near``: met1 913 um, met2 982 um),
which the guides of the first global route already show. The split of
clock nets at sign-off's typical-corner limit needs a second repair round
on the extracted routes of the split nets.

Sign-off of run top-15
----------------------

The whole sign-off ran on the final database of run top-15 and its GDS
(``signoff run signoff/dbf_top.toml -j 8 --record``, 28 minutes)::

   SIGNOFF FAIL dbf_top (not signed off): 15 passed; failed: gatesim, equiv, rtl, structure, crossings, routing, antenna, power, ir, lvs, parasitics, electrical, record; open: drc, clocks

Every failure but ``electrical`` came from pending rows of run top-14 under
which nothing failed any more, and those rows are removed. With the netlist
names fixed, the netlist checks (rtl, structure, equiv, crossings, gatesim,
power and ir) pass. Routing, antennas and parasitics pass, and LVS of the
whole layout passes in 548 s (242,241 instances, 21,499 nets, 256 ports).

.. list-table:: Sign-off of the top, runs top-14 and top-15
   :header-rows: 1

   * - check
     - top-14
     - top-15
   * - setup at ss, func
     - pass
     - pass, +0.008 ns
   * - hold at ff, func
     - pass
     - pass, +0.026 ns
   * - slew at ss (0.75 ns)
     - pass
     - 14 pins over, worst 1.16 ns (``channel_83_far_buffer/A``)
   * - clock-pin slew at tt (150 ps)
     - 420.8 ps, 272 pins
     - 504.5 ps, 205 pins
   * - port skew at ss (0.5 ns)
     - 0.569 ns
     - 0.514 ns, ``u_cmd_port.link_data[6]``
   * - router violations and shorts
     - 43 and 2
     - 0 and 0
   * - DRC
     - 30 markers
     - 2 m1.2 markers at the east edge of ``u_beam1`` and ``u_beam3``
   * - antenna
     - 29 nets
     - pass
   * - LVS
     - the two shorts
     - pass
   * - static drop, vccd1 and vssd1 (2%)
     - not read
     - 0.111% and 0.104%
   * - power on the workload at tt
     - not read
     - 96.86 mW

The two DRC markers are the same two as in run top-14. Each lies on a row
line of the east strip (y 1,977.44 um), where the met1 rail of the strip's
first row starts at the partition's east edge (x 2,340.02 um) and a met1
shape inside ``u_beam3`` or ``u_beam1`` at its local y 158.5 um lies 0.13 um
away, against 0.14 um. ``u_beam0`` and ``u_beam2`` sit half a row apart from
the row grid and show none. The east strip's rows need to start a site or
two east of the edge, which reruns the top from its floorplan.

The project's own checks ran on the same databases (``make own-checks-top``,
eight and a half minutes), and so did the scan shift simulation, the SRAM
pin check and the four-state check:

.. list-table:: Own checks of run top-15
   :header-rows: 1

   * - check
     - result
   * - flat setup, hold, recovery and removal, func and shift, ss and ff
     - pass: +0.008 ns setup at ss, +0.026 ns hold at ff; every loaded net
       of both levels annotated
   * - partition port budgets, flat against alone
     - fail: the beam outputs of ``u_beam0`` to ``u_beam2`` (the top's
       share 0.16 to 0.76 ns short in setup and up to 0.18 ns in hold at
       ss, up to 0.05 ns in hold at ff), and the scan groups of every copy
       by design of the budget; the broadcast hold of ``u_beam3`` now
       passes, and so does every other group
   * - insertion over both levels at ss (6.0 ns)
     - fail: 6.639 ns to ``u_sched.gen_entry[16].entry_value_q[7]``
   * - skew over both levels (0.7 ns)
     - fail: 1.758 ns at ss and 0.944 ns at tt; 0.565 ns at ff
   * - ``core_clk_out`` against the port registers
     - pass: 5.249 ns against a mean of 5.509 ns at ss
   * - hold buffers (8%)
     - pass: 2.66% of the top's cell area
   * - PLL halo, straps and supply drop
     - pass
   * - scan shift simulation, 21 chains of the final netlists
     - pass
   * - SRAM pin check, six SRAMs
     - pass: 338 input pins traced
   * - four-state check
     - pass

The beam outputs leave the partitions' east edge, where the ECO moved the
cells that stood within two sites of the edge, and their budgets passed in
run top-14. Whether those moves or the slower east strip cost the margin was
not traced. The latest flop at ss (6.639 ns) sits behind one of the five leaf
nets that the ECO split, which puts a buf_16 stage into that leaf.

Top clock tree: cause of the spread
-----------------------------------

The spread of the top's own flops after the clock tree (4.454 to 5.727 ns at
ss on placement parasitics, runs top-13 to top-15) was traced on the clock
tree database of run top-14, and a changed balancing was tried on the
placement of run top-15 outside the flow. Three causes add up:

- The tree builder stands the clock gates in the middle of their flops,
  some of them inside a coefficient SRAM (the gates of
  ``u_sched.gen_entry[16]`` to ``[23]`` at y 965 um, inside ``u_coef1``), and
  the stage legalizes only at its end, after every delay has been balanced.
  That legalization moved 295 of 751 clock cells more than 5 um, gates up to
  230 um and wire repeaters up to 418 um. The group means, balanced to 4.765
  to 4.935 ns, spread from 4.681 to 5.610 ns in the database.
- The repeaters of the long clock wires (33 buffers in 27 nets) come after
  the tree is balanced. The 197 flops with two of them on their branch, in
  the south-west beside the PLL and in the east strip, are clocked 5.621 to
  5.727 ns, and they hold the late port registers.
- Inside a gated group the flops spread by up to 0.48 ns, which balancing by
  group mean cannot remove.

A trial that legalizes after the tree builder and after every balancing
pass, and pads every clock cell by the smallest gap of the sinks below it
instead of padding whole groups, gave these figures on placement parasitics.
It ran to the end of its balancing only, so the partitions were not padded,
and the figures over both levels are not measured:

.. list-table:: Top's own flops after the clock tree, placement parasitics
   :header-rows: 1

   * - figure
     - flow (run top-14)
     - trial, legalized as built
     - trial, balanced by cell
   * - spread at ss
     - 1.273 ns
     - 0.869 ns
     - 0.371 ns
   * - spread at ff
     - 0.501 ns
     - 0.284 ns
     - 0.167 ns
   * - port registers from the mean at ss
     - 0.561 ns
     - 0.222 ns
     - 0.138 ns
   * - worst clock-pin slew at ss
     - 612 ps
     - 612 ps
     - 612 ps

The balancing by cell is not in the flow yet: it needs a whole run of the
top from its clock tree, with the partitions padded, before the figures over
both levels and the routed slack can be judged. It leaves the clock-pin slew
as it was, and the trunk and branches of the plan's clock tree for the top's
own flops are not in it.
