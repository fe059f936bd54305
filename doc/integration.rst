Girder-MDX integration notes
============================

Girder-MDX sits between the cube-memory reader on the west edge and the
angle stage on the east edge. This note lists what the chip around it must
provide and the views that you integrate it with. Ports and registers are
in the Girder-MDX interface.

Clocks and resets
-----------------

clk (943 ps) enters on M7 at the north edge, above the channel between
pairs 1 and 2, near the middle of the edge. reg_clk (10 ns) enters on the
west edge and is asynchronous to clk. Both resets are active low and may be
asserted at any time. rst_n must stay low for at least 16 clk cycles and
reg_rst_n for at least 4 reg_clk cycles, with the clocks running.

.. list-table::
   :header-rows: 1

   * - Port
     - Period in func
     - Period in shift
     - Pin
   * - clk
     - 943 ps
     - 10 ns
     - north edge, M7
   * - reg_clk
     - 10 ns
     - 10 ns
     - west edge, M4
   * - rst_n
     - at least 16 clk cycles low
     - held at 1
     - west edge, M4
   * - reg_rst_n
     - at least 4 reg_clk cycles low
     - held at 1
     - west edge, M4

Each reset passes a two-stage synchroniser inside the block. In func the
constraints bound the path from each reset port to its synchroniser to one
clk period (943 ps) and check no hold, so you can drive the resets from
any clock or from none.

The angle stage must be reset together with the block's main domain. The
block's credit count restarts at ``CREDIT_LIMIT`` after rst_n, which is only
correct if the angle stage's buffer is empty at the same time.

The reader does not need to be reset with the block. After a main reset the
block discards beats until the next one with ``in_first`` set.

Start-up
--------

A typical start-up is:

1. Release both resets and wait for ``STATUS.IDLE``.
2. Write ``CREDIT_LIMIT`` if the angle stage's buffer is not
   ``OUT_CREDITS`` beats deep.
3. Load the 256 code-table words through ``CODE_ADDR``, ``CODE_DATA_LO``,
   ``CODE_DATA_HI`` and ``CODE_CMD``.
4. Write ``FRAME_TILES``, ``THRESHOLD``, ``OUT_SHIFT``, ``PHASE_RANGE`` and
   ``PHASE_OFFSET``.
5. Set ``CONTROL.ENABLE``.

Settings written while frames run take effect at the next frame. To change
the code table or the credit limit, clear ``ENABLE`` and wait for
``STATUS.IDLE``.

Throughput
----------

A column takes at least 4,608 cycles, and the specification's limit is
6,400. Pass-2 sweeps wait for credits: with the angle stage's own latency
below about 100 cycles, 384 credits or more keep the limit, and 128 is the
least with which the block makes progress.

Physical integration
--------------------

The block is 897.936 x 220.05 um. Input ports and ``rst_n``, the register
port and the test ports are on the west edge, the output ports and
``out_credit`` on the east edge, all on M4. The reader is adjacent to the
west edge and the angle stage to the east edge. The block routes on M1 to M7
and carries its power mesh on M8 and M9, where you connect the supply.

The pin positions below are the centres of the pin shapes, measured from the
block's south-west corner: along the edge from the south for the west and
east edges, and from the west for the north edge. Bit 0 of each bus is at
the first position and the highest bit at the last. mdx_top_pins.tsv of the
hand-off views gives every pin. The table gives the pins of run rel-4
(mdx_top_pins.tsv of its hand-off views). The flow places ``out_data`` as
eight 32-bit words, one for each partition, beside the east edge register's
bits at the heights of the output chains' lanes. Each word keeps bit 0 at
its south end on a 0.096 um pitch, and the words stand in the order 4, 2,
0, 7, 6, 1, 3, 5 from the south (word p is ``out_data[32p+31:32p]``), so
you must route the angle stage's inputs to that order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position (um)
   * - west
     - ``rst_n``, ``test_mode``, ``scan_en``
     - M4
     - 1.308, 1.980, 2.604
   * - west
     - ``scan_in[5:0]``, ``scan_out[5:0]``
     - M4
     - 3.228 to 6.444, 7.116 to 10.284
   * - west
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``
     - M4
     - 10.956, 11.580, 12.204, 12.876
   * - west
     - ``reg_addr[7:0]``, ``reg_wdata[31:0]``
     - M4
     - 13.500 to 18.012, 18.636 to 38.508
   * - west
     - ``reg_ack``, ``reg_rdata[31:0]``
     - M4
     - 39.180, 39.804 to 59.676
   * - west
     - ``in_valid``, ``in_first``, ``in_data[255:0]``, ``in_ready``
     - M4
     - 115.740, 116.124, 116.508 to 218.460, 218.844
   * - east
     - ``out_valid``, ``out_first``
     - M4
     - 5.388, 6.204
   * - east
     - ``out_data`` words 4, 2, 0, 7 (bits 159:128, 95:64, 31:0, 255:224)
     - M4
     - 39.276 to 42.252, 48.876 to 51.852, 55.644 to 58.620, 70.476 to
       73.452
   * - east
     - ``out_data`` words 6, 1, 3, 5 (bits 223:192, 63:32, 127:96, 191:160)
     - M4
     - 108.396 to 111.372, 177.420 to 180.396, 183.612 to 186.588,
       193.164 to 196.140
   * - east
     - ``out_credit``
     - M4
     - 214.668
   * - north
     - ``clk``
     - M7
     - 456.464

VDD and VSS are the M8 and M9 straps of the mesh, 1.6 um wide on a 5.4 um
pitch. Sign-off's IR-drop analysis feeds them from 16 um bumps in a
checkerboard, each rail's bumps 43.2 um apart (signoff/mdx_top.bumps.toml),
so its figure below holds for a package that connects at those points.

The eight partitions are one hardened block, ``mdx_part``, 205.74 x
103.95 um. Its 161 signal pins are on M5 along its north edge, in the bus
order that the Girder-MDX specification gives in its section Floorplan, and
its supply pins are its M5 straps. mdx_part_pins.tsv has every pin's
position. The south partitions are placed R0 and the north ones MX, so
every partition's pins face the spine. You need the partition's views only
to time or verify the top with the partitions as separate blocks.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers of
that clock, not from the clock port. Each constraint file names the register
nearest that mean at its corner as the ``-reference_pin`` of every input and
output delay. The maximum is the delay that the logic outside may take, the
minimum is 0 at every port, and the constraints assume a BUFx2_ASAP7_75t_R
driving each input and 5 fF on each output.

.. list-table:: Top budgets outside mdx_top (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - func
     - shift
   * - ``in_valid``, ``in_first``, ``in_data``, ``in_ready``
     - clk
     - 400
     - 5,000
   * - ``out_valid``, ``out_first``, ``out_data``
     - clk
     - 425
     - 5,000
   * - ``out_credit``
     - clk
     - 380
     - 5,000
   * - ``scan_en``, ``test_mode``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - clk
     - 471.5
     - 5,000
   * - ``scan_in[5]``, ``scan_out[5]``, ``reg_ack``, ``reg_rdata``
     - reg_clk
     - 5,000
     - 5,000
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - none
     - 943 to the clk registers, no hold
     - as func
   * - ``rst_n``, ``reg_rst_n``
     - none
     - 943 to the synchronisers, no hold
     - held at 1

The register port's request fields are held stable by the handshake, so
they take a bound of one clk period instead of an input delay. In func,
``scan_en`` and ``test_mode`` are held at 0 and the scan outputs are false
paths.

Each partition has its own budgets at its pins, one set for all eight
placements. In the flat timing of the top over the partitions
(``make flat-timing``, run top-15 fix), the worst setup slack of a path into
a partition is 275.7 ps and out of one 488.7 ps, in func at the slow corner.

.. list-table:: Partition budgets outside mdx_part (ps)
   :header-rows: 1

   * - Ports
     - func
     - shift
   * - ``in_*``, ``seq_*``, ``ph_*``, ``cfg_*``, ``rst_n``
     - 700
     - 700
   * - ``out_*``, ``st_*``
     - 700
     - 700
   * - ``scan_in``, ``scan_out``
     - 471.5
     - 5,000
   * - ``scan_en``, ``test_mode``
     - held at 0
     - held at 1

The partition's registers see clk a whole tree below its clk pin. Their
mean arrival is 277.0 ps at the slow corner, 206.6 ps at the typical and
166.5 ps at the fast corner (run part-8), and the top's clock tree delays
its own registers to match.

Power
-----

The power figures are sign-off's, for the bench's sustained workload at the
typical corner. The RAMs have typical-only views, so every figure that
includes them is an estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Drawn at
     - Static IR drop
     - Run
   * - ``mdx_part``
     - 59.4 mW, of which 38.7 mW in its six RAMs
     - its M5 supply pins
     - 0.71% (4.95 mV), share 1%
     - rel-1 (as part-8)
   * - ``mdx_top``
     - 488.8 mW, of which 474.8 mW in the eight partitions
     - the M9 bumps
     - 1.68% (11.8 mV), share 2%
     - rel-4, variant fix (sign-off with ``--record``)

The supply is 0.7 V. The top's IR-drop analysis draws each partition's
59.4 mW at that partition's M5 supply pins. The drops of the two levels add,
to at most 2.39% from the bumps to a partition's cells.

Hand-off views
--------------

``make handoff`` writes the views into build/handoff, one folder for each
level, and build/handoff/manifest.tsv records the size and SHA-256 of every
view and of each database it was made from. The views listed here were
last made from run rel-4's partition, whose routed netlist is byte for
byte run rel-1's, and run rel-4's top, variant fix (``make handoff`` at
commit d1ce326, 2026-12-27, 28 minutes; ``make handoff-check`` PASS, 45
checks). The comparisons below that name runs part-8 and top-15 fix were
made on those runs' views and were not repeated on rel-4's.

.. list-table:: Partition views, build/handoff/mdx_part
   :header-rows: 1

   * - File
     - Use
     - Made by
   * - mdx_part.lef
     - Abstract for placing and routing the top
     - ``write_abstract_lef`` on 6_final.odb (``make mdx_part-views``)
   * - mdx_part_slow.lib, mdx_part_typical.lib, mdx_part_fast.lib
     - Timing models of the partition
     - ``write_timing_model`` on 6_final.odb and its 6_final.spef, one
       OpenROAD session for each corner (``make mdx_part-views``)
   * - mdx_part_slow.arrival and the other corners
     - Mean clock arrival at the registers (ps)
     - ``make mdx_part-views``
   * - mdx_part.gds
     - Layout
     - Copy of 6_final.gds
   * - mdx_part.v
     - Netlist
     - Copy of 6_final.v
   * - mdx_part_slow.spef and the other corners
     - Parasitics
     - OpenRCX with the platform's rcx_patterns.rules
       (scripts/handoff_spef.tcl)
   * - mdx_part_func_slow.sdc and the other modes and corners
     - Constraints of each mode at each corner
     - scripts/handoff_sdc.tcl from constraints/mdx_part.sdc
   * - mdx_part_pins.tsv
     - Every pin with its layer, edge and position
     - scripts/handoff_pins.py
   * - mdx_part_budgets.tsv
     - Port budgets for all eight placements
     - scripts/handoff_budgets.py from the slow constraints

.. list-table:: Top views, build/handoff/mdx_top
   :header-rows: 1

   * - File
     - Use
     - Made by
   * - mdx_top.gds
     - Layout with the partitions merged under their eight instances
     - scripts/handoff_gds.py, from mdx_top_abstract.gds and mdx_part.gds
   * - mdx_top_abstract.gds
     - Layout with each partition as an abstract (outline, pins and
       labels)
     - scripts/handoff_gds.py, from 6_final.gds
   * - mdx_top.v
     - Top netlist, with ``mdx_part`` and the code-table RAM as black boxes
     - Copy of 6_final.v
   * - mdx_top_flat.v
     - Top netlist followed by the partition netlist in one file: two
       modules, not flattened
     - scripts/handoff.sh
   * - mdx_top_slow.spef and the other corners
     - Parasitics of the top's nets
     - OpenRCX with the platform's rcx_patterns.rules
       (scripts/handoff_spef.tcl)
   * - mdx_top_func_slow.sdc and the other modes and corners
     - Constraints of each mode at each corner
     - scripts/handoff_sdc.tcl from constraints/mdx_top.sdc
   * - mdx_top_pins.tsv, mdx_top_budgets.tsv
     - Pins and port budgets
     - scripts/handoff_pins.py, scripts/handoff_budgets.py
   * - mdx_top_bus_plan.txt, mdx_top_bus_plan_repeaters.tsv
     - Transport stations, repeaters, layers and segment slack
     - scripts/bus_plan.sh on 6_final.odb, with a flat timing session in
       func at the slow corner on the hand-off netlists and slow SPEF

The ASAP7 platform's extraction rules describe one process corner, so the
three SPEF files of a level hold the same values and differ only in their
names and dates. The corners differ in the Liberty alone. The flow's own
6_final.spef and sign-off's extraction use the same rules, and for runs
part-8 and top-15 fix they match the hand-off SPEF apart from the date.
The top's SPEF stops at the partitions' pins, so for flat timing you read
mdx_part_*.spef once for each instance (``read_spef -path u_part0`` and so
on).

Each constraint file is the committed constraints of its mode, resolved for
one corner and written by OpenSTA, with times in ps and capacitances in fF.
The modes are set as sign-off sets them (signoff/mdx_part.toml and
signoff/mdx_top.toml), and for runs part-8 and top-15 fix every file matches
the constraints that sign-off timed, command for command. The shift files
count from the same reference registers as func at the same corner, because
shift's open clock gates give the same mean arrival.

Note that OpenSTA, as installed with the flow, disables a clock gate's CLK
to GCLK arc once its SE pin is a constant 1. With the shift constraints as
written it therefore leaves every register behind a clock gate unclocked. On
the top of run top-15 fix at the slow corner, with the partitions as their
Liberty views, ``check_setup -unconstrained_endpoints`` then reports 6,710
unconstrained endpoints in shift against 3 in func, and the worst shift hold
slack is 30.85 ps, where sign-off times the gated registers and reports
19.05 ps. The shift sessions of the hand-off and of the flat timing move the
case value of scan_en to the SE pins of the scan flip-flops while the
constraints are read (scripts/scan_enable_case.tcl), and leave the clock
gates' SE pins free. The port budgets then find their reference registers
among every register, and the hand-off puts the case analysis back on
scan_en before it writes the file. The shift files no longer borrow func's
reference registers, and for runs part-8 and top-15 fix they choose the same
ones at every corner. The flat timing of runs top-15 fix and part-8 then
reports 19.05 ps of shift hold at SS and 5.14 ps at FF, as sign-off does. If
your timer behaves the same way, hold the scan flip-flops' SE pins at 1 in
place of scan_en in shift.

mdx_top.gds has every cell once. The flow's own 6_final.gds of the top
also holds the partitions, but it writes the shapes of each standard cell
that both levels use twice (213 cells in run top-15 fix). Sign-off ran DRC
and LVS on that file, not on mdx_top.gds. The two have the same cells with
the same instances and shape counts apart from those duplicates.

Rebuilding the views
--------------------

The views are not kept in the repository. You rebuild them from the final
databases with::

   make handoff HANDOFF_PART_RUN=rel-4 HANDOFF_TOP_RUN=rel-4-fix
   make handoff-check

``MDX_PART_FINAL`` and ``MDX_TOP_FINAL`` default to the final ECO variants
of the two flows (flow/checks.mk), and ``HANDOFF_PART_RUN`` and
``HANDOFF_TOP_RUN`` only name the runs in the manifest. ``make
handoff-part`` and ``make handoff-top`` rebuild one level. The top's views
read the partition's hand-off Liberty and netlist, so rebuild the top after
the partition. Session logs and the flat timing behind the bus plan go to
build/handoff_logs. A run takes about 15 minutes, most of it in the flat
timing session.

``make handoff-check`` fails on a missing, empty or changed view, on a
database that is not the one the manifest records, and on constraints that
have changed since the views were written. It also checks each view's
contents: the module and ports of each netlist, the LEF's size against the
database's die, the Liberty's cell with every port, every port and clk on a
``*D_NET`` with as many nets as the database's own extraction, the mode's
case analysis and reference registers in each constraint file, and the top
cell, outline and partition instances of each GDS.
