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

![Routed top, run top-15 (its ECO variant), from its GDS with the partitions merged](runs/mdx_top-routed.png)

![Routed partition, run part-8: M2 blue, M3 green, M4 orange, M5 red; the RAMs are the white blocks along the south edge](runs/mdx_part-routed.png)

The design is **not signed off**. Both levels were rebuilt from the
sources to GDS with the committed flow and fully signed off in both
modes. The partition, run part-8 (run part-7's routes through the ECO with
data-driver swaps), is signed off: SIGNOFF PASS mdx_part. The top, run
top-15 on the current revision (its ECO variant), meets setup at every
corner, and misses slew on 16 pins, hold by 4.1 ps in func at FF on one
station register and by 19.4 ps in shift on one scan input from a port,
clock slew on 3 pins of one leaf net, and has one short on M2 at the
core's south edge, which routing and LVS both report. The open items
are listed below and in signoff/pending, each with its figure.

The RTL is frozen at commit 4a61994 (see runs/README.rst, RTL freeze). After
freeze, an RTL change needs a reason from a report, a review or a failing
test, and CI runs coverage at both levels.

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Main clock, routed partition, every corner, both modes | setup and hold >= 0 at 943 ps | setup +13.6 ps at SS, hold +0.9 ps | part-8, runs/mdx_part-route.rst |
| Main clock, routed top, every corner, both modes | setup and hold >= 0 | setup +7.8 ps at SS: met (-49.5 ps in top-13); func hold -4.1 ps at FF on 1 endpoint (u_scatter.u_in_p0_s1 to u_in_p0_s2.ctrl_out); shift hold -19.4 ps at SS on 1 endpoint (scan_in[4] to u_phasor_gen.far_value[13]/SI; -11.7 ps at FF, 3 endpoints) | top-15, runs/mdx_top-route.rst |
| Cycles per column (bench_column_cycles) | 6,400 | 4,609 | bench run `workload`, runs/bench-and-mutants.rst |
| Transport, west edge to partition register and partition to east edge | 5 and 4 stages, same for all eight | 5 and 4 stages at every partition pin (top unit bench); gate-level runs of the routed top pass 16 of 16 | top-9 sign-off |
| Partition cells (synthesised) | 56,000 | 52,826 | part-5 |
| Top cells (synthesised) | 28,000 | 12,659 | top-9 |
| Top global routing | no overflow | 37 gcells one or two tracks over at the spine's west end after the repair passes (0 before repair); 0 in top-8 to top-13 | top-15 |
| SLVT share, partition | 28% | 12.3% routed (scripts/report_layout.tcl, run part-8); top 2.0% | part-8, top-15 |
| Channels between partitions, spine | 10 um | 9.97 um, 9.99 um | top floorplan |
| Clock, partition | slew 60 ps at TT; port registers within 47 ps | slew 38.9 ps: met (84.8 ps in part-6); port skew 13.4 ps | part-8 sign-off |
| Clock, top | port registers within 47 ps | 30.5 ps at SS: met; clock slew 118.9 ps at TT on 3 pins of one leaf net: missed (limit 60 ps) | top-15 sign-off |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 99.9% and 99.9% (one line and one branch in rtl/mdx_phasor_rom.sv) | part-8, top-15 sign-off |
| Mutants | 85% and 70% | top draw 27 of 30 and 17 of 20; partition draw all caught | runs/bench-and-mutants.rst |
| Static IR drop | 1% partition, 2% top | partition 0.71%; top 1.68% | part-8, top-15 |
| Slew | 0.32 ns | partition met; top 16 pins up to 0.438 ns at SS: missed (29 up to 0.411 ns in top-13) | part-8, top-15 |
| Power, workload at TT | | partition 59.4 mW; top 489.3 mW (estimate: typical-only RAM views) | part-8, top-15 |
| DRC, LVS, routing | clean | partition clean; top DRC clean, one short on M2 (net5723 to net5731 at 647.3, 1.125 um) in routing and LVS (5 violations on net5811 in top-13) | part-8, top-15 |
| Bus segment setup slack | 94.3 ps | credit s4 to sequencer 86.6 ps: missed; every other segment at least 94.3 ps | top-15, runs/flat-timing-and-bus-plan.rst |
| Full sign-off | SIGNOFF PASS | partition PASS; top FAIL (lvs, clocks; open: routing, slack, electrical) | part-8, top-15 |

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

Run part-8 signed off the partition (SIGNOFF PASS, 27 passed): the
routed-database ECO with data-driver swaps cleared run part-7's one slew
pin. Run top-15 carried the top's current revision to GDS and a full
sign-off (SIGNOFF FAIL mdx_top, 24 passed). The revision pipelines the
saturation flags through the credit return (the RTL change after freeze
that run top-13's setup miss called for), holds both resets at 1 in
shift, buffers short scan inputs after the hold repair, and signs off the
top's ECO variant. Its global-route step routes every net again after
each repair pass, since the incremental routing stalled in every attempt
of run top-14; the step took 97 minutes and left 37 gcells one or two
tracks over at the spine's west end, and detailed routing took 2 h 30 min
to one short (runs/mdx_top-route.rst).

Against top-13, setup is met (+7.8 ps at SS), the reg_rst_n shift hold
is gone, slew misses fell from 29 to 16 pins, and levels now passes with
the partition signed off. Open, each with its figure in signoff/pending:
slew on 16 pins (up to 0.438 ns at SS), func hold -4.1 ps at FF on one
station register, shift hold -19.4 ps at SS on one scan input fed from
scan_in[4], clock slew of 118.9 ps at TT on one leaf net of channel c2's
output stations that runs 98 um across the spine, and one short on M2 at
the core's south edge (routing and LVS). The own checks
(runs/flat-timing-and-bus-plan.rst) add the credit return's last segment
at 86.6 ps against the 94.3 ps segment budget, and flat hold of -30.0 ps
in shift on the same scan input.

## Known weaknesses

- A hop between channel stations crosses a pair over a partition, where
  there is no row for a repeater, and some are 210 um of M6 with up to
  100 um of M5 in the channels. Such hops reached up to 0.57 ns of slew at
  SS in run top-12 (0.74 ns before the edge strips were obstructed; 0.41
  ns in run top-13 with the wire length bound, 0.438 ns in run top-15).
  Repeaters that repair puts over a partition are moved to the nearest
  row, which leaves the hop as long as before. A wide routing rule on the
  hops did not help on the global routes. Meeting 0.32 ns needs repeater
  sites inside the partitions under the lanes, or stations less than
  about 150 um apart.
- The top's clock chains set each register group's mean arrival, and a
  leaf of a chain's tree can still come early: u_gather.u_credit_s1 was
  62 ps before the port registers' mean in run top-11. The flow now adds
  buffers in front of such a register's clock pin in the last balance
  round, measured on global routes, not on the detailed routes.
- The top's IR drop meets 2% only since run top-11 added an M6 pair at
  the middle of the partitions' M5 pins; on PSM with the M5 straps'
  resistance set to zero the drop was 1.69%, so the M5 straps over the
  channels carry most of what remains.
- Global routing holds only the clock nets above the leaves to the clock
  layers M4 and M5; the leaf nets route on the signal layers, which the
  RAMs block. The flow splits a leaf whose registers lie across a RAM from
  their buffer (run part-7: 6 leaves, 24 registers), judged by straight
  lines, not by the routes.
- The port register trim measures on global routes and only holds back
  early registers; late ones are reported and left. The west input
  registers missed func hold at FF by 6.0 ps in run top-13 and meet it in
  run top-15, with a 20 ps stream-input margin in the global-route repair.
- The estimate on the global routes shows no slew growth along a wire
  (read back from the guides of run top-12), so repair bounds wire length
  instead; repeaters that land over a partition are moved to a row, which
  lengthens their input wire (the worst slew pins of run top-13 are such
  repeaters' inputs).
- The routed-database ECO reports a large negative setup inside its own
  session once its swap rounds end (-1176 ps in run part-8, -875 ps in
  run top-15), against the final report and sign-off of the same database
  (+13.6 and +7.8 ps). In top-15, report_checks in the same session gave
  every path group's worst path as met (clk +7.77 ps at SS), so
  report_worst_slack's figure belongs to no path found there; the cause
  is not known.
- A main reset in test mode while in_ready is 1 trips the sequencer's check
  that in_ready falls with the reset. The specification gives no reset order
  for test mode, and the bench clears ENABLE before that reset.
- In shift, both resets are held at 1 by case analysis, as the scan
  protocol of the specification (section Clocks and modes) defines it, so
  no reset path is timed in shift; a reset applied while shifting or
  between shift and capture is outside what sign-off times. Until run
  top-13 shift timed reg_rst_n as an input of reg_clk into the register
  port's clk side, with -596 ps of hold that the flow could not repair.
- The top's global-route step routes every net again after each repair
  pass (run top-15): the incremental routing stalled in run top-14, the
  full routes end, but they leave 29 to 37 gcells one or two tracks over
  at the spine's west end, where the repeaters moved to a row sit among
  the buses, and the repair passes take 21 to 27 minutes each. Detailed
  routing of top-15 then took 2 h 30 min and left one short.
- hold_scan.tcl buffers scan inputs fed by registers; a scan input fed
  from a port, scan_in[4] into u_phasor_gen.far_value[13], still misses
  shift hold by 19.4 ps at sign-off (30.0 ps flat) in run top-15.
- The tree builder put output-station registers of channel c2 from both
  rows on one leaf net (clknet_2_2__leaf_clk_regs_c2u_out): its buffer is
  in the north half and two of its registers 98 um south, across the
  spine, at 118.9 ps of clock slew (run top-15). The leaf split that the
  partition uses round its RAMs is not applied to the top's channels.
- The credit return's last segment, from its fourth station to the
  sequencer, misses the 94.3 ps segment budget by 7.7 ps since it also
  carries the saturation flags (bus plan, run top-15).
- Scan flush simulation is zero-delay and two-state; shift timing is left to
  the shift mode of sign-off.
- The func scan false paths rest on scan_en reaching every scan
  flip-flop and partition through buffers alone; scripts/check_scan_enable.tcl
  traces that on the routed databases (make scan-enable), but it proves
  nothing about scan_en's timing, which the shift mode times.
