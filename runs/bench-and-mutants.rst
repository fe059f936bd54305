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
   * - ``test_mode`` stuck at 0 in a delay-line macro enable, and
       ``~test_mode`` stuck at 1 in a tile macro enable
     - No run raises ``test_mode``. The scan shift simulation is the test
       that will.
   * - ``!rst_n`` stuck at 1 in the FFT's clock-gate enable
     - Only changes whether the FFT's clock runs during reset.
   * - the fill and read terms of a tile macro's enable stuck at 1
     - Only adds reads whose data nothing uses.
   * - reset of the output stage's valid pipeline removed
     - The valid bits clear by themselves during a 16-cycle reset.
   * - end of a sweep in the FFT's stage-2 position counter stuck at 0
     - Sweeps in the bench are always followed by the next sweep's start,
       which restarts the counter.

Not run here: coverage, gate-level simulation and the partition level's own
draw, which the full sign-off run makes.
