Releases
========

A release is a commit whose one ``make signoff`` from a clean checkout signed off both databases.
Each release below gives its commit, that run and its record in ``runs/``, its figures as that run read them, and what it closed and left open.
You can rebuild a release with ``make signoff`` in a clean checkout of its commit.

Release 1.2
-----------

Release 1.2 is in preparation on main and has not been signed off.
Its RTL is frozen at ``6dbe617``.
It gates each SRAM pair's clocks by its port enables and holds the idle ports' inputs, lets a stream that falls behind at full rate catch up with eight credits, joined entries and the lead's pair, takes a register write one ``hclk`` cycle after its data phase and only out of reset, adds spare-cell groups for metal-only fixes, gives the nets above the clock gates a spacing rule, and times the ``shift`` mode with ``scan_en``'s 1 held on the scan flops' SE pins.
Its release run, run r27 (``runs/r27_release_run.rst``), reached the detailed route, with setup at SS of -18.7 ps after the global route on stream 0's predictor read from its SRAM.
Run r18 (``runs/r18_release12_candidate.rst``) built an 850 MHz database of an earlier RTL, ``90efeb1``: sign-off power 75.15 mW on the sign-off workload and 39.39 mW in the idle window, 2.32 mW of it in the macros (estimates), with 1,044 spare cells within 14.8 um of every cell.
Its ``clk`` register skew of 64.6 ps at SS and three tree pins up to 94.5 ps fail the clock tree check, and its 880 MHz round was not run.

Release 1.1
-----------

Release 1.1 is commit ``bbb33c3``.
It redesigns the core clock tree from release 1.0's placement and takes the hold buffers, cells and margin that the tree recovers, on both databases.
It changes no RTL, which is frozen at ``c5aa8fd`` (Specification, RTL freeze).

Run r16 is its one ``make signoff`` from a clean checkout, run without a stop and recorded with each step's time and peak memory in ``runs/r16_signoff.rst``.
It built the 850 MHz database and signed it off with SIGNOFF PASS (28 passed, none failed), and the project's final checks passed 9 of 9 steps on it (final check, four-state check, scan shift, hold buffer count and clock tree check, with their bad cases).
Its 880 MHz database, made by ECO round 1 on a copy of the 850 MHz one (4 slew buffers, 0.004% of the instances, change list ``eco/round1_changes.txt``), has SIGNOFF PASS of ``signoff/trace_compressor_eco.toml`` (29 passed), and its final checks passed 9 of 9 steps with the macros held to the 850 MHz database.
The run wrote the hand-off views of both databases and ended ``signoff: every step passed`` after 5 h 06 min, with ``signoff/pending`` empty.
The README's table gives release 1.1's figures against every target.

Runs r11 to r15 record the tree work and the candidates before it (``runs/r11_clock_tree.rst``, ``runs/r12_balanced_tree.rst``, ``runs/r13_signoff.rst``, ``runs/r14_signoff.rst`` and ``runs/r15_signoff.rst``).
On run r11's final database the clock tree check and the hold buffer count failed (61.4 ps of skew, 20 pins up to 74.0 ps, 3,094 hold buffers).
On the signed-off 850 MHz databases of runs r14, r15 and r16 both passed (2,005 hold buffers, 48.6 ps of ``clk`` register skew at SS, worst tree pin 52.3 ps at SS), and on their 880 MHz databases the skew was 49.3 ps.
The bad cases of both checks in ``tests/cases`` fail on the figure that each breaks.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r10; r17)
     - Run r15
     - Release 1.1 (r16)
     - Target
   * - ``clk`` register skew at SS on the final database (``scripts/check_clock_tree.py``)
     - 64.2 ps (TT 48.1 ps, FF 42.7 ps)
     - 48.6 ps
     - 48.6 ps (TT 43.2 ps, FF 40.0 ps); 880 MHz database 49.3 ps
     - at most 50 ps on the routed database
   * - Worst tree pin at SS, TT and FF, final database (``scripts/check_clock_tree.py``)
     - 95.5 ps, 90.3 ps, 88.3 ps (``clk``, 73 pins over 60 ps at SS; ``hclk`` 80.8 ps at SS)
     - 52.3 ps, 47.4 ps, 46.5 ps
     - 52.3 ps, 47.4 ps, 46.5 ps (``clk``; ``hclk`` 47.1 ps at SS)
     - at most 60 ps at every corner and mode
   * - Hold buffers, final database (``scripts/count_cells.py``)
     - 5,109
     - 2,005
     - 2,005
     - at most 2,550
   * - Placed cells, final database
     - 105,929
     - 102,929
     - 102,929
     - fewer than 105,929
   * - Clock tree buffers and dummy loads, final database (``scripts/count_cells.py``)
     - 1,907 and 1,396
     - 1,932 and 1,396
     - 1,932 and 1,396
     -
   * - Setup at SS, sign-off ``slack``
     - +33.9 ps
     - +34.7 ps
     - +34.3 ps
     - no worse than +33.9 ps
   * - Hold at SS and FF, sign-off (``func``; ``shift``)
     - +18.9 ps, +1.4 ps
     - +26.8 ps, +6.4 ps; +20.1 ps, +6.4 ps
     - +26.8 ps, +6.4 ps; +19.5 ps, +6.4 ps
     - at least 0
   * - Power at TT on the sign-off workload, and the clock network's share (sign-off ``power``, estimates)
     - 92.37 mW, 12.31 mW
     - 92.31 mW, 12.56 mW
     - 92.31 mW, 12.56 mW
     - no higher than 92.4 mW
   * - 880 MHz database: setup at SS, round share (sign-off ``slack``, ``scripts/eco_count.py``)
     - +16.9 ps, 0 of 105,929 instances
     - +9.3 ps (an SRAM read path, an estimate), 4 of 102,929 instances
     - +9.3 ps (an SRAM read path, an estimate), 4 of 102,929 instances
     - signed off; each round at most 3%, all at most 6%

Release 1.0's clock tree, tree cell and clock network power figures are of its final database rebuilt from ``4892762`` in run r17 (``runs/r17_release10_rebuild.rst``), which came out equal to run r10 in every flow figure, in its cell count and in its sign-off power (92.375 mW).
Release 1.1's clock network takes 0.25 mW more than release 1.0's (1,932 tree buffers against 1,907, every tree pin under 60 ps), and the 3,104 hold buffers that it no longer needs save 0.32 mW.
Run r15's 880 MHz sign-off figures are from its sign-off run again on its own.
Power and the IR drop rest on the typical-only SRAM view and are estimates.

Closed
~~~~~~

* One ``make signoff`` of ``bbb33c3`` from a clean checkout ended in SIGNOFF PASS for ``trace_compressor`` and ``trace_compressor_eco``, with the final checks, the clock tree check and the hold buffer count passing on both databases (run r16), and the 850 MHz and 880 MHz sign-offs now run one after the other.
* The SDCs limit the clock path slew to 60 ps, and ``make final-checks`` measures the trees at every corner and mode and counts the hold buffers, each check with its bad cases.
* The tree stage balances the ungated registers of ``clk`` against the stream branches (``flow/clock_balance.tcl``) and hangs the SRAMs again afterwards, and the global route repairs clock slew on its own routes (``flow/grt_clock_repair.tcl``).
* The hold repair may use the HB delay cells, which took the hold buffers from 3,094 (run r11) to 2,005 (runs r14 to r16).
* The scan chains are ordered by clock leaf at the tree stage, and a hop over 30 um starts with a buffer. A repeater that also feeds the function stays on its flop (``equiv`` 6 of 6 on runs r14 to r16).
* The tree stage runs its setup repair twice, since the first pass ends at its iteration limit on scan-enable pins that sign-off does not time. Setup at SS was +34.8 ps on run r14 and +34.7 ps on run r15, against +28.4 ps on run r13.
* The ECO round's slew repair runs in every round, clear of RSZ-0074. On the rounds of runs r14 to r16 it added 4 buffers on 2 nets.
* A whole trial round ran on a copy of run r16's 850 MHz database (release 1.1, commit ``bbb33c3``, round scripts of ``1b156b6``), timed at 920 MHz with a 260 ps data slew limit, so that each repair had work (``runs/eco_trial.rst``).
  Setup at SS went from -36.7 to +4.3 ps on the final extraction, and the 45 slew violations at SS fell to 0. The hold repair added 1 buffer, and hold at FF ended at +7.6 ps. The slew repair added 57 buffers on 40 nets.
  The round touched 137 instances (0.13%, limit 3%) and routed with no violation in 29 minutes at 38.3 GB. The change list was written, ``eco_count`` passed with its bad case failing, and ``equiv`` passed 6 of 6.
  The timing figures rest on the typical-only SRAM view and are estimates. No sign-off beyond ``equiv`` ran on the trial database.
* Release 1.0 rebuilt from ``4892762`` (run r17) equals run r10 in every flow figure, its 105,929 cells and its sign-off power of 92.375 mW. Its clock network takes 12.31 mW, against release 1.1's 12.56 mW. On its final database the release 1.1 checks read 64.2 ps of ``clk`` register skew at SS, 73 tree pins over 60 ps (up to 95.5 ps) and 5,109 hold buffers, and fail as expected.
* ``flow/unit_image.py`` draws the routed units and macros with a legend. The README's picture is run r16's routed database (release 1.1), and ``runs/routed.png`` stays release 1.0's routed view.

Open
~~~~

* The target names the clock-gate latches with the registers. A gate's own clock pin leads its registers by its branch's delay, about 200 ps at SS, so the check judges the registers and reports each gate's lead.
* The SRAM clock pins of the final databases of runs r14 to r16 lie from 24.4 ps ahead to 10.8 ps behind the registers that feed them, against the intended 20 ps ahead (release 1.0, run r17: from 45.5 to 0.6 ps ahead).
* The ``clk`` register skew at SS, 48.6 ps on the 850 MHz databases of runs r14 to r16 and 49.3 ps on the 880 MHz databases of runs r15 and r16, is 1.4 and 0.7 ps inside the target (run r13: 43.3 ps).
  The 5.3 ps between the two runs is set above the clock gates. The net that feeds the gated part of the tree carries 4.0 fF more coupling in run r14's extraction, which makes every stream branch about 5 ps later (``runs/r14_signoff.rst``, Own checks).
  A spacing rule on the top of the tree had not been tried when release 1.1 was built.
* The main route of runs r14 to r16 left one M6 spacing marker beside the same column of ``VSS`` via-stack pads near the middle of the core, and in each the post-route route cleared it.
  Each pad, 0.168 x 0.054 um, sits between two M6 tracks and stands 0.053 um from the tracks beside it where the technology asks 0.072 um, so it closes four tracks over its length (``runs/r16_signoff.rst``, Flow).
  The main route now only reports its residue (route stage 72.5 minutes in run r16, against 129.6 with two residue rounds in run r15). The pads themselves are unchanged.

Release 1.0
-----------

Release 1.0 is commit ``4892762``.
Run r10 is its ``make signoff`` from a clean checkout, and ``runs/r09_release.rst`` records it with its stage times and verdicts.
Both databases were built from the frozen RTL ``c5aa8fd``, and both ended in SIGNOFF PASS.
On run r10 the final checks passed 5 of 5 on each database: the final check, its bad cases, the four-state check on ``6_final.v``, and the scan shift through all 16 chains (15,939 flops) with its bad case.
The hand-off views of both databases are in ``build/handoff/base`` and ``build/handoff/eco880`` after ``make signoff`` or ``make handoff``, and the integration notes describe them.

Release 1.0 was signed off before the clock tree check and the hold buffer count existed.
Run r17 rebuilt its 850 MHz database from a clean clone of ``4892762`` (``runs/r17_release10_rebuild.rst``), equal to run r10 in every flow figure, and both checks fail on it (64.2 ps of ``clk`` register skew at SS, 73 tree pins over 60 ps up to 95.5 ps, 5,109 hold buffers).

Figures
~~~~~~~

Every figure is from run r10 (``make signoff`` of ``4892762``), read from the sign-off command's reports in ``build/signoff/trace_compressor_base`` and ``build/signoff/trace_compressor_eco`` and from the project's own checks.
The 880 MHz database is the 850 MHz database after ECO round 1, which touched no instance, timed and signed off at 1136.36 ps.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - 850 MHz database
     - 880 MHz database
   * - Core clock
     - 850 MHz, then 880 MHz; SS 0.63 V 100 C, 5% OCV
     - setup +33.9 ps at SS (sign-off ``slack``)
     - setup +16.9 ps at SS
   * - Hold at SS and FF
     - no violation
     - func +18.9 ps SS, +1.4 ps FF; shift +14.3 ps SS, +1.4 ps FF
     - the same
   * - Slew, capacitance
     - Liberty limits
     - worst 285.4 ps (limit 320 ps), 17.43 fF (limit 23.04 fF)
     - the same
   * - Port budgets and skew
     - taps 45%, ATB 65%, AHB 2.0 ns; port registers within 5%
     - pass; ``clk`` port registers within 25.4 ps of the mean at SS (limit 58.8 ps)
     - pass; within 25.4 ps (limit 56.8 ps)
   * - Clock tree
     - clock-pin slew at most 60 ps at TT
     - 29.3 ps
     - 29.3 ps, tree frozen
   * - Throughput
     - at least 6,000 headers per 1,000 cycles
     - 6,000 (``FIGURE headers_per_kcycle``)
     - 6,000
   * - Latency tap to ATB
     - at most 12 cycles at full rate
     - 11
     - 11
   * - Bench, coverage, mutants
     - every run passes; 90% lines and branches; 85% and 70% of mutants
     - 16 of 16 items; 100% and 100%; 29 of 30 and 20 of 20
     - the same
   * - Bench on netlists
     - every run passes
     - 24 of 24 (``gatesim``)
     - 24 of 24
   * - Equivalence
     - proved
     - ``equiv`` passes; ``rtl`` proves 16,268 of 16,299 next states, 31 compare points rest on 20,000 random cycles
     - ``equiv`` proves it equal to the frozen 850 MHz netlist; ``rtl`` as at 850 MHz
   * - Cells
     - about 50,000 planned, corrected to 100,000
     - 105,929 placed cells (5,109 hold buffers, 3,265 tree cells); 90,680 counted by sign-off, buffers and ties aside
     - 105,929
   * - SLVT share
     - at most 25% (plan under 15%)
     - 0% (LVT 24,768 of 105,929)
     - 0%
   * - Outline
     - 2:1 at 52% starting utilization; die at most 39,700 um2
     - core 272.16 x 136.08 um, die 280.80 x 140.40 um (2.000), 39,424 um2
     - frozen
   * - Layers
     - signal M1 to M7, power M8 and M9
     - signal wires M1 to M7; M9 straps at 5.4 um, M8 via pads only, rails M1 and M2
     - frozen
   * - DRC, LVS, routing
     - clean
     - drc deck on 87 of 435 windows, no judged marker; lvs 7 of 7; routing 0 violations, 0 opens, 0 shorts
     - the same
   * - Static IR drop
     - 2% per rail
     - 0.93% at 92.4 mW (an estimate on the typical-only SRAM view)
     - 0.96% at 95.2 mW (an estimate)
   * - ECO rounds
     - each at most 3% of the instances, together 6%
     -
     - round 1: 0 of 105,929 instances touched (0.00%)

Closed
~~~~~~

* The 850 MHz database has SIGNOFF PASS in ``func`` and ``shift`` at SS, TT and FF, and passes the final checks.
* The 880 MHz database has SIGNOFF PASS of ``signoff/trace_compressor_eco.toml``, the round count within 3% and 6%, and the final checks with the macros held to the 850 MHz database.
* The hand-off views of both databases are built by make.

Open
~~~~

None of these fails a check.

* The SRAM has only a typical timing view, so SRAM timing, power and IR drop are estimates.
* ``drc`` judges 87 of the die's 435 windows, and ``lvs`` extracts no device, since the kit has no LVS deck.
* 31 compare points of ``rtl`` rest on random cycles.
* Mutant 27 (``rtl/token_selector.sv:358``) survives, since it shows only after a reset shorter than the required 8 cycles.
* The clock skew inside each gated branch, 60 to 94 ps, costs the worst ``clk`` path about 68 ps.
* The router needs about 38 GB even for a few changed nets, so no other large job can run beside a route.
