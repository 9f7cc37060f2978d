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
The table below is release 1.1's.

Release 1.1 lacks three things that main holds:

* Streams at full rate whose tokens fill the trace word can drop headers for good. A head that waits leaves a backlog that only a drop clears, the drop breaks the stride so that the stream's next token is a longer residual token, and the overflow token takes room in the word, so the next head waits too.
* A register write whose address phase meets the first `hclk` edge at which `hresetn` is 0 is taken, with whatever the write data bus holds at the next edge. A filter, `TRACE_ID` or `SYNC_INTERVAL`, which the reset must keep, can then be overwritten, and a `CTRL` write enables streams for one `hclk` cycle.
* Its `shift` constraints hold `scan_en` at 1 on the port, which stops the clock arcs of the stream clock gates. Its `shift` figures therefore time only the registers outside the stream gates (about one `clk` register in seven), and the scan ports of the chains that start or end behind a gate are timed in no mode.

Main holds release 1.2, with the RTL frozen at `6dbe617`, which is not signed off.
It differs from release 1.1 in these points:

* Each SRAM pair's read and write clocks are gated by its port enables, and the idle ports' inputs are held (Specification, Clock gating and scan).
* Each stream has eight token credits and FIFO entries. A stream that falls behind at full rate catches up, a stream of hits by joining its next tokens into one FIFO entry and any stream by taking its head and the entry behind it together when it leads the round-robin order and no other stream that is behind waits for them. The overflow token goes beside the heads only when every head is taken (Specification, Credits and FIFO depth; Interface, Overflow).
* A batch without a sync may fill two words less the packer's residue (Specification, Selection and packing).
* A register write acts one `hclk` cycle after its data phase, and only if the register file is still out of reset (Interface, AHB-Lite slave).
* 1,044 spare cells are placed for metal-only fixes, and the nets above the clock gates are spaced.
* The `shift` constraints hold `scan_en`'s 1 on the scan flops' SE pins, so every scan path, the scan ports of every chain among them, is timed (own check `make shift-clocks`).

Release 1.2's release run is run r27 ([record](runs/r27_release_run.rst)), the stages of `make signoff` from a clean clone of `a637fe3`, whose flow inputs main keeps, so that a checkout of main with the run's build resumes it at its first unfinished stage.
It built the placed database (149,950 cells, setup +14.5 ps at SS), the clock tree and the global route, and its detailed route had not ended when this was written: 47,938 violations after the first pass, 7,189 after the first optimization iteration and 5,246 after the second, in 2 h 8 min at up to 47.7 GB with swap in use (run r25: 47,180, 7,251, then 9).
After the global route setup is -18.7 ps at SS on stream 0's predictor read from its SRAM and -15.7 ps on the selector's group sums (TNS -54.1 ps), hold +12.4 ps at SS and +5.3 ps at FF, and the `clk` skew 175.6 ps at SS before the post-route trim, with no overflow.
The post-route repair, the final database, the 880 MHz round, both sign-offs, the `shift` figures on the SE-pin constraints, the power and the hand-off views have not run, so nothing in the table below is known of `6dbe617`.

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

## Open items

Release 1.2:

* Neither database of `6dbe617` is finished, so the 880 MHz round, the sign-off of both databases, the `shift` figures on the SE-pin constraints, the power and the hand-off views are still to come (run r27 above).
* Setup at SS after the global route of run r27 is -18.7 ps on stream 0's predictor read from its SRAM (`g_stream[0].u_predictor.s3_delta[39]`) and -15.7 ps on the selector's group sums (`u_selector.group_sum[30]`). The pair of SRAMs that stream 0's predictor reads lies far from its stream's tree, and its read clock passes the stream gate, three repeaters of the predictor's clock wire, the read gate and its pin buffer, so it arrives about 112 ps after the clock of the capturing registers (run r27's tree with placement parasitics). The read takes 240 ps and the 40-bit subtraction the rest. The global route's setup repair and a trial of the same repair with SLVT cells allowed (on run r27's global route) made no move on that path.
* At exactly 28 nibbles a cycle a token can take 13 cycles, against the 12 of Interface, Words. With one hit stream beside two residual streams that are both behind, each residual stream's head makes the other's pair yield, so neither catches up, and a stream two entries behind holds a token a 13th cycle. Run `six_hits` with one hit stream beside 12 and 13 nibbles (streams 1, 3 and 4, `CTRL` 0x1a) and beside 11 and 14 nibbles (streams 3, 5 and 6, 0x68), with the `CTRL` write 1 to 12 cycles after the taps start, gives 13 cycles at 5 and 7 of the 12 starts on `6dbe617` at the default seed, and three more such mixes, found by a bench scan of 210, give it at one of 8 starts. The bench on main does not hold these mixes. The cycle model (`0183dc3`) finds the same in 5 of 3,000 random mixes of 26 to 30 nibbles a cycle, all with one hit stream beside two residual streams.
* A probe of the cycle model with the flush's pad cycle added, which the model on main leaves out, gives 13 cycles after a flush in 2 of 2,000 random mixes at exactly 32 nibbles a cycle (hits on streams 4 and 1 beside 17 and 9 nibbles on streams 0 and 7, and hits on streams 4 and 2 beside 10 and 16 nibbles on streams 0 and 1). The bench runs neither mix.
* Three mutants survive the bench (`make function` on commit `1e02bf4`): 28 of 30 and 19 of 20 are caught. Survivor 29 (`rtl/token_selector.sv:542`) shows only after a reset shorter than the required 8 cycles. Survivor 104 (`rtl/token_selector.sv:707`) makes `last_hit` always 0, which takes away the due overflow token's wait for a hit among the heads; in about 2,900 probe runs on the RTL of `83fd2e2` the wait acted only at 32 nibbles a cycle or more, and then only moved 1 to 3 of the start's drops between streams. Survivor 8 (`rtl/status_sync.sv:84`) raises the `STATUS` sampling request again in the cycle after each sample, so `STATUS` shows a `CTRL` write's echo 3 to 4 `hclk` cycles after it instead of 5 to 10, which the interface's upper bounds allow.
* A bench built with `-GLANES=4` sets only the testbench's parameter, since the testbench does not pass `LANES` to the design. With the design's `LANES` set to 4 in a copy of `a3934d2`, runs `workload` (a token of 15 cycles) and `six_hits` (a header of stream 1 missing) fail. Only the `LANES` = 6 design is built, and the throughput goal assumes it (Specification, Size and lanes).
* The detailed route holds up to about 48 GB at its 10 threads (47.9 GB in run r25), more than a machine of 48 GB holds beside anything else, so it needs swap space, which `make signoff` does not set up.
* `signoff/pending` holds two rows from run r18 (RTL `90efeb1`): `record` power, whose figure is release 1.1's, and the clock tree check (64.6 ps of `clk` register skew at SS, 3 tree pins up to 94.5 ps). On run r18's routed database the post-route trim of `flow/clock_trim.tcl` gave 49.2 ps ([run r19](runs/r19_clock_trim.rst)); no database of `6dbe617` has reached it.
* `eco/round1_changes.txt` is the change list of release 1.1's round 1 (run r16, commit `bbb33c3`). The next `make signoff` writes the new database's list in its place. The trial ECO round at 920 MHz runs at `1b156b6` ([record](runs/eco_trial.rst)).

Releases 1.0 and 1.1, none of which fails a check:

* The SRAM has only a typical timing view, so SRAM timing, power and IR drop are estimates, the 880 MHz setup of run r16 among them.
* `drc` judges 87 of the die's 435 windows, and `lvs` extracts no device, since the kit has no LVS deck (runs r10 and r15).
* 13 compare points of `rtl` rest on random cycles (run r16; 44 in run r18).
* The `clk` register skew at SS is 48.6 ps at 850 MHz and 49.3 ps at 880 MHz, 1.4 and 0.7 ps inside the target (runs r14 to r16).
* A clock gate's own pin leads its registers by about 200 ps at SS, so the clock tree check judges the registers and reports each gate's lead.
* The main route leaves one M6 spacing marker beside a column of `VSS` via-stack pads, which the post-route route clears (runs r14 to r16).
