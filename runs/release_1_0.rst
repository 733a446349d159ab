Release 1.0
===========

Release 1.0 is commit ddc3b08. It is not signed off: ``dbf_beam`` passes
sign-off with the release bars, and ``dbf_top`` fails them on the clock slew
and port skew items that stood as pending rows, and on the project's own
clock and flat-timing checks.

How it was made
---------------

On a clean clone of ddc3b08 with an empty build folder, at eight threads
(the partition's stages pinned at six)::

   make signoff SIGNOFF_ARGS=--release THREADS=8
   make handoff THREADS=8

``make signoff`` built both levels to GDS, ran ``signoff run --release`` on
each, then the project's own checks, the scan shift simulation of both
levels, the four-state check, the SRAM pin check and the floorplan check.
It started at 22:45 UTC on 25 December 2026, ended at 01:35 with exit
status 2 (the failures below), and ``make handoff`` ended at 01:39 with exit
status 0. Every figure repeated runs beam-route-3 and top-17: the layouts
are the same, and sign-off's record check, which compares the main figures
with the recorded ones, passed at both levels.

Verdicts
--------

.. list-table:: Sign-off with the release bars
   :header-rows: 1

   * - level
     - verdict
     - checks
   * - ``dbf_beam``
     - SIGNOFF PASS
     - 28 passed; not applicable: frozen, macros, rebuilt, levels, goals,
       faults
   * - ``dbf_top``
     - SIGNOFF FAIL
     - 28 passed; failed: clocks, electrical; not applicable: frozen,
       rebuilt, levels, faults

The release bars leave nothing open, so the two pending rows of the top
count as failures:

- electrical: 17 pins over 0.75 ns at ss (worst ``clkbuf_leaf_26_net270/A``,
  1.332 ns) and 2 at tt (0.898 ns), in both modes;
- clocks: port skew 0.783 ns at ss against 0.5 ns, at
  ``u_cmd_port.link_valid`` (6.978 ns against a mean of 6.195 ns), one of
  220 port registers.

Figures
-------

.. list-table:: Figures of the release run
   :header-rows: 1

   * - figure
     - ``dbf_beam``
     - ``dbf_top``
   * - setup slack at ss
     - +1.128 ns
     - +0.162 ns
   * - hold slack at ff
     - +0.082 ns
     - +0.051 ns
   * - power on the workload
     - 20.81 mW
     - 98.51 mW
   * - cell area
     - 202,150 um2
     - 316,600 um2
   * - LVS, DRC, antennas, routing
     - pass
     - pass (LVS of the whole layout, partition as a black box checked in
       its own run)

Own checks
----------

- ``dbf_beam``: every own check passes.
- ``dbf_top`` fails on the clock tree over both levels (insertion 7.741 ns
  at ss against 6.0 ns; skew 2.290, 1.256 and 0.765 ns at ss, tt and ff
  against 0.7 ns, all at ``u_sched.gen_entry[21]``) and on flat timing over
  both levels: hold at ff in shift mode (-0.021 ns at a scan input of
  ``u_power_acc``), and the partition port budgets of the beam outputs,
  the coefficient inputs of ``u_beam1`` and the scan pins (Closure after the
  architecture change, Top run 17). ``core_clk_out``, the hold buffers
  (3.03%), the PLL halo, straps and supply drop, and the annotation of every
  net pass.
- The scan shift simulation passes on all 21 chains of the final netlists,
  and the four-state check, the SRAM pin check (338 input pins of 6 SRAMs)
  and the floorplan check pass at both levels.

Hand-off
--------

``make handoff`` wrote the views of both levels and the PLL into the release
folder; each is listed with its size and checksum in the hand-off record,
which that run generated (Hand-off views at commit 197491e; the record now
lists the views of run top-22). The top's Liberty model matches the routed top's
own timing at ss, tt and ff (largest difference 1.29 ps, against the 50 ps
tolerance), and the check fails on the perturbed arc, as it must.

After the release
-----------------

Run top-19 (commit 86c0126), made after the release from the same
placement, passes the port skew, leaves 8 slew pins at ss and none at tt,
and reads 7.489 ns of insertion and 1.467 ns of skew at ss, but narrows the
setup margin to +0.061 ns and widens the partition output budget misses
(Closure after the architecture change, Top run 19). It is not part of
release 1.0.
