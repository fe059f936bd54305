make signoff from an empty folder: runs rel-1 to rel-4
======================================================

Runs rel-3 and rel-4 build the sequencer's credit change (commit ccf5381)
from an empty build folder. Rel-3 was lost during the top's sign-off.
Rel-4's top ended its flow with a hold miss at FF; its routed ECO stage ran
again in a third session with the change of commit 571872f, and the top's
sign-off on that layout is given under Run rel-4, routed ECO again.

Run rel-4
---------

Run rel-4 (2026-12-27) is ``make signoff`` at commit f37e090 from an
empty build folder, on the machine that replaced rel-3's (15 cores, 47 GB),
with the thread counts that the makefiles pin. Beside it, once the
partition's sign-off had passed, ``signoff run signoff/mdx_part.toml
--release --out build/signoff_release/mdx_part -j 4`` ran from a script
outside the repository. This machine ran the same steps 2 to 2.5 times
slower than rel-1's and rel-3's, and its first session closed while the
top's flow was in its global-route step, begun at 05:48. The stages up to
the third round of clock balance (5_0_balance3.odb) were saved, and the
next session went on from there in the same build folder, with the clone
fast-forwarded to commit 921b22a (documents only): the global-route step's
last flow call alone (``make mdx_top-grt`` would have deleted and rerun the
balance databases), then ``make mdx_top-finish mdx_top-eco mdx_top-fix``,
from a script outside the repository.

.. list-table:: Step times of run rel-4 (UTC, 2026-12-27), from build/logs/signoff_steps.log and the flow's logs
   :header-rows: 1

   * - Step
     - Start
     - Wall time
   * - Partition flow: synthesis to GDS, swap ECO, views
     - 00:57
     - 3 h 20 min (placement 22 min, detailed routing 2 h 06 min)
   * - Partition sign-off (``--record``), beside the top's flow
     - 04:16
     - 39 min
   * - Partition release sign-off (``--release``, 4 cores), after it
     - 04:56
     - 66 min
   * - Top: synthesis and floorplan
     - 04:16
     - 11 min
   * - Top: placement
     - 04:27
     - 18 min
   * - Top: clock tree
     - 04:45
     - 5 min
   * - Top: three rounds of clock balance
     - 04:50
     - 58 min
   * - Top: global-route step, first try
     - 05:48
     - not ended when the session closed
   * - Top: global-route step, from 5_0_balance3.odb
     - 06:47
     - 73 min
   * - Top: detailed routing (4,634 violations after the first iteration, 0 at the end)
     - 08:00
     - 1 h 20 min
   * - Top: fill, final report and GDS
     - 09:20
     - 10 min
   * - Top: swap ECO (74 cells to SLVT), its report and GDS
     - 09:30
     - 8 min
   * - Top: routed ECO pass 1 (75 hold buffers, 3 repeaters, 7 cells to
       SLVT on the credit segment s4-sequencer, 186 nets routed; 4
       violations left)
     - 09:38
     - 72 min
   * - Top: routed ECO pass 2 (4 nets left unfrozen; 0 violations)
     - 10:50
     - 58 min
   * - Top: restore, finish, final report and GDS
     - 11:48
     - 9 min

The partition's routed netlist is again byte for byte rel-1's (6_final.v of
the eco variant, MD5 d703c283...), and its sign-off figures equal rel-1's,
so runs/signoff.csv is unchanged::

   SIGNOFF PASS mdx_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mdx_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)

The bench's runs took 70 s in that sign-off, against about 39 s on rel-3's
machine.

At the top, the global-route step's full routes were 345 gcell tracks over
after the first route, 39 and 129 after the two repair passes and 123
after hold repair (91 gcells, all in the spine's west part, x 37 to 74 um
and y 104 to 120 um, from congestion_post_repair.rpt). The hops' own route
took all 1,409 hops onto M6 and M7 with 2 tracks over, as in rel-3.

.. list-table:: The top's figures in run rel-4 from the flow's final reports and the routed ECO's own timing
   :header-rows: 1

   * - Variant
     - Setup at SS
     - Hold
     - Pins over the slew limit
   * - base (first routing)
     - +13.25 ps
     - not read
     - 49
   * - eco (swap ECO: 74 cells to SLVT, nothing moved)
     - +30.55 ps
     - +9.03 ps at SS, +1.10 ps at FF
     - 31
   * - fix, first routed ECO (two passes, 0 violations)
     - +30.46 ps
     - +5.16 ps at SS, **-2.67 ps at FF**
     - 0

The first routed ECO's fix variant misses hold at FF on one path, a scan shift inside the
broadcast station u_bc_q3_s3 (report_checks on 6_final.odb with
6_final.spef, in the flow's environment)::

   Startpoint: u_broadcast.u_bc_q3_s3.data_out[34]$_DFF_P_
   Endpoint: u_broadcast.u_bc_q3_s3.ctrl_out[2]$_DFF_P_ (SI)
   291.87  clock network delay (propagated), launch
    29.85  321.72 v data_out[34]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
   329.08  clock network delay (propagated), capture; 8.00 uncertainty; -17.63 pessimism removed
   -2.67   slack (VIOLATED)

The next endpoints have +8.42 ps and more. The routed ECO had taken
data_out[34]'s far load (89 um away, 318.2 ps of slew at SS) onto a new
repeater and timed the scan input that stayed on the net with the
parasitics of the whole wire before the split. A probe on the swap ECO's
database (insert_buffer for the far load, then report_checks at FF) gave
58.0 ps from clock to QN before the split and 57.6 ps after it, with hold
at +32.4 ps, above every margin; on the new routes it is 29.85 ps. Commit
571872f gives each scan input left on such a net a hold buffer, as the
step already did behind a new clock buffer. The top's sign-off was not
started on this variant; the routed ECO stage ran again with the change
(Run rel-4, routed ECO again).

The bus plan (scripts/bus_plan.sh on the first routed ECO's 6_final.odb,
with the func SS session of ``make flat-timing``) passed on that layout,
with the eight saturation-flag hops among its segments for the first
time::

   p7 s3-credit          2   609.102600     6         2 M2,M3,M4,M5,M6,M7  u_gather.u_out_p7_s3.ctrl_out[2]$_DFF_P_/QN -> u_gather.u_credit_s1.ctrl_out[16]$_DFF_P_/D
   s4-sequencer         27   170.094711   145        69 M2,M3,M4,M5,M6,M7  u_gather.u_credit_s4.ctrl_out[0]$_DFF_P_/QN -> u_sequencer.credit_balance[9]$_SDFF_PN1_/D
   bus_plan: PASS, every segment at least 94.3 ps

The flag hops had 609.1 ps (p7) to 783.3 ps (p4) of setup slack at SS, and
the worst segment of all 96 was scatter p6 west-s1 with 167.8 ps. These are
figures of a layout without a sign-off verdict; the routed ECO run again
gave the same figures (below).

The own checks ran on the first routed ECO's layout one by one, from a script outside the
repository, in place of ``make own-checks`` (bus-plan-doc in place of
bus-plan-doc-check, the tables rewritten in the run's clone only):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - layout report
     - PASS: SLVT 2.6% at the top, channels 9.972 um, spine 9.990 um
   * - scan enable trace and timing
     - PASS
   * - scan flush, partition and top
     - PASS (200 s and 393 s)
   * - transport and tile latency
     - PASS: 5 and 4 stages at all eight partitions, 3,247 cycles
   * - flat timing over the partitions
     - **FAIL**: hold -2.67 ps in shift at FF, the path above; setup
       +10.67 ps in func at SS, hold +9.76 ps in func at FF, +5.16 ps in
       shift at SS
   * - bus plan
     - PASS, every segment at least 94.3 ps
   * - four-state reset check (xprop)
     - still running when the session closed

The top's RTL-level checks ran on their own while the flow ran
(``signoff run signoff/mdx_top.toml --only coverage,mutants,bench,design,size
-j 6 --out build/signoff_early/mdx_top``, at commit f37e090)::

   PASS  size         2 of 2 items passed, 30 s
   PASS  design       14 of 14 items passed, 32 s
   PASS  bench        13 of 13 items passed, 108 s
   PASS  coverage     3 of 3 items passed, 134 s
   PASS  mutants      2 of 2 items passed, 903 s
   SIGNOFF PARTIAL mdx_top (not signed off): 5 passed

with 13,116 synthesised cells, 99.93% of lines and 99.87% of branches
covered, and 27 of 30 mutants caught (17 of 20 in control logic): the six
survivors are those that runs/bench-and-mutants.rst lists. The bench's runs
took 81 s.

Run rel-4, routed ECO again
---------------------------

In a third session (2026-12-27) the same build folder served a new clone at
commit d1ce326, which holds commit 571872f's change of the routed ECO. The
first routed ECO's folders were kept as fix_prev1, and ``make mdx_top-fix``
ran again from the swap ECO's variant, from a script outside the
repository. Once its own timing met hold, ``make signoff-top-run`` started,
and beside it the own checks in three scripts outside the repository (flat
timing, bus plan and bus-plan-doc in one; layout report, scan enable, scan
flush, transport latency and xprop in another). The sessions of the scan
enable timing check ran out of memory beside the sign-off (one sta killed,
status 137, so the check failed) and the check was run again alone, where
it passed. ``make handoff`` and ``make handoff-check`` ran after the
sign-off's other checks, beside its DRC.

.. list-table:: Step times of run rel-4's third session (UTC, 2026-12-27), from the flow's and the scripts' logs
   :header-rows: 1

   * - Step
     - Start
     - Wall time
   * - Routed ECO pass 1 (78 hold buffers, 3 of them for the scan inputs
       left beside the new repeaters; 3 repeaters, 7 cells to SLVT on
       s4-sequencer, 189 nets routed; 4 violations left)
     - 13:47
     - 78 min
   * - Routed ECO pass 2 (4 nets left unfrozen; 0 violations)
     - 15:05
     - 50 min
   * - Restore, finish, final report and GDS
     - 15:55
     - 8 min
   * - Top sign-off (``--record``, 8 jobs; DRC 5,139 s)
     - 16:03
     - 1 h 26 min
   * - Own checks, in three scripts (flat timing 12 min, xprop 11 min)
     - 16:03
     - 43 min, and the scan enable timing again, 16:40 to 16:47
   * - Hand-off views and their check
     - 17:06
     - 28 min
   * - Top release sign-off (``signoff run signoff/mdx_top.toml --release
       --out build/signoff_release/mdx_top -j 8``, from a script outside the
       repository)
     - 17:30
     - 1 h 32 min

The three scan inputs that the change gave a hold buffer were those beside
the repeaters of the nets _01980_ (u_broadcast.u_bc_q3_s3's data_out[34],
the path that had missed), _02527_ and _02752_. The routed ECO's own timing
on the extracted routes (eco_finish, 5_fix_finish.log):

.. list-table:: The fix variant's figures, first routed ECO and this one
   :header-rows: 1

   * - Variant
     - Setup at SS
     - Hold
     - Pins over the slew limit
   * - fix, first routed ECO
     - +30.46 ps
     - +5.16 ps at SS, -2.67 ps at FF
     - 0
   * - fix, routed ECO at commit d1ce326
     - +30.46 ps
     - +24.64 ps at SS, +9.76 ps at FF
     - 0, worst slew slack +14.4 ps

The top's sign-off on that layout (``make signoff-top-run``,
build/logs/signoff_top_run.log, notes left out)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    6 of 6 items passed, 54 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  parasitics   3 of 3 items passed, 128 s
   PASS  electrical   13 of 13 items passed, 129 s
   PASS  slack        36 of 36 items passed, 130 s
   PASS  corners      11 of 11 items passed, 131 s
   PASS  crossings    6 of 6 items passed, 151 s
   PASS  grid         7 of 7 items passed, 176 s
   PASS  bench        13 of 13 items passed, 265 s
   PASS  macros       11 of 11 items passed, 424 s
   PASS  constrained  19 of 19 items passed, 614 s
   PASS  clocks       16 of 16 items passed, 614 s
   PASS  exceptions   3 of 3 items passed, 651 s
   PASS  power        4 of 4 items passed, 692 s
   PASS  sdc          23 of 23 items passed, 694 s
   PASS  routing      6 of 6 items passed, 715 s
   PASS  gatesim      18 of 18 items passed, 727 s
   PASS  coverage     3 of 3 items passed, 762 s
   PASS  ir           2 of 2 items passed, 1041 s
   PASS  lvs          7 of 7 items passed, 1300 s
   PASS  mutants      2 of 2 items passed, 1588 s
   PASS  rtl          6 of 6 items passed, 1715 s
   PASS  drc          3 of 3 items passed, 5139 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mdx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With the release bars, on the same layout and with the renewed
runs/signoff.csv (build/logs/signoff_top_release.log)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mdx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

runs/signoff.csv holds its 16 figures (setup +30.8 ps at SS, hold +9.76 ps
at FF, 13,116 synthesised cells, 488.8 mW). Its other figures: port register
skew 28.6 ps at SS, clock slew 37.5 ps at TT, data slew 0.306 ns at SS
(u_broadcast.u_bc_q3_s1's data_out[20]), static IR drop 1.68% (11.8 mV),
lines 99.93% and branches 99.87% covered, 27 of 30 mutants caught (17 of
20 in control logic). The bench's runs took 70 s.

.. list-table:: The own checks on this layout
   :header-rows: 1

   * - Check
     - Result
   * - layout report
     - PASS: SLVT 2.6% at the top, 12.3% in the partition; channels
       9.972 um, spine 9.990 um
   * - scan enable trace
     - PASS: 6,717 SE pins in the partition, 4,093 at the top
   * - scan enable timing
     - FAIL beside the sign-off (top fast session killed, out of memory);
       PASS alone: hold +21.82 ps at FF in the partition, +61.56 ps at FF
       at the top
   * - scan flush, partition and top
     - PASS (206 s and 329 s)
   * - transport and tile latency
     - PASS: 5 and 4 stages at all eight partitions, 3,247 cycles
   * - flat timing over the partitions
     - PASS: func setup +10.67 ps at SS, hold +9.76 ps at FF in func and
       shift, +24.64 ps in shift at SS
   * - bus plan
     - PASS, every segment at least 94.3 ps: worst scatter p6 west-s1
       167.8 ps; s4-sequencer 170.1 ps; flag hops 609.1 ps (p7) to
       783.3 ps (p4)
   * - bus-plan-doc, then bus-plan-doc-check
     - tables rewritten, then PASS (doc/bus_plan.rst matches the fix variant's 6_final.odb)
   * - four-state reset check (xprop)
     - PASS at both levels

.. image:: mdx_top-rel4-routed.png

The fix variant of this routed ECO, drawn from its GDS
(scripts/gds_define_ghosts.py, scripts/routed_png.py with width 1000); the
picture is byte for byte that of the first routed ECO's variant, whose
edits differ by three hold buffers.

Run rel-3
---------

Run rel-3 (2026-12-26) ran the partition's flow (``make signoff-part-flow``)
at commit 7d24806, before the credit change, since the partition's netlist
does not hold the sequencer, and the rest at commit f37e090 by the steps
of ``make signoff`` in a script outside the repository. The machine was
replaced while the top's sign-off ran, and the build folder went with it:
the run has no top verdict, and its databases can't be read again. The
figures below were read from its logs and reports before that.

.. list-table:: Step times of run rel-3 (UTC, 2026-12-26 and 27), from build/logs/signoff_steps.log and the flow's logs
   :header-rows: 1

   * - Step
     - Start
     - Wall time
   * - Partition flow: synthesis to GDS, swap ECO, views
     - 19:40
     - 1 h 23 min
   * - Partition sign-off (``--record``), beside the top's flow
     - 21:03
     - 21 min
   * - Partition release sign-off (``--release``, 4 cores), after it
     - 21:24
     - 31 min
   * - Top: synthesis and floorplan
     - 21:03
     - 6 min
   * - Top: placement
     - 21:09
     - 9 min
   * - Top: clock tree
     - 21:18
     - 3 min
   * - Top: three rounds of clock balance
     - 21:21
     - 32 min
   * - Top: global-route step
     - 21:53
     - 46 min
   * - Top: detailed routing (7 iterations, 4,873 violations to 0)
     - 22:39
     - 34 min
   * - Top: fill, final report and GDS
     - 23:13
     - 6 min
   * - Top: swap ECO, its report and GDS
     - 23:19
     - 5 min
   * - Top: routed ECO (two passes), finish, report and GDS
     - 23:24
     - 54 min
   * - Top sign-off (``--record``, 12 cores) and own checks beside it
     - 00:19
     - cut off at about 00:45; no verdict

The top's flow took 3 h 16 min, against 2 h 46 min in rel-1: the
partition's two sign-off runs and a CI run shared the machine with its
first 50 minutes.

The partition's netlist (6_final.v of the eco variant, MD5 d703c283...) was
byte for byte that of runs part-8 and rel-1. Its sign-off ran the bench
with the credit change and the new run credit_reload::

   SIGNOFF PASS mdx_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mdx_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)

Its figures were those of rel-1: setup +13.6 ps at SS, hold +0.87 ps at FF,
52,826 synthesised cells, 21,387 um2, 59.35 mW at TT.

At the top, the bus plan's placement gave 1,409 hop drivers (BUFx16f), 475
of them more than 10 um from their stations. The global-route step's full
routes were 411 gcell tracks over after the first route, 114 and 35 after
the two repair passes and 131 after hold repair (104 gcells, all in the
spine's west part, x 37 to 181 um and y 101 to 115 um, from
congestion_post_repair.rpt). The hops' own route took all 1,409 hops onto
M6 and M7 with 2 tracks over (0 in rel-1).

.. list-table:: The top's figures in run rel-3 from the flow's final reports
   :header-rows: 1

   * - Variant
     - Setup at SS
     - Hold at FF
     - Pins over the slew limit
   * - base (first routing)
     - +47.25 ps
     - the final report counts one hold violation
     - 40 (worst u_gather.u_east.data_out[40]/D, 376.8 ps)
   * - eco (swap ECO: 78 cells to SLVT, nothing moved)
     - +15.17 ps
     - the final report counts one hold violation
     - 40 (worst 372.6 ps)
   * - fix (routed ECO, two passes, 0 violations)
     - +15.15 ps
     - +10.03 ps (+29.39 ps at SS)
     - 0

Before the cut, the own checks beside the top's sign-off had passed the
layout report, the scan enable trace and timing and the partition's scan
flush, and the sign-off run had passed gatesim (18 of 18) and macros (11 of
11). The segment slack of the flag hops was not read.

.. image:: mdx_top-rel3-routed.png

The routed ECO variant of run rel-3, drawn from its GDS
(scripts/gds_define_ghosts.py, scripts/routed_png.py) before the loss.

Runs rel-1 and rel-2
--------------------

Run rel-1 is the first ``make signoff`` that ran through: a fresh clone of
commit 078ef9f with an empty build folder, on this machine (15 cores,
47 GB), with the thread counts that the makefiles pin (8 for the
partition's flow, 4 for the top's stages up to global routing and 12 for
its routing and ECO stages, 6 and 8 for the two sign-off runs). Beside it,
``signoff run ... --release`` ran on each level once its flow had passed,
with 4 cores and an output folder of its own. Run rel-2 is rel-1's top
with its routed ECO stage run again at commit f025fb0, after rel-1's
sign-off failed on data slew; every earlier stage and the partition are
rel-1's, copied.

Step times of run rel-1
-----------------------

From build/logs/signoff_steps.log and the flow's logs (UTC, 2026-12-26).

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Wall time
   * - Partition flow: synthesis to GDS, swap ECO, views
     - 04:24
     - 1 h 24 min (detailed routing 50 min, placement 9, clock tree 3.5,
       global routing 8.5)
   * - Partition sign-off (``--record``), beside the top's flow
     - 05:48
     - 21 min
   * - Partition release sign-off (``--release``), beside it
     - 05:49
     - 30 min
   * - Top flow: synthesis and floorplan
     - 05:48
     - 5 min
   * - Top placement
     - 05:53
     - 9 min
   * - Top clock tree
     - 06:02
     - 2.5 min
   * - Top clock balance, three rounds
     - 06:05
     - 27 min
   * - Top global-route step (three full routes with repair, the hops'
       own route)
     - 06:32
     - 39 min
   * - Top detailed routing (7 iterations, 4,836 violations to 0)
     - 07:11
     - 30 min
   * - Top fill, final report and GDS
     - 07:41
     - 4 min
   * - Top swap ECO with its report and GDS
     - 07:45
     - 4 min
   * - Top routed ECO (two passes), finish, report and GDS
     - 07:49
     - 45 min
   * - Top sign-off (``--record``)
     - 08:34
     - 51 min (DRC alone 51 min)
   * - Own checks, beside it
     - 08:34
     - 39 min

The top's flow took 2 h 46 min, and the partition's flow and the top's
flow together 4 h 10 min.

The partition
-------------

The partition's routed ECO database and netlist are byte for byte those of
run part-8 (6_final.odb and 6_final.v of the eco variant have the same
MD5). Its 6_final.gds has the same size, and of its 8,589,489 records only
the library's and the 222 structures' header records differ, which hold
the creation dates. The views for the top are the same files as part-8's,
apart from the partition's GDS, which is that GDS again.

Sign-off::

   SIGNOFF PASS mdx_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mdx_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)

Figures of both runs: setup +13.6 ps at SS, hold +0.87 ps at FF, 52,826
synthesised cells, 21,387 um2, 59.35 mW at TT, 100% of lines and branches
covered, every mutant caught.

The top, run rel-1
------------------

Placement
~~~~~~~~~

The bus plan's placement gave 1,409 hop drivers (BUFx16f), one for each
station that a hop reaches, 475 of them more than 10 um from their
stations, and placed out_data as eight words at their registers' lanes::

   [INFO FLW-0932] stations: 193 registers of u_gather.u_east packed at the lanes of 6 output chains, 66 cells about the spine
   [INFO FLW-0935] stations: 256 out_data ports placed in 8 words at their registers' heights
   [INFO FLW-0960] stations: 1409 long hops driven by BUFx16f_ASAP7_75t_L, one for each station that a hop reaches, 475 of them more than 10 um from their stations

Global routing
~~~~~~~~~~~~~~

The global-route step's full routes, from 5_1_grt.log (overflow in gcell
tracks; setup and hold as the step estimates them on the global routes):

.. list-table::
   :header-rows: 1

   * - Route
     - Overflow
     - Setup at SS (ps)
     - Hold (ps)
   * - First route
     - 430 (M6 332, M2 56, M4 42)
     - -28.22
     - -53.88
   * - After repair pass 1 (152 repeaters, 43 moved to a row)
     - 118
     -
     -
   * - After repair pass 2 (59 repeaters, 36 moved to a row)
     - 127
     - -27.87
     - -62.55
   * - After hold repair and the scan inputs' hold buffers (147)
     - 144 (M2 53, M4 48, M6 43)
     - -62.41
     - -6.62
   * - The hops' own route on M6 and M7 (1,409 hops)
     - 0
     - +74.58
     - -21.30

Every net routed together ends 144 tracks over (127 in run top-18). The
hops' own route then takes all 1,409 hops onto M6 and M7 with no overflow,
and detailed routing needs 7 iterations to reach 0 violations (4,836 after
the first), as in run top-18. The global routes therefore still have
overflow after the repair passes, and this run does not meet that part of
the closure's aim.

All of it lies in the spine's west end, each gcell one or two tracks over,
with hops among the sources (excerpt of congestion_post_repair.rpt, run
rel-1; the last line counts the report's 94 gcells by region)::

   violation type: Horizontal congestion
   	srcs: net:_02128_ net:_02133_ net:_02161_ net:u_broadcast.data_s1\[19\] ... net:hop_144 net:hop_202 ... net:clknet_0_clk_regs_0u_out
   	comment: capacity:20 usage:22 overflow:2
   	bbox = (72.3900, 108.8700) - (72.9600, 109.4400) on Layer -
   gcells over by region (x, y in um): 52 at x 0 to 60, y 100 to 120 (86 tracks); 42 at x 60 to 120, y 100 to 120 (58 tracks)

Before and after the ECO
~~~~~~~~~~~~~~~~~~~~~~~~

From the flow's final report of each database (slew pins over 320 ps at
SS on signal nets) and the ECO's own sessions:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Slew pins over 320 ps
   * - First routing (base)
     - +3.65
     -
     - 43, worst 389.3 ps (_11426_/A)
   * - Swap ECO (eco): 47 hop and data drivers and 13 path cells to SLVT
     - +25.11
     - +0.88
     - 38
   * - Routed ECO (fix): 27 hold buffers, 1 repeater, 33 hops routed again
       with 0.096 um of spacing on M6, two passes (2 violations, then 0)
     - +25.11
     - +10.0
     - 3: u_scatter.u_in_p3_s1.data_out[22]/D 381.1 ps,
       u_broadcast.u_bc_q3_s1.ctrl_out[0]/D and the clock gate's ENA 354.3 ps

Sign-off
~~~~~~~~

Sign-off on the routed ECO variant failed on data slew alone. Every other
check passed::

   FAIL  electrical   7 of 13 items passed, 56 s
           fail slew/func/SS: 3 pins over; worst u_scatter.u_in_p3_s1.data_out[22]$_DFF_P_/D 0.3811 ns (at most 0.32), u_broadcast.u_bc_q3_s1.ctrl_out[0]$_DFF_P_/D 0.3543 ns (at most 0.32)
   SIGNOFF FAIL mdx_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its other figures: setup +25.11 ps at SS, hold +11.71 ps in func and
+10.00 ps in shift at FF, clock slew 42.3 ps at TT, port register skew
44.4 ps at SS (47.15 ps allowed), IR drop 1.68%, 488.7 mW, DRC clean.
``make signoff`` ended at 09:25 with exit status 1, 5 h 01 min after it
began.

The own checks on rel-1 (``make own-checks`` beside the sign-off) passed
every check but one: layout report, scan enable trace, scan enable timing
(hold +40.45 ps at FF at the top), scan flush at both levels, transport
latency (5 in, 4 out, 3,247 cycles at all eight partitions), flat timing
(setup +13.60 ps at SS, hold +3.58 ps at FF), bus plan (every segment at
least 94.3 ps) and the four-state reset check. ``make bus-plan-doc-check``
failed, as it must on a new routed top: the committed tables came from run
top-18.

The release sign-off of the top was stopped by hand once the first one
had failed on slew, since the release bars allow no open item.

Cause
~~~~~

The three pins are on two hops, which the routed ECO handled in two
different wrong ways:

- hop_234 (u_in_p3_s1's data_out[22]) was 339.1 ps at SS on the swap ECO's
  routes and was routed again with spacing. Its guide band on M6 (y = 157.32
  to 159.03 um) lay over the top's M6 supply pair (VSS at 157.536 to
  157.824 um, VDD at 157.92 to 158.208 um). The router took the free M6
  track above the pair at y = 159.248 um, outside the band, and stepped onto
  M7 at each of the pair's via sites, every 8 um. The hop went from 339.1
  to 381.1 ps.
- hop_1279 (u_bc_q3_s1's ctrl_out[0]) drives a flip-flop and the
  station's clock gate. The ECO listed it as a hop with no row on its path
  for a repeater (354.3 ps), but only routed two-pin nets again.

Change (commit f025fb0, flow/common/eco_route.tcl): a net with one driver
and no port is routed again whatever its number of loads. The guide band of
each net routed again is moved by whole gcell rows, the nearest first,
until no supply shape on its layer lies in it. The step stops (FLW-0998) if
no such band lies within six rows.

The top, run rel-2
------------------

Run rel-2 copied rel-1's partition and the top's base and swap ECO
variants into a new build folder and ran ``make mdx_top-fix`` there at
commit f025fb0 (12 threads), while rel-1's sign-off and own checks were
still running, which slowed its first pass.

.. list-table::
   :header-rows: 1

   * - Step (UTC, 2026-12-26)
     - Start
     - Wall time
   * - Routed ECO pass 1 (27 hold buffers, 1 repeater, 34 hops routed
       again, 14 bands moved off the M6 supply shapes; 2 violations left)
     - 08:38
     - 36.5 min
   * - Routed ECO pass 2 (two nets left unfrozen; 0 violations)
     - 09:14
     - 24.5 min
   * - Restore, finish, final report and GDS
     - 09:39
     - 4.5 min
   * - Top sign-off (``--record``, 7 cores), with a release sign-off
       (``--release``, 6 cores) beside it until 10:39
     - 09:47
     - 52 min
   * - Top release sign-off (``--release``, 14 cores), again
     - 10:39
     - 29 min (DRC 29 min)
   * - Own checks, beside them
     - 09:43
     - 33 min
   * - ``make handoff`` and ``make handoff-check``, beside them
     - 09:48
     - 14 min

The one run with both ``--release`` and ``--record`` was refused at once
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``), so the two ran side by side.

The ECO's log shows the change at work::

   eco_route: hop_1279 to be routed again
   eco_route: 44 supply shapes on M6 kept out of the guide bands
   eco_route: hop_234 band moved by 2 gcell rows, off the supply shapes on M6
   eco_route: hop_1279 band moved by 1 gcell rows, off the supply shapes on M6
   eco_route: 34 nets routed again 0.096 um from their neighbours on M6

The flow's final report of the routed ECO variant: setup +25.11 ps at SS,
hold +28.02 ps at SS and +10.0 ps at FF (eco_finish), no pin over the slew
limit (worst slack against 320 ps: +11.5 ps).

Sign-off (``--record``) passed every check but one::

   PASS  electrical   13 of 13 items passed, 108 s
   PASS  drc          3 of 3 items passed, 3114 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail mdx_part: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL mdx_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The new build folder held the partition's databases but not its sign-off
(build/signoff/mdx_part), which the levels check reads, and which also
gives the top's power analysis the partitions' power: the run recorded
13.86 mW for the top, against 488.7 mW in rel-1. The release run beside
it would have failed the same way and was stopped. rel-1's partition
sign-off of the same GDS was copied into the folder; the levels check then
passed on its own (``--only levels``), and ``--record --only power``
recorded 488.7 mW again. The release sign-off then ran once more, alone::

   PASS  electrical   13 of 13 items passed, 101 s
   PASS  drc          3 of 3 items passed, 1740 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mdx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures: setup +25.11 ps at SS, hold +11.71 ps in func and +10.00 ps
in shift at FF, data slew 0.3085 ns at SS (u_gather.u_east.data_out[3]),
clock slew 42.3 ps at TT, port register skew 44.4 ps at SS (47.15 ps
allowed), IR drop 1.68%, 488.7 mW at TT, 99.93% of lines and 99.87% of
branches covered, 27 of 30 mutants caught (17 of 20 in control logic),
DRC clean.


The own checks on rel-2's top over rel-1's partition (``make own-checks``,
then the two failed checks again):

- layout report, scan enable trace, scan enable timing (hold +40.45 ps at
  FF at the top, +21.82 ps in the partition), scan flush of the partition,
  flat timing (setup +13.60 ps at SS; hold +3.58 ps at FF, the worst
  crossing into a partition 3.6 ps, u_scatter.u_in_p1_s3.data_out[9] to
  u_part1's in_data_pin[9]), bus plan (worst segment 163.5 ps, scatter p7
  west-s1) and the four-state reset check passed;
- scan flush of the top and transport latency failed to build their
  Verilator benches: the hierarchical build ran Verilator twice at once on
  the partition's netlist, and the C++ compiler then read a half-written
  header (transport) or the linker missed the partition's library (scan
  flush). Both logs of rel-1's passing builds show the same two runs, so
  the build races at ``-j 2`` and up; run again alone, both passed (scan
  flush through all six chains at the top, 178 s; transport 5 in, 4 out
  and 3,247 cycles at all eight partitions, 111 s);
- ``make bus-plan-doc-check`` failed against the tables of run top-18, and
  passed once ``make bus-plan-doc`` had rewritten them from rel-2.

The hand-off views were built from rel-1's partition and rel-2's top, and
``make handoff-check`` passed (45 checks).

.. image:: mdx_top-rel2-routed.png

The routed ECO variant of run rel-2 from its GDS (scripts/gds_define_ghosts.py,
scripts/routed_png.py).
