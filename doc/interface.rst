Interface
=========

This is what you can see at the ports and registers of ``frltx``. The function behind it is given in the
plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``vid_data[143:0]``
     - in
     - pix_clk
     - four pixels of 36 bits, or 18 DSC bytes
   * - ``vid_valid``, ``vid_ready``
     - in, out
     - pix_clk
     - a beat moves on a rising edge with both high
   * - ``vid_sof``, ``vid_sol``, ``vid_eol``
     - in
     - pix_clk
     - start of frame, start of line, end of line, qualified by the beat
   * - ``pkt_tdata[63:0]``, ``pkt_tvalid``, ``pkt_tready``, ``pkt_tlast``
     - in, in, out, in
     - pix_clk
     - AXI4-Stream packets of four beats
   * - ``phy_data[47:0]``
     - out
     - frl_clk
     - lane *n* in bits 12n+11:12n, bit 12n first on the wire
   * - ``phy_lane_en[3:0]``
     - out
     - frl_clk
     - lane *n* carries data
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - apb_clk
     - APB3 request
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - apb_clk
     - APB3 response
   * - ``frl_clk``, ``pix_clk``, ``apb_clk``
     - in
     -
     - 1.0 GHz link character clock, 594 MHz pixel clock, 200 MHz register clock
   * - ``frl_rst_n``, ``pix_rst_n``, ``apb_rst_n``
     - in
     -
     - active-low resets, asserted asynchronously, one a domain
   * - ``scan_clk``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, in, in, out
     - scan_clk
     - 16 scan chains
   * - ``test_mode``, ``test_capture_frl``, ``test_capture_pix``
     - in
     -
     - static during a pattern

Every data port is registered inside the block. ``vid_ready``, ``pkt_tready``, ``apb_pready``,
``phy_lane_en`` and ``phy_data`` are low while their domain's reset is asserted, from the moment of
assertion, with or without a running clock. In functional mode ``test_mode``, ``scan_en`` and the capture
inputs are low.

Video port
~~~~~~~~~~

A beat is accepted on a rising pix_clk edge with ``vid_valid`` and ``vid_ready`` high. ``vid_ready`` does
not wait for ``vid_valid``. The source may hold ``vid_valid`` high with ``vid_ready`` low for any time, and
the beat is taken once ``vid_ready`` rises. ``vid_sof``, ``vid_sol`` and ``vid_eol`` are sampled with the
beat. A one-beat line has both ``vid_sol`` and ``vid_eol``. Besides a full line buffer, ``vid_ready`` falls
for two cycles after each line's first beat and while the zero words of a short line are written.

Packet port
~~~~~~~~~~~

A beat moves with ``pkt_tvalid`` and ``pkt_tready`` high. The block takes ``pkt_tlast`` as the end of a
packet. The video and packet ports are independent, and the order between a packet and a line in the
link is decided by the mapper's turn rule in the plan.

PHY port
~~~~~~~~

Each lane sends a 36-bit group of two 18-bit symbols over three cycles. The first group after the link
starts begins in the cycle in which ``phy_lane_en`` rises, and every group after it follows without a
pause. A link disable or an frl reset drops ``phy_lane_en`` and ``phy_data`` at once, possibly inside a
group. The first super block after a start begins with SR on every lane in use.

APB port
~~~~~~~~

The slave follows APB3. A transfer completes in the access phase in the cycle with ``apb_pready`` high.
Reads, and writes to any register but the five configuration registers, complete with no wait state. A
write to a configuration register (``LINK``, ``VIDEO``, ``WIDTH``, ``PACE`` and ``CTRL``) waits while a
configuration copy is in flight to either fast domain, which takes a few cycles of the slower of apb_clk
and the domain's clock. A ``CTRL`` write also waits for the copies not yet sent, and the configuration write
after it waits until both domains have taken its copy. A domain held in reset takes no copy, so no write
waits for it. Stop a fast domain's clock only while its reset is asserted, after at least two cycles of
that clock, or a configuration write waits until the clock runs again.
``apb_pslverr`` is high with ``apb_pready`` for an unmapped address, a write to a read-only register, a
write to ``LINK``, ``VIDEO``, ``WIDTH`` or ``PACE`` while ``CTRL.link_enable`` is set, and a write of the
reserved depth. A refused write changes nothing. ``apb_paddr[1:0]`` is ignored.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x000
     - ``ID``
     - read
     - 31:0 the value 0x46524C54
     - 0x46524C54
   * - 0x004
     - ``CTRL``
     - read, write
     - 0 ``link_enable``
     - 0
   * - 0x008
     - ``LINK``
     - read, write while disabled
     - 0 ``lanes3``: 0 four lanes, 1 three lanes
     - 0
   * - 0x00C
     - ``VIDEO``
     - read, write while disabled
     - 1:0 ``format``: 0 4:4:4, 1 4:2:2, 2 4:2:0, 3 DSC. 5:4 ``depth``: 0 8 bits, 1 10 bits, 2 12 bits,
       3 refused
     - 0
   * - 0x010
     - ``WIDTH``
     - read, write while disabled
     - 15:0 active pixels a line (bits 1:0 read as zero), or bytes a line in DSC mode
     - 0
   * - 0x014
     - ``PACE``
     - read, write while disabled
     - 11:0 ``rate`` in 1/256 character a cycle. 23:16 ``burst`` in characters. 31 ``enable``
     - 0
   * - 0x018
     - ``STATUS``
     - read
     - 0 ``link_active``: the link is sending. 1 ``flush_busy``: a flush is in progress
     - 0
   * - 0x01C
     - ``ERRORS``
     - read
     - 7:0 packets dropped, 15:8 short lines, 23:16 long lines, each counting modulo 256
     - 0

Unused bits read as zero. ``STATUS`` and ``ERRORS`` are copied from the frl and pix domains through
synchronisers, so they follow an event after a few cycles. They follow their domains, so an apb reset alone
does not clear them. The counters of ``ERRORS`` are cleared by a pix reset and read as zero a few apb_clk
cycles after it is asserted. After an event a counter moves by one count a pix_clk cycle until it reaches
the count. In 4:4:4, 4:2:2 and 4:2:0 a width of at most 16,380 pixels is supported, and in DSC mode up to
65,535 bytes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a configuration write while a copy is in flight
     - the write waits, then completes, and a new copy carries it
   * - writes to ``LINK``, ``VIDEO``, ``WIDTH`` and ``PACE`` on consecutive transfers
     - they complete with no wait state once the copies before them have been taken, and share one copy
   * - a ``CTRL`` write on the transfer after another configuration write
     - the ``CTRL`` write waits until the earlier write's copy has been taken, and has a copy of its own
   * - a configuration write on the transfer after a ``CTRL`` write
     - the write waits until both domains have taken the ``CTRL`` write's copy
   * - a configuration write while the frl or pix domain is held in reset
     - the write completes within a few cycles, and the domain takes the values when its reset ends
   * - ``CTRL.link_enable`` set while a flush is in progress
     - the link starts when the flush has closed
   * - ``CTRL.link_enable`` cleared and set again at once
     - the link stops, a flush runs, and the link starts again after it with SR
   * - a reset of one domain while another domain's reset is asserted
     - both flushes run, and ports open after the last one closes
   * - a line descriptor and a packet both waiting between lines
     - they take turns: after a line an island first, after an island a line
   * - ``vid_sol`` inside a line
     - the open line ends short and is padded, and the new line starts with this beat
   * - the line buffer full
     - ``vid_ready`` falls until the mapper has sent enough of the line
   * - the packet buffer full
     - ``pkt_tready`` falls until the mapper has sent a packet
   * - video and packet beats in the same pix_clk cycle
     - both are taken; the order is free
