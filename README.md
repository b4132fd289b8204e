# Tortona-UTP

Tortona-UTP is a USB 2.0 high-speed transaction proxy for automotive link extenders, in IHP SG13G2.
Two identical dies sit at the two ends of a cable and talk over a serializer link. The die at the head
unit answers every token of the USB host itself, with data that it fetched ahead, and the die at the
far end replays each transaction to the real device. Both keep data toggles, control transfers and hub
split transactions coherent across the link. A strap picks the role at reset.

The die runs a 115 MHz core clock, a 30 MHz UTMI+ 16-bit port to the PHY and an 8-bit double data rate
link at 50 MHz. It has 31,839 standard cells before scan, ten SRAMs (eight 512x64 packet buffer banks,
a 512x32 replay SRAM and a 64x64 endpoint state SRAM), 28 islands of spare cells and 84 pads on a
2,692 um square die.

![Routed die of release 1.7.1 with its 28 spare-cell islands marked in yellow: pad ring, the eight packet buffer banks in the south, the state SRAM above them, the replay SRAM in the east and the monitor keep-out in the north-east corner](doc/layout.png)

**Release 1.7.1** is release 1.7 with the core ring's two rings 5 um apart instead of 3 um. At 3 um the ring's 10 um wide TopMetal2 sides broke the kit's rule TM2.bR (5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um) at two places in release 1.7's GDS, which the sign-off command's DRC does not report; `make wide-space` now checks that rule on the final GDS. The RTL, the cells, their places and the signal wiring are release 1.7's. `make signoff RELEASE=1` in a clean checkout of commit 39f6a73 with `build/` empty (run 132, 1 h 10 min) rebuilt this layout and release 1.3.1's, and the sign-off command with the release bars gave **SIGNOFF PASS** for `tortona`: 32 checks passed (rebuilt and levels had nothing to judge), with `[frozen]` ports, pins, pin order and outline against release 1.3.1's layout rebuilt from its own commit, 18 of 18 goals and the record renewed on the same layout (run 131, final DEF sha256 ca57e97b776c81ad). The same run passed the wide-line spacing check (0 markers), the project's own checks on the final netlist (the floorplan check at 52.43%, scan shift, unknown outputs after reset, clock gating at 98.4%, BIST), the power ratios (idle 12.7%, partial 35.6% at typical), and built the hand-off views and read them back (`make handoff-check`, 95 items) and checked the pinout tables. CI on 39f6a73 passed (run 133: 15 passed, 672 s). Commits after 39f6a73 change documents only.

Release 1.7 repairs two faults of release 1.6's RTL (a device's STALL of a control transfer's status stage that reached the head after the host's next SETUP and halted the new transfer, and bus events that waited for the link and left in code order instead of the order they happened) and lays the die out again with release 1.6's recipe on release 1.3.1's package, pads, pin order and outline (run 123). Every release up to 1.7 has the core ring's rings 3 um apart, so its GDS breaks TM2.bR in the same way; only release 1.7's GDS was checked (run 129).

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

`make release-1.3.1`, `make release-1.3` and `make release-1.2` rebuild those layouts from commit 4f6ef7e's own tree (release 1.3.1's final DEF sha256 3eddf50b1da36fa6, equal to run 77's, runs 80 and 105). Earlier releases build from their commits (`git checkout d8fde52 && make signoff` and so on). Release 1.4's layout, its metal-only trial (`make trial`, `eco/trial_1_4.eco`, `signoff/trial.toml`), release 1.3's RTL from its patch (`make base-rtl`, `eco/release_1_3_1.patch` reversed) and the unit count (`make unit-count`) run at commit 05a5d7a, whose `rtl/` they were written for. They stay in the tree and are left out of CI and `make signoff`.

## What release 1.7.1 changes

| Fault in release 1.7 | Change | Check (run) |
|---|---|---|
| The core ring's VDD and VSS rings, 10 um wide, stood 3.0 um apart, so the TopMetal2 sides broke the kit's rule TM2.bR over 1,999.76 um at (1346.16, 350.16) and (1346.16, 2344.98); neither the sign-off command's DRC (run 123) nor the kit's TopMetal2 table run on its own (run 127) reports it, since the deck lets a wide line's own edges shield the line beside it | the rings stand 5.0 um apart (`flow/pdn.tcl`); the outer ring moves 2 um outward, the inner one stays 5 um outside the core | `make wide-space` measures every TopMetal2 line against every wide line without shielding: 2 markers on release 1.7's GDS, 0 on release 1.7.1's (run 129); `make wide-space-bad` (CI) fails two 10 um lines 3.0 um apart and passes them 5.0 um apart |

The final DEF equals release 1.7's outside its special nets and fill, and the record renewed on it wrote the same 39 figures (run 131). `runs/30_release_1_7_1.rst` has the runs.

## What release 1.7 repairs

Each repair has a check in the testbench that fails on release 1.6's RTL (commit 96cd24c, run 117) and passes on release 1.7's. `runs/29_release_1_7.rst` gives each check's first failing line.

| Fault in release 1.6 | Repair | Check (run) |
|---|---|---|
| A device's STALL of a control read's status OUT, which the head had already ACKed, reached the head after the host's next SETUP and halted the entry, so the new transfer's IN got STALL | a MSG_RESULT or MSG_SPLIT_RESULT of an entry that holds a SETUP not yet sent, or waits for the far die's flush marker, returns its credit but sets neither halt nor dead and leaves the kept split answer alone | the next SETUP 1, 5 and 12 UTMI clocks after the status ACK, then a read, a vendor request and a read, and a STALL before any SETUP that must still halt (control); the same behind the hub with start- and complete-splits (splits) |
| Bus events that waited for the link left lowest code first, so a suspend and then a reset reached the far die as reset, then suspend, and the far die suspended its device while the host ran its bus | the queue records which of every two waiting events came first and offers the oldest; an event seen again moves to the newest place | with the link down and a MSG_IN_FREE waiting: suspend, then a reset from suspend 500, 2,000 and 5,000 core cycles later; suspend, resume and suspend; in the far role, the device removed, attached and removed (suspend) |

Release 1.6 against release 1.7, at the slow corner unless named (release 1.7.1's figures equal release 1.7's, runs 131 and 132, but for the IR drop of 2.13 mV against 2.12 mV):

| Figure | Release 1.6 | Release 1.7 | Run |
|---|---|---|---|
| Cells before scan, registers | 31,759, 9,019 | 31,839, 9,034 | 111, 120 |
| Core utilization before scan | 52.41% | 52.43% | 110, 123 |
| Setup (func, slow) and hold (fast) | +0.332 and +0.103 ns | +0.320 and +0.100 ns | 115, 123 |
| The command's `clock_skew_ns` | 1.332 ns | 0.808 ns | 115, 123 |
| Link port skew (func, slow) | 0.399 ns | 0.371 ns | 115, 123 |
| Full-load power, typical | 32.82 mW | 31.83 mW | 111, 120 |
| Hold buffers in the final DEF | 2,245 | 1,570 | 110, 118 |
| Wire length | 3.79 m | 3.73 m | 111, 120 |
| Logic cells' distance to the nearest island | median 149 um, 99% within 387 um, worst 498 um | median 144 um, 99% within 360 um, worst 532 um | 113, 121 |

The hold buffers, the clock skew and the link port skew came back down with the new placement, which gives each named unit 72 to 234 free spare gates and 16 to 52 free flops within 150 um (run 121). The cause of their rise in release 1.6 was not studied.

## Targets and results

Figures come from run 132 at commit 39f6a73 unless the last column names another run. `runs/runs.csv` lists every run, and runs/signoff_summary.txt holds excerpts of the sign-off reports.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at `slow_1p08V_125C`, 5% OCV, 0.25 ns uncertainty | setup slack >= 0 | +0.320 ns (func) | 132 |
| Hold at every corner, 50 ps uncertainty | hold slack >= 0 | +0.100 ns (fast) | 132 |
| Link input and output delay per edge | 4.0 ns | met; link port skew 0.371 ns against 0.6 ns | 132 |
| Goals of releases 1.2 and 1.3.1 (far disconnect, response timeout, wake and recovery) | as in the configuration | 18 of 18 | 132 |
| Cells before scan | about 30,000 | 31,839 | 132 |
| Square core at 52% starting utilization | 51.5 to 52.5% (`make check`) | 52.43% | 132 |
| Package, pads, pin order and outline | release 1.3.1's | frozen check: 0 changes | 132 |
| Flops behind clock gates | at least 90% | 98.4% of 9,034 flops (8,886), and of 9,147 with the 113 spare flops | 132 |
| Static IR drop at 1.25 times full-load power | 2% per rail | 0.177% (2.13 mV) on VDD (limit 1.6%) | 132 |
| DRC and LVS | clean | DRC 0 (591 rules and density), LVS 27 of 27; space beside wide TopMetal2 lines (TM2.bR) 0 markers (`make wide-space`); the kit's extra rules were not run on this GDS | 132 |
| Scan shift and outputs after reset | pass | 8 chains in both strap settings, 113 spare flops off the chains; no unknown output | 132 |
| BIST on the final netlist | pass | pass: the ten memory tests and the traffic around them | 132 |
| Idle and partial load at typical | 15%, 40% of full load | 12.7%, 35.6% | 132 |
| Testbench coverage | 90% | 96.32% lines, 94.97% branches | 132 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 (survivors listed) | 132 |

## Open items

Each item stands in `signoff/pending` or in the integration notes' known limits.

- The sign-off command's DRC runs the kit's deck, which measures a line beside a wide one with the wide line's own edges shielding it, and so reports no two wide lines that stand too close. For TopMetal2 (TM2.bR) the project's `make wide-space` stands in and is a step of `make signoff`; it checks that rule alone. The kit's Metal1 to Metal5 rules of the same form (M1.e, M1.f, Mn.e, Mn.f) were measured once without shielding on release 1.7.1's GDS by a probe outside the project, with 0 markers (run 130), and are not checked in `make signoff`.
- Releases 1.0 to 1.7 have the core ring's rings 3 um apart, and their GDS files break TM2.bR at the ring's north and south sides; release 1.7's was checked (run 129), the earlier ones were not.

- Five mutants of the command's draw survive, within the bars (26 of 30, the bar itself, and 19 of 20 in control), each with a row in `signoff/pending`: `rxerror_in` never reset, the host engine's hot value on a skipped reset and bit 10 of the link start's request timer clear value, all three proved equivalent by `make mutant-proofs` (exit 0, run 122); the link PHY loading a word without `word_complete`, which the equivalence check leaves undecided (exit 2); and the bank arbiter's read order, which `make bank-order` catches on the RTL, but which the draw runs on a flattened netlist that has no arbiter ports (runs/18_bank_read_order.rst).
- Found by reading the RTL, not shown in a run: both engines empty their event queues on a link restart, so a DATA frame whose event still waits there keeps its pool slot until the next `rst_n`; a forwarded bus reset that is still in the link when the far die reports a disconnect resets the next device once; the far die sends MSG_SPLIT_RESULT only with ERR; messages go ahead of queued data frames, so a result of a new control transfer can overtake the far die's flush marker and is then ignored by the head, and the far entry's STALL or ERR reaches the host at the status stage at the latest. The integration notes list them.
- The new head checks reach the window in which a result is ignored only after the flush has been sent: a result while the SETUP still waits in the store, a MSG_SPLIT_RESULT and an ERR in that window are not exercised.
- The far die's response timeout holds for a PHY within the pipeline delays of the integration notes, which are the die's requirement and were not read from the UTMI+ document.
- In the bench the device's remote wake K and the far die's own resume K do not overlap, since the units are scaled and the PHY's 0.85 ms restart is not; the reset recovery is measured once, after the connect's reset.
- A device that sends more than the endpoint's maximum packet across the end of a microframe delays the far die's next SOF by the rest of that packet (runs/10_netlist_checks_and_probes.rst). The die does not disable the port on such babble, which the specification does not ask for.
- The bench's `eco` run ends 0.09 ms inside the bench's 4 ms watchdog, and the runs took 77 s together in the command's simulator in run 123 and 42 s in run 133, over the 40 s that it advises; run 132 printed no such note.
- The `farreset` run fails in Verilator with random start values (`make random-start` does not run it) on the link outputs 0.5 ns into the far die's reset, through the 0.3 ns delay cell model (runs/12_random_start_reset.rst); it passes in the command's bench.
- Timing repair drives the line monitor's tick divider through an 8x buffer and a 4x inverter (about 0.04 mW at idle, runs/11_idle_power_recovery.rst); it was left as it is.
- The kit's extra DRC rules were not run on release 1.7.1's GDS, nor on those of releases 1.6 and 1.7, and on release 1.5's they had not finished (run 109). `make power-workloads-slow` was not run on release 1.7.1, so the slow-corner idle and partial ratios are not measured on this layout.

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
| `make finish` | release 1.7.1's layout from `rtl/`: synthesis, floorplan, placement with scan and the spare-cell islands, clock trees with the spare clock, routing, the timing ECO and the GDS (about 5 minutes at four threads, run 128) |
| `make release-1.3.1`, `make release-1.3`, `make release-1.2` | the released layouts, rebuilt by commit 4f6ef7e's own make in `build/release_1_3_1/src` |
| `make signoff` | the whole sign-off of release 1.7.1 from a clean checkout: both layouts, the command with release 1.3.1's layout (`make release-1.3.1`) as the frozen start, the wide-line spacing check, the project's own checks on the final netlist, the power ratios, the hand-off views with their read-back and the pinout check (outside CI; 2 h 35 min in run 123 and 1 h 10 min in run 132); `RELEASE=1` runs the command with the release bars |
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
