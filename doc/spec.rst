Girder-MDX specification
========================

Girder-MDX is the MIMO demultiplexer of a cascaded radar processor. The
front end has 12 transmitters and 16 receivers. Every transmitter fires on
every chirp with its own pseudorandom start offset, so every receiver's
128-chirp range-FFT column holds all twelve transmitter streams on top of
each other. For each column and transmitter, the block removes that
transmitter's offset phases, transforms the column with a 128-point Doppler
FFT, picks the strongest targets, and in two further passes cancels them from
the column in place. The angle stage receives each transmitter's Doppler
spectrum with its strong targets restored.

The block is built in ASAP7 at 1.06 GHz (943 ps). The top level, ``mdx_top``,
holds eight copies of one hardened partition, ``mdx_part``, on a central spine.
Partition p serves receivers 2p and 2p+1.

The register and port view that you need to drive the block is in the
interface document (Girder-MDX interface). This document defines what the
block computes, exactly enough to build a bit-accurate model, and how it is
built.

Frame, tiles and columns
------------------------

A frame holds 256 range bins of 128 chirps for each of the 16 receivers. The
input delivers range bins in tiles of four. A column is the 128 chirps of one
receiver at one range bin, so each partition processes eight columns a tile
and 512 columns a full frame. The number of tiles in a frame is set by the
``FRAME_TILES`` register (1 to 64) so that short frames can be run.

Input order
~~~~~~~~~~~

Each 256-bit input beat carries one 32-bit sample for each partition, with
``in_data[32p+31:32p]`` going to partition p. A tile is 1,024 beats in this
order:

.. code-block:: text

   for chirp n in 0 .. 127
     for local receiver r in 0, 1        (receiver 2p + r)
       for range bin j in 0 .. 3          (global bin 4 * tile + j)
         one beat

So beat b of a tile carries chirp ``b / 8``, local receiver ``(b / 4) % 2``
and bin ``b % 4``. A sample is ``{Q[15:0], I[15:0]}`` in two's complement.
The first beat of a frame is marked by ``in_first``.

Column schedule
~~~~~~~~~~~~~~~

The eight columns of a tile are processed in the order ``c = 2 j + r``, so
column c is range bin ``j = c / 2`` of local receiver ``r = c % 2``. All eight
partitions process the same (j, r) in the same cycle.

A column is processed in three passes. Pass 0 detects, passes 1 and 2 cancel.
Each pass has twelve sweeps, one per transmitter in the order 0 to 11, and a
sweep streams the column's 128 samples at one sample a cycle. A column
therefore takes at least 36 x 128 = 4,608 cycles. The limit is 6,400 cycles a
column (3.28 M cycles for a full frame), which leaves about 48 cycles a sweep
for gaps.

A sweep's 128 samples are issued on consecutive cycles without a stall. A
new sweep starts only on the read phase of the tile buffer, so the distance
between two sweep starts of a tile is always even and at least 128 cycles.
The first sweep of a tile waits for every write-back of the previous tile
and starts a new read phase.

Processing of one column
~~~~~~~~~~~~~~~~~~~~~~~~

The arithmetic below is exact. It is the contract between the RTL and the
reference model. The helper operations are:

``rnd(v, s)``
   ``floor((v + 2^(s-1)) / 2^s)`` for s > 0, and v for s = 0. This rounds
   half up and is an add followed by an arithmetic right shift.

``sat16(v)``
   v limited to the range -32,768 to 32,767.

``cmul(a, b, s)``
   The complex product rounded per component:
   ``re = rnd(a.re * b.re - a.im * b.im, s)``,
   ``im = rnd(a.re * b.im + a.im * b.re, s)``.

``cmulc(a, b, s)``
   The product with the conjugate of b:
   ``re = rnd(a.re * b.re + a.im * b.im, s)``,
   ``im = rnd(a.im * b.re - a.re * b.im, s)``.

``T[m]``
   The twiddle table for m in 0 to 127:
   ``T[m].re = floor(16384 cos(2 pi m / 128) + 0.5)`` and
   ``T[m].im = floor(16384 sin(2 pi m / 128) + 0.5)``. One is 16,384.

``bitrev7(m)``
   m with its seven bits in reverse order.

For column (j, r) of tile index ``tile`` within the frame, with raw samples
``x[n]`` for n in 0 to 127, the partition computes:

.. code-block:: text

   residual[n] = x[n]
   for pass p in 0, 1, 2
     for transmitter t in 0 .. 11
       c[n] = phasor(t, n, 4 * tile + j)                 (from the top)
       if p > 0
         s[n] = sum over the picks (k, X) of (t, p - 1) of regen(X, k, n, c[n])
         residual[n] = sat16(residual[n] - s[n])          (written back in place)
       y[n] = cmulc(residual[n], c[n], 10)                (rotator)
       Y = fft(y)                                         (Doppler FFT)
       if p < 2
         picks(t, p) = pick(Y)                            (peak picker)
       else
         output Y with picks (t, 0) and (t, 1) restored   (output stage)

The regeneration of one pick with bin k and spectral value X for sample n is:

.. code-block:: text

   a = (rnd(X.re, 8), rnd(X.im, 8))
   u = cmul(a, c[n], 14)
   v = cmul(u, T[(k * n) mod 128], 17)

Because ``T`` holds e^(+j 2 pi m / 128), ``v`` is
``(X / 128) * W128^(-k n) * c[n]`` in sample units, with
``W128 = e^(-j 2 pi / 128)``. The rotator works in units of 1/16 of a sample,
which is where the shifts of 8 and 17 come from.

Sample units and widths
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width (signed, per component)
     - Unit
   * - raw sample and residual
     - 16
     - one input LSB
   * - phasor c and twiddle T
     - 16
     - 1/16,384
   * - rotator output y
     - 21
     - 1/16 of an input LSB
   * - FFT stage s output (s = 1 to 7)
     - 21 + s
     - as y
   * - FFT output Y and stored pick X
     - 28
     - as y
   * - regeneration a and u
     - 20
     - 1/8 of an input LSB times 128
   * - regeneration v
     - 18
     - one input LSB
   * - sum of regenerations s
     - 19
     - one input LSB
   * - output sum of Y and restored picks
     - 30
     - as y

The rotator output is bounded by 16 x 32,768 x sqrt(2) x (1 + 2^-13), which
is below 2^20, and every FFT stage at most doubles the magnitude, so no
stage can overflow. The twiddle multiplies keep the width of their input.

Doppler FFT
~~~~~~~~~~~

The FFT is a 128-point radix-2^2 single-path delay-feedback pipeline with
natural-order input and bit-reversed output, and no scaling. It is defined
here on a block of 128 values in stream order. Three radix-2^2 pairs work on
block lengths L of 128, 32 and 8, and a final radix-2 stage on L = 2. A pair
with ``q = L / 4`` does this to each block of L values:

1. Butterfly I: for i < 2q, ``(v[i], v[i + 2q]) = (v[i] + v[i + 2q], v[i] - v[i + 2q])``.
2. Trivial rotation: for 3q <= i < 4q, ``v[i] = -j v[i]``, that is
   ``(re, im) = (im, -re)``.
3. Butterfly II: in each half (offset 0 and 2q), for i < q,
   ``(v[i], v[i + q]) = (v[i] + v[i + q], v[i] - v[i + q])``.
4. Twiddle: for segment g = 0 to 3 and i < q, the value at ``g q + i`` becomes
   ``cmul(v, W, 14)`` with ``W = (T[m].re, -T[m].im)`` and
   ``m = (i * e(g) * 128 / L) mod 128``, where ``e = (0, 2, 1, 3)``. For
   L = 128 this is W128^(i e(g)), for L = 32 W32^(i e(g)), for L = 8
   W8^(i e(g)). A twiddle of index 0 leaves the value unchanged.

The final stage sums and differences each pair ``(v[2i], v[2i + 1])``. Output
value m of the stream is bin ``k = bitrev7(m)``, so that
``Y[k] = sum over n of y[n] W128^(k n)``, rounded at the three twiddle steps.
Stage s in this order (butterfly I of L = 128 is stage 1, butterfly II of
L = 128 stage 2, and so on, the final stage 7) has a delay of ``128 / 2^s``
samples. The stage-1 delay line (64 samples of 2 x 22 bits) is the
fakeregfile_64x64 macro and the stage-2 delay line (32 samples of 2 x 23
bits) the fakeregfile_32x46 macro. The delays of 16 to 1 are flip-flops.

Peak picker
~~~~~~~~~~~

In passes 0 and 1, the peak picker measures every output value with

``mag(Y) = max(|Y.re|, |Y.im|) + floor(min(|Y.re|, |Y.im|) / 4)``

(28 bits, unsigned) and keeps the ``CANCEL_SLOTS`` strongest bins whose
magnitude is strictly greater than the threshold (``THRESHOLD`` register,
32 bits, unsigned). Values are taken in stream order. A value is kept when a
slot is empty or its magnitude is strictly greater than the weakest kept
value, and the kept values stay sorted, strongest first. At equal magnitude
the value that came first stays. A pick is the bin number k (natural order,
``bitrev7`` of the stream position) and Y[k] at 28 bits. A sweep with no bin
above the threshold stores no pick. Picks of pass 2 are not formed, because
no later step reads them.

Output stage
~~~~~~~~~~~~

In pass 2, each FFT output value Y[k] becomes one output sample:

``out = sat16(rnd(Y[k] + sum of X over picks (t, 0) and (t, 1) with bin k, OUT_SHIFT))``

per component, with ``OUT_SHIFT`` (0 to 15, reset value 11) from its
register. A tone of amplitude A input units gives Y = 2^11 A, so the reset
value gives an output of A. Output beats come in stream order, so the bin
number of output beat m of a sweep is ``bitrev7(m)``.

Phasor
~~~~~~

The code table holds a 10-bit unsigned start offset ``d(t, n)`` for every
transmitter t and chirp n. The phasor for transmitter t, chirp n and global
range bin g (0 to 255) is:

.. code-block:: text

   F     = (PHASE_RANGE * g + PHASE_OFFSET) mod 2^16
   phase = (d(t, n) * F) mod 2^16
   i     = floor(phase / 64)                          (10 bits)
   c.re  = floor(16384 cos(2 pi i / 1024) + 0.5)
   c.im  = floor(16384 sin(2 pi i / 1024) + 0.5)

A start offset d delays the transmitted chirp, which appears in range bin g as
a phase proportional to ``d * g`` plus a carrier term proportional to d.
``PHASE_RANGE`` and ``PHASE_OFFSET`` are the two phase factors. Code-table
word ``2 n + (t / 6)`` holds the offsets of chirp n for transmitters
``6 (t / 6)`` to ``6 (t / 6) + 5``, with transmitter t in bits
``10 (t % 6) + 9`` to ``10 (t % 6)``. Bits 63 to 60 are not used.

Settings
~~~~~~~~

``THRESHOLD``, ``OUT_SHIFT``, ``PHASE_RANGE`` and ``PHASE_OFFSET`` are taken
into the working copy that the datapath uses at the first sweep of each
frame, so a write during a frame takes effect at the next frame.
``FRAME_TILES`` is taken when the input accepts the first beat of a frame.

Partition: mdx_part
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - partition control
     - ``mdx_part_ctrl``
     - Captures the sweep commands, derives every unit's timing from them
   * - tile buffer
     - ``mdx_tile_buffer``
     - Refills the idle bank, reads the active column and writes residuals back
   * - canceller
     - ``mdx_canceller``
     - Regenerates ``CANCEL_SLOTS`` picks a sample, subtracts and saturates
   * - rotator
     - ``mdx_rotator``
     - Multiplies by the conjugate phasor
   * - Doppler FFT
     - ``mdx_fft``
     - 128-point radix-2^2 delay-feedback FFT
   * - peak picker
     - ``mdx_peak_picker``
     - Keeps the strongest bins above the threshold
   * - target store
     - ``mdx_target_store``
     - Picks of passes 0 and 1 for the twelve transmitters of the column
   * - output stage
     - ``mdx_output_stage``
     - Restores picks, scales, saturates and registers the output

``CANCEL_SLOTS`` (1 or 2) is a parameter of ``mdx_part`` whose value is set in
``mdx_pkg``. It changes neither the schedule nor the cycle count.

Tile buffer
~~~~~~~~~~~

The tile buffer has two banks of two fakeram_256x64 macros. Bank b, macro r
holds local receiver r's four columns of one tile. Word ``64 j + n / 2``
holds chirps n and n + 1 (n even) of bin j as ``{sample n+1, sample n}``.

Refill writes only the idle bank. Input beats of an even chirp are held in an
eight-sample register, and each beat of the following odd chirp writes one
word. This is the corner turn that a transposed memory applies in a 2-D
transform (On-chip memory module designs for video-signal processing, section
3.3): the tile arrives chirp by chirp and is read column by column. Tiles
alternate between the banks, bank 0 first after reset.

The active bank's macro sees one read every two cycles (even phase) and, in
passes 1 and 2, one write-back every two cycles (odd phase), three cycles
after its read. Each access carries its bank select through the pipeline, so
the first reads of a new tile and the last write-backs of the old one
overlap without conflict. No macro ever sees a read and a write in one cycle.

Canceller
~~~~~~~~~

The regeneration does not depend on the read data, so it is computed in its
own pipeline ahead of the read. Only the subtract and saturate lie between
the tile buffer's read-data register and the write-back register. The
phasor reaches the partition timed for the canceller's first multiply, and
the partition delays it by a fixed number of cycles for the rotator.

Pipelining
~~~~~~~~~~

Every multiply is pipelined over at least two stages. Every partition input
goes straight into a flip-flop and every output comes from one.

Top: mdx_top
------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - register port
     - ``mdx_reg_port``
     - reg_clk request and acknowledge, synchronisers into clk
   * - register file
     - ``mdx_reg_file``
     - Control, settings, status and the code-table window
   * - code table
     - ``mdx_code_table``
     - One fakeram_256x64 with the start offsets
   * - phasor generator
     - ``mdx_phasor_gen``
     - Reads offsets, forms the phase and looks up cos and sin
   * - sequencer
     - ``mdx_sequencer``
     - Frames, tiles, columns, passes and sweeps for all partitions; in_ready and the credits
   * - input scatter
     - ``mdx_input_scatter``
     - West edge register and stations to each partition's ``in_`` pins
   * - broadcast
     - ``mdx_broadcast``
     - Stations for ``seq_``, ``ph_``, ``cfg_`` and the partitions' reset
   * - output gather
     - ``mdx_output_gather``
     - Stations from each partition's ``out_`` and ``st_`` pins to the east edge, credit return
   * - reset distribution
     - ``mdx_reset_sync``
     - Reset synchronisers for both clocks

Transport
~~~~~~~~~

Transport is fixed and the same for every partition. An input beat that the
west edge register takes on clock edge e passes three stations and is in
every partition's first register on edge e + 4, so five register stages hold
it. Commands, phasors, settings and the partitions' reset take the same five
stages, so the order seen at the west zone is the order seen in every
partition. A sample in a partition's last register after edge e passes four
top stages and is on ``out_data`` after edge e + 4. The credit return also
has four stages, and its stations carry the saturation flags from the
output chains' last stations back to the register file in the west zone. Stations for a near pair hold their stages close to that
pair.

Sequencer
~~~~~~~~~

The sequencer starts a tile when its bank holds all 1,024 beats and the
previous tile's last write-back is done. It issues the 288 sweeps of the tile
in the order of the column schedule. A pass-2 sweep is issued only when the
credit count is at least 128, and it takes 128 credits. Every sweep start
keeps the even phase, so a wait of one cycle becomes two.

Pipeline and latencies
~~~~~~~~~~~~~~~~~~~~~~

The partition's constants are in ``mdx_pkg``. Cycle S is the cycle in which
``seq_sweep`` is at the output of the partition's pin register.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - Input transport, west edge register to partition pin register
     - 4 edges (5 register stages)
   * - Output transport, partition output register to ``out_data``
     - 4
   * - Credit return, ``out_credit`` to the sequencer
     - 4
   * - Saturation flag, partition's ``st_`` pin to the ``SATURATION`` register (three output stations, then the credit return's four)
     - 8
   * - Phasor generator, sweep issue to phasor of sample 0
     - 8
   * - Tile buffer read of samples n and n + 1 (n even)
     - S + n + 4
   * - Write-back of that word
     - S + n + 7
   * - Last write-back of a sweep (``SWEEP_WRITE_DONE``)
     - S + 133
   * - FFT, first input to first output
     - 143
   * - First output beat of a pass-2 sweep at the partition's output register (``PART_OUT_LATENCY``)
     - S + 155
   * - Partition reset pipeline after its pin register (``PART_RESET_DELAY``)
     - 1
   * - From the edge that takes the tile's last beat to the edge after which its first output beat is on ``out_data``, block idle, credits available (``TILE_LATENCY``)
     - 3,247

``TILE_LATENCY`` is 24 sweeps of passes 0 and 1 (3,072 cycles), the
partition's output latency, the transport and the sequencer's start. A tile
starts only after the previous tile's last write-back, and its first sweep
starts a new read phase, so the figure does not depend on the edge on which
the last beat arrives.

The register port acknowledges every access a fixed three clk cycles after
the clk side starts it, which covers a code-table read.

Sizes
-----

The first synthesis of the partition at ``CANCEL_SLOTS`` = 1 gave 59,740
cells, and a later one 53,133 cells, of which the FFT is about 23,000. At
``CANCEL_SLOTS`` = 2 the partition is 72,446 cells. Neither comes near the
planned 28,000. ``CANCEL_SLOTS`` is set to 1, which is the nearer of the two
and stays under the limit of 56,000 cells. The FFT's four adders per
butterfly and its two general twiddle multipliers, and the canceller's and
rotator's multipliers, are what make the partition larger than planned.
The top's own logic is 12,534 cells after the flow's synthesis, with the
partitions as black boxes.

Floorplan
---------

The partition is 205.74 x 103.95 um, which holds the first synthesis at 53%
utilisation with the long side on the spine. Its signal pins are on M5 along
the north edge in bus order from west to east: ``in_``, ``seq_``, ``ph_``,
``cfg_``, clock, reset and test, ``out_`` and ``st_``. The four tile buffer
RAMs stand on the south edge in two mirrored pairs around an 8 um pin
channel, and the two FFT delay lines stand between the pairs with their pins
toward the FFT. The logic fills the band along the spine edge. The
partition routes on M1 to M5 and has its supply pins on M5 straps.

The top is a long rectangle. From west to east it holds a west zone of
30 um, four pairs of partitions with 10 um channels between them, and an
east zone of 15 um. The spine between the rows is 10 um. South partitions
(even numbers) are placed R0 and north partitions (odd numbers) MX, so that
one abstract serves all eight and every partition's pins face the spine.
The code-table RAM stands in the west zone with its pins to the east. All
top cells are placed in the spine, the channels and the zones. Top signals
route on M6 along the spine and over the partitions, and on M7 across
them, and M8 and M9 carry the power mesh.

A transport chain to a far pair stops at a station in each channel that it
passes, and a chain that has stations left over after its last channel
stacks them in that channel. Only the chains of pair 0's inputs and pair
3's outputs keep their stations in the spine. Each chain has a lane, a band
of rows at the same height in every channel, north of the spine for the
north partitions and south of it for the south ones, so that its hops run
straight along M6 over the partitions. A hop that crosses a pair is one
wire of up to about 230 um without a repeater. Each station that a register
reaches further than 50 um away gets its own BUFx16f driver, placed at the
row point from which the longer of its two wires, from the station and to
the farthest load, is shortest, so that a hop from the west edge registers
to a far lane starts at that lane's height in the west zone. The east edge
register stands at its output chains' lanes in the east zone. Repair leaves
the hops alone until the slew repair on the global routes is done, and the
hops are routed again alone on M6 and M7 at the end of global routing,
because with every net routed together the router took about 500 of them on
detours through the spine on M2 to M5. With every station in the spine, its
west end carried about 660 wires in 10 um and global routing kept 929
tracks over.

Slew is repaired once more on the global routes, for the nets that are not
hops. A repeater that lands over a partition is moved to a row outside it:
to the row point from which the longer of its two wires, from its driver
and to its farthest load, is shortest. The rows that touch a partition's
edge are taken out, because their outer M2 rail would lie on the
partition's M2 obstruction.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Partition outline
     - 205.74 x 103.95 um
   * - Die width
     - 30 + 4 x 205.74 + 3 x 10 + 15, about 898 um (897.94 um on the track grid)
   * - Die height
     - 2 x 103.95 + 10, with a 1.08 um core margin at the north and south
       edges, 220.05 um

Clock tree
~~~~~~~~~~

clk enters at the middle of the north edge and comes down the channel
between pairs 1 and 2 on M7 to a root at the centre of the spine. A trunk
runs west and east along the spine, through a repeater and a branch buffer
on each side, to a tap at the middle of each pair. The trunk is symmetric,
so the four taps see the same arrival. Each tap drives its two partitions'
clk pins through one buffer, and the top's own registers nearest to it
through a delay chain and a tree below the chain. The first three taps
also drive the stations in the channel east of their pair through a chain
and a tree of their own, so that stations stacked in one channel share a
tree. The end taps drive the port registers of the west and east zones in
the same way, so that the port registers stay within the port-skew limit
of one another.

Each group of registers has two chains, one for its clock gates and one for
the registers hung on the clock directly, because the tree builder does not
balance a gated branch against a free one: a gate and its tree put the
gated registers about 100 ps behind the free ones. A chain starts with its
delay stages beside the tap and reaches its registers through repeaters at
most 40 um apart, so that no tap drives a long wire.

The partitions' registers sit a whole partition tree below their clk pins.
The delay chain holds the top's registers back by the same amount, so that
station registers see the same arrival as the registers inside the
partitions. After the tree is built, and again on the global routes, each
chain gains or loses delay stages at the slow corner until the mean arrival
at its registers meets the partitions' mean register arrival at its tap,
which the partition's views record. The balance on the global routes
counts the routed layers of the trunk's long wires, which placement's
estimate does not know. A delay stage is about 25 ps at SS, which bounds
the mismatch of each chain to half of that.

Inside the partition the tree is built by the flow's tree builder, with its
wires estimated on M5. The RAMs' clock pins are taken off the clock net
before the tree is built. Afterwards each gets a buffer of its own beside
its pin, driven from the net that feeds the nearest leaf buffer of the
ungated register tree, so that a RAM is clocked with the registers around
it rather than on a tree of its own, and its wire does not load a leaf. The same is done for the top's
code-table RAM. The port budgets count from the registers' mean arrival, so
the constraints are read again once the tree is built, before timing repair.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The static IR-drop limit of 3% of the supply is shared between the levels,
because their drops add: 1% inside a partition, from its M5 supply pins to
its cells, and 2% from the bumps to the partitions' pins. The top's analysis
draws each partition's power, from the partition's own sign-off workload
with its macros, at the partition's M5 supply pins. The RAMs count 3 mW for
each 256 x 64 and 1.5 mW for each register file.

The package joins the top through 16 um bumps in a checkerboard, each
rail's bumps 43.2 um apart in both directions. The top's mesh is made of
1.6 um straps of each rail on a 5.4 um pitch on M8 and M9, so that three
straps of a rail lie under each bump, with 0.544 um M7 straps and 0.288 um
M6 straps on a 10.8 um pitch down to the partitions' M5 pins and the top's
own M5 straps. One more pair of M6 straps crosses each row of partitions
at the middle of their M5 pins, where the sign-off analysis feeds a
partition's current into each pin: with the nearest regular strap 3.4 um
away, that length of 0.12 um M5 gave more than half of the top's drop.
Over the code-table RAM the M5 straps are 0.312 um wide on a 2.7 um pitch.
The sign-off analysis feeds each bump at three points on each of its
straps (signoff/mdx_top.bumps.toml, which scripts/gen_bumps.tcl writes from
the floorplan).

The partition's M5 straps are 0.12 um wide in VDD and VSS pairs on a 5.4 um
pitch. A register file is only about one pitch wide, so four more pairs in
each pitch cross the two FFT register files, and their M4 rails meet a
strap every 1.08 um.

Reset
-----

Main reset rst_n
~~~~~~~~~~~~~~~~

rst_n is an asynchronous input. It passes a two-stage synchroniser in the
west zone and then the same stations as the commands, so all eight partitions
leave reset in the same cycle. All registers behind it are reset
synchronously, because ASAP7's scan flip-flops have no asynchronous reset.
rst_n resets the datapath, the sequencer, the register file and the credit
count, and leaves the register port's handshake alone. The code table is a
RAM that no reset touches, so it keeps its contents through both resets.
Only the window registers ``CODE_ADDR``, ``CODE_DATA_LO`` and
``CODE_DATA_HI`` return to their reset values.

The input logic enters reset one edge after in_ready falls (Girder-MDX
interface, section Input stream), so no beat is accepted by logic that is
in reset.

The minimum length of rst_n is 16 clk cycles with clk running.

Register port reset reg_rst_n
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

reg_rst_n resets the register port: its reg_clk side through a synchroniser
in reg_clk, and its clk-side handshake and read-data register through a
synchronised copy in clk. An access that is in progress is abandoned. The
main logic and the register contents are not affected.

The minimum length of reg_rst_n is 4 reg_clk cycles with both clocks running.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Level
   * - clk
     - 943 ps
     - 10 ns
     - both
   * - reg_clk
     - 10 ns, asynchronous to clk
     - 10 ns
     - top

The modes are ``func`` and ``shift``. In shift, ``scan_en`` and ``test_mode``
are 1, in func both are 0. ``test_mode`` bypasses the reset synchronisers and
blocks every macro's chip enable. The scan protocol holds ``rst_n`` and
``reg_rst_n`` at 1 throughout shift; while ``scan_en`` is 1 every scan
flip-flop takes its scan input, so a reset in shift would load nothing. Clock gates are ICGx1 cells behind the
``mdx_clock_gate`` wrapper, with their test enable on ``scan_en``.

Verification
------------

The reference model (``model/mdx_model.py``) computes every output beat and
the saturation flags from the input, the code table and the settings, with
the arithmetic of this specification. ``model/gen_cases.py`` writes the test
cases into ``tests/cases``. The self-checking testbench of ``mdx_top``
compares every output beat with the model's, checks the port rules at every
edge, and has these runs:

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``workload``
     - Two tiles back to back at 512 credits; the cycles per column
       (``FIGURE column_cycles``); settings written in mid-frame take effect
       at the next frame
   * - ``credits_alignment``
     - A tile at 128 credits, credits returned one cycle late before every
       pass-2 sweep, frame alignment and ``ALIGN_ERROR``, ``ACCESS_ERROR``,
       ``ID`` and an unused address
   * - ``reader_pause``
     - The reader pausing mid-tile and across the start of the second tile
   * - ``resets``
     - Both resets from a random start state at their minimum lengths, rst_n
       during output with a reader that is not reset, reg_rst_n during
       accesses while data flows, the code table kept through resets
   * - ``reg_reset_sweep``
     - rst_n asserted at every clk offset of a register read and write, and
       accesses started while the main domain is in reset
   * - ``target``
     - One target at bin 10 cancelled with no ghost at bin 118
   * - ``thresholds``
     - ``THRESHOLD`` at 0 (at low level, so every bit of the restored picks
       reaches the output) and at its maximum
   * - ``saturation``
     - Canceller and output saturation and the ``SATURATION`` register
   * - ``credit_reload``
     - ``CREDIT_LIMIT`` written while the angle stage holds beats: at the
       same limit, below the beats held, and while credits return in every
       cycle; the angle stage's buffer is checked at every beat

Every run but ``credit_reload``, whose angle stage holds its credits, also
checks that the first output beat of each tile comes exactly
``TILE_LATENCY`` cycles after its last input beat. Assertions in the RTL
check that no tile RAM sees a read and a write in one cycle, that sweeps are
at least 128 cycles apart and keep the read phase, that write-backs end by
``SWEEP_WRITE_DONE``, that ``in_ready`` is 0 while the input logic is in
reset, and that the credit count never exceeds its limit. Unit benches check
the FFT and the partition against the model on their own, and a four-state
simulation in Icarus checks that no control output is unknown after reset.
