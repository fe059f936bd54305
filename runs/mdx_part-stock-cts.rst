mdx_part: stock clock tree, a probe
===================================

To see what the clock tree step must handle, the partition of run part-3 was
taken through the flow's stock clock tree synthesis and timing repair, with
no hook of the project's own after the tree (eight threads, a copy of the
flow folder, RTL of commit 7afebc7). It is a probe and not a candidate: the
constraints were not read again after the tree, so the port budgets were
still counted from the ideal clock edge.

What the reports show
---------------------

::

   cts final report_wns
   wns max -424.45
   cts final report_tns
   tns max -1035107.75
   cts final report_clock_skew
    533.32 source latency reset_n$_DFF_P_/CLK ^
   -233.74 target latency u_fft.u_clock_gate.u_icg/CLK ^
    327.58 setup skew

The worst hold path runs from ``cfg_threshold[30]`` straight into its pin
register, -531.8 ps, and the worst setup path from ``u_output_stage`` to the
``out_data[30]`` port, -424.5 ps. Both are port paths: the pin registers sit
about 540 ps down the tree (``clkbuf_leaf_89_clk_regs`` at 501.6 ps), while
the port delays still refer to the ideal edge. The register-to-register
paths are not what fails.

What follows for the designed tree
----------------------------------

.. list-table::
   :header-rows: 1

   * - Cause
     - Fix for the next run
   * - Port budgets counted from the ideal edge after the tree
     - Read the constraints again after the tree with ``clock_tree_built``
       set, so that ``at_mean_arrival`` refers the budgets to the mean
       arrival at the registers, then repair
   * - 540 ps of insertion delay and 328 ps of skew between the reset flop
       and the FFT's clock gate
     - Clock wire RC on M5, a larger buffer for the trunk, and the RAMs'
       clock pins taken off the register tree and hung on it after

Global routing of the probe's tree gave no overflow (26% of the M2 to M5
resources used, 401,002 um of wire)::

   M2              463637        176525           38.07%             0 /  0 /  0
   M3              625918        222000           35.47%             0 /  0 /  0
   Total          2032480        527220           25.94%             0 /  0 /  0

The repair after global routing was stopped, since it worked on the same
port paths. Nothing of this probe is used by another run.
