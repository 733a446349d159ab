Mutant survivors
================

The mutant check of both levels passes on the RTL with the coefficient SRAMs
at the top and the registered command port (``signoff run --only mutants``,
the default draw, with the twelve bench runs of ``design.json`` and, for the
partition, the order bench ``tb/dbf_beam_order_tb.sv``):

.. list-table:: Mutant check
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - ``dbf_top``
     - 29 of 30 caught, 1 proved equivalent, 2 set aside
     - 19 of 20 caught, 2 proved equivalent
   * - ``dbf_beam``
     - 30 of 30 caught, 2 proved equivalent, 1 set aside
     - 20 of 20 caught

The one survivor of the top's draw over all modules is the select of
``u_ref_clk_mux`` (below), which the scan shift simulation catches. The one
survivor of its control draw, ``u_sched.running_q`` never reset, has no test
(below). The order
bench is an extra bench of the partition's sign-off configuration, which
counts for the mutant check but not at a release. Without it the partition's
control draw is 19 of 20 (95%), still over the bar of 70%. The check reports
these lines::

    dbf_top  all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 2 set aside)
    dbf_top  control  95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
    dbf_beam all      100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
    dbf_beam control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The first run on this RTL left six survivors. Each of them now fails a bench
run, the order bench or the scan shift simulation. The rows below give every
survivor of the first run, read from ``mutants/mutants.csv``, and the test
that catches it.

.. list-table:: Survivors and their tests
   :header-rows: 1

   * - level
     - mutant
     - why the bench passed
     - where it is caught
   * - ``dbf_top``
     - ``'!product_valid'`` stuck at 0 in ``u_align.write_select_n_q``, so
       the alignment SRAMs write in idle cycles
     - the idle write goes to pair 0 of the current sample, which no valid
       word read before the next write of that pair
     - bench run ``framing``, section "gaps with a short alignment": element
       1 is read one sample late, so the word after each gap uses the spoilt
       pair-0 word
   * - ``dbf_top``
     - ``'remaining_q != 4'd1'`` stuck at 1 in ``u_cmd.following_coef``, so
       the parser holds the surplus word of a long coefficient packet
     - the delay was one cycle, within the bound that a load's hold allows
     - bench run ``schedule``, section "long coefficient packet at a load":
       the last coefficient word reaches the parser in the last cycle before
       the hold and the surplus word in the first, and the bench takes the
       status time from its command path model, which holds nothing
   * - ``dbf_beam``
     - ``u_sum.good_accumulated`` never reset
     - the clock runs through every reset, so the register is flushed before
       the partition leaves reset
     - bench run ``testmode``: a core reset with ``test_clk`` stopped in each
       of the last five cycles of a valid word. The mutant gives a valid word
       two cycles after the reset ends.
   * - ``dbf_top``
     - select of ``u_ref_clk_mux`` (``test_mode``) stuck at 0
     - the reference domain then runs on ``ref_clk`` in test mode, which no
       functional output shows
     - scan shift simulation. ``scripts/scan_shift_sim.py --negative refmux``
       holds that select at 0 in the netlist, and the chain that holds the
       reference controller stops shifting (seen on the routed top of the
       first full pass: chain 3 fails, all others shift).
   * - ``dbf_top``
     - ``u_port_stage0.bcast_valid_q`` never reset
     - only a reset without a clock edge leaves the register set, which needs
       test mode with ``test_clk`` stopped. The stray beat then carries pair
       0, since its pair register is reset, so no word leaves. It shifts a
       stale sample into the pair-0 history of ``u_beam0``, which changes only
       the next two words, and these are invalid after a reset. The bench
       compared valid words alone.
     - bench run ``testmode``, section "one set in every partition": all four
       partitions load one pointing set, the bench compares the four
       ``beam_data`` words in every cycle, valid or not, and stops
       ``test_clk`` with ``core_rst_n`` low in mid-snapshot. The first word
       after the reset differs on beam 0:
       ``beam 0 word fc500f, beam 1 word f73ffe, with one set in every
       partition``. The check is black-box. Every partition keeps the last
       ``FD_TAPS`` samples of every element and gives a word for every
       snapshot, so four identical partitions with one set give one word.
   * - ``dbf_beam``
     - ``'beat_pair == 3'd0'`` stuck at 1 in ``u_sum.beat_in_order``
     - the top sends the beats of a snapshot in pair order, and any break in
       the element stream leaves ``slot_enable`` low for the next 33
       snapshots, so no partition input of the top bench shows the
       difference.
     - order bench ``tb/dbf_beam_order_tb.sv`` at the partition's own pins
       (run ``dbf_beam_order_tb.default`` of the mutant check). The sections
       "no pair 0", "pairs 3 and 4 swapped", "gap after pair 3" and
       "slot_enable low on pair 3" each give one valid word instead of none:
       ``ERROR: no pair 0 gave 1 valid words, expected 0``. The bench check
       runs the top bench alone, so only the mutant and coverage checks run
       the order bench.

The RTL with the SRAM reset (the registers that feed the SRAM pin registers
cleared just after a clock edge) changed the text of the schedule's reset
block, and the control draw of ``signoff run --only mutants`` on it took
``u_sched.running_q`` never reset (mutant 90, rtl/dbf_sched.sv line 138).
It survives, and no test is known that can catch it. In reset the mutant
keeps ``running_q`` as it was, and the first clock edge after the release
loads it with ``sched_run && (running_q || snapshot_start)``, which is 0,
since ``SCHED_RUN`` resets to 0. For that one cycle a stale 1 reaches only
logic that needs a command word or a beat at pair 0, and neither can arrive
in the first cycle after a reset. The check's proof did not decide within its
time in the front-end run (``--only lock,coverage,mutants``), and the
sign-off runs of run top-29 set it aside by rule and drew another. The test mode run with ``test_clk`` stopped, which caught
``bcast_valid_q`` above, does not help here, since the stale value lasts only
until the first edge.

The clock-gate test enable (pin ``SCE`` stuck at 0) of earlier draws is now
set aside by the check as scan-mode only. The scan shift simulation still
covers it, since the flops behind such a gate stop shifting. The reset of
``valid_q`` in ``dbf_calib`` was not drawn on this RTL.

Both failures also appear, with the same lines, when each mutant is applied
to a copy of the RTL outside the check, and the unchanged RTL passes both
benches. The bench check passes on both levels
(16 of 16 items at the top, 15 of 15 at the partition).

The scan shift simulation was not run on a netlist of the changed RTL,
because none was built yet. Its negative test used the routed top of the
first full pass, whose reference root mux is the same cell. For the same
reason the gate-level runs of the new ``testmode`` section are still to come.
