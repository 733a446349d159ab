Landshut-DBF specification
==========================

Landshut-DBF is the digital beamformer of a crosslink terminal. It takes
sixteen antenna elements from the front end, calibrates and aligns them, and
forms four independent beams, one for each scheduled peer. It runs at
82.5 MHz in sky130 (sky130_fd_sc_hd) and is built as two levels: the top level
``dbf_top`` holds the PLL, the two alignment SRAMs and the shared logic, and
four copies of the hardened partition ``dbf_beam`` each form one beam with
their own coefficient SRAM.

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
#. The aligned beat is broadcast on a 32-bit bus, with its pair index and a
   valid, to the four partitions through one ``dbf_port_stage`` each.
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
pointing set for every beam in every slot. Configuration arrives in-band on
the command stream and is decoded by ``dbf_cmd``.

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
are written and broadcast, but the rest of it is dropped, and a snapshot that
starts without ``elem_first`` is dropped whole until the next ``elem_first``.
Each framing error adds one to ``FRAME_ERRORS``. A run of beats without
``elem_first`` outside a snapshot counts once, at its first beat, so a gap
inside a snapshot followed by the rest of its beats counts two errors. The
sample counter advances by one for every snapshot that starts, aborted or
not.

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
valid word after any of these events is computed from fresh samples.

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
   * - ``u_align_a``, ``u_align_b`` (top)
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - port 0 writes every beat; port 1 reads one lane
   * - ``u_coef`` in each ``dbf_beam``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - port 0 only: coefficient writes and slot loads; port 1 deselected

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

The coefficient SRAM holds 16 pointing sets of 32 words. Element ``e`` of set
``s`` has a 64-bit record in words ``32 s + 2 e`` (bits 31:0) and
``32 s + 2 e + 1`` (bits 63:32):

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

A slot load copies the 32 words of one set into the partition's coefficient
registers. It starts when ``slot_load`` reaches the partition's input
register, reads one word a cycle on port 0, and has written the last
coefficient register 34 cycles later. The top never sends a coefficient write
to a partition while it loads: ``dbf_sched`` holds the command stream
instead, for at most 36 cycles.

A set must not be written while the running schedule uses it for that beam,
since a load that meets the rewrite would mix old and new words. Write a
spare set and then change the schedule entry, which takes one write. The top
refuses a coefficient write to the set that a beam has loaded for the current
slot while the schedule runs, and answers it with status ``IN_USE``.

SRAM contents are undefined at power-up and kept over either reset. The
registers that drive an SRAM's address, data and mask pins have no reset, and
those that drive its chip select and write enable have none either: a reset
turns their next value into "no access", so the pins only change just after a
clock edge. An access that was registered before a reset began therefore
completes with its own address and data, and no word that the reset does not
target is changed.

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
It is taken from a leaf of the top's tree that is balanced to the mean clock
arrival at the port registers, so a neighbor sees the edge from which the
port budgets count. Two root muxes (``dbf_clock_mux``) select ``test_clk``
for the core domain and the reference domain when ``test_mode`` is high.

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
synchronizers settle. For ``core_rst_n``, three core cycles let the SRAM
control registers go to "no access" and clear the reset synchronizers of the
top and of every partition. A shorter pulse still resets every register but
the SRAM control registers; it is not tested.

During a core reset ``elem_ready``, ``cmd_ready``, ``beam_valid`` and
``rsp_valid`` are low, with no clock needed. No port accepts a transfer while
the logic behind it is in reset. After a reset the registers take their reset
values (see the interface specification), the schedule is stopped, and beam
words stay invalid until ``31 + FD_TAPS - 1`` snapshots have been written and
the schedule has been started by command. The first command packet after a
core reset is discarded to bring the parser back in step (see the interface
specification).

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
synchronizer is on a chain of at most 1,000 flops. Each level has four
chains. The top's pins ``scan_in[19:0]`` and ``scan_out[19:0]`` carry chains
0 to 3 of the top and chains ``4k + 4`` to ``4k + 7`` of ``u_beam(k)``. Chains
are stitched by location, with a lockup latch where a chain crosses from one
clock branch to another.

In ``test_mode`` every asynchronous reset bypasses its synchronizer: the core
reset of both levels, each partition's ``rst_n`` included, follows the
``core_rst_n`` pin, and the reference domain follows ``ref_rst_n``. A flop of
a reset synchronizer on a chain therefore never clears the chains during
shift.

Floorplan and clocking
----------------------

The top is a rectangle of 1,790 x 2,910 um, with its origin at the
southwest corner. The four partitions stand in one column on the east side,
``u_beam0`` in the south to ``u_beam3`` in the north, with 40 um channels
between them. The shared logic fills a column about 719 um wide on the west,
so data flows from the element pins on the west edge through calibration,
alignment and broadcast to the partitions and the beam pins on the east edge.

.. list-table:: Top-level placement
   :header-rows: 1

   * - object
     - place (um)
   * - ``u_pll``
     - (25, 25), 25 um halo, southwest corner
   * - ``u_beam0`` to ``u_beam3``
     - x 719 to 1,749; y from 20 in steps of 727 (687 high, 40 um channels)
   * - ``u_align_a``
     - orientation N, x about 40 to 520, y about 900 to 1,298
   * - ``u_align_b``
     - orientation FS, x about 40 to 520, y about 1,610 to 2,008
   * - element pins
     - west edge, around y = 1,450
   * - east strip
     - x 1,749 to 1,790, rows along the whole east edge for port buffers
   * - cmd and rsp pins
     - east edge, over about 150 um around the beam2-beam3 channel
   * - ref_clk, test_clk, core_clk_out, resets, test pins
     - south edge, just east of the PLL halo
   * - vdda_pll, vssa_pll
     - south edge below the PLL

The south part of the column holds the PLL, ``dbf_ref_ctrl``, the root muxes
and beam0's port stage. The band between the two alignment SRAMs (about
310 um high) holds ``dbf_elem_in``, ``dbf_calib``, ``dbf_power_acc``, the read
addressing, the read capture and the broadcast source. Port 1 of each SRAM
faces that band, and the write path, a full cycle, runs round the SRAMs' west
sides. The north part holds ``dbf_cmd``, ``dbf_regs``, ``dbf_sched`` and
beam3's port stage. Channels have no rows and carry wires only.

East of each alignment SRAM the column has no rows from the SRAM's halo to
60 um short of the partition column (x 530 to 659). That strip carries the
wires that pass the SRAM, and the 60 um of rows beside the partitions hold
the port stages of ``u_beam1`` and ``u_beam2``, whose pins lie level with the
SRAMs. The column is 159 um wider than first planned for this strip, because
with rows up to the partitions the placer filled them with the schedule
table and the global route overflowed there.

The PLL's halo is free of cells and signal wires, and no core strap crosses
the PLL or its halo. Its four signal pins are reached by straight wires
across the halo, each in its own corridor, and the analog supply runs in wide
met4 and met5 wires from the south pins to the PLL's supply pins.

The partition is about 1,030 x 687 um (1.5:1). Its SRAM stands in the
northeast corner, 15 um inside the north and east core edges, so that the
tie wires of its deselected port 1 can reach the pins on its north and east
sides. That strip holds no rows. History registers are in the west strip
beside the broadcast pins, the lanes run west to east along the south strip
under the SRAM, and the sum and output registers are in the southeast beside
the beam pins.

The clock root is the root mux beside the PLL. The top's tree runs a trunk
north along the east side of the column on met4 and met5, with taps to each
partition's ``clk`` pin (west edge, mid-height) and to the column's three
parts. Each partition's own tree is built from its ``clk`` pin, and the top
delivers the clock to each partition pin early by that partition's own
insertion delay, so that flops of both levels meet.

Power
-----

The core supply is ``vccd1`` and ``vssd1``. The top has met1 rails in the
west column and the east strip, met4 vertical straps outside the partitions
and SRAMs, and met5 horizontal straps over the whole die but the PLL region.
The met5 straps land on the partitions' met4 strap pins and on the
north-south met4 sides of every SRAM ring, which is why the alignment SRAMs
stand in orientations N and FS. The partition has met1 rails and met4
vertical straps, which are its supply pins, and it exports its SRAM's met4
ring sides as supply pins too, since the SRAM's inner ring is enclosed by
met3 and met4 obstructions. The PLL has its own pair, ``vdda_pll`` and
``vssa_pll``.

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
     - 32 reads + 2 cycles of read latency
     - 34 cycles
   * - load start
     - pair 0 of guard snapshot 1
     - 8 cycles into the guard
   * - load end
     - 8 + 34
     - 42 cycles into the guard, before 48
   * - free cycles for coefficient writes
     - 8 x SLOT_LEN - 36, at the smallest slot of 8 snapshots
     - 28 of 64 cycles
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
     - port stage register, top wire and buffer
     - 4.0 ns outside
   * - partition output budget
     - top's 6.1 ns + east buffer and wire
     - 6.5 ns outside
   * - partition utilization
     - cell area over core area outside the SRAM and its halo
     - 50% (about 69% counted with the SRAM)

Outline
~~~~~~~

The outline follows from the routed cell area at RTL freeze. The routed
partition of run beam-route-2 holds 203,405 um2 of cells and 5,879 um2 of taps,
209,284 um2 in all, in 349,917 um2 of rows, which is 59.8% of its free core.
At the specification's 50% the rows must cover 418,568 um2. The SRAM, its
halo and the strips that hold no rows take 322,784 um2 of the present core
(1,009.88 x 666.12 um less the rows), and they stay the same in a larger core,
so the core must be 741,352 um2. With the same margins of about 10 um and
the 1.5:1 aspect, that gives the partition outline below.

.. list-table:: Outline at 50% utilization
   :header-rows: 1

   * - level
     - built and routed now
     - outline from the routed cell area
   * - ``dbf_beam`` die
     - 1,030 x 687 um (707,610 um2)
     - 1,080 x 720 um (777,600 um2)
   * - ``dbf_beam`` core
     - 1,009.88 x 666.12 um
     - 1,059.88 x 699.12 um (740,984 um2, 50.04%)
   * - ``dbf_top`` die
     - 1,790 x 2,910 um (5,208,900 um2)
     - 1,840 x 3,042 um (5,597,280 um2)

The top's rectangle keeps the column of 719 um that its global route needed,
the east strip of 41 um and the 40 um channels, and takes the new partition:
719 + 1,080 + 41 um wide, and 20 + 4 x 720 + 3 x 40 + 22 um high. Both levels
are still built at the present outline, so the partition's utilization stays
above 50% until it is rebuilt at the new one.
