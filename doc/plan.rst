=========================
Tortona-UTP specification
=========================

Tortona-UTP is a USB 2.0 high-speed transaction proxy for automotive link extenders, built as one flat
die (``tortona``) in IHP SG13G2. Two identical dies sit at the two ends of a cable and talk over a
serializer link. The link round trip is longer than the high-speed turnaround, so neither die can pass
a transaction through. The die at the head unit faces the USB host and answers every token itself with
NAK, ACK, NYET, STALL, ERR or IN data that it fetched ahead. The die at the far end faces the real
device, replays each transaction to it and retries on NAK. Both dies keep data toggles, control
transfers and hub split transactions coherent across the link.

You choose the role with ``role_strap`` (0 head, 1 far end), which is sampled when the core reset ends.
Only the head die has a microcontroller. It configures its own die over SPI and reaches the far die's
registers through link messages.

Ports, registers, entry and frame formats and the outcome of every collision are specified in the
Tortona-UTP interface. Board-level requirements are in the Tortona-UTP integration notes.

Units
=====

Each unit is a module in ``rtl/``. Every unit except the crossings and ``clock_reset`` sits behind its
own root clock gate. The write side of each transmit crossing runs on its writer's gated clock, as
described under Power intent.

.. list-table::
   :header-rows: 1
   :widths: 18 10 50 22

   * - Unit
     - Domain
     - Function
     - Memories
   * - ``utmi_port``
     - UTMI
     - UTMI+ 16-bit bidirectional bus, PID check, CRC5, CRC16, chirp and line control for both roles,
       armed data-phase handshakes
     -
   * - ``async_fifo`` (four)
     - both sides
     - UTMI receive and transmit crossings (27-bit entries), link receive and transmit crossings (34-bit
       entries), depth 8, Gray-coded pointers
     -
   * - ``host_engine``
     - core
     - head role: answers tokens, queues OUT and SETUP data to the link, keeps prefetched IN data
     -
   * - ``device_engine``
     - core
     - far role: schedules transactions to the device, retries, SOF timer, split scheduling
     -
   * - ``endpoint_table``
     - core
     - match on address, endpoint and direction, hot fields in flops, state word in SRAM
     - 64x64 state SRAM
   * - ``packet_buffer``
     - core
     - slots, pools, descriptors, bank arbitration and read mux
     - eight 512x64 banks
   * - ``link_phy``
     - link
     - DDR capture and launch, 32-bit packing, frame start and end, forwarded clock
     -
   * - ``link_framer``
     - core
     - frames, CRC-32, sequence numbers, replay, link initialisation
     - 512x32 replay SRAM
   * - ``spi_registers``
     - core
     - SPI slave sampled at 115 MHz, register file, interrupt, far-register messages
     -
   * - ``memory_bist``
     - core
     - March C- on one SRAM at a time through its functional port
     -
   * - ``clock_reset``
     - all
     - reset synchronizers, test-mode reset bypass, root clock gates, strap capture, line monitor for
       suspend, resume and bus reset
     -

Only the engine of the strapped role works. The other engine is disabled by a synchronous enable and
its root gate stays shut outside scan. It is not held in reset, so its flops shift normally on the scan
chains.

``ENDPOINT_ENTRIES`` sets how many endpoints are proxied at once. The requirements allow 32 to 64.
One entry costs about 127 cells at synthesis (31,724 cells at 32 entries, 33,676 at 48 and 35,802 at
64, before scan), and every depth in the range lands above the planned 30,000 cells, so the table is
built with 32 entries, the depth nearest the plan. The runs table records the measurement.


Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - oscillator pad
     - 115 MHz (8.695 ns)
     - 25 MHz
     - 0.25 ns
     - 0.05 ns
   * - ``utmi_clk``
     - PHY
     - 30 MHz (33.333 ns)
     - 25 MHz
     - 0.8 ns
     - 0.05 ns
   * - ``link_rx_clk``
     - serializer, forwarded with receive data
     - 50 MHz (20 ns)
     - 25 MHz
     - 0.5 ns
     - 0.05 ns
   * - ``link_tx_clk``
     - made on its output pad from ``link_rx_clk``
     - 50 MHz
     - not used
     - 0.5 ns
     - 0.05 ns

The three source clocks are asynchronous to each other. In mode ``func`` both ``test_mode`` and
``scan_en`` are 0. In mode ``shift`` both are 1, the tester drives every clock pad at 25 MHz and holds
``rst_n`` high. Memory BIST runs at speed in ``func``. Timing is signed off at ``slow_1p08V_125C``
(setup and hold) and ``fast_1p32V_m40C`` (hold) with 5% OCV. Power and IR drop are taken at
``typ_1p20V_25C``.

The core clock enters at the south pad and reaches a net at the spine's mouth, from which every unit's
root gate, the spare clock's gate and the registers on the ungated clock hang. Behind each gate the tree
builder builds the unit's tree. In release 1.3.1 the units' mean latencies at the slow corner lay between
2.15 and 2.74 ns and the ungated registers' between 1.63 and 2.15 ns, so the largest register pairs ran
from the packet buffer and the device engine into the root gates' enable flops and the synchronizers
beside them (1.22 ns). Two of the four largest pairs are scan paths into SCD pins and two are
functional. Release 1.4 measures the mean latency of each unit's registers once the tree is built,
and a delay line behind each gate brings every unit, and the spare flops, to the mean of the latest unit.
The ungated registers keep one shared delay line ahead of them, not a chain for each register, so that
the part of the clock that runs at idle stays small.

Everything that crosses between domains goes through one of the four crossings or a two-flop
synchronizer: SPI, ``rst_n``, ``role_strap``, ``link_lock``, the core's view of ``utmi_linestate``, the
UTMI receive activity that wakes the head engine, and a few status toggles. FIFO pointers are
Gray-coded and bounded by one core period.


Token path and turnaround
=========================

A token at the head travels from the UTMI pins through the input register, the receive crossing, the
endpoint table and the engine, then back through the transmit crossing to ``utmi_txvalid``. Edge 0 is
the core edge that reads the token entry out of the receive crossing.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Action
   * - 0
     - token entry read from the receive crossing; the match against every entry runs in this cycle
   * - 1
     - hit, key and hot fields registered; the state SRAM and the head slot's bank get their read
       requests
   * - 2
     - both SRAMs sample their addresses
   * - 3
     - both SRAM outputs captured in flops beside their pins, with no logic in between
   * - 4
     - answer chosen from the state word and hot fields; the bank word passes the 8:1 mux into the read
       port register
   * - 5
     - first answer entry (DATA_START, HANDSHAKE or an ARM) written into the transmit crossing

The requirement allows 9 core cycles from edge 0 to the answer entry. The design takes 5 and keeps 4 in
reserve. The head engine's root gate opens on the UTMI receive activity, several UTMI clocks before the
token ends, so waking costs the token path nothing. ``STAT_TOKEN_LATENCY_MAX`` keeps the largest edge
count seen.

USB allows a responder 192 bit times between the end of a packet and the start of its answer at the
connector. One bit time is 2.083 ns, a UTMI clock is 16 bit times and a core cycle 4.17. The chip's
share is at most 7 UTMI clocks, from the rising edge of ``utmi_clk`` after which the PHY drives the
token's last word to the rising edge at which the ``utmi_txvalid`` register rises:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Bit times
   * - input register takes the last word
     - 1 UTMI clock
     - 16
   * - UTMI_TOKEN written into the receive crossing
     - 1 UTMI clock
     - 16
   * - receive crossing
     - 3 core cycles
     - 12.5
   * - token path, at most
     - 9 core cycles
     - 37.6
   * - wait for the transmit crossing's falling-edge first stage
     - to the next falling edge of ``utmi_clk``
     - 5.9
   * - transmit crossing, second stage
     - 0.5 UTMI clock
     - 8
   * - ``utmi_txvalid`` register
     - 1 UTMI clock
     - 16
   * - sum
     - 7 UTMI clocks (233 ns)
     - 112

The receive crossing and the token path take at most 12 core cycles (3.13 UTMI clocks) from the edge
at which UTMI_TOKEN is written, so the answer entry is always in time for the falling edge of
``utmi_clk`` 3.5 UTMI clocks after that edge, and the rows add up to 7 whole UTMI clocks.
Measured on the UTMI port with the real crossing at 40 random phases, from the last token word at the
pins to ``utmi_txvalid`` at the pins, the chip's share is about 5.9 UTMI clocks at 5 core cycles and 6.9
at 9. What remains of the 192 bit times, 80, is the PHY's share for its receive-end and transmit-start
delays, which the integration notes state as a requirement.

Handshakes after a data packet never enter the core. When the token arrives the core arms the answer
(ACK, NYET or NAK after OUT data at the head, ACK after IN data at the far end, into a slot reserved
beforehand). The UTMI port sends it if the CRC16 was good, with the ``utmi_txvalid`` register rising
at most 48 bit times after ``utmi_rxactive`` falls at the pins, and nothing if it was bad. The
interface, section Transmit and armed handshakes, gives the exact edge.

At full load the host runs 13 interleaved bulk transactions of 512 bytes per microframe, 7 IN and
6 OUT. A microframe has 60,000 bit times. With ``p`` bit times of PHY delay per answer:

.. list-table::
   :header-rows: 1

   * - Item
     - Bit times
   * - SOF with its long EOP
     - 96
   * - 13 tokens (64), data packets (4,160) and handshakes (48)
     - 55,536
   * - 27 host inter-packet gaps of 88
     - 2,376
   * - 7 IN answers at 5 core cycles, 6 UTMI clocks each (96)
     - 672
   * - 6 armed handshakes (48 each)
     - 288
   * - PHY delay in 13 answers
     - 13 ``p``
   * - total
     - 58,968 + 13 ``p``

At ``p`` = 80 the sum exceeds the microframe by 8 bit times. At ``p`` = 50, 382 bit times are left for
the host's own scheduling, so full line rate is specified for a PHY within 50 bit times, and the
testbench's PHY model uses that figure. End to end the rate is that of the far bus, which carries 13
transactions a microframe while its device answers within the PHY figures above and sends its packets
without gaps.


Endpoint table and state pipeline
=================================

Every entry holds a hot part in flops and a 64-bit state word in the 64x64 state SRAM (the word layout is
in the interface, section Endpoint registers). The hot part (valid, direction, address, endpoint, kind,
halt, toggle, dead, ready, poll, head slot) is what the token needs at edge 1. The rest, including the
queue count and the three queued slots after the head slot, lives in the state word. A control entry
serves both directions of its endpoint.

The token reads the state word at edge 2 and writes it back at edge 5. Link updates from the engine and
register accesses share one read-modify-write unit, which

* starts only when the SRAM port is free (no token read or write-back, no pending write, no operation
  of its own in progress),
* never starts on the token's entry in cycles 2 to 4, where it waits instead,
* reads, captures, merges and loads its result into a newest-value register that holds one entry's
  word and its pending SRAM write.

Every reader of that entry, the token in cycle 3 and the unit in its stage 3, takes the newest-value
register instead of the captured SRAM word. The token's choice is registered one cycle ahead and looks
at a load in the same cycle, so an update that started just before the token's window is merged into the
word the token answers from. A token write-back on the register's entry replaces its value and cancels
the pending write. Engine and register operations take turns.

Tokens are at least 15 core cycles apart on the bus (the shortest token packet with its SYNC and EOP is
64 bit times), so two tokens never overlap in the pipeline and need no bypass between each other.


Packet buffer
=============

The buffer holds 64 slots of 512 bytes. Slot ``s`` lives in bank ``s / 8`` at words ``(s mod 8) * 64``
to ``+63``, so one packet stays in one bank. At 64 bits a cycle a 512-byte packet takes 64 cycles in and
64 out. Each slot has a descriptor in flops with its length, PID, key and the CRC16 that arrived with the
payload. The CRC16 is carried end to end and sent out again unchanged, so corruption in the buffer, the
link or the datapath is caught by the receiving USB agent.

.. list-table::
   :header-rows: 1

   * - Pool
     - Slots
     - Count
     - Use
   * - OUT
     - even slots 0 to 58
     - 30
     - OUT data on its way to the device (at the far die, what the head's credits stand for)
   * - IN
     - odd slots 1 to 57
     - 29
     - IN data on its way to the host (at the head, what the far end's credits stand for)
   * - control
     - 59 to 62
     - 4
     - SETUP data and control OUT data; a control entry's IN data uses the IN pool and its credits
   * - SETUP store
     - 63
     - 64 one-word stores
     - the latest 8-byte SETUP of each entry, at word ``448 + key``

Read port 0 serves the token path and always wins its bank. The arbiter grants one read and one write
per cycle, so the eight banks share one write data bus and one 8:1 capture mux, and read port 1 waits in
any cycle that port 0 reads. When the framer's read (port 1) and a write want the same bank in one cycle,
they take turns: the read goes first after reset, and each such clash puts the side that was served
behind the other, so that neither can hold the bank for two clashes in a row. Port 0 data is valid three cycles after the request, in time for the first data word after DATA_START.
Each packet is written once and read once at each die, so full load needs 13 x 64 x 2 words per
microframe, about 13 million word accesses a second, against 920 million available. Byte masks are not
used (``A_BM`` tied high) and ``A_DLY`` is tied high as the SRAM datasheet recommends.


Link
====

Each direction carries 8 data bits and a control bit on both edges of a 50 MHz clock, 800 Mbit/s of raw
data. The control bit marks every byte of a frame, so the receiver finds each frame start without
trusting a length field and drops a frame cut by a gap, a new start or a link reset. ``link_phy`` packs
four bytes into a 32-bit word and the framer works on words in the core domain. The transmit side
launches data and the forwarded clock from the same clock, and three delay cells on each data path give
the output hold that the pads' unequal rise and fall delays would otherwise take away.

A frame is two header words, up to 128 payload words and a CRC-32 word. A full DATA frame with its idle
word takes 132 words, 5.28 us, so one direction carries at most 97 MB/s of payload, against 29 MB/s in
the busier direction at full USB load. The replay SRAM holds word 0, word 1 and the payload of every
sequenced frame until it is acknowledged, three full DATA frames in its 512 words. Each transmission
fills in the current cumulative acknowledgement and computes the CRC-32 as it sends, so a replayed frame
never carries a stale acknowledgement.

Sequence numbers are 8 bits, and the number of unacknowledged frames stays below half of that space. ACK,
NAK and INIT frames carry no sequence number, are never stored and are always allowed, even with a full
replay SRAM, and each carries the sender's latest expected sequence number. A damaged frame or a sequence
gap drops the frame and causes one NAK per episode, after which the peer replays from the first missing
frame. A replay timer covers a lost NAK or a lost acknowledgement. The receiver holds a taken frame's
delivery in registers of its own and goes on reading frames. A sequenced frame that ends while that
delivery still waits for its consumer is dropped without ACK or NAK and comes again in the peer's replay,
so a delivery that waits for replay space never keeps the receiver from taking acknowledgements.

Link initialisation
-------------------

The framers run an initialisation round after ``link_lock`` returns, after a link reset and after the
die's own reset. Each round has a tag. A framer sends INIT at the start of the round and repeats it
until its link is up. Every INIT carries the sender's tag, the peer's tag as last received (the echo), a
done flag (the sender has received an INIT echoing its tag), an up flag (the sender has
already completed) and a restart flag.

* An INIT with done 0 belongs to the peer's current round. The framer records the peer's tag and
  acknowledgement, takes its restart flag and sets done once such an INIT echoes its own tag.
* An INIT with done 1 completes the round only if it echoes this framer's tag and comes from the peer
  round already recorded, so a stale INIT cannot complete it.
* A framer that completes on an INIT with up 0 answers at once with up 1, and an up framer answers a
  repeated done INIT of its peer (its reply was lost) and replays from that INIT's acknowledgement.
* An INIT with done 0 arriving at an up framer starts a new round there.

The die's fresh flag is set by its reset and by memory BIST and cleared when the link comes up. The
restart flag of an INIT is the sender's fresh flag or any restart flag it took from the peer in this
round, so if either die is fresh both framers restart at sequence 0, empty their replay SRAMs and raise
``link_restart`` for one cycle. The engines then flush and return all credits, and the head detaches from
the host for a while so that the host enumerates again. A frame still queued for the link when the link
comes up is freed by that flush and never sent in the new round. Otherwise each framer frees its frames up to the
peer's acknowledgement and replays the rest, and nothing is lost or duplicated.

The round relies on the die reset lasting longer than a frame's flight and the peer's answer (see the
reset requirement in the integration notes), so that no frame sent before a die reset arrives after it.


Flow control and credits
========================

Each die splits its slots into the pools above. A DATA frame is only sent into a slot that the receiving
die has granted, so no frame is refused for lack of a slot. When the link comes up or restarts, the head
holds one credit for each slot of the far die's OUT and control pools, and the far end one for each slot
of the head's IN pool. A credit is used when a DATA frame is queued. MSG_RESULT returns an OUT or control
credit and MSG_IN_FREE returns an IN credit.

The head ACKs an OUT (NYET when the packet takes the last of a resource) only while it has a far credit,
a free local slot, room in the entry's queue and room in its data-frame queue, and NAKs it (or answers
PING with NAK) otherwise. Each IN endpoint has a prefetch limit that the head grants in EP_CONFIG. The
far end stops polling an endpoint at its limit, polls only while it holds 2 or more head IN credits, and
keeps one back for marker frames, so a flush is never stuck behind data the host does not read. Messages
go ahead of queued data frames on the link. The head frees an OUT slot once its frame is in the replay
SRAM, which from then on owns the data.


Transaction rules
=================

The head ACKs or NYETs an OUT once the data is stored. It sends prefetched IN data with the toggle that
the host expects and keeps the slot until the host's ACK, so a lost ACK leads to a resend with the same
toggle. The head passes OUT and SETUP data PIDs through unchanged, and the device itself drops a
duplicate after a lost ACK. A device's STALL reaches the host at the next transaction on that endpoint.
A control entry's stall lasts until its next SETUP, which the far end delivers to the device even while
the entry is halted (USB 2.0, section 8.5.3.4).
For IN endpoints the far end sends STALL and ERR as zero-length marker frames in order with the IN data.

Every SETUP is answered with an armed ACK and stored in the entry's word of slot 63, where a newer SETUP
overwrites an older one. Its CRC16 is kept in the entry's state word. The head's SETUP mover sends stored
SETUPs one at a time as credits and the link allow:

* Every SETUP first discards that control entry's queued IN data at the head and sends
  MSG_ENDPOINT_FLUSH for the control entry, which discards the far end's queued IN data. The head then
  drops every IN frame of the entry until the far end's flush marker arrives, so late frames of an
  abandoned control transfer are never sent to the host.
* SET_CONFIGURATION, SET_INTERFACE and CLEAR_FEATURE(ENDPOINT_HALT) also reset toggles. The mover holds
  such a SETUP until no OUT data frame is queued at the head, then flushes each affected entry with the
  reset bit. The far end delivers the entry's earlier OUT packets first (drops them if the endpoint has
  stalled or is dead), then answers with a marker and resets the toggle. Every SETUP waits at the far end
  until no flush is open there and the markers have left its frame queue for the link. The link drains
  both queues faster than USB fills them, so the wait ends. The wait keeps every result of the new
  transfer behind the marker, because messages go ahead of queued data frames and the head takes a
  result that arrives before the marker for one of the ended transfer.
* OUT to a control entry is NAKed while its SETUP waits in the store, so control data never overtakes its
  SETUP.

The far end sends SOF and starts transactions only while its bus is active, that is after the head's
bus reset has been forwarded and the chirp is done, and while the bus is neither suspended nor
disconnected. It replays each packet to the device and retries on NAK. After three failed tries in a row it
declares the endpoint dead, drops its queued and later packets with MSG_RESULT ERR, which returns
their credits, and reports ERR. The head then leaves that endpoint's tokens unanswered until the entry is
reconfigured (EP_MATCH or EP_CONFIG written) or the link restarts.

Bulk and control start-splits are acknowledged locally and forwarded. Periodic start-splits get no
handshake, as USB 2.0 requires. A complete-split is answered with NYET until the far end returns the
hub's result, which may be ERR. Bus reset, suspend and resume are forwarded, and the head performs its
own chirp with the host. Low- and full-speed devices must sit behind a high-speed hub at the far end.
Packets are at most 512 bytes, and isochronous endpoints and high-bandwidth interrupt endpoints are not
proxied.


Resets
======

``rst_n`` resets every domain, asserted asynchronously and released through a two-flop synchronizer in
each domain. Two domains can also reset alone. A crossing's pointers reset when either side is in reset,
each side through its own clock, and its words take no reset. A domain's reset reaches logic of another
clock only through a synchronizer of that clock, so its start as well as its end falls on that clock's
edges. No port accepts a transfer while the logic behind it is in reset. With ``test_mode`` at 1
every asynchronous reset, including the crossings' own, comes straight from ``rst_n`` through a kit
multiplexer.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Reset
     - Source
     - What it does alone
   * - whole die
     - ``rst_n``
     - Every unit returns to its reset state, the role is sampled again and the fresh flag is set. The
       next link round restarts both dies, so the other die flushes too and the host enumerates again.
   * - UTMI domain
     - CONTROL.utmi_reset
     - ``utmi_port``, both UTMI crossings and the PHY (through ``utmi_reset``) are held in reset while
       the bit is 1. Entries in the crossings are lost and the host retries. The core keeps the endpoint
       table, the queued data and the link. Set the bit only while detached, and attach again after
       clearing it.
   * - link domain
     - CONTROL.link_reset (clears itself), ``link_lock`` low, memory BIST
     - ``link_phy`` and the link side of both link crossings are reset. The framer drops its link at
       once, abandons a frame half sent, drops a frame half received and frees its slot, and keeps the
       replay SRAM. A new round resumes without loss or duplication. At the far die the bit is written
       by a link message, and because it clears itself the link returns.
   * - core domain
     - only with ``rst_n``
     -

A UTMI reset alone and a link reset alone never touch the credits, so none is lost. A die reset alone is
always followed by a restart on both dies, which rebuilds all credits.


Suspend
=======

The PHY stops ``utmi_clk`` in suspend, so suspend and resume are controlled from the core domain.
``utmi_suspendm`` and ``utmi_reset`` are driven from core flops, and ``utmi_linestate`` is also
synchronized into the core to detect resume and reset. The UTMI side of both UTMI crossings stays in
reset from suspend until the core has seen 7 ``utmi_clk`` edges after ``utmi_suspendm`` returned to 1.
The UTMI port keeps its own state through suspend.

At the head, SUSPEND_TIME without receive activity at high speed reverts the port to full speed, and a
little later a J line means suspend and an SE0 means reset. In suspend a K from the host resumes, and a
remote wake from the far die is sent as K toward the host. At the far end BUS_SUSPEND stops the SOF timer
and suspends the device's bus, and BUS_RESUME drives the resume K. A bus event that reaches the far die
before its bus can take it, as during the connect debounce or a chirp, waits there, and the latest one
counts: a bus reset or resume cancels a waiting suspend, and a suspend that follows a reset is carried out
once that reset's chirp is done. Bus events that wait for the link at the sending die leave in the order
they happened, and an event seen again while it waits moves behind the others, so the last event to
arrive is always the bus's latest state.

A K from the device in suspend is a remote wake. The far die is the controlling port of its device's bus,
so it answers the wake itself and does not wait for the host (USB 2.0, sections 7.1.7.7 and 11.9). Once
the K has held for a line-state time, the far die reports BUS_REMOTE_WAKE to the head, leaves suspend,
starts its PHY and drives the resume K on its own port for the full resume time, then returns the bus to
high speed. Its SOF timer starts again when the bus is back at high speed. The head drives its remote
wake K toward the host when the report arrives, and the host then resumes its own bus.

After the far bus's reset and after its resume, the device has 10 ms of recovery before it must answer
(USB 2.0, section 9.2.6.2, TRSTRCY and TRSMRCY). The far die sends SOF from the end of the reset or resume
on, the first SOF within one microframe of that end, and starts no transaction until the recovery time
has passed, timed from that end on its own bus. The host's own wait is not enough, because the host's
reset and resume may end before the far bus's. In the meantime the head answers the host from its store
as at any other time: an IN gets NAK until the far die has fetched data, and OUT and SETUP packets are
taken as credits allow and wait at the far end.

The durations and line encodings are in the interface, section Line states.


Test
====

Scan uses ``sg13g2_sdfrbp`` flops in eight chains, each inside one clock domain, so no lockup latches are
needed: six chains for the core domain, one for UTMI and one for link. Chain ``k`` enters on
``link_rx_data[k]`` and leaves on ``link_tx_data[k]`` through a multiplexer selected by ``scan_en``.
Falling-edge flops come first in their chain and no chain ends on a synchronizer's first stage. The
chains are stitched by location after the first placement, about 1,300 flops for each core chain, 490
for UTMI and 450 for link. Each scan input passes an AND gate with ``scan_en`` beside its pad, so in
``func`` the link data pins reach no chain and need no timing exception, and each core chain begins at
the free core flop nearest its pad. Every clock gate is ``sg13g2_slgcp_1`` with ``scan_en`` on its test
enable.

Memory BIST runs March C- on one SRAM at a time at speed, so its supply current stays within the grid's
budget. It runs the march with two data backgrounds, one operation per core cycle, so a memory takes 20
operations per word (10,240 cycles for a 512-word SRAM and 1,280 for the 64-word one, plus a few cycles
to start and finish). It is started over SPI at the head, or by a far register write from the head at the far die, and
only while the die is offline (USB detached and the link held in reset). It destroys the buffer, the
endpoint table and the replay SRAM and sets the fresh flag, so the link restarts afterwards and you must
configure the endpoint table again.


Power intent
============

The die has one always-on core supply (VDD, 1.2 V) and the pad supply (IOVDD). There are no switched
domains, retention or isolation. Power is saved by clock gating:

* each unit has a root clock gate near the clock root, and because root gates see a clock with little
  buffering, their enables come from a flop beside the gate on the ungated clock, one cycle early,
* every SRAM has its own gate, so no SRAM is enabled or clocked in a cycle without an access,
* each crossing entry has its own gate, and synthesis adds leaf gates to register groups that share an
  enable,
* the write sides of both transmit crossings run on their writers' gated clocks, so none of their
  registers or gates takes a clock while the writer is shut, apart from the two-flop synchronizer that
  brings the read side's reset in, which runs on the free core clock so that it sees that reset while the
  writer is shut. The link transmit crossing takes the framer's clock. The UTMI transmit crossing takes a
  gate of its own in ``clock_reset`` whose enable is the active engine's root gate enable, so it opens in exactly the cycles of that engine's gate. Such a
  write side leaves reset, and its copy of the read pointer catches up, only on its writer's edges, so
  each writer keeps its clock request high while it holds a word to write. The copy of the read pointer
  that was held while the gate was shut can only show the crossing fuller than it is. The receive
  crossings' read sides stay on the free core clock, because their readers must see data arrive while
  they are shut,
* registers on the ungated clocks that change only on an event (counters, interrupt and event bits,
  FIFO pointers, the link unit's receive, word and send registers, the UTMI unit's received word) sit
  behind gates of their own,
* the USB line monitor in ``clock_reset`` times the line in ticks of four core cycles, so its counters
  sit behind a gate that opens once a tick and their upper bits step only on a carry, and its state,
  request, port and event registers take a clock only when one of them changes,
* the registers and gates on the ungated core clock are placed in a 240 x 120 um region at the spine's
  mouth, and the tree ahead of the root gates is not padded to the gated leaves' latency, so the part
  of the core clock that runs at idle stays short,
* the seven core root gates and the spare clock's gate hang on one net at the end of the clock trunk,
  and the delay that brings each unit to the common latency lies behind its own gate as delay cells.
  The spare clock is stopped until a fix starts it. The runs record on idle power gives the figures.

The requirement asks for 90% of flops behind a gate, and the final netlist has 98.4% of its 8,737 flops
behind one (run 60). Power is
measured in the head role on three workloads: full load (as in the turnaround table), partial (one bulk
stream at a quarter of that rate plus interrupt polling) and idle (every endpoint polled and NAKed
locally, SOF every microframe). Idle standard-cell power must stay within 15% and partial within 40% of
full load. SRAM power comes from the kit's Liberty tables, so every power figure that includes the SRAMs
is an estimate.

The release layout took the following power over each workload's measured window, from the sign-off
command's power check (typical corner in run 46, the release, slow corner in run 47 on the same layout).
Both ratios meet their limits at both corners.

.. list-table::
   :header-rows: 1

   * - Workload
     - Total, typical
     - Standard cells, typical
     - Share of full load
     - Total, slow
     - Standard cells, slow
     - Share of full load
   * - full load
     - 32.61 mW
     - 13.06 mW
     -
     - 26.32 mW
     - 10.52 mW
     -
   * - partial
     - 11.51 mW
     - 4.67 mW
     - 35.7%
     - 9.32 mW
     - 3.76 mW
     - 35.7%
   * - idle
     - 5.30 mW
     - 1.64 mW
     - 12.5%
     - 4.32 mW
     - 1.31 mW
     - 12.5%

The totals include the pads and the SRAMs (0.40 mW at full load, typical, and 0.31 mW slow; the SRAM
figures are estimates). Release 1.0 (run 37) took 13.57 mW of standard-cell power at full load, typical,
with idle at 16.1%; the full-load figure of release 1.1 is 0.51 mW lower.


Floorplan
=========

Outline
-------

The core is square at 52% starting utilization, counted as the tools count it: synthesized standard-cell
area before scan plus SRAM area, over the whole core. The SRAMs cover 1,331,028 um2 (eight banks of
784.48 x 191.34 um, the state SRAM of 784.48 x 64.36 um and the replay SRAM of 416.64 x 191.34 um, from
their LEF abstracts). At synthesis of the frozen RTL with 32 endpoint entries the standard cells cover
667,476 um2, so the core side is sqrt((667,476 + 1,331,028) / 0.52) = 1,960.4 um, which the floorplan
script rounds to whole rows: a 1,961.76 x 1,961.82 um core at 51.93%. The pad ring is 320 um deep (70 um seal-ring zone, 70 um
bond pad, 180 um pad cell), and the core ring needs 45 um outside the core, so the die is
1,961.76 + 2 (45 + 320) = 2,692 um on a side, 7.25 mm2. The east side is the longest pad row at 25 pads
of 80 um. It needs 25 x 80 + 26 x 1 + 2 x 320 = 2,666 um, 26 um less than the die, so the core sets the
outline. The outline was frozen with the RTL, and the floorplan
script places the frozen core and die instead of sizing them again from each synthesis.

Pad ring
--------

.. list-table::
   :header-rows: 1
   :widths: 10 65 25

   * - Side
     - Signal pads
     - Supply pads
   * - North
     - ``utmi_data[15:0]``, ``utmi_validh`` (17)
     - VDD, VSS, IOVDD, IOVSS at the east end
   * - West
     - ``utmi_clk`` at the north end, ``utmi_txvalid``, ``utmi_txready``, ``utmi_rxvalid``,
       ``utmi_rxactive``, ``utmi_rxerror``, ``utmi_linestate[1:0]``, ``utmi_opmode[1:0]``,
       ``utmi_termselect``, ``utmi_xcvrselect[1:0]``, ``utmi_suspendm``, ``utmi_reset``,
       ``utmi_dppulldown``, ``utmi_dmpulldown``, ``utmi_hostdisconnect`` (18)
     - VDD, VSS, IOVDD, IOVSS between the signal pads
   * - East
     - ``link_lock``, ``link_tx_ctl``, ``link_tx_data[7:0]`` around ``link_tx_clk``,
       ``link_rx_data[7:0]`` around ``link_rx_clk``, ``link_rx_ctl`` (21)
     - VDD, VSS, IOVDD, IOVSS at the north end, beside the keep-out
   * - South
     - ``core_clk`` in the middle, ``rst_n``, ``role_strap``, ``test_mode``, ``scan_en``, ``spi_sclk``,
       ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq_n`` (10)
     - VDD x2, VSS x2, IOVDD, IOVSS

This gives 66 signal pads, five core VDD, five core VSS, four IOVDD and four IOVSS, 84 in all. The exact
order along each side is in the integration notes, section Pinout.

SRAMs and blocks
----------------

The eight banks form a block across the south of the core in two columns of four, with a 240 um spine
between the columns that carries the 64-bit buses and the core clock trunk north. Banks face each other
in pairs across two pin channels of 120 um (rows 0 and 2 are mirrored), and a 10 um gap separates the
backs of rows 1 and 2. Banks that differ in their two low number bits share a channel, so the first two
levels of the read mux close inside the channel and only the last climbs the spine. Each channel holds
only the bank interface registers. The spine was planned at 120 um, but the 512 capture bits, the
write bus and the bank controls of both channels all climb it, and global routing overflowed there by
thousands of tracks, so it was widened in steps to 240 um (runs 01 to 10 in the runs table). The block is
2 x 784.48 + 240 = 1,808.96 um wide, leaving about
76 um on each side of it, and 4 x 191.34 + 2 x 120 + 10 = 1,015.4 um high.

Above the block, a 200 um band holds the engines, the match flops and the buffer control at the spine's
mouth, and the state SRAM sits centred above that band with its pins facing south. The UTMI port sits in
the north-west beside its pads. The framer and the replay SRAM sit in the east, 20 um south of the
keep-out, with an 80 um strip between the replay SRAM and the core edge for the link DDR registers.

The 300 x 300 um keep-out for the product line's process and temperature monitor sits in the north-east
corner of the core. It has a placement blockage and routing blockages on Metal1 to Metal5.

Spare cells
-----------

The base layers carry islands of spare cells, so that a fix after first silicon can be made in the metal
and via masks alone. The logic most likely to need one is the far die's line timers and line monitor,
the transaction and toggle state of both engines, the endpoint match and the SPI registers. A fix there
is taken as about 20 gates and 8 flops inside one unit, which must be found free within 150 um of that
unit's own cells. Release 1.3.1's change used 14 gates of six kinds (AND, inverter, NOR, OR, AOI and
OAI) from five islands and no flop, and two of its islands ran short of NOR and OR gates. Each island
therefore holds two of each of those kinds:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Kind
     - Cells
     - Inputs tied
   * - Inverting gates
     - two each of ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - low, except the NAND's (high)
   * - Non-inverting gates
     - two each of ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - AND high, OR low
   * - AOI and OAI
     - two each of ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - low
   * - Multiplexer and XOR
     - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - low
   * - Buffers
     - ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - low
   * - Flops
     - four ``sg13g2_dfrbpq_1``, the design's reset flop without the scan multiplexer
     - D low, RESET_B high, CLK on the spare clock
   * - Ties
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - the island's own

An island is 24 cells in two abutting rows, 57.12 x 7.56 um. Every input sits on one of the island's two
tie cells, so a fix cuts one tie wire for each pin that it takes, and every output stays open. The spare
flops are left off the scan chains, since a flop that a fix adds would break a chain's length and order.

Islands are placed after global placement, once the units have their places, and are fixed before the
cells are legalised around them. Each named unit's cells are split in two along their longer spread,
and an island goes to the site nearest the middle of each half. The remaining islands go, one at a time,
to the site nearest the logic cell that lies farthest from every island. Sites keep 20 um from each other
and stay clear of the SRAMs with their 10 um halos, the keep-out and the clock root region. The layout
holds 28 islands, 12 beside the six named units and 16 elsewhere, which is 672 cells (about 2.1% of
synthesis's logic cells, against 1,635 cells and 5.5% in release 1.3). The spare-cell report gives each
named unit's free gates, of each kind that release 1.3.1 used, and free flops within 150 um of its cells,
beside the distance of every logic cell to its nearest island. That distance is reported, not bounded.
Release 1.3 sited its islands so that every point of the rows lay within 145 um of one, which took 109.

The spare flops have a clock of their own. A gate at the core clock root (``spare_clock_gate``) drives
the spare clock, which the tree builder buffers to all the spare flops, and a delay line behind the gate
brings them to the latency of the units' registers. The gate's enable comes from a flop beside it
(``spare_clock_enable``) whose data input is tied low, so the spare clock stops at the first core clock
edge and stays stopped. A tie on the enable would stop the clock for the timer too, and the spare flops
would then be unclocked registers. A fix that takes a spare flop moves that flop's data input to the
high tie beside it (``spare_clock_hi``), and every spare flop then runs in phase with the units. RESET_B
is tied high, because a reset net added in the base would load a reset tree for flops that may never be
used. A fix that needs the reset cuts the tie and joins the nearest reset buffer of its unit.

Release 1.3 hung its spare flops on the root gated clock of the nearest unit, so that a fix needed no
clock wire, and the trees that reached them shifted whole units. Hanging them on finished leaves instead
had left clock wires of up to 865 um and a clock slew of 459 ps, and a clock wire that a fix adds would
load a leaf balanced without it. Release 1.4 makes three choices against release 1.3's cost, as the run
record on the spare flops' cost measured it (release 1.3 against release 1.2, slow corner unless named):

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Choice
     - Figure it is meant to move
     - Expected
   * - Spare flops on a branch of their own from the clock root
     - core clock skew over register pairs 1.216 ns (1.2: 0.824), hold buffers 2,115 (1.2: 1,508), 921 of
       them into the device engine (1.2: 99)
     - back to release 1.2's figures or below, since no unit's tree carries a spare flop
   * - Spare clock stopped until a fix starts it
     - spare flops' clock pins 0.302 mW and their share of the clock cells 0.716 mW; full load at typical
       34.07 mW (1.2: 32.71)
     - about 1 mW less, to within 0.2 mW of release 1.2
   * - 28 islands of 24 cells beside the named units
     - 1,635 spare cells, 5.5% of synthesis's logic cells
     - about 680 cells, near 2%, with each named unit still in reach of 20 gates and 8 flops

Release 1.4's run record gives the figures that it reached.

Power grid
----------

The grid runs on TopMetal1 and TopMetal2 from a core ring fed by the ten core supply pads, and may cross
the keep-out. Metal1 rails feed the cells, and Metal5 straps cross the SRAMs' Metal4 supply pins.
Signals use Metal1 to Metal5 only.

The core ring's VDD and VSS rings are 10 um wide on TopMetal1 and TopMetal2 and stand 5 um apart, the
inner one 5 um outside the core, so the ring takes 30 of the 45 um outside the core. The kit's layout
rules recommend 5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um (TM2.bR),
and the ring's sides run the core's whole length. ``make wide-space`` checks that space on the final
GDS, since the kit's deck does not measure two wide lines against each other.

The requirement limits static IR drop to 2% per rail at 1.25 times full-load power. Drop scales with
current, so the limit at full-load power is 2% / 1.25 = 1.6% per rail, 19.2 mV at 1.2 V for VDD and for
VSS. The die is one level, so it takes the whole budget. The SRAM currents come from the kit's typical
Liberty, so the IR figures are estimates.


Protocol models
===============

The message protocol and the state pipeline are model-checked in Murphi, and the link's initialisation
follows the protocol model. ``make model`` runs both (outside CI). Each model has ghost state that checks
its own results, and the model checker also flags any state from which nothing can move before the
workload is done.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Model
     - What it covers
     - What it checks
   * - ``model/protocol.m``
     - the head engine, both framers with a wire each way that loses or corrupts frames, and the far
       engine, for one device with a bulk OUT and a bulk IN endpoint
     - one holder per slot (credits, frames and results add up to each pool), delivered payload and order
       (packets numbered and checked at the device and the host), no frame of an earlier incarnation
       delivered, no message that a state does not expect, no deadlock, and replay and initialisation
       that each make progress after at most as many timeouts as there were faults
   * - ``model/pipeline.m``
     - the state SRAM port cycle by cycle with tokens, link updates, register writes and register reads
       on two entries in every order and cycle
     - no write lost, every token answered from the current word, every register read current

The protocol model runs four scenarios, each with its own start and budget, so their state spaces add up
instead of multiplying. All but the die reset start with the link up:

.. list-table::
   :header-rows: 1

   * - Scenario
     - OUT packets
     - IN packets
     - Frame faults
     - Event
   * - lossy link
     - 2
     - 2
     - 2
     - none
   * - die reset
     - 2
     - 1
     - 1
     - either die resets once, in the first round or in traffic (this one starts with both dies fresh)
   * - link reset
     - 2
     - 1
     - 1
     - either die's link resets once, in traffic
   * - control and unplug
     - 2
     - 1
     - 1
     - a toggle-resetting SETUP, and the device unplugged once

The models are cut down to run within five minutes, and they leave out:

* sequence numbers are modulo 3 with a window of 2 (the chip's are 8 bits), pools have 2 slots,
  the head's data queue and the far IN queue 1 entry, and each wire holds 2 frames,
* the round tag is 2 bits as in the RTL, but the model allows at most 8 rounds in a run,
* two events in one run (a die reset during a link reset, an unplug during a restart),
* split transactions, STALL, markers, register messages and the per-SETUP flush of IN data, which the
  testbench covers,
* a frame that the receiver drops because the previous delivery still waits for its consumer (the
  model's receiver always takes a frame in order), which the testbench covers,
* timing: a timer fires only when everything on the wires has arrived or been lost, and INITs repeat at
  most one at a time per side, which holds because the INIT interval and the replay timer are far longer
  than a frame's flight,
* in the pipeline model, the hot fields, which only the same read-modify-write unit writes and the token
  reads at edge 1.

Results of the last run (4 threads):

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - protocol
     - 10,751,399
     - 36,592,474
     - 98 s
     - no error found
   * - pipeline
     - 932,314
     - 2,157,208
     - 2 s
     - no error found

What the models found, and what was decided
-------------------------------------------

The first versions of the initialisation failed in the model, and the exchange above is the one that
passed. Each of the following cases was shown by a counterexample on a model with the rule removed, and
each is listed as a case for the testbench.

* In an early version, a framer that accepted any done INIT echoing its tag completed against an answer
  the peer still owed from before a die reset, so one die restarted and the other did not, and a frame
  of the old incarnation was delivered. The die reset must therefore outlast every frame and answer in
  flight. With that rule the current model no longer fails without the check that a done INIT comes
  from the peer round already recorded. The check stays as a guard against a shorter reset.
* With the restart decided by the die's own fresh flag alone, a die reset during the first round left
  the other die resuming while the reset die restarted. The restart flag is therefore passed on through
  every INIT of the round.
* With an up framer ignoring a new round of its peer, or not answering a repeated done INIT, or with an
  INIT that leaves a framer in its round going unanswered, the other framer repeated INIT for ever. Each
  of these is answered, so either side's timer is enough to finish the round.
* Keeping the done flag once set, instead of taking it from each new INIT of the peer's round, made the
  two framers exchange INITs without end after a die reset.
* Storing a frame's acknowledgement when it is first built let a replayed frame, after the sequence
  numbers wrapped, acknowledge frames the peer never received. The acknowledgement is filled in at each
  transmission.
* Frames taken while a framer is still in its round reached an engine that had just been reset. Only
  INIT frames are used until the link is up.
* ACK and NAK frames that needed replay space deadlocked both framers when both windows were full. They
  are never stored and always allowed (design review, S3).
* A toggle-resetting SETUP that went ahead of queued OUT data, at the head or at the far end, reached
  the device before that data (design review, S1).
* Dropping a dead endpoint's packets without MSG_RESULT, or restarting a framer without restarting its
  engine, broke the slot count (design review, S5).

In the pipeline model, letting an update start on the token's entry inside its window, answering the
token from the captured word without the bypass, choosing the token's bypass without looking at a load
in the same cycle, and keeping the newest-value register when the token writes back its entry each lost
a write or answered from a stale word. The update unit's own bypass never changed a result, because the
unit starts only when no write is pending and never on the token's entry inside its window.

The second review
-----------------

The six cases of the second review (design review, S1 to S6) are settled in the rules above: S1, S2 and
S4 under Transaction rules, S3 under Link, S5 under Transaction rules and Flow control, and S6 under
Resets.
