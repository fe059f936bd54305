mdx_part: clock tree, routing and the first full sign-off
=========================================================

Run part-4 took the placed partition of run part-3 (RTL of commit 7afebc7)
through the designed clock tree, global and detailed routing and the GDS,
eight threads, with the flow of commit b5404da. Sign-off run 1 judged its
routed database in both modes. The ECO stage (flow/common/eco.tcl) then made
run part-4-eco, which is not used, for the reason given at the end.

Clock tree
----------

The RAMs' clock pins were taken off the clock before the tree and hung on
the nearest ungated leaf after it. The constraints were read again with the
tree built, and timing was repaired at both corners::

   mdx_cts: 8 macro clock pins taken off clk before the tree
   mdx_cts: u_tile_buffer.g_macro\[2\].u_sram.u_macro/clk on clknet_leaf_78_clk_regs (69.616 um from its driver)
   [INFO RSZ-0032] Inserted 4283 hold buffers.
   worst slack max 0.88
   worst slack min 9.33

Against the stock tree of the probe (insertion about 540 ps, 328 ps from the
reset flip-flop to the FFT's clock gate), the registers' mean arrival at SS
came out at 295 ps and the spread of register arrivals on port paths at
46 ps (sign-off figures ``clock_arrival_clk_func_SS_ns`` and
``port_skew_ns``). Most of the 4,283 hold buffers sit on scan paths, which
the flow times with scan_en free.

Routing
-------

Global routing needed extra iterations and then had no overflow, with
26.8% of the M2 to M5 resources used. The repair after global routing
closed setup (WNS 0 at SS). Detailed routing took 45 minutes and ended with
no violation and 312,880 um of wire. The flow's final report read WNS
-3.77 ps and TNS -6.93 ps at SS, and two pins over the 320 ps slew limit.

Layout figures
--------------

scripts/report_layout.tcl on the routed database with its extracted SPEF at
SS (the own check of SLVT share, utilisation, insertion and skew)::

   report_layout: core 20722 um2, macros 3145 um2, cells 61755 (8482 um2), utilisation 48.3% of the area outside macros
   report_layout: SLVT 7328 of 61755 cells, 11.9% (limit 28%); 75979 fill, tap and decap cells not counted
   report_layout: clock clk: 6723 registers, insertion 295.0 ps mean, 277.1 to 384.3 ps, spread 107.2 ps
     217.4 setup skew

The 217 ps that report_clock_skew gives is between a register and the FFT's
clock gate, not between two registers. Sign-off's own utilisation figure
(56.5%) counts differently from this script's.

The scan flush (scripts/scan_flush.py) passed on the routed netlist, with
chains of 1,679, 1,679, 1,679 and 1,680 flip-flops.

Sign-off run 1
--------------

.. list-table::
   :header-rows: 1

   * - Class
     - Result
   * - setup
     - -3.8 ps at SS in func, 2 of 13,863 endpoints
   * - hold
     - +9.4 ps at FF, met
   * - slew, capacitance
     - 2 pins at 0.328 ns against 0.32 ns; capacitance met
   * - port buffers
     - scan_out[3:0] driven straight by the last flip-flop of each chain
   * - clock slew
     - 185 ps at TT against 60 ps, 81 of 6,717 registers
   * - DRC, LVS, antenna, routing
     - clean (0 DRC violations)
   * - IR drop
     - 2.27% on VDD, 2.13% on VSS, at the 32x46 register file (limit 1%)
   * - gate-level simulation
     - 16 of 16 runs from all ones stopped by the top's code-table check
   * - everything else
     - passed (equivalence, RTL match, structure, crossings, placement,
       macros, grid, power, corners, parasitics, constraints, bench,
       coverage 100% of lines and branches, mutants)

Causes and fixes
----------------

The clock slew came from the hanging of the RAMs. No ungated leaf lay near
RAMs 2 and 3, so the nearest one took up to 78 um of extra wire, and every
register on it saw a slow edge. The ECO gives each RAM a clock buffer of its
own at its pins, fed from the leaf's own input net, so that the RAM stays at
the leaf's level of the tree.

The scan_out ports lost their buffers because the chains are stitched after
the flow buffers the ports. Flat timing showed what that costs at the top:
the last flip-flop of chain 3 drives 44.6 fF of wire to the next partition.
The ECO buffers every output port that a register drives directly.

The two slew pins and the two setup endpoints are left to the ECO's repair
on the extracted wires.

The gate-level failure is in the top's RTL, which the partition's bench
also simulates. The code table's check was not gated by the reset, and runs
that start from all ones fire it. The check is now enabled only after a full
reset, as every other check is. With that change, sign-off's gate-level
check alone (``--only gatesim``) passed all 16 runs on the synthesised and
the final netlist of part-4, from random starts and from all ones.

The drop at the register file is not fixed. The partition's grid reaches
the register files only through the M5 straps over them, and the drop must
be cut to a third. The next partition run needs denser M5 straps and vias
over the register files in the partition's grid.

The first ECO run stopped in detailed routing (DRT-1231, no access point on
the SE pin of a scan flip-flop that a new cell abutted). The ECO now keeps a
free site on each side of every moved cell.

The ECO run part-4-eco
----------------------

The ECO put a clock buffer at each RAM, buffered the four scan_out ports and
repaired 315 cells on the extracted wires. Its final report met setup at SS
(worst slack +1.25 ps) and left one slew pin at -4.4 ps. Its detailed routing
did not converge. The router stopped four times on pins without an access
point among the existing wires (DRT-1231), each time on a different pin, and
the ECO routed each pin's row again. After the fourth attempt the router ended
with 1,462 violations::

   eco: route attempt 3 stopped on a pin without access; 189 nets routed again
   [INFO DRT-0199]   Number of violations = 1462.

So run part-4 stays the partition of this revision, and its misses stand in
signoff/pending. The ECO's fixes move into the flow for the next partition
run: the RAM clock buffers into the tree hook and the scan_out buffers into
the scan stitching, both before routing.

Run part-5: RAM clock buffers, scan_out buffers and the register files' grid
------------------------------------------------------------------------------

Run part-5 took the partition from its floorplan to GDS again, with the
ECO's fixes moved into the flow and the grid made denser over the register
files. The netlist after synthesis is the same as part-4's, byte for byte.

- The partition's grid adds four VDD and VSS pairs of M5 straps in each
  5.4 um pitch over the two FFT register files (flow/mdx_part/pdn.tcl). A
  register file is about one pitch wide, so its M4 rails met a single VDD
  strap before. With the macros' power alone, the drop at the 32x46
  register file fell from 2.27% to 0.36% in a trial on run part-4's placed
  database.
- Each RAM clock pin gets its own BUFx4 beside the pin after the tree,
  driven from the net above the nearest ungated leaf buffer
  (flow/common/clock_tree.tcl). The eight RAM pins were 8.2 to 78.2 um from
  those leaf buffers.
- scan_out is driven through a BUFx2 beside its port (flow/common/scan.tcl).
- The flow repairs with 10 ps of setup margin and 15% of slew margin.

The tree stage inserted 6,749 hold buffers (4,283 in part-4), global
routing ended with no overflow, and detailed routing took 58 minutes to 0
violations. The full sign-off of run part-5 (sign-off run 2, recorded in
runs/signoff.csv):

.. list-table::
   :header-rows: 1

   * - Check
     - Run part-4
     - Run part-5
   * - IR drop, VDD and VSS (limit 1%)
     - 2.27%, 2.13%
     - 0.43%, 0.75%
   * - Slew (limit 0.32 ns)
     - 2 pins, 0.328 ns
     - 0 pins
   * - Port buffers
     - 4 scan_out ports without one
     - all buffered
   * - Clock slew at TT (limit 60 ps)
     - 185 ps, 81 pins
     - 61.9 ps, 6 pins on one FFT leaf
   * - Setup at SS in func
     - -3.8 ps, 2 endpoints
     - -34.0 ps, 11 endpoints (TNS -0.21 ns)
   * - Hold (worst, all corners)
     - +9.4 ps
     - +3.2 ps
   * - Power at TT, workload
     - 59.5 mW
     - 59.3 mW

The setup miss is one input register, pass_pin[1], whose net reaches the
canceller through a chain of four BUFx10 with fanouts of 51, 70, 78 and 95::

   0.0459    0.4355 v place8529/Y (BUFx10_ASAP7_75t_L)
   0.0587    0.4942 v place8519/Y (BUFx10_ASAP7_75t_L)
   0.1252    0.6193 v place8518/Y (BUFx10_ASAP7_75t_L)
   0.1421    0.7615 v place8516/Y (BUFx10_ASAP7_75t_L)
   0.1842    0.9457 v _69121_/Y (OA211x2_ASAP7_75t_R)
                                        -0.0340   slack (VIOLATED)

Both remaining misses are left to the ECO on the routed database.

The ECO on run part-5
---------------------

The scripted ECO (flow/common/eco.tcl) upsized 21 clock buffers whose sinks
had over 55 ps of slew at the slow corner, and met setup at SS with 9 Vt
swaps (+11.2 ps on the extracted wires), with 4 hold buffers. Repair with
buffer moves stopped on a net that a routed database has no global route
for (RSZ-0074 on the 70-pin net after place8519), so setup is repaired by
sizing and swaps only, after a global route of every net. Its detailed
routing stopped once on a pin without access (DRT-1231), routed 53 nets
again, and had 1,330, 498, 478 and 282 violations after its passes when it
was stopped to land that revision. That ECO was replaced by the one below.

The threshold-swap ECO on run part-5 (run part-5-eco)
-----------------------------------------------------

Every cell change of this ECO swaps a cell for another threshold flavour of
the same cell, which has the same footprint and pins, so no cell moves and
no net is routed again. The script stops if a cell was added, removed or
changed its footprint. The resizer's own swap move crashed on the routed
database without global routes (in the router's callback for a changed
cell), so the script swaps the cells of the worst setup path itself, one
path a round.

- 23 clock buffers whose sinks had over 55 ps of slew at SS were swapped
  from LVT to SLVT, among them the FFT leaf buffer behind the 6 slow pins
  (69.3 ps at SS) and the buffer above it (100.6 ps at its input).
- One round swapped the 7 cells of the worst setup path to SLVT, and no
  path was then under 5 ps::

     worst slack max -33.97      (before)
     eco: round 1, slack -33.969383 ps at u_canceller.g_slot[0].u_slot.a_re[18]$_SDFFCE_PN0P_/D, 7 cells to SLVT
     eco: 30 cells swapped, no cell moved or added
     worst slack max 11.27       (after)
     worst slack min 2.66

The flow's final report and GDS steps then ran on the variant, and its views
were written one corner a session (mean register arrival 252.8 ps at SS,
253.9 before). Sign-off of run part-5-eco in both modes:

.. list-table::
   :header-rows: 1

   * - Check
     - Run part-5
     - Run part-5-eco
   * - Setup at SS in func
     - -34.0 ps, 11 endpoints
     - +13.0 ps
   * - Hold (worst, all corners)
     - +3.2 ps
     - +3.4 ps (FF)
   * - Clock slew at TT (limit 60 ps)
     - 61.9 ps, 6 pins
     - 59.9 ps
   * - IR drop (limit 1%)
     - 0.75%
     - 0.77%
   * - Power at TT, workload
     - 59.3 mW
     - 59.3 mW

Every other check passed as for run part-5. The clock slew passes by 0.1 ps,
so the next partition run should build its leaves with more margin rather
than rely on the ECO.


Run part-6: the committed partition flow rebuilt from the sources
-----------------------------------------------------------------

The partition was rebuilt from a clean build folder with the committed
flow (``make mdx_part-finish mdx_part-eco mdx_part-views``, eight
threads, 99 minutes). Since run part-5-eco, the shared scan stitching
(flow/common/scan.tcl) had gained the top's scan_in port buffers, so the
partition's netlist and every stage after it differ from part-5-eco's.

Detailed routing reached 0 violations::

   [INFO DRT-0199]   Number of violations = 16407.
   [INFO DRT-0199]   Number of violations = 2037.
   [INFO DRT-0199]   Number of violations = 1457.
   [INFO DRT-0199]   Number of violations = 47.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.

The ECO swapped 23 clock buffers and 5 cells of the worst setup path to
SLVT (``eco: 28 cells swapped, no cell moved or added``). The full
sign-off in both modes ended::

   SIGNOFF FAIL mdx_part (not signed off): 26 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   FAIL  clocks       8 of 10 items passed, 483 s
           fail slew/func/TT: 84.815 ps (at most 60), u_fft.u_stage1.g_ram.u_delay.write_data[12]$_DFF_P_/CLK; 11 of 6717 pins over
           fail slew/shift/TT: 84.815 ps (at most 60), u_fft.u_stage1.g_ram.u_delay.write_data[12]$_DFF_P_/CLK; 11 of 6717 pins over

Its figures: setup +11.9 ps at SS, hold +2.1 ps, port skew 13.5 ps,
clock skew 45.9 ps, IR drop 0.71%, power 59.3 mW, DRC, LVS and routing
clean, gate-level runs 16 of 16.

Diagnosis. The slew miss is one leaf net, clknet_leaf_0_u_fft.pipe_clk:
24 sinks in a box of 17 by 17 um, driven by an SLVT BUFx8 with 38 ps of
slew at its output and 89 ps at the far sinks (OpenSTA on the flow's
default libraries and the routed SPEF; sign-off gives 84.8 ps at TT). Its route is on M2
(110 segments), M3 (38) and M1 only, although the flow sets the clock
layers to M4 and M5 (why global routing left this net on the signal
layers was not looked into), and it goes from its driver at (94, 19) north to
y = 30 and back south to the write_data registers at y = 8 to 11, about
60 um of thin wire. A threshold swap cannot help a wire. The fix belongs
before routing: a smaller cluster diameter for leaves near the memories,
or leaf nets held to M3 and above. It was not run: the top's run had
already started from this partition's views.

With the pending row for that miss in signoff/pending, the full sign-off
of run part-6 was run again (14 jobs, no new record) and ended::

   SIGNOFF OPEN mdx_part (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top's sign-off of run top-12 had read the first report, so its levels
check failed; it was not run again.


Run part-7: leaves split round the RAMs
---------------------------------------

The partition flow was run again from the clock tree on the placement of
run part-6 (``make mdx_part-cts mdx_part-grt mdx_part-route mdx_part-finish
mdx_part-eco mdx_part-views``, eight threads, 90 minutes). The only change
is CTS_SPLIT_LEAVES = 1 (flow/common/clock_tree.tcl): a register whose
straight line from its leaf buffer crosses a macro moves to a leaf buffer of
its own, fed from the net above the leaf. Global routing holds only the
clock nets above the leaves to the clock layers M4 and M5; the leaves route
on the signal layers, which the RAMs block, so in run part-6 the leaf
clknet_leaf_0_u_fft.pipe_clk went round the first FFT stage's delay memory
(its driver at x = 94 um, east of the memory at x = 82.7 to 91.1 um, and 11
of its 24 registers west of it)::

   mdx_cts: 11 registers of clknet_leaf_0_u_fft.pipe_clk across a macro moved to clkbuf_split_0 at (78.88, 13.76)
   mdx_cts: 6 leaf nets split round macros, 24 registers moved

Detailed routing reached 0 violations (16,272, 2,022, 1,300, 41, 12, 12,
0). The ECO swapped 25 clock buffers and 15 cells of the worst setup paths
to SLVT (``eco: 40 cells swapped, no cell moved or added``). Full sign-off
in both modes (``signoff run signoff/mdx_part.toml -j 8 --record``)::

   SIGNOFF FAIL mdx_part (not signed off): 26 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   FAIL  electrical   11 of 13 items passed, 115 s
           fail slew/func/SS: 1 pins over; worst place7094/A 0.3222 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst place7094/A 0.3222 ns (at most 0.32)
   PASS  clocks       10 of 10 items passed, 311 s

.. list-table::
   :header-rows: 1

   * - Figure (sign-off report)
     - Run part-6
     - Run part-7
   * - Clock slew (limit 60 ps at TT)
     - 84.8 ps, 11 pins over
     - 38.9 ps
   * - Setup at SS, func
     - +11.9 ps
     - +13.6 ps
   * - Hold, worst corner
     - +2.1 ps
     - +0.9 ps (FF)
   * - Port skew / clock skew
     - 13.5 / 45.9 ps
     - 13.4 / 62.2 ps
   * - IR drop (limit 1%)
     - 0.71%
     - 0.71%
   * - Power, workload at TT
     - 59.3 mW
     - 59.4 mW
   * - Data slew (limit 0.32 ns at SS)
     - met
     - 0.3222 ns on 1 pin

Diagnosis. The clock slew miss is gone. The new miss is one data pin,
place7094/A, whose driver _66666_ (AO21x1, RVT) was sized before routing
with no margin for its routed wire. A trial of the routed-database ECO on a
copy of this run's database, with ECO_DATA_SLEW_PS = 300 (data net drivers
whose loads pass 300 ps at SS go to SLVT when hold at their output stays
met), swapped _66328_ and _66666_ and the flow's final report then gave max
slew slack +27.0 ps and setup +13.6 ps. It was not used here, because the
top was already being built on this run's views; it is committed unset and
is for the next partition run. In that trial the timing reported inside the
ECO session after the swaps read -1176 ps of setup, against +13.6 ps in the
final report of the same database; the cause was not looked into, so the
ECO's in-session figures after a data swap are not to be trusted until it is.

With a pending row for the slew pin, the full sign-off was run again (no
record) and ended::

   SIGNOFF OPEN mdx_part (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. image:: mdx_part-routed.png

The routed partition of run part-7 from its GDS (scripts/routed_png.py).


Run part-8: data-driver swap in the routed-database ECO
-------------------------------------------------------

Run part-8 is run part-7's routed database through the ECO again, now with
ECO_DATA_SLEW_PS = 300 set in flow/mdx_part/config.mk (``make
mdx_part-eco mdx_part-views``, 8 threads, about 10 minutes with the views).
The ECO's own lines (build/flow_part/logs/asap7/mdx_part/eco/5_eco.log)::

   eco: 25 clock buffers swapped to SLVT
   eco: _66328_ INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_SL, 305.8 ps at its loads
   eco: _66666_ AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_SL, 322.2 ps at its loads
   eco: 2 data net drivers swapped to SLVT
   eco: round 1, slack -8.618328 ps at u_canceller.g_slot[0].u_slot.a_re[18]$_SDFFCE_PN0P_/D, 5 cells to SLVT
   eco: round 2, slack 2.661649 ps at u_rotator.u_mul.sum_im[10]$_DFF_P_/D, 10 cells to SLVT
   worst slack max -1176.02
   eco: 42 cells swapped, no cell moved or added

The in-session figure of -1176 ps appeared again after the data swaps, as
in the trial; the flow's final report of the same database and sign-off
both give +13.6 ps, and the cause is still not known. The views were
written from this database, one corner a session (worst slack in the slow
view's session: setup +13.6 ps, hold +12.7 ps).

Full sign-off in both modes (``signoff run signoff/mdx_part.toml -j 6
--record``), with no pending row for the partition::

   PASS  electrical   13 of 13 items passed, 244 s
   PASS  slack        36 of 36 items passed, 245 s
   PASS  clocks       10 of 10 items passed, 479 s
   PASS  drc          3 of 3 items passed, 1343 s
   PASS  ir           2 of 2 items passed, 1350 s
   PASS  mutants      2 of 2 items passed, 1414 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS mdx_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off report)
     - Run part-7
     - Run part-8
   * - Data slew (limit 0.32 ns at SS)
     - 0.3222 ns on 1 pin
     - met
   * - Setup at SS, func
     - +13.6 ps
     - +13.6 ps
   * - Hold, worst corner
     - +0.9 ps (FF)
     - +0.9 ps (FF)
   * - Clock slew (limit 60 ps at TT)
     - 38.9 ps
     - 38.9 ps
   * - Port skew / clock skew
     - 13.4 / 62.2 ps
     - 13.4 / 62.2 ps
   * - IR drop (limit 1%)
     - 0.71%
     - 0.71%
   * - Power, workload at TT
     - 59.4 mW
     - 59.4 mW

Violations by class: none. Setup, hold, slew, capacitance, fanout, clocks,
DRC, LVS, routing, IR, equivalence, gatesim, coverage and mutants pass;
antenna is not applicable (the kit has no antenna rules). The partition is
signed off at its targets in run part-8.

.. image:: mdx_part-routed.png

The routed partition of run part-8 from its GDS (scripts/routed_png.py).

Rebuild of run part-8 from the committed files
----------------------------------------------

The partition was built again from an empty work folder with the
committed flow, eight threads, as ``make signoff-part`` does before its
views (``make MDX_PART_WORK=<empty folder> mdx_part-finish mdx_part-eco``,
09:07 to 10:56 on 2026-12-25, beside other runs). Its databases equal run
part-8's byte for byte, by SHA-1: 1_synth, 2_floorplan, 3_place, 4_cts,
5_1_grt, 5_2_route and 6_final of the base flow, and 6_final.odb, .def
and .v of the ECO variant. The ECO variant's SPEF differs only in its
*DATE line, and its GDS only in the library's and structures' time
stamps (8,589,489 records, compared record by record with the dates left
out). The views (``make mdx_part-views``) were not written again from it.
