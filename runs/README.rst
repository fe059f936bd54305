Girder-MDX runs
===============

Each row is one flow run that decided something. WNS, TNS and hold are at
the slow corner (SS) at 943 ps, with 5% OCV and 28 ps setup uncertainty;
hold is with ideal clocks before the clock tree. Overflow and DRC are
empty until a run reaches global and detailed routing. The records beside
this file give the tool's lines, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - part-1
     - mdx_part
     - detailed placement
     - -202.9
     - -64.3
     - -12.0
     -
     -
     - 12,285
     - mdx_part-first-placement
   * - part-2
     - mdx_part
     - detailed placement
     - +6.9
     - 0
     - -11.8
     -
     -
     - 10,931
     - mdx_part-first-placement
   * - part-3
     - mdx_part
     - detailed placement
     - -11.4 (scan_en free), -0.3 (func)
     - -0.52
     - -11.7 (fast)
     -
     -
     - 10,908
     - mdx_part-first-placement
   * - part-probe
     - mdx_part (stock tree, no post-tree constraints)
     - clock tree
     - -424.5
     - -1,035
     - -531.8 (port path)
     - 0
     -
     -
     - mdx_part-stock-cts
   * - top-1
     - mdx_top (stand-in partition views)
     - detailed placement
     - +62.6 (func)
     - 0
     - -9.1 (fast)
     -
     -
     - 2,635 (top cells)
     - mdx_top-first-placement
   * - top-2
     - mdx_top (views of placed part-3, estimates)
     - detailed placement
     - +78.5 (func)
     - 0
     - -10.6 (fast)
     -
     -
     - 2,599 (top cells)
     - mdx_top-first-placement
   * - part-4
     - mdx_part (designed tree)
     - GDS
     - -3.8 (sign-off, func)
     - -0.007
     - +9.4 (FF, sign-off)
     - 0
     - 0
     - 8,482
     - mdx_part-route
   * - top-3, top-4
     - mdx_top (views of part-4 at its tree)
     - global route, stopped
     - +45.7 (after the tree)
     - 0
     - +19.4 (after the tree)
     - 5,344 and 929 (stopped)
     -
     -
     - mdx_top-route
   * - top-5, top-6
     - mdx_top (station registers kept, views of routed part-4)
     - global route, stopped
     - +63.4 (after the tree)
     - 0
     - +9.9 (after the tree)
     - 6,150 and 920 (stopped)
     -
     -
     - mdx_top-route
   * - top-7
     - mdx_top (own global routing step, no repair on the routes)
     - detailed routing, not finished
     - -106.6 (global routes, estimate)
     -
     - -75.1 (global routes, estimate)
     - 929
     - 10,948 after the first pass
     -
     - mdx_top-route
   * - part-4-eco
     - mdx_part (scripted ECO on part-4)
     - GDS, not used
     - +1.25 (flow report)
     - 0
     -
     -
     - 1,462 router violations
     -
     - mdx_part-route
   * - part-5
     - mdx_part (RAM clock buffers, scan_out buffers, denser M5 over the register files)
     - GDS
     - -34.0 (sign-off, func)
     - -0.21
     - +3.2 (sign-off)
     - 0
     - 0
     - 8,390
     - mdx_part-route
   * - top-8
     - mdx_top (stations in the channels, views of part-4)
     - global route
     - +7.6 (after the tree)
     - 0
     - +9.1 (after hold repair on the global routes)
     - 0
     -
     -
     - mdx_top-route
   * - top-9
     - mdx_top (as top-8, views of part-5)
     - GDS
     - -66.6 (sign-off, func)
     - -0.07
     - -533 (sign-off, shift reset)
     - 0
     - 0
     - 2,680 (top cells)
     - mdx_top-route
   * - top-10
     - mdx_top (denser mesh, zone clock chains, repair on the global routes, views of part-5-eco)
     - GDS
     - +21.7 (sign-off, func)
     - 0
     - -641 (sign-off, shift reset)
     - 0
     - 0
     - 18,385 (placed cells)
     - mdx_top-route
   * - part-5-eco
     - mdx_part (threshold swaps on part-5)
     - GDS, signed off
     - +13.0 (sign-off, func)
     - 0
     - +3.4 (sign-off)
     - 0
     - 0
     - 8,390
     - mdx_part-route
   * - top-11
     - mdx_top (split clock chains balanced on the global routes, middle M6 pair, views of part-5-eco)
     - GDS
     - +47.6 (sign-off, func)
     - 0
     - -503 (sign-off, shift reset)
     - 0
     - 0
     -
     - mdx_top-route
   * - part-6
     - mdx_part (committed flow rebuilt from the sources)
     - GDS
     - +11.9 (sign-off, func)
     - 0
     - +2.1 (sign-off)
     - 0
     - 0
     -
     - mdx_part-route
   * - top-12
     - mdx_top (edge strips obstructed, port register trim, views of part-6)
     - GDS
     - +49.1 (sign-off, func)
     - 0
     - -524 (sign-off, shift reset)
     - 0
     - 0
     - 17,783 (placed cells)
     - mdx_top-route
   * - part-7
     - mdx_part (from CTS, leaves split round the RAMs)
     - GDS
     - +13.6 (sign-off, func)
     - 0
     - +0.9 (sign-off)
     - 0
     - 0
     -
     - mdx_part-route
   * - top-13
     - mdx_top (wire length bound 160 um, chains within half a stage, views of part-7)
     - GDS
     - -49.5 (sign-off, func)
     - -0.05
     - -596 (sign-off, shift reset)
     - 0
     - 5 (routing)
     - 19,010 (placed cells)
     - mdx_top-route
   * - part-8
     - mdx_part (part-7's routes, ECO with data-driver swaps)
     - GDS
     - +13.6 (sign-off, func)
     - 0
     - +0.9 (sign-off)
     - 0
     - 0
     -
     - mdx_part-route
   * - top-14
     - mdx_top (status flags on the credit return, views of part-8)
     - global routing, incremental routing after the first repair pass (stopped in three attempts)
     - -19.56 (global routes, before repair)
     -
     - -8.21 (global routes, before repair)
     - 0
     -
     -
     - mdx_top-route
   * - top-15
     - mdx_top (top-14's tree, full global routes after each repair pass, ECO variant)
     - GDS
     - +7.8 (sign-off, func)
     - 0
     - -19.4 (sign-off, shift); -4.1 (func)
     - 37
     - 0 (sign-off DRC); 1 routing short
     - 3,317 (cell area, sign-off)
     - mdx_top-route
   * - top-15 fix
     - mdx_top (top-15's swap ECO, then the routed ECO with new cells, variant fix)
     - GDS, SIGNOFF PASS
     - +7.1 (sign-off, func)
     - 0
     - +5.1 (sign-off, shift, FF); +7.2 (func, FF)
     - 37 (unchanged, before the ECO)
     - 0 (sign-off DRC, routing, LVS)
     - 3,321 (cell area, sign-off)
     - mdx_top-route
   * - top-15 fixauto
     - mdx_top (top-15's swap ECO, routed ECO choosing its nets in three passes)
     - GDS (not signed off)
     - +7.09 (flow's final timing, SS)
     - 0
     - +5.14 (flow's final timing, FF)
     - 37 (before the ECO)
     - 0 (ECO's detailed routing, third pass)
     -
     - mdx_top-route
   * - top-16
     - mdx_top (committed flow from an empty folder: edge strips into the partitions, leaves split across the spine)
     - routed ECO, fourth pass (stopped at the session's end); first detailed routing stopped at the 44th iteration, then again with 15 iterations
     - -6.28 (global routes, after repair)
     -
     - -10.96 (global routes, with the 20 ps stream-input margin)
     - 47
     - 4, then 3 (detailed routing, 14th to 44th iteration)
     -
     - mdx_top-route
   * - top-17
     - mdx_top (hop drivers in the stations, no repeaters on the hops; first routing)
     - GDS, swap ECO (routed ECO stopped in its edit step; not signed off)
     - +6.30 (global routes, after repair); +17.37 (routed, flow's final report)
     -
     - +5.85 (global routes); -21.35 at FF (routed, before the ECO)
     - 0
     - 0 (detailed routing, 7th iteration); 769 pins over the slew limit
     -
     - mdx_top-route
   * - top-17 stock rebuild
     - mdx_top (remade from synthesis by the flow's stock targets after an edit of the constraints, with the flow's own global routing: no balance rounds, repair passes or hop guides)
     - GDS, swap ECO (routed ECO stopped on RSZ-3017; not signed off)
     - -20.17 (routed, flow's final report)
     -
     - -60.69 at SS, -40.03 at FF (routed ECO's session, after the swap ECO)
     - 0
     - 0 (detailed routing, 5th iteration); 754 pins over the slew limit
     -
     - mdx_top-route
   * - top-18 global routing with hop spacing
     - mdx_top (spacing rule, region adjustment or M6 obstructions on the hops in global routing; three attempts, each stopped in its first route)
     - global route, not finished
     -
     -
     -
     - 1,643 (region adjustment), 35,778 (obstructions)
     -
     -
     - mdx_top-route
   * - top-18
     - mdx_top (a hop driver for each station reached, at the far lane's height; east edge register at its lanes; hops routed again alone on M6 and M7; routed ECO)
     - GDS, swap ECO, routed ECO (variant fix); SIGNOFF PASS mdx_top (29 passed)
     - +7.89 (routed, flow's final report); +16.30 (routed ECO)
     - 0
     - -12.14 (global routes, before the hops' route); 23 endpoints under 0 (routed); +9.84 at FF (routed ECO)
     - 127 (before the hops' own route); 1 (hops' own route)
     - 0 (detailed routing, 7th iteration; routed ECO's 2nd pass); 50 pins over the slew limit on the first routing, 0 after the routed ECO
     -
     - mdx_top-route
   * - rel-1 partition
     - mdx_part (``make signoff`` from an empty folder at commit 078ef9f)
     - GDS, swap ECO, views; SIGNOFF PASS mdx_part (28 passed, and 29 with the release bars); databases equal to part-8's
     - +13.6
     - 0
     - +0.87 at FF
     - 0
     - 0
     - 21,387
     - make-signoff
   * - rel-1
     - mdx_top (``make signoff`` from an empty folder at commit 078ef9f)
     - GDS, swap ECO, routed ECO (variant fix); SIGNOFF FAIL mdx_top on data slew (3 pins, 28 checks passed)
     - +3.65 (routed, flow's final report); +25.11 (swap and routed ECO)
     - 0
     - -62.55 (global routes, before the hops' route); +0.88 at FF (swap ECO); +10.0 at FF (routed ECO)
     - 144 (before the hops' own route); 0 (hops' own route)
     - 0 (detailed routing, 7th iteration; routed ECO's 2nd pass); 43 pins over the slew limit on the first routing, 3 after the routed ECO
     - 197,591
     - make-signoff
   * - rel-2
     - mdx_top (rel-1's databases up to the swap ECO, routed ECO again at commit f025fb0: hops with several loads routed again, guide bands off the M6 supply pairs)
     - routed ECO (variant fix), GDS; SIGNOFF FAIL mdx_top on levels alone in the record run (partition sign-off missing from the folder); release run: SIGNOFF PASS mdx_top with the release bars (30 passed)
     - +25.11 (routed ECO)
     - 0
     - +10.0 at FF (routed ECO)
     - as rel-1
     - 0 (routed ECO's 2nd pass); 0 pins over the slew limit
     - 197,591
     - make-signoff
   * - rel-3 partition
     - mdx_part (``make signoff-part-flow`` at commit 7d24806, sign-off at f37e090)
     - GDS, swap ECO, views; SIGNOFF PASS mdx_part (28 passed, and 29 with the release bars); netlist equal to rel-1's
     - +13.6
     - 0
     - +0.87 at FF
     - 0
     - 0
     - 21,387
     - make-signoff
   * - rel-3
     - mdx_top (steps of ``make signoff`` at commit f37e090, with the credit change)
     - GDS, swap ECO, routed ECO (variant fix); no verdict: the machine and the build folder were lost during the top's sign-off
     - +47.25 (routed, flow's final report); +15.17 (swap ECO); +15.15 (routed ECO)
     - 0
     - +10.03 at FF (routed ECO)
     - 131 (before the hops' own route); 2 (hops' own route)
     - 0 (detailed routing, 7th iteration; routed ECO's 2nd pass); 40 pins over the slew limit on the first routing, 0 after the routed ECO
     - 197,591
     - make-signoff
   * - rel-4 partition
     - mdx_part (``make signoff`` from an empty folder at commit f37e090)
     - GDS, swap ECO, views; SIGNOFF PASS mdx_part (28 passed, and 29 with the release bars); netlist equal to rel-1's
     - +13.6
     - 0
     - +0.87 at FF
     - 0
     - 0
     - 21,387
     - make-signoff
   * - rel-4
     - mdx_top (same ``make signoff``, its top flow ended in a second session)
     - GDS, swap ECO, routed ECO (variant fix); no sign-off: hold -2.67 ps at FF on one scan input after the routed ECO
     - +13.25 (routed, flow's final report); +30.55 (swap ECO); +30.46 (routed ECO)
     - 0
     - -2.67 at FF, +5.16 at SS (routed ECO)
     - 123 (before the hops' own route); 2 (hops' own route)
     - 0 (detailed routing; routed ECO's 2nd pass); 49 pins over the slew limit on the first routing, 0 after the routed ECO
     - 197,591
     - make-signoff
   * - rel-4, routed ECO again
     - mdx_top (routed ECO stage again at commit d1ce326, from rel-4's swap ECO, third session)
     - GDS; SIGNOFF PASS mdx_top (29 passed, and 30 with the release bars); every own check passes, the flag hops in the segment check
     - +30.46 (routed ECO); +30.8 (sign-off)
     - 0
     - +9.76 at FF, +24.64 at SS (routed ECO and sign-off)
     - as rel-4
     - 0 (routed ECO's 2nd pass, sign-off DRC); 0 pins over the slew limit
     - 197,591
     - make-signoff

Cell counts at the first synthesis
----------------------------------

The slot count of the canceller was chosen from these counts (Yosys with the
flow's settings, macros as black boxes).

.. list-table::
   :header-rows: 1

   * - ``CANCEL_SLOTS``
     - Partition cells
     - Source
   * - 1
     - 59,740 (first RTL), 53,133 (current RTL)
     - partition flow synthesis, runs part-1 and part-2
   * - 2
     - 72,446
     - ``scripts/quick_timing.sh mdx_part`` with the flow's synthesis settings

Neither count comes near the planned 28,000. The value 1 is nearer and
stays under the limit of 56,000 cells.

RTL freeze
----------

The RTL is frozen at commit 4a61994. The last changes before freeze came
from the reports of this pass: the transport stations keep every register,
since synthesis had merged equal station registers of different partitions
(flat timing and bus plan, runs/flat-timing-and-bus-plan.rst), and the code
table's check is enabled only after a full reset, since gate-level runs from
all ones fired it (sign-off run 1 of part-4, runs/mdx_part-route.rst). From
freeze on, CI runs coverage at both levels, and an RTL change needs a reason
from a report, a review or a failing test.

At freeze the partition outline is 205.74 x 103.95 um (21,387 um2) and the
top die 897.94 x 220.05 um (197,591 um2).

Changes after freeze, each with its reason:

- The saturation flags ride the credit return's four stations from the
  output chains' last stations to the register file (rtl/mdx_output_gather.sv,
  commit 7173baa). Reason: sign-off of run top-13 gave -49.5 ps of setup at
  SS on the single-cycle path from u_gather.u_out_p3_s3.ctrl_out[2] across
  the die to u_reg_file.out_sticky[3], through 12 repeaters
  (runs/mdx_top-route.rst). The flag now reaches the SATURATION register 8
  cycles after the partition's ``st_`` pin, 4 before; the specification's
  latency table gives it.
- A ``CREDIT_LIMIT`` write keeps the beats whose credits have not returned
  (rtl/mdx_sequencer.sv, commit ccf5381). Reason: a failing test. With
  ``ENABLE`` cleared and ``IDLE`` at 1 while 512 beats were still in the
  angle stage, a write of the same limit set ``CREDIT_COUNT`` to 512, and
  the next frame's first sweep put 513 beats into a 512-beat buffer; the
  bench run credit_reload fails so on the earlier sequencer. The count is
  now the limit minus the beats outstanding and reads 0 while they exceed
  a new, smaller limit (Girder-MDX interface, section Code table).
