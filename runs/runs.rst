Runs
====

Each row is one run of the flow on the whole design at 850 MHz.
Run r03, the bench, coverage and mutant checks, has a record of its own.
Slack is the worst setup slack of ``clk`` at SS with placement parasitics and ideal clocks unless the stage says otherwise.
A record of each run that decided something is beside this table.
``runs/signoff.csv`` holds the figures of the last sign-off run of each configuration made with ``--record`` (run r16 for both), written by the sign-off command.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - r01
     - first complete RTL, before the first RTL commit
     - first resize after global placement
     - -500
     - not read
     - not run
     - GRT not run
     - not run
     - 98,500 instances
     - 16,103 (synthesis)
   * - r02
     - ``ae2300c``
     - detailed placement and repair
     - +44.5
     - 0
     - -8.0 (ideal clocks)
     - GRT not run
     - not run
     - 97,226
     - 14,016
   * - r04
     - between ``47010c3`` and ``ae2300c``
     - global route
     - +15.3 (global-route parasitics)
     - 0
     - +14.6 SS, +8.5 FF
     - 0
     - not run
     - 107,809
     - 15,033
   * - r05
     - ``c5aa8fd``
     - GDS; whole sign-off run, SIGNOFF FAIL (drc, exceptions; rtl, slack, electrical open)
     - -35.8 (extracted, SS)
     - -0.166
     - -1.8 SS, -10.0 FF (extracted)
     - 0
     - 0 router markers after pass 8 (43,558 after pass 0); sign-off drc 421 markers in M7.W.2 and M5.W.3 (84 of 420 windows)
     - 108,670
     - 15,155
   * - r06
     - ``c5aa8fd``, the post-route repair of r05's routed database
     - GDS; sign-off by group, no drc or rtl
     - +15.6 (extracted, SS)
     - 0
     - +21.7 SS, +4.3 FF (extracted)
     - 0 (incremental)
     - 0 router markers after pass 4 (1,807 after pass 0)
     - 109,344
     - 15,205
   * - r07
     - ``c5aa8fd``, synthesis of ``2eac7d9``, flow of ``a830a9a``
     - global route, no repair (the comparison base of run r08)
     - -76.2 (global-route parasitics)
     - not read
     - +16.9 SS after the clock tree
     - 0
     - not run
     - 108,959 (8,229 hold buffers)
     - 15,303
   * - r08
     - ``c5aa8fd``, synthesis of r07, flow of ``3f9926e``
     - GDS without the post-route repair; whole sign-off run, SIGNOFF FAIL (electrical: 1 pin 0.2 ps over the slew limit)
     - +34.4 (sign-off, SS)
     - 0
     - +18.4 SS, +1.5 FF (sign-off)
     - 0
     - 0 router markers after pass 6 (33,276 after pass 0); sign-off drc with no judged marker
     - 105,922 (5,109 hold buffers)
     - 15,082
   * - r09
     - ``c5aa8fd``, ``make signoff`` from a clean checkout of ``380d9d8``
     - both databases and their views; 850 MHz SIGNOFF PASS; 880 MHz SIGNOFF FAIL on power and ir (workload at the 850 MHz period)
     - +33.9 (sign-off, SS); +16.9 at 880 MHz
     - 0
     - +18.9 SS, +1.4 FF (sign-off)
     - 0
     - 0 router markers (33,276 after pass 0); sign-off drc with no judged marker
     - 105,929 (5,109 hold buffers)
     - 15,083
   * - r10
     - ``c5aa8fd``, ``make signoff`` from a clean checkout of ``4892762`` (release 1.0)
     - both databases and their views; SIGNOFF PASS at 850 MHz and at 880 MHz
     - +33.9 (sign-off, SS); +16.9 at 880 MHz
     - 0
     - +18.9 SS, +1.4 FF (sign-off)
     - 0
     - 0 router markers (33,276 after pass 0); sign-off drc with no judged marker
     - 105,929 (5,109 hold buffers)
     - 15,083
   * - r11
     - ``c5aa8fd``, commit ``85efc55`` from release 1.0's placement (clock slew repair, scan order by leaf), post-route route of ``bbc1f44``
     - final database and GDS; own clock tree and hold buffer checks FAIL; no sign-off run
     - +31.3 (flow report, final, SS)
     - 0
     - +15.2 SS, +1.8 FF (flow report, final)
     - 0
     - 0 router markers (21,862 after pass 0); the post-route route stopped on DRT-1231 and ran again
     - 103,981 (3,094 hold buffers)
     - not read
   * - r12
     - ``c5aa8fd``, commit ``015e97f`` from release 1.0's placement (ungated branch balanced, HB delay cells for hold, scan hop buffers, clock slew repair on global routes)
     - global route; own clock tree check at SS passes at the tree stage (33.9 ps) and at global route (37.8 ps)
     - +13.2 (global-route parasitics)
     - 0
     - +19.0 SS, +2.2 FF (global route)
     - 0
     - not run
     - 102,621 (1,682 hold buffers)
     - not read
   * - r13
     - ``c5aa8fd``, ``make signoff`` from a clean checkout of ``cbc52a5``
     - 850 MHz database and its views; SIGNOFF FAIL on ``equiv``, ``rtl`` and ``gatesim`` (a scan repeater, fixed in ``a0a0725``); own final checks pass; the 880 MHz chain stopped
     - +28.4 (sign-off, SS)
     - 0
     - +27.4 SS, +6.1 FF (sign-off)
     - 0
     - 0 router markers (32,853 after pass 0); sign-off drc with no judged marker
     - 102,878 (1,939 hold buffers)
     - 14,934
   * - r14
     - ``c5aa8fd``, ``make signoff`` from a clean checkout of ``664f199`` (second setup pass at the tree stage), stopped and resumed twice in the same clone
     - 850 MHz database: SIGNOFF PASS, own final checks 9 of 9; 880 MHz database by round 1 (4 instances): SIGNOFF PASS
     - +34.8 (sign-off, SS)
     - 0
     - +26.8 SS, +6.4 FF (sign-off)
     - 0
     - 0 router markers (33,334 after pass 0; one M6 marker from the 8th to the 64th iteration, cleared by the post-route route); sign-off drc with no judged marker
     - 102,929 (2,005 hold buffers)
     - 14,939
   * - r15
     - ``c5aa8fd``, one ``make signoff`` from a clean checkout of ``3785f02`` (route residue), without a stop
     - 850 MHz database: SIGNOFF PASS, own final checks 9 of 9; 880 MHz database by round 1 (4 instances): own final checks 9 of 9, sign-off killed out of memory beside the 850 MHz one, run again on its own: SIGNOFF PASS, 29 passed
     - +34.7 (sign-off, SS)
     - 0
     - +26.8 SS, +6.4 FF (sign-off)
     - 0
     - 0 router markers (one M6 marker left by the main route and its two residue rounds, cleared by the post-route route); sign-off drc with no judged marker
     - 102,929 (2,005 hold buffers)
     - 14,939
   * - r16
     - ``c5aa8fd``, one ``make signoff`` from a clean checkout of ``bbb33c3`` (release 1.1), without a stop
     - 850 MHz database: SIGNOFF PASS, 28 passed, own final checks 9 of 9; 880 MHz database by round 1 (4 instances): SIGNOFF PASS, 29 passed, own final checks 9 of 9; ``signoff: every step passed``
     - +34.3 (sign-off, SS)
     - 0
     - +26.8 SS, +6.4 FF (sign-off)
     - 0
     - 0 router markers (one M6 marker left by the main route, cleared by the post-route route); sign-off drc with no judged marker
     - 102,929 (2,005 hold buffers)
     - 14,939
   * - r17
     - ``c5aa8fd``, release 1.0 (``4892762``) rebuilt in a clean clone to its final database, for its clock network power and its final clock tree
     - 850 MHz database equal to run r10's; sign-off ``power`` alone: 92.375 mW, 12.31 mW in the clock network; the release 1.1 clock tree and hold buffer checks fail on it (64.2 ps, 73 pins over 60 ps, 5,109 hold buffers)
     - +27.2 (flow report, final database, SS)
     - 0
     - +18.9 SS, +1.4 FF (flow report)
     - 0
     - 0 router markers
     - 105,929 (5,109 hold buffers)
     - not read
   * - r18
     - ``90efeb1`` (SRAM clock gates and input hold), main stage by stage with spare cells, the SRAM gate hanging and the stream branch balance, for release 1.2
     - 850 MHz final database: sign-off 28 passed, ``record`` failed on release 1.1's recorded power (75.15 against 92.31 mW); own final checks passed but for the clock tree (64.6 ps of skew, 94.5 ps at a tree pin); 880 MHz round not run
     - +32.6 (sign-off, SS)
     - 0
     - +18.1 SS, +4.9 FF (sign-off)
     - 0
     - 0 router markers; sign-off drc with no judged marker
     - 104,951 (2,185 hold buffers, 1,044 spares)
     - 15,170
   * - r19
     - ``90efeb1``, run r18's routed database with the post-route repair, route and final stage again, trying the clock tree trim (variants r19p and r19t, flow ``9ce186a`` for r19t)
     - 850 MHz final database, flow report and clock tree check only: ``clk`` skew 49.4 ps (r19p) and 49.2 ps (r19t) at SS; slew target still failed on run r18's shared buffer; no sign-off run
     - +42.4 (r19p), +4.7 (r19t) (flow report, final database, SS)
     - 0
     - +20.6 SS, +5.3 FF (r19p); +25.8 SS, +9.2 FF (r19t) (flow report)
     - 0
     - 0 router markers (post-route route)
     - 105,208 (r19p; 2,314 hold buffers) and 105,499 (r19t; 2,363 hold buffers)
     - not read
   * - r20
     - ``f30bc0d`` (overflow token beside the heads, held register write), main stage by stage at ``b2264ec``
     - post-route repair and its route; no final database (record ``r21_full_rate_repair.rst``)
     - +19.8 (global route, SS); +3.5 after the post-route clock trim (repair estimate)
     - 0
     - +17.3 SS (global route); +10.0 SS after the post-route repair
     - 0
     - 0 router markers
     - not read
     - 18,190 (synthesis)
   * - r21
     - ``89179ea`` (variant ``base``), then ``fdb3db2`` (variant ``r21b``): eight credits and FIFO entries, joined entries
     - ``base``: clock tree stage stopped at -54.7 ps in its repair; ``r21b``: detailed route, stopped in its third pass (5,636 violations after the second)
     - ``base``: -32.9 (placement); ``r21b``: +24.2 (global route, SS)
     - ``base``: -0.1 (placement); ``r21b``: 0
     - ``r21b``: +2.3 SS, -18.7 FF (global route)
     - 0 (``r21b``)
     - not run
     - 116,507 synthesized (``r21b``)
     - 20,017 (synthesis, ``r21b``)
   * - r22
     - ``93dd9c6`` (batch of two words less the residue), flow of ``59ad4a6`` (global route's slew repair), stage by stage as variant ``r22``
     - global route; detailed route stopped in its first pass (22,720 violations at 80%, 42.6 GB; record ``r22_two_word_batch.rst``)
     - +40.1 (placement); +2.6 (global route, SS)
     - 0
     - +11.9 SS, +3.4 FF (global route)
     - 0
     - not run
     - 130,082 synthesized; 137,050 after global route (2,246 hold buffers)
     - 21,382 (synthesis)
   * - g1
     - ``fdb3db2`` (variant ``r21b``'s clock tree), flow of ``59ad4a6``: global route again
     - global route only (record ``repair_trials.rst``)
     - +32.1 (global route, SS)
     - 0
     - +10.3 SS, +1.3 FF (global route)
     - 0
     - not run
     - not read
     - not read
   * - trim1
     - ``f30bc0d`` (run r20's routed database), flow of ``252e5a7``: post-route repair again, twice
     - post-route repair only, no route after it (record ``repair_trials.rst``)
     - +22.2 (repair estimate, SS)
     - not read
     - +23.3 SS, +10.0 FF (repair estimate)
     - not read
     - not run
     - not read
     - not read
   * - r23
     - ``3b2f542`` (lead pair, overflow token's room), ``make signoff`` from a clean clone
     - clock tree stage, stopped in its setup repair at -217.2 ps (record ``r23_pair.rst``)
     - -209.1 (placement, SS)
     - -8,477 (placement)
     - -6.0 (placement)
     - not run
     - not run
     - 143,769 synthesized; 148,876 placed
     - 22,750 (synthesis)
   * - r24
     - ``a3934d2`` (join decision in the selector's copy), ``make signoff`` from a clean clone
     - detailed route, stopped in its first pass (17,858 violations at 70%, 38.3 GB) (record ``r24_join_copy.rst``)
     - +28.6 (placement); +13.6 (clock tree, SS); +1.0 (global route, SS)
     - 0 (placement to global route)
     - -4.5 (placement); +19.7 SS, -1.0 FF (global route)
     - 0
     - not run
     - 144,831 synthesized; 147,338 placed
     - 22,862 (synthesis)
   * - r25
     - ``a3934d2``, ``make signoff`` from a clean clone of ``c92474e``
     - detailed route, stopped by the kernel for lack of memory at 47.9 GB in its first optimization iteration, then run again with a swap file (record ``r25_r26_route_memory.rst``)
     - +1.0 (global route, SS); +21.4 (detailed route, extracted, SS)
     - 0 (placement to detailed route)
     - +19.7 SS, -1.0 FF (global route); +14.9 SS, +0.2 FF (detailed route, extracted)
     - 0
     - 9 router markers after 20 iterations
     - 144,831 synthesized
     - 22,862 (synthesis)
   * - r26
     - ``6dbe617`` (the pair yields to a stream that is behind), ``make signoff`` from a clean clone of ``fc8df29``
     - detailed route started (record ``r25_r26_route_memory.rst``)
     - +14.5 (placement); -24.7 (clock tree, SS); -26.2 (global route, SS)
     - -0.026 (clock tree); -0.058 (global route)
     - -7.1 (placement); +19.8 SS, +7.4 FF (clock tree); +13.8 SS, +1.5 FF (global route)
     - 0
     - not run
     - 146,766 synthesized; 149,950 placed
     - 23,102 (synthesis)
   * - r27
     - ``6dbe617``, the stages of ``make signoff`` from a clean clone of ``a637fe3``
     - detailed route, not ended when recorded (5,246 violations after the second optimization iteration) (record ``r27_release_run.rst``)
     - +14.5 (placement); -24.7 (clock tree, SS); -18.7 (global route, SS)
     - -0.026 (clock tree); -0.054 (global route)
     - -7.1 (placement); +19.8 SS, +7.4 FF (clock tree); +12.4 SS, +5.3 FF (global route)
     - 0
     - not read
     - 146,766 synthesized; 149,950 placed; 156,399 after the global route
     - 23,102 (synthesis)
