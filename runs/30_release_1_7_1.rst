Release 1.7.1: the core ring's TopMetal2 sides and the kit's rule TM2.bR
=========================================================================

Release 1.7's GDS breaks the kit's recommended rule TM2.bR, a space of 5.0 um beside a TopMetal2 line
wider than 5.0 um where the two run side by side for more than 50 um, at two places: (1346.16, 350.16)
and (1346.16, 2344.98). These are the middle of the core ring's south and north sides, where the VDD
and VSS rings, each 10 um wide, stood 3.0 um apart over 1,999.76 um. The sign-off command's DRC passed
that GDS (run 123: 0 violations of 591 rules and density). Release 1.7.1 sets the rings 5 um apart and
changes nothing else in the layout.

Why no DRC run showed it
------------------------

The kit's deck takes the wide parts of the layer (sized in and out by half the width) and measures the
layer against them with KLayout's separation check. That check lets the edges of the second layer shield
the first, and a wide line lies in both layers, so its own edge, at zero distance, shields the line
beside it. A narrow line beside a wide one is reported; two wide lines side by side never are. Run 127
shows it:

.. list-table::
   :header-rows: 1

   * - Input
     - The kit's TopMetal2 table (``run_drc.py --table topmetal2``)
     - ``scripts/wide_space.py``
   * - release 1.7's GDS (run 126, final.def 2d04162fa34a235f)
     - TM2.a, TM2.b and TM2.bR executed, 0 markers, in deep mode (61 s) and in flat mode (770 s)
     - FAIL, TM2.bR 2 markers, at (1346.16, 350.16) and (1346.16, 2344.98), each 1,999.76 x 3.00 um
       (run 129)
   * - two 10 um TopMetal2 lines 200 um long, 3.0 um apart
     - 0 markers (deep)
     - FAIL, 1 marker at (100.00, 11.50) (``make wide-space-bad``)
   * - the same lines 5.0 um apart
     - 0 markers (deep)
     - PASS (``make wide-space-bad``)
   * - release 1.7.1's GDS (run 128, final.def ca57e97b776c81ad)
     - not run
     - PASS, 0 markers (run 129)

``scripts/wide_space.py`` measures every TopMetal2 line against every wide line without shielding, with
the rule's figures, and leaves out lines under the inductor marker as the kit's rule does. ``make
wide-space`` runs it on the final GDS and is a step of ``make signoff``; ``make wide-space-bad`` is in CI.
It takes about 3 s on the die.

The kit's rules M1.e, M1.f, M2.e to M5.e and M2.f to M5.f (space beside a line wider than 0.3, 0.39 or
10 um) are written in the same form. A probe measured each of them on release 1.7.1's GDS both in the
kit's form and without shielding (run 130, a KLayout script in deep mode that is not part of the
project): 0 markers in either form for every rule. ``make wide-space`` checks TM2.bR alone.

Repair
------

``flow/pdn.tcl`` sets the ring spacing to 5.0 um (was 3.0). The inner ring stays 5 um outside the core,
and the outer ring moves 2 um outward, so the ring takes 30 of the 45 um that the floorplan keeps
outside the core. Both rings keep their width of 10 um on TopMetal1 and TopMetal2.

``make finish`` with the change (run 128, about 5 minutes at four threads) gave a final DEF that equals
release 1.7's (run 126) outside its special nets and fill: the same cells in the same places and the
same signal wiring. The record renewed on it (run 131, 16 min) wrote the same 39 figures as on release
1.7's layout, so ``runs/signoff.csv`` did not change: setup +0.320 ns, hold +0.100 ns, 31,839 cells,
31.83 mW, 3.73 m of wire; frozen 4 of 4 and goals 18 of 18.

Release run
-----------

``make signoff RELEASE=1`` in a clean checkout of 39f6a73 with ``build/`` empty rebuilt the layout and
release 1.3.1's, ran the command with the release bars, the wide-line spacing check and the project's
own checks, and built and read back the hand-off views (run 132). It took 1 h 10 min (4,192 s) and ended
with ``signoff: 11 passed, 0 failed``. Its final DEF (sha256 ca57e97b776c81ad) equals run 128's, on
which the record was renewed, and release 1.3.1's rebuilt DEF is 3eddf50b1da36fa6 as before.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff-command``
     - ``SIGNOFF PASS tortona: 32 passed; not applicable: rebuilt, levels``; frozen ports, pins, pin
       order and outline 0 changes; record 41 of 41; goals 18 of 18; DRC 0 (591 rules and density);
       LVS 27 of 27; IR 0.177% (2.13 mV) on VDD; setup +0.320 ns, hold +0.100 ns; ``clock_skew_ns``
       0.808; link port skew 0.371 ns; mutants 26 of 30 and 19 of 20, the same five survivors
   * - ``wide-space``
     - TM2.bR 0 markers, PASS
   * - ``check``
     - utilization 52.43% of the frozen core
   * - ``check-scan``, ``check-xprop``
     - 8 chains in both strap settings, 113 spare flops off the chains; no output unknown after reset
   * - ``check-gating``
     - 98.4% (8,886 of 9,034 flops, and 98.4% of 9,147 with the spare flops)
   * - ``check-bist``
     - BENCH PASS, the ten memory tests on the final netlist
   * - ``power-workloads``
     - idle 5.22 mW (12.7%), partial 11.22 mW (35.6%) of full load at typical
   * - ``handoff``, ``handoff-check``
     - views built, 95 items passed; the capacitance and slack figures equal release 1.7's but for
       0.0001 ns in two of the model's port slack ranges (integration notes, Hand-off views)
   * - ``pinout-check``
     - the tables in the integration notes match the final DEF

CI on 39f6a73 (``.ci/run`` on a clean clone with an empty HOME, run 133): 15 passed, 672 s, with
``make wide-space-bad`` as the new step.

Not run on release 1.7.1: the kit's extra DRC rules and ``make power-workloads-slow``.

Every earlier release has the same core ring, with its rings 3.0 um apart (``flow/pdn.tcl`` held that
setting from the first layout on), so its GDS breaks TM2.bR in the same way. Only release 1.7's GDS was
checked.
