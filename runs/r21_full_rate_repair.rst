Runs r20 and r21: stage-by-stage databases of the full-rate repairs
===================================================================

Runs r20 and r21 built 850 MHz databases of release 1.2 stage by stage, each stage with ``make STAGE`` and the flow as it stood, to judge the RTL repairs of the overflow token, the held register write and the catch-up of a stream at full rate before the release run.
Neither is a ``make signoff`` from a clean checkout, and no sign-off run, 880 MHz round or power run was made on them.

Run r20: RTL of ``f30bc0d``
---------------------------

Run r20 started at commit ``b2264ec`` (RTL ``f30bc0d``, flow of ``f2f90ac``) and reached the post-route repair's route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup at SS
     - Hold at SS
     - Note
   * - synthesis
     - 9.7 min
     -
     -
     - 99,843 cells, 18,190 um2
   * - placement
     - 20.5 min
     - +42.3 ps
     - -5.7 ps
     - placement parasitics, ideal clocks
   * - clock tree
     - 43.9 min
     - +30.6 ps
     - +22.7 ps
     - ``clk`` skew 121.8 ps on placement parasitics
   * - global route
     - 33.6 min
     - +19.8 ps
     - +17.3 ps
     - 0 overflow, 985,072 um of wire
   * - detailed route
     - 135.6 min (37.4 GB)
     - 
     -
     - 32,821 violations after the first pass, 86 after the fourth, 0 at the end
   * - post-route repair
     -
     - +35.2 ps before the trim, +3.5 ps after it
     - -16.3 ps after the trim, +10.0 ps after the repair
     - 1,146 cells added, 760 of them leaf delay cells of the trim

The repair after the clock tree spent 1000 s on the SE pins of the scan flops, whose paths from ``scan_en`` the flow bounds at 1000 ps after a reference latency of 405 ps::

    0* |  0 |   0 |  0 | 0 | 0 | +0.0% | -211.978 | -22948.8 | -468423.0 | 9279 | u_selector.flush_left\[7\]$_SDFF_PP0_/D
    2* |  0 |   0 |  3 | 0 | 0 | +0.0% | -132.764 | -22736.9 | -402505.5 | 9279 | g_stream\[0\].u_encoder.encode_fields\[10\]$_DFF_P_/SE
    [WARNING RSZ-0062] Unable to repair all setup violations.
    Took 1000 seconds: repair_timing -setup_margin 40 -hold_margin 10 -repair_tns 100 -setup -verbose

Sign-off holds ``scan_en`` by case analysis in both modes, so the bound only keeps the buffer tree in reach; commit ``b6f4bed`` sets it to 1500 ps.

The clock tree trim of the post-route repair delayed 760 leaf buffers and four SRAM pair drivers to bring ``clk`` into a window of 36 ps, and took setup from +35.2 to +3.5 ps at SS on the repair's estimate::

    [INFO FLW-1181] clock_trim: 13989 registers of clk in 9 branches, 364.4 to 434.1 ps (69.7 ps)
    [INFO FLW-1184] clock_trim: 760 leaf buffers delayed, 0 left ahead of the window of 36.0 ps, 4 SRAM pair drivers delayed; clk expected from 413.0 to 449.0 ps (36.0 ps)
    worst slack max 3.5
    worst slack min 10.0

That cost is open (README, Open).
Run r20 stopped before the post-route report, so it has no final database.

Run r21: RTL of ``89179ea`` and ``fdb3db2``
-------------------------------------------

The RTL of ``da5721c`` and ``89179ea`` gives each stream eight credits and FIFO entries and joins the tokens of a stream that falls behind.
Synthesis gave 118,365 cells and 20,261 um2 (run r20: 99,843 and 18,190 um2), and placement (variant ``base``) read setup at -32.9 ps::

    g_stream[5].u_predictor.s3_delta[38]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1114.5 1147.4  -32.9 (VIOLATED)
    u_selector.group_sum[29]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1117.0 1131.3  -14.3 (VIOLATED)

The predictor path is 25 gates from the SRAM's data output with no long wire, 78 ps slower than run r20's worst path of the same kind; its logic did not change, so this is the mapping's variation from one synthesis to the next.
The selector path started at the flush state and ran through 123 ps of wire to the eight FIFOs, the join decision and an 8-to-1 select of the tail's length, and back into the selector's group sums.
Commit ``fdb3db2`` keeps the tail's length, room and restart flag in registers in each FIFO and copies the drain state into a register of its own, without a change of behaviour.
The clock tree stage of variant ``base`` was stopped during its repair, which stood at -54.7 ps (with its 40 ps margin) on ``u_selector.group_sum[29]``.

Variant ``r21b`` was built from the RTL of ``fdb3db2`` with the ``scan_en`` bound of ``b6f4bed``:

.. image:: r21b_placed.png
   :alt: Variant r21b's placed database, registers coloured by unit (FIFOs purple, predictors red, selector orange), drawn by flow/layout_image.py in its placement report


.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup at SS
     - Hold at SS
     - Note
   * - synthesis
     - 11.6 min
     -
     -
     - 116,507 cells, 20,017 um2
   * - placement
     - 25.4 min
     - +40.5 ps
     - -5.8 ps
     - placement parasitics, ideal clocks; FIFOs 34,418 cells and 5,036 um2 (run r20: 19,116 and 3,159 um2)
   * - clock tree
     - 34.2 min
     - +40.8 ps
     - +16.9 ps
     - setup repair 254 s (run r20: 1000 s); ``clk`` skew 132.0 ps on placement parasitics
   * - global route
     - 35.9 min (4.2 GB)
     - +24.2 ps
     - +2.3 ps (FF: -18.7 ps, before the post-route repair)
     - 0 overflow, 1,145,942 um of wire (run r20: 985,072 um); ``clk`` skew 146.0 ps; 3 tree pins over 60 ps, up to 121.4 ps at ``clock_share_1_11/A``
   * - detailed route
     - stopped in its third pass, after 1 h 30 min
     -
     -
     - 39,043 violations after the first pass (37.8 min) and 5,636 after the second (51.6 min), against run r20's 32,821 and 4,296; peak 41.9 GB

The global route's slew repair moved loads of 22 tree nets to shared buffers (run r20: 9), and one of them, ``clock_share_1_11``, which took 8 of the 16 loads of ``clknet_4_0_0_clk_regs`` at 52.8 ps, sees 121.4 ps at its own input at SS (83.0 ps at TT, 63.7 ps at FF).
The tree stage read no pin over 60 ps at TT and FF and one at SS (67.1 ps); why the shared buffer's input is this slow was not read.

What did not run
----------------

No run of the present RTL reached a final database, a sign-off run, an 880 MHz round, a power run or the project's own final checks.
The area and power of the eight FIFO entries and the join are therefore known only from synthesis and placement.
