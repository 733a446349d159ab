Landshut-DBF design review
==========================

The plan was reviewed against the requirements before the design work
started, by working concrete cases through it. A second review of the plan
added R16 to R18, and the layout runs added R19 and R20. The change of the
architecture after the first full pass (coefficient SRAMs at the top, a fifth
top chain, registered command ports and a built top clock tree) was reviewed
the same way, which added R21 to R24. Each row gives the failing case, its
severity, the change that closed it, and the test or run that shows it
closed, with the state of that test at the commit that carries this table. States are ``pass``,
``fail`` (the test runs and fails, and the miss is listed in the README), and
``not run`` (the test or run does not exist yet or has not reached the stage
that it needs).

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - state
   * - R1
     - blocker
     - In scan shift a 0 shifted into a reset synchronizer flop on a chain
       clears every flop behind it, so the pattern is lost.
     - In ``test_mode`` every asynchronous reset bypasses its synchronizer,
       partitions included. The bypass is in the RTL.
     - Bench run ``testmode`` (RTL); scan shift simulation of the final
       netlists of both levels with a random pattern.
     - pass: bench and shift of all 20 chains; chain length open (R19)
   * - R2
     - blocker
     - Alignment SRAMs turned to E put their met4 ring sides parallel to
       the met5 straps, and the partition grid can't reach its SRAM's
       inner ring.
     - Alignment SRAMs in N and FS. The partition exports its SRAM's met4
       ring sides as supply pins, which the top's met5 joins.
     - Sign-off grid, macros and ir at both levels; the CI check for
       unconnected supplies.
     - pass at the top: grid, macros and ir of run top-16; the partition
       alone fails by construction
   * - R3
     - major
     - A partition reset registered like data leaves a word valid during
       reset, and ``ref_rst_n`` stops the clock before the reset reaches
       the partitions.
     - Each partition's ``rst_n`` comes from a ``dbf_reset_sync`` in its
       port stage: asserted at once, released on ``core_clk``, timed by
       recovery and removal.
     - Bench runs ``reset_core`` and ``reset_ref``; flat recovery and
       removal at both corners.
     - pass: bench; flat recovery and removal on both routed levels,
       +0.202 ns removal at ss and +0.164 ns at ff (run top-16)
   * - R4
     - major
     - Without a packet end marker, a reset after a header makes the parser
       take a data word as a header, which can write a coefficient word.
     - ``cmd_last``. After a reset, an unknown opcode or a length mismatch
       the parser drops words to the next ``cmd_last``, counts an error and
       answers with an error status.
     - Bench run ``command``.
     - pass
   * - R5
     - major
     - A slot of 4 snapshots or less keeps port 0 busy with loads, and a
       guard under 6 snapshots lets valid words use half-loaded
       coefficients.
     - ``GUARD_LEN`` at least 6, ``SLOT_LEN`` at least ``GUARD_LEN + 2``,
       smaller values refused with ``VALUE``. The load starts at pair 0 of
       guard snapshot 1 and ends 42 cycles into the guard.
     - Bench run ``schedule``.
     - pass
   * - R6
     - major
     - After reset an element with delay 31 reads unwritten words, yet the
       schedule could mark those words valid.
     - A word is valid only when its snapshot and the
       ``31 + FD_TAPS - 1`` before it were written whole since the last
       reset or framing error.
     - Bench run ``clean``; four-state Icarus run with no control output
       unknown after reset.
     - pass: bench and four-state run
   * - R7
     - major
     - A gap inside a snapshot moves the beam word, and a doubled
       ``elem_first`` puts a port-0 write and a port-1 read on one word.
     - A gap or a misplaced ``elem_first`` is a framing error that drops
       the rest of the snapshot. A port-1 read on the write address is
       deselected and its beat marked invalid.
     - Bench run ``framing``; ``latency_cycles`` equal for every valid
       word.
     - pass
   * - R8
     - major
     - A 4.0 ns output budget in the partition lets ``beam_data`` reach its
       pin at 7.76 ns, while the top's 6.1 ns budget needs it by about
       5.3 ns.
     - ``beam_valid`` and ``beam_data`` get 6.8 ns outside in the
       partition's budget.
     - Flat timing script: every port group of each partition copy flat
       against the partition's own run, split into the top's share of the
       budget and the partition's own part.
     - fail: flat timing of run top-16, the beam outputs of ``u_beam0`` to
       ``u_beam2`` 0.16 to 0.69 ns short in setup and up to 0.22 ns in hold
       at ss, and the coefficient inputs of ``u_beam1`` 0.048 ns short in
       setup at ss; ``u_beam3`` passes
   * - R9
     - major
     - ``core_clk_out`` taken at the root leads the port registers by the
       insertion delay, up to 6 ns.
     - ``core_clk_out`` comes from a leaf that leads the mean arrival at the
       port registers by 0 to 0.3 ns at every corner, and the port
       constraints add that lead to every output and take it from every
       input's hold bound.
     - Own script: ``core_clk_out`` latency against the mean port-register
       arrival at each corner, within the lead that the SDC states.
     - pass: -0.198 ns at ss, -0.311 ns at tt, -0.223 ns at ff (run top-16)
   * - R10
     - major
     - Port buffers for the 167 east pins and the channel repeaters had no
       rows.
     - A 40 um east strip with rows along the whole east edge. Channels
       carry wires only.
     - CI floorplan check: no cell in a channel, no unconnected supply; the
       top's placement.
     - pass: CI check on the placed top
   * - R11
     - major
     - The partition SRAM's port 1 is tied off, but 8 of its 11 inputs lie
       on its north and east sides, flush with the core edge.
     - ``u_coef`` stands 15 um inside the north and east core edges, with
       no rows in that strip.
     - Partition routing with no opens; the CI floorplan check.
     - pass: CI check; partition routed with no open
   * - R12
     - minor
     - At 5 or 6 taps of 10 bits a record needs 74 or 84 bits, so 16 sets
       no longer fit 512 words.
     - Tap width ``min(12, floor(40 / FD_TAPS))``, 32 words a set at every
       ``FD_TAPS``.
     - Record layout in the specification; model and bench at the chosen
       ``FD_TAPS``.
     - pass
   * - R13
     - minor
     - 67 command and response pins do not fit a 40 um channel on met3
       alone.
     - Pins spread over about 150 um of the east edge; the channel uses
       met1, met3 and met5.
     - Global route of the top with no overflow in the channel.
     - pass: global route of runs top-7 and top-8 with no overflow; run
       top-9 routed clean
   * - R14
     - minor
     - 50% utilization over the free area reads about 69% in sign-off's
       figure, which counts the SRAM.
     - The definition is kept and both figures are stated.
     - The placement reports and the CI floorplan check print both.
     - pass
   * - R15
     - minor
     - The estimated insertion delay to beam3's far flops is 5.0 to 5.5 ns
       against the 6.0 ns cap.
     - Budget of 0.5 ns root mux, 3.0 ns top tree, 2.0 ns partition; trunk
       on met4 and met5.
     - Own insertion-delay script at the slow corner over both levels.
     - fail: insertion 7.741 ns at ss, skew 2.291 ns at ss (run top-16)
   * - R16
     - major
     - A reset that clears the registers behind ``csb0``, ``web0`` and
       ``addr0`` just before the SRAM's clock edge lets the macro write a
       coefficient word to the wrong address, in a set that software does
       not reload. ``ref_rst_n`` can also cut the clock pulse of a write
       short.
     - The registers that drive SRAM pins have no reset, and their next
       value becomes "no access" once the requests are cleared, so the pins
       change only after a clock edge. The PLL enable passes through three
       reference registers without reset, so the clock stops only after
       the SRAMs have been idle for at least eight core cycles. Both
       delays are in the minimum reset lengths.
     - Bench runs ``reset_core``, ``reset_min`` (coefficients kept over
       resets at every phase); the SRAM pin check traces every SRAM input of
       the placed netlists to a register without reset.
     - pass: bench and SRAM pin check
   * - R17
     - major
     - Rewriting the 32 words of a set that the schedule uses spans a load,
       so the partition loads a mix of old and new words and marks the beam
       valid.
     - The specification forbids writing a set that the running schedule
       uses for that beam; software writes a spare set and switches the
       schedule entry in one write. The top refuses a write to the set that
       the beam uses in the current slot with ``IN_USE``.
     - Bench run ``schedule``: ``IN_USE`` refusal, spare-set switch.
     - pass
   * - R18
     - major
     - The partition interface had no defined signal that marks guard or
       unclean snapshots invalid, so ``dbf_sched`` and ``dbf_beam`` could
       each read ``slot_enable`` differently.
     - ``slot_enable`` travels with every broadcast beat and says whether
       that snapshot's word may be valid; the partition ANDs it over the
       eight beats. ``bcast_valid`` keeps the history updating.
     - Bench runs ``schedule`` and ``clean``: no valid guard word, first
       valid word exact.
     - pass
   * - R19
     - major
     - The top holds 4,251 scan flops (the schedule table alone 1,280 and
       the power accumulators and results 1,024), so its four chains can't
       stay within 1,000 flops each; they hold 1,062 to 1,063.
     - The top gets a fifth chain. The pins become ``scan_in[20:0]`` and
       ``scan_out[20:0]``, chains 0 to 4 are the top's and chains
       ``4k + 5`` to ``4k + 8`` belong to ``u_beam(k)``. The top's 4,550 to
       4,800 scan flops (estimated with the loaders and the command port)
       fit five chains of 1,000.
     - Scan shift simulation of dbf_top, which checks the chain lengths;
       the CI floorplan and scan check.
     - not run: the top has not been rebuilt with five chains
   * - R20
     - blocker
     - With rows up to the partition column beside the alignment SRAMs, the
       column's 30 um strips there carry the port stages of ``u_beam1`` and
       ``u_beam2`` and the nets that pass the SRAMs, and the top's global
       route ends with 51,496 overflow. A column 159 um wider alone leaves
       9,617, because the placer fills the new rows beside ``u_align_b``
       with the schedule table.
     - The column is 719 um wide. East of each SRAM it has no rows from the
       SRAM's halo to 60 um short of the partitions, so that strip carries
       wires only and the 60 um of rows hold the port stages.
     - Global route of the top with no overflow; the CI floorplan check of
       the top's die and partition places.
     - pass: runs top-7 and top-8, no overflow
   * - R21
     - major
     - With the command ports registered in the east strip and the parser's
       ready registered back across the partition column, a write packet at
       one word a cycle that meets a load has 3 to 5 words in flight when
       the parser stalls. A two-entry skid buffer holds 2, so words are
       lost and a valid packet is answered with ``LENGTH``.
     - The parser takes the stream through a five-entry receive buffer,
       deep enough for the credit's round trip of five cycles, and the
       link's credit is that buffer's free space (at least four entries).
     - Bench run ``schedule``: back-to-back coefficient-write packets across
       three loads at the shortest slot with ``cmd_valid`` held high, every
       write landing and every response ``OK``. The unit testbench of the
       command port and parser (``tb/dbf_cmd_port_tb.sv``).
     - pass: bench run ``schedule`` (12 packets of 140 words across loads,
       every status ``OK``, the written sets exact in later beam words); unit
       testbench (1,424 writes and 381 responses, buffer filled to 5 of 5)
   * - R22
     - major
     - A reset just before the clock edge of ``u_coef(k)`` during a write
       clears some address bits while ``csb0`` and ``web0`` are still low,
       and the macro writes a mixed word to another address, which the next
       load sends to the partition. R16 closed this for the SRAMs as then
       built, and the loader at the top is new logic.
     - The registers on the select, address, data, mask and write-enable
       pins of every SRAM have no reset, and the registers that feed them
       clear from the SRAM reset, which asserts only just after a clock
       edge. The rule covers all six SRAMs.
     - The SRAM pin check on all six SRAMs, which also traces every pin
       register's inputs to the registers in front of them and fails on one
       that an unsynchronized reset clears, seen to fail on the RTL before
       the SRAM reset and on two planted faults; bench run ``coef_reset``,
       with a core reset in each of 16 cycles after a coefficient write.
     - pass: bench run ``coef_reset`` on the RTL; SRAM pin check on the
       final netlist of run top-30, all six SRAMs (338 input pins, 228 pin
       registers, 328 registers in front); it failed on 649 pin and
       register pairs of the netlist before the SRAM reset, and both planted
       faults fail in CI on the placed top
   * - R23
     - major
     - After a reset, when the coefficient registers no longer hold slot
       0's set, the schedule is started again. Slot 0 has no earlier slot,
       so no load runs before its first active snapshot, and its words
       leave valid with the wrong coefficients.
     - Starting the schedule counts as a slot boundary. Slot 0's set is
       loaded in slot 0's guard, and ``beam_valid`` stays low after any
       reset until a whole load has ended (the load ends 42 cycles into a
       guard of at least 48).
     - Bench run ``coef_reset``: a core reset in each cycle of a load, then
       a start, and the first valid words match the model.
     - pass: bench run ``coef_reset``, a reset in each cycle 1 to 46 of a
       load
   * - R24
     - minor
     - A clock trunk running north on met5 crosses every horizontal met5
       strap (about 11 pairs at a 150 um pitch) and shorts to them, and
       cutting the straps leaves the middle and east columns fed from one
       edge.
     - The trunk runs north on met4 between the met4 straps, and the
       branches run east on met3 or on met5 tracks between the straps.
     - Top routing run and signoff grid and ir.
     - pass for the shorts and the feed: run top-16 is routed with no short,
       and sign-off's grid, ir (0.11% on ``vccd1``) and LVS pass; the
       router chose the trunk's layers, which were not checked against
       met4
