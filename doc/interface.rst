Girder-MDX interface
====================

This document gives what you see at the ports and registers of ``mdx_top``
and ``mdx_part``. The arithmetic behind the data is in the Girder-MDX
specification.

Top ports
---------

All times are for the func mode. Budgets are external delays against the
mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 943 ps; enters at the middle of the north edge
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Main reset, active low
   * - ``in_valid``
     - in
     - 1
     - clk
     - A beat is on ``in_data``
   * - ``in_first``
     - in
     - 1
     - clk
     - The beat is the first of a frame
   * - ``in_data``
     - in
     - 256
     - clk
     - One sample a partition; bits 32p+31 to 32p for partition p
   * - ``in_ready``
     - out
     - 1
     - clk
     - The block takes the beat on this edge if ``in_valid`` is 1
   * - ``out_valid``
     - out
     - 1
     - clk
     - An output beat is on ``out_data``
   * - ``out_first``
     - out
     - 1
     - clk
     - The beat is the first of a frame
   * - ``out_data``
     - out
     - 256
     - clk
     - One output sample a partition, as ``in_data``
   * - ``out_credit``
     - in
     - 1
     - clk
     - One output beat's buffer space returned, one credit for each cycle at 1
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 10 ns, asynchronous to clk
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - Register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - Request, held until ``reg_ack`` is 1
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - reg_clk
     - Register address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - Acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - Read data, valid while ``reg_ack`` is 1 after a read
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test
   * - ``scan_en``
     - in
     - 1
     - clk
     - Scan shift enable
   * - ``scan_in``
     - in
     - 6
     - clk, reg_clk
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 6
     - clk, reg_clk
     - Scan chain outputs

Scan chains 0 to 3 each run through all eight partitions (partition chain i
of partitions 0, 2, 4, 6, 7, 5, 3, 1 in that order). Chain 4 holds the top's
clk registers and chain 5 its reg_clk registers.

.. list-table:: Port budgets
   :header-rows: 1

   * - Interface
     - Ports
     - External delay
   * - input stream
     - ``in_valid``, ``in_first``, ``in_data``, ``in_ready``
     - 400 ps
   * - output stream
     - ``out_valid``, ``out_first``, ``out_data``
     - 425 ps
   * - credit return
     - ``out_credit``
     - 380 ps
   * - register port
     - ``reg_*``
     - 5 ns
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - half the period of the port's clock

Input stream
------------

A beat is transferred on a rising edge of clk at which ``in_valid`` and
``in_ready`` are both 1. ``in_ready`` comes from a register and never depends
on ``in_valid``. Beats follow the tile order of the specification, tile after
tile, and the first beat of a frame has ``in_first`` set.

``in_ready`` is 1 only while the block is enabled or completing the frame
in progress, out of reset and the idle bank has room. ``in_ready`` falls on
the third clk edge after rst_n falls, so a beat can still be taken on each
of the first three, and it stays 0 until every partition has left reset.

Frame alignment
~~~~~~~~~~~~~~~

After a reset, and after the last beat of every frame, the input waits for a
frame start. While it waits, a beat with ``in_first`` at 0 is taken and
discarded. The first beat with ``in_first`` at 1 starts a frame, and the
input counts ``FRAME_TILES`` tiles from it. A reader that was not reset
with the block can therefore go on sending the rest of its frame, which the
block throws away.

.. list-table:: Alignment cases
   :header-rows: 1

   * - Case
     - Outcome
   * - ``in_first`` at 0 while waiting after reset
     - Beat discarded, no error
   * - ``in_first`` at 0 on the beats after a frame's last beat
     - Beats discarded until one has ``in_first`` set, ``STATUS.ALIGN_ERROR`` set
   * - ``in_first`` at 1 on a beat inside a frame
     - Beat taken as data at its counted place, ``STATUS.ALIGN_ERROR`` set

Output stream and credits
-------------------------

Output beats are sent without back-pressure while credits last. The block
starts with ``CREDIT_LIMIT`` credits (reset value ``OUT_CREDITS``, a top
parameter of 512) and starts a pass-2 sweep of 128 beats only while it holds
at least 128 credits. Each ``out_credit`` pulse returns one credit through
four register stages. The count never rises above ``CREDIT_LIMIT``: a pulse
that would take it above is ignored, and so are pulses while rst_n is
asserted. The angle stage must be reset together with the main domain.

A pass-2 sweep gives 128 beats on consecutive cycles, in stream order: beat m
of a sweep carries Doppler bin ``bitrev7(m)``. Sweeps of one column follow
transmitters 0 to 11, and columns follow the column schedule. ``out_first``
marks the first beat of transmitter 0 of the first column of a frame.

The latency of the transport is fixed. An input beat taken on edge e is in
every partition's first register on edge e + 4, and a sample in a
partition's last register after edge e is on ``out_data`` after edge e + 4.
The latency from a tile's last beat to its first output beat, with the
block idle and credits available, is ``TILE_LATENCY`` cycles (given in the
specification's pipeline table).

Register port
-------------

The port is a four-phase handshake in reg_clk. You set ``reg_write``,
``reg_addr`` and ``reg_wdata`` and raise ``reg_req``. The block performs the
access in clk and raises ``reg_ack``, with ``reg_rdata`` valid for a read.
You lower ``reg_req``, and the block lowers ``reg_ack``. The next request may
be raised once ``reg_ack`` is 0. The address, data and direction must stay
stable while ``reg_req`` or ``reg_ack`` is 1. At the rated clocks,
``reg_ack`` rises within five reg_clk cycles of ``reg_req``. A request made
while the main domain is in reset waits until it leaves reset.

Registers are 32 bits at word addresses. Unused bits read 0 and ignore
writes. An address that is not listed reads 0, and a write to it has no
effect. Both are acknowledged.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4D445801
     - Block identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - [0] ``ENABLE``
   * - 0x02
     - ``STATUS``
     - RO, W1C
     - 0x00000002 (``IDLE``)
     - [0] ``RUNNING``, [1] ``IDLE``, [2] ``WAITING``, [8] ``ALIGN_ERROR``, [9] ``ACCESS_ERROR``
   * - 0x03
     - ``FRAME_TILES``
     - RW
     - 63
     - [5:0] tiles in a frame minus one
   * - 0x04
     - ``THRESHOLD``
     - RW
     - 0xFFFFFFFF
     - [31:0] peak threshold
   * - 0x05
     - ``OUT_SHIFT``
     - RW
     - 11
     - [3:0] output scaling shift
   * - 0x06
     - ``PHASE_RANGE``
     - RW
     - 0
     - [15:0] phase factor per range bin
   * - 0x07
     - ``PHASE_OFFSET``
     - RW
     - 0
     - [15:0] phase factor for the carrier
   * - 0x08
     - ``CREDIT_LIMIT``
     - RW while idle
     - ``OUT_CREDITS``
     - [9:0] the angle stage's buffer depth in beats
   * - 0x09
     - ``CREDIT_COUNT``
     - RO
     - ``OUT_CREDITS``
     - [9:0] credits held
   * - 0x0A
     - ``SATURATION``
     - RO, W1C
     - 0
     - [7:0] canceller saturation, [15:8] output saturation, one bit a partition
   * - 0x0B
     - ``FRAME_COUNT``
     - RO
     - 0
     - [31:0] frames whose last sweep has been issued
   * - 0x10
     - ``CODE_ADDR``
     - RW
     - 0
     - [7:0] code-table word address
   * - 0x11
     - ``CODE_DATA_LO``
     - RW
     - 0
     - [31:0] word bits 31 to 0
   * - 0x12
     - ``CODE_DATA_HI``
     - RW
     - 0
     - [27:0] word bits 59 to 32
   * - 0x13
     - ``CODE_CMD``
     - WO while idle, reads 0
     - 0
     - [0] ``WRITE``, [1] ``READ``

``STATUS.RUNNING`` is 1 from a frame's first beat until its last write-back
is done and its last output beat has left ``out_data``, including waits for
input and for credits.
``STATUS.IDLE`` is 1 while ``ENABLE`` is 0 and no frame is in progress, which
includes every sweep's write-back and output. ``STATUS.WAITING`` is 1 while
``ENABLE`` is 1 and the input waits for a frame start. Writing 1 to a sticky bit clears it.

Enable
~~~~~~

With ``ENABLE`` at 1 the block takes frames. When ``ENABLE`` is cleared
during a frame, the block takes the rest of that frame, processes it, and
then stops with ``in_ready`` at 0 and ``IDLE`` at 1.

Code table
~~~~~~~~~~

The code table is reached through a window. A write of ``CODE_CMD`` with
``WRITE`` set stores ``{CODE_DATA_HI, CODE_DATA_LO}`` at ``CODE_ADDR``. A
write with ``READ`` set loads the word at ``CODE_ADDR`` into ``CODE_DATA_HI``
and ``CODE_DATA_LO``. Either increments ``CODE_ADDR`` by one, modulo 256.
With both bits set the write is done and the read is not. The access is
complete when ``reg_ack`` rises.

The phasor generator reads the code table during every sweep, so the window
is open only while ``STATUS.IDLE`` is 1. A ``CODE_CMD`` write or a
``CREDIT_LIMIT`` write while ``IDLE`` is 0 is acknowledged, leaves the
memory, the window registers and the limit as they were, and sets
``STATUS.ACCESS_ERROR``. A write of ``CREDIT_LIMIT`` below 128 sets it to
128, the least with which the block makes progress. A write of
``CREDIT_LIMIT`` sets ``CREDIT_COUNT`` to the new limit minus the beats
whose credits have not yet returned, counting a pulse in the cycle of the
write. While more beats are outstanding than the new limit, ``CREDIT_COUNT``
reads 0, and it rises only once the credits of the beats over the limit
have returned.

Conflicts
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A write of a setting during a frame
     - Takes effect at the first sweep of the next frame
   * - A code-table access and the phasor generator
     - Cannot meet: the window is open only while idle
   * - A sticky status bit set in the cycle of a write that clears it
     - The bit stays set
   * - ``ENABLE`` cleared and a frame's first beat in one cycle
     - The beat is taken if ``in_ready`` was 1; the frame is then completed
   * - rst_n asserted during a register access
     - The access completes exactly once. If the clk side performed it before
       the reset, a read returns the value before reset and a write is then
       undone by the reset. Otherwise it is performed after the reset ends.
       Which of the two happens is free. A request raised less than two clk
       cycles after rst_n falls counts as raised during the reset: either
       outcome, exactly once.
   * - reg_rst_n asserted during a register access
     - The access is abandoned. A write may or may not have been performed.
       ``reg_ack`` is 0 until the next request. Lower ``reg_req`` while
       reg_rst_n is asserted (reset the master with the port).
   * - ``out_credit`` pulses beyond ``CREDIT_LIMIT``
     - Ignored

Partition ports
---------------

Every partition input goes straight into a flip-flop (its pin register) and
every output comes from one. All pins are on the spine edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Main clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the broadcast stations
   * - ``in_valid``
     - in
     - 1
     - An input sample is on ``in_data``
   * - ``in_data``
     - in
     - 32
     - Input sample ``{Q, I}``
   * - ``seq_sweep``
     - in
     - 1
     - A sweep starts; the command fields below are valid in this cycle
   * - ``seq_pass``
     - in
     - 2
     - Pass, 0 to 2
   * - ``seq_tx``
     - in
     - 4
     - Transmitter, 0 to 11
   * - ``seq_column``
     - in
     - 3
     - Column, ``2 j + r``
   * - ``seq_bank``
     - in
     - 1
     - Tile buffer bank
   * - ``seq_first``
     - in
     - 1
     - This sweep's first output beat is the first of a frame
   * - ``ph_i``
     - in
     - 16
     - Phasor, real part
   * - ``ph_q``
     - in
     - 16
     - Phasor, imaginary part
   * - ``cfg_threshold``
     - in
     - 32
     - Peak threshold, taken with ``seq_sweep``
   * - ``cfg_out_shift``
     - in
     - 4
     - Output shift, taken with ``seq_sweep``
   * - ``out_valid``
     - out
     - 1
     - An output sample is on ``out_data``
   * - ``out_first``
     - out
     - 1
     - First output sample of a frame
   * - ``out_data``
     - out
     - 32
     - Output sample ``{Q, I}``
   * - ``st_cancel_sat``
     - out
     - 1
     - 1 in the write-back cycle (S + n + 7) of each word, samples n and
       n + 1, in which a residual saturated
   * - ``st_out_sat``
     - out
     - 1
     - 1 in the cycle of each output sample that saturated
   * - ``test_mode``
     - in
     - 1
     - Blocks the macros' chip enables in scan test
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs

The partition's port budgets are one set for all eight placements. Every
input goes into a pin register and every output comes from a register, so
the top owns nearly the whole period on each boundary segment: the
partition's constraints give 700 ps of external delay on each data input and
output, and half the period on the test ports.

Partition timing
~~~~~~~~~~~~~~~~

Cycle numbers below count the cycle in which a value is at the output of its
pin register.

- A sweep starts in the cycle S in which ``seq_sweep`` is 1. The phasor of
  sample n of the sweep is on ``ph_i`` and ``ph_q`` in cycle S + n. The next
  ``seq_sweep`` comes at S + 128 or later. A distance of
  ``SWEEP_WRITE_DONE`` cycles or less is always even, so that a read never
  meets a write-back of the previous sweep.
- ``cfg_threshold`` and ``cfg_out_shift`` are taken in cycle S and apply to
  that sweep.
- Input samples arrive in tile order, and the tile buffer fills bank 0 with
  the first tile after reset, then alternates. A sweep whose ``seq_sweep``
  comes in the cycle after a tile's last sample reads that sample's data.
- Every write-back of a sweep is done by cycle S + ``SWEEP_WRITE_DONE``.
- A pass-2 sweep's 128 output samples leave the partition's output registers
  on consecutive cycles from S + ``PART_OUT_LATENCY``.
- Samples of tile k + 2 may arrive from the cycle after the last write-back
  of tile k (S + ``SWEEP_WRITE_DONE`` + 1 of its last sweep).
- Inputs count from cycle R + ``PART_RESET_DELAY``, R being the first cycle
  in which the ``rst_n`` pin register holds 1.

The three constants are in ``mdx_pkg`` and in the specification's pipeline
table.
