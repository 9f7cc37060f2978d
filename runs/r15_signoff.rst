Run r15: make signoff of the release 1.1 candidate 3785f02
=========================================================

Run r15 is one ``make signoff`` in a fresh clone of commit ``3785f02``, with an empty ``build/``, started at 02:38 and left to run to its end without a stop.
That commit is run r14's flow (commit ``664f199``) with the route residue of ``939846a``: the main route stops after 20 iterations and the nets of a marker that is left lose their wires and are routed again, at most twice (``flow/route_residue.tcl``), and the post-route and ECO routes keep 64 iterations and then do the same.
The stages up to global route repeat run r14's exactly: ``4_cts.odb`` is the same file byte for byte, and the flow's global-route figures at SS are the same.

Flow
----

The detailed route's pass repeated run r14's iterations (33,334 markers after pass 0, 4,499, 3,114, 91, 16, then 2 after the 7th iteration), and from its 11th iteration one marker stayed, an M6 spacing between ``net14401`` and ``VSS``.
The pass stopped after its 20th iteration, 68.5 minutes in, and ``flow/route_residue.tcl`` took over::

    [INFO FLW-1194] route_residue: round 1, 1 violations, wires of 1 nets removed: net14401
    [INFO FLW-1194] route_residue: round 2, 1 violations, wires of 1 nets removed: net14401
    [WARNING FLW-1195] route_residue: 1 violations left after 2 rounds

Each round ran the router on the whole die again, pin access first, and took about 27 minutes; the first went from 19 markers after its first iteration down to the same one, so the two rounds cost 54.7 minutes and cleared nothing; the route stage took 129.6 minutes against run r14's 109.6.
The marker lies on one of the power grid's via stacks: the ``VSS`` stacks from the M9 strap at x 135.52 to 136.02 um down to the rails land an M6 pad of 0.168 x 0.054 um at x 135.687 to 135.855 um every 0.768 um, and the marker fills the gap below the pad at y 114.645 um.
Run r14's marker was on the same column of pads, above the pad at y 116.181 um.
The router left a wire beside a pad of that column in both runs and its own rounds did not move it; the column runs near the middle of the core, and why the router keeps that track there has not been read.

The post-route repair did what run r14's did: one driver swapped to LVT and 308 instances added, 616 nets changed.
Its route stopped once on the same scan-enable pin without access (``g_stream[1].u_predictor.written_attributes[13]``), and the second attempt, with that net's wires removed, went from 523 markers to 163, 157 and 0 in four iterations and left no marker, the M6 one included, so ``flow/route_residue.tcl`` had nothing to do there::

    [INFO FLW-1192] route_residue: no violation left after 0 rounds

The post-route stage took 54.4 minutes (run r14: 72.3).
The final stage read setup +35.5 ps and hold +19.0 ps at SS on the routed database in the flow's own report, as run r14's did.

Each step's time and peak memory are from ``build/signoff/steps_base.txt`` of the run, which ``make signoff`` writes with ``/usr/bin/time``:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
   * - synthesis
     - 4.5 min
     - 0.8 GB
   * - floorplan
     - 1.1 min
     - 1.1 GB
   * - placement
     - 11.0 min
     - 2.0 GB
   * - clock tree
     - 10.0 min
     - 2.3 GB
   * - global route
     - 15.3 min
     - 3.5 GB
   * - detailed route and fill (20 iterations, two residue rounds)
     - 129.6 min
     - 38.4 GB
   * - post-route repair and its route (two attempts)
     - 54.4 min
     - 37.6 GB
   * - final database and GDS
     - 7.9 min
     - 3.7 GB
   * - 880 MHz round 1, alone
     - 45.2 min
     - 39.2 GB
   * - 850 MHz sign-off and final checks (``signoff-only``), beside the two below
     - 34.8 min
     - 12.4 GB
   * - 880 MHz sign-off and final checks (``eco880-signoff-only``), killed out of memory
     - 20.3 min
     - 12.2 GB
   * - 880 MHz hand-off views (``eco880-handoff``)
     - 5.5 min
     - 2.0 GB
   * - 850 MHz hand-off views (``handoff-database``)
     - 8.0 min
     - 1.9 GB

The whole ``make signoff`` took 5 h 14 min of wall time, and it ended in ``signoff: a step FAILED``, on the 880 MHz sign-off (below).
``/usr/bin/time`` reads the largest single session of a step, not the sum of its sessions.

880 MHz round
-------------

The round started from +10.8 ps of setup at 880 MHz at SS and +6.4 ps of hold at FF on the 850 MHz database's extracted wires, so its setup and hold repairs touched nothing.
Its slew repair added 4 buffers on 2 nets within its 10% margin of the slew limit, the same 4 as run r14's round, 4 of the 3,087 instances that the round may touch::

    [INFO FLW-0981] eco_repair: after slew repair, 4 instances touched of 3087 allowed (touched 4 added 4 resized 0 swapped 0 moved 0 removed 0)
    [INFO FLW-0993] eco_route: 4 instances and 6 nets to route again

Its route went from 128 markers to 0 in six iterations, and ``flow/route_residue.tcl`` had nothing to do.
The final timing read setup +9.3 ps at SS in ``func`` and hold +6.4 ps at FF in both modes, with no slew violation.
The round's count and change list::

    change_list: round 1 touched 4 of 102929 frozen cells (0.00%): 4 added, 0 resized, 0 swapped, 0 moved, 0 removed
    change_list: SLVT 1 of 102933 cells (0.00%), 0 macros touched
    eco_count: round 1 touched 0.00% of the frozen cells, limit 3%
    eco_count: all 1 rounds touched 4, 0.00% of 102929, limit 6%
    eco_count: PASS
    eco_count: FAIL round 1: 7 touched is 3.50% of 200, over 3%

The last line is the bad case, ``tests/cases/eco_round_over_limit.txt``, which must fail on the round limit alone.
``eco/round1_changes.txt`` is this round's list; it differs from run r14's only in the names of the 4 buffers.

Sign-off of the 850 MHz database
--------------------------------

``signoff run`` (``-j 8 --record``) passed every check that applies::

    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS trace_compressor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are within 0.1 ps and 0.01 mW of run r14's, whose database is the same up to global route and whose route differs only where the two runs' routers went different ways:

.. list-table::
   :header-rows: 1

   * - Figure (850 MHz, sign-off unless named)
     - Release 1.0 (r10)
     - Run r14
     - Run r15
     - Target
   * - setup at SS
     - +33.9 ps
     - +34.8 ps
     - +34.7 ps (``atb_ready`` to ``u_atb.atb_data[13]``)
     - no worse than +33.9 ps
   * - hold at SS and FF, ``func``; ``shift``
     - +18.9 ps, +1.4 ps; +14.3 ps, +1.4 ps
     - +26.8 ps, +6.4 ps; +20.1 ps, +6.4 ps
     - +26.8 ps, +6.4 ps; +20.1 ps, +6.4 ps
     - at least 0
   * - power at TT on the sign-off workload, and its clock network (estimates)
     - 92.37 mW, clock not recorded
     - 92.31 mW, 12.56 mW
     - 92.31 mW, 12.56 mW
     - no higher than 92.4 mW
   * - ``clk`` skew as sign-off's ``clocks`` check reads it; port registers at SS (limit 58.8 ps); clock pin slew at TT
     - not recorded; 25.4 ps; 29.3 ps
     - 48.6 ps; 20.0 ps; 40.4 ps
     - 48.6 ps; 19.9 ps; 40.4 ps
     -
   * - placed cells, and sign-off's count without buffers and ties
     - 105,929 and 90,680
     - 102,929 and 90,680
     - 102,929 and 90,680
     - fewer than 105,929
   * - worst slew and capacitance at SS (Liberty limits 320 ps, 23.04 fF)
     - 285.4 ps, 17.43 fF
     - 298.8 ps, 12.93 fF
     - 298.8 ps, 12.93 fF
     -
   * - IR drop (estimate); routing; drc
     - 0.93%; 0 violations; no judged marker on 87 of 435 windows
     - 1.06%; the same
     - 1.06%; 0 violations; no judged marker on 87 of 435 windows
     - 2% per rail; clean

``equiv`` proves all 15,947 registers' next states equal to the synthesised netlist; ``rtl`` proves 16,286 of 16,299, and 13 compare points (``u_packer.placed_emit`` and ``placed_word`` bits) rest on 20,000 random cycles.
The final checks passed 9 of 9 steps::

    check_clock_tree: corner   mode   registers  clk skew branch means with derate with gates  clk slew hclk skew hclk slew
    check_clock_tree: slow     func       13983      48.6         18.6        99.4      233.9      52.3      42.7      47.1
    check_clock_tree: typical  func       13983      43.2         16.0        81.2      179.3      47.4      36.1      41.9
    check_clock_tree: fast     func       13983      40.0         15.1        71.0      148.2      46.5      33.1      40.8
    check_clock_tree: PASS, clk skew within 50.0 ps at slow and every tree pin within 60.0 ps
    count_cells: hold_buffers 2005
    count_cells: tree_cells 1932
    count_cells: tree_dummy_loads 1396
    count_cells: PASS, 2005 hold buffers within 2550

``shift`` reads the same as ``func``; the scan shift passed through all 16 chains (15,939 flops), the four-state check passed on ``6_final.v``, and the SLVT share is 0 of 102,929 cells (LVT 24,975).

Sign-off of the 880 MHz database
--------------------------------

The 880 MHz sign-off ran beside the 850 MHz one and the 850 MHz views, as ``make signoff`` then ran its chains.
After 356 s, with ``lock`` to ``crossings`` passed, the kernel's out-of-memory killer stopped one of its sessions::

    Out of memory: Killed process 15986 (python3) total-vm:15719072kB, anon-rss:11933140kB
    signoff: verdict 'none', exit code 137, see .../build/signoff/trace_compressor_eco880.log

At that moment two ``python3`` sessions held 11.4 and 11.3 GiB and five ``openroad`` sessions 1.6 to 7.8 GiB, 46.7 GiB in all processes together (the kernel's report), of the machine's 47 GiB.
Its final checks then ran and passed 9 of 9 steps, and its hand-off views were written, but without a verdict the step failed, and with it the ``make signoff``.
Run alone afterwards, one sign-off run at ``-j 6`` took up to 30 GiB in all its sessions together, read from ``free`` every 20 s from its 4th to its 8th minute; ``/usr/bin/time`` had read 12.2 GB, the largest single session.
Since commit ``b46616e`` ``make signoff`` runs the two sign-offs one after the other, with the 850 MHz views beside them; that has not run yet.

The step ``eco880-signoff-only`` was then run again on its own in the clone with the arguments that ``make signoff`` gives it, with no other sign-off beside it (the 850 MHz chain's last final checks and a CI run of the project were)::

    make eco880-signoff-only ECO880_SIGNOFF_ARGS="-j 6 --record"

It ended in SIGNOFF PASS::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    SIGNOFF PASS trace_compressor_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found no change to the ports, logic, clock tree, pins, pin order or outline against the 850 MHz database, and ``equiv`` proves all 15,947 registers' next states equal to its netlist.
Setup at SS is +9.3 ps at 1136.36 ps, on a path from an SRAM's read data (``g_stream[0].u_predictor.u_sram_lo``) into ``u_predictor.s3_delta[39]``, which rests on the typical-only SRAM view and is an estimate (release 1.0's 880 MHz database: +16.9 ps; run r14's: +9.3 ps).
Hold is +26.8 ps at SS and +6.4 ps at FF in ``func`` and +19.6 ps and +6.4 ps in ``shift``; the worst slew at SS is 283.8 ps; the ``clk`` port registers lie within 20.0 ps of the mean at SS (limit 56.8 ps), and the clock-pin slew at TT is 40.4 ps; power 95.17 mW with 12.95 mW in the clock network, IR drop 1.09% (estimates); 102,933 cells, 1 of them SLVT.
The final checks on the 880 MHz database, with the macros held to the 850 MHz database, passed 9 of 9 steps in the ``make signoff`` before its sign-off had been judged::

    check_final: pass frozen macros: 18 of 18 frozen macros in place (18 compared, 18 in the layout, 0 differing)
    count_cells: PASS, 2005 hold buffers within 2550
    check_clock_tree: slow     func       13983      49.3         18.3       100.4      234.6      52.3      42.7      47.1
    check_clock_tree: typical  func       13983      43.9         15.8        82.2      180.1      47.4      36.1      41.9
    check_clock_tree: fast     func       13983      41.0         15.1        72.0      149.0      46.5      33.1      40.8
    check_clock_tree: PASS, clk skew within 50.0 ps at slow and every tree pin within 60.0 ps

The ``clk`` register skew at SS is 49.3 ps there, 0.7 ps inside the target, as on run r14's 880 MHz database.
The step run again on its own ran the same final checks after its sign-off, and they passed 9 of 9 steps again (``signoff: accepted``).
The hand-off views of both databases were written in the run (``handoff-database`` and ``eco880-handoff``).

Standing
--------

Both databases of ``3785f02`` meet every target of the release, and each sign-off ended in SIGNOFF PASS, but the 880 MHz one only when run again on its own, so run r15 is not the one uninterrupted ``make signoff`` that a release names.
The change that followed it (``b46616e``) runs the two sign-offs one after the other and drops the main route's residue rounds; it changes no database that the stages build up to the main route, and it has not run.
