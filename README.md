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

**Not signed off.** The whole sign-off of run 29 passed 28 of the command's checks with no failure
but `record`, whose recorded figures were still run 18's, and run 30 renewed them with `--record` on
the same layout. Idle power misses its target (16.2% of full load against 15%) after three changes,
and the project's own memory test check fails on the final netlist, both listed below. The RTL was
frozen at commit fd4a676 and changed since then, each time with a power report as the reason (commits
b3230e5 and fde2260, runs/07_idle_power.rst).

## Targets and results

Figures come from run 29, one `make signoff` in a clean checkout of commit 65c95a9 (build/ empty),
unless the last column names another run. `runs/runs.csv` lists every run.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at `slow_1p08V_125C`, 5% OCV, 0.25 ns uncertainty | setup slack >= 0 | +0.233 ns (func), +1.686 ns (shift) | 29 |
| Hold at every corner, 50 ps uncertainty | hold slack >= 0 | +0.056 ns (func and shift, fast) | 29 |
| UTMI input and output delay | 14 ns and 15 ns | met | 29 |
| Link input and output delay per edge | 4.0 ns | met; link port skew 0.30 ns against 0.6 ns | 29 |
| Token to response | at most 9 core cycles | 5 cycles | 29, bench `workload` |
| Full load, 13 bulk packets of 512 bytes per microframe | 6,656 bytes | 6,656 bytes | 29, bench `workload` and `far` |
| Cells before scan | about 30,000 | 31,500 | 29 |
| Square core at 52% starting utilization | 52% | 1,961.76 x 1,961.82 um at 51.90% (outline frozen) | 29 |
| Monitor keep-out, 300 x 300 um north-east | no cells, no routing below TopMetal1 | met | 29, `make check` |
| 84 pads on the planned sides | 84 | 84 (north 21, east 25, south 16, west 22) | 29, `make check` |
| Signals on Metal1 to Metal5 | Metal5 at most | met | 29 |
| Flops behind clock gates | at least 90% | 97.6% | 29, `make check-gating` |
| No SRAM selected without an access | none | own gate on each of the 10 SRAMs; assertions hold in every bench run | 29 |
| Idle standard-cell power | at most 15% of full load | 2.19 mW, 16.2% (**miss**) | 29, `make power-workloads` |
| Partial-load standard-cell power | at most 40% of full load | 5.23 mW, 38.5% | 29, `make power-workloads` |
| Full-load power at the typical corner | | 33.1 mW: 13.6 mW cells, 19.2 mW pads, 0.4 mW SRAMs (estimate) | 29 |
| Static IR drop at 1.25 times full-load power | 2% per rail | 0.20% (2.4 mV) at full load (limit 1.6%); 0.30% (3.7 mV) with one bank under BIST | 29; BIST: 31 |
| DRC and LVS | clean | DRC: 0 violations (591 rules and density; the kit's extra rules not run); LVS: 27 of 27 | 29 |
| BIST and scan shift on the final netlist | pass | scan: 8 chains, 8,709 flops, both strap settings; BIST: every memory passes, but the check's run fails (**miss**, see below) | 29, `make check-scan`, `make check-bist` |
| Outputs known after reset (four-state simulation) | none unknown | pass in both roles | 29, `make check-xprop` |
| Testbench coverage | 90% of lines and branches | 93.6% of lines, 91.8% of branches | 29 |
| Mutants caught | 85% of all, 70% in control logic | 93.3% (28 of 30), 70% (14 of 20) | 29 |
| Testbench simulation time | at most 40 s | 39.6 s | 29 |

## Open items

Each target miss stands in `signoff/pending` with its figure.

- Idle standard-cell power is 2.19 mW, 16.2% of full load, against 15% (runs 28 and 29; 16.0% at the
  slow corner, run 32). Three changes took it from 24.9%: the ungated core clock's registers gathered at
  the clock root, clock gates on the registers that ran at idle, and no delay chains in the always-on
  branch of the tree (runs/07_idle_power.rst). What remains is the logic that samples in every cycle:
  164 registers and gates on the free core clock with their 0.53 mW tree, and the link and UTMI
  clocks' trees. The next step would be a change of architecture, a slower always-on clock for the line
  monitor and the transmit FIFOs' write sides on their writers' gated clocks. Partial load meets its
  limit.
- `make check-bist` fails on the final netlist. All ten memories pass March C- (BIST_RESULT 1 after
  10,255 core cycles for a 512-word SRAM), but the bench run's USB traffic before the memory test
  reports malformed packets in the project's Verilator build of the netlist. The sign-off command's own
  gate-level runs of the same bench on the same netlist pass from four initial states, the check passed
  on the layout of run 18, and it fails with the earlier testbench too, so the cause lies in the
  netlist or in the check's cell models and has not been traced.
- The whole sign-off has not been run again since its recorded figures were renewed (run 30), so no
  run has yet given SIGNOFF PASS.
- A probe that shortened the far run's throughput measurement from four microframes to three saw the
  far die send one SOF 125.8 us after the previous one, just after the clock-drift phase (USB allows
  125 us plus or minus 62.5 ns). The committed bench keeps four microframes and passes; the cause has
  not been traced.
- Two mutants of all and six of control logic survive, within the bars. The bank arbiter's read order
  (read_first stuck at 0) shows at the pins only as six link frames starting one link word later,
  which no interface rule fixes.
- The testbench takes 39.6 s of simulation against its limit of 40 s, and the figure moves with the
  machine's load.
- The core clock's skew is 0.911 ns at the slow corner, set by the gated units' deep subtrees and one
  late host engine register; it costs setup on paths into the early always-on registers, which still
  pass (runs/09_core_clock_skew.rst).
- `make handoff-check` passes 83 of its 89 items on the views of run 29. Its six misses are two leaf
  buffers of the link clock's tree that drive nothing, so the extraction writes no parasitics for their
  output nets at any corner. They were left when the ECO moved the late link capture registers to a
  branch of their own (flow/link_capture_clock.tcl), which does not remove the emptied buffers yet.
- Release 1.0 is not declared, since the items above are open. The hand-off views, the read-back
  check, the generated pinout and the integration notes are in place (doc/integration.rst).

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
| `make signoff` | the whole sign-off, the project's own checks on the final netlist and the power ratios (1 h 51 min in run 29, outside CI) |
| `make power-workloads` | power of the full, partial and idle workloads at the typical corner, their trace and their ratios (`make power-workloads-slow` at the slow corner) |
| `make handoff`, `make handoff-check` | the hand-off views, and their read-back against sign-off's figures |
| `make pinout`, `make pinout-check` | the pinout tables of the integration notes from the final DEF, and their check |
| `make model` | the two Murphi protocol models (outside CI) |

`build/` holds every result and is never committed.
