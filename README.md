# Tortona-UTP

Tortona-UTP is a USB 2.0 high-speed transaction proxy for automotive link extenders, in IHP SG13G2.
Two identical dies sit at the two ends of a cable and talk over a serializer link. The die at the head
unit answers every token of the USB host itself, with data that it fetched ahead, and the die at the
far end replays each transaction to the real device. Both keep data toggles, control transfers and hub
split transactions coherent across the link. A strap picks the role at reset.

The die runs a 115 MHz core clock, a 30 MHz UTMI+ 16-bit port to the PHY and an 8-bit double data rate
link at 50 MHz. It has 31,500 standard cells before scan, ten SRAMs (eight 512x64 packet buffer banks,
a 512x32 replay SRAM and a 64x64 endpoint state SRAM) and 84 pads on a 2,692 um square die.

![Routed die: pad ring, the eight packet buffer banks in the south, the state SRAM above them, the replay SRAM in the east and the monitor keep-out in the north-east corner](doc/layout.png)

**Release 1.0** is the layout of commit f4cbeaf. One `make signoff RELEASE=1` in a clean checkout of that
commit (run 37, build/ empty, 1 h 36 min) gave **SIGNOFF PASS** for `tortona` under the release bars:
30 checks passed and nothing was open in the command. Of the project's own checks on the final netlist,
six passed (floorplan, scan shift, four-state, gating, memory test) and one failed: idle power is 16.1%
of full load against 15%, a target missed after three changes and listed below. The RTL was frozen at
commit fd4a676 and changed since then, each time with a power report as the reason (commits b3230e5 and
fde2260, runs/07_idle_power.rst).

## Targets and results

Figures come from run 37 at commit f4cbeaf unless the last column names another run. `runs/runs.csv`
lists every run, and runs/signoff_summary.txt holds excerpts of run 37's reports.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at `slow_1p08V_125C`, 5% OCV, 0.25 ns uncertainty | setup slack >= 0 | +0.233 ns (func), +1.686 ns (shift) | 37 |
| Hold at every corner, 50 ps uncertainty | hold slack >= 0 | +0.056 ns (func and shift, fast; see the note below) | 37 |
| UTMI input and output delay | 14 ns and 15 ns | met | 37 |
| Link input and output delay per edge | 4.0 ns | met; link port skew 0.30 ns against 0.6 ns | 37 |
| Token to response | at most 9 core cycles | 5 cycles | 37, bench `workload` |
| Full load, 13 bulk packets of 512 bytes per microframe | 6,656 bytes | 6,656 bytes | 37, bench `workload` and `far` |
| Cells before scan | about 30,000 | 31,500 | 37 |
| Square core at 52% starting utilization | 52% | 1,961.76 x 1,961.82 um at 51.90% (outline frozen) | 37 |
| Die area (goal of the RTL freeze) | at most 7,246,864 um2 | 7,246,864 um2 (2,692 um square) | 37 |
| Monitor keep-out, 300 x 300 um north-east | no cells, no routing below TopMetal1 | met | 37, `make check` |
| 84 pads on the planned sides | 84 | 84 (north 21, east 25, south 16, west 22) | 37, `make check` |
| Signals on Metal1 to Metal5 | Metal5 at most | met | 37 |
| Flops behind clock gates | at least 90% | 97.6% | 37, `make check-gating` |
| No SRAM selected without an access | none | own gate on each of the 10 SRAMs; assertions hold in every bench run | 37 |
| Idle standard-cell power | at most 15% of full load | 2.18 mW, 16.1% (**miss**) | 37, `make power-workloads` |
| Partial-load standard-cell power | at most 40% of full load | 5.22 mW, 38.4% | 37, `make power-workloads` |
| Full-load power at the typical corner | | 33.1 mW: 13.6 mW cells, 19.2 mW pads, 0.4 mW SRAMs (estimate) | 37 |
| Static IR drop at 1.25 times full-load power | 2% per rail | 0.20% (2.4 mV) at full load (limit 1.6%); 0.30% (3.7 mV) with one bank under BIST | 37; BIST: 31 |
| DRC and LVS | clean | DRC: 0 violations (591 rules and density; the kit's extra rules not run); LVS: 27 of 27 | 37 |
| BIST and scan shift on the final netlist | pass | BIST: all ten SRAMs pass March C- in the bench run; scan: 8 chains, 8,709 flops, both strap settings | 37, `make check-bist`, `make check-scan` |
| Outputs known after reset (four-state simulation) | none unknown | pass in both roles | 37, `make check-xprop` |
| Testbench coverage | 90% of lines and branches | 93.6% of lines, 91.8% of branches | 37 |
| Mutants caught | 85% of all, 70% in control logic | 93.3% (28 of 30), 70% (14 of 20) | 37 |
| Testbench simulation time | under 40 s for all runs | 35.9 s | 37 |
| Hand-off views read back | every item | 89 of 89 | 37, `make handoff-check` |

The fast-corner hold figure rests on an SRAM: the worst hold path at `fast_1p32V_m40C` ends on a data
input of the endpoint table's state SRAM, whose fast Liberty is characterized at -55 C, while the
cells' fast corner is at -40 C. The kit has no SRAM view at -40 C.

## Closed since run 29

- The command's whole run gives SIGNOFF PASS, with the release bars, on a clean checkout (run 37).
- `make check-bist` passes on the final netlist. It had failed because the project's Liberty flop
  models reacted to edges alone, so flops behind shut clock gates kept random start values; each model
  now applies its asynchronous reset once after time zero (runs/10_netlist_checks_and_probes.rst).
  Its bad case, which a comma in the Makefile had kept from running, now runs and fails as it must.
- `make handoff-check` passes all 89 items: the link capture ECO removes the clock buffers it empties.
- The late far-role SOF seen by a probe is traced to a device babbling across the microframe end (below).

## Open items

Each target miss stands in `signoff/pending` with its figure.

- Idle standard-cell power is 2.18 mW, 16.1% of full load, against 15% (run 37; 16.0% at the slow
  corner, run 38). Three changes took it from 24.9%: the ungated core clock's registers gathered at
  the clock root, clock gates on the registers that ran at idle, and no delay chains in the always-on
  branch of the tree (runs/07_idle_power.rst). What remains is the logic that samples in every cycle:
  164 registers and gates on the free core clock with their 0.53 mW tree, and the link and UTMI
  clocks' trees. The next step would be a change of architecture, a slower always-on clock for the
  line monitor and the transmit FIFOs' write sides on their writers' gated clocks. Partial load meets
  its limit.
- Two mutants of all and six of control logic survive, within the bars; the control bar is met exactly
  (14 of 20). The bank arbiter's read order (read_first stuck at 0) shows at the pins only as six link
  frames starting one link word later, which no interface rule fixes.
- A device that sends more than the endpoint's maximum packet across the end of a microframe delays the
  far die's next SOF by the rest of that packet: a probe of the far run saw an SOF 125.8 us after the
  previous one when the oversized packet of the R16 case crossed the boundary (runs/10_netlist_checks_and_probes.rst). No host can
  send while the device transmits, and the die does not disable the port on such babble, which the
  specification does not ask for. In the committed bench that packet ends 50 core cycles before the
  boundary.
- The far die waits 400 core cycles (3.48 us) for a device's response, counted at the UTMI port,
  where a high-speed host's timeout expires within 736 to 816 bit times (1.5 to 1.7 us) on the bus.
  The PHY's delays take part of the difference; this was found by reading the RTL, not analysed
  further, and is not changed.
- RTL simulation from random start values, which the sign-off command does not run, fails the far run
  with some seeds: a FIFO write pointer behind its shut gate takes no reset when its side's reset
  synchronizer starts low (an edge-only model of the reset, not a fault of the silicon), and an
  assertion in the endpoint table fires at time zero before any reset (runs/10_netlist_checks_and_probes.rst).
- The core clock's skew is 0.911 ns at the slow corner, set by the gated units' deep subtrees and one
  late host engine register; it costs setup on paths into the early always-on registers, which still
  pass (runs/09_core_clock_skew.rst).

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | specification: units, clocks, token path, link, flow control, floorplan, power |
| `doc/interface.rst` | ports, registers, entry and frame formats, the outcome of every collision |
| `doc/integration.rst` | integration notes: supplies and power-up, clocks, PHY, serializer, SPI, board timing, test access, pinout, hand-off views, known limits |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `runs/` | the runs table, a record of each run that decided something, and sign-off excerpts |
| `tools/README.rst` | the tools behind synthesis, layout, simulation and equivalence, with their versions |

## Building and testing

You need the installed `signoff` command, OpenROAD with the OpenROAD flow scripts at `$FLOW_HOME`, the
IHP SG13G2 kit at `$PDK_ROOT`, Verilator, KLayout's Python module, Python 3 and the four tools that
`tools/README.rst` names.

| Command | What it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: sign-off of the lock, design, testbench, coverage and mutants; synthesis to placement with its checks (no unconstrained endpoint, no unmatched constraint, legal SRAMs, connected supplies); equivalence of the placed netlist with the RTL; early sign-off of the placed design; the floorplan and scan check and its bad case |
| `make finish` | synthesis, floorplan, placement with scan, clock trees, routing, the ECO and the GDS (about nine minutes) |
| `make signoff` | the whole sign-off, the project's own checks on the final netlist and the power ratios (1 h 36 min in run 37, outside CI); `RELEASE=1` runs the command with the release bars |
| `make power-workloads` | power of the full, partial and idle workloads at the typical corner, their trace and their ratios (`make power-workloads-slow` at the slow corner) |
| `make handoff`, `make handoff-check` | the hand-off views, and their read-back against sign-off's figures |
| `make pinout`, `make pinout-check` | the pinout tables of the integration notes from the final DEF, and their check |
| `make model` | the two Murphi protocol models (outside CI) |

`build/` holds every result and is never committed.
