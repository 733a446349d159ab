Landshut-DBF specification
==========================

Landshut-DBF is the digital beamformer of a crosslink terminal. It takes
sixteen antenna elements from the front end, calibrates and aligns them, and
forms four independent beams, one for each scheduled peer. It runs at
82.5 MHz in sky130 (sky130_fd_sc_hd) and is built as two levels. The top
level ``dbf_top`` holds the PLL, all six SRAMs (two alignment SRAMs and one
coefficient SRAM per beam) and the shared logic. Four copies of the hardened
partition ``dbf_beam`` each form one beam and hold logic only.

The ports, registers and command packets are given in the interface
specification (Landshut-DBF interface). This document describes how the
design works and how you use it.

Data flow
---------

The front end delivers one snapshot of sixteen complex samples every eight
cycles, two elements a cycle, on the 32-bit valid/ready element stream. Beat
``p`` (pair ``p``, 0 to 7) carries element ``2p`` in bits 15:0 and element
``2p+1`` in bits 31:16. Each element is 8-bit I in the low byte and 8-bit Q in
the high byte, in two's complement. ``elem_first`` marks pair 0.

The stream passes through these steps:

#. ``dbf_elem_in`` registers each beat, checks the framing and keeps the
   sample counter, which counts snapshots since reset.
#. ``dbf_calib`` multiplies both elements of the beat by their complex
   calibration gains, then rounds and saturates the products to 8-bit I and Q.
#. ``dbf_align`` writes the calibrated beat into both alignment SRAMs at word
   ``{sample[4:0], p}``. One cycle later it reads the even element of pair
   ``p`` from SRAM A and the odd one from SRAM B, each at
   ``{sample - DELAY[e], p}``, so that every element has its own alignment of
   0 to 31 samples.
#. The aligned beat is broadcast on a 32-bit bus, with its pair index, a
   valid and each beam's slot enable, to the four partitions through one
   ``dbf_port_stage`` each.
#. Each partition keeps the last ``FD_TAPS`` samples of every element. Lane 0
   takes the even element of each pair and lane 1 the odd one. Per element a
   lane applies a real ``FD_TAPS``-tap fractional-delay (FD) filter to I and
   Q, then multiplies by the element's complex weight, and accumulates the
   eight results of the snapshot.
#. The two lane sums are added, rounded and saturated to 12-bit I and 12-bit
   Q, and leave on the partition's ``beam_data`` with ``beam_valid``, once a
   snapshot.

``dbf_power_acc`` measures the power of every element in parallel, from the
raw samples, and ``dbf_sched`` runs the 64-slot schedule that chooses a
pointing set for every beam in every slot. In the guard time of each slot the
loader of each beam, ``dbf_coef_load``, copies the slot's set from that
beam's coefficient SRAM into the partition's coefficient registers (see
`Coefficient loads`_). Configuration arrives in-band on the command stream,
passes the port registers of ``dbf_cmd_port`` beside the east pins and is
decoded by ``dbf_cmd`` (see `Command stream`_).

Units
~~~~~

.. list-table:: Units
   :header-rows: 1

   * - level
     - unit
     - function
   * - top
     - ``dbf_top``
     - top level, PLL, clock root, six SRAMs, four ``dbf_beam``
   * - top
     - ``dbf_ref_ctrl``
     - reference domain: PLL enable, lock qualification, core reset request
   * - top
     - ``dbf_elem_in``
     - element stream handshake, framing, sample counter
   * - top
     - ``dbf_calib``
     - two complex calibration multipliers, rounding, saturation
   * - top
     - ``dbf_align``
     - alignment SRAM addressing, read capture, broadcast source
   * - top
     - ``dbf_power_acc``
     - 16 power accumulators, window, result registers
   * - top
     - ``dbf_cmd``
     - receive buffer, packet parser, register access, response register
   * - top
     - ``dbf_cmd_port``
     - command and response registers beside the east pins, with a
       two-entry skid buffer
   * - top
     - ``dbf_regs``
     - gains, alignments, power window, status, error counters
   * - top
     - ``dbf_sched``
     - 64-slot table, slot sequencer, load requests, hold of coefficient
       writes
   * - top
     - ``dbf_coef_load``
     - one per beam: coefficient writes into ``u_coef(k)``, slot loads from
       it, and the partition's coefficient port
   * - top
     - ``dbf_port_stage``
     - one per beam: broadcast and slot enable register, and the
       partition's reset synchronizer
   * - partition
     - ``dbf_beam_hist``, ``dbf_beam_coef``
     - sample history, coefficient registers
   * - partition
     - ``dbf_beam_lane``, ``dbf_beam_sum``
     - FD filter and complex weight (two lanes), lane sum, rounding, output
       register

SRAMs, clock gates, clock muxes and synchronizers stand behind one wrapper
each: ``dbf_align_ram``, ``dbf_coef_ram``, ``dbf_clock_gate``,
``dbf_clock_mux``, ``dbf_sync`` and ``dbf_reset_sync``.

Framing
~~~~~~~

The eight beats of a snapshot must be accepted on eight consecutive cycles,
starting with pair 0 (``elem_first`` high). Gaps between snapshots are
allowed. A framing error is any of:

* a cycle without a beat (``elem_valid`` low) inside a snapshot,
* ``elem_first`` high on a beat that should be pair 1 to 7,
* ``elem_first`` low on a beat that should be pair 0.

A beat with ``elem_first`` high always starts a new snapshot, so a doubled or
early ``elem_first`` aborts the snapshot in progress and the stream is in step
again at once. The beats of the aborted snapshot that were already accepted
are written and broadcast. Each framing error adds one to ``FRAME_ERRORS``.

Beats without ``elem_first`` outside a snapshot are dropped, gaps included,
up to the next ``elem_first``, and count one framing error, at the first of
them. They belong to no snapshot. They are not written or broadcast, are not
in ``POWER``, and advance neither the sample counter nor the slot. A gap
inside a snapshot followed by the rest of its beats therefore counts two
errors. The sample counter advances by one for every snapshot that starts,
aborted or not.

After a framing error the history is not clean: beam words stay invalid until
``31 + FD_TAPS - 1`` complete snapshots have been written after it (see
`Word validity`_).

Formats and rounding
~~~~~~~~~~~~~~~~~~~~

Every rounding in the datapath is round half up: add half of the last kept
bit, then shift right arithmetically. Every saturation clamps to the range of
the result's width. ``sat(x, n)`` below clamps ``x`` to
``[-2^(n-1), 2^(n-1) - 1]`` and ``rnd(x, s)`` is ``(x + 2^(s-1)) >> s`` for
``s > 0`` and ``x`` for ``s = 0``.

.. list-table:: Number formats
   :header-rows: 1

   * - quantity
     - width
     - format
   * - element sample I, Q
     - 8
     - signed integer
   * - calibration gain I, Q (``GAIN[e]``)
     - 12
     - signed, 10 fraction bits (1.0 is 1024)
   * - calibrated sample I, Q
     - 8
     - signed integer
   * - FD tap ``h[k]``
     - ``TAP_W``
     - signed, ``TAP_W - 2`` fraction bits
   * - FD output I, Q
     - 12
     - signed, 4 fraction bits
   * - complex weight I, Q
     - 12
     - signed, 10 fraction bits
   * - beam sample I, Q
     - 12
     - signed integer

Calibration of element ``e`` with sample ``(xi, xq)`` and gain ``(gi, gq)``:

* ``ci = sat(rnd(xi * gi - xq * gq, 10), 8)``
* ``cq = sat(rnd(xi * gq + xq * gi, 10), 8)``

The tap width is ``TAP_W = min(12, floor(40 / FD_TAPS))``, which gives 12 bits
at 2 and 3 taps, 10 at 4, 8 at 5 and 6 at 6. The FD filter of element ``e``
at snapshot ``n``, on its aligned samples ``a[n]``, is, for I and Q alike:

* ``f = sat(rnd(sum over k of h[k] * a[n - k], TAP_W - 6), 12)``

so tap 0 multiplies the newest sample. A filter whose taps add up to 1.0
returns the sample with 4 fraction bits. With ``(fi, fq)`` from the filter
and weight ``(wi, wq)``:

* ``pi = fi * wi - fq * wq``
* ``pq = fi * wq + fq * wi``

The products keep full precision (25 bits) and the sums of both lanes over
all sixteen elements are exact. The beam sample is

* ``bi = sat(rnd(sum over e of pi[e], 14), 12)``, and ``bq`` alike,

which leaves unit gain when every filter and weight is 1.0. Beam words go out
with I in bits 11:0 and Q in bits 23:12.

Quantization of the taps
~~~~~~~~~~~~~~~~~~~~~~~~

A tap of ``TAP_W`` bits covers -2.0 to just under 2.0 in steps of
``2^-(TAP_W - 2)``. At 4 taps the step is 1/256 (a worst-case
error of 0.2% of a unit tap); at 2 and 3 taps it is 1/1024, at 5 taps 1/64 and
at 6 taps 1/16. The design is built with ``FD_TAPS = 3``, which the trial
synthesis of the partition chose as the size nearest the estimate of 17,000
cells, so the taps are 12 bits wide (a step of 1/1024) and a clean history
takes 33 snapshots.

Word validity
~~~~~~~~~~~~~

Every snapshot gives one beam word in each partition, but only some are valid.
A word is valid (``beam_valid`` high for its cycle) when all of these hold:

* the schedule runs and the beam is enabled in the current slot,
* the snapshot is not one of the slot's first ``GUARD_LEN`` (guard) snapshots,
* the snapshot and the ``31 + FD_TAPS - 1`` snapshots before it were written
  whole, with no framing error and no reset between them,
* its eight beats reached the partition on eight consecutive cycles.

``dbf_sched`` decides the first three for each beam and each snapshot and
sends the result on the partition's ``slot_enable``, which travels with every
broadcast beat. The partition takes ``beam_valid`` as the AND of
``slot_enable`` over the eight beats. ``bcast_valid`` keeps updating the
history in guard snapshots and while the history is not clean, so the first
valid word after any of these events is computed from fresh samples. The
guard rule also keeps every valid word clear of a coefficient load, including
the first load after a reset (see `Coefficient loads`_).

Latency
-------

Latency is counted from the cycle in which pair 0 of a snapshot is accepted
at the west pins (``elem_valid`` and ``elem_ready`` high) to the cycle in
which its beam word is on the east pins, for an element with zero alignment.
It is 24 cycles for every valid word. An element with alignment ``d`` adds
``8 d`` cycles, which ranging removes.

.. list-table:: Pipeline
   :header-rows: 1

   * - stage
     - unit
     - cycles
   * - input register
     - dbf_elem_in
     - 1
   * - calibration products; sum, rounding and saturation
     - dbf_calib
     - 2
   * - SRAM write; read one cycle later; read capture
     - dbf_align
     - 3
   * - broadcast source register
     - dbf_align
     - 1
   * - port stage register
     - dbf_port_stage
     - 1
   * - partition input register
     - dbf_beam
     - 1
   * - history and coefficient selection; tap products; tap sum and rounding
     - dbf_beam_hist, dbf_beam_lane
     - 3
   * - weight products; weight sums
     - dbf_beam_lane
     - 2
   * - pairs 1 to 7 of the snapshot
     -
     - 7
   * - lane accumulation; lane sum, rounding and saturation
     - dbf_beam_sum
     - 2
   * - partition output register, which drives the east pin
     - dbf_beam_sum
     - 1
   * - total
     -
     - 24

The limit is 28 cycles. The four spare cycles are kept for stages that the
layout may still need. SRAM read data is registered before any logic, because
the macros give it after the falling edge of the clock.

Memories
--------

.. list-table:: SRAMs
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``u_align_a``, ``u_align_b`` (top, behind ``dbf_align_ram``)
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - port 0 writes every beat; port 1 reads one lane
   * - ``u_coef0`` to ``u_coef3`` (top, one per beam, behind
       ``dbf_coef_ram``)
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - port 0 only: coefficient writes and slot loads; port 1 tied off

Each alignment SRAM holds 256 words of 32 bits, which is 32 snapshots of the
whole array. Both are written alike on port 0 with the calibrated beat at
``{sample[4:0], p}``. Port 1 of SRAM A reads the even element (bits 15:0) and
port 1 of SRAM B the odd element (bits 31:16) of pair ``p`` at
``{(sample - DELAY[e])[4:0], p}``. The read of pair ``p`` is issued one cycle
after its write, so in a well-framed stream the word being written belongs to
pair ``p + 1`` and the two ports never meet on one word. A word written 31
samples ago is overwritten only at the next write of that pair, eight beats
later. Only a framing error (two pair-0 beats in a row with alignment 31) can
put the port-1 read on the port-0 write address of the same cycle. That read
is deselected, and its beat goes out with ``bcast_valid`` low.

Coefficient SRAM ``u_coef(k)`` holds the 16 pointing sets of beam ``k``, 32
words each. ``dbf_coef_ram`` ties port 1 off (``csb1`` high, ``clk1`` and
``addr1`` low), and ``wmask0`` is tied to 1111, so every write is a whole
word.
Element ``e`` of set ``s`` has a 64-bit record in words ``32 s + 2 e`` (bits
31:0) and ``32 s + 2 e + 1`` (bits 63:32):

.. list-table:: Coefficient record
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - weight I
   * - 23:12
     - weight Q
   * - ``24 + TAP_W (k + 1) - 1`` : ``24 + TAP_W k``
     - tap ``k``, for ``k`` = 0 to ``FD_TAPS - 1``
   * - remaining high bits
     - unused, written as 0

Coefficient loads
~~~~~~~~~~~~~~~~~

Each slot begins with ``GUARD_LEN`` guard snapshots. At pair 0 of guard
snapshot 1, ``dbf_sched`` starts a load of the slot's set for every beam.
Starting the schedule counts as a slot boundary: the first snapshot that
starts after ``SCHED_RUN`` is written to 1 is snapshot 0 of slot 0, and slot
0's set is loaded in slot 0's own guard like that of any other slot.

The load request reaches all four loaders at once, each with its beam's set
``s``. ``dbf_coef_load`` reads the 32 words of the set from port 0 of
``u_coef(k)``, one a cycle, captures each word in a register beside the SRAM
and drives it on the partition's coefficient port. The partition registers
the word once more and writes it into the coefficient register that
``coef_index`` names. The table counts cycles from cycle ``a``, in which pair
0 of guard snapshot 1 is accepted at the west pins. That beat reaches the
partition input register in ``a + 9``, like every beat.

.. list-table:: Load of set s, word w (0 to 31)
   :header-rows: 1

   * - cycle
     - unit
     - event
   * - ``a + 1``
     - ``dbf_elem_in``, ``dbf_sched``
     - the beat is registered and the load is decided
   * - ``a + 2`` to ``a + 6``
     - ``dbf_sched``
     - decision pipeline, cleared when ``SCHED_RUN`` is 0
   * - ``a + 7``
     - ``dbf_sched``
     - load request to the four loaders, one cycle
   * - ``a + 8 + w``
     - ``dbf_coef_load``
     - SRAM pin registers hold the read of address ``32 s + w``
   * - ``a + 9 + w``
     - ``u_coef(k)``
     - the macro latches the read, data valid after the falling edge
   * - ``a + 10 + w``
     - ``dbf_coef_load``
     - capture register drives ``coef_valid``, ``coef_index = w`` and
       ``coef_data``
   * - ``a + 11 + w``
     - ``dbf_beam``
     - partition input register
   * - ``a + 12 + w``
     - ``dbf_beam_coef``
     - coefficient register of word ``w`` written (element ``w / 2``,
       record bits 31:0 for even ``w`` and the high bits for odd ``w``)

The first coefficient register changes in ``a + 12`` and the last in
``a + 43``, so a load takes 36 cycles from its request. Port 0 is busy with
the reads from ``a + 8`` to ``a + 39``, and ``coef_valid`` is high for 32
consecutive cycles, ``a + 10`` to ``a + 41``.

The guard holds the load with a margin. With snapshots back to back, pair 0
of guard snapshot 0 reaches the partition in ``a + 1``, so the load ends 42
cycles into the guard. A gap between snapshots only adds to the margin. The
first snapshot that can give a valid word is snapshot ``GUARD_LEN``. With the
shortest guard of 6 snapshots its pair 0 is accepted in ``a + 40`` at the
earliest and selects its coefficients at the partition in ``a + 49``, six
cycles after the load has ended. The last active snapshot of the slot before
selects its last coefficients at the partition in ``a`` at the latest, 12
cycles before the first register changes. A framing error inside the guard
can't shorten it, since it leaves the history unclean for 33 whole snapshots.
Loads are at least one shortest slot (8 snapshots, 64 cycles) apart and keep
port 0 for 32 cycles, so they never overlap.

Writing 0 to ``SCHED_RUN`` cancels a load that is still in the decision
pipeline, and its hold of coefficient writes ends at once. A load whose
request has gone out runs to its end. A request that reaches a loader while
it still loads, which only a stop and a restart within 36 cycles can cause,
restarts the loader at word 0 of the new set, and the new load runs whole.

After either reset the schedule is stopped. The coefficient registers have no
reset and keep what they held, which no valid word uses. Once the schedule is
started, the first word that can be valid belongs to snapshot ``GUARD_LEN`` of
slot 0 or later, and the load of slot 0 has ended before that snapshot
selects its coefficients. So after any reset ``beam_valid`` stays low until a
whole load has ended, and the first valid words use the set that ``SCHED[0]``
named when slot 0 started. The first valid word leaves the east pins in
``a + 64`` at the earliest.

Coefficient writes
~~~~~~~~~~~~~~~~~~

A coefficient data word that the parser passes on in cycle ``v`` reaches
``dbf_sched`` in ``v + 1`` and the loader's SRAM pin registers in ``v + 2``,
and the macro writes it in ``v + 3``. To keep writes off port 0 during a load,
``dbf_sched`` raises its hold from ``a + 2`` to ``a + 37``, and the parser
passes on no coefficient word from ``a + 4`` to ``a + 39``. That leaves two
cycles of margin at each end of the reads. While the hold stands, the parser
takes no coefficient data word and the command stream waits in the receive
buffer (see `Command stream`_). Words for other registers go on.

The hold lasts 36 cycles of every slot, and every other cycle of the slot is
free for coefficient writes. That is 28 of 64 cycles at the smallest slot,
and 12 cycles even within the shortest guard. Should a write and a load meet
at a loader, the load goes first and the write is dropped, but the hold never
lets this happen.

A coefficient write takes effect at the next load of its set. A set must not
be written while the running schedule uses it for that beam, since a load
that meets the rewrite would mix old and new words. Write a spare set and
then change the schedule entry, which takes one write. The top refuses, with
status ``IN_USE``, a coefficient write to the set that ``SCHED[k]`` of the
running slot ``k`` names for that beam, enabled or not. A word passed on from
``c + 4``, where pair 0 of the slot's first snapshot is accepted at the west
pins in ``c``, is checked against that slot's sets, and one passed on earlier
may be checked against those of the slot before.

SRAM pins and resets
~~~~~~~~~~~~~~~~~~~~

SRAM contents are undefined at power-up and kept over either reset. On all six
SRAMs the registers that drive the chip select, address, data, write-enable
and any untied mask pins have no reset. The registers with a reset that feed
them (the loaders' and the alignment's requests, the slot's schedule entry and
the alignments) are cleared by the SRAM reset, a register that takes the core
reset at every rising edge of ``core_clk``. A reset therefore reaches them only
just after a clock edge, and the inputs of the pin registers never move near
one. At the first edge in reset the pin registers take the access that was
already requested, and at the second they take "no access". An access that was
in the pin registers or requested when a reset began completes with its own
address and data, and no word that the reset does not target is changed. A
coefficient write that is still in ``dbf_cmd`` or ``dbf_regs`` when a reset
begins is lost with its packet, and one that ``dbf_sched`` has requested is
written. A load stops at once at the loader's output and in the partition, and
its SRAM reads end one cycle later. In test mode the SRAM reset follows the
pin, as the core reset does.

Command stream
--------------

Every command and response port is registered in ``dbf_cmd_port``, in the
east strip beside its pin. The parser sits in the west column, about 1.6 mm
away across the partition column, and the nets between them run from
register to register. Because the parser's ready can't reach the pins in the
same cycle, ``dbf_cmd_port`` sends words over a credit link to a receive
buffer in front of the parser.

``dbf_cmd_port`` takes a word at the pins in every cycle in which
``cmd_valid`` and ``cmd_ready`` are high. ``cmd_ready`` is a register. The
word goes into the hold entry, which drives the link, or, when the hold entry
can't send, into the skid entry. ``cmd_ready`` falls only when the skid entry
is full, and rises one cycle after the skid word has moved to the hold entry.
The hold entry sends its word only when its registered copy of the link
credit is high, and every cycle with ``link_valid`` high carries one word.

``dbf_cmd`` registers each link word on entry and writes it into the receive
buffer, which holds five words and gives its head to the parser. It raises
the credit only while the buffer has room for every word that can still
arrive. A credit decided in cycle ``n`` lands a word in the buffer in
``n + 5``:

.. list-table:: Round trip of the credit
   :header-rows: 1

   * - cycle
     - event
   * - ``n``
     - ``dbf_cmd`` decides the credit from the buffer's room after this
       cycle's write and read
   * - ``n + 1``
     - credit register in ``dbf_cmd``
   * - ``n + 2``
     - credit register in ``dbf_cmd_port``
   * - ``n + 3``
     - ``link_valid`` and the word from the hold entry
   * - ``n + 4``
     - entry register in ``dbf_cmd``
   * - ``n + 5``
     - the word is in the receive buffer

When ``dbf_cmd`` decides in cycle ``n``, the credits of ``n - 3`` to ``n`` can
still bring four words, so the credit is high only while at least four
entries are free. The fifth entry is the one that the parser reads from, and
it lets a word a cycle flow with the buffer holding one word. A buffer of four
would also lose no word, but it would cut the rate.

A word taken at the pins in cycle ``t`` is in the hold entry in ``t + 1``, in
the entry register of ``dbf_cmd`` in ``t + 2`` and at the head of the buffer
in ``t + 3``, where the parser takes it at the earliest. The parser passes a
data word on to the registers in the cycle after it takes it. That is four
cycles after the word moved at the pins on an idle stream, and two cycles
before the status word of a packet that ends with it. The response leaves
the parser from a register and is registered once more in ``dbf_cmd_port``,
which drives ``rsp_valid`` and ``rsp_data``. The interface specification gives
the timing at the pins.

The parser stalls for one cycle after a ``READ`` header that has ``LENGTH`` 0
and ``cmd_last``, and while a coefficient data word would meet a load. During
a stall the buffer fills, the credit falls, and the last words in flight wait
in the hold and skid entries. At most seven words are then between the pins
and the parser (five in the buffer, two in the entries), and none is lost.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``core_clk``
     - ``u_pll/clk_out`` through the root mux
     - 12.12 ns
     - all but the reference controller
   * - ``ref_clk``
     - pin, south
     - 48.48 ns
     - ``dbf_ref_ctrl`` and the PLL reference, asynchronous to core_clk
   * - ``test_clk``
     - pin, south
     - 40.0 ns
     - every register in scan shift, through the root muxes

The PLL multiplies ``ref_clk`` by 4. ``core_clk_out`` (south) carries the
core clock to the chip's neighbors, which capture the block's outputs on it.
It is taken from a leaf of the top's tree that leads the mean clock arrival
at the port registers by 0 to 0.3 ns at every corner, and the port
constraints allow for that lead, so a neighbor sees the edge from which the
port budgets count. Its latency at each corner is in the integration notes
(Landshut-DBF integration notes). Two root muxes (``dbf_clock_mux``) select
``test_clk`` for the core domain and the reference domain when ``test_mode``
is high.

Two signals cross from ``ref_clk`` to ``core_clk``: the qualified PLL lock
and the lock-lost flag, each through a two-flop ``dbf_sync``. The core reset
request crosses as a reset, into the asynchronous clear of
``dbf_reset_sync``.

Clock gates (``dbf_clock_gate``, the kit's sdlclkp cell with its test enable
on ``scan_en``) gate the coefficient, history, schedule, configuration and
accumulator registers.

Resets
------

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``ref_rst_n``
     - reference domain, and the core domain through the reset request
     - 4 cycles of ``ref_clk`` (193.9 ns)
   * - ``core_rst_n``
     - core domain of both levels; the PLL keeps running
     - 3 cycles of ``core_clk`` (36.4 ns)

Both resets are active low and asserted asynchronously. ``ref_rst_n`` clears
the reference domain and asserts the core reset request at once, so the core
domain is in reset while ``core_clk`` still runs. The PLL enable is taken low
through three reference-clock registers that have no reset, so the PLL stops
only after the core domain has been in reset for at least two reference
cycles (eight core cycles) and every SRAM access has ended. After release the
controller enables the PLL, waits until ``lock`` has been high for 16
consecutive reference cycles, and then releases the core reset request.
A later loss of lock sets the ``LOCK_LOST`` status flag and leaves the core
running.

``core_rst_n`` resets the core domain alone. The core reset reaches every
core register of both levels asynchronously. Inside the top it is released
through ``dbf_reset_sync`` on ``core_clk``. Each partition's ``rst_n`` comes
from its own ``dbf_reset_sync`` in ``dbf_port_stage``, which takes the top's
core reset, asserts at once and releases two cycles after the top.

The minimum lengths cover these needs. For ``ref_rst_n``, four reference
cycles fill the PLL enable registers with zeros and let both reset
synchronizers settle. For ``core_rst_n``, three core cycles hold at least two
rising edges at any phase. At the first every SRAM takes the access that its
pin registers hold, the pin registers take the last request and the SRAM
reset clears the requests. At the second every SRAM takes that request and
each select register is set to "no access". The third edge falls while the
core reset synchronizer still holds the core in reset, and has each SRAM
latch that "no access", so all six are idle before the core leaves reset.
The registers on the SRAM reset clear at the first edge, and every other
core register clears without a clock. That
includes the valid and state bits added with the coefficient SRAMs and the
command port: the loaders' read flags and ``coef_valid``, the partition's
coefficient input valid, the hold and skid entries, ``link_valid``, the entry
register and receive buffer of ``dbf_cmd``, and the response valids at both
ends. Their data registers have no reset and are never used without a
valid. Both credit registers of the command link reset high, since the
buffer is empty, and both ends are cleared by the same reset, so the link
needs no handshake to restart. A shorter pulse still resets every register
but the SRAM pin registers. It is not tested.

During a core reset ``elem_ready``, ``cmd_ready``, ``beam_valid`` and
``rsp_valid`` are low, with no clock needed. No port accepts a transfer while
the logic behind it is in reset, and every command word in flight between the
pins and the parser is discarded. After a reset the registers take their
reset values (see the interface specification), the schedule is stopped, and
beam words stay invalid until ``31 + FD_TAPS - 1`` snapshots have been written
and the schedule has been started and its first load has ended (see
`Coefficient loads`_). The first command packet after a core reset is
discarded to bring the parser back in step (see the interface specification).

Modes
-----

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - ``func``
     - 0
     - 0
     - core_clk from the PLL, ref_clk
   * - ``shift``
     - 1
     - 1
     - test_clk at 25 MHz on every register

The design is full scan: every register but the first stage of a
synchronizer is on a chain of at most 1,000 flops. There are 21 chains. The
top has five, since its 4,550 to 4,800 scan flops (estimated with the
loaders and the command port) do not fit four, and each partition has four.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - pins
     - level
   * - 0 to 4
     - ``scan_in[4:0]``, ``scan_out[4:0]``
     - ``dbf_top``
   * - ``4k + 5`` to ``4k + 8``
     - ``scan_in[4k+8:4k+5]``, ``scan_out[4k+8:4k+5]``
     - ``u_beam(k)``, its own chains 0 to 3

Chains are stitched by location, with a lockup latch where a chain crosses
from one clock branch to another.

In ``test_mode`` every asynchronous reset bypasses its synchronizer: the core
reset of both levels, each partition's ``rst_n`` included, follows the
``core_rst_n`` pin, and the reference domain follows ``ref_rst_n``. A flop of
a reset synchronizer on a chain therefore never clears the chains during
shift.

Floorplan and clocking
----------------------

The top is a rectangle of 2,388 x 2,404 um, with its origin at the
southwest corner. It has three columns and an east strip, so that data flows
west to east. The west column holds the element pins, calibration, alignment
and broadcast. The middle column holds one coefficient SRAM per beam, and the
east column the four partitions, ``u_beam0`` in the south to ``u_beam3`` in
the north, with 39.76 um channels between them. Row ``k`` of the middle and
east columns belongs to beam ``k``: ``u_coef(k)``, its loader and port stage,
and ``u_beam(k)`` stand at the same height, so all four placements see the
same paths outside the partition. The settings below are in the top's flow
configuration, and the floorplan script finds every object by query.

.. list-table:: Top-level placement
   :header-rows: 1

   * - object
     - place (um)
   * - ``u_pll``
     - (25, 25.16), 25 um halo, southwest corner
   * - west column
     - x 0 to 720
   * - ``u_align_a``, ``u_align_b``
     - x 40, y 617.6 (R0) and 1,314.5 (MX), port 1 facing the band between
       them; no rows east of them but the strip from x 660
   * - ``u_coef0`` to ``u_coef3``
     - x 760 (R0), top edge 4.88 um below the channel line above its
       partition, halo 10 um west and south, 15 um east and up to the
       channel line north
   * - row band ``k``
     - 147 to 152 um of rows under ``u_coef(k)``, from the west column to
       ``u_beam(k)``
   * - ``u_beam0`` to ``u_beam3``
     - x 1,500, y 19.72 in steps of 599.76 (the partition height plus the
       channel, on the met3 pitch)
   * - east strip
     - x 2,340 to the core edge at 2,383.26, rows along the whole east edge
   * - element pins
     - west edge, beside the band between the alignment SRAMs
   * - cmd and rsp pins
     - east edge, around the beam2-beam3 channel, three tracks apart
   * - beam pins
     - east edge, level with each partition's own beam pins
   * - ref_clk, test_clk, core_clk_out, resets, test pins
     - south edge, just east of the PLL halo
   * - vdda_pll, vssa_pll
     - south edge below the PLL

Row band ``k`` lies along the
port-0 pins of ``u_coef(k)`` and holds ``dbf_coef_load(k)``,
``dbf_port_stage(k)`` and the broadcast and slot-enable route to the west
pins of ``u_beam(k)``. The east strip holds ``dbf_cmd_port`` and the port
buffers. The command and configuration nets that cross the east column in a
channel are registered at both ends, in the east strip and in a row band or
the west column, and driven by a sized buffer at the channel's mouth.
Channels have no rows and carry wires only.

Port 1 of each coefficient SRAM is tied off, and its pins lie on the macro's
north and east sides, so the halo on those sides keeps room for the tie
wires.

The PLL's halo is free of cells and signal wires, and no core strap crosses
the PLL or its halo. Its four signal pins are reached by straight wires
across the halo, each in its own corridor, and the analog supply runs in wide
met4 and met5 wires from the south pins to the PLL's supply pins.

The partition is logic only, on met1 to met4, at 1.5:1 (see `Outline`_). Its
west pins (clock, reset, broadcast, slot enable, coefficient port and scan)
lie in the south part of its west edge, facing row band ``k``, and its beam
pins lie on its east edge. The history registers sit beside the broadcast
pins in the southwest, the coefficient registers beside the coefficient
pins, the lanes run west to east, and the sum and output registers sit in
the east beside the beam pins.

The clock root is the root mux beside the PLL. The top's tree runs a trunk
north along the east side of the west column on met4 between the met4
straps, because a north-running met5 wire would cross every met5 strap. From
the trunk one branch runs east through each row band, on met3 or on met5
tracks between the straps, to the clock pin of ``u_coef(k)`` and the ``clk``
pin of ``u_beam(k)``, and taps feed the parts of the west column. The top's
leaf clusters are no larger than the partition's (about 20 sinks within
150 um), and its trunk and branch buffers are sized to keep clock slew within
the sign-off limit at every corner. Each partition's own tree is built from
its ``clk`` pin. The top delivers the clock to each partition pin early by
that partition's own insertion delay, and to each SRAM clock pin at the mean
flop arrival, so that flops and SRAMs of both levels meet.

Power
-----

The core supply is ``vccd1`` and ``vssd1``. The top has met1 rails in its
rows, met4 vertical straps outside the partitions and SRAMs, and met5
horizontal straps over the whole die but the PLL region. The met5 straps land
on the partitions' met4 strap pins and on the north-south met4 sides of all
six SRAM rings, so every SRAM stands in an orientation that keeps those sides
vertical (N, S, FN or FS). The SRAM rings are enclosed by the macros' own met3
and met4 obstructions and can be reached only by via from met5, which is why
the SRAMs stand at the top. The top is fed at the ends of its met5 straps on
the west and east edges, which are its supply pins. The partition has met1
rails and met4 vertical straps, which are its supply pins, and its grid is
whole on its own. The PLL has its own pair, ``vdda_pll`` and ``vssa_pll``.

The static drop limit of 3% per core rail is shared out between the levels,
since their drops add: 1.0% inside a partition and 2.0% at the top. The top's
analysis counts 8 mW for each of the six SRAMs. The PLL supply is held to a
static drop of 2% at 3 mA (5.4 mW at 1.8 V).

Sizes and margins
-----------------

.. list-table:: Derived figures
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - snapshot rate
     - 82.5 MHz / 8 cycles
     - 10.3125 MSps
   * - slot load
     - request, pin register, SRAM, capture, partition input and
       coefficient register, 32 words one a cycle
     - 36 cycles from the request
   * - load end
     - pair 0 of guard snapshot 1 at the partition (8 cycles into the
       guard), plus 34
     - 42 cycles into the guard, before 48
   * - hold of coefficient writes
     - the reads on port 0 (32 cycles) and two cycles either side
     - 36 cycles a slot
   * - free cycles for coefficient writes
     - 8 x SLOT_LEN - 36, and 8 x GUARD_LEN - 36 within the guard
     - 28 of 64 cycles at the smallest slot, 12 within the shortest guard
   * - receive buffer
     - four words in flight in the credit's round trip, plus the head
     - 5 words
   * - command path
     - hold entry, link, entry register
     - 3 cycles from the pins to the parser
   * - clean history
     - 31 samples of alignment + ``FD_TAPS - 1`` older samples
     - 33 snapshots at 3 taps
   * - alignment SRAM depth
     - 32 snapshots x 8 pairs
     - 256 words
   * - coefficient SRAM depth
     - 16 sets x 16 elements x 2 words
     - 512 words
   * - clock insertion budget
     - 0.5 root mux + 3.0 top tree + 2.0 partition
     - 5.5 ns of 6.0 ns
   * - partition input budget
     - port stage or loader register, top wire and buffer
     - 4.0 ns outside
   * - partition output budget
     - top's 6.1 ns + lead of ``core_clk_out`` + east buffer and wire
     - 6.8 ns outside
   * - static drop
     - 1.0% partition + 2.0% top
     - 3% per core rail
   * - top scan chains
     - 4,550 to 4,800 scan flops (estimate) at 1,000 a chain
     - 5 chains

Outline
~~~~~~~

The partition holds logic only, so its outline follows from its cell area
alone. Utilization is the standard-cell area, taps included and fill and
decap excluded, over the core area, and the specification's figure is 50%.
The core area is therefore twice the routed standard-cell area. At 1.5:1 the
core is ``sqrt(1.5 A)`` wide and ``sqrt(A / 1.5)`` high for a core area
``A``, each rounded up to the placement site and row, and the die adds the
core margin on every side.

The outline is taken from the routed cell area of the partition at RTL
freeze. The first full pass gave 209,284 um2 of cells and taps without the
SRAM, so the core must cover 418,568 um2, which at 1.5:1 is about
792 x 528 um. The core is 819.72 x 535.84 um (439,239 um2) in an
840 x 560 um die, a little larger, so that the clock tree, the repairs and
the hold buffers stay inside 50%. Run beam-route-3 fills it to 47.7%. The
top's rows follow from it, since each row of the middle and east columns is
one partition high plus a channel.

.. list-table:: Outlines
   :header-rows: 1

   * - level
     - die
     - area
   * - ``dbf_beam``
     - 840 x 560 um
     - 470,400 um2 (core 439,239 um2)
   * - ``dbf_top``
     - 2,388 x 2,404 um
     - 5,740,752 um2

Verification
------------

The self-checking testbench of the top (``tb/dbf_top_tb.sv``) drives both
levels together from generated cases and compares every beam word, response
and status with the reference model. The table names the bench run that
covers each reset case and each hazard of the coefficient and command paths.

.. list-table:: Bench runs for resets and the changed paths
   :header-rows: 1

   * - case
     - bench run
   * - core reset alone, in mid-traffic, and an access in the first cycle
       after it ends
     - ``reset_core``
   * - reference reset alone, in mid-traffic, with a phase hit and lock loss
       before it, and an access in the first cycle after it ends
     - ``reset_ref``
   * - each reset at its minimum length, alone and both together, from a
       random start state and in each core cycle of a reference cycle
     - ``reset_min`` (seeds 1 and 2)
   * - resets in test mode, and the synchronizer bypass
     - ``testmode``
   * - a core reset with ``test_clk`` stopped in mid-snapshot, while beats
       are in the port stages; four partitions that hold one pointing set
       give equal words in every cycle, valid or not
     - ``testmode``
   * - first valid word after each reset and after a framing error
     - ``clean``
   * - back-to-back coefficient-write packets across a load at the shortest
       slot, with ``cmd_valid`` held high; every write lands and every
       response is ``OK``
     - ``schedule``, and the unit testbench of the command port and parser
       (``tb/dbf_cmd_port_tb.sv``)
   * - a core reset in each of 16 cycles after a coefficient write; no other
       word changes
     - ``coef_reset``, and the SRAM pin check on all six SRAMs of the final
       netlist
   * - a core reset in each cycle of a load, then a start; the first valid
       words match the model
     - ``coef_reset``

The last three rows cover findings R21, R22 and R23 of the design review
(Landshut-DBF design review).
