# Tortona-UTP

Tortona-UTP is a USB 2.0 high-speed transaction proxy for automotive link extenders, in IHP SG13G2.
Two identical dies sit at the two ends of a cable and talk over a serializer link. The die at the head
unit answers every token of the USB host itself, with data that it fetched ahead, and the die at the
far end replays each transaction to the real device. Both keep data toggles, control transfers and hub
split transactions coherent across the link. A strap picks the role at reset.

The die runs a 115 MHz core clock, a 30 MHz UTMI+ 16-bit port to the PHY and an 8-bit double data rate
link at 50 MHz. It has 31,759 standard cells before scan, ten SRAMs (eight 512x64 packet buffer banks,
a 512x32 replay SRAM and a 64x64 endpoint state SRAM), 28 islands of spare cells and 84 pads on a
2,692 um square die.

![Routed die of release 1.6 with its 28 spare-cell islands marked in yellow: pad ring, the eight packet buffer banks in the south, the state SRAM above them, the replay SRAM in the east and the monitor keep-out in the north-east corner](doc/layout.png)

**Release 1.6** repairs two faults of release 1.5's RTL (a far control entry's protocol stall that outlived the next SETUP, and a suspend forwarded during the far connect debounce that the port dropped), brings the core utilization back into its window by removing 59 registers that only held copies or constants, and lays the die out again with release 1.5's recipe on release 1.3.1's package, pads, pin order and outline. The sign-off command with the release bars (`signoff run signoff/tortona.toml --release -D layout=build/t16`, run 115) gave **SIGNOFF PASS** for `tortona` at commit fe13be5 on the layout that `make finish` built from the same RTL, constraints and flow (final DEF sha256 d629a63e3d95f9c1, run 110): 32 checks passed (rebuilt and levels had nothing to judge), with `[frozen]` ports, pins, pin order and outline against release 1.3.1's layout rebuilt from its own commit, 18 of 18 goals and the record renewed on this layout (run 111). That run was made in the working tree with the layout already built, not as `make signoff RELEASE=1` in a clean checkout. The project's own checks ran on the same final netlist: the floorplan check (52.41%), scan shift, unknown outputs after reset, clock gating (98.4%) and BIST passed (runs 110 and 113), and so did the power ratios (idle 12.2%, partial 35.3%, run 114). CI on d5aac51 passed (run 116: 14 passed, 1,227 s). Commits after fe13be5 change documents and the layout picture only.

| Release | Commit | Run | Sign-off | What changed |
|---|---|---|---|---|
| 1.0 | f4cbeaf | 37 | SIGNOFF PASS, release bars | first release (idle power 16.1%, a miss) |
| 1.1 | d8fde52 | 46 | SIGNOFF PASS, release bars | idle power recovery (12.5%) |
| 1.2 | 5e3bbf4 | 60 | SIGNOFF PASS, release bars | the far die's USB timers, the head's idle time, mutant tests, hand-off model |
| 1.3 | f576ea4 | 69 | SIGNOFF PASS, release bars | spare-cell islands, the RTL in `rtl/`, a metal-only trial, the kit's extra DRC rules on 1.2 and 1.3 |
| 1.3.1 | 4f6ef7e | 77 | SIGNOFF PASS, release bars | metal only: the far die's remote wake and its device's recovery, on 14 spare gates |
| 1.4 | 05a5d7a | 95 | SIGNOFF PASS, release bars; own BIST check failed | new base layers: spare flops on a stopped clock of their own, 28 islands, one latency for every unit |
| 1.5 | 18f5262 | 105 | SIGNOFF PASS, release bars; not signed off (core utilization 52.51%) | ten RTL repairs, new base layers on release 1.4's recipe, the BIST check's delay model |

| 1.6 | fe13be5 | 115 | SIGNOFF PASS, release bars; own checks pass | two RTL repairs, core utilization back in its window, new base layers on release 1.5's recipe |
`make release-1.3.1`, `make release-1.3` and `make release-1.2` rebuild those layouts from commit 4f6ef7e's own tree (release 1.3.1's final DEF sha256 3eddf50b1da36fa6, equal to run 77's, runs 80 and 105). Earlier releases build from their commits (`git checkout d8fde52 && make signoff` and so on). Release 1.4's layout, its metal-only trial (`make trial`, `eco/trial_1_4.eco`, `signoff/trial.toml`), release 1.3's RTL from its patch (`make base-rtl`, `eco/release_1_3_1.patch` reversed) and the unit count (`make unit-count`) run at commit 05a5d7a, whose `rtl/` they were written for. They stay in the tree and are left out of CI and `make signoff`.

## What release 1.6 repairs

Each repair has a check in the testbench that failed on release 1.5's RTL (commit 42cb758) and passes on release 1.6's (`runs/28_release_1_6.rst` gives each check's first failing line).

| Fault in release 1.5 | Repair | Check (run) |
|---|---|---|
| A far control entry that the device had STALLed answered every later SETUP with STALL and never delivered it, so enumeration stopped at the first protocol stall | the device engine sends a control entry's SETUP whatever the halt, and the device's ACK of the SETUP, or of its complete-split behind a hub, ends the halt | a refused GET_DESCRIPTOR stalled at the data stage, then GET_DESCRIPTOR of the device 2 us later (far); a refused vendor request behind the hub stalled at the status stage's complete-split, then the next SETUP as a start-split (farreset) |
| A suspend forwarded while the far die debounced its device stopped SOF but never suspended the port, and the later resume drove no resume K | the line monitor keeps a forwarded suspend through the debounce, a far disconnect and the chirp of an earlier reset, and drops it only for a later reset or resume, as the device engine does | BUS_RESET and BUS_SUSPEND inside the far debounce, then BUS_RESUME (suspend) |
| The core utilization was 52.51%, over the window of 51.5 to 52.5% | 59 registers that only held copies of other registers or constants are gone: the frame receiver's acknowledgement and INIT fields, the SPI registers' outgoing message code and argument, the replay buffer's data slot and read count | `make check`: 52.41% (run 110); the bench's twelve runs unchanged |

## Repairs of release 1.5

Each repair has a check in the testbench that failed on release 1.4's RTL and passes on release 1.5's (`runs/27_release_1_5_repairs.rst` gives each check's first failing line).

| Fault in release 1.4 | Repair | Check (run) |
|---|---|---|
| A NYET to a far complete-split IN lost an IN slot, and the far bus stopped once the pool was empty | the device engine frees the slot on that NYET | 14 packets behind a hub with 31 NYETs (farreset) |
| A DATA frame could take its header from the slot that an engine read in the frame's start cycle, and its replay repeated it for good | the replay buffer keeps the offered descriptor from the start cycle on; both engines hold their offer until it is taken | control reads given up, long and short IN packets (far); OUT packets behind a long one (control) |
| The far die's receiver, waiting to deliver a register reply into a full replay window, took no acknowledgements and deadlocked | the receiver holds a delivery in its own registers and keeps reading; a frame that ends while a delivery waits is dropped and replayed | 130 register reads while every far frame is lost (far) |
| A bus reset forwarded during the far die's connect debounce was lost | the request is kept through the debounce | reset halfway through the debounce (farreset) |
| A flush that reached the far die before a control read's status stage made it answer NAK | packets queued ahead of a flush are delivered first, for control entries too | status stage 0 to 6 us before the next flush and SETUP (far) |
| SET_INTERFACE reset the toggles of every entry of the device | EP_MATCH [19:12] holds the entry's interface, and SET_INTERFACE flushes only that interface's entries | two interfaces of one device (control) |
| A fall of link_lock cleared core-domain registers of the link crossings between core clock edges | every crossing side's reset synchronizer is cleared by its own reset alone and takes the other side's reset as data; crossing words take no reset | assertion in `async_fifo` (linkerr); the crossing waivers narrowed so that release 1.4's netlist fails them (run 99) |
| A far bus reset that began during a packet sent chirp-mode `txvalid` with the packet's word | the UTMI port cuts and drops packets for the whole of chirp mode | resets aimed into a token, a data packet and a handshake (far), and a PHY model check in every run |
| EP_CONFIG and EP_STATS read the state SRAM's start contents after `rst_n` | the endpoint table writes 0 to every state word after reset and after a memory test of the state SRAM | register reads after power-on and after `rst_n` in traffic (resets) |
| The head counted OUT packets with a bad CRC16 in EP_STATS | the count moves when the packet is queued for the link | three good and three bad OUT packets (eco) |

`make check-bist` failed on release 1.4's final netlist because the check simulated the layout's hold buffers with their delay and the clock tree without its latency: four buffers in series on `utmi_txready` (1.2 ns) let the transmit valid flop take the PHY's old ready while the byte queue took the new one. The check now simulates every delay cell but the link's output delay lines as a buffer, since the sign-off command times the buffers. It passes on release 1.4's netlist (seeds 1 and 2) and on release 1.5's.

Release 1.5 against release 1.6, at the slow corner unless named:

| Figure | Release 1.5 | Release 1.6 | Run |
|---|---|---|---|
| Cells before scan, registers | 31,979, 9,078 | 31,759, 9,019 | 105, 111 |
| Core utilization before scan | 52.51% | 52.41% (52.407%, 3,563 um2 inside the window) | 105, 110 |
| Setup (func, slow) and hold (fast) | +0.413 and +0.111 ns | +0.332 and +0.103 ns | 105, 115 |
| The command's `clock_skew_ns` | 0.811 ns | 1.332 ns | 105, 115 |
| Full-load power, typical | 32.20 mW | 32.82 mW | 105, 111 |
| Hold buffers in the final DEF | 1,609 | 2,245 | 104, 110 |
| Wire length | 3.86 m | 3.79 m | 103, 111 |
| Spare cells | 676 (2.24%), 10,661 um2 | 676 (2.25% of the logic cells), 10,661 um2 | 104, 113 |
| Free gates / flops within 150 um of each named unit | line monitor 144 / 32, line control 72 / 16, host engine 234 / 52, device engine 234 / 52, endpoint table 234 / 52, SPI registers 162 / 36 | line monitor 126 / 28, line control 72 / 16, host engine 234 / 52, device engine 234 / 52, endpoint table 198 / 44, SPI registers 144 / 32 | 104, 113 |
| Logic cells' distance to the nearest island (reported) | median 149 um, 99% within 372 um, worst 732 um | median 149 um, 99% within 387 um, worst 498 um | 104, 113 |

The hold buffers rose by 636 with the new placement, the command's `clock_skew_ns` from 0.811 to 1.332 ns and the link port skew (func, slow) from 0.207 to 0.399 ns against its 0.6 ns bound. Their cause was not studied in this release. No logic cell lies more than 500 um from an island.

## Targets and results

Figures come from run 115 at commit fe13be5 unless the last column names another run. `runs/runs.csv` lists every run, and runs/signoff_summary.txt holds excerpts of the sign-off reports.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at `slow_1p08V_125C`, 5% OCV, 0.25 ns uncertainty | setup slack >= 0 | +0.332 ns (func) | 115 |
| Hold at every corner, 50 ps uncertainty | hold slack >= 0 | +0.103 ns (fast) | 115 |
| Link input and output delay per edge | 4.0 ns | met; link port skew 0.399 ns against 0.6 ns | 115 |
| Goals of releases 1.2 and 1.3.1 (far disconnect, response timeout, wake and recovery) | as in the configuration | 18 of 18 | 115 |
| Cells before scan | about 30,000 | 31,759 | 115 |
| Square core at 52% starting utilization | 51.5 to 52.5% (`make check`) | 52.41% | 110 |
| Package, pads, pin order and outline | release 1.3.1's | frozen check: 0 changes | 115 |
| Flops behind clock gates | at least 90% | 98.4% of 9,019 flops (8,871), and of 9,132 with the 113 spare flops | 113 |
| Static IR drop at 1.25 times full-load power | 2% per rail | 0.203% (2.44 mV) on VDD (limit 1.6%) | 115 |
| DRC and LVS | clean | DRC 0 (591 rules and density), LVS pass; the kit's extra rules were not run on this GDS | 115 |
| Scan shift and outputs after reset | pass | 8 chains in both strap settings, 113 spare flops off the chains; no unknown output | 113 |
| BIST on the final netlist | pass | pass: the ten memory tests and the traffic around them (BENCH PASS, seed 1) | 113 |
| Idle and partial load at typical | 15%, 40% of full load | 12.2%, 35.3% (release 1.5: 13.1%, 36.0%) | 114 |
| Testbench coverage | 90% | 96.12% lines, 94.76% branches | 112 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 (survivors listed) | 112 |

## Open items

Each item stands in `signoff/pending` or in the integration notes' known limits.

- Five mutants of the command's draw survive, within the bars (26 of 30, the bar itself, and 19 of 20 in control), each with a row in `signoff/pending`: `rxerror_in` never reset, the host engine's hot value on a skipped reset and bit 10 of the link start's request timer clear value, all three proved equivalent by `make mutant-proofs` (exit 0, run 113); the link PHY loading a word without `word_complete`, which the equivalence check leaves undecided (exit 2); and the bank arbiter's read order, which `make bank-order` catches on the RTL, but which the draw runs on a flattened netlist that has no arbiter ports (runs/18_bank_read_order.rst). The request timer's survivor had been proved by the command for release 1.5 and is undecided by it again.
- Found by reading the RTL, not shown in a run: both engines empty their event queues on a link restart, so a DATA frame whose event still waits there keeps its pool slot until the next `rst_n`; a forwarded bus reset that is still in the link when the far die reports a disconnect resets the next device once; the far die sends MSG_SPLIT_RESULT only with ERR; a late MSG_RESULT STALL for an earlier OUT of a control entry, which reaches the head after the host's next SETUP, halts the head's entry for the new transfer; the head's bus event queue keeps one event of each kind and sends them lowest code first, so a suspend followed by a reset that the link holds back reaches the far die as reset, then suspend. The integration notes list them.
- The far die's response timeout holds for a PHY within the pipeline delays of the integration notes, which are the die's requirement and were not read from the UTMI+ document.
- In the bench the device's remote wake K and the far die's own resume K do not overlap, since the units are scaled and the PHY's 0.85 ms restart is not; the reset recovery is measured once, after the connect's reset.
- A device that sends more than the endpoint's maximum packet across the end of a microframe delays the far die's next SOF by the rest of that packet (runs/10_netlist_checks_and_probes.rst). The die does not disable the port on such babble, which the specification does not ask for.
- The bench's `eco` run ends 0.09 ms inside the bench's 4 ms watchdog, and the runs took 67 s together in the command's simulator (run 112), over the 40 s that it advises.
- The `farreset` run fails in Verilator with random start values (`make random-start` does not run it) on the link outputs 0.5 ns into the far die's reset, through the 0.3 ns delay cell model (runs/12_random_start_reset.rst); it passes in the command's bench.
- Timing repair drives the line monitor's tick divider through an 8x buffer and a 4x inverter (about 0.04 mW at idle, runs/11_idle_power_recovery.rst); it was left as it is.
- The kit's extra DRC rules were not run on release 1.6's GDS, and on release 1.5's they had not finished (run 109). `make power-workloads-slow` and `make handoff` were not run on release 1.6, so the slow-corner idle and partial ratios and the hand-off views' read-back are not measured on this layout.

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
| `make ci` | the test command, run by `.ci/run`: sign-off of the lock, design, testbench, coverage and mutants; the testbench from random start values in both roles and its bad case; the bank order check and its bad case; synthesis to placement with the spare-cell islands and its checks (no unconstrained endpoint, no unmatched constraint, legal SRAMs, connected supplies); equivalence of the placed netlist with the RTL; early sign-off of the placed design; the floorplan and scan check and its bad case; the bad cases of the split-net check, the spare-cell reach check, the spare-cell report and the spare-flop cost script |
| `make finish` | release 1.6's layout from `rtl/`: synthesis, floorplan, placement with scan and the spare-cell islands, clock trees with the spare clock, routing, the timing ECO and the GDS (about 7 minutes) |
| `make release-1.3.1`, `make release-1.3`, `make release-1.2` | the released layouts, rebuilt by commit 4f6ef7e's own make in `build/release_1_3_1/src` |
| `make signoff` | the whole sign-off of release 1.6 with release 1.3.1's layout (`make release-1.3.1`) as the frozen start, the project's own checks on the final netlist and the power ratios (outside CI); `RELEASE=1` runs the command with the release bars |
| `make spare-reach`, `make spare-report` | every logic cell's distance to the nearest island and each unit's free and used spares within reach, and the spare-cell report `doc/spare_cells.rst`, from the final DEF and the change file |
| `make spare-cost` | the spare flops' cost on release 1.3.1's layout and on this one: skew over timed register pairs, hold buffers by unit, power split, each from power runs that it starts itself |
| `make power-workloads` | power of the full, partial and idle workloads at the typical corner, their trace and their ratios (`make power-workloads-slow` at the slow corner) |
| `make handoff`, `make handoff-check` | the hand-off views, and their read-back against sign-off's figures |
| `make pinout`, `make pinout-check` | the pinout tables of the integration notes from the final DEF, and their check |
| `make bank-order` | the bank arbiter's clash order at its ports, on the RTL in both roles |
| `make model` | the two Murphi protocol models (outside CI) |
| `make mutant-proofs` | equivalence proofs of the mutants that no test can catch (outside CI, about a minute each) |

`build/` holds every result and is never committed.
