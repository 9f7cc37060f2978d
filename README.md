# Trace compressor

The trace compressor watches the read and write address channels of four AXI4 monitor taps of an interconnect and turns every accepted header into a short hit or residual token, predicted from a per-ID context.
Eight streams are filtered, predicted and encoded, packed up to six tokens a cycle into 128-bit trace words, buffered in two SRAMs and sent on a 128-bit ATB master.
Software programs it over a 32-bit AHB-Lite slave on the debug fabric clock.
It is one flat ASAP7 block with 18 SRAM macros (`fakeregfile_128x64`), built for 850 MHz and moved to 880 MHz by timing ECO rounds on the routed 850 MHz database.

![Routed layout of run r08](runs/routed.png)

Neither database is **signed off**.
The RTL is frozen at `c5aa8fd` (Specification, RTL freeze).
Run r08 (flow of `3f9926e`) routed it with no router marker in 2 h 09 min, and its whole sign-off run ended in SIGNOFF FAIL with 25 checks passed (runs/r08_closure_flow.rst).
Its only miss is one pin 0.2 ps over the slew limit; the other two failed checks, drc and rtl, failed only because their pending rows had nothing left under them, and the rows are removed.
That database was signed off without its post-route repair, whose route is the next step; `make signoff` has not yet run as one command.
The 880 MHz database has not been built: run r08's routed database already meets 880 MHz setup (+17.1 ps at SS), so the first ECO round has no setup path to repair.
What stays open stands in `signoff/pending`.

## Targets and results

Figures of the 850 MHz database are from the whole sign-off run on run r08 (database of `3f9926e`, sign-off configuration unchanged since `112774b`), unless the row names another run.
The 880 MHz column is the same routed database timed with the 880 MHz constraints (`make eco880 ECO880_FROZEN_VARIANT=r08`, the project's own timing in `eco/timing.tcl`), since no round has changed it yet.

| Target | Specification | 850 MHz database (run r08) | 880 MHz (run r08 timed at 1136.36 ps) |
|---|---|---|---|
| Core clock | 850 MHz, then 880 MHz; SS 0.63 V 100 C, 5% OCV | setup +34.4 ps at SS (sign-off `slack`) | setup +17.1 ps at SS, no failing endpoint |
| Hold at SS and FF | no violation | func +18.4 ps SS, +1.5 ps FF; shift +14.0 ps SS, +1.5 ps FF | func +18.4 ps SS, +1.5 ps FF; shift +27.2 ps SS, +8.0 ps FF |
| Slew, capacitance | Liberty limits | **1 pin over**: 320.2 ps against 320 ps at SS | the same pin |
| Port budgets and skew | taps 45%, ATB 65%, AHB 2.0 ns; port registers within 5% | pass; port registers within 25.0 ps of the mean at SS (limit 58.8 ps) | not run by sign-off |
| Clock tree | clock-pin slew at most 60 ps at TT | 29.3 ps | frozen |
| Throughput | at least 6,000 headers per 1,000 cycles | 6,000 (`FIGURE headers_per_kcycle`) | same RTL |
| Latency tap to ATB | at most 12 cycles at full rate | 11 | same RTL |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 16 of 16 items; 100% and 100%; 29 of 30 and 20 of 20 | same RTL |
| Bench on netlists | every run passes | 24 of 24 (`gatesim`) | not run |
| Equivalence to the RTL | proved | `equiv` passes; `rtl` proves 16,268 of 16,299 next states, 31 compare points rest on 20,000 random cycles | not run |
| Cells | about 50,000 planned, corrected to 100,000 | 105,922 placed cells (5,109 hold buffers, 3,265 tree cells); 90,680 counted by sign-off, buffers and ties aside | unchanged |
| SLVT share | at most 25% (plan under 15%) | 0% (LVT 24,757 of 105,922) | 0% |
| Outline | 2:1 at 52% starting utilization; die at most 39,700 um2 | core 272.16 x 136.08 um, die 280.80 x 140.40 um (2.000), 39,424 um2 | frozen |
| Layers | signal M1 to M7, power M8 and M9 | signal wires M1 to M7; M9 straps at 5.4 um, M8 via pads only, rails M1 and M2 | frozen |
| DRC, LVS, routing | clean | drc deck on 87 of 435 windows, no judged marker; lvs 7 of 7; routing 0 violations, 0 opens, 0 shorts | not run |
| Static IR drop | 2% per rail | 0.93% at 92.4 mW (an estimate on the typical-only SRAM view) | not run |
| ECO rounds | each at most 3% of the instances, together 6% | | round 1: 0 instances touched |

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
| `make signoff` | the release run: every stage of the 850 MHz database, its `signoff-only`, the 880 MHz round (`eco880`) and its `eco880-signoff-only`, and the hand-off views of both; each step's time and peak memory go to `build/signoff/steps_base.txt`; it has not yet run as one command |
| `make eco880` | one 880 MHz ECO round on a copy of the routed 850 MHz database (`eco/`): timing, Vt-swap repair held to 3% of the instances, route of changed nets, final database, change list `eco/roundN_changes.txt` and the round count (`scripts/eco_count.py`) |
| `make eco880-signoff-only`, `make eco880-handoff` | the whole sign-off run of the 880 MHz database (`signoff/trace_compressor_eco.toml`) with its final checks, and its hand-off views |
| `make signoff-only` | the whole `signoff run` and `final-checks` on the results as they stand; SIGNOFF OPEN passes while each miss is in `signoff/pending` |
| `make final-checks` | the final layout check, the four-state check on the final netlist and the scan shift on the final database, each with its bad case |
| `make handoff` | GDS, netlist, SPEF per corner, resolved SDC per mode, abstract LEF and a Liberty model per corner in `build/handoff/VARIANT` |
| `make -f mk/flow.mk pdn-trial` | the sign-off power and drop checks on a routed database whose grid is rebuilt at `PDN_STRAP_PITCH` |
| `FLOW_VARIANT=NAME` on any flow, check or sign-off target | works on the results of that variant in `build/flow/results/asap7/trace_compressor/NAME` (default `base`), such as a trial copy |
| `make four-state`, `make four-state-synth` | the four-state Icarus check on the RTL or the synthesized netlist |
| `make scan-shift` | the scan shift through all 16 chains of the latest placed or routed database |
| `make model-test` | the reference model, decoder and cycle model self-test |

`build/` holds every result and is never committed.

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
On run r08 the final checks passed 5 of 5: the final check, its bad cases, the four-state check on `6_final.v`, and the scan shift through all 16 chains (15,939 flops) with its bad case.
Each has been seen to fail on a bad input kept in `tests/cases/`.
The SDC sets no clock slew limit, so there is no own clock slew check; sign-off's `clocks` check reads the clock-pin slew.
A miss of an own check stands in `signoff/pending` under a key without a colon.
