# Girder-MDX

Girder-MDX is the staggered-chirp MIMO demultiplexer of a cascaded radar
processor, in ASAP7 at 1.06 GHz (`clk`, 943 ps). For every receiver's
128-chirp range column it removes the twelve transmitters' start-offset
phases, transforms the column with a 128-point Doppler FFT, picks the
strongest targets and cancels them in two more passes. The top, `mdx_top`,
holds eight copies of the hardened partition `mdx_part` on a central spine,
with the sequencer, phasor generator, code table, register port (`reg_clk`,
10 ns) and the transport stations.

![Routed top of run rel-2 with the partitions merged: M2 blue, M3 green, M4 orange, M5 red, M6 purple, M7 cyan](runs/mdx_top-rel2-routed.png)

## Targets and results

The partition's figures come from run rel-1, one `make signoff` from an
empty build folder at commit 078ef9f, whose partition databases are those
of run part-8 byte for byte. The top's come from run rel-2: rel-1's top up
to its swap ECO, with the routed ECO stage run again at commit f025fb0
after rel-1's top failed sign-off on data slew (runs/make-signoff.rst). The
own checks ran on rel-2's top over rel-1's partition. The limits are those
of signoff/mdx_part.limits.toml and signoff/mdx_top.limits.toml.

Both runs predate the sequencer's credit change at commit ccf5381 (a
`CREDIT_LIMIT` write keeps the beats whose credits have not returned). The
partition's netlist does not hold the sequencer; the top with the change
is not yet signed off (Status).

| Target | Limit | Partition (rel-1) | Top (rel-2) |
| --- | --- | --- | --- |
| `clk` setup, func and shift, every corner | setup >= 0 at 943 ps (10 ns in shift), 28 ps uncertainty | +13.6 ps (SS) | +25.1 ps (SS) |
| `clk` hold, func and shift, every corner | hold >= 0, 8 ps uncertainty | +0.87 ps func and shift (FF) | +11.7 ps func and +10.0 ps shift (FF) |
| `reg_clk`, asynchronous to `clk` | setup and hold >= 0 at 10 ns | n/a | met |
| Crossings and asynchronous inputs | 943 ps maximum delay | met | met |
| Port budgets | `in_*` 400 ps, `out_credit` 380 ps, `out_*` 425 ps, `reg_*` 5 ns, other ports half their clock's period | n/a | met |
| Synthesised cells | 56,000 partition, 28,000 top | 52,826 | 12,846 |
| Die area | 21,400 um2 partition, 197,600 um2 top | 21,387 um2 | 197,591 um2 |
| Routing layers | signals to M5 and supplies to M5 in the partition, signals to M7 and supplies to M9 at the top | met | met |
| Static IR drop | 1% partition, 2% top | 0.71% | 1.68% |
| Cycles per column, workload bench | 6,400 | 4,609 | 4,609 |
| Transport and tile latency on the final netlists | 5 stages in and 4 out at every partition, `TILE_LATENCY` 3,247 cycles | n/a | 5 and 4 at all eight, 3,247 cycles (own check) |
| Clock slew | 60 ps at TT | 38.9 ps | 42.3 ps |
| Port register skew | 47.15 ps from the mean arrival | 13.4 ps | 44.4 ps at SS |
| Data slew | 0.32 ns at SS | 0.293 ns | 0.308 ns |
| SLVT share | 28% | 12.3% (own check) | 2.1% (own check) |
| Channels and spine | 10 um | n/a | channels 9.97 um, spine 9.99 um (own check) |
| Bus segment setup slack | 94.3 ps at SS | n/a | 163.5 ps worst, scatter p7 west-s1, of the segments listed at rel-2 (own check); the eight saturation-flag hops into the credit return (pN s3-credit), segments since commit ccf5381, measured only on run rel-4's top, which has no sign-off verdict: 609.1 ps at worst (p7) |
| Flat timing of the top over its partitions | setup and hold >= 0 | n/a | setup +13.6 ps (SS), hold +3.6 ps in func and shift (FF) (own check) |
| `scan_en` to every SE pin, in shift with `scan_en` free | setup and hold >= 0 | hold +21.8 ps (FF) (own check) | hold +40.5 ps (FF) (own check) |
| Global routing | no overflow after repair | 0 | 144 gcell tracks over after repair with every net routed, 0 in the hops' own route (rel-1) |
| Slew before the ECO | 0.32 ns at SS on the routed database | n/a | 43 pins over, up to 389.3 ps (rel-1), 0 after the routed ECO |
| Coverage | 90% of lines and branches | 100.0% and 100.0% | 99.9% and 99.9% |
| Mutants caught | 85% of all, 70% of control logic | 100% and 100% | 27 of 30 and 17 of 20 |
| Power, workload at TT | no limit | 59.4 mW | 488.7 mW |
| DRC, LVS, routing | clean | clean | clean |
| Full sign-off, both modes | SIGNOFF PASS | PASS (28 passed), and PASS with the release bars (29) | PASS with the release bars (30 passed), RTL before commit ccf5381 |

The RAMs have typical-only timing views, so every path through them and
both power figures are estimates.

## Status

The top at this commit's RTL is not signed off. The sequencer's credit
change (commit ccf5381, with the bench run credit_reload) changes the top's
netlist, and no layout with it has a top verdict: run rel-3 was lost with
its machine during the top's sign-off. Run rel-4, `make signoff` at commit
f37e090 on a machine that ran the flows 2 to 2.5 times slower than
rel-1's, finished the top's flow in a second session (setup +30.46 ps at
SS, no pin over the slew limit), but its routed ECO left -2.67 ps of hold
at FF on one scan input (u_broadcast.u_bc_q3_s3's ctrl_out[2]), which the
ECO had timed on the wire of its net before a repeater split it. The
routed ECO gives such scan inputs a hold buffer since commit 571872f, and
has not yet run with it; the top's sign-off was not started on rel-4's
layout (runs/make-signoff.rst). doc/bus_plan.rst's tables and the hand-off
views are still run rel-2's. signoff/pending is empty.

The partition is signed off at this commit: SIGNOFF PASS mdx_part in run
rel-4 (28 passed), on databases byte for byte rel-1's and with the bench
that holds the credit change, and with the release bars (29 passed). The top gives SIGNOFF
PASS mdx_top with the release bars in run rel-2 (30 passed), at the RTL
before commit ccf5381. Its sign-off with `--record` before that passed
every check but levels, because rel-2's build folder, put together from
rel-1's, lacked the partition's own sign-off.

`make signoff` ran through from an empty folder once, in run rel-1, in
5 h 01 min, and failed twice: the top's sign-off on data slew (3 pins on
two hops, up to 0.381 ns), and `make bus-plan-doc-check`, whose tables
still came from run top-18. The routed ECO's cause was fixed at commit
f025fb0, and run rel-2 ran that stage again on rel-1's databases. On rel-2
every own check passes: two Verilator bench builds had to be run again
after a build race, and the bus plan's tables were regenerated. The
hand-off views come from rel-1's partition and rel-2's top, and `make
handoff-check` passes (45 checks). CI passed, 15 of 15, in 1,107 s on 6
cores at commit f37e090. The RTL is frozen at commit 4a61994 (two changes
since, runs/README.rst).

Open at this commit:

- The top with the credit change: its routed ECO with commit 571872f's
  hold buffers, its sign-off, the own checks with the eight
  saturation-flag hops (pN s3-credit) in the segment check, and the bus
  plan's tables and hand-off views from it.
- No single `make signoff` at the flow's current commit has run through
  from an empty folder; on rel-4's machine it needs more than one session
  (the partition's flow alone took 3 h 20 min). Release 1.0 is not tagged
  until one has.
- The top's global routes are over after repair (144 gcell tracks in
  rel-1, 131 in rel-3, 123 in rel-4), all in the spine's west part, and
  its first routing has pins over the slew limit (43 in rel-1, 40 in
  rel-3, 49 in rel-4); the routed ECO clears them.
- Thin margins at the top: port register skew 44.4 ps against 47.15 ps,
  hold 10.0 ps in shift at FF, and 3.6 ps at FF on a crossing into a
  partition in the flat timing (rel-2).

Every known weakness, with its figure and the run that gave it, is in
runs/weaknesses.rst.

## Tools

| Tool | Used for |
| --- | --- |
| `signoff` (the machine's command, `signoff help`) | Sign-off of both levels, the benches, coverage and mutants |
| OpenROAD-flow-scripts in `$FLOW_HOME`, ASAP7 platform | Both levels' flows, with OpenROAD and OpenSTA (`sta`) for the own checks |
| Yosys 0.69, `read_slang` built in | Synthesis |
| Verilator 5 | Scan flush and transport latency benches |
| Icarus Verilog 13 | Four-state reset check |
| KLayout 0.30, and its Python module in `$PYTHON_EXE` | Layout pictures, hand-off GDS and its check |
| Python 3 with numpy | Reference model and the scripts |

## Commands

| Command | What it does |
| --- | --- |
| `make ci` | The test command: design, bench and coverage at both levels, mutants at the top, both flows to placement with their checks and early sign-off |
| `make signoff` | Both levels from the sources to GDS, `signoff run ... --record` on each, and `make own-checks`; 5 h 01 min in run rel-1, with each step's times in build/logs/signoff_steps.log (the partition's flow alone 3 h 20 min in rel-4, on a slower machine) |
| `make own-checks` | Layout report, scan enable trace and timing, scan flush, transport latency on the final netlists, flat timing, bus plan and its document's check, four-state reset check |
| `make handoff`, `make handoff-check` | The hand-off views in build/handoff, and their check |
| `make bus-plan-doc`, `make bus-plan-doc-check` | Regenerate doc/bus_plan.rst's tables from the routed top, or fail on a difference |

doc/integration.rst lists the views, the flow's other targets and how to
rebuild. build/ may be a link to a cache folder.
