Bench and mutants on the RTL
============================

The top-level testbench was run by ``signoff run signoff/mdx_top.toml
--only lock,design,bench,mutants`` on eight cores, after the bench had been
merged from twelve runs into eight to keep its time down.

First draw
----------

The first run passed the bench and the control draw but missed the general
draw by one mutant::

   FAIL  mutants      1 of 2 items passed, 547 s
         fail all: 83.333 % (at least 85), 25 of 30 caught

One survivor was a stuck bit in the target store's restore path
(``mdx_target_store``, bit 31 of the restored entry, bit 2 of the real part
of a pick). Every case ran at ``OUT_SHIFT`` 11, which drops the low 11 bits
of a restored pick, so no output could show it. The case with ``THRESHOLD``
at 0 was rewritten at low level (amplitudes 1 to 4 input units) with
``OUT_SHIFT`` at 1, so that every sweep restores picks and every bit of the
restored value and of the rounding reaches the output unsaturated. The
design was not changed.

Second draw
-----------

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Bar
   * - all modules
     - 25 of 30
     - 26 of 30
     - 85%
   * - control logic
     - 15 of 20
     - 15 of 20 (1 proved equivalent)
     - 70%
   * - bench runs, time in sign-off
     - 36 s
     - 31 s
     - 40 s

Third draw: test mode and the register port reset
-------------------------------------------------

No run raised ``test_mode``, so two mutants that let a partition RAM work in
test mode survived, and the sweep of ``reg_reset_sweep`` never produced an
access performed after the main reset::

   reads: 90 before reset, 0 reset value; writes: 0 kept, 90 undone

Both were added to existing runs, so the run list did not change. The
draw was made by ``signoff run signoff/mdx_top.toml --only
lock,design,bench,mutants`` on three cores.

The specification (Clocks and modes) says that ``test_mode`` bypasses the
reset synchronisers and blocks every macro's chip enable. ``resets`` now
starts with the sequence below, with ``scan_en`` at 0. ``test_mode`` is a
static input, so the bench changes it only while both clocks are stopped.
A blocked RAM returns no defined data, so the test-mode output is not
compared with the model. Instead every lane carries the same samples
(partition 0's of the case ``short``), and the eight partitions must agree
on every output beat.

.. list-table::
   :header-rows: 1

   * - Step
     - Check
   * - Part of a tile in normal operation, 1,664 output beats
     - Lanes equal, output kept as the reference
   * - Code-table read through the window in test mode
     - ``CODE_DATA`` is not the stored word, ``CODE_ADDR`` still steps
   * - Code-table write through the window in test mode
     - The stored word is unchanged after test mode
   * - reg_rst_n in test mode
     - ``reg_ack`` is 0 one reg_clk edge after reg_rst_n falls
   * - The same tile in test mode, 1,664 output beats
     - Lanes equal, output differs from the reference
   * - rst_n in test mode, in the middle of a sweep
     - ``out_valid`` stops at least two edges sooner than in normal operation
   * - Other samples taken in test mode, which is left 12 edges after the
       last beat, before the first sweep at 16 edges
     - Column 0 repeats the reference, because the tile buffer still holds
       the earlier tile
   * - Main reset of 16 cycles after test mode
     - Reset values, and both code words as stored before test mode

A main reset in test mode while ``in_ready`` is 1 trips the sequencer's
assertion that ``in_ready`` is 0 while the input logic is in reset. In test
mode the input logic enters reset on the same edge as ``in_ready`` falls,
and the specification gives no reset order for test mode. The bench
therefore clears ``ENABLE`` before that reset.

In ``reg_reset_sweep``, rst_n now also falls 0.5 to 6 clk periods ahead of
the request, and such a reset lasts 48 cycles so that it outlasts the
acknowledge path. An access requested 1.5 clk periods or more after rst_n
falls must be performed after the reset. Closer than that, the order of the
two asynchronous inputs is not defined, and either outcome is accepted. An
access with the outcome of one performed after the reset (a read returning
the reset value, or a write kept) must be acknowledged after rst_n rises,
and the sweep must reach both outcomes for reads and for writes::

   reads: 90 before reset, 12 after it; writes: 90 before reset (undone), 12 after it (kept)

Each new check was seen to fail on a scratch copy of the RTL or the bench.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Line from the run
   * - Every RAM enable ignores ``test_mode``
     - ``error: a code-table read in test mode returned the stored word``,
       ``error: the tile in test mode gave the output of normal operation``,
       ``error: a tile taken in test mode was written to the tile buffer``,
       ``error: register port: code word written in test mode, low (0x11)
       reads 0x3f21ffff, expected 0xc0de0000``
   * - Only the tile buffer's RAM enables ignore ``test_mode``
     - ``error: a tile taken in test mode was written to the tile buffer``
   * - The reset synchronisers are not bypassed
     - ``error: reg_ack at 1 one reg_clk edge after reg_rst_n fell in test
       mode``, ``error: out_valid held 12 edges into a reset in test mode, 12
       in normal operation``
   * - Mutants 28 and 105 (one partition's RAM works in test mode)
     - ``mismatch: beat 0 partition 2 0xfe28fbf6, partition 0 0xfbacfe00``
   * - The register port does not wait for the main reset
     - ``error: read at reset offset -12 has the outcome of an access after
       the reset but was acknowledged 9.6 ns before rst_n rose``, ``error:
       write requested 5.66 ns after rst_n fell was performed before the
       reset``
   * - The sweep without negative offsets
     - ``error: the sweep did not reach both outcomes of a write``

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Bar
   * - all modules
     - 26 of 30
     - 27 of 30
     - 85%
   * - control logic
     - 15 of 20 (1 proved equivalent)
     - 17 of 20 (1 proved equivalent)
     - 70%
   * - simulated time of the eight runs
     - 819 us
     - 853 us
     -
   * - the eight runs one after another, one core
     - 27.1 and 27.5 s
     - 27.9 and 29.7 s
     - 40 s
   * - bench check in sign-off, three cores
     - 41.7 s
     - 34.5 to 45.2 s
     -

``resets`` grew from 112 to 139 us and ``reg_reset_sweep`` from 40 to
47 us. The bench check also builds the bench, and its time differed by
up to 11 s between repeats of the same bench, with the machine at a load of
4 to 16. The after figures are eight runs at both levels, and the before
figure is one run at the top level.

Mutants 28 and 105 are caught by the lane comparison in test mode. So is
mutant 92 (``!rst_n`` stuck at 1 in the FFT's pipeline enable), because it
leaves one partition's FFT in another state after a reset, which the
blocked RAMs then show.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Probable reason, by reading the RTL (not proved)
   * - reset of ``start_a`` in the FFT's last twiddle stage removed
     - The flag clears by itself within two cycles of a 16-cycle reset.
   * - ``read_valid`` inverted in the canceller's saturation flag
     - The flag is sticky per partition, and the stale residual between reads
       clips in the same partitions as the reads do.
   * - bit 0 of the phasor product stuck at 1
     - The phase is truncated to its top 10 bits, and the low product is
       added without a carry into them.
   * - the fill and read terms of a tile macro's enable stuck at 1
     - Only adds reads whose data nothing uses.
   * - reset of the output stage's valid pipeline removed
     - The valid bits clear by themselves during a 16-cycle reset.
   * - end of a sweep in the FFT's stage-2 position counter stuck at 0
     - Sweeps in the bench are always followed by the next sweep's start,
       which restarts the counter.

The test-mode checks leave some cases open. A delay line that works in test
mode in all eight partitions at once is not caught, because the lanes then
agree and the blocked tile RAMs already change the output. The RAMs of bank
1 never see test mode. The lane comparison takes a blocked RAM's output to
depend only on its own earlier accesses, as in the RAM models, and the
normal-operation part before test mode gives all eight partitions the same
history for that.

Not run here: coverage, gate-level simulation and the partition level's own
draw, which the full sign-off run makes.
