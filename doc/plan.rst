FRL transmit packetizer
=======================

The block is the HDMI 2.1 fixed-rate-link (FRL) transmit packetizer of a set-top box SoC. Video from the
display pipe or the DSC encoder, and audio and InfoFrame packets, arrive on ``pix_clk`` at the west edge.
They are packed into 256-bit words and held in ten two-clock SRAM macros. On ``frl_clk`` the block maps
them into FRL character blocks with Reed-Solomon parity, and four lane tails scramble, encode 16b/18b and
gear each lane down to 12 bits a cycle for the PHY, which abuts the east edge. The block is laid out flat
in ASAP7 at 1.0 GHz. It has 28,330 placed instances without fill and decap cells (24,804 standard cells,
3,516 taps and 10 macros) from 18,020 synthesised cells, against a first estimate of 47,000. The
corrected estimate is about 28,000 placed instances.

Ports, registers and what can be observed at them are given in the interface description
(doc/interface.rst). This document gives the function that the RTL, the reference model and the testbench
share, and then the clocking, test, floorplan and budgets.

Where a definition below is marked *own definition*, it is this block's and not the HDMI specification's.
The character block and Reed-Solomon facts follow the public *HDMI Intel FPGA IP User Guide*, sections
"FRL Character Block and Super Block Mapping" and "Reed-Solomon (RS) Forward Error Correction (FEC)
Generation and Insertion".

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - function
   * - video formatter
     - ``vid_formatter``
     - pix
     - Packs four pixels a beat, or DSC bytes, through an ``ACC_WIDTH`` accumulator into 256-bit words,
       and writes one line descriptor a line.
   * - line buffer
     - ``line_buffer``
     - pix write, frl read
     - Eight ``fakeregfile_128x64`` as two banks of four: 256 words of 256 bits. Gray pointers, the
       four-entry descriptor FIFO and the flush handshake of both buffers.
   * - packet ingress
     - ``pkt_ingress``
     - pix
     - Checks the beat count of each AXI4-Stream packet and writes good packets to the packet buffer.
   * - packet buffer
     - ``packet_buffer``
     - pix write, frl read
     - Two ``fakeregfile_64x64`` as 128 words of 64 bits (32 packets), with its read pointer and
       character select.
   * - line-buffer unpacker
     - ``lb_unpacker``
     - frl
     - Reads two 64-bit columns a cycle on the mapper's schedule and selects the video characters.
   * - character block mapper
     - ``cb_mapper``
     - frl
     - Super block and character block framing, blanking, lines, data islands and gap characters.
   * - RS parity generator
     - ``rs_encoder``
     - frl
     - Four interleaved RS(255,251) codewords a character block, and the parity splice.
   * - lane tail
     - ``lane_tail`` (four)
     - frl
     - Scrambler, 16b/18b encoder, 3:2 gearbox and output register.
   * - register file
     - ``apb_regs``
     - apb
     - APB3 registers, configuration copies to frl and pix, status back.
   * - clock controllers
     - ``occ`` (two)
     - frl, pix
     - On-chip clock control for at-speed capture.

Every macro, clock gate, clock mux and synchroniser stands behind one of the wrappers
``sram_2clk_128x64``, ``sram_2clk_64x64``, ``clock_gate``, ``clock_mux``, ``cdc_sync`` and ``reset_sync``.

Video packing
-------------

A beat carries four pixels, p0 first in ``vid_data[35:0]``, p1 in ``[71:36]`` and so on. Each pixel has
three 12-bit component fields: c0 in bits 11:0, c1 in 23:12 and c2 in 35:24. At *b* bits a component
(8, 10 or 12) the component value is the low *b* bits of its field, and the high bits are ignored.

The formatter turns each line into a bit stream. Components are appended in the order below, each *b* bits
wide with its least significant bit first:

.. list-table::
   :header-rows: 1

   * - format
     - components of a beat, in order
     - bits a pixel
   * - 4:4:4
     - p0.c0 p0.c1 p0.c2 p1.c0 p1.c1 p1.c2 p2.c0 p2.c1 p2.c2 p3.c0 p3.c1 p3.c2
     - 3b
   * - 4:2:2
     - p0.c0 p0.c1 p1.c0 p1.c1 p2.c0 p2.c1 p3.c0 p3.c1
     - 2b
   * - 4:2:0
     - p0.c0 p0.c1 p1.c0 p2.c0 p2.c1 p3.c0
     - 1.5b

In 4:2:2 the c1 field carries Cb on even pixels and Cr on odd ones, and in 4:2:0 the c1 field of p0 and
p2 carries the chroma sample of each pixel pair (*own definition*: every line carries its chroma). In DSC
mode a beat carries 18 bytes, byte *i* in ``vid_data[8i+7:8i]``, appended byte by byte, least significant
bit first. A line in DSC mode has the configured number of bytes, and the bytes of its last beat past that
number are dropped.

The first bit of a line is bit 0 of a new 256-bit word, and the stream fills words from bit 0 upwards. The
last word of a line is padded with zeros. Character *j* of a line is bits 16j+15:16j of the stream, so
word *w* holds characters 16w to 16w+15 and its 64-bit column *c* holds characters 4c to 4c+3 of that
word.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - line length in characters
     - ceil(width x bits a pixel / 16), or ceil(bytes / 2) in DSC mode
   * - line length in words
     - ceil(characters / 16)
   * - beats a line
     - width / 4, or ceil(bytes / 18) in DSC mode

The width is a multiple of 4 pixels. For example, a 3,440-pixel line at 10-bit 4:4:4 is 103,200 bits,
6,450 characters and 404 words, and a 7,680-pixel line at 12-bit 4:2:0 is 8,640 characters and 540 words.

Lines and descriptors
~~~~~~~~~~~~~~~~~~~~~

A line is the beats from a beat with ``vid_sol`` to the next beat with ``vid_eol``. A frame starts with a
line whose first beat also has ``vid_sof``. When the line starts, the formatter writes a descriptor to the
line buffer's four-entry FIFO: the line length in characters (16 bits) from the configuration, and whether
the line starts a frame. A line keeps the format, depth and width of its first beat, and a configuration
copy that arrives during a line applies from the next line. Lines longer than the buffer are sent while they arrive.

A line of the wrong length damages only itself:

- If ``vid_eol`` comes before the configured number of beats, the formatter pads the line with zero words
  up to its descriptor's word count and counts a short line.
- Beats past the configured number are dropped up to ``vid_eol``, and a long line is counted.
- A ``vid_sol`` inside a line ends that line as a short one (padded and counted), and starts the next.
- Beats outside a line are dropped and not counted.
- A line closed at its configured count without ``vid_eol`` and followed at once by a ``vid_sol`` beat
  counts nothing.
- With ``WIDTH`` 0 a line has no characters: its first beat starts and closes it, and the beats after it up
  to ``vid_eol`` count one long line.

After a pix reset, a flush or a link disable, the formatter drops beats until a ``vid_sol`` beat with
``vid_sof``.

Besides the line buffer, the formatter holds the beat in its stage 0, its accumulator and one finished
word. Each beat places exactly its bit count of bits in the accumulator. It accepts a beat (``vid_ready``
high) while the line buffer has room and the beat can be placed in the next cycle, counting the words that
surely leave by then, or, while the line buffer is full, only while a further whole beat of the configured
format fits in the accumulator. It also needs room in the descriptor FIFO, a configuration copy in the pix
domain and no flush in progress. So at every ``ACC_WIDTH`` from 384 to 768 the formatter takes a beat on
every cycle of a burst while the line buffer has room, but for the causes below. ``vid_ready`` also falls for two cycles after each line's first beat, so that the next
descriptor always finds room, and while the zero words of a short line are written. A line that has all
its beats is closed at its configured count even before ``vid_eol``, and the beats after it up to
``vid_eol`` count one long line. A line that a reset or a flush cuts is not counted.

Packets
-------

A packet is four beats of 64 bits on the AXI4-Stream port, with ``pkt_tlast`` on the fourth beat. Character
*i* of beat *b* is ``pkt_tdata[16i+15:16i]``, and the 16 characters of a packet go out in the order
4b + i. The ingress checks each packet:

- ``pkt_tlast`` on the fourth beat commits the packet to the read side.
- ``pkt_tlast`` on an earlier beat drops the packet. The next beat starts a new packet.
- A fourth beat without ``pkt_tlast`` drops the packet, and the ingress then discards beats up to and
  including the next ``pkt_tlast``.
- After a reset, a flush or a link disable, the next beat starts a new packet.

Each dropped packet is counted in ``ERRORS``. A packet that a reset or a flush cuts is cleared and not
counted. The committed write pointer crosses to the frl domain as a packet count in Gray code, because a
word pointer moves four at a time. ``pkt_tready`` is high while the buffer has room for a
beat, the pix domain holds a configuration copy, and no flush is in progress.

Characters
----------

A character is 16 bits, and is either a data character (video, packet or parity) or a control character.
The control codes are *own definitions*:

.. list-table::
   :header-rows: 1

   * - name
     - code
     - meaning
   * - SR
     - 0x5A01
     - starts a super block and resets the lane's scrambler
   * - SSB
     - 0x5A02
     - starts a super block
   * - BLANK
     - 0x5A03
     - blanking, compressed to one character for each data slot
   * - GAP
     - 0x5A04
     - no content; may stand anywhere in the data slots
   * - SOL
     - 0x5A05
     - starts a line
   * - SOF
     - 0x5A06
     - starts a line that starts a frame
   * - EOL
     - 0x5A07
     - ends a line
   * - DI
     - 0x5A08
     - starts a data island of one packet

Super blocks and character blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In 4-lane mode the mapper emits a *quad*, one character for each lane, on two cycles of every three. In
3-lane mode it emits three characters, and lane 3 is off. The link's character order is lane 0 to lane 3
within a quad, and quad by quad in time.

A super block is one SR or SSB character a lane, then four character blocks of 510 characters each: 2,044
characters (511 quads) in 4-lane mode and 2,043 (681 triplets) in 3-lane mode. Character *k* of character
block *b* is character 4 + 510b + k of the super block in 4-lane mode and 3 + 510b + k in 3-lane mode.
The first super block after the link starts, and every sixteenth after it, starts with SR; the others
start with SSB.

Characters 0 to 501 of a character block are its data slots and 502 to 509 its parity. In 4-lane mode the
second and fourth blocks start half-way through a quad, so a quad holds 4, 2 or 0 data slots: the first
super block quad holds SR or SSB, and quads that hold parity are laid out as data, data, parity, parity;
parity, parity, parity, parity; or parity, parity, data, data. In 3-lane mode a triplet holds 3, 1 or 0
data slots.

Data slots
~~~~~~~~~~

Each quad's data slots carry one kind of content, decided per quad (*own definition*):

.. list-table::
   :header-rows: 1

   * - kind
     - data slots, in order
   * - blank
     - BLANK in every slot
   * - control
     - SOL, SOF, EOL or DI in the first slot, GAP in the others
   * - video
     - the line's next *m* video characters, then GAP
   * - packet
     - the packet's next *m* characters, then GAP
   * - gap
     - GAP in every slot

A quad with no data slots carries no content and leaves the mapper's state as it was. The data slots,
read in link order with the framing and parity removed, therefore form this stream:

- blanking is BLANK characters;
- a line is SOL or SOF, exactly the line's video characters with GAP characters between them, then EOL;
- a data island is DI, then the 16 characters of one packet with GAP characters between them.

GAP appears only inside a line or an island, or after the code of a control quad. The mapper starts
nothing while a flush is in progress, and sends BLANK. After the link starts, a waiting line goes before
a waiting packet. Between lines, when both a packet
and a line descriptor are waiting, islands and lines take turns: after a line an island goes first, and
after an island a line. A line starts with its control quad as soon as its descriptor is in the FIFO, and
its video characters go out as they arrive. In a video quad with *n* data slots, *m* is the least of *n*,
the characters left in the line, the characters written to the line buffer and not yet sent, and the
pacing credit in whole characters. A video quad with *m* = 0 is a gap quad. After the last video
character, the next quad with data slots is the EOL control quad.

A flush during a line ends it at once with EOL, so the sink sees a short line. A flush during a data island
waits until the island has been sent.

Pacing
~~~~~~

The pacing counter holds a credit in 1/256 of a character. While ``PACE.enable`` is set, on every frl_clk
cycle the credit becomes min(credit - 256 m + ``PACE.rate``, 256 ``PACE.burst``), where *m* is the video
characters that the mapper placed in that cycle. The credit is held at zero while the link is stopped or pacing is off. The sink
consumes video at ``PACE.rate``/256 characters a cycle, so its buffer never holds more than
``PACE.burst`` characters beyond that rate. With ``PACE.enable`` clear, the credit does not limit *m*.

Reed-Solomon parity
~~~~~~~~~~~~~~~~~~~

Each character block holds four interleaved RS(255,251) codewords over GF(256) with
p(x) = x^8 + x^4 + x^3 + x^2 + 1 and g(x) = x^4 + 15x^3 + 54x^2 + 120x + 64 = (x+1)(x+2)(x+4)(x+8). Character
*j* of the block gives symbol 2j (bits 7:0) and symbol 2j+1 (bits 15:8). Symbol *s* belongs to codeword
s mod 4, at position s div 4, and position *i* of a codeword is the coefficient of x^(254-i). Positions 0 to
250 are data and 251 to 254 parity, so character 502 carries the x^3 coefficients of codewords 0 and 1,
character 503 those of codewords 2 and 3, and characters 508 and 509 the x^0 coefficients.

Parity is the remainder of m(x) x^4 divided by g(x), computed over the 16-bit values of the data slots
before scrambling, control characters included. As a shift register: for each data symbol *d* in order,
f = d + r3, then r3 = r2 + 15f, r2 = r1 + 54f, r1 = r0 + 120f and r0 = 64f, starting from zero at each
block. Parity characters are data characters.

The generator absorbs 0, 1 or 2 symbols a codeword in a cycle. Its next state is one XOR tree for each
case, from precomputed GF(2) matrices, selected 3:1. At a block's last data slot the state moves to the
parity register, so the next block starts in the same cycle. The loop is not pipelined.

Lane tail
~~~~~~~~~

Lane *n* carries position *n* of every quad.

Scrambler (*own definition*). Each lane has a 16-bit register *s* with the seed 0xFFFF - n, loaded whenever the lane stops. For each
character of the lane the scrambler forms a 16-bit key by 16 steps: key bit *i* (from 0) is s[15], then
s becomes {s[14:0], s[15] ^ s[4] ^ s[3] ^ s[2]}, which is x^16 + x^5 + x^4 + x^3 + 1. A data character is
sent as character XOR key. A control character is sent as it is, and its key is discarded. SR is the
exception: after SR the register holds the seed, and SR does not step it.

16b/18b code (*own definition*). Symbol bits 1:0 are 01 for a data character and 10 for a control
character, and bits 17:2 are the scrambled character or the control code.

Gearbox. The two characters that a lane receives in one period of three cycles form a 36-bit group, the
first character in bits 17:0. The group leaves on ``phy_data[12n+11:12n]`` over the next three cycles as bits
11:0, 23:12 and 35:24, and the PHY sends bit 0 first. ``phy_lane_en[n]`` rises with the first 12 bits of the
first group after the link starts, and stays high while the link runs. In 3-lane mode lane 3 is off, and
``phy_lane_en[3]`` and its data bits are low.

Throughput is eight characters every three frl_clk cycles: 2,666 characters a thousand cycles, which is
48 Gbps on four 12 Gbps lanes. At slower link rates frl_clk runs at the lane rate / 12, and the block is
otherwise unchanged.

frl_clk pipeline
----------------

A free-running modulo-3 counter marks two active cycles in three. From the mapper to the pins the pipeline
never stalls, and valid travels with the data. The mapper decides each quad before its column read,
because the latency from a line-buffer read to the pins is fixed.

Column *k* of the line buffer is column k mod 4 of word k/4. Word *w* lies in bank w[0], row w[7:1], and
its column *c* in macro 4 w[0] + c. Two consecutive columns therefore always lie in different macros. On
each active cycle the unpacker reads the two columns that hold the next eight video characters and passes
on four of them at the read pointer's offset. The pointer advances by the characters that the mapper
placed in that quad, and moves to the next word boundary when a line ends.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
   * - mapper decision, read addresses and enables registered at the macros
     - 0
   * - the two macros' read registers
     - 1
   * - column select beside the macro band, and character select, four of eight
     - 2
   * - mapper merge with packet and control characters
     - 3
   * - RS absorb
     - 4
   * - parity register, data delay
     - 5
   * - parity splice
     - 6
   * - scrambler
     - 7
   * - 16b/18b encode
     - 8
   * - gearbox
     - 9
   * - output register, first 12 bits at the pins
     - 10
   * - last 6 bits of the first character of a pair
     - 11

A stage number is the clock edge that loads its register, counted from the edge that loads the read
address. The second character of a pair leaves one cycle after the first, so a character's last bit
reaches the pins at most 12 cycles after its column read, against the specification's limit of 14. The packet buffer is read on the same schedule, so packet and video
characters meet at the merge in the same cycle.

Resets and flushes
------------------

Each domain has a ``reset_sync`` with asynchronous assertion and synchronous release, bypassed when
``test_mode`` is high, and ``pix_rst_n`` has a second one on apb_clk (``u_rst_pix_apb``) that tells the
register file when the error counts are cleared. The registers use the synchronised reset synchronously,
because ASAP7 scan flops have no reset pin. ``vid_ready``, ``pkt_tready``, ``apb_pready``, ``phy_lane_en`` and ``phy_data`` are gated
by their domain's synchronised reset after the output register, so they are low from the moment the reset
is asserted, even with the clock stopped.

A flush empties both sides of the line buffer and the packet buffer: write and read pointers, the
descriptor FIFO (four entries and an output register), the formatter's line and the ingress's packet. It runs when either side is reset and when
the link is disabled, as a four-phase request and acknowledge through synchronisers. The side that starts
it holds its request from the reset or the disable until the other side acknowledges. Each side clears its
pointers when its part starts and holds its port or its reads off until the handshake has closed, so
neither side acts on a pointer that jumped during the reset. The pix-initiated and frl-initiated flushes
are two independent handshakes. The initiator holds its published Gray pointers until it is
acknowledged and then publishes zero, and each side reads the other's pointer as zero while it flushes.
The frl side acknowledges a flush only between data islands, and a link disable that comes during a
flush starts another when the first has closed.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what happens
   * - ``pix_rst_n``
     - ``vid_ready`` and ``pkt_tready`` fall at once. The formatter and ingress clear, a flush runs, and
       the line in progress ends with EOL. The link keeps sending control and gap characters. After the
       reset the pix domain takes a fresh configuration copy, and its ports open when the copy has
       arrived and the flush has closed. The formatter then waits for ``vid_sof``.
   * - ``frl_rst_n``
     - ``phy_lane_en`` and ``phy_data`` fall at once. A flush runs, and the pix ports are held until it
       closes. After the reset the frl domain takes a fresh configuration copy, and the link starts again
       with SR if ``CTRL.link_enable`` is set.
   * - ``apb_rst_n``
     - ``apb_pready`` falls at once, and the configuration registers return to their reset values, which
       disable the link. ``STATUS`` and ``ERRORS`` keep following their domains. After the reset both domains take a copy of the reset values, so the link stops and flushes.

Configuration
~~~~~~~~~~~~~

The register file holds the configuration in the apb domain, and each of the frl and pix domains holds a
copy. A copy moves by a four-phase handshake: the apb side holds the values stable while its request is
high, and the other domain takes them when the synchronised request rises. Lane count, video format and
width, and pacing change only while the link is disabled, and a write to them while it is enabled is
refused with ``apb_pslverr``. A refused write completes with no wait state and sends no copy. The link
starts when the frl copy has ``CTRL.link_enable`` set and no flush is in progress, and stops only when the
copy clears it or the frl domain is reset. A flush does not stop a running link.

Every accepted configuration write sends a copy to both domains. A copy starts in a cycle with no
configuration write on the bus, or with one that waits, so writes to ``LINK``, ``VIDEO``, ``WIDTH`` and
``PACE`` on consecutive transfers complete with no wait state and share one copy. A configuration write
waits (``apb_pready`` low) while a copy is in flight. A ``CTRL`` write also waits until the copies of
earlier writes have been sent and taken, and the next configuration write waits until both domains have
taken the ``CTRL`` write's copy. So the frl domain sees every change of ``link_enable``, and stops the link
before a new lane count arrives.

A domain's reset clears its copy. At the end of the reset the domain asks for a fresh copy and holds the
ask until one arrives, and its ports stay closed until then. Each domain also sends the apb side a flag
that is low in its reset, and while the flag is low the apb side drops that domain's pending copy and
request, so no write waits for a domain held in reset. A reset too short for the apb side to see changes
nothing here, because the ask brings the copy. A domain takes a copy only on a request that rises after
its reset. A request that is already high when the reset ends is acknowledged without being taken, since
the apb side may have dropped it and be writing, and the ask then brings a fresh copy. A domain whose clock
is stopped while its reset is not asserted takes no copy, so a configuration write then waits until the
clock runs again. ``WIDTH`` keeps all 16 bits, and bits 1:0 read and copy as zero unless the format is DSC.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - sinks
   * - frl_clk
     - 1.000 ns
     - PHY transmit PLL, east pin
     - mapper, RS generator, lane tails, unpacker, read side of all ten macros
   * - pix_clk
     - 1.6835 ns (594 MHz)
     - display PLL, west pin
     - formatter, packet ingress, write side of all ten macros
   * - apb_clk
     - 5.000 ns
     - SoC, north pin
     - register file
   * - scan_clk
     - 10.000 ns
     - test controller, north pin
     - every register in shift, the apb domain in capture, every domain in slow capture patterns

frl_clk, pix_clk and apb_clk are asynchronous to each other. Every crossing between them goes through a
``cdc_sync``: single control bits directly, pointers and counters as Gray code, and configuration words as
data held stable under a synchronised request. The error counts cross from registers that step one count
a pix_clk cycle towards each count, so their Gray code changes one bit at a time and every synchronised
sample is a count that the registers held. A pix reset clears these registers on one pix_clk edge, several
bits together, and the sample that captures that edge may mix old and new bits. The pix reset pin
therefore has a second reset synchroniser, on apb_clk, which falls with the pin and rises on the second
apb_clk edge after the pin rises. Its output is synchronised again and judged one capture later than
each count sample. With the pin held asserted as the integration notes, Reset behaviour, require, it is
low on the clearing edge, so the sample across the clear meets a low flag and is replaced by zero. The
counts read as zero from a few apb_clk cycles after the pin falls until a few after it rises, and a
stream of errors is read within a few counts of the count. The apb side's synchronisers and these sample
registers have no reset. In the constraints each crossing keeps a
``set_max_delay -ignore_clock_latency`` bound of one period of the faster clock and a hold false path,
written between the two clocks, so that paths under one clock are never excepted.

Test and clock control
~~~~~~~~~~~~~~~~~~~~~~

Each fast clock passes its ``occ`` at the clock pin. The PLL path has two cells: an ICG that is both the
PLL side of the hand-over and the pulse gate, and an OR2 that joins the scan side, which is scan_clk
behind its own ICG.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - PLL gate
     - scan gate
     - clocks in the constraints
   * - func
     - 0
     - 0
     - open
     - closed
     - frl_clk, pix_clk, apb_clk
   * - shift
     - 1
     - 1
     - closed
     - open
     - scan_clk
   * - capture
     - 1
     - 0
     - two pulses
     - closed
     - frl_clk, pix_clk, scan_clk

When ``scan_en`` falls the tester parks scan_clk low, so the scan gate closes at once without a truncated
pulse. A synchroniser on the PLL clock then waits eight cycles, so that a scan pulse still in flight ends
even with scan_clk running, and opens the PLL gate for exactly two cycles if that OCC's
``test_capture_frl`` or ``test_capture_pix`` is high, and closes it before ``scan_en`` rises. The ICG's
latch holds the enable through the high phase, so both pulses are full width. With the capture input low
the scan gate stays open in capture, which gives slow patterns on scan_clk. The OCC's own registers run
on the raw PLL clock and are not in the scan chains. During an at-speed capture scan_clk is parked, so
only the domain of the enabled OCC captures, and the two fast domains capture in separate patterns.

The apb domain takes scan_clk through a static ``test_mode`` mux in shift and capture. Each mode's
constraints hold the gate enables by case analysis, so that only that mode's clock reaches the
registers. Under scan_clk the paths between the trees are same-clock paths, timed with their hold
repaired, because the crossing exceptions are written only between different clocks.

Scan uses 16 chains stitched by location after the first global placement, balanced to within 2% of the
mean length. A lockup latch (``DLLx1``) stands wherever a chain crosses from one clock tree to another, no
chain ends on a synchroniser's first stage, and ``scan_en`` gets a buffer tree. ASAP7's scan flop has
only an inverted output, so chains invert, and it has no reset pin, which is why the registers use
synchronous resets.

Clock trees
~~~~~~~~~~~

Insertion delay from the pin to every flop and macro clock pin is at most 350 ps at the slow corner in
func and capture, the OCC included, to balance the block with the PHY and display-pipe trees. The budget
is about 50 ps in the OCC, 120 ps in the trunk and 150 ps at the leaves, with functional clock gates only
at the leaf level. The OCC cells and clock buffers are SLVT and clock nets route on M5 to M7. Skew within
frl_clk and within pix_clk is at most 80 ps, macros included. The macros' clock pins hang on the register
tree behind their clock gates, not on a tree of their own, and may be scheduled up to 40 ps early within
the skew limit, because every macro input needs 50 ps of hold. HB delay cells are allowed for hold
repair.

Macro clock gating
~~~~~~~~~~~~~~~~~~

The register file models charge 1.345 pJ on every rising and every falling edge of either clock pin,
whether or not the port is used, which is an estimate from an abstract model with a typical view only.
In release 1.1 every ``rclk`` toggled at 1 GHz and every ``wclk`` at 594 MHz, which gave 42.9 mW of the
82.3 mW that sign-off's power check reported for the workload test, against 8.1 mW for all registers,
clock buffers and logic together. The RTL freeze of release 1.1 is lifted for this change alone, on
the grounds of that report. From release 2.0 each of the 20 macro clock pins has its own clock gate
(``clock_gate``, a kit ICG) inside the macro's wrapper, and passes an edge only in a cycle that
accesses the port.

.. list-table::
   :header-rows: 1

   * - gate
     - clock
     - enable, from registers of the gate's clock
     - open in the workload test
   * - line buffer macro *i*, ``u_wclk_gate``
     - pix_clk
     - ``wr_enable_q`` and ``wr_bank_q`` = *i* / 4, the word register's write
     - once for each 256-bit word, on the four macros of its bank (13% of pix_clk cycles)
   * - line buffer macro *i*, ``u_rclk_gate``
     - frl_clk
     - ``rd_en`` and column 0 or column 1 in macro *i*
     - on every cycle in which the line buffer holds unread words, in two of the eight macros
       (24% of frl_clk cycles)
   * - packet buffer macro *i*, ``u_wclk_gate``
     - pix_clk
     - an accepted beat whose address bit 0 is *i*
     - once for each 64-bit beat (0.3% of pix_clk cycles)
   * - packet buffer macro *i*, ``u_rclk_gate``
     - frl_clk
     - ``read_enable``: a committed word waits at the next read position, and the mapper's request is
       valid or no packet is ready (from release 2.1, below)
     - in release 2.0 on every cycle while a committed packet waited, in both macros (94% of frl_clk
       cycles); from release 2.1 in about 0.6% of them

The gate's enable is the same signal as the macro's own ``wen_in`` or ``ren_in``, which stays connected.
The gate's latch is transparent while the clock is low and holds the enable through the high phase, so
the macro receives an edge exactly when the enable is high at that edge, which is the edge on which an
ungated macro would have written or read. The read register inside the macro holds its data while no
edge comes, as it did with the enable low, so the block's ports behave cycle for cycle as in release 1.1.
Every enable is decoded from registers of the gate's own clock, so it reaches its gate within a cycle
and never crosses a domain. After power-up the first edge at each gate passes an unknown enable, as the
ungated macro took an unknown enable, and the enables are known from the second edge after reset. The
packet buffer's ``read_enable`` is cleared by the frl reset and not by a flush, so after a flush its two
read gates stay open until the cleared packet count has crossed from the pix side.

The test enable of every macro gate is tied low. No scan flop sits behind these gates, so shift needs no
open gate. In shift the enables follow the data in the chains, so the macros are clocked on some shift
edges, with unknown enables where a chain holds unreset flops, and the macros' contents are not part of
any pattern. In an at-speed capture the enable launched by the first pulse decides the macro edge at
the second pulse, whose read data no flop captures, so the enable paths are not tested at speed by
scan. Their timing rests on the timing checks of each gate's enable at the full clock rate, which
``make measure`` reports at SS and FF.

The tree builder treats a gate as a leaf, in the place of the leaf buffer of release 1.1. The placement
stage sizes every macro gate to ``ICGx5``, since the synthesised ``ICGx2`` took about 90 ps and a 136 ps
slew on the macro pin's 25 fF. The gates are taken off their clock nets while the register trees are
built. Each gate then stands beside its macro's clock pin and is fed from the net into the nearest leaf
buffer. Where the estimate puts a macro pin more than 10 ps after the mean of its domain's flops, the
gate moves up the tree one level at a time, at most three levels, and a gate that would reach the root
net goes on a buffer of its own beside the root instead, so that the wire into the macro band does not
load the clock controller's output. Nets that feed buffers and gates take the trunk rule after the moves.

Packet buffer read enable
^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.0's workload run (tests/macro_clocks) counted 17,669 read edges on each packet buffer macro in
18,735 frl_clk cycles, against 28 writes a macro, and sign-off's power report put 2.52 mW in each of the
two macros, 2.5 mW of it on ``rclk``: 5.0 mW of the 11.8 mW left on the macro pins. ``read_enable`` was
high on every cycle in which a committed word waited at the next read position, so between data islands
both macros read the same two rows again on every cycle. The RTL freeze is lifted for this change alone,
on the grounds of that report. Release 2.1 reads only when the rows that the mapper will use, or their
contents, may have changed since the last read, and built the change as a metal-only ECO on release
2.0's layout from a spare AO22 and a spare inverter (run 12). From release 3.0 the change stands in the
RTL and is laid out with the rest.

Notation, per frl_clk cycle *n*: ``P(n)`` is ``pointer``, ``Q(n)`` is ``pointer_next`` = ``P(n)`` plus
``rd_count`` when ``rd_valid``, ``C(n)`` is ``committed_packets``, ``R(n)`` is the ``pkt_ready``
register, ``E(n)`` the ``read_enable`` register, and ``avail(n)`` is ``{C(n), 2'd0} != Q(n)[9:2]``, a
committed word waits at word ``Q(n)[8:2]``. At the end of cycle *n* both macros read when ``E(n)`` is
high, at the rows that ``read_row`` holds, which are those of word ``Q(n-1)[8:2]`` and the word after it
(the look-ahead word, in the other macro). The enable is

* release 2.0: ``E(n+1) = avail(n)``, cleared by the frl reset;
* release 2.1: ``E(n+1) = avail(n) and (rd_valid(n) or not R(n))``, cleared by the frl reset.

``R(n)`` is low while no packet lies past the one that the pointer is inside: after an frl reset, during
a flush and in the cycle after it, while the buffer is empty, and while the pointer waits in the last
word of a packet whose next packet is not yet committed, whose first word is the look-ahead word. In
those cycles release 2.1 reads on every cycle that release 2.0 did. Otherwise it reads only after a
valid request. The block's mapper opens every data island with a request of zero characters and keeps
``rd_valid`` high to the island's end, so every read whose data it uses is made exactly as in release
2.0, and the pointer never waits inside a packet between islands. The ``pkt_ready`` term keeps the
result for a reader that opens an island with characters in its first request (the second request
style of tests/read_enable), at a cost of 9 reads in the workload. A mapper request in cycle *d* (``rd_valid`` high)
takes the characters of the read at the end of cycle *d*, from rows of ``Q(d-1)``, through ``rd_chars``
in cycle *d* + 2; the character positions that it uses lie in ``[P(d), P(d) + rd_count)``, which are in
the two rows read, and belong to committed packets, since the mapper starts an island only on
``pkt_ready``.

Why every read whose data the mapper uses returns the same data as in release 2.0. Take a request in
cycle *d* at which release 2.1 does not read but release 2.0 does, so ``avail(d-1)`` is high,
``rd_valid(d-1)`` low and ``R(d-1)`` high, and let *m* < *d* be the last cycle at whose end release 2.1
read.

* The rows are the same. The rows change from cycle *n* - 1 to *n* only when the pointer moves in cycle
  *n* (``rd_valid(n)``) or a flush or reset cleared it at the end of *n* - 1. A move with ``avail(n)``
  high sets ``E(n+1)``. A move onto the committed end of the buffer (``avail(n)`` low) leaves the
  pointer on a packet boundary equal to ``C``; a waiting word then needs a new commit, and in the first
  cycle *c* in which ``C(c)`` differs ``R(c)`` is still low (it compares ``C(c-1)`` with that packet),
  so ``E(c+1)`` is set. A flush or reset clears ``R`` at the same edge as the pointer, so the cycle after
  it sets the enable whenever a word waits. Each case gives a read after *m*, so none happened between
  *m* and *d*.
* The words were committed at the last read. A word that the request uses and that was not committed
  at the end of *m* is the look-ahead word (the pointer's own word is in the packet that the pointer is
  inside, which is committed whenever ``avail`` is high). While it is not committed the pointer is in
  the last word of its packet and ``R`` is low, so release 2.1 reads on every cycle, and the commit
  keeps ``R`` low for one more cycle, which gives a read after the commit was seen. ``C`` counts only
  packets whose words were written before their commit crossed from the pix side, as in release 2.0.
* The words were not written since. The writer writes only beyond the released pointer, which lags
  ``pointer``, so it never writes the pointer's word or the word after it until the pointer has moved
  past them; a flush or reset that restarts the writer clears the reader's pointer and ``R`` first.

Hence the macro's held output at cycle *d* is what release 2.0's read returns, for every character that
the mapper uses, and the block's ports behave cycle for cycle as in release 2.0. With a reader that lets
the pointer wait inside a packet, characters that it does not use may differ: a write to the look-ahead
word before its commit showed in release 2.0's ``rd_chars`` and shows in release 2.1's only after the
commit. ``rd_chars`` is an internal bus, and only the mapper reads it. The claim is for the functional
mode. In a scan capture the enable flop captures the new next state, so patterns and their expected
responses come from release 2.1's netlist.

Reset and test. ``E`` is cleared by the synchronised frl reset, as before, so it is known from the first
edge of the reset; ``rd_valid`` and ``pkt_ready`` are reset registers as well, and the enable stays a
single register of frl_clk, so it reaches its two gates within a cycle. The register is a scan flop,
and scan capture tests its next-state logic like other logic. In shift the enable follows the chain, as
before.

In release 2.0's workload that enable reads 105 times in 18,735 cycles (an RTL run of the bench's
workload test), against 17,669.

The formatter already gates three of its own register banks, its accumulator among them. No other
bank is gated: the largest other bank with an enable, the line buffer's word register (256 flops),
drew 0.22 mW in release 1.1's workload, and no bank's clock share would repay a gate's own load and its
test.

Spare cells
~~~~~~~~~~~

Groups of spare cells stand over the logic of each clock domain for later metal-only changes. A group
holds two inverters, two NAND2, two NOR2, an AO22, an AOI22, a flip-flop and a buffer, which cover a
wrong polarity, a missed term in an enable, a wider term, a multiplexer (an AO22 with an inverter, since
the kit has no multiplexer cell), a missed or retimed stage and a repeater or hold fix. Every input is
tied low through the group's own tie cell and every output is left open. The flip-flop hangs on its
domain's clock tree behind the clock controller, so that a change needs no clock wiring. It is a plain
flip-flop and stands outside the scan chains, so a stage that a change builds from it is not scanned. The placement stage cuts the placed
registers of each domain into a grid of tiles (two by three for frl_clk and pix_clk, one for apb_clk),
and puts a group at the mean place of the registers of each tile that holds at least 40 of them.

Floorplan
---------

Utilisation is counted on the routed block, so the outline is sized from the scan-swapped netlist plus
taps and an allowance for tree and repair buffers: core area = (cell area x 1.15 + tap area + macro
area) / 0.52, and width = 1.6 x height. The floorplan stage measures these areas from the netlist each
time it runs. The macros take 8 x 8.36 x 33.6 + 2 x 8.36 x 28.0 = 2,715 um2. The first estimate of
7,700 um2 of cells gave a core of 179 x 112 um, but the design came to about a third of that, and the
first placement in that outline reached only 27%.

With ``ACC_WIDTH`` at 768 the synthesised netlist has about 18,000 cells, 2,632 um2 when every flop is
counted at its scan flop's size. With 117 um2 of taps, the core is (2,632 x 1.15 + 117 + 2,715) / 0.52 =
11,269 um2, which rounds to 311 rows of 2,488 sites, 134.35 x 83.97 um at 1.600 to 1. The allowance of
15% is taken from the first full placement, where repair at placement added 4.8% of cell area, the tree
1.4% and hold repair at both corners 4.4%. The routed block reaches 52.4%.

From release 2.0 the block keeps release 1.1's slot in the SoC: the outline, the band's place and every
pin with its order are fixed at release 1.1's values, and the utilisation follows from the netlist. The
floorplan stage still derives the core from the netlist and reports it beside the slot's.

.. list-table::
   :header-rows: 1

   * - region, west to east
     - width
     - contents
   * - 0 to 28.7 um
     - 21%
     - pix domain: formatter and packet ingress beside their pins, pix OCC at the pix_clk pin
   * - 30.8 to 102.6 um
     - 53%
     - macro band. North row flush with the north core edge: packet buffer macro 0, then line-buffer bank
       A (macros 0 to 3). South row flush with the south edge: packet buffer macro 1, then bank B (macros
       4 to 7). All are mirrored so that their pins face east, each with a channel of 6 um east of it for
       its read registers, and a 1 um halo. The 14.8 um between the rows holds the write-side
       registers, hold buffers and the pointer crossings.
   * - 102.6 to 134.4 um
     - 25%
     - frl domain: unpacker at the macro band, mapper, RS generator, then the four lane tails along the
       east edge from lane 0 in the south to lane 3 in the north, frl OCC at the frl_clk pin, and the
       register file in the north-east under the APB pins

The split of the two sides follows the measured areas of the logic of each domain (pix 1,031 um2, frl
1,140 um2, apb 72 um2). Each macro sits on the M4 tracks, and moves east by whole sites until the next M5
track lies 12 to 20 nm beyond its pin edge. The larger register file's M4 supply rails end 48 nm inside
that edge, and a via that the router drops on an M5 track over the pins would otherwise come too close to
them. Every port has a buffer beside its pin, and each scan chain starts at a buffer beside its scan_in
pin. Five mirrored macros with their channels take 5 x (8.36 + 6) = 71.8 um, and the
channels get soft placement blockages except for their read registers.

Pins: the PHY bus on the east edge in lane order from south to north, lane 0 first, each lane as
``phy_data[12n]`` to ``phy_data[12n+11]`` and then ``phy_lane_en[n]``, with ``frl_clk`` and ``frl_rst_n``
between lanes 1 and 2. Video and packets on the west edge with ``pix_clk`` and ``pix_rst_n`` between them.
APB, scan and test control on the north edge.

Signals route on M1 to M7. The grid has followpins on M1 and M2, straps on M5, M6 and M7, and meshes on
M8 and M9 that carry power only, with the block's supply pins on M9. Each macro's M4 rails are crossed by
M5 straps with via stacks up to M8, sized for its 4.3 mA (3 mW at 0.7 V). Static IR drop is at most 2.5% a
rail. The block's drop adds to the SoC's, so the share of the top level is what remains of its own budget.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget at the slow corner with 5% OCV
   * - frl register to register
     - 1,000 ps less clock-to-output (about 100), setup (35), uncertainty (30), skew (80) and clock OCV
       (20): about 730 ps of logic and wire, 15 gates
   * - frl SRAM read
     - 240 ps clock-to-output (typical view derated 10%), the column select, wire and setup into the column
       register: about 400 ps of 1,000
   * - PHY out
     - 1,000 - 350 - 30 = 620 ps from the output register's clock pin to the port
   * - pix register to register
     - about 1,400 ps of logic and wire
   * - video and packets in
     - 1,683 - 760 - 50 = 873 ps to the input register
   * - APB in and out
     - 5,000 - 2,750 - 150 = 2,100 ps

Port budgets count from the mean clock arrival at the port registers, and minimum delays are 0 ps. In
shift and capture the APB, test and reset ports get bounds of their own. Long paths are fixed in the RTL
before layout, until placed slow-corner timing with scan flops, clock gates, OCV and uncertainty is within
5% of each period.

Size
----

``ACC_WIDTH``, the formatter's accumulator width, is the size parameter: 512 bits planned, 384 to 768
accepted. It sets only the formatter's buffering, since the link sets the throughput, and the bench runs
at 384 and 512 as well as at the block's value. The first synthesis
at 512 gave 16,719 cells, and 768 adds about 1,300, so ``ACC_WIDTH`` is 768, the value that comes nearest
the first estimate of 47,000 placed instances. The routed block has 28,330 placed instances without fill
and decap cells (24,804 standard cells, 3,516 taps and 10 macros) from 18,020 synthesised cells, so the
corrected estimate is about 28,000 placed instances. These counts are from run 6 of the run records.
Release 2.0 has 24,365 standard cells, 90 spare cells with 126 ties, 3,516 taps and 10 macros from
17,973 synthesised cells (run 11). Release 2.1 keeps them all and uses 2 of the spare cells (run 12).
Release 3.0 has 24,631 standard cells, 100 spare cells with 140 ties in 10 groups, 3,516 taps and 10
macros from 18,014 synthesised cells (run 14). Release 3.1 has 24,786 standard cells, the same spares and taps, and 10 macros
from 17,853 synthesised cells (run 15).
