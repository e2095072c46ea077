Constraints
===========

The block is timed in two modes, each with its own SDC in ``constraints/``.
``cfm_func.sdc`` holds the functional mode, with ``clk_core`` at 8.47 ns,
``pclk`` at 20 ns and ``scan_en`` and ``test_mode`` held at 0.
``cfm_shift.sdc`` holds scan shift, with both clock pins driven at 40 ns in
phase and ``scan_en`` and ``test_mode`` held at 1. Both files apply 5% OCV
derates, early and late, on cells and nets, a setup uncertainty of 0.25 ns,
a hold uncertainty of 50 ps and the kit's fanout limit of 8.

The flow reads ``cfm_func.sdc`` with the environment variable
``CFM_TEST_FREE`` set. The test controls are then left free, so that
placement and repair also see the scan enables, the scan paths and the reset
bypass of test mode. Sign-off reads the file without it.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers,
through ``at_mean_arrival`` of the sign-off library, which names the
register clock pin nearest the mean as the delay's ``-reference_pin``.
Minimum delays are 0 ns. The SDC delivered with the views (``make views``)
names the pins that it chose on the final layout instead and sources
nothing, so that it reads without the sign-off command
(``flow/scripts/views_sdc.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Ports
     - Clock
     - Delay (ns)
     - Mode
   * - ``pass_in``, ``pass_out``
     - ``clk_core``
     - 4.65 in, 4.65 out
     - func
   * - ``feat_valid``, ``feat_data``, ``feat_ready``
     - ``clk_core``
     - 3.8 in, 3.8 out
     - func
   * - ``trk_tready``, ``trk_tvalid``, ``trk_tdata``, ``trk_tlast``
     - ``clk_core``
     - 4.2 in, 4.2 out
     - func
   * - APB inputs and outputs
     - ``pclk``
     - 8.0 in, 8.0 out
     - func
   * - ``scan_in``, ``scan_out``
     - ``clk_core``
     - 4.0 in, 4.0 out
     - func
   * - ``scan_en``, ``test_mode``
     - ``clk_core``
     - 0 in
     - func, held at 0 in sign-off. The tester sets them ahead of the edges that use them.
   * - ``scan_in``, ``scan_out``, and every other port
     - ``clk_core`` or ``pclk``
     - 20 in, 20 out
     - shift

Drivers and loads
-----------------

Each input is driven by a kit buffer of drive 8 at most, and each output
carries the load of its receiver. Loads are in pF.

.. list-table::
   :header-rows: 1
   :widths: 26 18 10 46

   * - Interface
     - Driver
     - Load
     - Reason
   * - Pass-through bus
     - ``sg13g2_buf_4``
     - 0.005
     - The next copy abuts, so the load is its port buffer's input and a few um of wire.
   * - Feature port
     - ``sg13g2_buf_4``
     - 0.010
     - The detector sits beside the array, a short route away.
   * - Track port
     - ``sg13g2_buf_8``
     - 0.050
     - The pose core is across the die, so the port drives the first segment of a repeated chip route.
   * - APB
     - ``sg13g2_buf_4``
     - 0.020
     - A chip-level bus that reaches all four copies.
   * - Scan and test
     - ``sg13g2_buf_4``
     - 0.020
     - A chip-level test bus shared by the copies.
   * - Clocks
     - ``sg13g2_buf_8``
     -
     - The last stage of the chip's clock tree.
   * - Resets
     - ``sg13g2_buf_4``
     -
     - A leaf of the chip's reset tree.

Exceptions
----------

The two clocks are unrelated in functional mode. No clock group or full false
path is used. Each crossing and each asynchronous input keeps a bound.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Paths
     - Bound
     - Reason
   * - ``pclk`` to ``clk_core``
     - 8.47 ns, no hold
     - Held settings and the request are copied two synchronizer stages after the request, so one core period bounds them.
   * - ``clk_core`` to ``pclk``
     - 20 ns, no hold
     - Held status and the acknowledge, bounded by one APB period in the same way.
   * - From ``rst_core_n``
     - 8.47 ns, no hold
     - The pin is sampled by its synchronizer, and reaches every core register through the test-mode bypass.
   * - From ``presetn``
     - 20 ns, no hold
     - As for the core reset, in the APB domain.
   * - Shift mode, ``pclk`` to a core register's D
     - no hold
     - Every scan flip-flop loads SCD while ``scan_en`` is 1, so functional data from the earlier APB tree is never captured. The chains cross through lockup latches and keep their hold checks.
