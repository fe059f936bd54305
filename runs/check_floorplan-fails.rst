check_floorplan: failing inputs
===============================

``scripts/check_floorplan.py`` was run on two bad inputs made from the run-1
placement of mdx_part, to show that it exits non-zero with a clear message.

.. list-table::
   :header-rows: 1

   * - Input
     - Output
     - Exit
   * - Settings with ``MAX_ROUTING_LAYER = M7``
     - ``FAIL: settings: MAX_ROUTING_LAYER = M7, outside M1 to M5``
     - 1
   * - Database with ``in_valid`` moved to the south edge
     - ``FAIL: pins: in_valid is on the south edge, not the north edge``
     - 1

Both bad inputs were made in the build folder (a copy of the configuration
with the layer changed, and a copy of the placed database with the pin's
shape moved by odb). The same checks on the real settings and the run-2
placement print PASSED and exit 0.
