# Tortona-UTP

Tortona-UTP is a USB 2.0 high-speed transaction proxy for automotive link extenders, in IHP SG13G2.
Two identical dies sit at the two ends of a cable and talk over a serializer link. The die at the head
unit answers every token of the USB host itself, with data that it fetched ahead, and the die at the
far end replays each transaction to the real device. Both keep data toggles, control transfers and hub
split transactions coherent across the link. A strap picks the role at reset.

The die runs a 115 MHz core clock, a 30 MHz UTMI+ 16-bit port to the PHY and an 8-bit double data rate
link at 50 MHz. It has 31,903 standard cells before scan, ten SRAMs (eight 512x64 packet buffer banks,
a 512x32 replay SRAM and a 64x64 endpoint state SRAM), 109 islands of spare cells and 84 pads on a
2,692 um square die.

![Routed die with the spare-cell islands marked in yellow, and in red where release 1.3.1 uses spares: pad ring, the eight packet buffer banks in the south, the state SRAM above them, the replay SRAM in the east and the monitor keep-out in the north-east corner](doc/layout.png)

**Release 1.3.1** is a metal-only revision of release 1.3. The far die now answers its device's remote wake in suspend by driving the resume K itself, and it starts no transaction until the device has had 10 ms to recover from the far bus's reset or resume. The change is made with 14 of release 1.3's spare gates and changes only the metal and via layers: every cell, pad, pin and the outline stay release 1.3's. `rtl/` is release 1.3.1's RTL, and `make finish` rebuilds release 1.3's layout from `rtl/` with `eco/release_1_3_1.patch` taken back, then applies the change file `eco/release_1_3_1.eco` to its routed database. One `make signoff RELEASE=1` in a clean checkout of commit 4f6ef7e (run 77, 1:09:28) gave **SIGNOFF PASS** for `tortona` under the release bars: 32 checks passed with nothing open (rebuilt and levels had nothing to judge), the fault `bank_read_order`, 18 of 18 goals and 41 of 41 recorded figures included, with `[frozen]` base layers, ports, pins, pin order and outline against release 1.3's layout rebuilt from committed files, and all seven of the project's own checks on the final netlist passed. Commits after 4f6ef7e change documents, the picture's marks, the hand-off check's count of outputs left without load and a counting target in `tools/tools.mk`. That file is among synthesis's stamped inputs, so `make` synthesizes again, but no commit changes a command, script or setting of the layout's steps or a file that the sign-off reads. The commits that follow 7f89895 prepare release 1.4, which builds new base layers: release 1.3.1's layout is rebuilt from commit 4f6ef7e itself (`make release-1.3.1`), and the sign-off configuration's `[frozen]` table starts from it and keeps its ports, pins, pin order and outline, but not its base layers.

| Release | Commit | Run | Sign-off | What changed |
|---|---|---|---|---|
| 1.0 | f4cbeaf | 37 | SIGNOFF PASS, release bars | first release (idle power 16.1%, a miss) |
| 1.1 | d8fde52 | 46 | SIGNOFF PASS, release bars | idle power recovery (12.5%) |
| 1.2 | 5e3bbf4 | 60 | SIGNOFF PASS, release bars | the far die's USB timers, the head's idle time, mutant tests, hand-off model |
| 1.3 | f576ea4 | 69 | SIGNOFF PASS, release bars | spare-cell islands, the RTL in `rtl/`, a metal-only trial, the kit's extra DRC rules on 1.2 and 1.3 |
| 1.3.1 | 4f6ef7e | 77 | SIGNOFF PASS, release bars | metal only: the far die's remote wake and its device's recovery, on 14 spare gates |

Earlier releases build from their commits: `git checkout d8fde52 && make signoff` for release 1.1, `git checkout 5e3bbf4 && make signoff` for release 1.2 and `git checkout f576ea4 && make signoff` for release 1.3. `make release-1.3.1` rebuilds release 1.3.1's layout from commit 4f6ef7e itself: it exports that commit into `build/release_1_3_1/src`, runs its own `make finish` there with its own scripts and thread settings, and copies the final DEF, GDS, database and netlist, the synthesized netlist and the floorplan folder to `build/release_1_3_1` (final.def sha256 3eddf50b1da36fa6, as run 77, in about 6 minutes). `make release-1.3` and `make release-1.2` run that tree's own targets of the same names and copy their layouts to `build/release_1_3` and `build/release_1_2` (4ad6176073cb35fe and 257fb316e388cff6, as in runs/23_spare_flop_cost.rst). Later changes to `flow/` therefore leave the released layouts as they were, and the tree is exported and built again only when the commit named in the Makefile changes.

## What release 1.3.1 changes

| Change | Result | Run |
|---|---|---|
| Specification first: the far die drives the resume K on its device's wake within 1 ms (TURSM) for 21 ms (TDRSMDN), and waits 200 units (10.4 ms) after its bus's reset or resume (TRSTRCY, TRSMRCY) | specification (Suspend), interface (Line states), integration notes (PHY: the clock must restart within 0.85 ms) | |
| Bench checks at the far die's UTMI and link pins, with a device that wakes remotely and a host with the shortest reset | fail on release 1.3's RTL (9 errors; recovery 1.2 units, no resume K after the wake), pass on release 1.3.1's; eight goals | 71, 74, runs/22 |
| RTL written for metal | no new register (the same 8,737 register names); the wake enters the line monitor's state register at its data inputs, the recovery reads the unit count of the high-speed state | 74, runs/24 |
| Metal-only stage from release 1.3's routed database | 14 spare gates of islands 050, 052, 061, 071 and 072, 6 pins moved, 40 nets routed again, 0 cells added, moved or resized; patched netlist equivalent to `rtl/` | 73, 77 |
| Six versions of the change file, each read from the worst path of the one before | slow-corner setup on the flow's extraction from -0.547 to +0.382 ns (release 1.3: +0.382) | 73, runs/24 |
| The spare flops' cost, measured on release 1.2's and 1.3's layouts (no layout change) | skew over timed register pairs 0.83 to 1.22 ns at the slow corner; hold buffers into the device engine 99 to 921; +0.66 mW at the slow corner (spare cells 0.30, clock 0.36, hold buffers 0.01) | 76, runs/23 |

The change file lists every spare cell, the net on each of its pins and the RTL signal it carries (integration notes, Metal-only changes). `doc/spare_cells.rst`, written by `make spare-report`, marks the spares in use, and `make spare-reach` gives the free spares within reach of each unit.

## Findings of this release

| Finding | Test or run | Outcome |
|---|---|---|
| The far die of release 1.3 reports BUS_REMOTE_WAKE but stays suspended, and its device engine stays stopped, since only the head's BUS_RESUME clears it | suspend run on release 1.3's RTL (run 71) | fixed in 1.3.1; the old known limit was only partly right |
| The far die started a transaction 1.2 units after its bus reset and 1.0 unit after a resume | run 71 | fixed in 1.3.1 (201.7 and 201.3 units) |
| The first change files loaded nets of little slack: the role register's buffer tree and the line's K term, both on the path to the output registers' clock gate | runs/24 | the wake is taken from nets off those paths, and the PHY's suspend and the status follow a cycle later |
| A BUS_RESET that arrives while the far die sends a handshake starts the far reset with two UTMI clocks of the handshake's byte in chirp mode | a probe run of the bench | open, integration notes' known limits |
| The hand-off check took the old inverter that the change left without load for an unannotated driver | `make handoff-check` | counted apart, like the open spare outputs |
| The command's core clock skew figure is over register pairs: the project's own measure gives 0.824 and 1.216 ns against its 0.815 and 1.227 | `make spare-cost` (run 76) | recorded |

## Targets and results

Figures come from run 77 at commit 4f6ef7e unless the last column names another run. `runs/runs.csv`
lists every run, and runs/signoff_summary.txt holds excerpts of the sign-off reports.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at `slow_1p08V_125C`, 5% OCV, 0.25 ns uncertainty | setup slack >= 0 | +0.383 ns (func), +1.786 ns (shift) | 77 |
| Hold at every corner, 50 ps uncertainty | hold slack >= 0 | +0.103 ns (fast) | 77 |
| UTMI input and output delay | 14 ns and 15 ns | met | 77 |
| Link input and output delay per edge | 4.0 ns | met; link port skew 0.221 ns against 0.6 ns | 77 |
| Token to response | at most 9 core cycles | 5 cycles | 77, bench `workload` |
| Full load, 13 bulk packets of 512 bytes per microframe | 6,656 bytes | 6,656 bytes | 77, bench `workload` and `far` |
| Far disconnect (release 1.2 goal) | 2.0 to 2.5 us | 2.22 us | 77, bench `eco` |
| Far response timeout (release 1.2 goals) | 736 to 816 bit times | 744 to 808 bit times over the PHY's bounds | 77, bench `eco` |
| Far die's resume K after its device's remote wake (release 1.3.1 goals) | within 1 ms (TURSM), at least 20 ms (TDRSMDN) | 850.5 us with the PHY's 0.85 ms restart; 402.8 units (21.0 ms at the default); reported over the link 221 ns after the K | 77, bench `suspend` |
| Far die's recovery after its bus's reset and resume (release 1.3.1 goals) | at least 10 ms (TRSTRCY, TRSMRCY), 200 units | 201.7 units after the reset, 201.3 after the resume, SOF in the meantime | 77, bench `suspend` |
| Head's remote wake K toward the host (release 1.3.1 goals) | 1 to 15 ms, within 0.9 ms of the report | 38.4 units (2.0 ms), 850.7 us after the report | 77, bench `suspend` |
| Cells before scan | about 30,000 | 31,667 for `rtl/`; the layout holds release 1.3's 31,903 and its spares | 77 |
| Spare cells within reach of every logic cell | 150 um | 109 islands, worst 146.6 um; 14 spare gates in use; every candidate unit reaches at least 20 free spare gates and 8 free spare flops | 79, `make spare-reach` |
| Metal-only change | base layers, ports, pins, pin order and outline of release 1.3 | 0 changes each; 0 cells added, removed, moved or resized; 96 nets rerouted | 77 |
| Monitor keep-out, 300 x 300 um north-east | no cells, no routing below TopMetal1 | met, no island in it | 77, `make check`, `make spare-reach` |
| Signals on Metal1 to Metal5 | Metal5 at most | met | 77 |
| Flops behind clock gates | at least 90% | 98.4% of 8,737 flops, and of 8,955 with the 218 spare flops | 77, `make check-gating` |
| Idle standard-cell power | at most 15% of full load | 1.55 mW, 10.6% at typical, 1.24 mW, 10.6% at slow | 77, `make power-workloads`; 79, slow |
| Partial-load standard-cell power | at most 40% of full load | 4.98 mW, 34.3% at typical, 4.02 mW, 34.3% at slow | 77; 79 |
| Full-load power at the typical corner | | 34.07 mW: 14.52 mW cells, 19.15 mW pads, 0.40 mW SRAMs (estimate) | 77 |
| Static IR drop at 1.25 times full-load power | 2% per rail | 0.233% (2.80 mV) on VDD at full load (limit 1.6%) | 77 |
| DRC and LVS | clean | DRC: 0 violations (591 rules and density); LVS: 27 of 27; the kit's extra rules: 0 violations of 863 rules and density on this GDS, as on release 1.3's and 1.2's | 77; 78 |
| BIST and scan shift on the final netlist | pass | BIST: all ten SRAMs pass March C- in the bench run; scan: 8 chains, 8,737 flops, both strap settings, 218 spare flops off the chains | 77, `make check-bist`, `make check-scan` |
| Outputs known after reset (four-state simulation) | none unknown | pass in both roles | 77, `make check-xprop` |
| Testbench coverage | 90% of lines and branches | 95.97% of lines, 94.39% of branches (release 1.3: 95.58% and 93.79%) | 77 |
| Mutants caught | 85% of all, 70% in control logic | 90.0% of all (27 of 30, 2 of them proved unreachable by the command), 95.0% in control logic (19 of 20), as in release 1.3 | 77 |
| Testbench simulation time | under 40 s for all runs | 25.2 s (12 runs) | 77 |
| RTL simulation from random start values | every seed passes | both roles, seeds 1 to 4: 8 of 8; the bank order check in both roles | `make ci` of the landing commit |
| Hand-off views read back | every item, never optimistic | 95 of 95 items; at each corner 0 of 116 port slacks above the flat netlist, the lowest 0.0088 ns below; the 1,403 open spare outputs and the one output left without load counted apart | 79, `make handoff-check` |

Against release 1.3, setup, hold, the core clock's latency (2.39 ns) and skew (1.23 ns) and the link port skew (0.221 ns) are unchanged, since the change's paths have at least 1.2 ns of setup slack and 0.24 ns of hold (runs/24_release_1_3_1.rst). Paths into the SRAMs are timed at the fast corner with their fast Liberty, which is characterized at -55 C, while the cells' fast corner is at -40 C; the kit has no SRAM view at -40 C.

## Open items

Each item stands in `signoff/pending` or in the integration notes' known limits.

- The spare cells number 5.5% of synthesis's logic cells and 3.5% of the placed ones, against about 1.5 to 2%, since a reach of 150 um sets the count (specification, Spare cells).
- The spare flops cost 607 hold buffers and raise the core clock skew from 0.815 to 1.227 ns, since the trees that reach them shift whole units' clocks: the packet buffer's root gate carries 102 spare flops beside 118 registers and came 0.13 ns later, and hold buffers into the device engine rose from 99 to 921 (runs/23_spare_flop_cost.rst). A next base-layer release could clock the spare flops from a tree of their own.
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
| `make finish` | release 1.3's layout (`make release-1.3`: synthesis, floorplan with the spare-cell islands, placement with scan, clock trees, routing, the timing ECO with its split-net repair and the GDS, about 6 minutes), the synthesis of `rtl/`, and the metal-only change of `eco/release_1_3_1.eco` on release 1.3's routed database with its fill and GDS (about 2 minutes) |
| `make release-1.3.1`, `make release-1.3`, `make release-1.2` | the released layouts, rebuilt by commit 4f6ef7e's own make in `build/release_1_3_1/src` |
| `make signoff` | the whole sign-off of release 1.3.1 with release 1.3's layout as the frozen start, the project's own checks on the final netlist and the power ratios (outside CI); `RELEASE=1` runs the command with the release bars |
| `make spare-reach`, `make spare-report` | every logic cell's distance to the nearest island and each unit's free and used spares within reach, and the spare-cell report `doc/spare_cells.rst`, from the final DEF and the change file |
| `make spare-cost` | release 1.3.1's layout (`build/release_1_3_1`) against release 1.4's (`build/tortona`), each with the full-load activity of a power run that the target starts on it: core clock skew over timed register pairs apart from the spare flops and with them, the registers' latency range, each spare flop's latency beside the registers of its nearest unit, hold buffers by launching and capturing unit, and power with the spare cells and the spare clock apart (`SPARE_COST_BEFORE` and `SPARE_COST_AFTER` take other layout folders; about 5 minutes) |
| `make unit-count` | the changed units synthesized alone from release 1.3's RTL and from `rtl/` |
| `make power-workloads` | power of the full, partial and idle workloads at the typical corner, their trace and their ratios (`make power-workloads-slow` at the slow corner) |
| `make handoff`, `make handoff-check` | the hand-off views, and their read-back against sign-off's figures |
| `make pinout`, `make pinout-check` | the pinout tables of the integration notes from the final DEF, and their check |
| `make bank-order` | the bank arbiter's clash order at its ports, on the RTL in both roles |
| `make model` | the two Murphi protocol models (outside CI) |
| `make mutant-proofs` | equivalence proofs of the mutants that no test can catch (outside CI, about a minute each) |

`build/` holds every result and is never committed.
