# Tortona-UTP

Tortona-UTP is a USB 2.0 high-speed transaction proxy for automotive link extenders, in IHP SG13G2.
Two identical dies sit at the two ends of a cable and talk over a serializer link. The die at the head
unit answers every token of the USB host itself, with data that it fetched ahead, and the die at the
far end replays each transaction to the real device. Both keep data toggles, control transfers and hub
split transactions coherent across the link. A strap picks the role at reset.

The die runs a 115 MHz core clock, a 30 MHz UTMI+ 16-bit port to the PHY and an 8-bit double data rate
link at 50 MHz. It has 31,858 standard cells before scan, ten SRAMs (eight 512x64 packet buffer banks,
a 512x32 replay SRAM and a 64x64 endpoint state SRAM), 28 islands of spare cells and 84 pads on a
2,692 um square die.

![Routed die of release 1.8 with its 28 spare-cell islands marked in yellow: pad ring, the eight packet buffer banks in the south, the state SRAM above them, the replay SRAM in the east and the monitor keep-out in the north-east corner](doc/layout.png)

**Release 1.8** repairs one fault of release 1.7.1's RTL: a result of a new control transfer could overtake the far die's flush marker on the link, and the head then ignored it, so a device's STALL of a control write's data stage was lost and the host's status stage got NAK for good. The far die now sends a SETUP only once the marker has left its frame queue for the link. The die is laid out again with release 1.7.1's recipe and core ring on release 1.3.1's package, pads, pin order and outline. `make signoff RELEASE=1` in a clean checkout of commit c617b3f with `build/` empty (run 142, 1 h 19 min) rebuilt this layout and release 1.3.1's, and the sign-off command with the release bars gave **SIGNOFF PASS** for `tortona`: 32 checks passed (rebuilt and levels had nothing to judge), with `[frozen]` ports, pins, pin order and outline against release 1.3.1's layout rebuilt from its own commit, 18 of 18 goals and the record renewed on the same layout (run 139, final DEF sha256 c42c27c3db37d695). The same run passed the wide-line spacing check (0 markers), the project's own checks on the final netlist (the floorplan check at 52.44%, scan shift, unknown outputs after reset, clock gating at 98.4%, BIST), the power ratios (idle 12.1%, partial 35.2% at typical), and built the hand-off views and read them back (`make handoff-check`, 95 items) and checked the pinout tables. CI on c617b3f passed (run 143: 15 passed, 711 s). Commits after c617b3f change documents only.

| Release | Commit | Run | Sign-off | What changed |
|---|---|---|---|---|
| 1.0 | f4cbeaf | 37 | SIGNOFF PASS, release bars | first release (idle power 16.1%, a miss) |
| 1.1 | d8fde52 | 46 | SIGNOFF PASS, release bars | idle power recovery (12.5%) |
| 1.2 | 5e3bbf4 | 60 | SIGNOFF PASS, release bars | the far die's USB timers, the head's idle time, mutant tests, hand-off model |
| 1.3 | f576ea4 | 69 | SIGNOFF PASS, release bars | spare-cell islands, the RTL in `rtl/`, a metal-only trial, the kit's extra DRC rules on 1.2 and 1.3 |
| 1.3.1 | 4f6ef7e | 77 | SIGNOFF PASS, release bars | metal only: the far die's remote wake and its device's recovery, on 14 spare gates |
| 1.4 | 05a5d7a | 95 | SIGNOFF PASS, release bars; own BIST check failed | new base layers: spare flops on a stopped clock of their own, 28 islands, one latency for every unit |
| 1.5 | 18f5262 | 105 | SIGNOFF PASS, release bars; not signed off (core utilization 52.51%) | ten RTL repairs, new base layers on release 1.4's recipe, the BIST check's delay model |
| 1.6 | fe13be5 | 115 | SIGNOFF PASS, release bars, in a working tree on a prebuilt layout; own checks pass | two RTL repairs, core utilization back in its window, new base layers on release 1.5's recipe |
| 1.7 | e40d05d | 123 | SIGNOFF PASS, release bars, `make signoff RELEASE=1` in a clean checkout; own checks, hand-off views and their read-back pass; breaks the kit's TM2.bR at the core ring (run 129) | two RTL repairs, new base layers on release 1.6's recipe |
| 1.7.1 | 39f6a73 | 132 | SIGNOFF PASS, release bars, `make signoff RELEASE=1` in a clean checkout; wide-line spacing check, own checks, hand-off views and their read-back pass | the core ring's rings 5 um apart (TM2.bR) |
| 1.8 | c617b3f | 142 | SIGNOFF PASS, release bars, `make signoff RELEASE=1` in a clean checkout; wide-line spacing check, own checks, hand-off views and their read-back pass | a result of a new control transfer kept behind the far die's flush marker, new base layers |

`make release-1.3.1`, `make release-1.3` and `make release-1.2` rebuild those layouts from commit 4f6ef7e's own tree (release 1.3.1's final DEF sha256 3eddf50b1da36fa6, equal to run 77's, runs 80 and 105). Earlier releases build from their commits (`git checkout d8fde52 && make signoff` and so on). Release 1.4's layout, its metal-only trial (`make trial`, `eco/trial_1_4.eco`, `signoff/trial.toml`), release 1.3's RTL from its patch (`make base-rtl`, `eco/release_1_3_1.patch` reversed) and the unit count (`make unit-count`) run at commit 05a5d7a, whose `rtl/` they were written for. They stay in the tree and are left out of CI and `make signoff`.

## What release 1.8 repairs

Each check fails on release 1.7.1's RTL (run 136) and passes on release 1.8's (run 137). `runs/31_release_1_8.rst` gives the first failing lines; `runs/29_release_1_7.rst` and `runs/30_release_1_7_1.rst` describe the two releases before.

| Fault in release 1.7.1 | Repair | Check (run) |
|---|---|---|
| The head ignores every result of an entry from the flush of a new SETUP until the far die's flush marker, which the far die queues as a data frame. The results of the new transfer's SETUP and data are messages and went ahead of it whenever another entry's IN frame was queued first, so a device's STALL of a control write's data stage was dropped and the status stage got NAK for good. A dead far control entry answered a new SETUP with ERR even before storing the marker, so the head never took the entry as dead. | a SETUP waits at the far die until no flush is open and the newest flush marker has left the frame queue for the link (four flops count the marker's place); a dead entry's SETUP closes its flush with the marker first and is then answered with ERR | far role: the head model fails any result of a packet sent after a flush that arrives ahead of that flush's marker; control writes whose data the device STALLs, 0 to 400 UTMI clocks after the IN token of a bulk packet of 400 to 512 bytes; a control entry that goes dead during a new control write (far) |

Release 1.7.1 against release 1.8, at the slow corner unless named:

| Figure | Release 1.7.1 | Release 1.8 | Run |
|---|---|---|---|
| Cells before scan (the command's count), registers | 31,839, 9,034 | 31,858, 9,038 | 132, 142 |
| Core utilization before scan | 52.43% | 52.44% | 132, 142 |
| Setup (func, slow) and hold (fast) | +0.320 and +0.100 ns | +0.450 and +0.099 ns | 132, 142 |
| The command's `clock_skew_ns` | 0.808 ns | 1.138 ns | 132, 142 |
| Link port skew (func, slow) | 0.371 ns | 0.266 ns | 132, 142 |
| Full-load power, typical | 31.83 mW | 32.38 mW | 132, 142 |
| Hold buffers in the final DEF | 1,570 | 1,873 | 118, 138 |
| Wire length | 3.73 m | 3.80 m | 132, 142 |
| Logic cells' distance to the nearest island | median 144 um, 99% within 360 um, worst 532 um | median 151 um, 99% within 380 um, worst 581 um | 121, 146 |

Release 1.7.1's hold buffers and distances are release 1.7's, whose placement it kept. The clock skew and the hold buffers rose with the new placement, and the cause was not studied.

## Targets and results

Figures come from run 142 at commit c617b3f unless the last column names another run. `runs/runs.csv` lists every run, and runs/signoff_summary.txt holds excerpts of the sign-off reports.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at `slow_1p08V_125C`, 5% OCV, 0.25 ns uncertainty | setup slack >= 0 | +0.450 ns (func) | 142 |
| Hold at every corner, 50 ps uncertainty | hold slack >= 0 | +0.099 ns (fast) | 142 |
| Link input and output delay per edge | 4.0 ns | met; link port skew 0.266 ns against 0.6 ns | 142 |
| Goals of releases 1.2 and 1.3.1 (far disconnect, response timeout, wake and recovery) | as in the configuration | 18 of 18 | 142 |
| Cells before scan | about 30,000 | 31,858 | 142 |
| Square core at 52% starting utilization | 51.5 to 52.5% (`make check`) | 52.44% | 142 |
| Package, pads, pin order and outline | release 1.3.1's | frozen check: 0 changes | 142 |
| Flops behind clock gates | at least 90% | 98.4% of 9,038 flops (8,890), and of 9,151 with the 113 spare flops | 142 |
| Static IR drop at 1.25 times full-load power | 2% per rail | 0.176% (2.11 mV) on VDD (limit 1.6%) | 142 |
| DRC and LVS | clean | DRC 0 (591 rules and density), LVS 27 of 27; space beside wide TopMetal2 lines (TM2.bR) 0 markers (`make wide-space`); the kit's extra rules 0 violations of 863 rules and density (run 144) | 142 |
| Scan shift and outputs after reset | pass | 8 chains in both strap settings, 113 spare flops off the chains; no unknown output | 142 |
| BIST on the final netlist | pass | pass: the ten memory tests and the traffic around them | 142 |
| Idle and partial load at typical | 15%, 40% of full load | 12.1%, 35.2% (12.0%, 35.2% at the slow corner, run 145) | 142 |
| Testbench coverage | 90% | 96.38% lines, 95.09% branches | 142 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 (survivors listed) | 142 |

## Open items

Each item stands in `signoff/pending` or in the integration notes' known limits.

- The sign-off command's DRC runs the kit's deck, which measures a line beside a wide one with the wide line's own edges shielding it, and so reports no two wide lines that stand too close. For TopMetal2 (TM2.bR) the project's `make wide-space` stands in and is a step of `make signoff`; it checks that rule alone. The kit's Metal1 to Metal5 rules of the same form (M1.e, M1.f, Mn.e, Mn.f) were measured once without shielding on release 1.7.1's GDS by a probe outside the project, with 0 markers (run 130), and are not checked in `make signoff` nor were they measured on release 1.8's GDS. Tried again in run 148: the command's DRC passed release 1.7's layout, rebuilt at its commit, on which `make wide-space` finds the two markers of the core ring.
- Releases 1.0 to 1.7 have the core ring's rings 3 um apart, and their GDS files break TM2.bR at the ring's north and south sides; release 1.7's was checked (run 129), the earlier ones were not.

- Five mutants of the command's draw survive, within the bars (26 of 30, the bar itself, and 19 of 20 in control), each with a row in `signoff/pending`: `rxerror_in` never reset, the host engine's hot value on a skipped reset and bit 10 of the link start's request timer clear value, all three proved equivalent by `make mutant-proofs` (exit 0, run 122); the link PHY loading a word without `word_complete`, which the equivalence check leaves undecided (exit 2); and the bank arbiter's read order, which `make bank-order` catches on the RTL, but which the draw runs on a flattened netlist that has no arbiter ports (runs/18_bank_read_order.rst).
- Found by reading the RTL, not shown in a run: both engines empty their event queues on a link restart, so a DATA frame whose event still waits there keeps its pool slot until the next `rst_n`; a forwarded bus reset that is still in the link when the far die reports a disconnect resets the next device once; the far die sends MSG_SPLIT_RESULT only with ERR; the far die sends no flush marker for an entry that is not valid there, nor for a fourth open flush of one entry, and the head then ignores the entry's IN frames and results until a link restart. The integration notes list them.
- Shown by a probe run outside the testbench, not mended: a far control entry that a device's STALL halted and that then goes dead answers its queued SETUPs with MSG_RESULT STALL instead of ERR, so the head answers the host with STALL where a dead entry gives no answer (integration notes, known limits).
- The head-role checks reach the window in which a result is ignored only after the flush has been sent: a result while the SETUP still waits in the store, a MSG_SPLIT_RESULT and an ERR in that window are not exercised. In the far role the marker order is checked for MSG_RESULT only, since the head model sends no complete-splits, and on release 1.7.1's RTL the control writes behind an IN frame failed at one of their eight gaps (run 136), so the window that they reach is narrow. The far die's answer to an earlier packet of a halted or dead entry while a flush is open is not reached by the bench (coverage, run 142).
- While the far run's new checks were written, an `int` that a loop waiting on clocks had raised read back as 0 right after the loop in the command's simulator (seen once, not studied). The new checks keep their counts in queues; the bench's other counts across timed loops were not reviewed for it.
- The far die's response timeout holds for a PHY within the pipeline delays of the integration notes, which are the die's requirement and were not read from the UTMI+ document.
- In the bench the device's remote wake K and the far die's own resume K do not overlap, since the units are scaled and the PHY's 0.85 ms restart is not; the reset recovery is measured once, after the connect's reset.
- A device that sends more than the endpoint's maximum packet across the end of a microframe delays the far die's next SOF by the rest of that packet (runs/10_netlist_checks_and_probes.rst). The die does not disable the port on such babble, which the specification does not ask for.
- The bench's `eco` run ends 0.09 ms inside the bench's 4 ms watchdog, and the runs took 43 s together in the command's simulator in run 142, over the 40 s that it advises.
- The `farreset` run fails in Verilator with random start values (`make random-start` does not run it) on the link outputs 0.5 ns into the far die's reset, through the 0.3 ns delay cell model (runs/12_random_start_reset.rst); it passes in the command's bench.
- Timing repair drives the line monitor's tick divider through an 8x buffer and a 4x inverter (about 0.04 mW at idle, runs/11_idle_power_recovery.rst); it was left as it is.
- The kit's extra DRC rules ran on release 1.8's GDS (run 144, 0 violations) but not on those of releases 1.6 to 1.7.1, and on release 1.5's they had not finished (run 109).

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | specification: units, clocks, token path, link, flow control, floorplan, spare cells, power |
| `doc/interface.rst` | ports, registers, entry and frame formats, the outcome of every collision |
| `doc/integration.rst` | integration notes: supplies and power-up, clocks, PHY, serializer, SPI, board timing, test access, pinout, hand-off views, metal-only changes, known limits |
| `doc/spare_cells.rst` | every spare cell with its island, place and pin ties, and the spares in use (generated by `make spare-report`) |
| `eco/` | release 1.3.1's change file and its RTL patch (reversed on commit 05a5d7a's `rtl/` it gives release 1.3's RTL), and release 1.4's trial change file |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `runs/` | the runs table, a record of each run that decided something, and sign-off excerpts |
| `tools/README.rst` | the tools behind synthesis, layout, simulation and equivalence, with their versions |

## Building and testing

You need the installed `signoff` command, OpenROAD with the OpenROAD flow scripts at `$FLOW_HOME`, the
IHP SG13G2 kit at `$PDK_ROOT`, Verilator, KLayout's Python module, Python 3 and the four tools that
`tools/README.rst` names.

| Command | What it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: sign-off of the lock, design, testbench, coverage and mutants; the testbench from random start values in both roles and its bad case; the bank order check and its bad case; synthesis to placement with the spare-cell islands and its checks (no unconstrained endpoint, no unmatched constraint, legal SRAMs, connected supplies); equivalence of the placed netlist with the RTL; early sign-off of the placed design; the floorplan and scan check and its bad case; the bad cases of the split-net check, the spare-cell reach check, the spare-cell report, the spare-flop cost script and the wide-line spacing check |
| `make finish` | release 1.8's layout from `rtl/`: synthesis, floorplan, placement with scan and the spare-cell islands, clock trees with the spare clock, routing, the timing ECO and the GDS (about 10 minutes at four threads, run 138) |
| `make release-1.3.1`, `make release-1.3`, `make release-1.2` | the released layouts, rebuilt by commit 4f6ef7e's own make in `build/release_1_3_1/src` |
| `make signoff` | the whole sign-off of release 1.8 from a clean checkout: both layouts, the command with release 1.3.1's layout (`make release-1.3.1`) as the frozen start, the wide-line spacing check, the project's own checks on the final netlist, the power ratios, the hand-off views with their read-back and the pinout check (outside CI; 1 h 19 min in run 142); `RELEASE=1` runs the command with the release bars |
| `make spare-reach`, `make spare-report` | every logic cell's distance to the nearest island and each unit's free and used spares within reach, and the spare-cell report `doc/spare_cells.rst`, from the final DEF and the change file |
| `make spare-cost` | the spare flops' cost on release 1.3.1's layout and on this one: skew over timed register pairs, hold buffers by unit, power split, each from power runs that it starts itself |
| `make power-workloads` | power of the full, partial and idle workloads at the typical corner, their trace and their ratios (`make power-workloads-slow` at the slow corner) |
| `make wide-space` | the space beside wide TopMetal2 lines (the kit's TM2.bR) on the final GDS, measured without shielding |
| `make handoff`, `make handoff-check` | the hand-off views, and their read-back against sign-off's figures |
| `make pinout`, `make pinout-check` | the pinout tables of the integration notes from the final DEF, and their check |
| `make bank-order` | the bank arbiter's clash order at its ports, on the RTL in both roles |
| `make model` | the two Murphi protocol models (outside CI) |
| `make mutant-proofs` | equivalence proofs of the mutants that no test can catch (outside CI, about a minute each) |

`build/` holds every result and is never committed.
