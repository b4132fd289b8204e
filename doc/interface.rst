=======================
Tortona-UTP interface
=======================

Seen from its pins, a Tortona-UTP die is a UTMI+ link layer toward its PHY, a framed DDR link toward its
serializer and an SPI register slave toward the head unit's microcontroller. Every rule below holds in
both roles unless a role is named. Wherever two requests can meet on one address or resource, the outcome
is given, or that their order is free. The design itself is described in the Tortona-UTP specification.

Top ports
=========

Every signal passes a pad of the IHP SG13G2 I/O library. Outputs and the bidirectional UTMI bus drive
16 mA, ``spi_miso`` and ``irq_n`` drive 4 mA. Times are at the pins: an input delay is the latest time
after the clock edge at which the board may still change the input (the earliest is 0), and an output
delay is the part of the period that the board takes after the chip's output.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 16 46

   * - Port
     - Dir
     - Side
     - Clock
     - Timing and behaviour
   * - ``utmi_data[15:0]``
     - inout
     - north
     - ``utmi_clk``
     - input delay 14 ns, output delay 15 ns; the chip drives the bus exactly while its
       ``utmi_txvalid`` flop is 1, else the PHY drives it
   * - ``utmi_validh``
     - inout
     - north
     - ``utmi_clk``
     - as ``utmi_data``; 1 when ``utmi_data[15:8]`` holds a byte
   * - ``utmi_clk``
     - in
     - west
     - own
     - 30 MHz from the PHY, may stop in suspend
   * - ``utmi_txvalid``
     - out
     - west
     - ``utmi_clk``
     - output delay 15 ns, from a flop
   * - ``utmi_txready``, ``utmi_rxvalid``, ``utmi_rxactive``, ``utmi_rxerror``
     - in
     - west
     - ``utmi_clk``
     - input delay 14 ns, registered at the pins
   * - ``utmi_linestate[1:0]``
     - in
     - west
     - ``utmi_clk`` and none
     - registered on ``utmi_clk`` and also synchronized into the core; 00 SE0, 01 J, 10 K
   * - ``utmi_opmode[1:0]``, ``utmi_xcvrselect[1:0]``, ``utmi_termselect``
     - out
     - west
     - ``utmi_clk``
     - output delay 15 ns, from flops (values in `Line states`_)
   * - ``utmi_dppulldown``, ``utmi_dmpulldown``
     - out
     - west
     - ``utmi_clk``
     - 1 in the far role, 0 at the head
   * - ``utmi_suspendm``, ``utmi_reset``
     - out
     - west
     - none
     - from core flops, within one core period; ``utmi_reset`` is 1 while the core is in reset and then
       follows CONTROL.utmi_reset
   * - ``utmi_hostdisconnect``
     - in
     - west
     - none
     - synchronized
   * - ``link_rx_clk``
     - in
     - east
     - own
     - 50 MHz from the serializer, forwarded with the receive data
   * - ``link_rx_data[7:0]``, ``link_rx_ctl``
     - in
     - east
     - ``link_rx_clk``
     - input delay 4.0 ns against each edge; scan inputs in shift mode
   * - ``link_tx_clk``
     - out
     - east
     - ``link_rx_clk``
     - forwarded clock, same frequency, keeps running through a link reset
   * - ``link_tx_data[7:0]``, ``link_tx_ctl``
     - out
     - east
     - ``link_tx_clk``
     - output delay 4.0 ns against each edge; 0 during a link reset; scan outputs in shift mode
   * - ``link_lock``
     - in
     - east
     - none
     - synchronized; low holds the link domain in reset
   * - ``core_clk``
     - in
     - south
     - own
     - 115 MHz
   * - ``rst_n``
     - in
     - south
     - none
     - active low, asserts asynchronously, released through a synchronizer in each domain
   * - ``role_strap``
     - in
     - south
     - none
     - sampled in the first core cycles after reset; 0 head, 1 far end
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - south
     - none
     - sampled at 115 MHz through synchronizers; ignored at the far die
   * - ``spi_miso``
     - out
     - south
     - none
     - from a core flop; 0 while ``spi_cs_n`` is high and outside the data phase of a read
   * - ``irq_n``
     - out
     - south
     - none
     - active low, from a core flop, 2 core cycles after the event
   * - ``test_mode``, ``scan_en``
     - in
     - south
     - none
     - both 0 in ``func``, both 1 in ``shift``; change only between modes

Every output is specified into the board load given in the integration notes. In ``shift`` every port
times at 10 ns input and output delay against its 25 MHz clock.


UTMI bus
========

The chip follows the UTMI+ 16-bit bidirectional bus. All UTMI inputs are registered at the pins on the
free-running ``utmi_clk`` and every UTMI output comes from a flop.

Receive
-------

* The PID is in ``[7:0]`` of the first word. Bytes come in pairs, and only the last word of a packet may
  have ``utmi_validh`` at 0.
* ``utmi_rxactive`` must be low for at least one clock between packets, and the first ``utmi_rxvalid`` of
  the next packet must come 2 or more clocks after it fell.
* A packet whose PID check fails is ignored whole and counted in STAT_TOKEN_ERRORS.
* A token (OUT, IN, SETUP, PING, SOF) must be exactly 3 bytes and a SPLIT exactly 4. A token or split with
  a bad CRC5, ``utmi_rxerror`` or another length is dropped and counted in STAT_TOKEN_ERRORS. A token
  whose ``utmi_rxerror`` comes in the clock after its last word is answered and not counted, because the
  token entry is written before ``utmi_rxactive`` falls. A handshake of another length than 1 byte is
  ignored.
* A data packet with at least 2 bytes after the PID and a bad CRC16 is counted in STAT_CRC_ERRORS.

Transmit and armed handshakes
-----------------------------

* The chip transmits only while the registered ``utmi_rxactive`` is 0. A word is taken when
  ``utmi_txready`` is 1 at a rising edge, and the next word is on the bus in the following clock.
  ``utmi_txvalid`` is low for at least one clock between packets.
* TOKEN, SOF and SPLIT entries get CRC5 appended. A data packet's CRC16 is the one carried in its
  DATA_END entry, appended unchanged. A handshake is one word with ``utmi_validh`` 0.
* If the PHY takes a word and the next is not there, ``utmi_txvalid`` drops and the rest of the packet
  is discarded, so the receiver sees a bad CRC16.
* An ARM stores a handshake PID. Any received packet with a token-class PID (good or bad CRC5) clears it,
  and so does DISARM. A data packet with a good CRC16 and no error, while armed, sends the armed PID and
  uses the arm up. The ``utmi_txvalid`` register rises for it at the third rising edge of ``utmi_clk`` at
  which ``utmi_rxactive`` is 0 at the pins. An ARM that arrives within 3 UTMI clocks after such a packet
  ended is sent at once. After a bad CRC16 nothing is sent and the arm stays until the next token.
* A TOKEN or DATA_END entry with [23] set awaits an answer. Counting the rising edge of ``utmi_clk`` at
  which the ``utmi_txvalid`` register falls at the end of that packet as edge 0, the UTMI port writes a
  NO_ANSWER entry if its ``utmi_rxactive`` input register has not been 1 at any edge up to and including
  edge RESPONSE_CLOCKS = 55. A packet that starts later is not passed to the core. `Response timeout`_
  derives the figure.


UTMI entries
============

The UTMI crossings carry 27-bit entries (``utmi_entry_t``): ``kind[2:0]`` and ``data[23:0]``. A data
packet in either direction is DATA_START, zero or more DATA_WORD, and DATA_END, with no other entry in
between.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Kind
     - Code
     - Data, receive (PHY to core)
   * - UTMI_TOKEN
     - 0
     - [3:0] PID (OUT, IN, SETUP, PING), [10:4] address, [14:11] endpoint; written one UTMI clock after
       the last word is registered, without waiting for ``utmi_rxactive`` to fall
   * - UTMI_SOF
     - 1
     - [3:0] PID, [14:4] frame number
   * - UTMI_SPLIT
     - 2
     - [3:0] PID, [10:4] hub address, [11] SC (0 start, 1 complete), [18:12] port, [19] S, [20] E/U,
       [22:21] ET (0 control, 1 isochronous, 2 bulk, 3 interrupt); the token that follows comes as its own
       entry
   * - UTMI_DATA_START
     - 3
     - [3:0] data PID
   * - UTMI_DATA_WORD
     - 4
     - [15:0] two payload bytes, the first in [7:0]; [16] 1 when [15:8] is valid, 0 only in the last word
   * - UTMI_DATA_END
     - 5
     - [15:0] CRC16 field as received, first byte in [7:0]; [16] CRC good (residual 0x800D and at least
       2 bytes after the PID); [17] error (``utmi_rxerror``, fewer than 2 bytes, an entry lost to a full
       crossing, or a word with ``utmi_validh`` 0 that was not last). Payload words carry no CRC bytes.
   * - UTMI_HANDSHAKE
     - 6
     - [3:0] PID (ACK, NAK, STALL, NYET, ERR)
   * - UTMI_CONTROL
     - 7
     - [3:0] NO_ANSWER (3): no packet started within RESPONSE_CLOCKS after a packet that awaited an
       answer (far die only)

In the transmit direction (core to PHY) the same kinds carry the same fields, with these differences:
DATA_END [15:0] is the CRC16 to append, [23] of TOKEN and DATA_END asks the UTMI port to time the answer,
and UTMI_CONTROL (code 7) carries [3:0] a command, either ARM (1, [7:4] the PID to send after the next
good data packet) or DISARM (2). A receive entry that finds the
crossing full is dropped and the packet's DATA_END gets the error bit. If DATA_START was dropped, no
entry of that packet is written.


Line states
===========

CHIRP_TIME is the chirp unit in core cycles. The UTMI port counts one unit as CHIRP_TIME / 4 UTMI clocks
(50.0 us at the default). You may write CHIRP_TIME only while USB is detached, because the UTMI domain
reads it without a synchronizer.

The core times line states, idle time and chirp units in ticks of four core cycles (34.8 ns). Each
interval ends at the first tick by which it has surely passed, so it is never shorter than its value in
core cycles. A line state counts once it has held for (CHIRP_TIME / 16 + 6) / 4 ticks, rounded down, which
is CHIRP_TIME / 16 to CHIRP_TIME / 16 + 6 core cycles. Idle time reaches SUSPEND_TIME after
(SUSPEND_TIME + 6) / 4 ticks in the same way. The first chirp unit after a state change lasts
CHIRP_TIME + 1 to CHIRP_TIME + 4 core cycles, and each later unit lasts CHIRP_TIME rounded up to whole
ticks, which is exact when CHIRP_TIME is a multiple of 4, as the default is. The table gives each
duration at the default values beside its limit in the Universal Serial Bus Specification, Revision 2.0,
section 7.1.7 and Tables 7-13 and 7-14. At the defaults the tick adds at most 6 core cycles (52 ns) to any
of them.

The far die times a disconnect with a threshold of its own, which no register changes: SE0 at full speed
or in suspend, or ``utmi_hostdisconnect`` at high speed, is declared a disconnect once it has held for
DISCONNECT_TICKS = 64 ticks. That is 253 to 256 core cycles after the line state reaches the core, and
2.22 to 2.27 us after it changes at the pin with the input synchronizer and the event register, inside
the 2.0 to 2.5 us of USB 2.0 section 7.1.7.3 (TDDIS) at every value of CHIRP_TIME and SUSPEND_TIME. The
head's bus reset threshold stays at CHIRP_TIME / 16.

.. list-table::
   :header-rows: 1

   * - Duration
     - Value
     - At the default
     - USB 2.0
   * - reset seen by the head (SE0 held)
     - CHIRP_TIME / 16 core cycles
     - 377 to 380 core cycles (3.28 to 3.30 us)
     - SE0 of at least 2.5 us is a reset
   * - device chirp K (head)
     - 40 units
     - 2.0 ms
     - at least 1.0 ms, ended within 7.0 ms of the reset's start
   * - wait for the host's K-J-K-J-K-J (head); each K or J counts once held unit / 16 UTMI clocks
     - 40 units
     - 2.0 ms
     - each chirp detected after 2.5 us; the host's chirps last 40 to 60 us
   * - host reset, SE0 and chirps (far)
     - 220 units from its start
     - 11.0 ms
     - reset at least 10 ms
   * - host chirp K or J (far), data 0x0000 or 0xFFFF, the first K included
     - 1 unit each
     - 50.0 us
     - 40 to 60 us (TDCHBIT)
   * - SE0 after the last host chirp (far), to the end of the reset
     - 4 units
     - 200.0 us
     - 100 to 500 us (TDCHSE0)
   * - suspend (far): bus idle at high speed before SE0 counts as a disconnect
     - 64 units
     - 3.34 ms
     - a high-speed device reverts to full speed within 3.0 to 3.125 ms of idle (TWTREV)
   * - full-speed revert before deciding suspend or reset (head)
     - 4 units after SUSPEND_TIME without activity
     - revert after 3.000 ms, decision 208.7 us later
     - revert after 3.0 to 3.125 ms, line sampled 100 to 875 us later
   * - remote wake K (head)
     - 40 units
     - 2.0 ms
     - 1 to 15 ms
   * - resume K (far), after BUS_RESUME or its device's remote wake
     - 420 units
     - 21.0 ms
     - at least 20 ms (TDRSMDN)
   * - device's remote wake K (far, suspended) to the far die's own resume K
     - K held CHIRP_TIME / 16, then the PHY clock's restart and 7 ``utmi_clk`` edges
     - 3.3 us and the PHY's restart
     - within 1 ms (TURSM)
   * - recovery after the far bus's reset or resume, SOF only, no transaction
     - 200 units from the reset's or resume's end
     - 10.4 ms
     - at least 10 ms (TRSTRCY, TRSMRCY)
   * - device connect debounce (far, J held)
     - 2000 units
     - 104.3 ms
     - at least 100 ms
   * - disconnect (far): SE0 held at full speed or in suspend; ``utmi_hostdisconnect`` at high speed
     - 64 ticks
     - 255 to 261 core cycles from the pin (2.22 to 2.27 us)
     - 2.0 to 2.5 us
   * - detach time (head): detached in a row before attaching after a link restart
     - 63 units
     - 3.29 ms
     - none (the project's own)

.. list-table::
   :header-rows: 1

   * - Port state
     - opmode
     - xcvrselect
     - termselect
     - txvalid
   * - head detached (CONTROL.usb_attach 0), and after reset
     - 01
     - 01
     - 0
     - 0
   * - full speed, and the full-speed revert
     - 00
     - 01
     - 1
     - 0
   * - device chirp K
     - 10
     - 00
     - 1
     - 1, data 0x0000
   * - waiting for host chirps
     - 10
     - 00
     - 1
     - 0
   * - high speed
     - 00
     - 00
     - 0
     - packets
   * - wake (head remote wake, far resume)
     - 10
     - 01
     - 1
     - 1, data 0x0000
   * - far host reset, waiting for the device chirp
     - 10
     - 00
     - 0
     - 0
   * - far host chirps
     - 10
     - 00
     - 0
     - 1, 0x0000 or 0xFFFF by unit

From a disconnect to its next bus reset, the far die keeps its port in the full-speed state of the table
above (termselect 1 with both pull-downs on, the full-speed host terminations), so that a device
attached again pulls the line to J and is debounced as at power-up.

The head attaches when CONTROL.usb_attach is 1 and takes no bus reset before the line has shown J once.
It stays detached while the far die last reported BUS_DISCONNECT, and after each link restart it stays
detached until it has been detached for 63 chirp units in a row (the detach time). SUSPEND_TIME is the
time without receive activity after which the head checks for suspend or reset. At high speed the line
must also show SE0 (squelch) all that time, so that the host's chirps, which go on to the end of its bus
reset after the head has entered high speed, count as activity.


Link wire
=========

Each direction carries ``data[7:0]`` and ``ctl`` on both edges of the link clock. A rising-edge byte is
launched with the rising edge, held while the clock is high and sampled by the receiver on the following
falling edge. A falling-edge byte is sampled likewise on the next rising edge. A 32-bit word is four bytes:
byte 0 (``word[7:0]``) and byte 2 on rising edges, bytes 1 and 3 on falling edges.

* ``ctl`` is 1 on every byte of every frame word and 0 on idle bytes, whose data is 0x00.
* A frame starts with the first word whose bytes all have ``ctl`` 1 after idle, and ``ctl`` rises on a
  rising-edge byte. Frames are separated by at least one idle word, and a frame is sent without idle
  words inside.
* A word is complete only when all four bytes carry ``ctl`` 1. The first word boundary with ``ctl`` 0 ends
  the frame. If ``ctl`` drops inside a word, that word is dropped and the frame ends short.
* A frame already under way when the link side leaves reset is dropped and counted as damaged.
* The transmitter sends one word every two link cycles and idle words whenever nothing is sent.


Link frames
===========

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Content
   * - 0
     - [31:28] type, [27:20] sequence number (0 in unsequenced frames), [19:12] ack_next (the sender's
       next expected sequence number, filled in at each transmission), [11:0] type-specific
   * - 1
     - type-specific
   * - 2 and on
     - payload words (DATA: ceil(length / 4) words, bytes little-endian, byte 0 in [7:0]; MESSAGE: 0 or 1
       word)
   * - last
     - CRC-32 (IEEE 802.3: reflected polynomial 0xEDB88320, initial value 0xFFFFFFFF, final XOR
       0xFFFFFFFF) over the bytes of all earlier words in wire order, its low byte first

.. list-table::
   :header-rows: 1
   :widths: 14 8 14 64

   * - Type
     - Code
     - Sequenced
     - Fields
   * - INIT
     - 0
     - no
     - word0 [0] restart, [1] up, [2] done, [3] echo valid, [5:4] tag, [7:6] echo, [11:8] 0; word 1 = 0
   * - ACK
     - 1
     - no
     - word0 [11:0] = 0; word 1 = 0; acknowledges every frame before ack_next
   * - NAK
     - 2
     - no
     - as ACK; asks the peer to replay from ack_next
   * - DATA
     - 3
     - yes
     - word0 [3:0] PID, [5:4] class (0 data, 2 control), [11:6] = 0; word 1 = {CRC16[15:0], key[5:0],
       length[9:0]}; payload = the packet without its CRC16. The PID is the packet's data PID, SETUP for a
       SETUP's data. Class is 2 for every frame of a control entry from the head and 0 for every frame from
       the far die.
   * - MESSAGE
     - 4
     - yes
     - word0 [11:4] code, [3] has payload word, [2:0] = 0; word 1 argument; optional payload word

A received frame is damaged if its CRC-32 fails, its type is above 4, a DATA length is above 512, its
word count is not 3 plus its payload words, it is one word long, or it is cut by a new start. A damaged
frame is dropped and counted in STAT_LINK_CRC_ERRORS.

Sending and receiving
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Rule
   * - order on the wire
     - at each frame boundary: INIT, NAK, ACK, then stored frames in sequence order
   * - intake
     - messages ahead of data frames, the engine's and the registers' messages in turn; a frame is taken
       only while the link is up, fewer than 127 frames are unacknowledged and it fits into the replay
       SRAM beside the unacknowledged frames
   * - ACK
     - owed after a frame is taken in order; sent when 32 words have arrived since the last frame that
       carried ack_next, or 230 core cycles (2 us) after it became owed, and at once after a duplicate;
       every frame sent also acknowledges
   * - NAK
     - on a damaged frame or a sequence gap while the link is up, once per episode; a frame taken in
       order ends the episode and drops a NAK not yet sent; a duplicate is dropped and answered with an
       ACK
   * - replay
     - on a NAK whose ack_next lies between the last acknowledgement and the next sequence number, on a
       resume, and after 2,300 core cycles (20 us) without acknowledgement progress while frames are
       unacknowledged; sending restarts at the oldest unacknowledged frame once the frame on the wire has
       ended; STAT_LINK_REPLAYS counts replays that resend at least one frame
   * - delivery
     - a taken frame waits in the receiver's delivery registers until its consumer takes it (a register
       reply, for instance, waits for replay space); a sequenced frame that ends while a delivery waits is
       dropped without ACK or NAK and comes again in the peer's replay; ACK, NAK and INIT frames and the
       acknowledgement of every good frame are always taken
   * - link not up
     - only INIT frames are used; other good frames are dropped without ACK or NAK

Initialisation
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Event
     - Rule
   * - round start
     - when the link domain leaves reset (also after the die's reset) and when an INIT with done 0
       arrives while the link is up; the round takes the next tag (from 0 at reset, so the first round
       uses 1) and forgets the peer's tag, done and the peer's restart flag
   * - INIT while not up
     - sent at the start of the round and 1,178 core cycles (256 link words) after each INIT: tag; echo =
       the peer's tag once known; done = an INIT of the peer's round has echoed this tag; up 0; restart =
       own fresh flag or any restart flag taken from the peer this round
   * - INIT with done 0 taken while not up
     - record the peer's tag and ack_next; done = (its echo equals our tag); take its restart flag
   * - completion
     - an INIT with done 1 whose echo equals our tag and whose tag equals the recorded peer tag; if it had
       up 0, a reply follows at once with up 1, done 1 and restart = the round's decision
   * - up, INIT with done 1, up 0, matching echo and tag
     - answered with a reply; frames up to its ack_next are freed and the rest replayed
   * - up, other INITs
     - an INIT with done 0 starts a new round; any other is ignored
   * - restart
     - if own fresh or any restart flag taken this round is 1: sequence and expected sequence 0, replay
       SRAM emptied, ``link_restart`` for one cycle when the link comes up, engines flush and return all
       credits
   * - resume
     - otherwise: free own frames up to the completing INIT's ack_next and replay the rest; the expected
       sequence number stays

The fresh flag is set by the die's reset and by memory BIST, and cleared when the link comes up.


Link messages
=============

.. list-table::
   :header-rows: 1
   :widths: 22 10 28 12 28

   * - Code
     - Direction
     - Word 1
     - Payload
     - Meaning
   * - MSG_REG_WRITE 0x10
     - head to far
     - [15:0] register address
     - data
     - write a far register
   * - MSG_REG_READ 0x11
     - head to far
     - [15:0] address
     - none
     - read a far register
   * - MSG_REG_DATA 0x12
     - far to head
     - [15:0] address
     - data
     - read reply
   * - MSG_IN_FREE 0x20
     - head to far
     - [5:0] key
     - none
     - the head freed one IN packet of the entry (host ACK, flush or dropped late frame); returns one head
       IN credit and lowers the entry's outstanding count
   * - MSG_ENDPOINT_FLUSH 0x21
     - head to far
     - [5:0] key, [8] reset toggle, [15:9] flush number
     - none
     - deliver the entry's earlier OUT packets first (a control entry's too), discard its queued IN data
       and answer with a marker; with the reset bit, then clear toggle and halt
   * - MSG_BUS_EVENT 0x30
     - both
     - [3:0] event
     - none
     - 1 bus reset, 2 suspend, 3 resume, 4 disconnect, 5 connect, 6 remote wake; events that wait for
       the link leave in the order they happened, and one seen again while it waits moves behind the
       others
   * - MSG_RESULT 0x40
     - far to head
     - [3:0] PID (ACK, NAK, STALL, ERR), [9:4] key
     - none
     - final outcome of a forwarded OUT or SETUP packet; returns one OUT credit (control credit for a
       control entry); NAK means dropped without delivery
   * - MSG_SPLIT_RESULT 0x41
     - far to head
     - [3:0] PID (ACK, NAK, NYET, STALL, ERR), [9:4] key
     - none
     - the hub's answer to an IN complete-split, whose data comes as a DATA frame; a split OUT's outcome
       comes as MSG_RESULT

The far end also sends markers in order with the IN data of an entry, each using one head IN credit and
freed with MSG_IN_FREE. A marker is a DATA frame with length 0 and CRC16 0. PID MDATA answers the entry's
MSG_ENDPOINT_FLUSH messages in order, one marker each, PID STALL reports a stalled IN endpoint and PID ERR
an IN endpoint dead after three tries.


SPI
===

SPI runs in mode 0, MSB first, with ``spi_cs_n`` low for one transaction: an 8-bit command ([7] 1 write,
[6] far die, [5:0] ignored), a 16-bit word address and 32 bits of data. For a read the chip drives the
data on ``spi_miso`` during the data phase, the first bit about 3 core cycles after the last address bit
was sampled for local registers and once the endpoint table answers for 0x0100 to 0x01FF. The timing that
the master must meet is in the integration notes.

A far access at the head is sent as MSG_REG_WRITE or MSG_REG_READ. A far write has no completion status.
A far read returns 0 on ``spi_miso``, clears STATUS.far_done, and its MSG_REG_DATA later sets
FAR_READ_DATA, STATUS.far_done and IRQ_STATUS.far_done. The far die takes register messages one at a
time.


Registers
=========

Registers are 32 bits at word addresses. Unknown addresses below 0x0100 read 0, and writes to read-only
registers are ignored. Every register resets to 0 unless a default is given.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Address
     - Name
     - Fields
   * - 0x0000
     - ID
     - 0x54555450, read-only
   * - 0x0001
     - STATUS
     - read-only: [0] role, [1] link_up, [2] bist_busy, [3] bist_done, [4] bist_fail, [5] far_done,
       [6] usb_connected, [7] suspended, [8] high_speed
   * - 0x0002
     - CONTROL
     - [0] usb_attach; [1] utmi_reset (UTMI domain in reset while 1); [2] link_reset (write 1: link
       domain in reset for 64 core cycles, reads 1 while counting); [3] bist_start (write 1, reads 1
       while the start waits for the BIST unit); [7:4] bist_select (0 to 7 banks, 8 state SRAM, 9 replay
       SRAM)
   * - 0x0003
     - IRQ_STATUS
     - write 1 to clear: [0] far_done (MSG_REG_DATA received), [1] bist_done, [2] link_restart, [3] bus
       reset seen (head), [4] suspend seen (head), [5] resume seen in suspend (head, not set by the
       host's resume that follows the head's own remote wake) or remote wake seen (far),
       [6] endpoint_error
   * - 0x0004
     - IRQ_ENABLE
     - same bits; ``irq_n`` is low while any enabled status bit is 1
   * - 0x0005
     - FAR_READ_DATA
     - data of the last far read
   * - 0x0006
     - BIST_RESULT
     - [0] pass (done and not fail), [1] fail, [15:8] first failing address bits [7:0]
   * - 0x0007
     - FRAME_NUMBER
     - [10:0] last SOF frame number
   * - 0x0008
     - CHIRP_TIME
     - [15:0] chirp unit in core cycles, default 6000 (52.2 us)
   * - 0x0009
     - SUSPEND_TIME
     - [19:0] core cycles, default 345000 (3 ms)
   * - 0x0010
     - STAT_TOKENS
     - tokens answered or armed (head; 0 at the far die)
   * - 0x0011
     - STAT_NAKS
     - NAK answers, handshake or armed (head; 0 at the far die)
   * - 0x0012
     - STAT_CRC_ERRORS
     - [15:0] USB data packets with a bad CRC16, saturating
   * - 0x0013
     - STAT_LINK_REPLAYS
     - [15:0] link replays, wrapping
   * - 0x0014
     - STAT_TOKEN_LATENCY_MAX
     - [7:0] largest token-to-answer edge count seen (head), saturating
   * - 0x0015
     - STAT_TOKEN_ERRORS
     - [15:0] packets dropped for a bad PID check, bad CRC5 or wrong token or split length, saturating
   * - 0x0016
     - STAT_LINK_CRC_ERRORS
     - [15:0] damaged link frames (CRC, shape or cut), wrapping

At the far die the same map is reached only by link messages.

Endpoint registers
------------------

Entry ``k`` (0 to ``ENDPOINT_ENTRIES`` - 1, 32 entries in this build) has four registers at
``0x0100 + 4k``. Entries at or above ``ENDPOINT_ENTRIES`` read 0 and ignore writes. Configure the same
entries at both dies, because a flush for an entry that is not valid at the far die is ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Address
     - Name
     - Fields
   * - 0x0100 + 4k
     - EP_MATCH
     - [31] valid, [19:12] interface (the bInterfaceNumber of the endpoint's interface, 0 for endpoint
       0), [11] direction (1 IN), [10:7] endpoint, [6:0] address. A write also clears halt, toggle and dead
       and arms polling for a valid IN entry that is not control; the queue is untouched, so reconfigure
       only idle entries. SET_INTERFACE flushes the entries of the interface in wIndex, with the reset bit.
   * - 0x0101 + 4k
     - EP_CONFIG
     - [9:0] max packet, [11:10] kind (0 control, 1 isochronous, 2 bulk, 3 interrupt), [13:12] prefetch
       limit (0 means 2), [20:14] hub address, [27:21] hub port, [28] split. A write clears dead.
   * - 0x0102 + 4k
     - EP_STATE
     - [0] toggle, [1] halt, [2] dead (writable); [5:3] queue count, 0 to 4 (read-only)
   * - 0x0103 + 4k
     - EP_STATS
     - [7:0] packets passed on by this die, wrapping, read-only: at the head, IN data packets sent to
       the host (a resend counts again) and OUT packets forwarded; at the far end, OUT packets the device
       took and IN packets taken from it

A control entry matches both directions of its endpoint. Two valid entries that match the same token are
a configuration error: the key is then the OR of both indexes. A token that matches no entry is not
answered. The state word of each entry is laid out as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [28:0]
     - EP_CONFIG as written
   * - [31:29]
     - queue count
   * - [49:32]
     - three queued slots after the head slot (head, control entry: the stored SETUP's CRC16 in [47:32])
   * - [52:50]
     - answer (head: kept split answer; far: [51:50] tries, [52] control IN outstanding)
   * - [54:53]
     - flushes (head: waiting for their marker; far: requested, not yet done)
   * - [55]
     - reset toggle (far)
   * - [63:56]
     - statistics


Head answers
============

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Token
     - Answer
   * - IN
     - the head slot's packet with the entry's toggle, also when halted; NAK with an empty queue; STALL at
       a STALL marker, or when halted with an empty queue; none when dead. The slot stays until the host's
       ACK (the next receive entry after the packet is a HANDSHAKE ACK), which pops the queue, flips the
       toggle and sends MSG_IN_FREE; anything else leaves the packet for a resend with the same toggle.
   * - OUT
     - armed ACK when there is room (far credit, free local slot, entry queue below 4, data-frame queue
       below 7), armed NYET when the packet takes the last of any of these, armed NAK otherwise; STALL
       when halted; none when dead. The entry queue counts the entry's packets from the armed answer to
       their MSG_RESULT. A bad CRC16, an error, a packet over 512 bytes or a missing data packet gives the
       reservation back.
   * - PING
     - ACK, NAK or STALL by the OUT test
   * - SETUP
     - armed ACK unless no entry matches or the entry is dead
   * - start-split, bulk or control
     - armed ACK (data stored and forwarded); NAK without room; ACK with the data dropped when halted or
       dead, and when halted the kept answer becomes STALL. A SETUP is stored and forwarded whatever the
       room or halt, and dropped only when the entry is dead.
   * - start-split, periodic
     - no handshake; without room the data is dropped and the kept answer becomes NAK
   * - complete-split, OUT or SETUP
     - the kept answer (ACK, NAK, STALL, ERR), cleared when given; NYET while none; ERR when dead
   * - complete-split, IN
     - queued data, also when halted (no host handshake follows); STALL at a STALL marker, or when halted
       with an empty queue; ERR when the far end reported ERR or the entry is dead; NAK when empty

The far end sends each OUT or SETUP packet with the PID from its descriptor and the stored CRC16, retries
on NAK at the entry's next turn, and takes NYET as ACK. It marks each IN token, each complete-split
token and each OUT or SETUP data packet as awaiting an answer, except a periodic start-split, and takes
NO_ANSWER as a failed try. An answer that the UTMI port takes but passes nothing of (a bad PID, a
handshake of another length) gets no NO_ANSWER, so 400 core cycles (3.48 us) after the marked packet was
queued with neither an answer nor NO_ANSWER also count as a failed try. The third failed try in a row
makes the entry dead. A halted entry's queued packets are answered with MSG_RESULT STALL, except a
control entry's SETUP, which is sent to the device and ends the halt when the device acknowledges it. A DATA frame for an entry that is not valid or whose queue is
full is returned at once with MSG_RESULT NAK. A device packet over 512 bytes is disarmed and counts as a
failed try.


Response timeout
----------------

A high-speed host must time out no earlier than 736 and no later than 816 bit times after the end of its
packet, both measured at its connector (USB 2.0 sections 7.1.19.1 and 7.1.19.2). The far die counts at its
UTMI port, so the PHY's pipeline delays lie between its count and the bus. The die requires of the PHY
the high-speed pipeline delays below, in bit times of 2.083 ns (one UTMI clock is 16). Check them against
the PHY's data sheet, since the timeout holds only for a PHY within them.

.. list-table::
   :header-rows: 1

   * - PHY delay
     - From
     - To
     - Bit times
   * - transmit end, ``TE``
     - the edge at which the PHY samples ``utmi_txvalid`` low
     - the end of the EOP at the connector
     - 16 to 40 (2 to 5 clocks of 60 MHz)
   * - receive start, ``RS``
     - the start of SYNC at the connector
     - the edge at which the PHY drives ``utmi_rxactive`` high
     - 24 to 64 (3 to 8 clocks of 60 MHz)

The PHY samples the falling ``utmi_txvalid`` at edge 1, and the die's input register takes
``utmi_rxactive`` one edge after the PHY drives it. An answer whose SYNC starts ``g`` bit times after the
EOP is therefore seen by edge ``N`` when 16 + ``TE`` + ``g`` + ``RS`` <= 16 (``N`` - 1), that is when
``g`` <= 16 (``N`` - 2) - ``TE`` - ``RS``. Every PHY within the bounds must see an answer at 736 bit times,
so 16 (``N`` - 2) >= 736 + 40 + 64, and ``N`` = RESPONSE_CLOCKS = 55:

.. list-table::
   :header-rows: 1

   * - PHY
     - Last answer taken
     - USB 2.0
   * - fastest (``TE`` 16, ``RS`` 24)
     - 808 bit times (1.683 us)
     - time-out within 736 to 816 bit times
   * - slowest (``TE`` 40, ``RS`` 64)
     - 744 bit times (1.550 us)
     - time-out within 736 to 816 bit times

The far die serves only high speed on its bus: full- and low-speed devices sit behind a high-speed hub,
whose split transactions are timed at high speed, so no full-speed window applies.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - token and a link update or register access on one endpoint entry
     - An update or register access that has not started waits while a token owns the entry (from its
       read request to its write-back). One that started before the token's read is taken into the word
       the token answers from, and the token's write-back includes it and cancels its own pending write.
       Register reads return the newest value. No write is lost in either order.
   * - link update and register access
     - They take turns on the one read-modify-write unit. On one entry each sees the other's result in
       the order they start; between different entries the order is free.
   * - EP_STATE write and a token in flight
     - The token is answered from the hot fields registered at its match; the write takes effect for the
       next token.
   * - two reads or two writes on the packet buffer in one cycle
     - The token path's read (port 0) always wins and the framer's read waits a cycle. Writes of the UTMI
       and link sides take turns. A framer read and a write to the same bank take turns too, the read
       first after reset. A waiting request repeats until granted and is never lost. The order shows at
       the pins only as a frame starting one link word later, and no rule of this interface depends on
       it.
   * - a crossing and a reset of either side
     - The crossing's entries are lost. A side shows no ready or valid while it is in reset, and stops
       within three of its own clock edges after the other side enters reset, showing in that time only
       words written before the reset. A lost token or packet is retried by USB,
       a lost link frame by the replay.
   * - SPI and memory BIST
     - A start is taken only offline: CONTROL written with usb_attach 0, link_reset 1 and bist_start 1
       together (or bist_start within 64 core cycles of link_reset), BIST idle and bist_select at most
       9; otherwise it is refused and no status bit changes. While BIST runs the link stays in reset.
       Other SPI accesses go on; endpoint registers read back meaningless values while the state SRAM is
       under test, and the table must be configured again after BIST.
   * - a DATA frame and a full buffer
     - Cannot meet: every DATA frame uses a credit granted by the receiver. Should no slot be granted, the
       frame is dropped without a NAK and the replay brings it back.
   * - OUT or SETUP data and the far end's last credit
     - The head NAKs OUT (NAKs PING) of the entry until a MSG_RESULT returns a credit. A SETUP is never
       refused: it goes to the entry's word of slot 63, and a newer SETUP of the entry overwrites an older
       one that has not been sent.
   * - a toggle-resetting SETUP and earlier OUT data
     - The head holds the SETUP until no OUT data frame is queued; the far end delivers the entry's earlier
       OUT packets (drops them if halted or dead) before it resets the toggle. OUT to the control entry is
       NAKed while its SETUP waits.
   * - a new SETUP and IN data of the previous control transfer
     - The SETUP discards the entry's queued IN data at both dies. Until the far end's flush marker has
       arrived the head drops every IN frame of the entry, and a MSG_RESULT or MSG_SPLIT_RESULT of the
       entry returns its credit but sets neither halt nor dead and leaves the kept split answer alone,
       since it belongs to the ended transfer. The far end sends the SETUP to the device, or answers it
       with ERR when the entry is dead, only once the marker has left its frame queue for the link. Every
       result of the new transfer therefore reaches the head after the marker and takes effect.
   * - a register message and a link restart
     - Unacknowledged messages are emptied with the replay SRAM, so a far write may be lost and a far
       read may never complete. Read STATUS.far_done with a timeout, and configure the far die again after
       IRQ_STATUS.link_restart.
   * - two far accesses
     - One is in flight at a time; an access issued while the previous one still waits to be taken into a
       link frame is dropped.
   * - an interrupt event and a write 1 to clear in the same cycle
     - The event wins and the bit stays set.
   * - ACK, NAK or INIT and a full replay SRAM
     - They are never stored and always sent.


Resets
======

No port accepts a transfer while the logic behind it is in reset: the chip drives ``utmi_txvalid`` 0 and
ignores the UTMI receive signals while the UTMI domain is in reset, drives ``link_tx_data`` and
``link_tx_ctl`` 0 and ignores received words while the link domain is in reset, and ignores SPI while the
core is in reset. The first access after a reset ends is taken normally.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset alone
     - What you see
   * - ``rst_n``
     - Every register takes its reset value, the role is sampled again and the fresh flag is set. At the
       next link round both dies restart: both engines flush, all credits return, IRQ_STATUS.link_restart
       is set at both dies and the head stays detached until it has been detached for the detach time
       (`Line states`_). The reset die's endpoint table is empty. The die that was not reset keeps its
       table, but configure both dies again all the same.
   * - CONTROL.utmi_reset
     - ``utmi_reset`` is 1 and the UTMI port and both UTMI crossings stay in reset while the bit is 1.
       Entries in the crossings are lost. The core keeps its endpoint table, queued data, credits and
       link. Set it only while detached and attach again after clearing it.
   * - CONTROL.link_reset, ``link_lock`` low, BIST
     - STATUS.link_up falls at once and the link transmits 0. Frames in flight are repeated after the new
       round, which resumes without loss or duplication and without ``link_restart``, unless BIST ran,
       which sets the fresh flag and restarts both dies. Writing the bit at the far die through a link
       message cuts that message's own path for 64 core cycles, after which the link returns by itself.
