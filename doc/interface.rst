Interface
=========

Jarvis-GLRT has three interfaces. Range samples enter on the south edge as a
valid/ready stream on the core clock, one detection word per range cell leaves
on the north edge as a second valid/ready stream, and the settings are loaded
through a request/acknowledge register port on its own clock at the west edge.
This document gives everything that can be seen at the ports, so that the block
can be verified from it alone. The arithmetic behind the detection word is in
the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 6 56

   * - port
     - width
     - dir
     - clock
     - edge
     - function
   * - ``clk``
     - 1
     - in
     - (clock)
     - south
     - core clock, 130 MHz (7.692 ns)
   * - ``rst_n``
     - 1
     - in
     - async
     - south
     - core reset, active low
   * - ``smp_valid``
     - 1
     - in
     - ``clk``
     - south
     - a beat is offered
   * - ``smp_ready``
     - 1
     - out
     - ``clk``
     - south
     - the block takes the beat
   * - ``smp_first``
     - 1
     - in
     - ``clk``
     - south
     - first beat of a sweep
   * - ``smp_last``
     - 1
     - in
     - ``clk``
     - south
     - last beat (beat 127) of every pulse line
   * - ``smp_data``
     - 64
     - in
     - ``clk``
     - south
     - two range cells, see `Sample stream`_
   * - ``det_valid``
     - 1
     - out
     - ``clk``
     - north
     - a detection word is offered
   * - ``det_ready``
     - 1
     - in
     - ``clk``
     - north
     - the sink takes the word
   * - ``det_data``
     - 40
     - out
     - ``clk``
     - north
     - detection word, see `Detections`_
   * - ``reg_clk``
     - 1
     - in
     - (clock)
     - west
     - register clock, 50 MHz (20 ns), asynchronous to ``clk``
   * - ``reg_rst_n``
     - 1
     - in
     - async
     - west
     - register reset, active low
   * - ``reg_req``
     - 1
     - in
     - ``reg_clk``
     - west
     - access request
   * - ``reg_write``
     - 1
     - in
     - ``reg_clk``
     - west
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 8
     - in
     - ``reg_clk``
     - west
     - word address
   * - ``reg_wdata``
     - 32
     - in
     - ``reg_clk``
     - west
     - write data
   * - ``reg_ack``
     - 1
     - out
     - ``reg_clk``
     - west
     - access acknowledge
   * - ``reg_rdata``
     - 32
     - out
     - ``reg_clk``
     - west
     - read data, valid while ``reg_ack`` is high after a read
   * - ``test_mode``
     - 1
     - in
     - static
     - east
     - 0 in operation, 1 in scan shift (bypasses the reset synchronizers)
   * - ``scan_en``
     - 1
     - in
     - both
     - east
     - 0 in operation, 1 shifts the scan chains
   * - ``scan_in``
     - 16
     - in
     - both
     - east
     - chain inputs, chains 0 to 14 on ``clk``, chain 15 on ``reg_clk``
   * - ``scan_out``
     - 16
     - out
     - both
     - east
     - chain outputs, same clocks as ``scan_in``

In operation ``test_mode`` and ``scan_en`` are held at 0. ``scan_out`` is low
in the RTL, because the chains are stitched after placement. The input and
output delays that the block is built for are 3.5 ns on ``smp_*``, 3.1 ns on
``det_*`` and 10 ns on the register port, each way, with a minimum of 0 ns.

Sample stream
-------------

A beat is transferred at a rising edge of ``clk`` at which both ``smp_valid``
and ``smp_ready`` are high. The source holds ``smp_data``, ``smp_first`` and
``smp_last`` while ``smp_valid`` is high and ``smp_ready`` is low, and it may
leave gaps between beats anywhere. ``smp_ready`` may be low in any cycle. A
beat carries two range cells, the earlier in ``smp_data[31:0]`` and the next in
``smp_data[63:32]``. Each cell is I in bits 15:0 and Q in bits 31:16, both
16-bit two's complement.

A sweep of ``SWEEP_CELLS`` = N cells is sent as ceil(N/220) tiles of 256 cells,
and tile t covers sweep cells 220t - 18 to 220t + 237. A tile is sent as pulse
lines 0 to 11 in order, each of 128 beats, and beat b of a line carries tile
positions 2b and 2b + 1. Tiles follow each other without a marker, and the
stream always carries all 256 positions, also those outside the sweep. Their
contents are never used, so the source may send any value there. A sweep of
4,096 cells is 19 tiles, 228 pulse lines or 29,184 beats. For example, with
N = 500 tile 0 carries cells -18 to 237, and tile 2 carries cells 422 to 677,
of which 500 to 677 are padding.

``smp_first`` is set on beat 0 of pulse line 0 of tile 0 of every sweep, and
``smp_last`` on beat 127 of every pulse line. A sweep is complete with the
last beat of its last tile, and the next beat must carry ``smp_first``.

The block writes each cell as one word into a single-port memory, so it takes
at most one beat every two cycles on average. It also holds ``smp_ready`` low
while the estimator still reads the tile store that the next tile would
overwrite, and while the detection path is stalled by ``det_ready``, except while
beats are discarded after a framing error. No beat is lost by back-pressure.

Detections
----------

The block sends one 40-bit word for every range cell 0 to N - 1 of every
complete tile, in range order, and the sweeps in the order they were sent. A
word is transferred at a rising edge of ``clk`` at which ``det_valid`` and
``det_ready`` are high. Once ``det_valid`` is high it stays high, with
``det_data`` unchanged, until the word is taken. ``det_ready`` may be held low
for any time, and then the block stops taking samples but loses nothing.

.. list-table:: Detection word
   :header-rows: 1
   :widths: 12 16 72

   * - bits
     - field
     - meaning
   * - 39:28
     - ``range``
     - sweep cell index of the cell under test, 0 to N - 1
   * - 27:16
     - ``hit``
     - bit 16 + d is set when Doppler bin d detects
   * - 15
     - ``sweep_start``
     - set on the word of range 0 of a sweep, clear on all others
   * - 14:0
     - ``x_power``
     - X, the whitened power of the cell, as exponent (14:10) and mantissa (9:0)

``x_power`` is 0 when its exponent is 0. Otherwise it stands for
(1 + mantissa/1024) 2^(exponent - 10), so the smallest nonzero code is 2^-9 and
the largest, exponent 31 and mantissa 1023, is also the value of every X above
it. The mantissa is truncated, and an X below 2^-9 encodes as 0. A cell whose
window holds no real cell, or whose mean window power is below ``FLOOR``, is
blanked, and its word has no hits and ``x_power`` = 0. The test that sets a hit bit
and the exact computation of X are given in the specification, and the
bit-accurate model of the block gives the expected word of every cell.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``. The master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable and holds
them until ``reg_ack`` is high. The block raises ``reg_ack`` at the first rising
edge at which it sees ``reg_req`` high while ``reg_ack`` is low, except for a
commit that must wait (see `Configuration sets`_). The master then drops
``reg_req``, and the block drops ``reg_ack`` at the first edge at which it sees
``reg_req`` low. The master raises the next request only after it has seen
``reg_ack`` low. For a read, ``reg_rdata`` holds the value from the edge at
which ``reg_ack`` rose until ``reg_ack`` falls. ``reg_rdata`` is 0 at all other
times, and after a write.

``reg_addr`` is a word address. Bits that a register does not define read as 0
and are ignored on a write. Every write is acknowledged, also one to a
read-only or unused address, which has no effect.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 14 12 22 40

   * - address
     - name
     - access
     - reset value
     - contents
   * - 0x00
     - ``ID``
     - RO
     - 0x474C5254
     - block identifier ("GLRT")
   * - 0x01
     - ``CONTROL``
     - WO
     - reads 0
     - bit 0 ``COMMIT``, writing 1 commits the staging bank
   * - 0x02
     - ``STATUS``
     - RO, W1C
     - 0x0
     - bit 0 ``SET_CURRENT`` (RO, 1 while the core holds the committed
       bank), bit 1 ``FRAME_ERR`` (W1C), bit 2 ``WINDOW_ERR`` (W1C)
   * - 0x03
     - ``WINDOW``
     - RW staging
     - 0x00000210
     - bits 4:0 ``TRAIN``, bits 12:8 ``GUARD``
   * - 0x04
     - ``SWEEP_CELLS``
     - RW staging
     - 0x00001000
     - bits 12:0, cells in a sweep, 1 to 4096
   * - 0x05
     - ``FLOOR``
     - RW staging
     - 0x00000010
     - bits 15:0, floor on the mean window power in input LSB squared
   * - 0x10 to 0x1B
     - ``ETA0`` to ``ETA11``
     - RW staging
     - 0x000018B0 each
     - bits 15:0, threshold of Doppler bin d (address 0x10 + d), eta = ETA/1024
   * - 0x20 to 0x2E
     - committed set
     - RO
     - reset values
     - committed words 0 to 14, bits 15:0
   * - all others
     -
     - none
     - reads 0
     - writes are ignored

``TRAIN`` cells a side are averaged behind ``GUARD`` guard cells a side. A
``WINDOW`` write is legal when 1 <= ``TRAIN`` and ``GUARD`` + ``TRAIN`` <= 18
(``GUARD`` = 0 is legal), and a ``SWEEP_CELLS`` write is legal when bits 12:0
lie in 1 to 4096. An illegal write leaves the staging register as it was, sets
``WINDOW_ERR`` and is acknowledged like any other. Every value of ``FLOOR`` and
``ETA`` is legal. The reset thresholds (6,320, that is eta = 6.17) give a
false-alarm probability of 1e-4 a bin for noise alone with the reset window.

``FLOOR`` is compared with the window's mean power per sample, r(0)/(12 K),
that is I^2 + Q^2 in input LSB squared averaged over the 12 K samples of the
window. A window under it gives no hits, whatever the CUT holds, so software
must set ``FLOOR`` at least 3 dB under the receiver's noise power per sample.
The reset value of 16 suits noise of 32 LSB squared and more (4 LSB rms on I
and on Q). Closer to the noise, windows are blanked at random, because the
mean over 384 samples (K = 32) scatters by about 5%, and more at the sweep
ends. For example, with ``FLOOR`` = 16, noise of 15, 17 and 18 LSB squared
blanks 86%, 8.8% and 0.8% of the CUTs. Over noise of 8 LSB squared a bin-6
target of amplitude 40 (20 dB a pulse above the noise) is blanked, although
its statistic without the blank rule is 30.7 against eta = 6.17. With
``FLOOR`` = 0 only a window of zeros or without real cells is blanked.

The committed set is 15 words in this order: 0 ``WINDOW``, 1 ``SWEEP_CELLS``,
2 ``FLOOR``, 3 to 14 ``ETA0`` to ``ETA11``, each in the layout of its staging
register. Address 0x20 + i reads word i of the register side's committed bank.

``FRAME_ERR`` is set by every framing error and ``WINDOW_ERR`` by every illegal
write. Both stay set until a write to ``STATUS`` with a 1 in their bit. If an
event arrives in the same cycle as the write that clears its bit, the bit stays
set, so no event is lost. A read of ``STATUS`` returns the bits as they were
before the edge at which ``reg_ack`` rises, and an event at that edge shows in
the next read. ``FRAME_ERR`` is set within 200 ns of the beat that caused the
error, also when a core reset follows, unless the reset starts within one core
cycle of the beat.

Configuration sets
------------------

Writes go to the staging bank and change nothing in the detector. A write of 1
to ``CONTROL.COMMIT`` copies the whole staging bank into the committed bank, and
the core then pulls the committed set across the clock boundary, one word at a
time. ``SET_CURRENT`` reads 0 in every read acknowledged after the commit's
acknowledge, until the core holds the whole committed set, and 1 from then on.
A pull takes about 3 us, and ``SET_CURRENT`` is back at 1 within 8 us of the
commit's acknowledge.

A set applies to whole sweeps. A sweep whose ``smp_first`` is taken after
``SET_CURRENT`` has been read as 1 uses the committed set. A sweep that starts
between the commit and that point uses either the previous set or the new one,
never a mix of the two, and nothing at the ports tells which. Software that
needs the new set for a sweep must therefore poll ``STATUS`` after the commit
and send the sweep's first beat only once ``SET_CURRENT`` reads 1. For example,
when ``SWEEP_CELLS`` goes from 2,200 (10 tiles) to 4,096 (19 tiles), a sweep
sent right after the commit's acknowledge may still be cut into 10 tiles. Its
eleventh tile then arrives without ``smp_first``, which is a framing error, and
cells 2,200 to 4,095 are lost.

A sweep in flight keeps its set to its last word, also its ``SWEEP_CELLS``,
while the next sweep may already run with the new set.

Framing errors
--------------

The block checks the markers of every beat that it takes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - beat before the first ``smp_first`` after a core reset
     - discarded without error
   * - ``smp_first`` while a sweep is incomplete
     - framing error, the partial tile is dropped, and this beat starts a new
       sweep
   * - ``smp_last`` missing on beat 127, or set on another beat
     - framing error, the partial tile is dropped, and beats are discarded until
       the next ``smp_first``
   * - beat without ``smp_first`` after a complete sweep
     - framing error, and beats are discarded until the next ``smp_first``
   * - beat without ``smp_first`` while beats are discarded
     - discarded without a further error
   * - ``smp_first`` and ``smp_last`` on one beat
     - one framing error, also when the beat cuts a sweep, and beats are
       discarded until the next ``smp_first``

A beat causes at most one framing error. While beats are discarded
``smp_ready`` stays high, so the source is never stalled by an error. Tiles that
were complete before the error are processed as usual, so a sweep with an error
emits the words of its complete tiles only, in range order, and the next sweep
starts with ``sweep_start`` set on its first word. A sweep that lost tile 0
emits no words at all.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - commit while the core pulls a set
     - ``reg_ack`` of the commit is held off until the pull has ended, then the
       copy is made and the core pulls the new set. A pull that began too late
       for the register side to see it is thrown away by the core and started
       again, so the core never holds a mixed set.
   * - write to the staging bank while a commit waits
     - cannot meet at the port, because the port takes one access at a time and
       the commit is not yet acknowledged. The write is served after the commit
       and goes into the next set.
   * - write to the staging bank while the core pulls a set
     - served at once. The pull reads the committed bank only, so the write
       goes into the next set.
   * - two commits in a row
     - the second is held off while the register side sees the pull of the
       first, then the core pulls again. A second commit that comes before the
       pull is seen makes the core throw that pull away and start again.
       ``SET_CURRENT`` reads 0 until the core holds the bank of the second
       commit, and sweeps that start in between use one complete set.
   * - read of ``STATUS`` while an event arrives
     - the read returns the bits before the event, and the event shows in the
       next read.
   * - W1C write of ``STATUS`` and a new event of the same bit in one cycle
     - the bit stays set.
   * - illegal ``WINDOW`` or ``SWEEP_CELLS`` write
     - staging unchanged (a read returns the previous value), ``WINDOW_ERR``
       set, write acknowledged.
   * - read of an unused address or of ``CONTROL``
     - returns 0, acknowledged.
   * - write to a read-only or unused address
     - ignored, acknowledged.
   * - new set committed while a sweep is in flight
     - the sweep finishes with its own set (see `Configuration sets`_).
   * - framing error while ``det_ready`` is low
     - the words of complete tiles wait and are all sent, none is dropped.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock, so the logic leaves reset at the second rising
edge of its clock after the pin rises. Both clocks must run while a reset is
released. Each reset pulse must be at least 80 ns long (four ``reg_clk``
periods), with both clocks running. Either clock may stop between resets. The
other side goes on, and a set committed while ``clk`` is stopped is pulled once
``clk`` runs again. The specification derives this length.
While a domain is in reset its ports accept nothing. ``smp_ready`` and
``det_valid`` are low while the core is in reset, and ``reg_ack`` is low while
the register port is in reset.

**Core reset** (``rst_n``) clears the core. ``smp_ready`` and ``det_valid`` drop
at once, every tile in flight and every word not yet taken is discarded, and a
pull in progress is abandoned. After the release the core pulls a fresh copy of
the committed set, and only then raises ``smp_ready``. Until a ``smp_first``
arrives every beat is discarded without error, so the source must restart with
a new sweep. The register port is not touched. Its staging and committed banks
and ``FRAME_ERR`` and ``WINDOW_ERR`` keep their values. ``SET_CURRENT`` may still
read 1 in the first three ``reg_clk`` cycles after ``rst_n`` falls, and then
reads 0 until the new pull completes. If the register port is in reset too,
``smp_ready`` stays low until it leaves reset and the pull has completed.

**Register reset** (``reg_rst_n``) sets the staging and committed banks to their
reset values and clears ``STATUS``. ``reg_ack`` drops at once and an access in
progress is lost. A request that is still high when the reset ends is served as
a new access, in the first cycle after the release (``reg_ack`` rises at the
third rising edge of ``reg_clk`` after ``reg_rst_n`` rises, or at the first with
``test_mode`` high). The core keeps its copy of
the set and goes on detecting with it, without a break in either stream. A pull
in progress is thrown away, and when the register side leaves reset the core
pulls the reset-value set, which then applies from the next sweep as after a
commit.

.. list-table:: Reset in mid-transfer
   :header-rows: 1
   :widths: 26 74

   * - case
     - outcome
   * - ``rst_n`` during a beat or a tile
     - beat and tile discarded without a framing error. The source restarts
       with ``smp_first``.
   * - ``rst_n`` while ``det_valid`` is high
     - ``det_valid`` drops without a transfer and the word is lost. The next
       word after reset is the first word of a new sweep.
   * - ``rst_n`` during a pull
     - pull abandoned, a new pull after the release
   * - ``rst_n`` during a register access
     - the access completes normally, since the register port is not reset. A
       commit is made at once, and the core pulls the new set after the
       release.
   * - ``reg_rst_n`` during a register access
     - access lost and ``reg_ack`` low, and a request still high after the
       release is served as new
   * - ``reg_rst_n`` during a pull
     - pull thrown away, also when the reset meets the capture of the last
       word. The core keeps its set and pulls the reset values after the
       release. A register reset that starts less than three core cycles
       before the pull completes may not stop it. The core then applies that
       set, raises ``smp_ready`` if it was waiting for it, and pulls the reset
       values after the release.
   * - ``reg_rst_n`` during samples or detections
     - no effect on either stream. The reset values apply from the first
       sweep that starts after the core has pulled them.
   * - both resets together
     - as a core reset, and ``smp_ready`` rises only after both have ended and
       the pull of the reset values has completed
