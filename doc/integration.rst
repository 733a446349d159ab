Landshut-DBF integration notes
==============================

Landshut-DBF (``dbf_top``) is the four-beam digital beamformer of the
crosslink terminal, delivered as one hard block in sky130 with the
sky130_fd_sc_hd library. It holds its own PLL, six SRAMs and four copies of
the hardened partition ``dbf_beam``. You give it a 20.625 MHz reference, two
resets, the core supply and the PLL's analog supply, and it gives you the
82.5 MHz core clock on ``core_clk_out``, on which you capture its outputs.
The block uses met1 to met5, so no chip-level wire can cross it.

How the block works is in the specification (Landshut-DBF specification),
and every port, register and packet is in the interface specification
(Landshut-DBF interface). These notes cover what you need to place, connect,
clock, power and test the block.

Pins
----

Every signal pin sits on the edge that faces the logic it serves. Pins on
the west and east edges are on met3 and pins on the south edge on met2. Their
exact places are in the block's abstract.

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - pins
     - count
     - place
   * - west
     - ``elem_valid``, ``elem_first``, ``elem_data[31:0]``, ``elem_ready``
     - 35
     - beside the band between the alignment SRAMs
   * - east
     - ``cmd_valid``, ``cmd_last``, ``cmd_data[31:0]``, ``cmd_ready``,
       ``rsp_valid``, ``rsp_data[31:0]``
     - 67
     - over about 150 um around the channel between beams 2 and 3
   * - east
     - ``beam_valid[3:0]``, ``beam_data[95:0]``
     - 100
     - level with each partition's own beam pins, beam 0 in the south
   * - south
     - ``ref_clk``, ``ref_rst_n``, ``test_clk``, ``core_rst_n``,
       ``core_clk_out``, ``test_mode``, ``scan_en``, ``scan_in[20:0]``,
       ``scan_out[20:0]``
     - 49
     - just east of the PLL's halo
   * - south
     - ``vdda_pll``, ``vssa_pll``
     - 2
     - below the PLL in the southwest corner
   * - west and east
     - ``vccd1``, ``vssd1``
     -
     - ends of the met5 straps

The front end should sit to the west of the block and the modem to the east.
The budgets below assume this, with the front end adjacent and the modem
across the die.

.. list-table:: Port budgets (func)
   :header-rows: 1

   * - interface
     - time outside the block
     - driver and load assumed
   * - element stream, both ways
     - 4.5 ns
     - buf_2 driver, 10 fF load
   * - command and response, both ways
     - 6.1 ns
     - buf_2 driver, 20 fF load
   * - beam output
     - 6.1 ns
     - 20 fF load
   * - hold, every port
     - 0 ns
     -

The budgets count from the edge at ``core_clk_out``. Your logic must launch
inputs and capture outputs on that clock, within the time given. Both
streams use valid/ready, and the response stream has no ready, so you must
accept every response word.

Clocking
--------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - use
   * - ``ref_clk``
     - in, south
     - 20.625 MHz
     - PLL reference and the reference controller
   * - core clock
     - ``core_clk_out``, out, south
     - 82.5 MHz
     - the PLL's output (4 x ``ref_clk``), for every port
   * - ``test_clk``
     - in, south
     - 25 MHz
     - every register in scan shift

The PLL multiplies ``ref_clk`` by 4. ``ref_clk`` has no fixed phase to any
other clock of the chip. ``core_clk_out`` comes from a leaf of the block's
tree that leads the mean clock arrival at the port registers by 0 to 0.3 ns
at every corner. The block's port constraints already allow for that lead,
so you count every budget from the edge at ``core_clk_out``. In scan shift
the same pin carries ``test_clk``. The figures below are those of run
top-30, whose sign-off reads SIGNOFF PASS.

.. list-table:: core_clk_out latency
   :header-rows: 1

   * - corner
     - PLL output to ``core_clk_out``
     - PLL output to the port registers (mean)
     - lead of ``core_clk_out`` (0 to 0.3 ns)
   * - ss_100C_1v60
     - 6.592 ns
     - 6.641 ns
     - 0.049 ns
   * - tt_025C_1v80
     - 3.469 ns
     - 3.693 ns
     - 0.224 ns
   * - ff_n40C_1v95
     - 2.272 ns
     - 2.451 ns
     - 0.180 ns

Resets
------

Both resets are active low and asynchronous. You can drive them from any
clock or none.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``ref_rst_n``
     - reference domain, PLL, and the whole core
     - 4 cycles of ``ref_clk`` (193.9 ns), with ``ref_clk`` running
   * - ``core_rst_n``
     - the core of both levels; the PLL keeps running
     - 3 cycles of the core clock (36.4 ns)

At power-up, hold both resets low with ``ref_clk`` running and the supplies
stable, and release ``ref_rst_n`` after at least four reference cycles. You
may release ``core_rst_n`` at the same time or earlier. The block then
enables its PLL, waits until the lock has held for 16 reference cycles and
only then releases its core. You see the core come out of reset when
``elem_ready`` and ``cmd_ready`` rise.

``core_rst_n`` alone resets the core and leaves the PLL locked. Hold it low
for at least three core cycles. ``elem_ready`` rises within four core cycles
after its release, and ``cmd_ready`` rises in the same cycle as
``elem_ready``. During either reset ``elem_ready``, ``cmd_ready``,
``beam_valid`` and ``rsp_valid`` are low without a clock, and any command
word in flight inside the block is discarded.

After either reset, configure the block in this order:

#. Send a ``NOP`` packet. The parser drops the first packet after a reset
   and answers it with ``RESYNC``.
#. Write the gains, alignments, coefficient sets, schedule table and slot
   configuration.
#. Write 1 to ``SCHED_RUN``.

Beam words are valid once 33 clean snapshots have been written and the first
slot's coefficient load has ended. A later loss of PLL lock sets
``LOCK_LOST`` in ``STATUS`` and leaves the core running, and only
``ref_rst_n`` clears it.

PLL and its supply
------------------

The PLL (``dbf_pll``, 200 x 160 um) sits in the block's southwest corner
with a 25 um halo that is free of cells and signal wires. Its analog supply
pair, ``vdda_pll`` and ``vssa_pll``, has pins on the south edge below it and
runs to the PLL in wide met4 and met5 wires.

.. list-table:: PLL supply
   :header-rows: 1

   * - figure
     - value
   * - voltage
     - 1.8 V
   * - current
     - 3 mA (5.4 mW)
   * - static drop inside the block, limit
     - 2% (36 mV)
   * - static drop inside the block, measured
     - 0.0077% (0.07 mV), run top-16

Give the pair a clean supply of its own, kept apart from the core supply up
to the pins. The block's 2% covers only its own wires from the pins to the
PLL.

Power
-----

The core supply ``vccd1`` and ``vssd1`` enters at both ends of every met5
strap, on the west and east edges. Connect both edges, since the block's
drop figures assume a feed from both sides. The static drop limit of 3% per
core rail is shared out between the levels, 2.0% at the top and 1.0% in each
partition, and the analysis counts 8 mW for each SRAM.

.. list-table:: Power and static drop
   :header-rows: 1

   * - figure
     - limit
     - value
   * - power on the workload (typical corner)
     -
     - 98.50 mW, run top-16
   * - static drop of the top, ``vccd1`` and ``vssd1``
     - 2.0%
     - 0.11% (1.99 mV) and 0.10% (1.87 mV), run top-16
   * - static drop inside a partition
     - 1.0%
     - 0.02% on ``vccd1`` (0.27 mV), run beam-route-3

The workload figure uses the activity of the testbench's sustained workload
run, which streams one snapshot every eight cycles with the schedule running
on all four beams.
Figures that rest on the SRAMs' typical-only model are estimates.

Scan and test mode
------------------

The block is full scan. In shift, ``test_mode`` and ``scan_en`` are high and
every register runs on ``test_clk`` through the root muxes. In ``test_mode``
every reset follows its own pin and bypasses its synchronizer, so a reset
flop on a chain never clears the chains during shift. The clock gates take
``scan_en`` as their test enable and pass the clock in shift. Hold
``test_mode`` low and static in use.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - pins
     - level
     - length
   * - 0 to 4
     - ``scan_in[4:0]``, ``scan_out[4:0]``
     - ``dbf_top``
     - 930, 930, 930, 930 and 926 flops (run top-11)
   * - ``4k + 5`` to ``4k + 8``
     - ``scan_in[4k+8:4k+5]``, ``scan_out[4k+8:4k+5]``
     - ``u_beam(k)``
     - 634, 634, 634 and 631 flops (run beam-route-3)

There are 21 chains. A chain that passes from one clock branch to another
has a lockup latch at the crossing. ``scan_in`` and ``scan_out`` each have
40% of the ``test_clk`` period outside the block (16 ns at 25 MHz).

The block is signed off in two modes, ``func`` and shift. A capture cycle
(``test_mode`` high, ``scan_en`` low) also runs on ``test_clk``, but it is not
one of the signed-off modes, so time it in your own pattern flow.

Hand-off views
--------------

``make handoff`` rebuilds both levels from the RTL to GDS and collects the
views in ``build/release``. It runs the whole flow and takes hours. Pass
``THREADS`` to set the thread count (4 by default).

.. list-table:: Views
   :header-rows: 1

   * - view
     - ``build/release/dbf_top``
     - ``build/release/dbf_beam``
   * - layout
     - ``final.gds``
     - ``final.gds``
   * - database
     - ``final.odb``
     -
   * - netlist
     - ``final.v``
     - ``final.v``, ``dbf_beam.cdl``
   * - parasitics
     - ``final.slow.spef``, ``final.fast.spef``
     - ``final.slow.spef``, ``final.fast.spef``
   * - constraints
     - ``dbf_top.sdc``
     - ``dbf_beam.sdc``
   * - abstract
     - ``dbf_pll.lef``
     - ``dbf_beam.lef``
   * - timing model
     - ``dbf_pll_*.lib`` at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
     - ``dbf_beam_*.lib`` at the same three corners
   * - PLL netlist
     - ``dbf_pll.spice``
     -

``make handoff`` also writes the top's own views into
``build/release/dbf_top``: ``dbf_top.gds``, the abstract ``dbf_top.lef``, the
timing models and parasitics at the three corners (``dbf_top_*.lib``,
``dbf_top_*.spef``) and the constraints of each mode (``dbf_top_func.sdc``,
``dbf_top_shift.sdc``). The hand-off record lists every view with its size
and checksum, and the check of the top's timing model against the routed
top. For run top-17 every port arc of the model is within 1.3 ps of the
routed top at ss, tt and ff (the 0.97 ns that run top-16's record gave at
``core_rst_n`` came from the check, which missed the model's worst end).

The SDC takes its mode from ``DBF_MODE`` (``func`` or ``shift``), which you
set as a Tcl variable or in the environment before you read it. The SRAMs
come with a typical view only, so the SDC derates them by 10% each way, and
timing figures that rest on them are estimates.

Sign-off
--------

The partition is signed off. Release 1.0 (commit ddc3b08) is built from
the same layouts as runs beam-route-3 and top-17, and its views are the ones
described here; with the release bars, which count pending rows as
failures, its top reads SIGNOFF FAIL on slew and port skew (Release 1.0).
Run top-21, made after the release, reads SIGNOFF PASS at the top with an
empty pending list (Closure after the architecture change, Top run 21), and
run top-22 repeated it from a clean clone with the release bars, SIGNOFF
PASS at both levels; neither is released. Run top-30, on the RTL with the
SRAM reset, is the signed-off layout now: SIGNOFF PASS at the top,
recorded (Closure after the architecture change, Run top-30). The project's
own checks still fail at the top, so the design as a whole is not signed
off.

.. list-table:: Sign-off state
   :header-rows: 1

   * - level
     - ``signoff`` verdict
     - own checks
     - open items
   * - ``dbf_beam``
     - SIGNOFF PASS (run beam-route-3, recorded)
     - pass
     - clock insertion 2.29 ns against its 2.0 ns share
   * - ``dbf_top``
     - not signed off (release 1.0, layout of run top-17): SIGNOFF OPEN
       with electrical and clocks open on pending rows, SIGNOFF FAIL with
       the release bars
     - fail: insertion and skew over both levels, flat hold at ff in shift
       mode (-0.021 ns), port budgets of the beam outputs, one coefficient
       group and the scan pins; scan shift, SRAM pins, PLL, hold buffers,
       floorplan and ``core_clk_out`` pass
     - slew of four clock nets and one signal net at ss and tt, the port
       skew of one register at ss (Closure after the architecture change,
       Trial run top-18)
   * - ``dbf_top``, run top-21
     - SIGNOFF PASS (recorded), not released
     - fail: insertion 7.501 ns and skew 1.477 ns at ss over both levels,
       flat hold at ff (-0.041 ns func, -0.063 ns shift), port budgets of
       the beam outputs, ``u_beam3``'s broadcast inputs and the scan pins;
       scan shift, SRAM pins, PLL, hold buffers, floorplan and
       ``core_clk_out`` pass
     - none in sign-off
   * - ``dbf_top``, run top-30
     - SIGNOFF PASS (recorded), not released
     - fail: insertion 8.178 ns and skew 1.476 ns at ss and 0.802 ns at tt
       over both levels, and the port budgets of the partitions' scan pins;
       the rest passes
     - none in sign-off
