Release 1.7: a late STALL at the head and the order of waiting bus events
==========================================================================

Release 1.7 repairs two faults of release 1.6's RTL and lays the die out again with release 1.6's recipe
on release 1.3.1's package, pads, pin order and outline. Each fault got a check in the testbench, and
each check fails on release 1.6's RTL (commit 96cd24c's ``rtl/`` under the new testbench, Verilator,
seed 1, run 117) with the line given below.

Faults, checks and repairs
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 12 34 30

   * - Fault
     - Run
     - First failing line on release 1.6's RTL
     - Repair
   * - A device's STALL of a control read's status OUT, which the head had already ACKed, reached the
       head after the host's next SETUP and halted the entry for the new transfer
     - control, splits
     - ``host: IN to key 0 answered with STALL, the rules allow NAK`` (control, the next SETUP 1, 5 and
       12 UTMI clocks after the status ACK); ``host: complete SETUP split of key 24 answered with STALL,
       the rules allow ACK or NYET`` (splits, the same behind the hub)
     - a MSG_RESULT or MSG_SPLIT_RESULT of an entry that holds a SETUP not yet sent, or waits for a flush
       marker, returns its credit but sets neither halt nor dead and leaves the kept split answer alone
   * - A suspend and then a reset that waited behind a MSG_IN_FREE for the link reached the far die as
       reset, then suspend
     - suspend
     - ``suspend and a reset 500 core cycles later, the link down: the far die got bus events reset,
       suspend, suspend then reset or reset alone expected``; on their own, ``the far die got bus events
       suspend, suspend, resume, the last must be the suspend`` and, in the far role, ``the head got bus
       events disconnect, disconnect, connect, the last must be the disconnect``
     - the bus event queue keeps one order bit for each pair of codes and offers the oldest event, and
       an event seen again moves to the newest place

The control run also checks the other way round: a STALL that reaches the head before any new SETUP
still halts the entry, and the next SETUP ends the halt. The far die model now holds its device's bus
in suspend until a reset, resume or remote wake, can STALL a control OUT and counts the control OUTs
its device took. The host model sends SETUP, IN and OUT splits to a control entry. The reference model
follows the head's halt and rejects a STALL for a transfer that a newer SETUP has ended. No existing
check changed. The suspend run's watchdog went from 6 to 9 ms, since the run now lasts 5.3 ms.

The window in which a result is ignored begins when the head takes the SETUP, since results of packets
sent earlier can arrive until the far die's flush marker for it. The bench reaches it only after the
flush has been sent. A result that arrives while the SETUP still waits in the store, a MSG_SPLIT_RESULT
and an ERR in that window are not exercised. Because messages go ahead of queued data frames, a result
of the new transfer can in principle overtake the far die's marker and is then ignored too. The far
entry stays halted or dead, so the STALL or ERR reaches the host at the status stage at the latest. The
integration notes list it.

Layout and sign-off
-------------------

With both repairs synthesis gives 31,867 cells and 9,034 registers (15 order bits more), and
``make check`` reads 52.43% of the frozen core (run 118).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (runs 110 to 115)
     - Release 1.7
     - Run
   * - Cells before scan (the command's count), registers
     - 31,759, 9,019
     - 31,839, 9,034
     - 120
   * - Core utilization before scan
     - 52.41%
     - 52.43%
     - 118
   * - Setup (func, slow), hold (fast)
     - +0.332, +0.103 ns
     - +0.320, +0.100 ns
     - 120
   * - The command's ``clock_skew_ns``
     - 1.332 ns
     - 0.808 ns
     - 118
   * - Link port skew (func, slow)
     - 0.399 ns
     - 0.371 ns
     - 118
   * - Hold buffers in the final DEF
     - 2,245
     - 1,570
     - 118
   * - Full-load power, typical
     - 32.82 mW
     - 31.83 mW
     - 120
   * - Wire length
     - 3.79 m
     - 3.73 m
     - 120
   * - Coverage, lines and branches
     - 96.12%, 94.76%
     - 96.32%, 94.97%
     - 119
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 119

The draw's five survivors are the same as release 1.6's, each with its row in ``signoff/pending``.
The hold buffers, the clock skew and the link port skew came back down with the new placement. As for
their rise in release 1.6, the cause was not studied.

``make signoff RELEASE=1`` in a clean checkout of e40d05d with ``build/`` empty rebuilt the
layout and release 1.3.1's, ran the command with the release bars and the project's own checks, and
built and read back the hand-off views (run 123).

The run took 2 h 35 min and ended with ``signoff: 10 passed, 0 failed``. Its layout's final DEF
(sha256 2d04162fa34a235f) equals the one of run 118 on which the record was renewed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff-command``
     - ``SIGNOFF PASS tortona: 32 passed; not applicable: rebuilt, levels``; frozen ports, pins, pin
       order and outline 0 changes; record 41 of 41; goals 18 of 18; DRC 0 (591 rules and density);
       LVS 27 of 27; IR 0.177% on VDD; setup +0.320 ns, hold +0.100 ns; ``clock_skew_ns`` 0.808
   * - ``check``
     - utilization 52.43% of the frozen core, 0 failed
   * - ``check-scan``, ``check-xprop``
     - 8 chains in both strap settings, 113 spare flops off the chains; no output unknown after reset
   * - ``check-gating``
     - 98.4% (8,886 of 9,034 flops, and 98.4% of 9,147 with the spare flops)
   * - ``check-bist``
     - BENCH PASS, the ten memory tests on the final netlist (973 s)
   * - ``power-workloads``
     - full load 31.83 mW, idle 5.22 mW (12.7%), partial 11.22 mW (35.6%) at typical
   * - ``handoff``, ``handoff-check``
     - views built, 95 items passed
   * - ``pinout-check``
     - the tables in the integration notes match the final DEF

Not run on release 1.7: the kit's extra DRC rules and ``make power-workloads-slow``.
