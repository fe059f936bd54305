mdx_top: clock trunk, routing and the first full sign-off
=========================================================

Runs top-3 to top-7 took the top through its clock tree and routing. Runs
top-3 and top-4 were placed on views of the partition of run part-4 at its
clock tree stage, and kept the placement of run top-2's flow with the new
scan order. From top-5 on, the top was synthesised again with the RTL of
commit 4a61994 and placed and routed on the views of the routed partition of
run part-4. Four threads throughout.

Clock trunk
-----------

The trunk is built by the hook before the tree (flow/mdx_top/clock_trunk.tcl).
The tree builder then works only below the four register nets, the 63 gated
nets and reg_clk. After the tree, the hook measures the mean arrival of the
top's registers at each tap and lengthens or shortens the delay chain to
meet the partitions' mean register arrival, which the partition's slow view
records (252.2 ps from run part-4)::

   [INFO FLW-0961] trunk: tap 0 registers at 632.8 ps, partitions' at 589.8 ps, 26.6 ps a stage, -2 stages
   [INFO FLW-0961] trunk: tap 1 registers at 624.9 ps, partitions' at 589.2 ps, 26.6 ps a stage, -1 stages
   [INFO FLW-0961] trunk: tap 2 registers at 585.8 ps, partitions' at 588.4 ps, 26.6 ps a stage, 0 stages
   [INFO FLW-0961] trunk: tap 3 registers at 628.7 ps, partitions' at 587.9 ps, 26.6 ps a stage, -2 stages

The four taps see their partitions' clk pins at 336 to 338 ps, so the trunk
itself is balanced within 2 ps. A chain stage is 26.6 ps at SS, so each
tap's registers end within about 13 ps of the partitions' registers.

.. image:: mdx_top-cts.png

The top of run top-7 after its tree, from its database 4_cts.odb (partitions
dark grey, stations in colour, trunk, repair and hold buffers light grey).

Station registers merged by synthesis
-------------------------------------

Flat timing and the bus plan on the first placed top (run top-3) showed
that synthesis had merged equal station registers of different partitions
and pairs: one register drove in_valid of all eight partitions, and four
segments missed the 94.3 ps budget (15.5 to 33.7 ps). The station's
registers are now kept (commit 4a61994), which adds 45 flip-flops to the
top's chain of clk registers (3,983).

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow after 5, 10, 15 and 20 rounds
   * - top-3
     - platform's flat 0.25 layer adjustment
     - 5,344 after 10 (stopped)
   * - top-4
     - 0.30 on M2 to 0.05 on M6 and M7, hold margin 10 ps
     - 6,675, 2,825 and 929 (stopped for the RTL change)
   * - top-5
     - station registers kept, views of the routed partition
     - 5,039, 2,937, 1,759 and 6,150 (stopped)
   * - top-6
     - clock nets without the tree builder's non-default rules
     - 1,692, 1,486, 744 and 920 (stopped)

In top-5, 27 gcells in the row at the north partitions' edge carried 5,212
of the 6,150 overflow, each on a single clock net with the tree builder's
non-default rule (usage up to 200 against a capacity of 5). Taking the rules
off cured that. What is left is real demand: at the spine's west end every
input bus (8 x 33 bits), every pair's broadcast (4 x about 81 bits) and pair
0's output run side by side, about 660 wires through a 10 um spine, so the
buses must spread onto M6 over the partitions. The rerouting rounds
oscillate between 700 and 900, so run top-7 stops after 15 rounds and
leaves the rest to the detailed router::

   M2              678451        178130           26.26%             3 /  0 / 352
   M4              774997        214634           27.69%             2 /  0 / 138
   M6             2036314        249058           12.23%             2 /  0 / 426
   Total          9653098        943810            9.78%             9 /  1 / 929

Two steps of the flow's global routing stage could not serve this. Its
repair buffered 196 long bus nets along their routes over the partitions,
where no row lies within the legaliser's reach (DPL-0036 on 16 buffers), and
its power recovery routes again without allowing the last overflow
(GRT-0116). The top now has a global routing step of its own
(flow/mdx_top/global_route.tcl) without either, and its timing repair is
left to an ECO on the extracted wires. Estimated on the global routes, the
detours cost setup and hold::

   worst slack max -106.61
   worst slack min -75.14

Against +63.4 ps and +9.9 ps after the tree on placement estimates, that
is what the routes cost before any repair on them, since many buses leave
the spine for M6 over the partitions. The worst paths were not read in
this run. The fix for the next top
run is room, not repair: a wider spine, or stations that share one
broadcast bus along the spine, so that the west end carries fewer wires.


Detailed routing
----------------

Run top-7's detailed routing (six threads) ended its first pass with 10,948
violations and had 4,092 at 70% of its second pass when it was stopped, to
leave the machine to CI before this revision landed. It was converging, but
no routed database, GDS or sign-off run of the top exists yet, and neither
flat timing nor the bus plan has run on a routed top.

Not run or not met
------------------

- The top's full sign-off, flat timing, bus plan, power and IR drop: not run,
  since the top is not routed.
- The shift mode's reg_rst_n: flat timing on the placed top (with the tree)
  gave -632 ps of hold into the clk side of the register port, whose input
  delay counts from reg_clk. A second input delay against clk removed the
  crossing's bound (sign-off's constrained check failed in the early run),
  and a bound within the 943 ps limit cannot hold a 5 ns tester delay, so
  the constraints are as before and the miss stands.
