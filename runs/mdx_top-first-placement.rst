mdx_top: first placement on the partition's own views
=====================================================

The top holds eight copies of the hardened partition ``mdx_part`` in four
pairs along the spine, as the Girder-MDX specification describes in section
Floorplan. Its first placement (run top-1) read stand-in views of the
partition, with arcs taken from the port budget. Run top-2 places the same
floorplan on views written from the placed partition (run 3 of the record
"mdx_part: first placement with scan"). Both runs used the flow in
``flow/mdx_top`` and the constraints in ``constraints/mdx_top.sdc``, and
top-2 ran ``make mdx_top-synth``, ``mdx_top-floorplan`` and
``mdx_top-place`` from a clean folder with six threads.

Partition views
---------------

You write the views with ``make mdx_part-views`` after ``mdx_part-place``.
Each corner (slow, typical, fast) is written in its own OpenROAD session with
only that corner's libraries loaded, so that every model gets its own
clock-to-output. The Liberty models come from ``write_timing_model`` and
the abstract from ``write_abstract_lef`` (signal pins on the north edge, VDD
and VSS on the M5 straps). The constraints are read from a copy without
``set_driving_cell``, because the model would otherwise count the driving
cell into every arc, the clock's included. ``constraints/mdx_part.sdc`` is
unchanged. The top's configuration reads ``build/flow_part/views`` as soon as
the abstract exists there, so it needed no change.

Two edits are made to each model after it is written:

* VDD and VSS become pg_pins. As plain inputs, Yosys gave the black box two
  ports that the top's RTL leaves open.
* The min and max clock tree arcs are set to 0. The partition has no clock
  tree yet, so these arcs held the wire delay of the bare clock net (8,858 ps
  at the slow corner, 4,226 ps at the fast corner). The top applied them even
  with ideal clocks: a first top placement on the unedited views saw partition
  outputs arrive at -8,575 ps and a hold requirement of -4,224 ps at partition
  inputs, and was discarded.

The views are estimates. They come from a placed, not routed, partition with
ideal clocks and placement parasitics, and no GDS is written yet.

Results
-------

Setup is at the slow corner (SS) and hold at both corners, each corner in a
session of its own with placement parasitics and ideal clocks. "func" ties
scan_en to 0 as sign-off does, "flow" leaves it free as the flow does.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-1, stand-in views
     - top-2, placed partition views
   * - Top RTL
     - before the shared assertion enable
     - current
   * - Standard cells placed
     - 23,686 (2,635 um2)
     - 23,455 (2,599 um2)
   * - Setup WNS at SS, func
     - +62.6 ps
     - +78.5 ps
   * - Setup TNS at SS, func
     - 0
     - 0
   * - Setup WNS at SS, flow
     - -212.1 ps (1 endpoint)
     - -212.2 ps (1 endpoint)
   * - Hold WNS at SS
     - +26.6 ps
     - +26.8 ps
   * - Hold WNS at the fast corner
     - -9.1 ps (55 endpoints)
     - -10.6 ps (60 endpoints)
   * - Setup into a partition input, SS
     - +81.0 ps
     - +194.0 ps
   * - Setup from a partition output, SS
     - +482.8 ps
     - +563.7 ps
   * - Hold into a partition input, fast
     - +27.6 ps
     - +39.2 ps
   * - Hold from a partition output, fast
     - +123.6 ps
     - +51.8 ps
   * - ``signoff run --early``
     - PARTIAL, 5 of 5 passed
     - PARTIAL, 5 of 5 passed

The worst func path of top-2 runs from a gather station in the east half to
the sticky status in the register file in the west zone::

   Startpoint: u_gather.u_out_p6_s3.ctrl_out[2]$_DFF_P_
   Endpoint: u_reg_file.out_sticky[6]$_SDFF_PN0_
   78.5   slack (MET)

The partition's own input setup is 73 ps at SS against the 215 ps that the
stand-in took from the budget, so paths into the partition gain about
110 ps. Its clock-to-output at the fast corner is 74 ps (``out_valid`` at the
smallest load) against the stand-in's 140 ps, so hold from a partition
output drops to +51.8 ps. The one flow failure in both runs is a
scan path from ``u_reg_port.u_req_sync.stage1`` to
``u_gather.u_east.data_out[148]`` across the die, timed at the func period
only because scan_en is free in the flow. The fast-corner hold misses are in
the write data of the code-table RAM (``u_code_table.u_sram.u_macro``), in
both runs.

The early sign-off run (``signoff run signoff/mdx_top.toml --early`` on the
placed database, output in ``build/views/early_top``) passed lock,
placement, constrained, exceptions and sdc, and ended with::

   SIGNOFF PARTIAL mdx_top (not signed off): 5 passed

The configuration drops every file of the partition from the top's file
list except a few shared ones, and the current RTL instantiates the shared
``mdx_check_enable`` in the sequencer, so synthesis stopped with "unknown
module 'mdx_check_enable'". For top-2 the file list was given to make as
``VERILOG_FILES`` with ``rtl/mdx_check_enable.sv`` added. The file has
since joined the configuration's shared list.

The picture of the placed top shows the eight partitions in two rows with
the top's cells along the spine. The scatter stations stand in the west
half of the spine, the gather stations in the east half and in the east
zone, and the register file and port around the code-table RAM in the west
zone. The channels between the pairs hold almost no cells.

Not checked
-----------

The partition's clock pin carries the bare clock net (1,255 fF at SS,
1,431 fF at the fast corner), so the top's clock tree must not be built on
these views. test_mode has no arcs, because the views are written in func
with test_mode held at 0. Flat timing, the clock tree, routing and the
levels check (which needs the partition's GDS and its own sign-off) were
not run.
