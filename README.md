# Girder-MDX

Girder-MDX is the staggered-chirp MIMO demultiplexer of a cascaded radar
processor, in ASAP7 at 1.06 GHz (`clk`, 943 ps). For every receiver's
128-chirp range column it removes the twelve transmitters' start-offset
phases, transforms the column with a 128-point Doppler FFT, picks the
strongest targets and cancels them in two more passes. The top, `mdx_top`,
holds eight copies of the hardened partition `mdx_part` on a central spine,
with the sequencer, phasor generator, code table, register port (`reg_clk`,
10 ns) and the transport stations.

![Routed top of run rel-4, variant fix, with the partitions merged: M2 blue, M3 green, M4 orange, M5 red, M6 purple, M7 cyan](runs/mdx_top-rel4-routed.png)

## Targets and results

Both levels' figures come from run rel-4: `make signoff` from an empty
build folder at commit f37e090, whose top's routed ECO stage ran again at
commit d1ce326 after its first routed ECO left a hold miss at FF
(runs/make-signoff.rst). The partition's routed netlist is byte for byte
that of run rel-1, and its sign-off figures equal rel-1's. The own checks
ran on rel-4's top over rel-4's partition. The limits are those of
signoff/mdx_part.limits.toml and signoff/mdx_top.limits.toml.

| Target | Limit | Partition (rel-4) | Top (rel-4, variant fix) |
| --- | --- | --- | --- |
| `clk` setup, func and shift, every corner | setup >= 0 at 943 ps (10 ns in shift), 28 ps uncertainty | +13.6 ps (SS) | +30.8 ps (SS) |
| `clk` hold, func and shift, every corner | hold >= 0, 8 ps uncertainty | +0.87 ps func and shift (FF) | +9.76 ps func and shift (FF) |
| `reg_clk`, asynchronous to `clk` | setup and hold >= 0 at 10 ns | n/a | met |
| Crossings and asynchronous inputs | 943 ps maximum delay | met | met |
| Port budgets | `in_*` 400 ps, `out_credit` 380 ps, `out_*` 425 ps, `reg_*` 5 ns, other ports half their clock's period | n/a | met |
| Synthesised cells | 56,000 partition, 28,000 top | 52,826 | 13,116 |
| Die area | 21,400 um2 partition, 197,600 um2 top | 21,387 um2 | 197,591 um2 |
| Routing layers | signals to M5 and supplies to M5 in the partition, signals to M7 and supplies to M9 at the top | met | met |
| Static IR drop | 1% partition, 2% top | 0.71% | 1.68% |
| Cycles per column, workload bench | 6,400 | 4,609 | 4,609 |
| Transport and tile latency on the final netlists | 5 stages in and 4 out at every partition, `TILE_LATENCY` 3,247 cycles | n/a | 5 and 4 at all eight, 3,247 cycles (own check) |
| Clock slew | 60 ps at TT | 38.9 ps | 37.5 ps |
| Port register skew | 47.15 ps from the mean arrival | 13.4 ps | 28.6 ps at SS |
| Data slew | 0.32 ns at SS | 0.293 ns | 0.306 ns |
| SLVT share | 28% | 12.3% (own check) | 2.6% (own check) |
| Channels and spine | 10 um | n/a | channels 9.97 um, spine 9.99 um (own check) |
| Bus segment setup slack | 94.3 ps at SS | n/a | 167.8 ps worst of all 96 segments, scatter p6 west-s1; the eight saturation-flag hops into the credit return (pN s3-credit) 609.1 ps at worst (p7) (own check) |
| Flat timing of the top over its partitions | setup and hold >= 0 | n/a | setup +10.7 ps (SS), hold +9.8 ps in func and shift (FF) (own check) |
| `scan_en` to every SE pin, in shift with `scan_en` free | setup and hold >= 0 | hold +21.8 ps (FF) (own check) | hold +61.6 ps (FF) (own check) |
| Global routing | no overflow after repair | 0 | 123 gcell tracks over after repair with every net routed, 2 in the hops' own route |
| Slew before the ECO | 0.32 ns at SS on the routed database | n/a | 49 pins over, up to 377.0 ps, 0 after the routed ECO |
| Coverage | 90% of lines and branches | 100.0% and 100.0% | 99.9% and 99.9% |
| Mutants caught | 85% of all, 70% of control logic | 100% and 100% | 27 of 30 and 17 of 20 |
| Power, workload at TT | no limit | 59.4 mW | 488.8 mW |
| DRC, LVS, routing | clean | clean | clean |
| Full sign-off, both modes | SIGNOFF PASS | PASS (28 passed), and PASS with the release bars (29) | PASS (29 passed), and PASS with the release bars (30) |

The RAMs have typical-only timing views, so every path through them and
both power figures are estimates.

## Status

Both levels are signed off at the RTL of this commit, on run rel-4's
layout: SIGNOFF PASS mdx_part (28 passed, and 29 with the release bars)
and SIGNOFF PASS mdx_top (29 passed, and 30 with the release bars). The top
holds the sequencer's credit change (commit ccf5381, with the bench run
credit_reload). Rel-4 ran on a machine 2 to 2.5 times slower than rel-1's
and needed three sessions: its first routed ECO left -2.67 ps of hold at
FF on one scan input, which it had timed on the wire of its net before a
repeater split it, and the stage ran again with commit 571872f's hold
buffers (78 hold buffers, 3 repeaters, 7 cells to SLVT, 0 routing
violations after two passes). Every own check passes on that layout, the
bus plan with the eight saturation-flag hops among its segments, and
doc/bus_plan.rst's tables and the hand-off views come from it (`make
handoff-check` PASS, 45 checks). signoff/pending is empty.

`make signoff` ran through from an empty folder once, in run rel-1, in
5 h 01 min, at the RTL before the credit change. Rel-4 ran its steps in
three sessions from one build folder, going on from saved stages
(runs/make-signoff.rst). CI passed at commit d1ce326, in 2,271 s. The RTL is frozen at commit 4a61994 (two changes since,
runs/README.rst).

Open at this commit:

- No single `make signoff` at the flow's current commit has run through
  from an empty folder; on rel-4's machine it needs more than one session
  (the partition's flow alone took 3 h 20 min). Release 1.0 is not tagged
  until one has.
- The top's global routes are over after repair (144 gcell tracks in
  rel-1, 131 in rel-3, 123 in rel-4), all in the spine's west part, and
  its first routing has pins over the slew limit (43 in rel-1, 40 in
  rel-3, 49 in rel-4); the routed ECO clears them.
- Thin margins: hold +0.87 ps at FF in the partition, +9.76 ps at FF at
  the top, and flat setup +10.7 ps at SS (rel-4).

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
