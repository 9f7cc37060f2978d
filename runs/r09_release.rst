Runs r09 and r10: make signoff from a clean checkout
====================================================

Runs r09 and r10 are each one ``make signoff`` in a fresh clone of the repository, with an empty ``build/``.
Run r09 is of commit ``380d9d8``.
Run r10 is of commit ``4892762``, which changes only the power workload of the 880 MHz sign-off configuration, and is the run of release 1.0.
Both build the 850 MHz database from the frozen RTL ``c5aa8fd``, sign it off, run the 880 MHz ECO round on a copy, sign that off, and write the hand-off views of both.

Flow
----

Each stage now runs on a pinned thread count: 4 from synthesis through the clock tree, 8 for global route and the final stage, 10 for the detailed route and the post-route repair's route, and 6 for the post-route repair.
These are the counts that run r08 used, and run r09 repeated run r08 exactly up to its post-route repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r08
     - Run r09
   * - Setup after placement, ideal clocks, SS
     - +40.0 ps
     - +40.0 ps
   * - Setup and clock skew after the tree, SS
     - +30.7 ps, 105.5 ps
     - +30.7 ps, 105.5 ps
   * - Global route: setup SS, hold SS and FF, overflow
     - +17.5 ps, +14.7 ps, +10.0 ps, 0
     - +17.5 ps, +14.7 ps, +10.0 ps, 0
   * - Router markers after pass 0, and at the end
     - 33,276 and 0
     - 33,276 and 0
   * - Flow report on the routed database: setup SS, hold SS and FF
     - +36.1 ps, +10.2 ps, +1.5 ps
     - +36.1 ps, +10.2 ps, +1.5 ps

The post-route repair (``make postroute``) then did what it had done on run r08's database::

    [INFO FLW-0965] postroute_repair: 28 pins within the slew margin, 4 drivers swapped to LVT
    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0038] Inserted 7 buffers in 4 nets.
    [INFO FLW-0961] postroute_repair: 7 instances added, 0 resized, 4 swapped to another Vt, 0 moved
    [INFO FLW-0962] postroute_repair: 11 nets changed, 4 wires removed, 21 nets without wires

The router placed those nets and the final database has 105,929 cells.
The flow's report on it read setup +27.2 ps at SS, and hold +18.9 ps at SS and +1.4 ps at FF.

Stage times
-----------

``make signoff`` writes the wall time and peak resident memory of each step to ``build/signoff/steps_base.txt``.
Run r09, with nothing else on the machine during the stages:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
   * - synthesis
     - 4.5 min
     - 0.8 GB
   * - floorplan
     - 1.2 min
     - 1.1 GB
   * - placement
     - 9.8 min
     - 2.0 GB
   * - clock tree
     - 6.2 min
     - 2.1 GB
   * - global route
     - 15.8 min
     - 3.4 GB
   * - detailed route and fill
     - 61.8 min
     - 37.9 GB
   * - post-route repair and its route
     - 32.5 min
     - 37.6 GB
   * - final database and GDS
     - 7.3 min
     - 3.7 GB
   * - all stages
     - 139.1 min
     - 37.9 GB
   * - 850 MHz sign-off and final checks (``-j 8``)
     - 28.7 min
     - 12.0 GB
   * - 880 MHz round 1
     - 13.6 min
     - 4.3 GB
   * - 850 MHz hand-off views
     - 5.6 min
     - 2.0 GB
   * - 880 MHz sign-off and final checks (``-j 6``)
     - 35.2 min
     - 13.0 GB
   * - 880 MHz hand-off views
     - 5.6 min
     - 2.1 GB
   * - whole ``make signoff``
     - 193 min
     - 37.9 GB

The three chains after the stages run side by side, so the run ends with the longest, the 880 MHz round, its sign-off and its views.
Run r08's detailed route took 2 h 09 min with other runs beside it, and 62 minutes here alone.
Run r10 took 271 s for synthesis, 10.4 min for placement, 63.4 min for the detailed route, 41.6 min for the post-route repair with its route and 153.3 min for all stages, with the same peaks within 0.2 GB.

850 MHz sign-off
----------------

The whole ``signoff run`` of run r09's 850 MHz database (``make signoff-only`` with ``-j 8 --record``) ended in::

    SIGNOFF PASS trace_compressor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - ``slack``
     - setup +33.9 ps at SS; hold +18.9 ps at SS and +1.4 ps at FF in ``func``, +14.3 ps and +1.4 ps in ``shift``
   * - ``electrical``
     - worst slew 285.4 ps (limit 320 ps), worst capacitance 17.43 fF (limit 23.04 fF)
   * - ``clocks``
     - port registers within 25.4 ps of the ``clk`` mean (limit 58.8 ps) and 23.6 ps of the ``hclk`` mean; clock-pin slew 29.3 ps at TT
   * - ``equiv``, ``rtl``
     - every output, next state and SRAM input of the final netlist proved equal to the synthesized netlist; against the RTL, 16,268 of 16,299 next states proved and 31 compare points on 64 random runs of 20,000 cycles
   * - ``bench``, ``coverage``, ``mutants``, ``gatesim``
     - 16 of 16; 100% of lines and branches; 29 of 30 and 20 of 20 mutants; 24 of 24 netlist runs
   * - ``drc``, ``lvs``, ``routing``
     - no judged marker in 87 of 435 windows; 7 of 7; 0 violations, opens or shorts
   * - ``power``, ``ir``
     - 92.4 mW at TT, drop 0.93% on ``VDD`` and 0.91% on ``VSS`` (estimates on the typical-only SRAM view)
   * - ``goals``
     - 3 of 3, die 39,424 um2

The final checks passed 5 of 5: the final check (SLVT 0 of 105,929 cells, LVT 24,768), its five bad cases, the four-state check on ``6_final.v``, and the scan shift through 16 chains of 15,939 flops with its bad case.

880 MHz round 1
---------------

Round 1 started from a copy of the 850 MHz database and timed it against the 880 MHz constraints (1136.36 ps, setup uncertainty 35.3 ps) with its extracted wires, one session a mode and corner::

    start func slow setup_wns_ps 16.9
    start func slow setup_failing_endpoints 0
    start func fast hold_wns_ps 1.4
    start func slow max_slew_violations 0

With no setup path to repair and no hold or slew miss, the repair touched no instance, and the round changed no net, so no route ran.
The worst 880 MHz setup path in sign-off runs from ``g_stream[3].u_encoder.fifo_restart`` to ``u_selector.group_sum[28]`` (+16.9 ps at SS).
``eco/round1_changes.txt`` holds its change list (0 touched of 105,929), and ``scripts/eco_count.py`` counted 0.00% against 3% for the round and 6% for all rounds.
The final database of variant ``eco880`` is the 850 MHz database written again.

880 MHz sign-off of run r09
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run of ``signoff/trace_compressor_eco.toml`` ended in::

    SIGNOFF FAIL trace_compressor_eco (not signed off): 27 passed; failed: power, ir; not applicable: antenna, rebuilt, levels, faults, record

Everything else passed, with setup +16.9 ps at SS and hold +1.4 ps at FF.
``frozen`` found 0 changes of logic, pins and outline, and ``equiv`` proved the round's netlist equal to the frozen one (191 of 191 outputs, 15,947 of 15,947 next states, 2,628 of 2,628 SRAM inputs).
``power`` failed on its workload::

    fail period/clk : the workload test=workload runs clk at 1.176 ns, and the mode func signs it off at 1.1364 ns

and ``ir``, which needs that power, could not run.
The configuration named the 850 MHz workload.
Commit ``4892762`` gives the bench the 880 MHz period (``workload = "test=workload +period_ns=1.13636"``).
A ``signoff run --only power,ir`` with that setting on run r09's 880 MHz database passed both: 95.24 mW at TT, and a drop of 0.96% on ``VDD`` and 0.94% on ``VSS`` (estimates).

Run r10
-------

Run r10 repeated run r09: the same post-route repair (4 swaps, 7 buffers, 11 nets), the same final database, and the same 94 sign-off figures of the 850 MHz database, the simulation time aside.
Its verdicts::

    SIGNOFF PASS trace_compressor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trace_compressor_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 880 MHz sign-off read setup +16.9 ps at SS (limit 0) through the path above, hold +1.4 ps at FF, port registers within 25.4 ps (limit 56.8 ps), 95.24 mW at TT and a drop of 0.96% on ``VDD`` and 0.94% on ``VSS`` (estimates), and met its goals on ``period_ns`` (1.1364), ``cells_removed`` (0) and ``eco_touched_percent`` (0).
The final checks passed 5 of 5 on each database, and the hand-off views of both were written.
``make signoff`` ended with ``signoff: every step passed`` and exit code 0 after 215 minutes.
The 850 MHz sign-off took 35.5 min, the 880 MHz round 15.3 min, its sign-off 41.6 min and each set of views about 6 min.

Not covered
-----------

* ``drc`` runs the deck on 87 of the die's 435 windows, and its notes list 54,743 markers in the 17 rules that stock blocks also break, which it does not judge.
* ``lvs`` traces metal and vias to the cells' pins, since the kit has no LVS deck, and extracts no device.
* The SRAM has only a typical view, so timing through the SRAMs, power and IR drop are estimates.
* 31 compare points of ``rtl`` rest on random cycles, not on a proof.
* Mutant 27 (``rtl/token_selector.sv:358``) survives: it shows only after a reset shorter than the 8 cycles that the interface requires.
* The clock skew inside each gated branch (60 to 94 ps on run r08) is as it was, and the worst ``clk`` path still loses about 68 ps to it.
