Run r13: make signoff of the release 1.1 candidate
==================================================

Run r13 is one ``make signoff`` in a fresh clone of commit ``cbc52a5``, with an empty ``build/``.
It built the 850 MHz database from the frozen RTL ``c5aa8fd`` and signed it off, and the sign-off failed on ``equiv``, ``rtl`` and ``gatesim``, which a scan repeater had broken.
The 880 MHz chain was stopped during its round's route (below), so release 1.1 is not signed off, and the figures here are a candidate's.

Flow
----

Up to global route the run repeated run r12 exactly: register skew 33.9 ps at the tree stage, setup +28.4 ps and +13.2 ps, 1,609 and 1,682 hold buffers, 102,482 and 102,621 cells.
The detailed router's first pass left 32,853 markers (run r11: 21,862), and the route ended with none.
On the routed database the flow's report read hold at FF of -1.2 ps, which the post-route repair mended::

    [INFO FLW-0961] postroute_repair: 257 instances added, 0 resized, 7 swapped to another Vt, 0 moved
    [INFO FLW-0962] postroute_repair: 514 nets changed, 0 wires removed, 535 nets without wires

Its route stopped once on a pin without access (``g_stream[7].u_capture.capture_addr[36]``, its scan input) and passed on the second attempt.
The flow's report on the final database read setup +36.3 ps at SS and hold +15.3 ps at SS and +6.1 ps at FF.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
   * - synthesis
     - 3.9 min
     - 0.8 GB
   * - floorplan
     - 1.2 min
     - 1.1 GB
   * - placement
     - 9.2 min
     - 2.0 GB
   * - clock tree
     - 9.8 min
     - 2.3 GB
   * - global route
     - 17.1 min
     - 3.5 GB
   * - detailed route and fill
     - 55.1 min
     - 39.9 GB
   * - post-route repair and its route (two attempts)
     - 58.2 min
     - 37.7 GB
   * - final database and GDS
     - 9.6 min
     - 3.7 GB
   * - all stages
     - 164.1 min
     - 39.9 GB
   * - 850 MHz hand-off views
     - 7.0 min
     - 1.9 GB

Sign-off of the 850 MHz database
--------------------------------

``signoff run`` passed 25 checks and failed three::

    FAIL  equiv        5 of 6 items passed, 376 s
            fail registers: 20 of 15947 registers' next states differ from the synthesised netlist: g_stream[2].u_fifo.data_above[84], u_packer.placed_word[100], ...
    FAIL  gatesim      17 of 24 items passed, 1240 s
    FAIL  rtl          5 of 6 items passed, 1593 s
    SIGNOFF FAIL trace_compressor (not signed off): 25 passed; failed: gatesim, equiv, rtl

The cause is in ``flow/scan_reorder.tcl`` since commit ``85efc55``, so run r11's final database fails ``equiv`` on the same 20 registers.
To give a chain a new last flop, it moved the input of the first repeater on the way to ``scan_out``.
On chain 9 that repeater (``load_slew17288``, which placement's repair had added) also drove a functional load, which then saw the new last flop instead of ``g_stream[2].u_fifo.data_above[84]``.
The walk now stops at the last repeater that feeds nothing else (commit ``a0a0725``), and run r12's tree stage rebuilt with it passes ``equiv`` (6 of 6) with the same figures.
The flow's own scan shift check passed through all 16 chains, since the break is in the function, not in the chains.

Sign-off's five worst setup paths at SS run from ``atb_ready`` into ``u_atb.prefetch_data`` (+28.4 to +32.9 ps), inside the ATB port budget, the paths that run r12 found worst after global route.

Apart from those three checks the figures are the candidate's:

.. list-table::
   :header-rows: 1

   * - Figure (850 MHz, sign-off unless named)
     - Release 1.0 (r10)
     - Run r13
     - Target
   * - setup at SS
     - +33.9 ps
     - +28.4 ps
     - no worse than +33.9 ps
   * - hold at SS and FF
     - +18.9 ps, +1.4 ps
     - +27.4 ps, +6.1 ps
     - at least 0
   * - power at TT on the sign-off workload, and its clock network (estimates)
     - 92.37 mW, clock not recorded
     - 92.30 mW, 12.55 mW
     - no higher than 92.4 mW
   * - ``clk`` skew as sign-off's ``clocks`` check reads it
     - not recorded
     - 43.3 ps
     -
   * - placed cells and hold buffers (``scripts/count_cells.py``)
     - 105,929 and 5,109
     - 102,878 and 1,939 (1,866 ``HB4xp67``, 73 ``BUFx2``)
     - fewer than 105,929; at most 2,550 hold buffers
   * - clock tree buffers and dummy loads (``scripts/count_cells.py``; release 1.0's tree rebuilt in run r11)
     - 1,907 and 1,358
     - 1,929 and 1,396
     -
   * - IR drop (estimate)
     - 0.93%
     - 1.06%
     - 2% per rail


Own checks
----------

The project's final checks then passed 9 of 9 steps on the same database.
The clock tree check is the first to pass on a routed database::

    check_clock_tree: corner   mode   registers  clk skew branch means with derate with gates  clk slew hclk skew hclk slew
    check_clock_tree: slow     func       13983      43.3         14.8        95.3      231.6      50.5      42.2      59.2
    check_clock_tree: typical  func       13983      38.2         13.9        76.5      176.4      42.3      35.3      56.0
    check_clock_tree: fast     func       13983      35.9         13.4        66.3      145.0      41.9      32.1      54.6
    check_clock_tree: PASS, clk skew within 50.0 ps at slow and every tree pin within 60.0 ps
    count_cells: hold_HB4xp67_ASAP7_75t_R 1866
    count_cells: hold_buffers 1939

``shift`` reads the same as ``func``.
The ungated registers sit at 322.3 to 343.8 ps at SS, inside the stream branches' 319.3 to 362.5 ps, and their mean is 4.4 ps before the stream branches' mean, where the balance had aimed at about 3 ps.
The skew is now set inside the stream branches, from stream 5's earliest register to stream 0's latest.
The ``hclk`` tree's worst pin, an input of a leaf buffer, reads 59.2 ps, 0.8 ps inside the limit.
The SRAM clock pins lie from 24.1 ps ahead to 9.7 ps behind the registers that feed them, against the intended 20 ps ahead.

880 MHz round
-------------

The round started from +0.7 ps of setup at 880 MHz, swapped one cell to SLVT, and its slew repair, which now runs in every round, added 6 buffers on pins within its 10% margin of the slew limit.
Its route then ran beside the 850 MHz sign-off, and with 39 GB of the machine's 47 GB in use the chain was stopped.
``make signoff`` now runs the round alone before the three chains (commit ``a0a0725``).
No 880 MHz database of release 1.1 exists yet.

The routed layout by unit (``runs/r13_units.png``) was written by ``flow/unit_image.py`` in the final stage.

Not run
-------

The 880 MHz sign-off and views, and a ``make signoff`` of a commit with the fix, whose final database the own checks would judge again.

Setup repair at the tree stage
------------------------------

Run r13's tree-stage log shows why the ATB input paths stayed under the 40 ps setup margin.
Its setup repair starts from -102.9 ps on the scan-enable pins of the clock gates, which only the flow's constraints time (sign-off holds ``scan_en`` by case analysis in both modes), and in 1,383 of the 1,420 progress rows that it prints up to its 1,400th iteration the worst endpoint is a scan-enable pin; after its last pass it ends at +24.7 ps with 449 endpoints under the margin, the worst on ``u_atb.atb_data``.
The global-route repair stops at the same 1,400 iterations.

``runs/probes/setup_second_pass.tcl`` loads run r13's ``4_cts.odb`` at SS with placement parasitics, reads +28.4 ps (worst ``u_atb.atb_data[12]``, behind the ``atb_ready`` port buffer ``input1305``, a BUFx2), and runs the same setup repair a second time.
The second pass swaps 43 cells to LVT, adds 2 buffers, and reads +40.2 ps, with the worst endpoint then a scan-enable pin.
The flow's tree stage now runs the setup repair twice before the hold repair (``flow/cts_repair.tcl``).
The probe measured the tree stage only; the routed figure comes from the next ``make signoff``.
