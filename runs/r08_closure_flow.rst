Run r08: grid, clock tree, placement and repair changes for closure
====================================================================

Run r08 is the first full run with the closure changes of commit ``3f9926e`` on the frozen RTL ``c5aa8fd``.
It starts from the synthesized netlist of run r07 (99,230 cells, 16,143 flops), whose synthesis scripts are unchanged, and was run as ``FLOW_VARIANT=r08`` beside r07 so that each stage could be compared on the same netlist.
The four changes are below, each with the run or report that chose it.

Strap pitch
-----------

The M9 straps were at a 2.7 um pitch, chosen from the flow's own ``analyze_power_grid`` estimate (1.37% at 2.7 um, 2.39% at 5.4 um).
Every strap crossing carries a two-column stack from M9 to M2, whose pads sit on M3 to M8, and the last router markers of run r05 were M3 spacing to those pads.
The pitch is now taken from the sign-off ``ir`` check itself.
``make -f mk/flow.mk pdn-trial`` rebuilds the grid of a database at ``PDN_STRAP_PITCH`` (``flow/pdn_trial.tcl``) and runs ``signoff run --only power,ir`` in a folder of its own.
The power check extracts the signal wires, so on a placed database it stops (``extraction found no routed net``).
The trials therefore ran on the routed database of run r06, whose signal wires stay as they are while the grid changes:

.. list-table::
   :header-rows: 1

   * - Strap pitch
     - Supply vias
     - Power at TT
     - ``ir`` VDD
     - ``ir`` VSS
   * - 2.7 um (runs r05 to r07)
     - 320,002
     - 92.12 mW
     - 0.499% (3.49 mV)
     - 0.472%
   * - 4.05 um
     - 214,620
     - 92.11 mW
     - 0.754% (5.28 mV)
     - 0.715%
   * - 5.4 um (run r08)
     - 160,546
     - 92.12 mW
     - 1.033% (7.23 mV)
     - 0.865%

The limit is 2%.
At 5.4 um the drop is about half the limit, which is the margin kept for the SRAMs' power, known only from their typical view, so these figures are estimates.
The worst point is the clock buffer beside the east trace-buffer SRAM in all three trials.

Clock tree
----------

The SRAM clock pins of runs r05 and r06 were 57 to 61 ps after the register mean, and 8,213 to 8,867 hold buffers were inserted, 8% of all cells.
The hold requirement at an SRAM input grows by the lateness of the SRAM clock, and a read path loses it, so the comment that an early SRAM clock costs hold buffers had the sign wrong.
The cause of the lateness was the hanging itself: each SRAM's buffer stood at its clock pins and took its input from the parent net of the nearest leaf buffer, 4 to 44 um away.
That wire slowed the parent net (139 ps of slew at the SRAM buffer's input on run r07) and every leaf buffer on it.

``flow/cts_repair.tcl`` now gives each SRAM a driver beside a tree buffer, sharing its input net, and a buffer at the clock pins, which carry 50 fF.
The tree buffer is the one whose output, plus the measured delay of the two new buffers, lands 20 ps before the mean clock of the registers that feed the SRAM (``SRAM_CLOCK_LEAD_PS``).
The delay of the two buffers is measured on a first choice and the choice is made again.

The clock tree stage of run r07's placement was run with the old and the new script, and run r08's placement with the new script and with the tree builder's ``-distance_between_buffers 50``.
All figures are at SS with placement parasitics after the stage's repair (``make cts``):

.. list-table::
   :header-rows: 1

   * - Stage
     - r07, old script
     - r07, new script
     - r08
     - r08, buffers every 50 um
   * - SRAM clock from its registers' mean
     - not measured; up to +78.2 ps from the register mean
     - -26.6 to +17.0 ps
     - -28.6 to +0.3 ps
     - -27.3 to +21.9 ps
   * - ``clk`` skew
     - 125.6 ps
     - 117.3 ps
     - 105.5 ps
     - 142.0 ps
   * - hold buffers
     - 8,229
     - 6,234
     - 4,877
     - 6,250
   * - cells
     - 108,959
     - 106,982
     - 105,662
     - 107,022
   * - setup, hold
     - +16.2 ps, +16.9 ps
     - +16.2 ps, +17.6 ps
     - +30.7 ps, +14.5 ps
     - +12.2 ps, +10.3 ps

Buffers every 50 um made the tree worse and were not kept.
Two more trees were built on run r08's placement while it was routed, each with the same script and repair:

.. list-table::
   :header-rows: 1

   * - Tree builder settings
     - ``clk`` skew
     - worst tree slew
     - tree cells
     - hold buffers
     - setup
   * - ``BUFx12`` (run r08)
     - 105.5 ps
     - 108.9 ps
     - 3,265
     - 4,877
     - +30.7 ps
   * - ``BUFx12``, ``BUFx16f`` and ``BUFx24``, root ``BUFx24``
     - 145.4 ps
     - 166.9 ps
     - 2,056
     - 7,533
     - +17.8 ps
   * - ``BUFx12``, clusters of 12 sinks within 25 um
     - 108.7 ps
     - 124.6 ps
     - 1,842
     - 4,979
     - +17.7 ps

Neither closes the spread inside the branches, so the tree of run r08 stands.

Of the 6,234 hold buffers of the new script on run r07's placement, 3,352 end at a scan input, 792 at a data input, 1,918 in logic and 172 at an SRAM pin.
The chain hops now need more hold buffers than the SRAMs, and they follow the spread of the clock inside each branch.
The ``clk`` skew is set inside the branches, not between them: ``flow/route_timing.tcl`` now reports each clock gate's branch, and on run r08 the eight gated stream branches have means of 337 to 350 ps and the ungated logic 332 ps, while each branch spreads over 60 to 94 ps.
On run r07 the latest registers, stream 0's predictor at 431 ps, sat behind leaf buffers whose input net drove 18 loads over a 91 um box with 117 ps of slew.
The worst ``clk`` path at global route of run r08 (below) is launched on stream 3's branch at 388 ps and captured on the ungated selector at 320 ps, so it loses 68 ps to skew.
Balancing the ungated branch with the stream branches is the next clock tree change.

Placement
---------

With ``PLACE_DENSITY`` 0.62 at 52% utilization, the south-east sixth of the core was empty in run r07, while the macro channels and the packer were dense.
At 0.56 the placer fills the south-east (``runs/placed.png``), for +1.4% of wire at global route (969,838 um against 956,607 um on run r07) and about the same setup after placement (+40.0 ps against +41.1 ps with ideal clocks).

Global route and its repair
---------------------------

Global route now repairs slew, capacitance, setup and hold with the margins of the flow (setup 40 ps, hold 10 ps, slew and capacitance 10%), instead of leaving them to the routed database.

.. list-table::
   :header-rows: 1

   * - At global route, SS
     - r07 (2.7 um, 0.62, no repair)
     - r08
   * - overflow
     - 0
     - 0
   * - M2, M3 usage
     - 47.6%, 47.4%
     - 48.5%, 46.8%
   * - M3, M5 resources
     - 850,278, 972,426
     - 897,475, 1,044,375
   * - setup before the repair
     - -76.2 ps
     - -34.4 ps
   * - setup, hold after the repair
     - not repaired
     - +17.5 ps (``scan_en``, +18.0 ps on ``clk``), +14.7 ps; FF hold +10.0 ps
   * - repair
     - none
     - 25 slew buffers, 77 cells resized, 3 setup buffers, 232 hold buffers
   * - cells, hold buffers
     - 108,959, 8,229
     - 105,922, 5,109

The fewer stacks give 5.5% more M3 and 7.4% more M5 tracks.
The repair could not reach the 40 ps setup margin on 914 endpoints (``[WARNING RSZ-0062] Unable to repair all setup violations``).
The worst ``clk`` path::

    Startpoint: g_stream[3].u_encoder.fifo_restart$_SDFF_PP0_
    Endpoint: u_selector.group_sum[28]$_SDFF_PP0_
                          388.2  388.2   clock network delay (propagated)
                          320.3 1496.8   clock network delay (propagated)
                                  18.0   slack (MET)

Detailed route
--------------

``make route`` on 10 threads routed run r08 to no router marker in 2 h 09 min, against 3 h 53 min for run r05, with a peak of 37.5 GB against 39.3 GB:

.. list-table::
   :header-rows: 1

   * - Pass
     - r05 time
     - r05 markers after it
     - r08 time
     - r08 markers after it
   * - 0
     - 39.5 min
     - 43,558
     - 32.8 min
     - 33,276
   * - 1
     - 63.3 min
     - 8,704
     - 47.5 min
     - 4,361
   * - 2
     - 64.4 min
     - 7,813
     - 28.9 min
     - 2,900
   * - 3
     - 38.0 min
     - 250
     - 13.5 min
     - 58
   * - later
     - 5.4 min and more
     - 19, then 0 after pass 8
     - 6.5 min
     - 9, 9, then 0 after pass 6

The router's memory rose to 33 GB during pass 0 in both runs, so it follows the die, not the markers.
The flow's own report on the routed database, one session a corner with extracted wires (``flow/route_timing.tcl``):

.. list-table::
   :header-rows: 1

   * - Corner
     - setup
     - hold
     - ``clk`` skew
     - SRAM clock from the register mean
   * - SS
     - +36.1 ps
     - +10.2 ps
     - 109.3 ps
     - -62.2 ps
   * - TT
     - +142.1 ps
     - +12.3 ps
     - 82.2 ps
     - -44.1 ps
   * - FF
     - +192.5 ps
     - +1.5 ps
     - 70.1 ps
     - -34.0 ps

Setup gained 18.6 ps from global route to the extracted wires, and no antenna net was reported.

Post-route repair
-----------------

``make postroute`` read setup +26.7 ps and hold +1.5 ps on the extracted wires of the flow's constraints.
With its margins (10 ps for hold, 10% of the slew limit) it added 11 slew buffers on 8 nets and 253 hold buffers, and 524 nets had to be routed again::

    [INFO RSZ-0034] Found 8 slew violations.
    [INFO RSZ-0038] Inserted 11 buffers in 8 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 253 endpoints with hold violations.
    [INFO FLW-0961] postroute_repair: 264 instances added, 0 resized, 0 moved
    [INFO FLW-0962] postroute_repair: 524 nets changed, 260 wires removed, 524 nets without wires

The router took 33.8 GB within 6 minutes for those 524 nets, as it did for the whole die.
That route was stopped in its first pass, and the final database and the whole sign-off run below were made from the routed database without the repair, so that sign-off itself shows whether anything is left to repair.
Sign-off found one pin 0.2 ps over the 320 ps slew limit and hold met at every corner (below).

The repair was changed to match (``8d8feed``).
Drivers of nets within 10% of the slew limit are first swapped from RVT to LVT, which keeps every wire, and the slew, setup and hold repairs run only on a real violation, then with their margins.
On the same database and extraction::

    [INFO FLW-0965] postroute_repair: 28 pins within the slew margin, 4 drivers swapped to LVT
    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0038] Inserted 7 buffers in 4 nets.
    [INFO FLW-0961] postroute_repair: 7 instances added, 0 resized, 4 swapped to another Vt, 0 moved
    [INFO FLW-0962] postroute_repair: 11 nets changed, 4 wires removed, 21 nets without wires

``5_4_repair_placed.odb`` of variant ``r08`` holds that repair, and ``make postroute-route FLOW_VARIANT=r08`` routes its 21 nets, then ``make final``.
Neither has been run yet.

Whole sign-off run
------------------

``make signoff-only FLOW_VARIANT=r08 SIGNOFF_ARGS="-j 8 --record"`` ran the whole ``signoff run`` in both modes on ``6_final.odb`` and ``6_final.gds`` of run r08 (the routed database without its post-route repair), in 38 minutes, then the final checks::

    FAIL  electrical   11 of 13 items passed, 603 s
            fail slew/func/SS: 1 pins over; worst place15327/A 0.3202 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst place15327/A 0.3202 ns (at most 0.32)
    FAIL  drc          3 of 4 items passed, 2118 s
            fail pending/*: nothing fails under the pending row trace_compressor:drc: remove the row
    FAIL  rtl          7 of 8 items passed, 2284 s
            fail pending/*: nothing fails under the pending row trace_compressor:rtl: remove the row
    SIGNOFF FAIL trace_compressor (not signed off): 25 passed; failed: rtl, drc, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run r05
     - Run r08
   * - ``slack``
     - setup -35.8 ps SS, hold -10.0 ps FF, shift hold -43.6 ps
     - pass: setup +34.4 ps SS, hold +18.4 ps SS and +1.5 ps FF, shift hold +14.0 ps SS and +1.5 ps FF
   * - ``electrical``
     - 26 pins over the slew limit
     - 1 pin, 0.2 ps over
   * - ``drc``
     - 421 markers of M7.W.2 and M5.W.3 in 84 of 420 windows
     - no judged marker in 87 of 435 windows (the row is removed)
   * - ``rtl``
     - 2,344 registers and 40 SRAM inputs unproved
     - 16,268 of 16,299 next states and 2,628 of 2,628 SRAM inputs proved, 31 compare points on random cycles (the row is removed)
   * - ``clocks``
     - port registers within 28.6 ps, clock-pin slew 33.0 ps
     - port registers within 25.0 ps, clock-pin slew 29.3 ps
   * - ``ir``, ``power``
     - 0.50% at 92.1 mW
     - 0.93% at 92.4 mW (estimates)
   * - ``mutants``
     - 27 of 30
     - 29 of 30, 20 of 20
   * - ``goals``
     - not held
     - 3 of 3: 6,000 headers, 11 cycles, die 39,424 um2
   * - ``size``
     - pass
     - 90,680 cells, buffers and ties aside

lvs (7 of 7), routing (6 of 6), gatesim (24 of 24), equiv, crossings, structure, sdc, constrained, exceptions, corners, parasitics, placement, macros and grid pass.
The final checks pass: the die is 280.80 x 140.40 um (2.000), the scan shift moves all 15,939 flops through the 16 chains, and the four-state check passes on ``6_final.v``.
``signoff/pending`` now holds only the slew pin.

880 MHz
-------

``make eco880 ECO880_FROZEN_VARIANT=r08`` copied run r08's final database and timed it with the 880 MHz constraints (``constraints/func_880.sdc``: 1136.36 ps, 35.3 ps setup uncertainty), one session a mode and corner on the flow's extraction (``eco/timing.tcl``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - setup
     - hold
     - pins over the slew limit
   * - func, SS
     - +17.1 ps, no failing endpoint
     - +18.4 ps
     - 1
   * - func, FF
     - +177.1 ps
     - +1.5 ps
     - 0
   * - shift, SS
     - +653.2 ps
     - +27.2 ps
     - 1
   * - shift, FF
     - +823.8 ps
     - +8.0 ps
     - 0

The 850 MHz database already meets 880 MHz setup, so the round's setup and hold repair touched no instance (``0 instances touched of 3177 allowed``).
Its slew repair then stopped on the one pin over the limit, which is the 850 MHz database's own miss (below)::

    [INFO FLW-0984] eco_repair: 1 slew and capacitance violations after the timing repair
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place12008/Y' and net 'net12007' at grid (52725, 123975): found route to 1 pins, expected 2

That pin is repaired in the 850 MHz database by the post-route repair, after which the round has nothing left to change.
The crash of ``repair_design`` inside the round stays open in ``eco/repair.tcl``.

Stage times
-----------

Wall time and peak resident memory of each ``make`` target, from ``/usr/bin/time -v``, with other runs beside it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
     - Peak memory
   * - synthesis (run r07)
     - 4
     - 8.0 min
     - 0.8 GB
   * - floorplan
     - 4
     - 2.3 min
     - 1.1 GB
   * - place, with its reports
     - 4
     - 17.7 min
     - 2.0 GB
   * - clock tree and its repair, with reports
     - 4
     - 12.0 min
     - 2.1 GB
   * - global route and its repair, with reports
     - 8
     - 31.6 min
     - 3.4 GB
   * - detailed route and fill, with reports
     - 10
     - 143.8 min
     - 38.4 GB
   * - post-route repair: extraction and repair (its route stopped)
     - 6
     - 4.5 min
     - not measured
   * - final database, GDS and reports
     - 8
     - 13.0 min
     - 3.7 GB
   * - whole sign-off run (``-j 8``)
     - 8 checks at once
     - 39 min
     - not measured
   * - 880 MHz timing of the frozen database, 4 sessions, and the round's repair
     - 4
     - 13 min
     - not measured

From these, ``make signoff`` would take about 4 h 50 min up to the 850 MHz sign-off and its final checks, with the post-route repair's route (about 40 minutes when a net changes) on top.
The 880 MHz round without a route, its final database, its sign-off run and the two sets of hand-off views add about 2 hours in sequence.
Run side by side with the 850 MHz sign-off, as memory allows when no router runs, they would bring the release run to about 6 hours.
The router needed 33 GB within minutes for 524 changed nets, as for the whole die, so nothing large can run beside any route.

