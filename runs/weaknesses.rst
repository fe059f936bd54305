Girder-MDX known weaknesses
===========================

The partition is signed off in runs rel-1 and rel-4, and the top with the
sequencer's credit change (commit ccf5381) in run rel-4, whose routed ECO
stage ran again at commit d1ce326 (runs/make-signoff.rst). Several of the
top's results rest on its routed ECO. Each item below gives the
figure and the run that showed it, what the flow does about it now, and
what would remove it. The run records beside this file give the reports.

Hops, slew and routing at the top
---------------------------------

- A hop between channel stations crosses a pair of partitions, where there
  is no row for a repeater, and some hops are 210 um of M6 with up to 100 um
  of M5 in the channels. Such hops reached 0.57 ns of slew at SS in run
  top-12 (0.74 ns before the edge strips were obstructed), 0.41 ns in run
  top-13 with the wire length bound and 0.438 ns in run top-15, against
  0.32 ns. Repair moves a repeater placed over a partition to the nearest
  row, which leaves the hop as long as before, and a wide routing rule on
  the hops did not help on the global routes. Run top-15 meets the limit
  only through the routed ECO's repeaters at the spine and its M6 guides,
  and the flow before the ECO does not. From run top-17 every hop longer
  than 50 um gets a BUFx16f driver in its driving station and stays out of
  the global-route slew repair (294.8 ps at SS estimated for the longest,
  338 um, on run top-16's placement), which no routed top shows yet.
  Repeater sites inside the partitions under the lanes, or stations less
  than about 150 um apart, would remove the need.
- The estimate on the global routes shows no slew growth along a wire (read
  back from the guides of run top-12), so repair bounds the wire length
  instead. A repeater that lands over a partition is moved to a row, which
  lengthens its input wire, and the worst slew pins of run top-13 are such
  repeaters' inputs.
- The top's global-route step routes every net again after each repair
  pass, because the incremental routing stalled in run top-14. The full
  routes end, but they leave 29 to 47 gcells one or two tracks over at the
  spine's west end, where the repeaters moved to a row sit among the
  buses, and each repair pass takes 21 to 27 minutes (run top-15). Detailed
  routing of top-15 then took 2 h 30 min and left one short. That of top-16
  kept 3 to 4 violations in the same spot from its 14th iteration to its
  44th, where it was stopped after 2 h 38 min. The flow now stops after 15
  iterations and leaves the rest to the routed ECO.
- The spine's west end (x = 72 to 74 um) is where every routed top leaves
  its last violations, and where the routed ECO's passes keep finding new
  shorts between its new nets and frozen ones (26 after the first pass of
  run top-16, 2 after the fourth). The ECO's rules do not cover a short
  between a supply and a net of more than two pins. Spreading the west
  zone's input and broadcast stations over more rows, or keeping the row
  moves out of the spine's first 80 um, would address the congestion.
- The partition's abstract (mdx_part.lef) closes M1 to M5 from 0.139 um
  above its south edge and 1.08 um inside its west edge, not over its whole
  outline. Top routing used the strip at the south edge on M2 in run top-15,
  which gave the one short and two 206 um hops at 0.33 to 0.35 ns of slew,
  and the routed ECO moved those two nets to M6. From run top-16 the top's
  own edge-strip obstructions reach 0.5 um into each partition. The
  abstract itself is unchanged, and its 1.08 um strips at the west and east
  edges stay open to top routing.
- Incremental global routing did not honour the ECO's region adjustments
  (ECO_EDGE_CLOSE_UM) in the first ECO trial on run top-15, so the nets
  that the ECO routes again get guides of their own instead.

Clock tree
----------

- The top's clock chains set each register group's mean arrival, and a leaf
  of a chain's tree can still come early. u_gather.u_credit_s1 was 62 ps
  before the port registers' mean in run top-11. The flow now adds buffers
  in front of such a register's clock pin in the last balance round, timed
  on the global routes and not on the detailed routes.
- The port register trim measures on the global routes and only holds back
  early registers, so late ones are reported and left. The west input
  registers missed func hold at FF by 6.0 ps in run top-13 and meet it in
  run top-15, with a 20 ps stream-input margin in the global-route repair.
- Global routing holds only the clock nets above the leaves to the clock
  layers M4 and M5, so the leaf nets route on the signal layers, which the
  RAMs block. The flow splits a leaf whose registers lie across a RAM from
  their buffer (run part-7, 6 leaves and 24 registers), judged by straight
  lines and not by the routes.
- The tree builder put output-station registers of channel c2 from both
  rows on one leaf net (clknet_2_2__leaf_clk_regs_c2u_out). Its buffer is in
  the north half and two of its registers are 98 um south, across the
  spine, at 118.9 ps of clock slew against 60 ps (run top-15). The routed
  ECO splits such leaves after routing. From run top-16 the clock-tree step
  splits leaves across the spine's centre line too (6 leaves, 18
  registers), and from run top-17 it splits off sinks more than 30 um from
  their leaf buffer, after a 112.9 ps leaf at SS in run top-16. Neither run
  has reached sign-off to show the effect.

Timing at the top
-----------------

- hold_scan.tcl buffers only scan inputs fed by registers. A scan input fed
  from a port, scan_in[4] into u_phasor_gen.far_value[13], missed shift
  hold by 19.4 ps at sign-off (30.0 ps in the flat timing) in run top-15,
  until the routed ECO put four hold buffers before it.
- The credit return's last segment, from its fourth station to the
  sequencer, had 86.6 ps against the 94.3 ps segment budget in run top-15,
  because it also carries the saturation flags. It meets the budget only
  through the routed ECO's SLVT swaps (221.2 ps in run top-15 fix).
- The RAMs have typical-only timing views, so every path through them and
  the power figures of both levels (59.4 mW and 489.3 mW at TT in runs
  part-8 and top-15 fix) are estimates.

Routed-database ECO
-------------------

- The routed-database ECO reports a large negative setup inside its own
  session once its swap rounds end, against the final report and sign-off
  of the same database (-1176 ps against +13.6 ps in run part-8, -875 ps
  against +7.8 ps in run top-15). In top-15, report_checks in the same
  session gave every path group's worst path as met (clk +7.77 ps at SS),
  so report_worst_slack's figure belongs to no path found there. The cause
  is not known.
- The routed ECO with new cells (make mdx_top-fix) times its edits on the
  source's parasitics. A net that it changes loses them until the new
  routes are extracted, so the hold margin is blind behind a new clock
  buffer, and every scan input behind one gets a hold buffer for that
  reason (the fourth and fifth trials on run top-15 ended at -1.59 ps at
  FF there). The ECO chooses the nets to route again on M6 or to leave
  unfrozen from its own passes' violations (flow/common/eco_violations.py).
  Its rules know shorts between a routed and a frozen net and shorts to a
  supply, and a short between two routed nets ends the passes with the
  violation left.
- In one OpenROAD session, extraction before writing the database left
  every wire without its min-area patches (run top-15's ECO trials 1 and 4,
  13,928 Min_Area shapes on M2 at sign-off). The ECO steps write before
  they extract, and the cause inside the tools was not traced.

Power grid
----------

- The top's IR drop meets 2% only since run top-11 added an M6 pair at the
  middle of the partitions' M5 pins (1.68% in run top-15 fix). On PSM with
  the M5 straps' resistance set to zero the drop was 1.69%, so the M5
  straps over the channels carry most of what remains.

Reset and test
--------------

- A main reset in test mode while in_ready is 1 trips the sequencer's check
  that in_ready falls with the reset. The specification gives no reset
  order for test mode, and the bench clears ENABLE before that reset.
- In shift both resets are held at 1 by case analysis, as the scan protocol
  of the Girder-MDX specification, section Clocks and modes, defines it, so
  no reset path is timed in shift. A reset applied while shifting, or
  between shift and capture, is outside what sign-off times. Until run
  top-13 shift timed reg_rst_n as an input of reg_clk into the register
  port's clk side, with -596 ps of hold that the flow could not repair.
- The scan flush simulation is zero-delay and two-state, so shift timing is
  left to the shift mode of sign-off.
- The func scan false paths rest on scan_en reaching every scan flip-flop
  and partition through buffers alone. scripts/check_scan_enable.tcl traces
  that on the routed databases (make scan-enable) but proves nothing about
  scan_en's timing, and sign-off holds scan_en at 0 in func and at 1 in
  shift, so neither mode times it. make scan-enable-timing times setup and
  hold from the scan_en port to the SE pin of every scan flip-flop and
  clock gate, in shift with scan_en free at half the period, at SS and FF
  with the flow's SPEF, on the partition alone and on the top flat over its
  eight partitions (runs/scan-enable-timing.rst). On run top-15 fix over part-8
  every SE pin is timed, and the clk registers on the first scan_en buffer
  after the west port, all in the register port, miss hold by up to
  11.6 ps at SS (12 pins) and 16.5 ps at FF (15 pins), with the budgets
  counted from every register (18.4 ps on 31 and 23 pins before that
  correction). The partition alone passes. The
  flow times scan_en's hold from commit 36eea00 on, and run top-18's routed
  ECO variant passes (hold 61.5 ps at FF on the register port's SE pins).

From runs top-17 and top-18
---------------------------

- The global router does not keep the hops between stations on M6 and M7
  when it routes every net together: on run top-18's placement it guided
  1,164 hops below M6 away from their pins, 522 of them by more than
  100 um through the spine, and 383 even when the hops were routed alone
  on M2 to M7. The global-route step therefore routes the hops again alone
  with the grid on M6 and M7 only, and its guard fails on any hop guided
  below M6 (FLW-0969). The other nets' guides were made with the hops in
  the spine, so they leave room there that the hops no longer take, and
  the step's overflow after repair (127 gcells in the spine's west end, run
  top-18) is counted before the hops leave.
- Run top-18's flow put the hops' own route in as a step of its own on the
  global-route step's database, since that ending of the step was written
  while the step ran. Run rel-1 then built both levels by the committed
  flow in one go from an empty folder (runs/make-signoff.rst).
- Coupling decides which hops meet the slew limit. A hop of about 220 um on
  M6 reads about 90 ps at SS with no close neighbour and up to 366 ps
  beside other buses (run top-18's first routing: 50 such pins over
  0.32 ns). The routed ECO routes those hops again 0.096 um from their
  neighbours (33 two-pin hops on run top-18, none left over the limit);
  ways to space every hop before detailed routing failed in global routing
  (runs/mdx_top-route.rst, run top-18).
- The hops' own route spreads each lane over twice the M6 rows, but
  detailed routing may still put two hops side by side, so the number of
  hops that the routed ECO routes again will vary from run to run.
- Run top-18 was placed with the out_data pins in the order of their
  registers' heights. The flow now keeps each partition's word together in
  bit order (design review, case 21), as run rel-1 was placed.
- Hold on the long hops between clock taps is left to the routed ECO (23
  endpoints under 0 on run top-18's first routing, none after it).
- doc/bus_plan.rst's tables are regenerated from run top-18's routed ECO
  variant only once its flat timing has run (see the run record).

From runs rel-1 and rel-2
-------------------------

- The global routes still have overflow after the repair passes: with
  every net routed together, run rel-1 ends 144 gcell tracks over (M2 53,
  M4 48, M6 43), against 127 in run top-18. Only the hops' own route on M6
  and M7 is free of overflow, and detailed routing takes 7 iterations
  (4,836 violations after the first) to reach 0. The closure's aim of no
  overflow after repair is not met; three attempts to space the hops in
  global routing failed in run top-18 (runs/mdx_top-route.rst).
- The routed database before any ECO does not meet the slew limit: 43 pins
  over 0.32 ns at SS on run rel-1's first routing (50 on top-18's), all on
  long hops over the partitions, up to 389.3 ps. The swap ECO leaves 38 and
  the routed ECO routes the hops again with spacing. Slew on a hop is set
  by its neighbours on M6, so the count varies from run to run.
- The routed ECO judges slew on the source's parasitics and then routes,
  and it does not measure the slew of the routes that it makes. In run
  rel-1 a hop routed again got worse (339.1 to 381.1 ps, its guide band
  over an M6 supply pair) and sign-off failed on it; the flow now keeps the
  bands off the supply shapes, but a routed slew check inside the ECO's
  passes is still missing.
- Run rel-2 is not one ``make signoff`` from an empty folder: it is run
  rel-1's databases up to the swap ECO with the routed ECO stage run again
  at commit f025fb0, whose change touches only that stage
  (runs/make-signoff.rst). A full clean run at that commit has not been
  made.
- ``make signoff`` took 5 h 01 min in run rel-1 (the partition's flow
  1 h 24 min, the top's flow 2 h 46 min, the top's sign-off 51 min, most of
  it in DRC), within the six hours aimed at, with little to spare.
- The scan flush and transport latency benches build the top with
  Verilator's hierarchical mode, whose make runs Verilator twice at once on
  the partition's netlist. In run rel-2, under load beside two sign-off
  runs, one build read a half-written header and the other missed the
  partition's library at the link; both passed when run again alone.
- The flat timing of run rel-2 over rel-1's partition gives 3.6 ps of hold
  at FF on a crossing into a partition (u_scatter.u_in_p1_s3.data_out[9] to
  u_part1's in_data_pin[9]), where sign-off, with the partitions as their
  Liberty views, gives the top 11.7 ps in func. The views are written one
  corner a session and without set_driving_cell, and the remaining
  difference of about 8 ps has not been traced.
- A build folder that holds a partition's databases without its sign-off
  (build/signoff/mdx_part) gives the top's sign-off no partition power
  (13.86 mW recorded in run rel-2, against 488.7 mW) and fails the levels
  check. In ``make signoff`` the partition's sign-off runs beside the top's
  flow and ended 2 h 25 min before the top's sign-off began in run rel-1,
  but nothing makes the top's sign-off wait for it.

From runs rel-3 and rel-4
-------------------------

- The routed ECO times the edited database on the source's extracted
  parasitics. A net that a new repeater splits keeps the parasitics of its
  whole wire there, so the loads left on the driver's side are timed later
  than they arrive on the new routes (run rel-4: 57.6 ps from clock to QN
  timed, 29.85 ps routed). Since commit 571872f a scan input left there
  gets a hold buffer (three in rel-4's second routed ECO, after which hold
  was +9.76 ps at FF); a functional input left there is still timed on the
  old wire, and in rel-4 none missed.
- The routed ECO's segment repair found the credit return's s4-sequencer
  segment at 85.84 ps of setup slack in run rel-4 (u_sequencer's
  credit_balance[10], the 11-bit balance of commit ccf5381) and swapped 7
  cells on it to SLVT; after routing it had 170.1 ps (bus plan on rel-4's
  fix variant).
- ``make signoff`` does not fit in one session on the machine of run rel-4:
  its partition flow took 3 h 20 min (1 h 23 min in rel-3, 1 h 24 min in
  rel-1, with the same thread counts and the same netlist, MD5 d703c283...),
  placement 22 min against 9 and detailed routing 2 h 06 min
  against 50. The flow's stages keep their databases, so a run can go on
  from its last stage, but only while the build folder lasts; rel-3's was
  lost with its machine.
- The own checks' flat sessions need about 8 GB each: beside the top's
  sign-off (8 jobs) on rel-4's machine (47 GB), the scan enable timing
  check's fast top session was killed for memory and the check failed; run
  alone it passed. ``make signoff`` starts the own checks one at a time
  beside the top's sign-off, which this run did not follow.
- The eco_route log names every hold buffer by the stem it asked for
  (eco_hold_0): insert_buffer appends a number of its own, so the log's
  names are not the cells' names in the database.
- The bench's runs took 70 s in rel-4's partition and top sign-offs (about 39 s on
  the machine of rel-3), over the 40 s at which signoff notes that gatesim
  and mutants grow slow.
- In run rel-3 the hops' own route ended 2 tracks over (0 in rel-1), and
  the full routes 131 gcell tracks over after hold repair (144 in rel-1).
