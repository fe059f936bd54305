Girder-MDX integration notes
============================

Girder-MDX sits between the cube-memory reader on the west edge and the
angle stage on the east edge. This note lists what the chip around it must
provide. Ports and registers are in the Girder-MDX interface.

Clocks and resets
-----------------

clk (943 ps) enters at the middle of the north edge. reg_clk (10 ns) is
asynchronous to clk. Both resets are active low and may be asserted at any
time. rst_n must stay low for at least 16 clk cycles and reg_rst_n for at
least 4 reg_clk cycles, with the clocks running.

The angle stage must be reset together with the block's main domain. The
block's credit count restarts at ``CREDIT_LIMIT`` after rst_n, which is only
correct if the angle stage's buffer is empty at the same time.

The reader does not need to be reset with the block. After a main reset the
block discards beats until the next one with ``in_first`` set.

Start-up
--------

A typical start-up is:

1. Release both resets and wait for ``STATUS.IDLE``.
2. Write ``CREDIT_LIMIT`` if the angle stage's buffer is not
   ``OUT_CREDITS`` beats deep.
3. Load the 256 code-table words through ``CODE_ADDR``, ``CODE_DATA_LO``,
   ``CODE_DATA_HI`` and ``CODE_CMD``.
4. Write ``FRAME_TILES``, ``THRESHOLD``, ``OUT_SHIFT``, ``PHASE_RANGE`` and
   ``PHASE_OFFSET``.
5. Set ``CONTROL.ENABLE``.

Settings written while frames run take effect at the next frame. To change
the code table or the credit limit, clear ``ENABLE`` and wait for
``STATUS.IDLE``.

Throughput
----------

A column takes at least 4,608 cycles, and the specification's limit is
6,400. Pass-2 sweeps wait for credits: with the angle stage's own latency
below about 100 cycles, 384 credits or more keep the limit, and 128 is the
least with which the block makes progress.

Physical integration
--------------------

Input ports and ``rst_n``, the register port and the test ports are on the
west edge, the output ports and ``out_credit`` on the east edge. The reader
is adjacent to the west edge (400 ps external delay), the angle stage to the
east edge (425 ps for the output, 380 ps for the credit). The block routes
on M1 to M7 and carries its power mesh on M8 and M9.
