Release 1.6: a control entry's stall, a suspend in the far debounce and the core utilization
============================================================================================

Release 1.6 repairs two faults of release 1.5's RTL, brings the core utilization back into its window
and lays the die out again with release 1.5's recipe on release 1.3.1's package, pads, pin order and
outline. Both faults got a check in the testbench first, and each check failed on release 1.5's RTL
(commit 42cb758, Verilator, seed 1) with the line given below.

Faults, checks and repairs
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 12 34 30

   * - Fault
     - Run
     - First failing line on release 1.5's RTL
     - Repair
   * - A far control entry that the device had STALLed answered every later SETUP with STALL and
       never delivered it
     - far, farreset
     - ``head die: MSG_RESULT STALL for the SETUP of key 0, the SETUP never reached the device`` (far,
       GET_DESCRIPTOR of a missing string stalled at the data stage); the same for key 24 behind the
       hub (farreset, a vendor request stalled at the status stage's complete-split)
     - the device engine sends a control entry's SETUP whatever the halt, also from an open flush,
       and the device's ACK of the SETUP (or of its complete-split) ends the halt
   * - A suspend forwarded while the far die debounced its device was taken by the device engine and
       dropped by the line monitor
     - suspend
     - ``far suspend during the connect debounce: utmi_suspendm stays high 722.0 units after the
       device's reset ended``, then STATUS 00000143 and the first token 0.448 us after BUS_RESUME with
       no resume K
     - the line monitor keeps a forwarded suspend through the debounce, a far disconnect and the chirp
       of an earlier reset, and drops it only for a later reset or resume, as the device engine does

The device model refuses a request on demand (ACK for the SETUP, STALL for the data and status stages
until the next SETUP), also through the hub's transaction translator, and the reference model rejects
a MSG_RESULT STALL for a SETUP. No existing check changed.

Core utilization
----------------

Release 1.5's repairs had left the core at 52.509% before scan, 363 um2 over the window of 51.5 to
52.5%. Three register groups that always held copies of other registers or constants were removed,
each behaviour-preserving at the pins:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers removed
     - Synthesis alone against 42cb758
   * - Frame receiver: acknowledgement number and INIT fields read from the first header word
     - 24
     - -1,936 um2
   * - SPI registers: register messages keep the low two code bits and the 16-bit address
     - 22
     - -2,257 um2
   * - Replay buffer: a data frame's slot and read count taken from the held offer
     - 13
     - -612 um2

With the two repairs (no register added) synthesis gives 31,787 cells and 9,019 registers, 685,934 um2
of standard cells, and ``make check`` on the placed design reads 52.41% (52.407%), 3,563 um2 inside
the window (run 110). Moving the 256 interface-number flops into the unused upper half of the state
SRAM was built as a second way on 42cb758 (263 registers and 16,628 um2 fewer in synthesis alone, and
eleven of the twelve bench runs passing in Verilator with farreset's known random-start miss), but it
changes the endpoint table's pipeline, its clear walk and the host engine's SET_INTERFACE flush, so it
was not taken into this release once the smaller change met the window.

Layout and sign-off
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 105)
     - Release 1.6
     - Run
   * - Cells before scan, registers
     - 31,979, 9,078
     - 31,759, 9,019
     - 111
   * - Core utilization before scan
     - 52.51%
     - 52.41%
     - 110
   * - Setup (func, slow), hold (fast)
     - +0.413, +0.111 ns
     - +0.332, +0.103 ns
     - 111
   * - Full-load power, typical
     - 32.20 mW
     - 32.82 mW
     - 111
   * - Hold buffers in the final DEF
     - 1,609
     - 2,245
     - 110
   * - Coverage, lines and branches
     - 96.08%, 94.65%
     - 96.12%, 94.76%
     - 112
   * - Mutants caught, all and control
     - 27 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 112

The request timer's survivor of the link start (bit 10 of its clear value) is back in the draw; the
command had proved it equivalent for release 1.5, and ``make mutant-proofs`` proves it again (exit 0),
as it does for three of the other four survivors, while take_word stays undecided (exit 2). The hold
buffers rose by 636 with the new placement. Their cause was not studied in this release.

Not run: the kit's extra DRC rules on release 1.6's GDS, ``make power-workloads-slow`` and
``make handoff``.
