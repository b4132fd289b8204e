Release 1.8: results of a new control transfer behind the far die's flush marker
================================================================================

Release 1.8 repairs one fault of release 1.7.1's RTL and lays the die out again with release 1.7.1's
recipe and core ring on release 1.3.1's package, pads, pin order and outline.

Fault
-----

The head ignores every MSG_RESULT and MSG_SPLIT_RESULT of an entry that holds a SETUP not yet sent or
waits for the far die's flush marker, since such a result belongs to the transfer that the SETUP ended.
The far die stored the marker as a zero-length DATA frame when it took the new SETUP and then sent the
SETUP and its data to the device. Their results are messages, which go ahead of queued data frames, so
with another entry's IN frame ahead of the marker in the far die's frame queue they reached the head
before the marker and were dropped. A device's STALL of a control write's data stage was lost that way.
The far entry stayed halted, so the far die polled no status stage and sent no STALL marker, and the
head answered NAK to the status stage for good. A control entry that was already dead at the far die
answered a queued SETUP with MSG_RESULT ERR even before storing the marker, so the head never took the
entry as dead and answered NAK where a dead entry gives no answer.

Checks
------

Two checks were added to the far-role testbench, and both fail on release 1.7.1's RTL:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - First failing line on release 1.7.1's RTL (commit 58031af's parent under the new bench)
   * - The head model fails a MSG_RESULT of a packet sent after a flush that arrives ahead of that
       flush's marker. The far run sends control writes (SETUP ``21 20 00 00 00 00 1f 00``, 31 bytes of
       DATA1, which the device STALLs) 0 to 400 UTMI clocks after the far die's IN token for a bulk
       packet of 400 to 512 bytes, and expects ACK and STALL.
     - ``ERROR head die: MSG_RESULT ACK for key 0 of a packet sent after a flush, ahead of that flush's
       marker (16 of 17 MDATA markers in)`` at gap 0 (run 136); the other seven gaps passed
   * - The device never answers a control read's SETUP, and the next control write follows during the
       far die's third try. The head model must get ERR for all three packets, the new SETUP's behind
       the new marker, and far EP_STATE must read dead with an empty queue.
     - ``ERROR head die: MSG_RESULT ERR for key 0 of a packet sent after a flush, ahead of that flush's
       marker (25 of 26 MDATA markers in)`` (run 136)

The window is narrow. The first case fails only when the flush reaches the far die while the IN packet
is still on the bus, which happened at one of the eight gaps. A MSG_SPLIT_RESULT is not checked on its
own, since the head model in the far role sends no complete-splits.

Repair
------

A SETUP now waits at the far die until no flush is open there and the newest flush marker has left the
frame queue for the replay buffer, where it takes its sequence number. A counter of four flops holds the
marker's place in the queue. A dead entry's SETUP closes its flush with the marker first and is then
answered with ERR. Every result of the new transfer therefore follows the marker, and results of the
ended transfer still come before it. With the repair both checks pass, and the marker came right behind
the IN frame at seven of the eight gaps (run 137).

Layout and sign-off
-------------------

Synthesis gave 31,886 cells and 9,038 registers, four more than release 1.7.1, and ``make finish``
(run 138, about 10 minutes at four threads from synthesis) reached 52.44% of the frozen core before
scan. The record was renewed on that layout (run 139, final DEF sha256 c42c27c3db37d695).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7.1 (run 132)
     - Release 1.8 (run 142)
   * - Cells before scan (the command's count)
     - 31,839
     - 31,858
   * - Setup (func, slow), hold (fast)
     - +0.320, +0.100 ns
     - +0.450, +0.099 ns
   * - The command's ``clock_skew_ns``
     - 0.808 ns
     - 1.138 ns
   * - Link port skew (func, slow)
     - 0.371 ns
     - 0.266 ns
   * - Full-load power, typical
     - 31.83 mW
     - 32.38 mW
   * - Wire length
     - 3.73 m
     - 3.80 m
   * - Hold buffers in the final DEF
     - 1,570 (release 1.7, run 118)
     - 1,873 (run 138)
   * - Coverage, lines and branches
     - 96.32%, 94.97%
     - 96.38%, 95.09%
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

The draw's five survivors are release 1.7.1's, each with its row in ``signoff/pending`` (runs 140 and
142). The clock skew and the hold buffers rose with the new placement; the cause was not studied.

``make signoff RELEASE=1`` in a clean checkout of c617b3f with ``build/`` empty rebuilt the layout and
release 1.3.1's, ran the command with the release bars, the wide-line spacing check and the project's
own checks, and built and read back the hand-off views (run 142). It took 1 h 19 min and ended with
``signoff: 11 passed, 0 failed``. Its final DEF equals run 138's (c42c27c3db37d695), and its GDS equals
run 138's apart from the dates in the stream (``scripts/gds_digest.py``).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff-command``
     - ``SIGNOFF PASS tortona: 32 passed; not applicable: rebuilt, levels``; frozen ports, pins, pin
       order and outline 0 changes; record 41 of 41; goals 18 of 18; DRC 0 (591 rules and density);
       LVS 27 of 27; IR 0.176% (2.11 mV) on VDD; setup +0.450 ns, hold +0.099 ns
   * - ``wide-space``
     - TM2.bR 0 markers, PASS
   * - ``check``
     - utilization 52.44% of the frozen core
   * - ``check-scan``, ``check-xprop``
     - 8 chains in both strap settings, 113 spare flops off the chains; no output unknown after reset
   * - ``check-gating``
     - 98.4% (8,890 of 9,038 flops, and 98.4% of 9,151 with the spare flops)
   * - ``check-bist``
     - BENCH PASS, the ten memory tests on the final netlist
   * - ``power-workloads``
     - full load 32.38 mW, idle 5.22 mW (12.1%), partial 11.37 mW (35.2%) at typical
   * - ``handoff``, ``handoff-check``
     - views built, 95 items passed (integration notes, Hand-off views)
   * - ``pinout-check``
     - the tables in the integration notes match the final DEF

CI on c617b3f (``.ci/run`` on a clean clone with an empty HOME, run 143): 15 passed, 711 s.

``make power-workloads-slow`` on run 138's layout (run 145): idle 4.26 mW (12.0%) and partial 9.21 mW
(35.2%) of full load at the slow corner.

The kit's extra DRC rules (the command's DRC alone with extra_rules on, ``--only drc -j 2``, on run 138's
GDS, whose content equals run 142's) ran 863 rules and density with 0 violations in 1 h 59 min (run
144), with the 1,008 markers where a bond pad meets its I/O cell inside the kit's black boxes not
counted, as in the main deck.

The command's DRC was tried again on a GDS that breaks TM2.bR (run 148): release 1.7's layout rebuilt
at 14d2e4a (final DEF 2d04162fa34a235f, as in run 126), ``--only drc -j 4``, 38 min. It ran 591 rules
and density and passed, while ``scripts/wide_space.py`` finds the two markers at (1346.16, 350.16) and
(1346.16, 2344.98) on the same GDS. The command still does not report two wide lines that stand too
close, and ``make wide-space`` stays in ``make signoff``.

Found while repairing, not mended
---------------------------------

* A control entry that a device STALL halted and that then goes dead answers its queued SETUPs with
  MSG_RESULT STALL instead of ERR, since the far die picks STALL whenever the entry is halted. A probe
  run with an uncommitted variant of the dead-entry check showed STALL for all three packets. The head
  then answers the host with STALL where a dead entry gives no answer.
* By reading: the far die sends no marker for a flush of an entry that is not valid there, and counts at
  most three open flushes of an entry, so a fourth gets no marker. The head then drops the entry's IN
  frames and results until a link restart. Both need the two dies' tables to differ or four flushes of
  one entry within one marker's trip.
