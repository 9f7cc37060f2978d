# Trace compressor

The trace compressor watches the read and write address channels of four AXI4 monitor taps of an interconnect and turns every accepted header into a short hit or residual token, predicted from a per-ID context.
Eight streams are filtered, predicted and encoded, packed up to six tokens a cycle into 128-bit trace words, buffered in two SRAMs and sent on a 128-bit ATB master.
Software programs it over a 32-bit AHB-Lite slave on the debug fabric clock.
It is one flat ASAP7 block with 18 SRAM macros (`fakeregfile_128x64`), built for 850 MHz and moved to 880 MHz by timing ECO rounds on the routed 850 MHz database.

![Routed layout of run r16 (release 1.1, commit bbb33c3) by unit, drawn by flow/unit_image.py from 6_final.odb](runs/r16_units.png)

Release 1.1 is commit `bbb33c3`, and both its databases are **signed off**.
One `make signoff` from a clean checkout of `bbb33c3`, run without a stop (run r16, runs/r16_signoff.rst), built the 850 MHz database and ran the whole sign-off on it with SIGNOFF PASS (28 passed), ran the 880 MHz ECO round on a copy and ran the whole sign-off of that with SIGNOFF PASS (29 passed), ran the project's own final checks on both (9 of 9 steps each), and wrote the hand-off views of both; it ended `signoff: every step passed` after 5 h 06 min.
`signoff/pending` is empty.
Release 1.1 redesigns the core clock tree and takes the hold buffers, cells and margin that it recovers; it changes no RTL, which is frozen at `c5aa8fd` (Specification, RTL freeze). Its figures are in the section Release 1.1 below.
Release 1.0 is commit `4892762` (run r10, runs/r09_release.rst), and it stays buildable from its commit. The table below is release 1.0's.

## Targets and results

Every figure is from run r10 (`make signoff` of `4892762`): the sign-off command's reports in `build/signoff/trace_compressor_base` and `build/signoff/trace_compressor_eco`, and the project's own checks.
The 880 MHz database is the 850 MHz database after ECO round 1, which touched no instance, timed and signed off at 1136.36 ps.

| Target | Specification | 850 MHz database | 880 MHz database |
|---|---|---|---|
| Core clock | 850 MHz, then 880 MHz; SS 0.63 V 100 C, 5% OCV | setup +33.9 ps at SS (sign-off `slack`) | setup +16.9 ps at SS |
| Hold at SS and FF | no violation | func +18.9 ps SS, +1.4 ps FF; shift +14.3 ps SS, +1.4 ps FF | the same |
| Slew, capacitance | Liberty limits | worst 285.4 ps (limit 320 ps), 17.43 fF (limit 23.04 fF) | the same |
| Port budgets and skew | taps 45%, ATB 65%, AHB 2.0 ns; port registers within 5% | pass; `clk` port registers within 25.4 ps of the mean at SS (limit 58.8 ps) | pass; within 25.4 ps (limit 56.8 ps) |
| Clock tree | clock-pin slew at most 60 ps at TT | 29.3 ps | 29.3 ps, tree frozen |
| Throughput | at least 6,000 headers per 1,000 cycles | 6,000 (`FIGURE headers_per_kcycle`) | 6,000 |
| Latency tap to ATB | at most 12 cycles at full rate | 11 | 11 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 16 of 16 items; 100% and 100%; 29 of 30 and 20 of 20 | the same |
| Bench on netlists | every run passes | 24 of 24 (`gatesim`) | 24 of 24 |
| Equivalence | proved | `equiv` passes; `rtl` proves 16,268 of 16,299 next states, 31 compare points rest on 20,000 random cycles | `equiv` proves it equal to the frozen 850 MHz netlist; `rtl` as at 850 MHz |
| Cells | about 50,000 planned, corrected to 100,000 | 105,929 placed cells (5,109 hold buffers, 3,265 tree cells); 90,680 counted by sign-off, buffers and ties aside | 105,929 |
| SLVT share | at most 25% (plan under 15%) | 0% (LVT 24,768 of 105,929) | 0% |
| Outline | 2:1 at 52% starting utilization; die at most 39,700 um2 | core 272.16 x 136.08 um, die 280.80 x 140.40 um (2.000), 39,424 um2 | frozen |
| Layers | signal M1 to M7, power M8 and M9 | signal wires M1 to M7; M9 straps at 5.4 um, M8 via pads only, rails M1 and M2 | frozen |
| DRC, LVS, routing | clean | drc deck on 87 of 435 windows, no judged marker; lvs 7 of 7; routing 0 violations, 0 opens, 0 shorts | the same |
| Static IR drop | 2% per rail | 0.93% at 92.4 mW (an estimate on the typical-only SRAM view) | 0.96% at 95.2 mW (an estimate) |
| ECO rounds | each at most 3% of the instances, together 6% | | round 1: 0 of 105,929 instances touched (0.00%) |

## Using it

You need the machine's sign-off command `signoff`, which is the project's sign-off and the only judge of SIGNOFF PASS, and OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.
Only the ASAP7 kit of `$FLOW_HOME/platforms/asap7` is used, read in place.

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, `signoff run signoff/trace_compressor.toml --only lock,design,bench,coverage,mutants`, the four-state check on the RTL, synthesis, floorplan and global placement with the flow's own checks, `signoff run --early` on the placed database, and the floorplan and scan check.
It ends with a line `N passed, N failed`.

Other targets:

| Target | Does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow stages, each from the previous stage's saved database in `build/flow` |
| `make cts`, `make grt`, `make route`, `make final` | the later stages, with the settings of `flow/backend.mk` |
| `make postroute` | post-route repair of the routed database: extraction, LVT swaps of slow drivers, then slew, setup and hold repair where sign-off would fail, and the route of the changed nets, each in a session of its own (`flow/postroute_*.tcl`); a repair that changed no net writes `5_route.odb` itself |
| `make signoff` | the release run: every stage of the 850 MHz database, then the 880 MHz round (`eco880`) alone, since its router takes about 40 GB, then the 850 MHz `signoff-only` and after it the 880 MHz `eco880-signoff-only` and its views, one sign-off at a time since one takes up to 30 GiB, with the 850 MHz views beside them, each chain with its log in `build/signoff/`; each step's time and peak memory go to `build/signoff/steps_base.txt` |
| `make eco880` | one 880 MHz ECO round on a copy of the routed 850 MHz database (`eco/`): timing, Vt-swap repair held to 3% of the instances, route of changed nets, final database, change list `eco/roundN_changes.txt` and the round count (`scripts/eco_count.py`) |
| `make eco880-signoff-only`, `make eco880-handoff` | the whole sign-off run of the 880 MHz database (`signoff/trace_compressor_eco.toml`) with its final checks, and its hand-off views |
| `make signoff-only` | the whole `signoff run` and `final-checks` on the results as they stand; SIGNOFF OPEN passes while each miss is in `signoff/pending` |
| `make final-checks` | the final layout check, the four-state check on the final netlist, the scan shift on the final database, the hold buffer count and the clock tree check, each with its bad case |
| `make -f mk/signoff.mk clock-tree` | the clock tree check alone; `CLOCK_STAGE=4_cts CLOCK_PARASITICS=placement` measures the tree stage |
| `make handoff` | the hand-off views of both databases, each in `build/handoff/VARIANT`: GDS, netlist, SPEF per corner, resolved SDC per mode, abstract LEF and a Liberty model per corner; `make handoff-database` builds those of `FLOW_VARIANT` alone |
| `make -f mk/flow.mk pdn-trial` | the sign-off power and drop checks on a routed database whose grid is rebuilt at `PDN_STRAP_PITCH` |
| `FLOW_VARIANT=NAME` on any flow, check or sign-off target | works on the results of that variant in `build/flow/results/asap7/trace_compressor/NAME` (default `base`), such as a trial copy |
| `make four-state`, `make four-state-synth` | the four-state Icarus check on the RTL or the synthesized netlist |
| `make scan-shift` | the scan shift through all 16 chains of the latest placed or routed database |
| `make model-test` | the reference model, decoder and cycle model self-test |

`build/` holds every result and is never committed.
Each stage runs on a pinned thread count, so that a run repeats exactly: 4 threads from synthesis through the clock tree (`FLOW_CORES`), 8 for global route and the final stage, 10 for the detailed route and the post-route repair's route, and 6 for the post-route repair.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and the SRAM simulation model |
| `model/` | Python reference model, decoder and cycle model |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/`, `floorplan/`, `mk/` | ORFS configuration, Tcl hooks, Python floorplan, make fragments |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |

## Own checks

The project's own scripts cover what the sign-off command does not: the scan shift through every chain (`scripts/scan_shift_check.py`), the four-state simulation in which no control output is unknown after reset (`scripts/four_state_check.py`), the floorplan and scan targets (`scripts/check_floorplan.py`), the SLVT share, utilization, outline, routing and supply layers of the final database and, for an ECO database, its macro places against the frozen one (`scripts/check_final.py`), and the instance count of each ECO round against 3% and of all rounds against 6% (`scripts/eco_count.py`).
On run r10 the final checks passed 5 of 5 on each database: the final check, its bad cases, the four-state check on `6_final.v`, and the scan shift through all 16 chains (15,939 flops) with its bad case.
Each has been seen to fail on a bad input kept in `tests/cases/`.
Both modes' SDC limit the clock path slew to 60 ps, and `make final-checks` measures the clock trees of the final database at SS, TT and FF in `func` and `shift`, one session each (`scripts/clock_tree_report.tcl`): the latency of every register, clock-gate and SRAM clock pin, each gated branch, and the slew at every tree pin.
`scripts/check_clock_tree.py` fails where the `clk` register skew at SS is over 50 ps or a tree pin is over 60 ps, and `scripts/count_cells.py` fails a database with more than 2,550 hold buffers.
Release 1.0 (run r10) was signed off before these checks existed; on its final database, rebuilt in run r17, both fail (64.2 ps of `clk` register skew at SS, 73 tree pins over 60 ps up to 95.5 ps, 5,109 hold buffers).
On run r11's final database both failed (61.4 ps of skew, 20 pins up to 74.0 ps, 3,094 hold buffers). On the signed-off 850 MHz databases of runs r14, r15 and r16 (release 1.1) both passed (2,005 hold buffers; 48.6 ps of `clk` register skew at SS, worst tree pin 52.3 ps at SS), and on their 880 MHz databases (49.3 ps); their bad cases in `tests/cases` fail on the figure that each breaks.
A miss of an own check stands in `signoff/pending` under a key without a colon.

## Release 1.1

Release 1.1 is commit `bbb33c3`. It redesigns the core clock tree from release 1.0's placement and takes the hold buffers, cells and margin that the tree recovers, on both databases; it changes no RTL.
Run r16 (runs/r16_signoff.rst) is its one `make signoff` from a clean checkout, run without a stop, recorded with each step's time and peak memory; it took 5 h 06 min.
Its 850 MHz database has SIGNOFF PASS (28 checks passed, none failed) and the project's final checks passed 9 of 9 steps (final check, four-state check, scan shift, hold buffer count and clock tree check, with their bad cases).
Its 880 MHz database, made by ECO round 1 on a copy of it (4 slew buffers, 0.004% of the instances; change list `eco/round1_changes.txt`), has SIGNOFF PASS of `signoff/trace_compressor_eco.toml` (29 passed), and its final checks passed 9 of 9 steps with the macros held to the 850 MHz database.
Runs r11 to r15 (runs/r11_clock_tree.rst, runs/r12_balanced_tree.rst, runs/r13_signoff.rst, runs/r14_signoff.rst, runs/r15_signoff.rst) record the tree work and the candidates before it.

| Figure | Release 1.0 (r10; r17) | Run r15 | Release 1.1 (r16) | Target |
|---|---|---|---|---|
| `clk` register skew at SS on the final database (`scripts/check_clock_tree.py`) | 64.2 ps (TT 48.1 ps, FF 42.7 ps) | 48.6 ps | 48.6 ps (TT 43.2 ps, FF 40.0 ps); 880 MHz database 49.3 ps | at most 50 ps on the routed database |
| Worst tree pin at SS, TT and FF, final database (`scripts/check_clock_tree.py`) | 95.5 ps, 90.3 ps, 88.3 ps (`clk`, 73 pins over 60 ps at SS; `hclk` 80.8 ps at SS) | 52.3 ps, 47.4 ps, 46.5 ps | 52.3 ps, 47.4 ps, 46.5 ps (`clk`; `hclk` 47.1 ps at SS) | at most 60 ps at every corner and mode |
| Hold buffers, final database (`scripts/count_cells.py`) | 5,109 | 2,005 | 2,005 | at most 2,550 |
| Placed cells, final database | 105,929 | 102,929 | 102,929 | fewer than 105,929 |
| Clock tree buffers and dummy loads, final database (`scripts/count_cells.py`) | 1,907 and 1,396 | 1,932 and 1,396 | 1,932 and 1,396 | |
| Setup at SS, sign-off `slack` | +33.9 ps | +34.7 ps | +34.3 ps | no worse than +33.9 ps |
| Hold at SS and FF, sign-off (`func`; `shift`) | +18.9 ps, +1.4 ps | +26.8 ps, +6.4 ps; +20.1 ps, +6.4 ps | +26.8 ps, +6.4 ps; +19.5 ps, +6.4 ps | at least 0 |
| Power at TT on the sign-off workload, and the clock network's share (sign-off `power`, estimates) | 92.37 mW, 12.31 mW | 92.31 mW, 12.56 mW | 92.31 mW, 12.56 mW | no higher than 92.4 mW |
| 880 MHz database: setup at SS, round share (sign-off `slack`, `scripts/eco_count.py`) | +16.9 ps, 0 of 105,929 instances | +9.3 ps (an SRAM read path, an estimate), 4 of 102,929 instances | +9.3 ps (an SRAM read path, an estimate), 4 of 102,929 instances | signed off; each round at most 3%, all at most 6% |

Release 1.0's clock tree, tree cell and clock network power figures are of its final database rebuilt from `4892762` in run r17 (runs/r17_release10_rebuild.rst), which came out equal to run r10 in every flow figure, in its cell count and in its sign-off power (92.375 mW).
Release 1.1's clock network takes 0.25 mW more than release 1.0's (1,932 tree buffers against 1,907, every tree pin under 60 ps), and the 3,104 hold buffers that it no longer needs save 0.32 mW.
Run r15's 880 MHz sign-off figures are from its sign-off run again on its own.
Power and the IR drop rest on the typical-only SRAM view and are estimates.

Closed:

* One `make signoff` of `bbb33c3` from a clean checkout ended in SIGNOFF PASS for `trace_compressor` and `trace_compressor_eco`, with the final checks, the clock tree check and the hold buffer count passing on both databases (run r16), and the 850 MHz and 880 MHz sign-offs now run one after the other.
* The SDCs limit the clock path slew to 60 ps, and `make final-checks` measures the trees at every corner and mode and counts the hold buffers, each check with its bad cases.
* The tree stage balances the ungated registers of `clk` against the stream branches (`flow/clock_balance.tcl`) and hangs the SRAMs again afterwards, and the global route repairs clock slew on its own routes (`flow/grt_clock_repair.tcl`).
* The hold repair may use the HB delay cells, which took the hold buffers from 3,094 (run r11) to 2,005 (runs r14 to r16).
* The scan chains are ordered by clock leaf at the tree stage, and a hop over 30 um starts with a buffer; a repeater that also feeds the function stays on its flop (`equiv` 6 of 6 on runs r14 to r16).
* The tree stage runs its setup repair twice, since the first pass ends at its iteration limit on scan-enable pins that sign-off does not time: setup at SS +34.8 ps on run r14 and +34.7 ps on run r15, against +28.4 ps on run r13.
* The ECO round's slew repair runs in every round, clear of RSZ-0074: on the rounds of runs r14 to r16 it added 4 buffers on 2 nets.
* A whole trial round ran on a copy of run r16's 850 MHz database (release 1.1, commit `bbb33c3`, round scripts of `1b156b6`), timed at 920 MHz with a 260 ps data slew limit, so that each repair had work (runs/eco_trial.rst).
  Setup at SS went from -36.7 to +4.3 ps on the final extraction, and the 45 slew violations at SS fell to 0. The hold repair added 1 buffer, and hold at FF ended at +7.6 ps. The slew repair added 57 buffers on 40 nets.
  The round touched 137 instances (0.13%, limit 3%) and routed with no violation in 29 minutes at 38.3 GB. The change list was written, `eco_count` passed with its bad case failing, and `equiv` passed 6 of 6.
  The timing figures rest on the typical-only SRAM view and are estimates. No sign-off beyond `equiv` ran on the trial database.
* Release 1.0 rebuilt from `4892762` (run r17) equals run r10 in every flow figure, its 105,929 cells and its sign-off power of 92.375 mW; its clock network takes 12.31 mW, against release 1.1's 12.56 mW. On its final database the release 1.1 checks read 64.2 ps of `clk` register skew at SS, 73 tree pins over 60 ps (up to 95.5 ps) and 5,109 hold buffers, and fail as expected.
* `flow/unit_image.py` draws the routed units and macros with a legend; the picture above is run r16's routed database (release 1.1), and `runs/routed.png` stays release 1.0's routed view.

Open:

* The target names the clock-gate latches with the registers. A gate's own clock pin leads its registers by its branch's delay, about 200 ps at SS, so the check judges the registers and reports each gate's lead.
* The SRAM clock pins of the final databases of runs r14 to r16 lie from 24.4 ps ahead to 10.8 ps behind the registers that feed them, against the intended 20 ps ahead (release 1.0, run r17: from 45.5 to 0.6 ps ahead).
* The `clk` register skew at SS, 48.6 ps on the 850 MHz databases of runs r14 to r16 and 49.3 ps on the 880 MHz databases of runs r15 and r16, is 1.4 and 0.7 ps inside the target (run r13: 43.3 ps). The 5.3 ps between the two runs is set above the clock gates: the net that feeds the gated part of the tree carries 4.0 fF more coupling in run r14's extraction, which makes every stream branch about 5 ps later (runs/r14_signoff.rst, Own checks). A spacing rule on the top of the tree has not been tried.
* The main route of runs r14 to r16 left one M6 spacing marker beside the same column of `VSS` via-stack pads near the middle of the core, and in each the post-route route cleared it. Each pad, 0.168 x 0.054 um, sits between two M6 tracks and stands 0.053 um from the tracks beside it where the technology asks 0.072 um, so it closes four tracks over its length (runs/r16_signoff.rst, Flow). The main route now only reports its residue (route stage 72.5 minutes in run r16, against 129.6 with two residue rounds in run r15); the pads themselves are unchanged.

## Release 1.0

Release 1.0 is commit `4892762`.
Run r10 is its `make signoff` from a clean checkout, and runs/r09_release.rst records it with its stage times and verdicts.
The hand-off views of both databases are in `build/handoff/base` and `build/handoff/eco880` after `make signoff` or `make handoff`, and doc/integration.rst describes them.

Closed:

* The 850 MHz database: SIGNOFF PASS in `func` and `shift` at SS, TT and FF, and the final checks.
* The 880 MHz database: SIGNOFF PASS of `signoff/trace_compressor_eco.toml`, the round count within 3% and 6%, and the final checks with the macros held to the 850 MHz database.
* The hand-off views of both databases, built by make.

Open, none of which fails a check:

* The SRAM has only a typical timing view, so SRAM timing, power and IR drop are estimates.
* `drc` judges 87 of the die's 435 windows, and `lvs` extracts no device, since the kit has no LVS deck.
* 31 compare points of `rtl` rest on random cycles.
* Mutant 27 (`rtl/token_selector.sv:358`) survives, since it shows only after a reset shorter than the required 8 cycles.
* The clock skew inside each gated branch, 60 to 94 ps, costs the worst `clk` path about 68 ps.
* The router needs about 38 GB even for a few changed nets, so no other large job can run beside a route.
