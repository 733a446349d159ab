Landshut-DBF interface
======================

This document gives what you see at the ports of both levels and in the
registers, and the outcome wherever two requests can meet on one address or
resource. How the design works is in the specification (Landshut-DBF
specification).

Top-level ports
---------------

All signal ports are synchronous to ``core_clk`` unless the table says
otherwise. Budgets count from the mean clock arrival over all of the
level's registers on that clock, in the ``func`` mode. The constraints refer
each budget to the register clock pin nearest that mean.

.. list-table:: dbf_top ports
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``elem_valid``
     - in
     - 1
     - west
     - element beat valid
   * - ``elem_first``
     - in
     - 1
     - west
     - beat is pair 0 of a snapshot
   * - ``elem_data``
     - in
     - 32
     - west
     - elements ``2p`` (15:0) and ``2p+1`` (31:16), Q in the high byte
   * - ``elem_ready``
     - out
     - 1
     - west
     - low in reset, otherwise high
   * - ``cmd_valid``
     - in
     - 1
     - east
     - command word valid
   * - ``cmd_last``
     - in
     - 1
     - east
     - last word of a packet
   * - ``cmd_data``
     - in
     - 32
     - east
     - command word
   * - ``cmd_ready``
     - out
     - 1
     - east
     - a word moves in a cycle with ``cmd_valid`` high (see `Command flow
       control`_)
   * - ``rsp_valid``
     - out
     - 1
     - east
     - response word valid; always accepted
   * - ``rsp_data``
     - out
     - 32
     - east
     - response word
   * - ``beam_valid``
     - out
     - 4
     - east
     - bit ``k``: beam ``k`` word valid, one cycle per word
   * - ``beam_data``
     - out
     - 96
     - east
     - beam ``k`` in bits ``24k+23:24k``, I in the low 12 bits
   * - ``ref_clk``
     - in
     - 1
     - south
     - PLL reference, 20.625 MHz
   * - ``test_clk``
     - in
     - 1
     - south
     - scan shift clock, 25 MHz
   * - ``core_rst_n``
     - in
     - 1
     - south
     - core reset, active low, asynchronous
   * - ``ref_rst_n``
     - in
     - 1
     - south
     - reference reset, active low, asynchronous
   * - ``core_clk_out``
     - out
     - 1
     - south
     - core clock for the neighbors, balanced to the port registers
   * - ``test_mode``
     - in
     - 1
     - south
     - 1 in scan shift; static in use
   * - ``scan_en``
     - in
     - 1
     - south
     - scan enable, shift mode only
   * - ``scan_in``
     - in
     - 21
     - south
     - chain inputs: 0 to 4 top, ``4k+5`` to ``4k+8`` for ``u_beam(k)``
   * - ``scan_out``
     - out
     - 21
     - south
     - chain outputs, as ``scan_in``
   * - ``vccd1``, ``vssd1``
     - supply
     -
     - grid edges
     - core supply, on the met5 strap ends (west and east)
   * - ``vdda_pll``, ``vssa_pll``
     - supply
     -
     - south
     - PLL supply, 1.8 V, 3 mA

.. list-table:: Top-level budgets (func)
   :header-rows: 1

   * - interface
     - input delay outside
     - output delay outside
     - driver, load
   * - element stream
     - 4.5 ns
     - 4.5 ns
     - buf_2, 10 fF
   * - command and response
     - 6.1 ns
     - 6.1 ns
     - buf_2, 20 fF
   * - beam output
     -
     - 6.1 ns
     - 20 fF

Both streams use valid/ready. A word or beat moves in a cycle with valid and
ready high. A source may raise valid at any time and must hold its word until
it moves.

Partition ports
---------------

``dbf_beam`` is identical in all four placements. Every input but ``rst_n``
and ``scan_en`` goes straight to a register, and every output comes straight
from one.

.. list-table:: dbf_beam ports
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``bcast_valid``
     - in
     - 1
     - west
     - broadcast beat valid: update the history of pair ``bcast_pair``
   * - ``bcast_pair``
     - in
     - 3
     - west
     - pair index of the beat
   * - ``bcast_data``
     - in
     - 32
     - west
     - aligned samples of elements ``2p`` (15:0) and ``2p+1`` (31:16)
   * - ``slot_enable``
     - in
     - 1
     - west
     - with each beat: its snapshot may give a valid word
   * - ``coef_valid``
     - in
     - 1
     - west
     - a coefficient word is on ``coef_index`` and ``coef_data`` in this
       cycle
   * - ``coef_index``
     - in
     - 5
     - west
     - word of the set: element ``coef_index[4:1]``, record bits 31:0 when
       ``coef_index[0]`` is 0 and the high bits when it is 1
   * - ``coef_data``
     - in
     - 32
     - west
     - the word
   * - ``beam_valid``
     - out
     - 1
     - east
     - word valid, one cycle per valid word
   * - ``beam_data``
     - out
     - 24
     - east
     - beam word, I in 11:0 and Q in 23:12, held between words
   * - ``clk``
     - in
     - 1
     - west
     - core clock
   * - ``rst_n``
     - in
     - 1
     - west
     - reset, active low, asserted asynchronously, released on ``clk``
   * - ``scan_en``
     - in
     - 1
     - west
     - scan enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 4
     - west
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - west
     - chain outputs
   * - ``vccd1``, ``vssd1``
     - supply
     -
     - met4
     - vertical straps

The partition's budget is 4.0 ns outside for the west inputs and 6.8 ns
outside for ``beam_valid`` and ``beam_data``, with 0 ns as the hold bound.
``dbf_port_stage`` and ``dbf_coef_load`` of each partition sit in the row
band beside its west pins, and its beam pins lie within 60 um of the top's
east pins, so the outside part of every partition path is the same in all
four placements.

The partition counts a snapshot from a beat with pair 0 to the beat with
pair 7. When pair 7 has passed the pipeline, a word leaves on ``beam_data``,
and ``beam_valid`` is high in that cycle if the eight beats came on eight
consecutive cycles in pair order, each with ``slot_enable`` high. A snapshot
that never reaches pair 7 gives no word. ``beam_data`` keeps its word until
the next one leaves.

A word on the coefficient port is written into the coefficient register that
``coef_index`` names two cycles after it is at the pins. The partition writes
every word that comes with ``coef_valid``, in a load or not. The top sends
words only in loads, 32 on consecutive cycles with ``coef_index`` 0 to 31.
The coefficient registers have no reset and keep their words over a reset.

Command packets
---------------

A packet is one header word and ``LENGTH`` data words, with ``cmd_last`` on
its last word.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - ``OPCODE``
   * - 27:24
     - ``LENGTH``, the number of data words that follow
   * - 23:16
     - ``TAG``, returned in the response
   * - 15:0
     - ``ADDRESS``, a register or coefficient word

.. list-table:: Opcodes
   :header-rows: 1

   * - opcode
     - name
     - length
     - action
   * - 0x0
     - ``NOP``
     - 0
     - answers ``OK``
   * - 0x1
     - ``WRITE``
     - 1 to 15
     - data word ``i`` goes to ``ADDRESS + i``
   * - 0x2
     - ``READ``
     - 0
     - answers with a status word and the register's value

Every packet gets one status word on the response stream, and a ``READ``
that succeeds gets its data word in the cycle after it. On an idle stream the
status word is on the pins six cycles after the packet's last word moved at
the pins. Every cycle in which the parser stalls or still works on earlier
words adds one. A ``NOP`` or ``READ`` with a ``LENGTH`` other than 0 answers
``LENGTH``. The parser takes one packet at a time, so responses come in
packet order.

.. list-table:: Status word
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - ``OPCODE`` of the packet
   * - 27:24
     - ``STATUS``
   * - 23:16
     - ``TAG`` of the packet
   * - 15:0
     - ``ADDRESS`` of the packet

.. list-table:: Status codes
   :header-rows: 1

   * - code
     - name
     - cause
   * - 0
     - ``OK``
     - done
   * - 1
     - ``RESYNC``
     - the first packet after a core reset, discarded
   * - 2
     - ``OPCODE``
     - unknown opcode
   * - 3
     - ``LENGTH``
     - ``cmd_last`` disagrees with ``LENGTH``, or ``WRITE`` with length 0
   * - 4
     - ``ADDRESS``
     - no register there, or the access is not allowed (read-only, write-only)
   * - 5
     - ``VALUE``
     - a value that the register refuses
   * - 6
     - ``IN_USE``
     - a coefficient write to the set that ``SCHED[k]`` of the running slot
       ``k`` names for the beam, enabled or not

Every status but ``OK`` adds one to ``CMD_ERRORS``. For ``RESYNC`` the
other fields of the status word are 0. An unknown opcode, or a packet whose
``cmd_last`` comes late, is dropped up to and including the next ``cmd_last``
before the status word is sent. The data words of a ``WRITE`` take effect one
by one as they arrive, so a packet that ends early keeps the words that came
before its ``cmd_last``. A ``WRITE`` whose ``cmd_last`` comes early does not
write the word that carries it. A refused data word has no effect, and the
other words do. The status is that of the first faulty word, and a word that
should carry ``cmd_last`` and does not answers ``LENGTH``. ``ADDRESS + i``
wraps at 16 bits.

Command flow control
~~~~~~~~~~~~~~~~~~~~

``cmd_ready`` comes from a register beside the pin, in front of a two-entry
skid buffer and a five-entry receive buffer at the parser. A word moves only
in a cycle with ``cmd_valid`` and ``cmd_ready`` high, so no word is taken or
lost while ``cmd_ready`` is low, and you hold your word until it moves. With
the parser free, ``cmd_ready`` stays high and the stream moves one word a
cycle. A word reaches the parser three cycles after it moved at the pins.

The parser stalls for one cycle after a ``READ`` header that has ``LENGTH``
0 and ``cmd_last``, and for up to 36 cycles of every slot while a
coefficient data word would meet a load. When the parser stalls with
``cmd_valid`` held high, the pins still take four words and ``cmd_ready``
falls in the fourth cycle after the stall began. It
rises again in the seventh cycle after the parser takes words again, so it is
low three cycles longer than the stall, 39 cycles at most for a load. The
next word reaches the parser three cycles after the buffered ones.

.. list-table:: Command stream at the pins
   :header-rows: 1

   * - figure
     - cycles
   * - pins to parser, no stall
     - 3
   * - pins to a data word passed on to the registers, idle stream. The
       parser passes a word on in the cycle after it takes it, two cycles
       before the status word of a packet that ends with it.
     - 4
   * - last word of a packet to its status word, idle stream
     - 6
   * - words taken after the parser stalls
     - 4
   * - parser stall to ``cmd_ready`` low
     - 4
   * - parser resumes to ``cmd_ready`` high
     - 7
   * - words held between the pins and the parser at most
     - 7

Registers
---------

Registers are 32 bits wide at 16-bit word addresses. Bits not listed read 0
and ignore writes. Every register takes its reset value at a core reset.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x0000
     - ``ID``
     - R
     - 31:8 ``0xDBF000``, 7:0 ``FD_TAPS``
     - constant
   * - 0x0001
     - ``CTRL``
     - RW
     - 0 ``SCHED_RUN``
     - 0
   * - 0x0002
     - ``STATUS``
     - R
     - 0 ``PLL_LOCK``, 1 ``LOCK_LOST``, 2 ``SCHED_RUNNING``, 3
       ``HISTORY_CLEAN``, 13:8 ``SLOT``
     - see below
   * - 0x0003
     - ``SLOT_CFG``
     - RW
     - 7:0 ``SLOT_LEN``, 15:8 ``GUARD_LEN``, 22:16 ``SLOT_COUNT``
     - 16, 6, 64
   * - 0x0004
     - ``POWER_WINDOW``
     - RW
     - 15:0 snapshots per window, 1 to 65,535
     - 256
   * - 0x0005
     - ``POWER_SEQ``
     - R
     - 15:0 windows closed since reset, wrapping
     - 0
   * - 0x0006
     - ``FRAME_ERRORS``
     - R, write clears
     - 15:0 framing errors, saturating
     - 0
   * - 0x0007
     - ``CMD_ERRORS``
     - R, write clears
     - 15:0 packets answered with a status other than ``OK``, saturating
     - 0
   * - 0x0010 + e
     - ``GAIN[e]``
     - RW
     - 11:0 gain I, 23:12 gain Q
     - I = 1024, Q = 0
   * - 0x0020 + e
     - ``DELAY[e]``
     - RW
     - 4:0 alignment in samples
     - 0
   * - 0x0030 + e
     - ``POWER[e]``
     - R
     - 31:0 sum of ``I^2 + Q^2`` over the last closed window
     - 0
   * - 0x0040 + k
     - ``SCHED[k]``
     - RW
     - for beam ``b``: ``5b+3:5b`` set, ``5b+4`` enable
     - 0
   * - 0x1000 + 0x200 b + w
     - ``COEF[b][w]``
     - W
     - word ``w`` (0 to 511) of beam ``b``'s coefficient SRAM
     - kept

``SLOT_CFG`` refuses, with status ``VALUE``, a ``GUARD_LEN`` under 6, a
``SLOT_LEN`` under ``GUARD_LEN + 2``, and a ``SLOT_COUNT`` of 0 or over 64;
a refused write leaves the register as it was. ``POWER_WINDOW`` refuses 0.
``COEF`` words can't be read back, and a ``READ`` there answers ``ADDRESS``.

A write that the parser passes on in cycle ``v`` is in its register from
``v + 1``. ``SCHED_RUN`` 1, ``SLOT_CFG`` and ``POWER_WINDOW`` apply to every
beat accepted at the west pins from cycle ``v``, and ``SCHED[k]`` to a slot
that starts with a beat accepted from ``v - 1``. A ``READ`` samples its
register in the cycle after the parser takes its header.

``PLL_LOCK`` is the qualified lock of the reference controller and falls
with ``lock``. ``LOCK_LOST`` is kept in the reference domain and cleared only
by ``ref_rst_n``, so it reads 0 for two cycles after a core reset and then
shows the reference domain's flag again. Both reach the core domain through
a two-flop synchronizer. ``SCHED_RUNNING`` is 1 from the snapshot at which
slot 0 begins until ``SCHED_RUN`` is written 0. ``HISTORY_CLEAN`` is 1 once
``31 + FD_TAPS - 1`` whole snapshots have been written since the last framing
error or reset. ``SLOT`` keeps its value after the schedule stops.

Writing 1 to ``SCHED_RUN`` while the schedule is stopped starts it at slot 0
at the next snapshot that starts, which is a slot boundary like any other.
Writing 0 stops it at once. For a write passed on in cycle ``v``,
``slot_enable`` is low for every beam on every beat accepted from cycle
``v - 5``, and no load starts for a guard snapshot accepted from then. While
the schedule runs, the slots 0 to ``SLOT_COUNT - 1`` repeat in turn.
``SLOT_LEN`` and ``GUARD_LEN`` count every snapshot that starts with
``elem_first``, aborted or not. A slot start at which slot + 1 is
``SLOT_COUNT`` or more goes to slot 0. Slot ``k`` begins with ``GUARD_LEN``
guard snapshots. At pair 0 of guard snapshot 1 the top starts a load of each
beam's set from ``SCHED[k]``, slot 0 included, and the load ends 42 cycles
into the guard. After a reset no beam word is valid until the schedule has
been started and slot 0's load has ended.

The first snapshot that starts after a core reset opens the first power
window. A window closes at the first snapshot start at which it holds at
least ``POWER_WINDOW`` snapshots. All sixteen ``POWER`` results and
``POWER_SEQ`` change in the same cycle, three cycles after the beat that
starts the next window was accepted. The window covers
the raw samples of every accepted beat of its snapshots, aborted snapshots
included.

Where requests meet
-------------------

.. list-table:: Outcomes
   :header-rows: 1

   * - requests
     - outcome
   * - port-0 write and port-1 read of an alignment SRAM on one word in one
       cycle
     - only after a framing error. The read is deselected and its beat goes
       out with ``bcast_valid`` low. The write takes place.
   * - port-0 write and port-1 read of an alignment SRAM on different words
     - both take place, and the read returns the word as it was before the
       cycle
   * - coefficient write during a load of the same beam
     - never meet at the SRAM. The parser holds the coefficient data word
       for at most 36 cycles, the stream waits as `Command flow control`_
       gives, and the write then takes place. It takes effect at the next
       load of its set.
   * - coefficient write and a load at one loader in one cycle
     - the schedule never lets this happen. Should it, the load goes first
       and the write is dropped.
   * - coefficient write to the set that ``SCHED[k]`` of the running slot
       ``k`` names for the beam, enabled or not
     - refused with ``IN_USE``, and the SRAM is unchanged. A word passed on
       from ``c + 4``, where pair 0 of the slot's first snapshot is accepted
       at the west pins in ``c``, is checked against that slot's sets, and
       one passed on earlier may be checked against those of the slot
       before.
   * - coefficient write to a set that a later slot uses
     - takes place and takes effect at that slot's load. Software must not
       do this while the schedule runs (see the specification)
   * - command word arriving while the parser stalls
     - taken while ``cmd_ready`` is high and kept in the receive or skid
       buffer, then parsed in order. No word is lost or repeated, and the
       packet's status is as without the stall.
   * - stop and restart of the schedule within a load
     - a load whose request has gone out runs to its end. A new request
       restarts the loader at word 0 of the new set, and the new load runs
       whole.
   * - write to ``SCHED[k]`` while slot ``k`` runs
     - the entry changes at once. The sequencer reads it the next time slot
       ``k`` starts, so the running slot keeps its enable and set.
   * - write to ``SLOT_CFG`` while the schedule runs
     - takes effect at the next slot start
   * - write to ``GAIN[e]`` or ``DELAY[e]`` in mid-snapshot
     - takes effect from the next beat of that element. The order against
       beats is free, so software changes them between schedule runs or in
       guard time.
   * - ``READ`` of ``POWER[e]`` while its window closes
     - returns the old or the new window's figure, whole. Read ``POWER_SEQ``
       before and after the results to know that a set belongs to one window.
   * - ``READ`` of ``FRAME_ERRORS`` or ``CMD_ERRORS`` in the cycle that it
       counts
     - returns the value before the count, and a write that clears it in the
       same cycle wins. A packet's count lands before the next packet's
       words take effect.
   * - beats or command words during a core reset, or during a reference
       reset
     - not taken, since ``elem_ready`` and ``cmd_ready`` are low. Words
       already between the pins and the parser are discarded, a packet cut
       by the reset gets no response, and the beams give no valid word.
   * - a core reset during a coefficient write
     - a write already in the loader's SRAM pin registers, or requested by
       the schedule, completes with its own address and word. A write still
       in the parser or the registers is lost with its packet. No other word
       of any SRAM changes.
   * - a core reset during a load
     - the loader and the partition stop. The coefficient registers keep a
       mix of words, which no valid word uses, since the next start loads
       slot 0's set whole before any valid word.
   * - the first beat after a core reset ends
     - taken in the first cycle that ``elem_ready`` is high, at most four core
       cycles after ``core_rst_n`` rises. The first snapshot is sample 0.
   * - the first command word after a core reset ends
     - taken in the first cycle that ``cmd_ready`` is high. ``cmd_ready``
       rises in the same cycle as ``elem_ready``. The parser drops
       words up to and including the next ``cmd_last`` and answers
       ``RESYNC``, so send a ``NOP`` packet first.
   * - the first access after a reference reset ends
     - the core stays in reset until the PLL has locked and the lock has been
       qualified (16 reference cycles), then behaves as after a core reset
