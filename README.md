# Trace compressor

The trace compressor watches the read and write address channels of four AXI4 monitor taps of an interconnect and turns every accepted header into a short hit or residual token, predicted from a per-ID context.
Eight streams are filtered, predicted and encoded, packed up to six FIFO entries a cycle (one token, or a stream's tokens joined up to 12 nibbles), and one more for a stream that is behind, into 128-bit trace words, buffered in two SRAMs and sent on a 128-bit ATB master.
Software programs it over a 32-bit AHB-Lite slave on the debug fabric clock.
It is one flat ASAP7 block with 18 SRAM macros (`fakeregfile_128x64`), built for 850 MHz and moved to 880 MHz by timing ECO rounds on the routed 850 MHz database.

![Routed layout of run r16 (release 1.1, commit bbb33c3) by unit, drawn by flow/unit_image.py from 6_final.odb](runs/r16_units.png)

The present release is 1.1, commit `bbb33c3`, and both of its databases are **signed off**.
Its one `make signoff` from a clean checkout, run r16 ([record](runs/r16_signoff.rst)), ended in SIGNOFF PASS on the 850 MHz database (28 passed) and on the 880 MHz database (29 passed), with the final checks 9 of 9 on each, after 5 h 06 min, with `signoff/pending` empty.
Release 1.0 is commit `4892762`, run r10 ([record](runs/r09_release.rst)), rebuilt to its final database as run r17 ([record](runs/r17_release10_rebuild.rst)).
Both stay buildable from their commits, and the [release history](doc/releases.rst) keeps each release's figures.

Main holds release 1.2, which is not signed off, and the table below is release 1.1's.
Release 1.2 (RTL frozen at `6dbe617`) differs from release 1.1 in these points:

* Each SRAM pair's read and write clocks are gated by its port enables, and the idle ports' inputs are held (Specification, Clock gating and scan).
* Each stream has eight token credits and FIFO entries. A stream that falls behind at full rate catches up, a stream of hits by joining its next tokens into one FIFO entry and any stream by taking its head and the entry behind it together when it leads the round-robin order and no other stream that is behind waits for them. The overflow token goes beside the heads only when every head is taken (Specification, Credits and FIFO depth; Interface, Overflow).
* A batch without a sync may fill two words less the packer's residue (Specification, Selection and packing).
* A register write acts one `hclk` cycle after its data phase, and only if the register file is still out of reset (Interface, AHB-Lite slave).
* 1,044 spare cells are placed for metal-only fixes, and the nets above the clock gates are spaced.
* The `shift` constraints hold `scan_en`'s 1 on the scan flops' SE pins, so every scan path, the scan ports of every chain among them, is timed (own check `make shift-clocks`).

Run r18 ([record](runs/r18_release12_candidate.rst)) built an 850 MHz database from the RTL of `90efeb1`, before the eight credits, the joined entries and the held register write: sign-off power 75.15 mW on the sign-off workload (release 1.1: 92.31 mW) and 39.39 mW in the idle window (`signoff/trace_compressor_idle.toml`), 2.32 mW of it in the macros, both estimates.
Its sign-off passed 28 checks and failed only `record`, whose figures are release 1.1's, and its own final checks failed the clock tree (64.6 ps of `clk` register skew at SS, 94.5 ps at a tree pin).
Both misses stand in `signoff/pending` with their figures.
The `shift` hold figures of release 1.1 in the table below time only the registers outside the stream gates, about one `clk` register in seven.

## Targets and results

Every figure is from run r16 of release 1.1, read from the sign-off reports, `runs/signoff.csv` and the project's own checks.
A figure that run r16 did not record names the run that did.
Run r15 is the release 1.1 candidate `3785f02`, whose flow differs only in the main route's residue rounds and the order of the sign-offs, and run r10 is release 1.0.
The 880 MHz database is the 850 MHz database after ECO round 1, which added 4 slew buffers on 2 nets, signed off at 1136.36 ps.

| Target | Limit | 850 MHz database | 880 MHz database |
|---|---|---|---|
| Core clock | 850 MHz, then 880 MHz; SS 0.63 V 100 C, 5% OCV | setup +34.3 ps at SS (sign-off `slack`) | setup +9.3 ps at SS, on an SRAM read path (an estimate) |
| Hold at SS and FF | no violation | `func` +26.8 ps SS, +6.4 ps FF; `shift` +19.5 ps SS, +6.4 ps FF | +6.4 ps at FF; run r15: +26.8 ps at SS |
| Slew, capacitance | Liberty limits | pass; run r15: worst 298.8 ps (limit 320 ps), 12.93 fF (limit 23.04 fF) | pass; run r15: worst slew 283.8 ps |
| Port budgets and skew | taps 45%, ATB 65%, AHB 2.0 ns; port registers within 5% | pass; `clk` port registers within 29.1 ps of the mean at SS (limit 58.8 ps) | pass; run r15: within 20.0 ps (limit 56.8 ps) |
| Clock tree, hold buffers | clock-pin slew 60 ps at TT; own checks: `clk` register skew 50 ps at SS, every tree pin 60 ps, 2,550 hold buffers | clock-pin slew 40.4 ps at TT; skew 48.6 ps and worst tree pin 52.3 ps at SS; 2,005 hold buffers | skew 49.3 ps, the same tree pins, tree frozen; run r15: 2,005 hold buffers |
| Throughput, latency | at least 6,000 headers per 1,000 cycles; at most 12 cycles from tap to ATB at full rate | 6,000 (`FIGURE headers_per_kcycle`); 11 cycles | 6,000; 11 cycles |
| Bench on RTL and netlists, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | pass; mutants 29 of 30 and 20 of 20; run r10: 16 of 16 items, 100% and 100%; run r15: 24 of 24 netlist runs (`gatesim`) | pass; run r15: 24 of 24 netlist runs |
| Equivalence | proved | `equiv` proves 15,947 of 15,947 next states; `rtl` proves 16,286 of 16,299, and 13 compare points rest on 20,000 random cycles | `equiv` passes against the frozen 850 MHz netlist |
| Cells | about 50,000 planned, corrected to 100,000 | 102,929 placed cells (1,932 tree buffers, 1,396 dummy loads); 90,680 counted by sign-off, buffers and ties aside | 102,929 and the round's 4 buffers |
| SLVT share | at most 25% (plan under 15%) | 0% (LVT 24,975 of 102,929) | pass; run r15: 1 of 102,933 |
| Outline | 2:1 at 52% starting utilization; die at most 39,700 um2 | die 39,424 um2; run r10: core 272.16 x 136.08 um, die 280.80 x 140.40 um (2.000) | frozen |
| Layers | signal M1 to M7, power M8 and M9 | pass; run r10: signal wires M1 to M7, M9 straps at 5.4 um, M8 via pads only, rails M1 and M2 | frozen |
| DRC, LVS, routing | clean | drc no judged marker, routing 0 violations; run r15: drc deck on 87 of 435 windows; run r10: lvs 7 of 7 | pass |
| Static IR drop | 2% per rail | 1.06% at 92.31 mW, 12.56 mW of it in the clock network (estimates) | 95.17 mW, 12.95 mW in the clock network; run r15: 1.09% (estimates) |
| ECO rounds | each at most 3% of the instances, together 6% | | round 1: 4 of 102,929 instances (0.004%) |

## Using it

You need the machine's sign-off command `signoff`, which is the project's sign-off and the only judge of SIGNOFF PASS, OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 kit of `$FLOW_HOME/platforms/asap7`, which is read in place.
The release run's detailed route holds up to about 48 GB, so a machine of 48 GB needs swap space for it (runs r25 and r26).
The test command, which CI runs, is `make ci`.
It runs the self-test of the stage stamps, the reference model's self-test, `signoff run` of lock, design, bench, coverage and mutants, the four-state check on the RTL, the flow through global placement with the floorplan and scan check, the shift clock check on the placed database with its bad case, and `signoff run --early` on the placed database, and it ends with a line `N passed, N failed`.

| Target | Does |
|---|---|
| `make signoff` | the release run: every stage of the 850 MHz database, the 880 MHz ECO round alone (its router takes about 40 GB), the two sign-offs one after the other (one takes up to 30 GiB) with their final checks, and the hand-off views, with each step's time and peak memory in `build/signoff/steps_base.txt`; a stage or round whose stamp matches the one written when it last passed is kept, so that a stopped run resumes at the first stage not done |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `postroute`, `final` | one flow stage from the previous stage's database in `build/flow` |
| `make eco880` | one 880 MHz ECO round on a copy of the routed 850 MHz database, with its change list `eco/roundN_changes.txt` and round count |
| `make signoff-only`, `make eco880-signoff-only` | the whole `signoff run` and the final checks of the 850 MHz or 880 MHz database as it stands |
| `make final-checks`, `make clock-tree`, `make hold-buffers`, `make scan-shift`, `make shift-clocks`, `make four-state` | the project's own checks of the final database, or one of them alone |
| `make handoff`, `make eco880-handoff` | GDS, netlist, SPEF, SDC, LEF and Liberty of both databases in `build/handoff/VARIANT`, or of the 880 MHz one |

`FLOW_VARIANT=NAME` makes any flow, check or sign-off target work on a copy in `build/flow/results/asap7/trace_compressor/NAME`.
`build/` holds every result and is never committed.
A stage's stamp (`scripts/stage_stamp.py`, in `build/signoff/stamps/VARIANT`) is a SHA-256 of the content of every file in `rtl/`, `flow/`, `constraints/`, `floorplan/`, `mk/`, `scripts/`, `Makefile` and `design.json` (and `eco/` for the round), the OpenROAD and Yosys versions and the previous stage's stamp, so that a new checkout of the same commit keeps the stages already built and any change of content builds again from the first stage; the sign-offs and views always run.
Each stage runs on a pinned thread count, so that a run repeats exactly: 4 threads through the clock tree, 8 for global route and the final stage, 10 for the detailed route and the post-route repair's route, and 6 for the post-route repair.

## Own checks

The project's scripts in `scripts/` cover what the sign-off command does not: the scan shift through every chain, the shift mode's clocks and scan port paths (`scripts/shift_clocks.tcl`), the four-state check, the floorplan and scan targets, the SLVT share, outline, routing and supply layers and frozen macros of the final database, the clock tree at every corner and mode, the hold buffer count, the spare cells and the ECO round count, and `scripts/power_parts.py` splits a sign-off power report into its parts.
Each has been seen to fail on a bad input kept in `tests/cases/`, and a miss stands in `signoff/pending` under a key without a colon.
On run r16 they passed 9 of 9 steps on each database (the spare check came later), and on release 1.0's final database (run r17) the clock tree check and hold buffer count fail.

## Closed and open

Closed:

* Both databases of `bbb33c3` were signed off in one `make signoff` without a stop (run r16).
* Release 1.1's clock tree meets the clock tree check and hold buffer count on both databases, where release 1.0 reads 64.2 ps of skew, 95.5 ps at its worst tree pin and 5,109 hold buffers (run r17).
* A whole trial ECO round at 920 MHz on a copy of run r16's database, with the round scripts of `1b156b6`, touched 137 instances (0.13%) and passed its count and `equiv` ([record](runs/eco_trial.rst)).

Met on run r18's 850 MHz database (RTL `90efeb1`, flow `262bbee`), toward release 1.2 (estimates on the typical-only SRAM view where power):

* Sign-off power 75.15 mW on the sign-off workload, within 80.0 mW; macros 44.48 mW (release 1.1: 61.66 mW).
* Idle power 39.39 mW with 2.32 mW in the macros, within 3.0 mW (release 1.1: 104.29 and 66.46 mW); the clock network takes 13.30 mW and the stream registers 12.64 mW of it.
* Sign-off `slack` in both modes at SS and FF with the SRAM gates' enables and the input hold; `equiv` and `rtl` prove all 2,628 macro inputs.
* 1,044 spare cells in 116 groups (1.0% of 104,951 cells), every cell within 14.8 um of a complete group; the scan checks count the spares apart.

Open for release 1.2:

* Neither database of the present RTL (`6dbe617`) is built yet, so nothing in the table below is known of it. Its release run, run r26 ([record](runs/r25_r26_route_memory.rst)), is `make signoff` from a clean clone of `fc8df29`; `make signoff` keeps every stage whose stamp matches, so a stopped run resumes at its first unfinished stage. Synthesis gave 146,766 cells (23,102 um2) and placement 149,950 cells with setup +14.5 ps at SS. After the clock tree setup is -24.7 ps at SS on stream 0's predictor read from its SRAM and -1.7 ps on the selector's group sums, the rest met, hold +19.8 ps at SS and +7.4 ps at FF, and the `clk` skew 167.4 ps at SS before the post-route trim. After the global route setup is -26.2 ps at SS on the same predictor read and -14.8 ps on the group sums (TNS -57.8 ps), hold +13.8 ps at SS and +1.5 ps at FF, with no overflow; the post-route repair has not run on it, so setup at 850 MHz is not met yet. The `shift` figures on the SE-pin constraints, the power, the 880 MHz round and the sign-off of both databases are still to come.
* The last layout run of the RTL before it, run r25 (RTL `a3934d2`, the same record), repeated run r24's figures through the global route: setup +1.0 ps at SS on stream 0's predictor read from its SRAM, hold +19.7 ps at SS and -1.0 ps at FF before the post-route repair, no overflow. Its detailed route was stopped once by the kernel for lack of memory and ran again in 1 h 57 min: 9 router markers left for the post-route route, and on extracted parasitics setup +21.4 ps at SS, hold +14.9 ps at SS and +0.2 ps at FF, with 143.7 ps of `clk` skew at SS before the post-route trim. Its post-route stage, the 880 MHz round and its sign-off did not run.
* The detailed route needs about 47 GB at its 10 threads (47.9 GB when the kernel stopped it for lack of memory in run r25), more than a machine of 48 GB holds beside anything else. Runs r25 and r26 ran with a 32 GiB swap file on the machine, which `make signoff` does not set up.
* After placement (run r24) the eight FIFOs take 35,374 cells and 5,156 um2, the packer with its 256-bit batch 38,360 cells and 3,951 um2, the predictors 30,061 cells and 4,007 um2, and the selector 9,935 cells and 1,322 um2, of 147,338 cells and 19,639 um2 in all. The packer counts about 14,600 cells more than in run r22 (23,739), since the FIFOs' head and second outputs, which select among the front entries, feed its registers.
* Three mutants survive the bench on the present RTL (`make function` in the CI run of commit `f1d77bb`): 28 of 30 and 19 of 20 are caught. Survivor 29 (`rtl/token_selector.sv:542`) is the reset mutant of earlier releases. Survivor 104 (`rtl/token_selector.sv:707`) makes `last_hit` always 0, which takes away the due overflow token's wait for a hit among the heads, and no bench run shows a difference: in about 2,900 probe runs of eleven kinds of traffic on the RTL of `83fd2e2` the wait acted only at 32 nibbles a cycle or more and then only moved 1 to 3 of the start's drops between streams, so the bench judges none of them. Survivor 8 (`rtl/status_sync.sv:84`) raises the `STATUS` sampling request again in the cycle after each sample without waiting for the acknowledge to fall, so a sample is copied every 2 `hclk` cycles instead of about 6 and `STATUS` shows a `CTRL` write's echo 3 to 4 `hclk` cycles after it instead of 5 to 10; the values stay fresh at 850 MHz since the core samples within three `clk` edges, less than an `hclk` period. The interface description gives only upper bounds for the `STATUS` lag, so no bench check can tell; run `disable` caught it only while the bench applied a `CTRL` write at its AHB completion, earlier than the interface lets it act.
* At exactly 28 nibbles a cycle two streams that are behind can each make the other's head wait with their pair, so both pairs yield and both streams stay behind, a stream two entries behind has no spare credit, and a token can take 13 cycles. The cycle model (`0183dc3`) finds this in 5 of 3,000 random mixes of 26 to 30 nibbles a cycle, all with one hit stream beside two residual streams, and in the bench mix of one hit stream beside 12 and 13 nibbles at some enable phases, where the latency stays within 12 cycles (Interface, Overflow). The bench judges no such case at 13 cycles.
* A bench built with `-GLANES=4` sets only the testbench's parameter, because the testbench does not pass `LANES` to the design (it also runs on netlists), so its runs drive the `LANES` = 6 design with the mixes of the `LANES` = 4 table. With the design's `LANES` set to 4 in a copy of `a3934d2`, runs `workload` (a token takes 15 cycles, against the 12 allowed) and `six_hits` (a header of stream 1 missing from the trace) fail, and the other ten runs pass. The throughput goal assumes `LANES` = 6 (Specification, Size and lanes), and only the `LANES` = 6 design is built.
* The post-route clock trim now limits each delay cell by the setup slack that its registers launch, and the hold repair after it keeps the setup margin: on run r20's routed database (RTL `f30bc0d`) the repair's estimate reads setup +22.2 ps at SS after the repair, where the trim of `f2f90ac` left +3.5 ps, with 279 leaf buffers delayed against 760 (trial trim1, [record](runs/repair_trials.rst)). The route after it and the clock tree check on its extraction were not run, so the routed skew of the new trim is not known.

Open from run r18 (flow `262bbee`; the two fixes since are in `3eda04a`):

* The `clk` register skew is 64.6 ps at SS against 50 ps on run r18. The stream branch means lie 36.2 ps apart on its final database although the tree stage balances them to 11.8 ps, and streams 2 and 6 spread 45.1 and 42.4 ps inside. The post-route repair now trims the tree on the extracted wires (`flow/clock_trim.tcl`, `9ce186a`); on run r18's routed database it gave 49.4 ps in its first version and 49.2 ps in the present one ([run r19](runs/r19_clock_trim.rst)), but the present version cost setup: +4.7 ps at SS, since the hold repair after it put a 130 ps delay cell on the `atb_ready` path. No run from a clean checkout has used the trim.
* The global route's slew repair shared the trace buffer's read pin buffer behind its gate (94.5 ps at SS). The flow no longer does so, which a global route from run r18's tree showed, but no route has followed.
* The SRAM gate, its pin buffer and the driver take 125 to 200 ps, so the pairs of streams 0, 2 and 4, 136 to 169 um from their stream's tree, are clocked up to 42.6 ps after their registers, against the intended 30 ps ahead.
* Setup at SS is +32.6 ps, 1.3 ps under release 1.1's +33.9 ps, and the 880 MHz round, its sign-off and a `make signoff` from a clean checkout have not run.
* `rtl` leaves 44 compare points on random cycles (release 1.1: 13).

Open from releases 1.0 and 1.1, none of which fails a check:

* The SRAM has only a typical timing view, so SRAM timing, power and IR drop are estimates, the 880 MHz setup of run r16 among them.
* `drc` judges 87 of the die's 435 windows, and `lvs` extracts no device, since the kit has no LVS deck (runs r10 and r15).
* 13 compare points of `rtl` rest on random cycles (run r16; 31 in run r10).
* Mutant 27 (`rtl/token_selector.sv:358`) survives, since it shows only after a reset shorter than the required 8 cycles (run r16).
* The `clk` register skew at SS is 48.6 ps at 850 MHz and 49.3 ps at 880 MHz, 1.4 and 0.7 ps inside the target (runs r14 to r16). Its 5.3 ps over run r13 comes from coupling on the net that feeds the gated part of the tree (run r14).
* The SRAM clock pins lie from 24.4 ps ahead to 10.8 ps behind their feeding registers, against the intended 20 ps ahead (runs r14 to r16).
* A clock gate's own pin leads its registers by about 200 ps at SS, so the clock tree check judges the registers and reports each gate's lead.
* The skew inside each gated branch, 60 to 94 ps, cost the worst `clk` path about 68 ps (run r08, release 1.0).
* The main route leaves one M6 spacing marker beside a column of `VSS` via-stack pads, which the post-route route clears (runs r14 to r16).
* The router needs about 38 GB even for a few changed nets (40.1 GB in run r16's ECO round, 102,929 cells), so no other large job can run beside a route.
