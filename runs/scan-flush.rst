Scan flush simulation
=====================

``scripts/scan_flush.py`` shifts a pattern through every scan chain of a
gate-level netlist and compares what leaves each ``scan_out`` bit with what
entered the matching ``scan_in`` bit. The partition has four chains on clk.
The top has six: chains 0 to 3 pass the partitions in the order of the
interface document (section Scan), chain 4 holds the top's clk flip-flops
and chain 5 its reg_clk flip-flops. Every SDFH stage drives only QN, so a
chain of N stages gives back its input N cycles later, inverted when N is
odd.

The script first traces each chain in the netlist from ``scan_in[i]`` through
SI and QN pins, buffers, inverters and, at the top, the partition instances,
to ``scan_out[i]``. It checks that the chain ends on its own output, that
every stage's clock comes from the chain's clock port, that every scan
flip-flop is on a chain, and at the top that chains 0 to 3 pass exactly
``u_part0 u_part2 u_part4 u_part6 u_part7 u_part5 u_part3 u_part1``.
It then simulates the netlist with ``scan_en`` and ``test_mode`` at 1, every
other input at 0 and a 10 ns clock on clk and reg_clk, and measures the
delay and polarity at which each output repeats its input. A chain passes
when the trace and the simulation agree on both.

Running it
----------

You give the netlist of the level, and for the top also the partition's
netlist, which the top instantiates eight times. A path ending in ``.odb``
is first written to Verilog by OpenROAD in the build folder, without the
masters that have no signal pin (taps, fill, decaps)::

   python3 scripts/scan_flush.py part build/flow_part/results/asap7/mdx_part/base/6_final.v
   python3 scripts/scan_flush.py top build/flow_top/results/asap7/mdx_top/base/6_final.v \
     --part-netlist build/flow_part/results/asap7/mdx_part/base/6_final.v

Output goes to build/scanflush/part or build/scanflush/top unless you give
``--work``. The script exits with 1 on any failure, including a missing file,
a cell without a model, a chain that can't be traced, a build or simulation
error and a time-out (``--timeout``, 3600 s for each tool run).

Models and simulator
~~~~~~~~~~~~~~~~~~~~

The kit's Verilog models cover only the RVT cells and describe the flip-flops
with UDP tables, which Verilator does not read, while the netlists use RVT,
LVT and SLVT cells. The script therefore writes zero-delay models of the
standard cells from the ``function`` and ``ff`` groups of the kit's TT
Liberty files (in ``$FLOW_HOME/platforms/asap7/lib/NLDM``, read in place).
The clock gate ICGx1_ASAP7_75t_R is described by a state table, so it takes
its model from ``sim/cells``, which matches the Liberty table (latch open
while CLK is low, ``GCLK = CLK & (ENA | SE)``). The RAMs take theirs from
``sim/macros``.

Verilator 5.046 is the default. It builds the partition in about 100 s and
runs its flush in under a second. The top is built with the partition as a
hierarchical block, so that the partition is converted once for its eight
instances, which brought the build from 432 s to 170 s on the same netlists.
Icarus Verilog (``--simulator icarus``) is four-state and also passed on the
partition, in 130 s (4 s to compile, 122 s to run). It was not run on the
top, which has 8 times the cells and 6.4 times the cycles.

Pattern
~~~~~~~

Each chain has its own PRBS-23 generator (x^23 + x^18 + 1), seeded with
0x1A5A5A plus the chain number. The script shifts for the longest traced
chain plus 512 cycles, so at least 512 bits of every chain are compared with
both rising and falling edges, and a 23-bit window of the sequence never
repeats within a run. A delay is only accepted when every later output bit
matches, over at least 256 bits.

Results
-------

Databases read: the partition's clock-tree database
``build/flow_part/results/asap7/mdx_part/base/4_cts.odb`` (MD5 ce257244...)
and the top's placed database
``build/flow_top/results/asap7/mdx_top/base/3_place.odb`` (MD5 e05c6b01...),
both scan-stitched. These are not the final netlists.

.. list-table:: Partition, 4_cts.odb
   :header-rows: 1

   * - Chain
     - Clock
     - Traced stages
     - Simulated delay
     - Output
     - Compared bits
     - Result
   * - 0
     - clk
     - 1,679
     - 1,679
     - inverted
     - 513
     - PASS
   * - 1
     - clk
     - 1,679
     - 1,679
     - inverted
     - 513
     - PASS
   * - 2
     - clk
     - 1,679
     - 1,679
     - inverted
     - 513
     - PASS
   * - 3
     - clk
     - 1,680
     - 1,680
     - true
     - 512
     - PASS

All 6,717 scan flip-flops of the partition are on a chain. 4,668 of their SI
pins are fed through a hold buffer, which the trace follows (1,233 to 2,082
buffers on each chain, no inverters). The run took 109 s.

.. list-table:: Top, 3_place.odb with the partition from 4_cts.odb
   :header-rows: 1

   * - Chain
     - Clock
     - Traced stages
     - Simulated delay
     - Output
     - Compared bits
     - Result
   * - 0
     - clk
     - 13,432
     - 13,432
     - true
     - 520
     - PASS
   * - 1
     - clk
     - 13,432
     - 13,432
     - true
     - 520
     - PASS
   * - 2
     - clk
     - 13,432
     - 13,432
     - true
     - 520
     - PASS
   * - 3
     - clk
     - 13,440
     - 13,440
     - true
     - 512
     - PASS
   * - 4
     - clk
     - 3,938
     - 3,938
     - true
     - 10,014
     - PASS
   * - 5
     - reg_clk
     - 37
     - 37
     - inverted
     - 13,915
     - PASS

Chains 0 to 3 are eight times the partition's chains and hold no top
flip-flop. All 3,975 scan flip-flops of the top are on chains 4 and 5. The
run took 174 s (163 s to build, 4 s to simulate 13,952 cycles).

While this record was written, the partition flow also wrote
``6_final.v`` (MD5 c35205cb...). The script passed on it with the same chain
lengths and polarities as on 4_cts.odb, in 109 s, and the top's run passed
with it in place of 4_cts.odb, in 174 s.

Failing inputs
--------------

Each bad input is a copy of a good netlist in build/scanflush/bad, changed
by one sed command. All four runs exited 1.

.. list-table::
   :header-rows: 1

   * - Bad input
     - What fails
   * - Partition, SI of stage 841 of chain 2 tied to 0
     - trace and simulation
   * - Partition, SI nets of stages 601 and 602 of chain 1 exchanged
     - trace (a flip-flop on no chain)
   * - Partition, SE of stage 842 of chain 2 tied to 0
     - simulation
   * - Top, chain 0 inputs of u_part2 and u_part4 exchanged
     - trace (partition order)

SI tied to 0, made with
``sed 's/\.SI(net13017)/.SI(1'"'"'b0)/' mdx_part_4_cts.v > si_tied.v``::

   scan_flush: mdx_part: 6717 scan flip-flops, 5878 on its 4 chains
   scan_flush: FAIL: 839 scan flip-flops of mdx_part are on no chain (\threshold_pin[23]$_DFF_P_, ...)
   scan_flush: 2     clk             -        -          -        -         0        0/0  FAIL
   scan_flush: FAIL: chain 2: trace: breaks after \u_fft.u_stage3.g_flops.u_delay.taps[0][182]$_DFF_P_ (stage 840): nothing scan-like on its output
   scan_flush: FAIL: chain 2: scan_out never repeats scan_in
   scan_flush: FAIL (3 failures, 123 s)

Two stages exchanged, made with three sed substitutions on ``.SI(net10487)``
and ``.SI(net11738)``. The first stage now takes its own buffered output, so
the chain is one stage shorter and still shifts. The chain's row passes,
and the run fails on the lost stage::

   scan_flush: FAIL: 1 scan flip-flops of mdx_part are on no chain (\u_target_store.entry[1337]$_DFF_P_)
   scan_flush: 1     clk          1678       no       1678       no       514    128/129  PASS
   scan_flush: FAIL (1 failures, 109 s)

SE tied to 0 on one stage, made with
``sed '/taps\[1\]\[324\]\$_DFF_P_ /,/;/ s/\.SE(net8666)/.SE(1'"'"'b0)/'``.
The trace cannot see this, and the simulation does::

   scan_flush: 2     clk          1679      yes          -        -         0        0/0  FAIL
   scan_flush: FAIL: chain 2: scan_out never repeats scan_in
   scan_flush: FAIL (1 failures, 126 s)

Partition order at the top, made by exchanging ``net5453`` and ``net5377`` on
the ``scan_in`` pins of u_part2 and u_part4. u_part2 now loops on itself and
chain 0 skips it::

   scan_flush: mdx_top chain 0: passes u_part0 u_part4 u_part6 u_part7 u_part5 u_part3 u_part1, not u_part0 u_part2 u_part4 u_part6 u_part7 u_part5 u_part3 u_part1
   scan_flush: 0     clk         11753      yes      11753      yes      2199    553/552  FAIL
   scan_flush: FAIL (1 failures, 170 s)

What is not checked
-------------------

- The simulation has no delays. Shift timing, including the hold buffers on
  the scan path, is left to the timing runs in the shift mode.
- Verilator is two-state, so an unknown value is not seen. The four-state
  Icarus run was made on the partition only.
- Only shifting is simulated. No capture cycle is applied, and the functional
  inputs, ``rst_n`` included, stay at 0 throughout.
- A chain that is intact but in another order, or two chains that have
  exchanged their tails, pass. The order is compared only at the top, and
  only as far as the partitions go. The flow's limit on the spread of chain
  lengths is not checked again.
- Only ICGx1_ASAP7_75t_R has a clock-gate model. Any other clock gate in a
  netlist stops the run with a missing-model failure.
- The final top netlist does not exist yet, so the top was run only on its
  placed database.
