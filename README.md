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

![Routed partition, run part-4: M2 blue, M3 green, M4 orange, M5 red; the RAMs are the white blocks along the south edge](runs/mdx_part-routed.png)

The design is **not signed off**. The partition is taken through its
designed clock tree, routing and GDS, and the full sign-off has run on it in
both modes. The top is taken through its own clock trunk and global routing;
its detailed routing did not finish in this revision. The open items are
listed below and in signoff/pending, each with its figure.

The RTL is frozen at commit 4a61994 (see runs/README.rst, RTL freeze). After
freeze, an RTL change needs a reason from a report, a review or a failing
test, and CI runs coverage at both levels.

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Main clock, routed partition, every corner, both modes | setup and hold >= 0 at 943 ps | setup -3.8 ps at SS in func (2 endpoints), hold +9.4 ps at FF | part-4, sign-off run 1, runs/mdx_part-route.rst |
| Cycles per column (bench_column_cycles) | 6,400 | 4,609 | bench run `workload`, runs/bench-and-mutants.rst |
| Transport, west edge to partition register and partition to east edge | 5 and 4 stages, same for all eight | 5 and 4 stages at every partition pin (top unit bench); tile latency 3,247 cycles on every tile of every top-level bench run | RTL only; the netlist run comes with the top's final netlist |
| Partition cells (synthesised) | 56,000 | 52,826 | part-4 |
| Top, after global routing (estimate on the global routes, no repair) | setup and hold >= 0 | setup -106.6 ps, hold -75.1 ps | top-7, runs/mdx_top-route.rst |
| SLVT share, partition | 28% | 11.9% routed (scripts/report_layout.tcl) | part-4 |
| Partition utilisation (cells outside macros, routed) | | 56.5% | part-4, sign-off run 1 |
| Channels between partitions, spine | 10 um | 9.97 um, 9.99 um | top floorplan |
| Clock, partition (SS) | registers on port paths within 47 ps of their mean | mean arrival 295 ps, port-path spread 46 ps; clock slew at TT 185 ps against 60: missed (the ECO that fixed it did not route clean) | part-4 |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 99.9% and 99.6% | sign-off coverage runs of this session |
| Mutants | 85% and 70% | top draw 27 of 30 and 17 of 20; partition draw all caught | runs/bench-and-mutants.rst, sign-off run 1 |
| Static IR drop | 1% partition, 2% top | partition 2.27% (VDD), 2.13% (VSS): missed | part-4, sign-off run 1 |
| Power, partition, workload | | 59.5 mW at TT (38.7 mW in the RAMs, estimate: typical-only RAM views) | part-4, sign-off run 1 |
| DRC, LVS, antenna, routing, partition | clean | clean (0 DRC violations) | part-4, sign-off run 1 |
| Bus segment setup slack | 94.3 ps | not measured on a routed top yet; on the placed top 4 segments missed before the station registers were kept | runs/flat-timing-and-bus-plan.rst |
| Full sign-off | SIGNOFF PASS | partition: FAIL (IR, setup, clock slew, slew and port buffers; gate-level runs failed too, and pass alone after the code-table fix); top: not run | part-4 |

The RAMs have typical-only timing views, so every path through them and
their power are estimates.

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
| `make ci` | The test command: sign-off of design, bench and coverage at both levels, mutants at the top, the partition's flow through global placement with its checks, early sign-off at both levels, and the floorplan checks |
| `make signoff` | Rebuilds both levels from the sources to GDS (partition, its ECO and views, then the top and its ECO), runs `signoff` on both with `--record`, and then the own checks; outside CI, a few hours |
| `make own-checks` | Layout report, scan flush at both levels, flat timing, bus plan and the four-state reset check, on the final databases |
| `make mdx_part-finish`, `make mdx_top-finish` | One level's flow to GDS; stages also as `-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route` |
| `make mdx_part-eco`, `make mdx_top-eco` | The scripted ECO on a level's routed database (flow/common/eco.tcl), then its final report and GDS |
| `make mdx_part-views` | The partition's LEF, one Liberty view a corner (each in a session of its own), GDS and mean register arrival, for the top |
| `make cases`, `make model-test` | Bench cases from the reference model, and the model's own checks |

Build output goes to build/, which can be a link to a cache folder.

## Status

Closed in this revision: designed clock trees at both levels (the top's own
trunk balanced to the partitions' register arrival), routing and GDS of the
partition and its full sign-off in both modes, the top's global routing, the
scan flush, flat timing and bus plan checks, coverage, the test_mode and
register-reset bench checks, and RTL freeze.

Open, each with its figure in signoff/pending: the top's detailed routing,
GDS and full sign-off, flat timing and the bus plan on the routed top, the
partition's IR drop, setup, clock slew and port buffers, and the items in the
run records.

## Known weaknesses

- The partition's drop is 2.27% against 1% at the FFT's 32x46 register
  file. The grid over the register files needs denser M5 straps and vias,
  which is a floorplan change and a new partition run.
- The top's spine is crowded at its west end, where about 660 bus wires run
  through 10 um. Global routing ends with 929 overflow and many buses detour
  onto M6 over the partitions; detailed routing had 10,948 violations after
  its first pass. The fix is room (a wider spine) or fewer wires (one shared
  broadcast bus), not repair.
- The scripted ECO on the routed partition met setup but its detailed
  routing did not converge (1,462 violations after four attempts around pins
  without access), so it is not used.
- The partition's tree hangs the RAMs on the register tree's leaves, and the
  ECO then gives each RAM a buffer of its own. The tree hook itself should do
  that at the next partition run.
- A main reset in test mode while in_ready is 1 trips the sequencer's check
  that in_ready falls with the reset. The specification gives no reset order
  for test mode, and the bench clears ENABLE before that reset.
- In shift, reg_rst_n has one input delay against reg_clk, and reaches the
  clk side of the register port too; flat timing on the placed top gave
  -632 ps of hold there.
- Scan flush simulation is zero-delay and two-state; shift timing is left to
  the shift mode of sign-off.
- Flat timing reads the top's SDC, whose scan false path names the
  partitions' scan_in pins. In the flat view those are hierarchical pins,
  which OpenSTA ignores, so the flat run times scan_in into the partitions
  in func.
