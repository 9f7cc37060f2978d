Run r14: make signoff of the release 1.1 candidate with a second setup pass
==========================================================================

Run r14 is a ``make signoff`` in a fresh clone of commit ``664f199``, with an empty ``build/``.
That commit is run r13's flow with the scan repeater fix of ``a0a0725`` and a second setup repair pass at the tree stage (runs/r13_signoff.rst, "Setup repair at the tree stage").
The run was stopped twice.
The first stop came at the start of the final stage, when the post-route route was thought to have kept a router marker (below); it had cleared it.
The run was resumed in the same clone with ``make signoff SIGNOFF_STAGES=final``, which runs the final stage and then everything that ``make signoff`` runs after the stages, in the same order.
The second stop came at the start of the 880 MHz round's final stage (880 MHz round, below).
The stages before the final one are those of the first invocation, and their times are below.

Flow
----

At the tree stage the first setup pass ended at +24.7 ps against the 40 ps margin, as in run r13, and the second pass resized 78 cells (77 of them Vt swaps) and added 2 buffers, ending at +40.6 ps.
The hold repair then added 1,609 hold buffers, as in run r13, and the stage's report read setup +43.1 ps and hold +5.8 ps at SS (run r13: +28.4 ps).
At global route the ``clk`` group read +20.9 ps (run r13: +16.4 ps), with the worst path now inside ``u_selector``; the flow's worst, +14.2 ps, is on the scan-enable paths, which sign-off does not time.
The global-route repair added 88 hold buffers, and ``flow/grt_clock_repair.tcl`` sized 8 clock drivers and shared the loads of 10 clock nets.

The detailed route's first pass left 33,334 markers.
Two markers were left after its 7th iteration, and from its 11th to its 64th and last one stayed, an M6 spacing between ``net13962`` and ``VSS``, so the route took 109.6 minutes (run r13: 55.1).
The post-route repair swapped one driver to LVT and added 145 hold buffers at FF::

    [INFO FLW-0961] postroute_repair: 308 instances added, 0 resized, 1 swapped to another Vt, 0 moved
    [INFO FLW-0962] postroute_repair: 616 nets changed, 0 wires removed, 620 nets without wires

Its route stopped once on a pin without access (``g_stream[1].u_predictor.written_attributes[13]``, a scan-enable pin), and the second attempt cleared every marker, the M6 spacing at its 28th iteration.
The flow's report on the routed database read setup +35.5 ps at SS (all groups) and hold +19.0 ps at SS.

Since then the main route stops after 20 iterations, and the route stages route the nets of any marker that is left again (``flow/route_residue.tcl``, commit ``939846a``); that change has not run in a flow yet.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
   * - synthesis
     - 4.9 min
     - 0.8 GB
   * - floorplan
     - 1.3 min
     - 1.1 GB
   * - placement
     - 11.1 min
     - 2.0 GB
   * - clock tree
     - 11.8 min
     - 2.3 GB
   * - global route
     - 17.8 min
     - 3.4 GB
   * - detailed route and fill
     - 109.6 min
     - 37.3 GB
   * - post-route repair and its route (two attempts)
     - 72.3 min
     - 38.0 GB
   * - final database and GDS (resumed)
     - 9.6 min
     - 3.7 GB
   * - 880 MHz round: start, timing, repair and route (in the stopped invocation)
     - about 45 min
     - not recorded
   * - 880 MHz round: final database, timing, change list and count (resumed)
     - 9.7 min
     - 3.9 GB
   * - 850 MHz sign-off and final checks (``signoff-only``, resumed)
     - 43.2 min
     - 12.1 GB

880 MHz round
-------------

The round started from +10.1 ps of setup at 880 MHz at SS and +6.4 ps of hold at FF on the 850 MHz database's extracted wires (run r13: +0.7 ps), so its setup and hold repairs touched nothing.
Its slew repair, which runs in every round, added 4 buffers on 2 nets within its 10% margin of the slew limit, 4 of the 3,087 instances that the round may touch::

    [INFO FLW-0981] eco_repair: after slew repair, 4 instances touched of 3087 allowed (touched 4 added 4 resized 0 swapped 0 moved 0 removed 0)
    [INFO FLW-0993] eco_route: 4 instances and 6 nets to route again

Its route of the 6 nets ended with no marker after about 35 minutes, alone on the machine.
The ``make signoff`` was stopped as the round's final stage began, so that the 850 MHz sign-off could start at once; the round's remaining steps (final database, timing, change list, count) then ran as separate steps beside it, and the 880 MHz chain (``signoff-chain-880``) after them, each the step that ``make signoff`` runs.
The round's count and change list::

    change_list: round 1 touched 4 of 102929 frozen cells (0.00%): 4 added, 0 resized, 0 swapped, 0 moved, 0 removed
    change_list: SLVT 1 of 102933 cells (0.00%), 0 macros touched
    eco_count: round 1 (eco/round1_changes.txt): 4 touched of 102929 frozen cells, 4 added, 0 resized, 0 swapped, 0 moved, 0 removed
    eco_count: the bad case failed on the round limit, as it must

``eco/round1_changes.txt`` is this round's list (release 1.0's round touched no instance).

Sign-off of the 880 MHz database
--------------------------------

``signoff run signoff/trace_compressor_eco.toml`` (``-j 6 --record``) passed every check that applies, ``frozen`` among them (ports, logic, clock tree, pins, pin order and outline unchanged against the 850 MHz database)::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS trace_compressor_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS is +9.3 ps at 1136.36 ps, on a path from an SRAM's read data (``g_stream[0].u_predictor.u_sram_lo``) into ``u_predictor.s3_delta[39]``, which rests on the typical-only SRAM view and is an estimate (release 1.0's 880 MHz database: +16.9 ps).
Hold is +26.8 ps at SS and +6.4 ps at FF in ``func`` and +19.9 ps and +6.4 ps in ``shift``; power 95.17 mW with 12.95 mW in the clock network, IR drop 1.09% (estimates); 102,933 cells.
The final checks on the 880 MHz database (with the macros held to the 850 MHz database) passed the final check, the four-state check, the scan shift through all 16 chains, the hold buffer count (2,005) and the clock tree check::

    check_clock_tree: slow     func       13983      49.3         18.4       100.4      234.6      52.3      42.7      47.1
    check_clock_tree: typical  func       13983      43.9         15.9        82.2      180.1      47.4      36.1      42.0
    check_clock_tree: fast     func       13983      41.0         15.1        72.0      149.0      46.5      33.1      40.8
    check_clock_tree: PASS, clk skew within 50.0 ps at slow and every tree pin within 60.0 ps

The ``clk`` register skew at SS is 49.3 ps there, 0.7 ps inside the target, against 48.6 ps on the 850 MHz database whose tree it keeps; the round rerouted 6 nets and its extraction is the round's own.
The hand-off views of both databases were written (``handoff-database`` and ``eco880-handoff``).

Sign-off of the 850 MHz database
--------------------------------

``signoff run`` (``-j 8 --record``) passed every check that applies::

    PASS  equiv        6 of 6 items passed, 404 s
    PASS  slack        36 of 36 items passed, 480 s
    PASS  gatesim      24 of 24 items passed, 922 s
    PASS  rtl          7 of 7 items passed, 1424 s
    PASS  mutants      2 of 2 items passed, 1439 s
    SIGNOFF PASS trace_compressor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``equiv`` proves all 15,947 registers' next states equal to the synthesised netlist, so the scan repeater fix of ``a0a0725`` holds on the full flow.
``rtl`` proves 16,286 of 16,299 next states, and 13 compare points (``u_packer.placed_emit`` and ``placed_word`` bits) rest on 20,000 random cycles (release 1.0: 31).
The worst setup path at SS runs from ``atb_ready`` into ``u_atb.atb_data[13]`` inside the ATB port budget (+34.8 ps); run r13's worst, into ``u_atb.prefetch_data``, was +28.4 ps.

.. list-table::
   :header-rows: 1

   * - Figure (850 MHz, sign-off unless named)
     - Release 1.0 (r10)
     - Run r13 (failed ``equiv``)
     - Run r14
     - Target
   * - setup at SS
     - +33.9 ps
     - +28.4 ps
     - +34.8 ps
     - no worse than +33.9 ps
   * - hold at SS and FF, ``func``; ``shift``
     - +18.9 ps, +1.4 ps; +14.3 ps, +1.4 ps
     - +27.4 ps, +6.1 ps; +21.8 ps, +6.1 ps
     - +26.8 ps, +6.4 ps; +20.1 ps, +6.4 ps
     - at least 0
   * - power at TT on the sign-off workload, and its clock network (estimates)
     - 92.37 mW, clock not recorded
     - 92.30 mW, 12.55 mW
     - 92.31 mW, 12.56 mW
     - no higher than 92.4 mW
   * - ``clk`` skew as sign-off's ``clocks`` check reads it; port registers at SS (limit 58.8 ps); clock pin slew at TT
     - not recorded; 25.4 ps; 29.3 ps
     - 43.3 ps; 19.5 ps; 38.5 ps
     - 48.6 ps; 20.0 ps; 40.4 ps
     -
   * - placed cells, and sign-off's count without buffers and ties
     - 105,929 and 90,680
     - 102,878 and 90,680
     - 102,929 and 90,680
     - fewer than 105,929
   * - worst slew and capacitance at SS (Liberty limits 320 ps, 23.04 fF)
     - 285.4 ps, 17.43 fF
     - 300.3 ps, 13.16 fF
     - 298.8 ps, 12.93 fF
     -
   * - IR drop (estimate); routing; drc
     - 0.93%; 0 violations; no judged marker on 87 of 435 windows
     - 1.06%; the same
     - 1.06%; 0 violations, 0 opens, 0 shorts; no judged marker on 87 of 435 windows
     - 2% per rail; clean

Own checks
----------

The project's final checks passed 9 of 9 steps on the 850 MHz database::

    check_clock_tree: corner   mode   registers  clk skew branch means with derate with gates  clk slew hclk skew hclk slew
    check_clock_tree: slow     func       13983      48.6         18.1        99.4      233.9      52.3      42.7      47.1
    check_clock_tree: typical  func       13983      43.2         15.5        81.2      179.3      47.4      36.1      42.0
    check_clock_tree: fast     func       13983      40.0         14.7        71.0      148.2      46.5      33.1      40.8
    check_clock_tree: PASS, clk skew within 50.0 ps at slow and every tree pin within 60.0 ps
    count_cells: hold_BUFx2_ASAP7_75t_R 88
    count_cells: hold_HB4xp67_ASAP7_75t_R 1917
    count_cells: hold_buffers 2005
    count_cells: tree_cells 1932
    count_cells: tree_dummy_loads 1396
    count_cells: PASS, 2005 hold buffers within 2550

``shift`` reads the same as ``func``.
The ``clk`` register skew at SS is 1.4 ps inside the 50 ps target (run r13: 43.3 ps).
The clock tree reports of both final databases at SS in ``func`` (``build/checks/clock_tree_base/6_final_slow_func.txt`` of each run) place the 5.3 ps above the clock gates.
Every stream branch's mean latency is 4.1 to 5.6 ps later than in run r13, and the clock-gate latches' clock pins are 4.7 ps later on average (137.7 ps against 133.0 ps), while the ungated branch's mean is 1.0 ps earlier; the earliest register is now an ungated one (321.1 ps) and the latest is stream 0's, as in run r13 (369.7 ps against 362.5 ps).
The gated part of the tree hangs from one net, from the port repeater to ``clkbuf_0_clk``, placed and wired alike in both runs (77.4 um).
Its extraction carries 10.7 fF of coupling in run r14 against 6.7 fF in run r13 (15.1 fF against 12.3 fF in all), since two signal nets run beside it where run r13 had one, and the slew at ``clkbuf_0_clk/A`` is 42.9 ps against 33.6 ps.
The skew between the runs is therefore set by the routed neighbours of that one net; a non-default spacing rule on the top of the tree would shield it, and has not been tried.
The worst tree pin is 52.3 ps at SS (run r13: 59.2 ps, at an ``hclk`` leaf input); ``hclk``'s worst is now 47.1 ps.
The SRAM clock pins lie from 24.4 ps ahead to 10.8 ps behind the registers that feed them, against the intended 20 ps ahead.
The scan shift passed through all 16 chains (15,939 flops), and the four-state check passed on ``6_final.v``.
The routed layout by unit (``runs/r14_units.png``) was written by ``flow/unit_image.py`` in the final stage.


