Scan inputs gated at their pads, and the ECO timed as sign-off
==============================================================

The scan-input window of runs 18 to 22 was closed by the ECO with 12 to 17 ps to spare: in ``func``
the link data pins were bounded by one core period to the first flop of each core chain, with their
4.0 ns input delay, and in ``shift`` the same wires had to hold at a minimum input delay of 0. The
path carried nothing in ``func``, yet link traffic drove the scan-input wires, up to 1.64 mm long.

Fix
---

- The scan stitch puts an ``sg13g2_and2_1`` with ``scan_en`` beside each of the eight scan input pads.
  In ``func`` the case analysis on ``scan_en`` removes the paths, so the functional exception on the
  scan inputs is gone, and the wires stay quiet under link traffic.
- Each core chain begins at the free core flop nearest its pad, with the same clock edge and never a
  synchronizer's first stage: 0.21 to 0.39 mm from the pad in run 28, against 0.23 to 1.64 mm before. The long
  run to the rest of the chain lies between two flops, where the 40 ns shift period leaves room for
  hold repair. A line of five delay cells sits at each core chain's first flop.
- The ECO's per-mm setup margins and its functional setup record per chain are gone.

ECO and sign-off correlation
----------------------------

The ECO read up to 0.78 ns away from sign-off on these paths. It now times each mode as sign-off does
(``flow/eco_timing.tcl``): the three corners, the constraints read once per corner with
``SIGNOFF_CORNER`` set, the finishing step's metal fill in place, OpenROAD's extraction of the filled
DEF, and each corner's capacitance scaled by 1.12, 1.00 and 0.88, as sign-off's parasitics are.
Differences over the worst 20 endpoints of each mode and corner, ECO minus sign-off, mean and largest,
in ns (before: the ECO of run 21 on its own database; after: the build with these changes):

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Before: sign-off / ECO worst
     - Before: mean / largest
     - After: sign-off / ECO worst
     - After: mean / largest
   * - func slow setup
     - +0.017 / +0.078
     - +0.415 / +0.781
     - +0.233 / +0.233
     - -0.001 / -0.004
   * - func slow hold
     - +0.161 / +0.076
     - -0.035 / -0.131
     - +0.244 / +0.244
     - 0.000 / -0.001
   * - func fast setup
     - +2.646 / +2.715
     - -0.022 / -0.093
     - +3.793 / +3.794
     - 0.000 / -0.004
   * - func fast hold
     - +0.056 / +0.066
     - +0.018 / +0.042
     - +0.056 / +0.056
     - 0.000 / +0.001
   * - shift slow setup
     - +1.232 / +1.362
     - +0.173 / +0.404
     - +1.686 / +1.686
     - 0.000 / +0.001
   * - shift slow hold
     - +0.147 / +0.076
     - +0.030 / +0.238
     - +0.244 / +0.244
     - 0.000 / -0.001
   * - shift fast setup
     - +5.653 / +5.620
     - -0.090 / -0.113
     - +5.759 / +5.759
     - 0.000 / 0.000
   * - shift fast hold
     - +0.012 / +0.066
     - +0.035 / +0.095
     - +0.056 / +0.056
     - 0.000 / +0.001

The typical corner was not timed by the ECO before; after, it lies within 4 ps as well. Taken one
at a time on the layout of run 21, the largest cause was the extraction: the router's own extraction
gave about 11% more wire capacitance than OpenROAD's on the same filled layout, and OpenROAD's SPEF of
the ECO's filled DEF is identical to sign-off's. Sign-off's three SPEF files differ only in their
capacitance unit, so the slow corner's wire resistance was not a cause. With the constraints read
once for all three corners, the hold of some crossings read up to 0.81 ns worse than sign-off; one
reading per corner brought every endpoint within 0.104 ns.

Results
-------

Sign-off ``--only`` on that build (slack, clocks, electrical, crossings, sdc, constrained, exceptions)
passed every item: func setup +0.233 ns at the slow corner, hold +0.056 ns at the fast one, shift
hold +0.056 ns, and scan-input shift hold +0.23 to +0.69 ns with setup +27.3 to +28.8 ns on the core
chains. Equivalence with ``scan_en`` at 0, the scan shift simulation in both strap settings and the
crossing check passed on its final netlist. The scan inputs hold 38 cells (8 gates and 30 delay
cells), against 43 before. Run 28 (the integration build) gave the same slacks.

Not checked here: routing, antenna, DRC, LVS, power, IR drop and the gate-level runs of that build;
the whole sign-off covers them.
