RTL freeze
==========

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
