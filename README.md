# Tortona-UTP

Tortona-UTP is a USB 2.0 high-speed transaction proxy for automotive link extenders, in IHP SG13G2.
Two identical dies sit at the two ends of a cable and talk over a serializer link. The die at the head
unit answers every token of the USB host itself, with data that it fetched ahead, and the die at the
far end replays each transaction to the real device. Both keep data toggles, control transfers and hub
split transactions coherent across the link. A strap picks the role at reset.

The die runs a 115 MHz core clock, a 30 MHz UTMI+ 16-bit port to the PHY and an 8-bit double data rate
link at 50 MHz. It has 31,667 standard cells before scan, ten SRAMs (eight 512x64 packet buffer banks,
a 512x32 replay SRAM and a 64x64 endpoint state SRAM), 28 islands of spare cells and 84 pads on a
2,692 um square die.

![Routed die of release 1.4 with its 28 spare-cell islands marked in yellow: pad ring, the eight packet buffer banks in the south, the state SRAM above them, the replay SRAM in the east and the monitor keep-out in the north-east corner](doc/layout.png)

**Release 1.4** is a new set of base layers on release 1.3.1's RTL (`rtl/`, unchanged), package, pads, pin order and outline. The spare flops have a clock of their own, stopped until a fix starts it, the islands are fewer and larger and sit beside the units that a fix is most likely to need, and every unit's clock is brought to one latency. One `make signoff RELEASE=1` in a clean checkout of commit 05a5d7a (run 95, 58 minutes) gave **SIGNOFF PASS** for `tortona` under the release bars: 32 checks passed (rebuilt and levels had nothing to judge), with `[frozen]` ports, pins, pin order and outline against release 1.3.1's layout rebuilt from its own commit, 18 of 18 goals and the renewed record. Six of the project's seven own checks passed; **`make check-bist` failed** on the final netlist (Open items). Commits after 05a5d7a change documents only.

| Release | Commit | Run | Sign-off | What changed |
|---|---|---|---|---|
| 1.0 | f4cbeaf | 37 | SIGNOFF PASS, release bars | first release (idle power 16.1%, a miss) |
| 1.1 | d8fde52 | 46 | SIGNOFF PASS, release bars | idle power recovery (12.5%) |
| 1.2 | 5e3bbf4 | 60 | SIGNOFF PASS, release bars | the far die's USB timers, the head's idle time, mutant tests, hand-off model |
| 1.3 | f576ea4 | 69 | SIGNOFF PASS, release bars | spare-cell islands, the RTL in `rtl/`, a metal-only trial, the kit's extra DRC rules on 1.2 and 1.3 |
| 1.3.1 | 4f6ef7e | 77 | SIGNOFF PASS, release bars | metal only: the far die's remote wake and its device's recovery, on 14 spare gates |
| 1.4 | 05a5d7a | 95 | SIGNOFF PASS, release bars; own BIST check failed | new base layers: spare flops on a stopped clock of their own, 28 islands, one latency for every unit |

`make release-1.3.1`, `make release-1.3` and `make release-1.2` rebuild those layouts from commit 4f6ef7e's own tree (release 1.3.1's final DEF sha256 3eddf50b1da36fa6, equal to run 77's, run 80). Earlier releases build from their commits (`git checkout d8fde52 && make signoff` and so on).

## What release 1.4 changes

Figures are at the slow corner unless named, from `make spare-cost` (run 90, release 1.3.1 rebuilt against release 1.4, each with its own power run) and the sign-off runs named.

| Figure | Release 1.2 | Release 1.3.1 | Release 1.4 | Target | Run |
|---|---|---|---|---|---|
| Core clock skew over timed register pairs (launch later / capture later) | 0.824 / 0.838 ns | 1.216 / 1.215 ns | 0.535 / 0.522 ns, with the spare flops the same | at most 0.838 ns | 81, 90 |
| The command's `clock_skew_ns` | 0.815 ns | 1.227 ns | 0.773 ns | at most 0.815 ns | 60, 77, 95 |
| Register latency, lowest to highest | 1.915 to 2.771 ns | 1.634 to 2.924 ns | 2.210 to 2.887 ns; spare flops 2.418 to 2.570 ns | | 90 |
| Hold buffers | 1,508 | 2,115 | 1,414 (into the host engine 316, packet buffer 462, link framer 160, device engine 143) | at most 1,508 | 90 |
| Full-load power, typical | 32.71 mW | 34.07 mW | 32.69 mW | at most 32.9 mW | 81, 95 |
| Spare flops' clock pins and their clock share (slow) | 0 | 0.302 and 0.716 mW | 0.0003 and 0.002 mW | | 90 |
| Spare cells | 0 | 1,635 (5.5% of 29,975 logic cells) | 676 (2.26%), 10,661 um2 | 1.5 to 2.5% | 93 |
| Reach: free gates / flops within 150 um of each named unit | | at least 32 / 8 | line monitor 108 / 24, line control 36 / 8, host engine 234 / 52, device engine 162 / 36, endpoint table 216 / 48, SPI registers 180 / 40 | at least 20 / 8 | 93 |
| Setup (func, slow) and hold (fast) | | +0.383 and +0.103 ns | +0.367 and +0.106 ns | within 0.05 ns | 95 |
| Idle and partial load at typical | | 10.6%, 34.3% | 12.0%, 35.3% | 15%, 40% | 95 |

The specification (Spare cells) estimated 1.5 to 2% of the logic cells for the spares, and release 1.3 needed 5.5% to bring every logic cell within 150 um of an island. Release 1.4 holds 2.26% and states reach per named unit. Other logic cells now lie up to 401 um from an island (median 157 um, reported). The plan and its choices are in the specification (Spare cells, Clocks and modes), the builds in `runs/25_release_1_4_base_layers.rst`, and the metal-only trial that takes four spare flops into use in `runs/26_spare_flop_trial.rst` (`make trial`, not shipped: frozen base layers, ports, pins, pin order and outline against release 1.4, equivalence and timing at every corner in both modes pass, run 92).

## Findings of this release

| Finding | Run | Outcome |
|---|---|---|
| A tie on a clock gate's enable stops the clock for the timer, which would leave the spare flops unclocked | 83 | the enable comes from a flop that loads 0 at the first edge |
| The core clock's branching net took nine loads with the spare gate (limit 8) | 84 | the spare gate and the free line share a buffer |
| An instance and its net both named `spare_clock_enable` stopped the power check's netlist reader | 84 | net renamed `spare_clock_run` |
| Half of the scan-input hold buffers sat between flops clocked alike: the tree stage's 0.1 ns margin bought them | 85, 86 | margin 0.07 ns, 1,509 to 1,414 hold buffers |
| Aiming the spare flops at the named units' mean latency moved hold buffers from 1,414 to 1,628 | 88 | not kept; the hold-buffer count is sensitive to small clock changes |
| The floorplan check took the spare clock gate's tied test enable for a fault | 91 | gates that clock only flops off the chains are exempt; a bad case covers it |
| `patience` stood under `[vars]` in the sign-off configuration and never took effect | trial | moved to the top level |
| The BIST check on the final netlist fails after the memory test | 95 | open |

## Targets and results

Figures come from run 95 at commit 05a5d7a unless the last column names another run. `runs/runs.csv` lists every run, and runs/signoff_summary.txt holds excerpts of the sign-off reports.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at `slow_1p08V_125C`, 5% OCV, 0.25 ns uncertainty | setup slack >= 0 | +0.367 ns (func) | 95 |
| Hold at every corner, 50 ps uncertainty | hold slack >= 0 | +0.106 ns (fast) | 95 |
| Link input and output delay per edge | 4.0 ns | met; link port skew 0.237 ns against 0.6 ns | 86 |
| Goals of releases 1.2 and 1.3.1 (far disconnect, response timeout, wake and recovery) | as in the configuration | 18 of 18 | 95 |
| Cells before scan | about 30,000 | 31,667 | 95 |
| Package, pads, pin order and outline | release 1.3.1's | frozen check: 0 changes | 95 |
| Flops behind clock gates | at least 90% | 98.4% of 8,737 flops, and of 8,850 with the 113 spare flops | 95, `make check-gating` |
| Static IR drop at 1.25 times full-load power | 2% per rail | 0.214% (2.56 mV) on VDD (limit 1.6%) | 95 |
| DRC and LVS | clean | DRC 0 (591 rules and density), LVS pass; the kit's extra rules: 0 violations (run 94, 1:27 on this GDS) | 95, 94 |
| Scan shift and outputs after reset | pass | 8 chains in both strap settings, 113 spare flops off the chains; no unknown output | 95 |
| BIST on the final netlist | pass | **fail**: after the memory test the host sees malformed answers | 95 |
| Testbench coverage | 90% | 95.98% lines, 94.39% branches | 95 |
| Mutants caught | 85%, 70% in control | 90.0%, 95.0% (the same four survivors) | 95 |

## Open items

Each item stands in `signoff/pending` or in the integration notes' known limits.

- `make check-bist` fails on release 1.4's final netlist (run 95): after the memory test the bench's host sees malformed answers and the link peer restarts. The command's own gate-level runs of the bench on the same netlist pass (24 of 24), and the check passed on release 1.3.1. The cause was not found in this release, and the check stays in as a listed miss (`signoff/pending` does not hold it, since it is not the command's check).
- The spare flops in use arrive 1 ps after the line monitor's latest register at the fast corner (1.030 against 1.029 ns, island 010), inside its range at the slow corner; the device engine's lie inside at both (runs/26_spare_flop_trial.rst).
- The hold-buffer count moves by about 15% with small changes to the clock tree (run 88), so 1,414 holds for this layout and not for a rebuilt variant.
- After run 95, in the same checkout: `make handoff`, `make handoff-check` (PASS, 95 items) and `make pinout-check` (PASS) ran (run 97); `make power-workloads-slow` had not finished when this commit was made, so the slow-corner idle and partial ratios of release 1.4 are not measured.
- Four mutants of the command's draw survive, within the bars: `rxerror_in` never reset and the link
  start's request timer clear, both proved unreachable by `make mutant-proofs`; the link PHY loading a
  word without `word_complete`, which the equivalence check leaves undecided; and the bank arbiter's
  read order, which `make bank-order` catches on the RTL, but which the draw runs on a flattened netlist
  that has no arbiter ports (runs/18_bank_read_order.rst).
- The far die's response timeout holds for a PHY within the pipeline delays of the integration notes,
  which are the die's requirement and were not read from the UTMI+ document.
- A BUS_RESET that reaches the far die while it sends a handshake starts the far bus reset with two
  UTMI clocks of chirp-mode `txvalid` that still carry the handshake's byte, instead of SE0. It was seen
  in a probe run of the bench and is not in a committed test (runs/22_far_wake_and_recovery.rst).
- In the bench the device's remote wake K and the far die's own resume K do not overlap, since the
  units are scaled and the PHY's 0.85 ms restart is not; the reset recovery is measured once, after the
  connect's reset.
- A device that sends more than the endpoint's maximum packet across the end of a microframe delays the
  far die's next SOF by the rest of that packet (runs/10_netlist_checks_and_probes.rst). The die does
  not disable the port on such babble, which the specification does not ask for.
- The bench's `eco` run ends 0.1 ms inside the bench's 4 ms watchdog.
- The change's count from the two synthesized netlists cannot bound a hand-made change: the units
  alone move by +2 and -48 cells with the mapper's restructuring, so the 14 gates come from the change
  file.
- Timing repair drives the line monitor's tick divider through an 8x buffer and a 4x inverter (about
  0.04 mW at idle, runs/11_idle_power_recovery.rst); it was left as it is.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | specification: units, clocks, token path, link, flow control, floorplan, spare cells, power |
| `doc/interface.rst` | ports, registers, entry and frame formats, the outcome of every collision |
| `doc/integration.rst` | integration notes: supplies and power-up, clocks, PHY, serializer, SPI, board timing, test access, pinout, hand-off views, metal-only changes, known limits |
| `doc/spare_cells.rst` | every spare cell with its island, place and pin ties, and the spares in use (generated by `make spare-report`) |
| `eco/` | release 1.3.1's change file, and the patch that takes `rtl/` back to release 1.3's RTL |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `runs/` | the runs table, a record of each run that decided something, and sign-off excerpts |
| `tools/README.rst` | the tools behind synthesis, layout, simulation and equivalence, with their versions |

## Building and testing

You need the installed `signoff` command, OpenROAD with the OpenROAD flow scripts at `$FLOW_HOME`, the
IHP SG13G2 kit at `$PDK_ROOT`, Verilator, KLayout's Python module, Python 3 and the four tools that
`tools/README.rst` names.

| Command | What it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: sign-off of the lock, design, testbench, coverage and mutants; the testbench from random start values in both roles and its bad case; the bank order check and its bad case; release 1.3's RTL from the patch, checked against its file list, and its bad case; synthesis to placement with the spare-cell islands and its checks (no unconstrained endpoint, no unmatched constraint, legal SRAMs, connected supplies); equivalence of the placed netlist with the RTL; early sign-off of the placed design; the floorplan and scan check and its bad case; the bad cases of the split-net check, the spare-cell reach check, the spare-cell report and the spare-flop cost script |
| `make finish` | release 1.4's layout from `rtl/`: synthesis, floorplan, placement with scan and the spare-cell islands, clock trees with the spare clock, routing, the timing ECO and the GDS (about 7 minutes) |
| `make release-1.3.1`, `make release-1.3`, `make release-1.2` | the released layouts, rebuilt by commit 4f6ef7e's own make in `build/release_1_3_1/src` |
| `make signoff` | the whole sign-off of release 1.4 with release 1.3.1's layout (`make release-1.3.1`) as the frozen start, the project's own checks on the final netlist and the power ratios (outside CI); `RELEASE=1` runs the command with the release bars |
| `make trial` | the unshipped metal-only trial of `eco/trial_1_4.eco` on release 1.4's routed database, with the spare flops' latency; `signoff/trial.toml` judges it |
| `make spare-reach`, `make spare-report` | every logic cell's distance to the nearest island and each unit's free and used spares within reach, and the spare-cell report `doc/spare_cells.rst`, from the final DEF and the change file |
| `make spare-cost` | the spare flops' cost on release 1.3.1's and 1.4's layouts: skew over timed register pairs, hold buffers by unit, power split, each from power runs that it starts itself |
| `make unit-count` | the changed units synthesized alone from release 1.3's RTL and from `rtl/` |
| `make power-workloads` | power of the full, partial and idle workloads at the typical corner, their trace and their ratios (`make power-workloads-slow` at the slow corner) |
| `make handoff`, `make handoff-check` | the hand-off views, and their read-back against sign-off's figures |
| `make pinout`, `make pinout-check` | the pinout tables of the integration notes from the final DEF, and their check |
| `make bank-order` | the bank arbiter's clash order at its ports, on the RTL in both roles |
| `make model` | the two Murphi protocol models (outside CI) |
| `make mutant-proofs` | equivalence proofs of the mutants that no test can catch (outside CI, about a minute each) |

`build/` holds every result and is never committed.
