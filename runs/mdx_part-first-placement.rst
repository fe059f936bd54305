mdx_part: first placement with scan
====================================

The partition was taken through synthesis, floorplan, scan insertion and
global and detailed placement three times on the same floorplan, with the
flow in ``flow/mdx_part`` and ``flow/common`` and the constraints in
``constraints/mdx_part.sdc`` (func mode, scan_en free). Every run used six
threads and ``CANCEL_SLOTS = 1``. The RTL changed between the runs, and the
second and third runs also repair setup after the placement repair
(``POST_RESIZE_TCL``). Run 3 is a clean rerun of ``make mdx_part-synth``,
``mdx_part-floorplan`` and ``mdx_part-place`` on the current RTL
(Icarus-compatible forms, assertions enabled by one shared module after a
full reset), with the flow unchanged.

Floorplan
---------

The first synthesis gave 59,740 cells (59,734 standard cells and the six
macros) and 10,995 um2 of cell and macro area. At 53% this needs a core of
20,745 um2, so the core is 203.58 x 101.79 um (3,770 sites by 377 rows) with
a 1.08 um margin. The four tile buffer RAMs stand on the south edge in two
mirrored pairs (MY and R0) around 8 um pin channels under soft blockages. The
two FFT delay lines stand between the pairs in R0, with their pins toward the
logic of their own FFT stages. The 161 signal pins are on M5 on the north edge
at a pitch of 1.15 um, in the order ``in_``, ``seq_``, ``ph_``, ``cfg_``,
clock, reset and test, ``out_``, ``st_``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
     - Run 3
   * - Cells after synthesis (with macros)
     - 59,740
     - 53,133
     - 52,832
   * - Scan flip-flops (four chains)
     - 7,074 (1,768 to 1,769)
     - 6,717 (1,679 to 1,680)
     - 6,717 (1,679 to 1,680)
   * - Clock gates on scan_en
     - 25
     - 25
     - 25
   * - Utilisation at floorplan, after the scan swap
     - 56.0%
     - 52.5%
     - 53% (10,935 um2)
   * - Design area after detailed placement
     - 12,285 um2 (59%)
     - 10,931 um2 (53%)
     - 10,908 um2 (53%), 54,827 cells
   * - Setup WNS at SS, placed
     - -202.9 ps
     - +6.9 ps
     - -11.4 ps (func alone: -0.3 ps)
   * - Setup TNS at SS, placed
     - -64.3 ns (1,369 endpoints)
     - 0
     - -0.52 ns (70 endpoints)
   * - Hold WNS, ideal clock
     - -12.0 ps
     - -11.8 ps
     - -11.7 ps (110 endpoints)
   * - SLVT share
     - 11.6%
     - 11.3%
     - 13.0%
   * - ``scripts/check_floorplan.py``
     - PASSED
     - PASSED
     - PASSED

In run 1 every one of the worst paths ended in the canceller's twiddle
multiplier (``mdx_cmul``), where each 8-bit slice of the twiddle is
multiplied by the 20-bit regenerated value in one cycle::

   Startpoint: u_canceller.g_slot[0].u_slot.twiddle_re[10]$_DFF_P_
   Endpoint: u_canceller.g_slot[0].u_slot.u_twiddle_mul.re_re_high[26]$_DFF_P_
   1094.8   data arrival time
   -202.9   slack (VIOLATED)

The twiddle register drove 26 partial-product inputs through three buffers
(145 ps before the first gate). The RTL of run 2 no longer has this path.

In run 2 the worst path starts at the ``seq_tx`` pin register, which selects
the pick of the transmitter in the canceller slot and feeds the rounding
``rnd(X, 8)`` in the same cycle::

   Startpoint: tx_pin[0]$_DFF_P_
   Endpoint: u_canceller.g_slot[0].u_slot.a_re[17]$_SDFFCE_PN0P_
   37    45.7   80.4   59.8  301.4 v place7496/Y (BUFx6f_ASAP7_75t_L)
   6.9   slack (MET)

Registering the selected pick before the rounding adder (or decoding the
transmitter a cycle earlier) would give this path a margin for the clock
tree. The next paths, at 11 to 15 ps, run from the stage-2 position counter
into the twiddle digits of ``u_fft.u_twiddle1``.

In run 3, 69 of the 70 failing endpoints are scan enables (SE) in
``u_target_store`` and ``u_canceller``, reached from the scan_en port, which
the flow times at half the period with scan_en free::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_target_store.entry[1082]$_DFF_P_
   55   65.5  109.7  169.3  850.0 v place8765/Y (BUFx6f_ASAP7_75t_L)
   -11.4   slack (VIOLATED)

Sign-off ties scan_en to 0 in func and times it at 10 ns in shift, so these
paths only ask for a faster enable tree before the clock tree is built. With
``MDX_MODE = func`` one endpoint fails, from the stage-1 position counter of
the FFT into the write data of the stage-2 delay line (-0.3 ps). The figures
come from ``make mdx_part-report`` (both corners in one session) and from one
session a corner with the slow or fast libraries alone, which agree.

Not checked
-----------

Timing is from placement estimates with an ideal clock. Hold (-11.8 ps in
run 2 and -11.7 ps in run 3 at the fast corner, into the write ports of the
FFT delay-line macros) is left for repair after the clock tree. The views
that the top reads (``make mdx_part-views``) are written from run 3's placed
database, so they are estimates until the partition is routed. Global
routing, the clock tree and the power grid's drop were not run.
