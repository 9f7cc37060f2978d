Run r27: the release run of 6dbe617, through the global route
==============================================================

Run r27 runs the stages of ``make signoff`` (``make signoff-stages``) from a clean clone of commit ``a637fe3`` (RTL ``6dbe617``), started at 22:28 UTC on an empty build folder, on one machine of 15 cores and 47 GiB with a 32 GiB swap file.
Main after ``a637fe3`` changes only the testbench and the documents, so a checkout of main with the run's build keeps the stamps of its stages.
The final database was to get the 850 MHz sign-off before the 880 MHz round.
It built the stages through the global route, and its detailed route had not ended when this record was written, so nothing after it ran.

Stages
------

Synthesis, the floorplan, placement and the clock tree gave the same figures as run r26 (record ``r25_r26_route_memory.rst``), and the placed picture of run r26 (``r26_placed.png``) is run r27's too.
The global route's setup repair ran for 2,091 s (run r26: 1,145 s) and ended at -18.7 ps (run r26: -25.8 ps).
The stage times are longer than run r26's because bench, cycle model and synthesis runs of other work shared the cores from synthesis to the global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 679 s
     - 146,766 cells, 23,102 um2
   * - floorplan
     - 130 s
     -
   * - placement
     - 1,881 s
     - 149,950 cells; setup +14.5 ps at SS on ``u_selector.group_sum[30]``, hold -7.1 ps
   * - clock tree
     - 4,760 s
     - setup -24.7 ps at SS on ``g_stream[0].u_predictor.s3_delta[39]``; hold +19.8 ps at SS and +7.4 ps at FF; ``clk`` skew 167.4 ps at SS before the post-route trim, 2 tree pins over 60 ps (73.8 ps); 2,051 hold buffers; 156,031 cells, 20,860 um2
   * - global route
     - 3,978 s
     - setup -18.7 ps at SS on ``s3_delta[39]``, -15.7 ps on ``u_selector.group_sum[30]``, TNS -54.1 ps; hold +12.4 ps at SS and +5.3 ps at FF; ``clk`` skew 175.6 ps at SS, no tree pin over 60 ps; 2,189 hold buffers; 1,416,191 um of wire, no overflow
   * - detailed route
     - started at 01:37 UTC, not ended when recorded
     - 47,938 violations after the first pass (42 min 53 s), 7,189 after the first optimization iteration (49 min 48 s), 5,246 after the second (35 min 41 s), router at up to 47.7 GB with 5 to 7 GB of the swap file in use, at 10 threads

The predictor read
------------------

The worst path from the clock tree on starts at the read clock of stream 0's low predictor SRAM.
That clock passes the stream gate, the predictor's clock driver, three repeaters of its clock wire, the read gate and its pin buffer.
In an own timing session of the tree database with placement parasitics (``report_checks -format full_clock_expanded``), it reaches the SRAM 112.6 ps after the clock of the capturing register ``s3_delta[39]``::

    392.7 ^ g_stream[0].u_predictor.u_read_gate.u_cell/CLK (ICGx1_ASAP7_75t_R)
    489.6 ^ g_stream[0].u_predictor.u_sram_lo.u_macro/rclk (fakeregfile_128x64)
    729.4 ^ g_stream[0].u_predictor.u_sram_lo.u_macro/rdata_out[12] (fakeregfile_128x64)
   1576.4 v g_stream[0].u_predictor.s3_delta[39]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   1553.5 ^ g_stream[0].u_predictor.s3_delta[39]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The read takes 240 ps at SS (the typical-only SRAM view, so an estimate), and the 40-bit subtraction into ``s3_delta`` 22 cells.
That session gives the path -54.1 ps against the stage report's -24.7 ps, and the difference was not traced.
The global route's setup repair spent 2,091 s with this path as its worst without a move on it.
A trial of the same repair on run r27's global route, with the SLVT cells loaded and the moves ``vt_swap,sizeup,swap``, also made no move on it in 90 iterations and was stopped; it wrote no database.
The lateness of the clock comes from the distance between stream 0's SRAM pair and its stream's tree, which no repair of the data path removes.

Not run
-------

The post-route repair and its route, the final database, the 880 MHz round, both sign-offs with the project's final checks, the ``shift`` figures on the SE-pin constraints, the power and the hand-off views did not run.
