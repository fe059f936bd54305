# Girder-MDX

Girder-MDX is the staggered-chirp MIMO demultiplexer of a cascaded radar
processor, in ASAP7 at 1.06 GHz (943 ps). For every receiver's 128-chirp
range column it removes each of twelve transmitters' pseudorandom start-offset
phases, transforms the column with a 128-point Doppler FFT, picks the
strongest targets, and cancels them from the column in place over two more
passes. The top level, `mdx_top`, holds eight copies of one hardened
partition, `mdx_part`, on a central spine, with the sequencer, phasor
generator, code table, register port and the input, broadcast and output
stations.

![Placed top (above) and one placed partition (below, same scale): partitions and RAMs dark grey, FFT blue, target store orange, output gather green, input scatter red, broadcast purple, canceller brown, tile buffer pink, rotator cyan, other logic light grey](runs/layout-placed.png)

The design is **not signed off**. This revision holds the full-size RTL,
its specification, model and testbench, the constraints, and both levels'
flows through placement. Clock trees, routing, GDS and the full sign-off
run are the next work.

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Main clock, placed partition, SS, scan, OCV, uncertainty | WNS >= -47 ps at 943 ps | -0.3 ps in func (-11.4 ps with scan_en free) | part-3, runs/mdx_part-first-placement.rst |
| Main clock, placed top, SS | WNS >= -47 ps at 943 ps | +78.5 ps in func (estimate: partition views from a placed partition) | top-2, runs/mdx_top-first-placement.rst |
| Cycles per column (bench_column_cycles) | 6,400 | 4,609 | bench run `workload`, runs/bench-and-mutants.rst |
| Transport, west edge to partition register and partition to east edge | 5 and 4 stages, same for all eight | 5 and 4 stages at every partition pin (top unit bench); tile latency 3,247 cycles on every tile of every top-level bench run | RTL only; the netlist run comes with the final netlist |
| Partition cells (synthesised) | 56,000 | 52,832 | part-3 |
| Top cells (own logic, synthesised) | 28,000 | 12,534 (23,455 placed, with repair buffers and taps) | top-2 |
| SLVT share | 28% | 13.0% (partition) | part-3 |
| Partition utilisation | 53% start | 53% | part-3 |
| Channels between partitions | 10 um | 9.97 um | top-2 |
| Mutants | 85% and 70% | 26 of 30, 15 of 20 | runs/bench-and-mutants.rst |
| Bus segment setup slack | 94.3 ps | not measured yet | |
| Static IR drop | 1% partition, 2% top | not measured yet | |
| Full sign-off | SIGNOFF PASS | not run yet | |

The placement runs part-3 and top-2 were made on the RTL of commit 7afebc7,
which is also the RTL of this revision. The mutant figures come from the
sign-off run on commit b75d9d0, and CI passed in a fresh clone of commit
93faa1c (15 steps, 17 minutes on 15 cores).

The top's figures rest on partition views written from a placed, not routed,
partition, and the RAMs have typical-only timing views, so they are
estimates. The sizes are derived in the specification, section Floorplan.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file |
| sim/ | Simulation models of the RAM macros and the clock-gate cell |
| model/ | Bit-accurate Python reference model and its checks |
| tests/cases/ | Test vectors written by model/gen_cases.py and the unit vector scripts |
| tb/ | Top-level testbench; tb/unit/ holds the unit benches |
| tests/xprop/ | Four-state reset benches for Icarus |
| constraints/ | SDC for each level, both modes |
| flow/ | OpenROAD-flow-scripts configuration and hooks for each level |
| signoff/ | Sign-off configuration, locked limits and the open items |
| doc/ | Specification, interface, integration notes and design review |
| runs/ | Run table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys
with read_slang, OpenROAD, Verilator 5, Icarus Verilog 13 and KLayout.
Python 3 with numpy runs the model.

## Commands

| Command | What it does |
| --- | --- |
| `make ci` | The test command: sign-off of design and bench at both levels, the partition's flow through global placement with its checks, early sign-off at both levels, and the floorplan checks |
| `make cases` | Writes the bench cases from the reference model |
| `make model-test` | Runs the model's own checks |
| `scripts/run_xprop.sh` | Four-state reset check of both levels in Icarus |
| `make mdx_part-place` | Partition flow through placement |
| `make mdx_top-place` | Top flow through placement |

Build output goes to build/, which can be a link to a cache folder.

## Status

Closed in this revision: the full-size RTL of both levels, the bench with
eight runs that pass on RTL, the reference model, the four-state reset check,
and placement of both levels at the mission clock.

Open, each with its figure in signoff/pending where the sign-off tool judges
it: clock trees, routing, GDS, abstracts, the full sign-off run in both modes
at both corners, flat timing across the levels, the bus plan, power and IR
drop, the scan shift simulation, coverage and mutants.

## Known weaknesses

- The bench's eight runs take 31 to 36 s in sign-off against its 40 s bar,
  with little margin on a loaded machine.
- No bench run raises `test_mode`, so the blocking of the RAM enables in scan
  test is not simulated yet (two surviving mutants, runs/bench-and-mutants.rst).
- The top's scan chain 4 has a hop of about 450 um. It is timed only in the
  shift mode at 10 ns, and the chain order is to be improved.
- Before the clock tree, hold misses by up to 11.7 ps at the fast corner into
  the FFT delay-line RAMs and by 10.6 ps into the code-table RAM.
- The partition views have their clock-tree arcs set to 0, because the
  partition has no clock tree yet. The top's clock tree must not be built on
  them.

