ECO round trial: RSZ-0074 reproduced and fixed, and a round with work to do
===========================================================================

The 880 MHz round of release 1.0 touched no instance, so its slew repair, which ``eco/repair.tcl`` then ran only on a violation, had stopped once with RSZ-0074 (run r08) and never run since.
This trial runs the round's scripts on a copy of run r11's final database, timed at 920 MHz (``tests/cases/func_920_trial.sdc``), where it fails setup.
The release 1.1 database was being built at the time, so the trial uses the newest routed database there was.
The last section below runs a whole round on a copy of the release 1.1 database (run r16).
Each is a trial only, and no deliverable comes from it.

Reproduction and cause
----------------------

With ``repair_design`` run in every round, the first trial stopped as run r08 had, with no slew or capacitance violation to repair::

    [INFO FLW-0984] eco_repair: 0 slew and capacitance violations after the timing repair
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_126711_/Y' and net '_067133_' at grid (241965, 93765): found route to 1 pins, expected 2

Once the global router holds the nets (``global_route -start_incremental``, which the resizes need), ``repair_design`` builds each net's buffer tree from its global route.
A routed database gives the router no global route to hold: ``global_route`` on it routes 0 nets, since every net has wires.
A whole ``global_route`` ahead of the repair therefore changed nothing, and the second trial stopped the same way.

Fix
---

After placement estimates, ``repair_design`` builds its trees from Steiner trees instead.
A third trial on the estimates alone passed, but judged slew on them: it found 2 violations that the extracted wires do not show and added 4 buffers.
``eco/repair.tcl`` therefore estimates placement parasitics and then reads the extracted wires again over them, so that the repair builds from Steiner trees and judges on extracted wires, and it runs in every round.
In the fourth trial, the round below, ``repair_design`` visited every net and changed none.

The third trial's route stopped on the four nets that its repair had added::

    [ERROR FLW-0995] eco_route: 4 changed nets have no global route

Nets created in the repair's own session stay without a route in the incremental global route of ``eco/route.tcl``.
A whole ``global_route`` after it routes exactly the nets without wires, and the route then passed with no violation.

Trial round
-----------

The round ran with the Vt swap and sizing sequence (``ECO880_SETUP_SEQUENCE=vt_swap,sizeup``) and a hold margin of 5 ps, so that the hold repair also had work::

    make -f mk/eco.mk eco880-start eco880-repair ECO880_VARIANT=ecotrial2 ECO880_SDC=tests/cases/func_920_trial.sdc \
      ECO880_SETUP_SEQUENCE=vt_swap,sizeup ECO880_HOLD_MARGIN=5

followed by ``eco880-timing``, ``eco880-route``, ``eco880-final``, ``eco880-changes`` and ``eco880-count`` with the same settings (``ECO880_LISTS`` naming the trial's change list), and ``signoff run signoff/trace_compressor_eco.toml --only equiv -D variant=ecotrial2``.

.. list-table::
   :header-rows: 1

   * - Figure at 920 MHz
     - Start
     - Repaired, start's wires
     - Final, extracted
   * - setup at SS (``func``)
     - -44.6 ps, 51 failing endpoints
     - +5.1 ps
     - +3.0 ps
   * - hold at FF (``func``, ``shift``)
     - +1.8 ps, +8.0 ps
     - +5.0 ps, +8.0 ps
     - +5.0 ps, +8.0 ps
   * - slew and capacitance violations
     - 0
     - 0
     - 0

The repair swapped 54 cells to SLVT, resized 2 and added 18 ``HB4xp67`` hold buffers, 74 of the 3,119 instances that the round may touch.
The route of the 193 changed nets took 24 minutes at a peak of 40.5 GB and ended with no violation.
The change list, the count and the proof::

    change_list: SLVT 55 of 103999 cells (0.05%), 0 macros touched
    eco_count: round 1 touched 0.07% of the frozen cells, limit 3%
    eco_count: PASS
    eco_count: the bad case failed on the round limit, as it must
    PASS  equiv        6 of 6 items passed, 41 s

Re-reading the extracted wires warned on 72 pins (STA-1651) whose nets the hold buffers had split, whose new parts keep their placement estimates.
The trial ran on run r11's database, not on the release 1.1 database, and the slew repair found nothing to repair on it.

Repair steps on run r14's database
----------------------------------

The trial above found no slew to repair, so a second set of trial constraints, ``tests/cases/func_920_slew_trial.sdc``, adds a data slew limit of 260 ps to the 920 MHz constraints (the Liberty limit is 320 ps).
On run r14's 850 MHz database at SS, ``runs/probes/trial_slew_limits.tcl`` counted 0 pins over 300 ps, 21 over 280 ps, 45 over 260 ps, 224 over 240 ps and 3,019 over 200 ps.
The round's first four steps ran on a copy of that database (variant ``ecotrial3r14``, ``ECO880_SETUP_SEQUENCE=vt_swap,sizeup``, ``ECO880_HOLD_MARGIN=5``): ``eco880-start``, ``eco880-timing ECO880_STAGE=start``, ``eco880-repair`` and ``eco880-timing ECO880_STAGE=placed``.
The route, final database, change list, count and ``equiv`` did not run on it, since the next ``make signoff`` held the machine's memory.

Each of the three repairs had work, and the round stayed far inside its limit::

    [INFO FLW-0980] eco_repair: before_setup_wns_ps -36.7
    [INFO FLW-0981] eco_repair: after setup repair, 75 instances touched of 3087 allowed (touched 75 added 0 resized 5 swapped 70 moved 0 removed 0)
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO FLW-0981] eco_repair: after hold repair, 76 instances touched of 3087 allowed (touched 76 added 1 resized 5 swapped 70 moved 0 removed 0)
    [INFO FLW-0984] eco_repair: 45 slew and capacitance violations after the timing repair
    [INFO RSZ-0038] Inserted 57 buffers in 40 nets.
    [INFO FLW-0981] eco_repair: after legalization, 138 instances touched of 3087 allowed (touched 138 added 58 resized 10 swapped 70 moved 1 removed 0)
    [INFO FLW-0980] eco_repair: after_setup_wns_ps 5.1

The repair's own session then read no slew or capacitance violation, but the timing of the repaired database on the start's extracted wires read 10 slew violations at SS in ``func``.
That session warned on 964 pins of the start's extraction (STA-1651) that are no longer on the net the extraction names, the nets that the repair split.
Read as it was written, each split net keeps its whole extracted wire, so its driver would see its old load; that is a reading of the warnings, not a measurement, and the extraction of a routed round decides it.
Setup on the start's wires read +5.1 ps at SS, hold +6.4 ps at FF in both modes.

Whole round on the release 1.1 database (run r16)
-------------------------------------------------

The whole round ran on a copy of run r16's 850 MHz database (commit bbb33c3, release 1.1), variant ``ecotrial3``, with ``tests/cases/func_920_slew_trial.sdc`` (920 MHz, data slew limit 260 ps), ``ECO880_SETUP_SEQUENCE=vt_swap,sizeup`` and ``ECO880_HOLD_MARGIN=8``.
The steps were ``eco880-start``, ``eco880-timing ECO880_STAGE=start``, ``eco880-repair``, ``eco880-timing ECO880_STAGE=placed``, ``eco880-route``, ``eco880-final``, ``eco880-timing ECO880_STAGE=final``, ``eco880-changes ECO880_STAGE=final``, then ``eco880-count`` with ``ECO880_LISTS`` naming the trial's change list, and ``signoff run signoff/trace_compressor_eco.toml --only equiv -D variant=ecotrial3``.
Nothing else ran on the machine meanwhile.

.. list-table::
   :header-rows: 1

   * - Figure at 920 MHz
     - Start
     - Repaired, start's wires
     - Final, extracted
   * - setup at SS (``func``)
     - -36.7 ps, TNS -1,065.1 ps
     - +5.3 ps
     - +4.3 ps
   * - hold at SS (``func``, ``shift``)
     - +26.8 ps, +29.5 ps
     - +26.8 ps, +29.5 ps
     - +26.8 ps, +29.3 ps
   * - hold at FF (``func``, ``shift``)
     - +6.4 ps, +6.4 ps
     - +6.4 ps, +6.4 ps
     - +7.6 ps, +7.6 ps
   * - slew violations over 260 ps at SS (``func``)
     - 45
     - 10
     - 0
   * - capacitance violations
     - 0
     - 0
     - 0

Each of the three repairs had work::

    [INFO FLW-0981] eco_repair: after setup repair, 74 instances touched of 3087 allowed (touched 74 added 0 resized 5 swapped 69 moved 0 removed 0)
    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    [INFO FLW-0981] eco_repair: after hold repair, 75 instances touched of 3087 allowed (touched 75 added 1 resized 5 swapped 69 moved 0 removed 0)
    [INFO FLW-0984] eco_repair: 45 slew and capacitance violations after the timing repair
    [INFO RSZ-0038] Inserted 57 buffers in 40 nets.
    [INFO FLW-0981] eco_repair: after legalization, 137 instances touched of 3087 allowed (touched 137 added 58 resized 10 swapped 69 moved 1 removed 0)

The setup repair's SLVT swaps brought the hold slack of ``g_stream[2].u_predictor.u_sram_lo.u_macro/wdata_in[5]`` down to 1.9 ps in the repair's session, and the hold repair added one ``HB4xp67`` there.
The worst hold endpoint at FF, ``u_buffer.u_sram_hi.u_macro/wdata_in[41]``, read 6.4 ps at the start, the same after the repair and 7.6 ps on the final extraction, so it stayed under the 8 ps margin and got no buffer; the repair's log lists its final worst endpoint at 8.4 ps and does not name that pin.
The 10 slew violations that the repaired database showed on the start's wires are gone on the final extraction, as the reading of the STA-1651 warnings in the section above expected.

The repair, the route and the final database::

    [INFO FLW-0993] eco_route: 68 instances and 313 nets to route again
    [INFO FLW-0994] eco_route: 49 wires removed, 57 changed nets without guides
    [INFO FLW-0987] eco_route: 0 changed nets without guides after a whole global route
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Peak memory
   * - ``eco880-timing`` (start, four corner and mode sessions)
     - 1 min 20 s
     - 2.2 GB
   * - ``eco880-repair``
     - 4 min 04 s
     - 4.6 GB
   * - ``eco880-route``
     - 29 min 14 s (detailed route 25 min 03 s)
     - 38.3 GB
   * - ``eco880-final``
     - 6 min 23 s
     - 3.9 GB

The change list, the count and the proof::

    change_list: SLVT 80 of 102987 cells (0.08%), 0 macros touched
    eco_count: round 1 touched 0.13% of the frozen cells, limit 3%
    eco_count: all 1 rounds touched 137, 0.13% of 102929, limit 6%
    eco_count: PASS
    eco_count: the bad case failed on the round limit, as it must
    PASS  equiv        6 of 6 items passed, 33 s

The 58 added cells are 57 slew buffers (13 ``BUFx16f``, 24 ``BUFx4f``, 8 ``BUFx6f``, 10 ``BUFx3`` and 2 ``BUFx2``) and the one hold buffer.
The trial's SRAM timing uses the typical-only SRAM view, so its setup and hold figures at SS and FF are estimates.
No sign-off ran on the trial's database beyond ``equiv``.
