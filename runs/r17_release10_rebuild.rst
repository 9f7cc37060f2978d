Run r17: release 1.0 rebuilt, its clock network power and its final clock tree
===============================================================================

Release 1.0 (commit ``4892762``, run r10) was signed off before the sign-off record kept the clock network's share of the power, and before the project's clock tree check and hold buffer count existed.
Run r17 rebuilds release 1.0's 850 MHz database from a clean clone of ``4892762`` and measures those figures on it, so that release 1.1 (run r16) is compared with release 1.0's own final database rather than with its tree rebuilt in run r11.
No RTL, script or setting of ``4892762`` was changed for the rebuild.

What ran
--------

In the clone of ``4892762``, with the thread counts of ``4892762``:

* ``make synth``, ``floorplan``, ``place``, ``cts`` and ``grt``, one stage at a time, beside other work;
* ``make route``, ``postroute`` and ``final``, one at a time, with nothing else on the machine;
* ``signoff run signoff/trace_compressor.toml --only power -j 6`` on that final database, with the sign-off configuration of ``4892762``.

From a clone of commit ``1b156b6``, whose check scripts and constraints are release 1.1's unchanged, ``make clock-tree`` and ``make hold-buffers`` then read the rebuilt final database (``FLOW_VARIANT`` naming it).
These are the release 1.1 checks: they time the database with the mode constraints of release 1.1, which differ from release 1.0's only by the 60 ps clock path slew limit, a limit that the check reads and the timing does not use.

Stage times
-----------

Wall time and peak resident memory of each ``make`` stage (``/usr/bin/time``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 4.9 min
     - 0.8 GB
   * - floorplan
     - 1.4 min
     - 1.1 GB
   * - placement
     - 9.5 min
     - 2.0 GB
   * - clock tree
     - 5.7 min
     - 2.1 GB
   * - global route
     - 15.9 min
     - 3.4 GB
   * - detailed route
     - 60.7 min
     - 38.5 GB
   * - post-route repair and its route
     - 33.1 min
     - 38.0 GB
   * - final
     - 8.3 min
     - 3.7 GB
   * - sign-off ``power`` alone
     - 4.9 min (the check 290 s)
     -

The first five stages ran beside other work, so their times are not comparable with run r10's.

The rebuild equals release 1.0
------------------------------

Every figure that the flow reports and that run r09 and run r10 recorded came out the same:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r09 / r10
     - Run r17
   * - Global route: setup SS, hold SS
     - +17.5 ps, +14.7 ps
     - +17.5 ps, +14.7 ps
   * - Routed database: setup SS, hold SS and FF
     - +36.1 ps, +10.2 ps, +1.5 ps
     - +36.1 ps, +10.2 ps, +1.5 ps
   * - Post-route repair
     - 4 swaps to LVT, 7 buffers on 4 nets, 11 nets changed
     - 4 swaps to LVT, 7 buffers on 4 nets, 11 nets changed
   * - Final database: setup SS, hold SS and FF
     - +27.2 ps, +18.9 ps, +1.4 ps
     - +27.2 ps, +18.9 ps, +1.4 ps
   * - Placed cells
     - 105,929
     - 105,929
   * - Sign-off ``power`` at TT on the workload
     - 92.375 mW (``runs/signoff.csv`` of release 1.0)
     - 92.375 mW

The detailed route ended with 0 violations.
Release 1.0 therefore stays buildable from its commit, and the figures below are those of its signed-off database.

Power
-----

``power`` passed 4 of 4 items, with 100% of 391,601 pins annotated::

    PASS  power        4 of 4 items passed, 290 s
    figures: power_mw=92.375

Its figures beside release 1.1's (run r16), at TT on the sign-off workload, mode ``func``, in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0 (r17)
     - Release 1.1 (r16)
     - Change
   * - total
     - 92.375
     - 92.309
     - -0.066
   * - clock network
     - 12.309
     - 12.560
     - +0.251
   * - sequential
     - 12.937
     - 12.938
     - +0.001
   * - combinational
     - 5.466
     - 5.148
     - -0.318
   * - macros
     - 61.662
     - 61.662
     - 0
   * - internal, switching, leakage
     - 80.361, 9.628, 2.387
     - 80.341, 9.581, 2.387
     -

Release 1.1's clock network takes 0.25 mW (2.0%) more than release 1.0's.
Its tree drives every pin under 60 ps with 1,932 tree buffers against 1,907.
The 3,104 hold buffers that it no longer needs save 0.32 mW of combinational power, so the total falls by 0.07 mW.
All power figures rest on the typical-only SRAM view and are estimates; the macros' 61.66 mW is what their Liberty states.

Clock tree and cell counts on the final database
------------------------------------------------

``make clock-tree`` failed on release 1.0's database, as expected of a tree built before the limits, on the skew at SS and on the slew at every corner::

    check_clock_tree: FAIL skew clk at slow func: 64.2 ps over 50.0 ps, from u_selector.copy_nibbles[237]$_DFF_P_/CLK to g_stream[2].u_capture.window0_base[35]$_DFFE_PP_/CLK
    check_clock_tree: FAIL slew at slow func: 73 tree pins over 60.0 ps, worst 95.5 ps
    check_clock_tree: FAIL slew at typical func: 27 tree pins over 60.0 ps, worst 90.3 ps
    check_clock_tree: FAIL slew at fast func: 27 tree pins over 60.0 ps, worst 88.3 ps

The same failures stand in ``shift``.
Its summary, beside release 1.1's (run r16, 850 MHz database), in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r17)
     - Release 1.1 (r16)
   * - ``clk`` register skew at SS, TT, FF
     - 64.2, 48.1, 42.7
     - 48.6, 43.2, 40.0
   * - spread of the ``clk`` branch means at SS
     - 28.3
     - 18.1
   * - worst ``clk`` tree pin slew at SS, TT, FF
     - 95.5, 90.3, 88.3
     - 52.3, 47.4, 46.5
   * - ``hclk`` skew and worst tree pin slew at SS
     - 39.7, 80.8
     - 42.7, 47.1
   * - SRAM clock pins' offset from the registers that feed them, at SS
     - -45.5 to -0.6
     - -24.4 to +10.8

The worst slew pins of release 1.0 are the clock buffers of two SRAM pins (88.3 ps at FF) and leaf buffers of streams 2 and 4.

``make hold-buffers`` failed on its count, as expected::

    count_cells: cells 105929
    count_cells: hold_buffers 5109
    count_cells: registers 15939
    count_cells: tree_cells 1907
    count_cells: tree_dummy_loads 1396
    count_cells: FAIL hold buffers 5109 over 2550

Release 1.0's final database thus has 1,907 tree buffers and 1,396 dummy loads.
The earlier figure of 1,358 dummy loads was of its tree rebuilt in run r11.

Not run
-------

Only ``power`` of the sign-off ran on the rebuilt database. The other checks, the 880 MHz round and the hand-off views of release 1.0 were not run again; run r10 records them.
