Kenitra-NSE interface
=====================

This is what a user of the block sees at its ports and through its configuration
ring. The bench checks the block against it. Every port is a scalar or a packed vector,
and every transfer port uses valid and ready: a word moves at a rising edge of its
clock at which both are high, and a valid word stays unchanged until it moves.

Top ports (kenitra_nse)
-----------------------

``K`` is the lane, 0 to 3. Budgets are against the mean clock arrival at the port
registers.

=====================  ====  =====  =========  ============================================
Port                   Dir   Bits   Budget     Meaning
=====================  ====  =====  =========  ============================================
``clk``                in    1                 core clock, 1.0 GHz
``rst_n``              in    1                 core reset, active low, asynchronous assert
``nbrK_data``          in    64     450 ps     stream word, byte 0 in bits 7:0
``nbrK_valid``         in    1      450 ps
``nbrK_ready``         out   1      450 ps
``tupK_valid``         out   2      500 ps     bit 1 set only with bit 0
``tupK_index``         out   64     500 ps     slot 0 in 31:0, slot 1 in 63:32
``tupK_value``         out   128    500 ps     slot 0 in 63:0; 0 for a miss
``tupK_row``           out   48     500 ps     row ID bits 23:0 of each slot
``tupK_last``          out   2      500 ps     the row's final neighbor
``tupK_miss``          out   2      500 ps     index outside the window
``tupK_ready``         in    1      500 ps
``descK_data``         in    64     550 ps     row ID 31:0, count 62:32, end of block 63
``descK_valid``        in    1      550 ps
``descK_ready``        out   1      550 ps
``fill_data``          in    128    550 ps     value for offset p in 63:0, p + 1 in 127:64
``fill_valid``         in    1      550 ps
``fill_ready``         out   1      550 ps     high whenever the core is out of reset
``ring_clk``           in    1                 ring clock, 100 MHz, asynchronous
``ring_rst_n``         in    1                 ring reset, active low, asynchronous assert
``ring_in_data``       in    8      4 ns
``ring_in_valid``      in    1      4 ns
``ring_out_data``      out   8      4 ns
``ring_out_valid``     out   1      4 ns
``test_clk``           in    1                 test clock, 400 MHz
``test_mode``          in    1                 static; see the start-up rule in the spec
``scan_en``            in    1                 synchronized; see the tester window
``scan_in``            in    8      4 ns       shift only
``scan_out``           out   8      4 ns       shift only
=====================  ====  =====  =========  ============================================

Slot 0 of a tuple port is always the older tuple of the lane. Tuples of one lane leave
in the order of that lane's neighbor stream. The order between lanes is free.

Partition ports (nse_lane)
--------------------------

The partition uses the top's names without the lane digit on its south edge. On the
north edge it has the gather ports and the signals the top distributes.

====================  ====  =====  ===========================================
Port                  Dir   Bits   Meaning
====================  ====  =====  ===========================================
``greqP_valid``       out   1      gather request on port P (0 or 1)
``greqP_offset``      out   11     ``index - win_base``
``greqP_tag``         out   7      ROB address ``n[7:1]`` of entry ``n``
``gcredit``           in    2      one-cycle pulse per port: one window entry freed
``gretP_valid``       in    1      gather return on port P
``gretP_tag``         in    7      the tag of the request
``gretP_value``       in    64     the bank word
``desc_data``         in    64     as at the top
``desc_valid``        in    1
``desc_ready``        out   1
``win_base``          in    32     the window base, core domain
``clk``               in    1
``ring_clk``          in    1
``rst_n``             in    1      synchronous core reset, active low
``ring_rst_n``        in    1      synchronous ring reset, active low
``ring_in_data``      in    8      west edge
``ring_in_valid``     in    1      west edge
``ring_out_data``     out   8      east edge, same height as ``ring_in_data``
``ring_out_valid``    out   1      east edge
``scan_in``           in    8      west edge
``scan_out``          out   8      east edge; tied low in the RTL
``scan_en``           in    1      the registered scan enable of ``nse_test_ctrl``
====================  ====  =====  ===========================================

Each reset acts at the second rising edge of its clock at which it is low and ends at
the second at which it is high, so ``nbr_ready`` and ``desc_ready`` are high from that
edge and the first transfer is taken at the next. A transfer taken at the first two
edges with ``rst_n`` low is discarded.

A ring header may reach the node from the 6th rising edge of ``ring_clk`` at which
``ring_rst_n`` is high, and inside the top it never comes earlier.

A gather port carries at most one request and one return a cycle. A return comes 5
cycles after its request at the earliest. It comes exactly 5 cycles after it when, until
the request is served, no other request for its bank and no other request of its port
is waiting at the top, and no fill beat takes its bank. Returns of one port can come in
any order.

Configuration registers
-----------------------

A packet is a header byte (bit 7 write, bits 6:4 hop count, bits 3:0 register) and
four data bytes, least significant first, then at least one idle cycle. Hop 0 is the
top and hops 1 to 4 are lanes 0 to 3. Registers 6 to 15 of every node read 0 and
ignore writes. A write to a read-only register is ignored.

Top (hop 0)
~~~~~~~~~~~

====  ==============  ======  ======  ==========  ======================================
Reg   Name            Access  Domain  Reset       Meaning
====  ==============  ======  ======  ==========  ======================================
0     ``ID``          RO      ring    0x4B4E5345  block identifier
1     ``WIN_BASE``    RW      core    0           window base; a write clears the fill
                                                  pointer
2     ``FILL_PTR``    RO      core    0           next offset that fill writes (even)
3     ``FILL_BEATS``  RO      core    0           fill beats accepted, wraps at 2^32
4     ``CONFLICTS``   RO      core    0           cycles in which some port took no
                                                  offer, though a cycle earlier its
                                                  window held a request for a bank that
                                                  had no offer to that port in flight
5     ``SCRATCH``     RW      ring    0           no function
====  ==============  ======  ======  ==========  ======================================

Lane (hops 1 to 4)
~~~~~~~~~~~~~~~~~~

====  ============  ======  ======  =====  ================================================
Reg   Name          Access  Domain  Reset  Meaning
====  ============  ======  ======  =====  ================================================
0     ``TUPLES``    RO      core    0      tuples that moved on ``tup_``, wraps at 2^32
1     ``ROWS``      RO      core    0      descriptors retired by the decoder, zero-count
                                           rows included
2     ``MISSES``    RO      core    0      tuples with ``miss = 1`` that moved on ``tup_``
3     ``ERRORS``    RO      core    0      overlong varints
4     ``STATUS``    RO      core    1      bit 0: idle (no descriptor held or in decode,
                                           gather queue, ROB and output register empty),
                                           bits 31:1 read 0
5     ``SCRATCH``   RW      ring    0      no function
====  ============  ======  ======  =====  ================================================

Shared resources
----------------

Wherever two requests can meet on one address or resource, the outcome is given
below, or the order is stated to be free.

==================================  =====================================================
Meeting                             Outcome
==================================  =====================================================
Two ports' requests on one bank     The bank serves one, chosen round-robin among the
                                    ports; the other stays in its window and is served
                                    in a later cycle. Its tuple still leaves in list
                                    order.
Two entries of one port window on   The oldest entry is served first.
one bank
A fill beat and a gather on one     The fill takes the bank. The gather waits.
bank in one cycle
A fill beat and a gather on one     The order is free: the gather returns the old or the
word                                new value. The host fills a window before it sends
                                    rows that use it.
A ``WIN_BASE`` write with gathers   Each index is range-checked against the old or the
in flight                           new base, and the order is free; values come from
                                    the banks as they are when read. The host changes
                                    the window only when every lane's ``STATUS`` shows
                                    idle.
A ``WIN_BASE`` write and a fill     The first fill beat of the new window may be sent 3
beat                                ``ring_clk`` cycles after the rising edge of
                                    ``ring_clk`` that takes the packet's last byte. A
                                    beat sent earlier goes to the old pointer or to
                                    offset 0, and the order is free.
A ring write and a core read of     The core register changes in one ``clk`` cycle, so a
one register                        core read sees the old or the new 32-bit value,
                                    never a mix. A ring read returns a snapshot from the
                                    last 16 ``ring_clk`` cycles.
A ROB value write and the head      Cannot meet: the head reads an entry only after the
read                                cycle in which its ready bit was set.
Two returns on one port in a        Cannot meet: every return path has the same
cycle                               latency and a port issues one request a cycle.
==================================  =====================================================

Resets at the ports
-------------------

Each reset's minimum length, and what each does alone, is in the specification.
While the core is in reset, ``nbrK_ready``, ``descK_ready`` and ``fill_ready`` are low
and ``tupK_valid`` is 0. While any ring node is in reset, ``ring_in`` takes nothing
and ``ring_out_valid`` is low. A ring reset stops ``ring_in`` and ``ring_out`` from at
most 4 ``ring_clk`` cycles after ``ring_rst_n`` falls. A packet taken in those cycles
may or may not take effect.
