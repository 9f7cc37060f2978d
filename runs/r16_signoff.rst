Run r16: make signoff of release 1.1, commit bbb33c3
===================================================

Run r16 is one ``make signoff`` in a fresh clone of commit ``bbb33c3``, with an empty ``build/``, started at 08:48 and left to run to its end without a stop.
That commit is run r15's flow (``3785f02``) with ``b46616e``: the main route only reports its residue, and ``make signoff`` runs the 880 MHz round alone, then the 850 MHz sign-off and after it the 880 MHz sign-off and its views, with the 850 MHz views beside them.
It ended ``signoff: every step passed`` after 5 h 06 min of wall time, and its commit is release 1.1.

Flow
----

The detailed route repeated run r15's iterations (33,334 markers after pass 0, then 4,499 and 3,114), and left the same M6 spacing marker between ``net14401`` and ``VSS`` after its 20 iterations::

    [WARNING FLW-1195] route_residue: 1 violations left after 0 rounds

The route stage took 72.5 minutes (run r15, with two residue rounds: 129.6).
In its routed database ``net14401``, from a placement buffer to a write-data pin of ``g_stream[6].u_predictor.u_sram_hi``, runs on the M6 track at y 114.576 um from x 133.34 to 136.20 um, under a ``VSS`` via-stack pad of 0.168 x 0.054 um at x 135.687 to 135.855 um, y 114.645 to 114.699 um.
The technology LEF asks 0.072 um of M6 spacing to a shape wider than 0.033 um, and the pad, whose centre lies between two M6 tracks of the 0.064 um pitch, stands 0.053 um from the tracks on either side of it, so each pad of that column closes four tracks over its length (read from ``5_2_route.odb`` and ``asap7_tech_1x_201209.lef``).
The post-route route cleared it again: its iterations went from 529 markers to 0 in eight, and ``flow/route_residue.tcl`` had nothing to do.
The post-route repair did what run r15's did (1 driver swapped to LVT, 308 instances added, 616 nets changed), and the final stage read setup +35.5 ps and hold +19.0 ps at SS in the flow's report.

Each step's time and peak memory, from ``build/signoff/steps_base.txt`` of the run (``/usr/bin/time`` reads the largest single session of a step, not the sum):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
   * - synthesis
     - 4.9 min
     - 0.8 GB
   * - floorplan
     - 1.4 min
     - 1.1 GB
   * - placement
     - 10.3 min
     - 2.0 GB
   * - clock tree
     - 9.1 min
     - 2.3 GB
   * - global route
     - 15.5 min
     - 3.5 GB
   * - detailed route and fill (20 iterations, residue reported)
     - 72.5 min
     - 37.7 GB
   * - post-route repair and its route
     - 59.3 min
     - 37.2 GB
   * - final database and GDS
     - 9.1 min
     - 3.7 GB
   * - 880 MHz round 1, alone
     - 44.6 min
     - 40.1 GB
   * - 850 MHz sign-off and final checks (``signoff-only``, ``-j 8``)
     - 31.9 min
     - 12.4 GB
   * - 880 MHz sign-off and final checks (``eco880-signoff-only``, ``-j 6``), after it
     - 42.4 min
     - 16.1 GB
   * - 880 MHz hand-off views (``eco880-handoff``)
     - 5.6 min
     - 2.0 GB
   * - 850 MHz hand-off views (``handoff-database``), beside the sign-offs
     - 5.4 min
     - 1.9 GB

The stages up to the final database took 182 minutes.
A rebuild of release 1.0's stages up to global route (``4892762``, 4 and 8 threads) ran beside this run's first stages and global route, so those steps shared the cores for about 30 minutes.

880 MHz round
-------------

The round started from +10.1 ps of setup at 880 MHz at SS and +6.4 ps of hold at FF, so its setup and hold repairs touched nothing, and its slew repair added the same 4 buffers on 2 nets as run r15's::

    change_list: round 1 touched 4 of 102929 frozen cells (0.00%): 4 added, 0 resized, 0 swapped, 0 moved, 0 removed
    eco_count: round 1 touched 0.00% of the frozen cells, limit 3%
    eco_count: all 1 rounds touched 4, 0.00% of 102929, limit 6%
    eco_count: PASS
    eco_count: FAIL round 1: 7 touched is 3.50% of 200, over 3%
    eco_count: the bad case failed on the round limit, as it must

``eco/round1_changes.txt`` as the run wrote it is the committed one, unchanged.

Sign-off
--------

Both sign-offs ran one after the other and passed::

    SIGNOFF PASS trace_compressor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trace_compressor_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 1.0 (r10)
     - Run r15
     - Run r16 (release 1.1)
     - Target
   * - 850 MHz setup at SS
     - +33.9 ps
     - +34.7 ps
     - +34.3 ps
     - no worse than +33.9 ps
   * - 850 MHz hold at SS and FF, ``func``; ``shift``
     - +18.9 ps, +1.4 ps; +14.3 ps, +1.4 ps
     - +26.8 ps, +6.4 ps; +20.1 ps, +6.4 ps
     - +26.8 ps, +6.4 ps; +19.5 ps, +6.4 ps
     - at least 0
   * - 850 MHz power at TT on the sign-off workload, and its clock network (estimates)
     - 92.37 mW, clock not recorded
     - 92.31 mW, 12.56 mW
     - 92.31 mW, 12.56 mW
     - no higher than 92.4 mW
   * - 850 MHz ``clk`` port registers at SS (limit 58.8 ps); clock pin slew at TT
     - 25.4 ps; 29.3 ps
     - 19.9 ps; 40.4 ps
     - 29.1 ps; 40.4 ps
     -
   * - placed cells, and sign-off's count without buffers and ties
     - 105,929 and 90,680
     - 102,929 and 90,680
     - 102,929 and 90,680
     - fewer than 105,929
   * - 850 MHz IR drop (estimate); routing; drc
     - 0.93%; 0 violations; no judged marker on 87 of 435 windows
     - 1.06%; the same
     - 1.06%; 0 violations, 0 drc violations
     - 2% per rail; clean
   * - 880 MHz setup at SS; hold at FF; power (estimates)
     - +16.9 ps; +1.4 ps; 95.2 mW
     - +9.3 ps; +6.4 ps; 95.17 mW
     - +9.3 ps; +6.4 ps; 95.17 mW, 12.95 mW in the clock network
     - signed off

``equiv`` proves all 15,947 registers' next states equal to the synthesised netlist; ``rtl`` proves 16,286 of 16,299, and 13 compare points (``u_packer.placed_emit`` and ``placed_word`` bits) rest on 20,000 random cycles; mutants 29 of 30 and 20 of 20 (survivor 27, ``rtl/token_selector.sv:358``).
The 880 MHz setup figure is on an SRAM read path and rests on the typical-only SRAM view, an estimate.

Own checks
----------

The final checks passed 9 of 9 steps on each database (the 880 MHz one with its 18 macros held to the 850 MHz database)::

    check_clock_tree: slow     func       13983      48.6         18.1        99.4      233.9      52.3      42.7      47.1
    check_clock_tree: typical  func       13983      43.2         15.5        81.2      179.3      47.4      36.1      41.9
    check_clock_tree: fast     func       13983      40.0         14.7        71.0      148.2      46.5      33.1      40.8
    check_clock_tree: PASS, clk skew within 50.0 ps at slow and every tree pin within 60.0 ps
    count_cells: hold_buffers 2005
    count_cells: tree_cells 1932
    count_cells: tree_dummy_loads 1396
    count_cells: PASS, 2005 hold buffers within 2550

The 880 MHz database reads 49.3 ps of ``clk`` register skew at SS (43.9 ps TT, 41.0 ps FF) with the same tree pins.
The SRAM clock pins lie from 24.4 ps ahead to 10.8 ps behind the registers that feed them, against the intended 20 ps ahead.
The SLVT share of the 850 MHz database is 0 of 102,929 cells (LVT 24,975), and the scan shift passed through all 16 chains.

Not run in this run: the trial ECO round with setup, hold and slew work on this database, and release 1.0's clock network power, whose rebuild reached global route beside this run (setup +17.5 ps and hold +14.7 ps at SS, as in run r09).
Both ran after it: the trial round on a copy of this run's database (runs/eco_trial.rst), and the rebuild to its final database and ``power`` as run r17 (runs/r17_release10_rebuild.rst), whose clock network takes 12.31 mW against this run's 12.56 mW.
