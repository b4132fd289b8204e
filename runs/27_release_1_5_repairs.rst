Release 1.5: ten repairs of the RTL on new base layers
======================================================

Release 1.5 repairs ten faults of release 1.4's RTL that runs of the die at its pins showed, and lays the
die out again with release 1.4's recipe (spare islands, spare clock, one latency for every unit) and
release 1.3.1's pad ring, pins, pin order and die. Each fault got a check in the testbench first. Every
check below failed on release 1.4's RTL (commit 51eccc0) at seed 1 in Verilator, with the first line
given, and passes on release 1.5's RTL.

Faults, checks and repairs
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 34 30

   * - Fault
     - Run
     - First failing line on release 1.4's RTL
     - Repair
   * - A NYET to a far complete-split IN lost an IN slot; once the pool was empty the far bus stopped
     - farreset
     - ``far die: 13 of 14 bulk IN packets behind the hub read ... after 29 NYETs to complete-splits``,
       then ``no SOF for 349.4 us``
     - the device engine frees the slot on that NYET as on every other outcome
   * - A DATA frame took its header from the slot that an engine read in the frame's start cycle
     - far, control
     - ``link peer: ERROR DATA seq 30 key 0 SETUP len 8 class 0 has 0 payload words`` (far, a flush
       marker with the SETUP's header); ``DATA seq 42 key 5 DATA1 len 512 class 0 has 10 payload
       words`` (control, head die)
     - the replay buffer keeps the offered descriptor from the start cycle on, and both engines hold
       their offer (slot and class) until it is taken and offer nothing in a restart cycle
   * - With its replay window full, the far die's receiver waited on a register reply and took no more
       acknowledgements
     - far
     - ``101 replies to 130 register reads within 200 us after the loss ended``
     - the frame receiver moves a taken frame into delivery registers and goes on reading; a sequenced
       frame that ends while a delivery waits is dropped without ACK or NAK and replayed by the peer
   * - A bus reset forwarded during the far die's connect debounce was lost
     - farreset
     - ``the device was not reset to high speed after the connect, the head's bus reset came during the
       debounce``
     - the line monitor keeps the request through the debounce and drops it on a reported disconnect
   * - A flush that reached the far die before a control read's status stage made it answer NAK
     - far
     - ``head die: MSG_RESULT NAK for key 0, a valid entry whose queue is not full``
     - packets queued ahead of the flush are delivered first, for control entries too
   * - SET_INTERFACE reset the toggles of every entry of the device
     - control
     - ``EP_MATCH of key 3 in interface 1: register 010c reads 80000903, expected 80001903``, then
       ``host: key 20: DATA0, the host expects DATA1``
     - EP_MATCH [19:12] holds the entry's interface (256 flops); SET_INTERFACE flushes only the entries
       of the interface in wIndex
   * - A fall of link_lock cleared core-domain registers of the link crossings between core clock edges
     - linkerr (assertion in ``async_fifo``)
     - ``Assertion failed in ... u_link_rx_fifo.read_synchronizer_own_clear`` after ``link_lock dropped
       in the middle of a frame``
     - each side's reset synchronizer is cleared by its own reset alone and takes the other side's reset
       as data; the write side's synchronizer runs on the free core clock; crossing words take no reset
   * - A far bus reset that began during a packet sent chirp-mode txvalid with the packet's word
     - far (and a PHY model check in every run)
     - ``utmi: far bus reset begins with utmi_txvalid 1 and data 8169, SE0 expected from its first
       clock``
     - the UTMI port cuts and drops packets for the whole of chirp mode
   * - EP_CONFIG and EP_STATS read the state SRAM's start contents after rst_n
     - resets
     - ``EP_CONFIG of key 5 after power-on: register 0115 reads 1784e370, expected 00000000``
     - the endpoint table writes 0 to every state word after reset and after a memory test of the state
       SRAM, one word a cycle
   * - The head counted OUT packets with a bad CRC16 in EP_STATS
     - eco
     - ``EP_STATS of key 10 went from 224 to 230 over 3 good OUT packets and 3 with a bad CRC16``
     - the count moves when the packet is queued for the link

The crossing waivers were narrowed with the repair of the link reset: ``link_lock`` may reach only the
link reset synchronizer, the register bits that hold a domain in reset only that domain's reset
synchronizers, and a domain's reset may reach another domain only as data into a synchronizer of that
domain. On release 1.4's final netlist the crossings check then fails (run 99)::

    FAIL  crossings    9 of 11 items passed, 34 s
            fail unlisted/func: 16 crossings with no [[crossing]] entry: u_core.u_clock_reset.u_core_reset_sync.sync_out
            (core_clk) to u_core.u_link_tx_fifo.u_rd_reset_sync.sync_out (link_rx_clk), ...
            u_core.u_clock_reset.u_link_reset_sync.sync_out (link_rx_clk) to u_core.u_link_tx_fifo.u_wr_reset_sync.sync_out (core_clk) ...

and on release 1.5's it passes 11 of 11.

The memory test check on the final netlist
------------------------------------------

``make check-bist`` failed on release 1.4's final netlist from the first IN answer on, at every seed
tried (1, 2, 3, and with start values all 0 and all 1), while it passed on that layout's placed netlist and
on the RTL. The chip began DATA0 at the same UTMI edge as in RTL but sent 2 bytes of it. The transmit valid
flop ``u_transmit.tx_valid`` takes ``utmi_txready`` through four hold buffers (1.2 ns in the check's
models), the byte queue through two, and the bench's PHY changes its pins 1.0 ns before the ``utmi_clk``
edge. With the clock tree at zero latency, the check let the flop take the old ready and the queue the new
one. Swapping those four cells for buffers made the run pass. The check now simulates every delay cell
as a buffer except the 27 of the link's output delay lines (449 swapped on release 1.4's netlist). It then
passed on release 1.4's final netlist at seeds 1 and 2, and its bad case still fails on memory 5. The
hold buffers are timed by the sign-off command at every corner. The check is a functional check, and it
does not judge the buffers' delay.

The layout
----------

``make finish`` lays the repaired RTL out with the flow, settings and recipe of release 1.4, unchanged:
31,979 cells before scan (9,078 registers), 28 islands of 24 spare cells, the spare clock stopped. The
first layout (run 100, before the engines' offer hold and the crossing words without reset) met setup by
0.309 ns and hold by 0.106 ns and passed the narrowed crossings. The mutant check then failed (run 101):
the crossing words without reset read as a memory (``$mem_v2``) in the RTL that the command's prover and
its equivalence check take in, so neither could run. As a packed array the words stay registers, the
prover replaced three survivors as equivalent, and 27 of 30 were caught (run 102). The final layout's
DEF (sha256 a36246947b88fb67) came out the same in the working build and in the release run's clean
checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 95)
     - Release 1.5 (runs 103 and 105)
   * - cells before scan, registers
     - 31,667, 8,737
     - 31,979, 9,078
   * - setup (func, slow), hold (fast)
     - +0.367, +0.106 ns
     - +0.413, +0.111 ns
   * - full-load power, typical
     - 32.687 mW
     - 32.196 mW
   * - hold buffers in the final DEF
     - 1,414
     - 1,609
   * - wire length
     - 3.933 m
     - 3.855 m
   * - core utilization before scan
     - 51.99%
     - 52.51%

The floorplan check's utilization window is 51.5 to 52.5%. The repairs add 19,957 um2 of cells, and
the core is release 1.3.1's, frozen with the die and package, so the check now fails by 363 um2. The
check reports a failed item that ``signoff/pending`` lists as a listed miss, and the utilization stands
there with its figure. The command's ``rtl`` check took 59 minutes on this layout (run 103), with one
compare point, a bit of the link transmitter's CRC, resting on random cycles.

Testbench changes beside the checks
-----------------------------------

- The PHY model ends a packet that a UTMI reset cuts, and a transaction whose data the chip's own reset
  cut counts as interrupted, as one that a bus reset cut.
- The device, far-die and host models reset toggles only for the interface in wIndex on SET_INTERFACE.
- The far run starts with only the control entry configured, and the full load starts just after an SOF,
  as before; the control read in ``far_transactions`` counts the device's transfers from the value
  before its SETUP.

Run time of the command's bench went from 40 to 54 s (the far run simulates 2.55 ms against 1.45 ms,
because the register reads that the loss check needs come every 5.6 us).

Found and not repaired
----------------------

Read in the RTL while repairing, and not shown by any run:

- The engines' event queues flush on a link restart. A DATA event still in a queue then would leave its
  pool slot unfreed. Events wait there only while the engine is held by messages that need the link;
  a check of every restart in the runs found none with a queued event.
- A far control entry halted by the device's STALL keeps its halt, since a control flush carries no
  reset bit, so its next SETUP would be answered STALL.
- A bus reset still in the link when the far die reports a disconnect is kept and resets the next
  device that attaches once before the host's own reset. BUS_SUSPEND and BUS_RESUME that arrive during
  the debounce are dropped.
- The interface lists ACK, NAK, NYET, STALL and ERR for MSG_SPLIT_RESULT; the far die sends only ERR.
  A halted control entry's SETUP start-split is stored, where the start-split row says the data is
  dropped.
