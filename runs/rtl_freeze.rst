RTL freeze
==========

The RTL of both levels is frozen again at commit ``eceadd1``, whose ``rtl/``
tree is ``4595cd9e0695566621528d24a3f0aa5dda0e6399``. You can check that a
later tree still matches with::

   git rev-parse HEAD:rtl

From freeze on, an RTL change needs a reason from a report, a review finding
or a failing test, and its record names that reason. The first freeze, at
``729c484``, is kept below.

Changes after the first full pass
---------------------------------

The routed runs beam-route-2 and top-9 reopened the RTL once. Each change
cites the report that called for it.

.. list-table:: RTL changes and their reasons
   :header-rows: 1

   * - change
     - report
   * - The four coefficient SRAMs move to the top as ``u_coef0`` to
       ``u_coef3`` behind ``dbf_coef_ram``, each loaded and written by its
       own ``dbf_coef_load``. The partition keeps its coefficient registers,
       written from ``coef_valid``, ``coef_index`` and ``coef_data``.
     - beam-route-2 sign-off: ``grid``, ``macros``, ``ir`` and ``lvs`` open,
       because the SRAM's rings lie inside its own met3 and met4
       obstructions and the partition has no met5
   * - A fifth top scan chain: ``scan_in[20:0]`` and ``scan_out[20:0]``,
       the partitions on chains 4k+5 to 4k+8
     - top-9 scan stitch: 4,251 flops in four chains of 1,062 to 1,063
       (review finding R19)
   * - ``dbf_cmd_port`` registers every command and response pin in the
       east strip, and the parser takes the stream through a receive buffer
       of five words, one more than the four in flight on the ready's round
       trip (review finding R21)
     - top-9 sign-off: setup -0.297 ns from ``cmd_data[6]`` to
       ``u_cmd.next_address_q[6]``, and 3.61 ns of slew behind the one
       buffer that drove the column crossing
   * - The calibration products use radix-4 Booth rows compressed in four
       levels, and a carry-select adder in the second cycle; the power
       accumulators take their squares and sums the same way. The latency
       stays 24 cycles.
     - Top synthesis: the stock map missed by 9.95 ns on a
       ripple-carry chain of the calibration products, and the delay map
       that met it gave the top 26,868 cells against its estimate of 15,000

With the stock map the slowest top module before placement is now
``u_calib`` at +2.465 ns (it was -3.757 ns), and ``u_power_acc`` at
+2.588 ns (it was -1.484 ns), at ss_100C_1v60 with ideal clocks.

.. list-table:: The top's own cells by module, stock synthesis
   :header-rows: 1

   * - module
     - before
     - after
   * - ``u_calib``
     - 4,059
     - 2,844
   * - ``u_power_acc``
     - 4,165
     - 4,005
   * - ``u_cmd`` (with the receive buffer)
     - 468
     - 914
   * - ``u_cmd_port``
     -
     - 148
   * - ``u_align``
     - 196
     - 227
   * - the top, flat
     - 14,373 (26,868 with the delay map)
     - 13,065 (13,076 in run top-11)

The specification estimates the top's own cells at about 15,000, and the
locked ceiling is 30,000.

Checks at the second freeze
---------------------------

``signoff run signoff/dbf_top.toml --only lock,design,bench,coverage,mutants``
and the whole partition sign-off gave:

.. list-table:: Bench, coverage and mutants
   :header-rows: 1

   * - level
     - bench runs
     - lines
     - branches
     - mutants
   * - ``dbf_beam``
     - 14 of 14, and the partition bench ``dbf_beam_order_tb``
     - 119 of 119 (100%)
     - 19 of 19 (100%)
     - pass, 30 of 30 and 19 of 20 control
   * - ``dbf_top``
     - 12 of 12
     - 724 of 724 (100%)
     - 297 of 297 (100%)
     - pass, 29 of 30 and 19 of 20 control

The two survivors at the top are listed in Mutant survivors:
``u_port_stage0.bcast_valid_q`` without its reset, which no pin shows
because the stray beat carries pair 0 and is flushed before the history is
clean, and the reference clock mux's select stuck at 0, which the scan
shift simulation shows (``--negative refmux``).

First freeze
------------

The RTL of both levels is frozen at commit ``729c484`` (``FD_TAPS = 3``),
whose ``rtl/`` tree is ``457c360f799e6e64091e25b622457899ddb77ed4``. You can
check that a later tree still matches with::

   git rev-parse HEAD:rtl

From freeze on, an RTL change needs a reason from a report, a review finding
or a failing test, and its record names that reason.

Runs before the freeze
----------------------

The layout runs of both levels called for no RTL change. The reports that were
read for it are these.

.. list-table:: Reports read before the freeze
   :header-rows: 1

   * - run
     - report line
     - RTL change
   * - beam-route-2
     - setup +0.868 ns, hold +0.098 ns, 0 router and antenna violations
     - none
   * - beam-route-2
     - ``crossings`` passes, no chain ends on a synchronizer's first stage
     - none
   * - top-4
     - setup +0.741 ns ``func``, +4.62 ns ``shift``, hold +0.107 ns with
       estimated wires after the clock tree
     - none
   * - top-3
     - the top's scan stitch reports chains of 1,062 to 1,063 flops against
       1,000 (review finding R19)
     - left open, see below

Open finding
------------

Review finding R19 needs an RTL change: the top holds 4,251 scan flops, so its
four chains can't stay within 1,000 flops each. The fix is either a fifth
chain, which changes the scan ports of the interface, or fewer top registers
(the schedule table holds 1,280 and the power accumulators and results
1,024). Either one changes the architecture, so it is left to the next
review. R19 is the reason that such a change after the freeze will cite.

Coverage
--------

CI runs the sign-off command's coverage check on both levels from the freeze
on, and fails below 90% of lines or branches. The CI run on commit
``f324e80`` gave:

.. list-table:: Coverage of the bench
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``dbf_beam``
     - 141 of 141 (100%)
     - 24 of 24 (100%)
   * - ``dbf_top``
     - 632 of 632 (100%)
     - 233 of 233 (100%)
