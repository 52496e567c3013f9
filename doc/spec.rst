Kenitra-NSE specification
=========================

Kenitra-NSE is the neighbor stream engine of one graph analytics tile. It takes four
compressed neighbor-list streams, decodes them into absolute vertex indices, gathers
the 64-bit value of every index that falls in the current 2,048-vertex window from
eight value banks, and emits the tuples in list order, up to 8 a cycle. It runs at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C) in ASAP7.

The block has two levels. The partition ``nse_lane`` holds one lane and is hardened
once, then placed four times as ``u_lane0`` to ``u_lane3``, west to east. The top
``kenitra_nse`` holds the crossbar, the eight banks, the fill path, the test clock
controller, the reset synchronizers and the top node of the configuration ring.
Ports, registers and the ordering rules at each shared resource are in
:doc:`interface`. This document explains how the block works and derives its sizes
and margins.

Data format
-----------

A row is one descriptor on ``descK_`` and its neighbor list on ``nbrK_``. The
descriptor carries the row ID in bits 31:0, the neighbor count in bits 62:32 and the
end-of-block flag in bit 63. The neighbor list is a byte stream of varints in LEB128
order: each byte holds seven data bits (bits 6:0) and bit 7 is set on every byte but
the last of a varint. The first varint of a row is the absolute index of its first
neighbor. Each later varint is the delta from the previous neighbor. Byte 0 of a
stream word is ``data[7:0]`` and comes first in the stream.

Rows are byte-packed, so a row may start anywhere inside a word and the next row
starts at the byte after the last varint of the previous one. The one exception is a
row whose descriptor has the end-of-block flag set. After its last varint, the lane
drops the rest of the current 64-bit word, so the host can pad its last word and
start the next block on a word boundary. A row that ends on a word boundary drops
nothing.

For example, a row with ID 7 and neighbors 300, 301, 309 is sent as descriptor
``0x00000003_00000007`` and the bytes ``AC 02 01 08``. The tuples are
(300, row 7), (301, row 7) and (309, row 7, last).

Malformed input
~~~~~~~~~~~~~~~

An index is 32 bits, so a varint has at most five bytes. A varint ends at the first
byte whose bit 7 is clear or at its fifth byte, whichever comes first. Bits above 31
of a five-byte varint are dropped. An overlong varint (bit 7 set on its fifth byte) is
therefore read as five bytes, and its following byte starts the next varint. Each
overlong varint increments the lane's ``ERRORS`` counter.

Index arithmetic is modulo 2^32, so a delta that carries past 2^32 - 1 wraps. A
zero-count row consumes its descriptor and no bytes and emits no tuple. Its
end-of-block flag still drops the rest of the current word.

The lane decodes the stream strictly by descriptor counts. It cannot detect that a
stream and its descriptors disagree. When the stream runs short, the lane waits for
more words. When the descriptors run short, it waits for a descriptor. A wrong count
shifts the row boundaries of every later row until the next end-of-block flag, which
realigns the stream to a word boundary only if the host padded there. A core reset
always restores alignment.

Lane pipeline
-------------

``DELTAS`` is the number of varints the decoder takes per cycle. It is set by its
default in ``nse_lane`` (range 3 to 5). Throughput does not depend on it in that range,
because the decoder runs ahead of the two gathers a cycle that the lane can issue. At 6
the gather queue holds the rate down (see the ordering rules below), so 6 is left out.

========  =====================================================================
Stage     Work
========  =====================================================================
L0        Two-entry skid buffer on ``nbr_``; four-entry descriptor FIFO
L1        16-byte byte window. Find the varint ends in its first 8 bytes, take up
          to ``DELTAS`` complete varints of the current row, shift the window by
          the bytes taken, refill from L0 by whole words
L2        Extract the 7-bit groups into 32-bit values; prefix sums of the values
L3        ``index[j] = base + prefix[j]`` and ``base <= base + total``, with
          ``base`` taken as 0 at the start of a row
L4        Range check ``index - win_base < 2048``; write the entries into the
          8-entry gather queue
L5        Allocate ROB entries in list order, write their metadata, drive the two
          gather request ports. This register is the issue point
L6 to L9  Take returns, write values, read the ROB head in order, register the
          two output tuples
========  =====================================================================

Two loops must close in one cycle. The byte-consumption loop in L1 covers the end
search, the limit by the row's remaining count and the window shift. Its inputs come
from registers: the continuation bits, a byte-valid mask and flags for "remaining count
at least k". The five-byte cap needs no chain, because at most one overlong varint can
end in 8 bytes. The shift position after each possible limit is built in parallel and
the limit selects one of them last, ahead of a 9:1 byte mux. The remaining count is
split into 28 and 3 bits, and the borrow into the high part arrives a cycle later, which
keeps the long decrement out of the loop. The base update in L3 needs only one row of
full adders and a mux, because the prefix sums are finished in L2 in carry-save form
and the base itself is kept in carry-save form. The full carry-propagate adds happen
on the index outputs, outside the loop. An end-of-block drop takes one extra L1 cycle.
Extraction stops at the row end, so a new row always starts at slot 0 of a cycle.

The idle input-to-issue depth is 7 cycles. When a lane is idle, its descriptor has
been accepted at least 8 cycles earlier, and the row's first data word is accepted on
``nbr_`` in cycle t, the gathers of the row's first two neighbors are on the lane's
``greq0_`` and ``greq1_`` ports in cycle t + 7, provided both varints end in the first
8 bytes of the row. The top adds no register on the stream or tuple ports, so the same
depth holds at the top's ports.

Gather queue and issue
~~~~~~~~~~~~~~~~~~~~~~

The gather queue holds up to 8 decoded neighbors. L5 takes up to two a cycle, in list
order, and gives each one the next ROB entry ``n``. ROB entry ``n`` lives in macro half
``n[0]`` at address ``n[7:1]``. A neighbor in the window is issued on gather port
``n[0]`` with ``tag = n[7:1]`` and ``offset = index - win_base``. Because two entries
taken in one cycle are consecutive, each port carries at most one request a cycle and
each macro half takes at most one metadata write a cycle.

A neighbor outside the window takes its ROB entry, is marked ready at once and is
emitted with ``miss = 1`` and value 0. It uses no port and no bank.

Each port has a credit counter that starts at 8 after reset. A request spends one
credit and a ``gcredit`` pulse returns one. Issue stops at the first neighbor whose
port has no credit or for which the ROB has no free entry, so issue stays in list
order.

Reorder buffer and output
~~~~~~~~~~~~~~~~~~~~~~~~~

The ROB has 256 entries on four ``fakeregfile_128x64`` macros. Two hold the values
(half 0 and half 1). Two hold the metadata of the same halves: index (32 bits), row
tag (24 bits), ``last`` and ``miss``. A ready bit per entry is set when the value is
written (or at allocation for a miss) and cleared when the entry leaves. The head
reads the two oldest entries when both are ready, or the oldest alone when only it is
ready. The two entries lie in different halves, so each macro takes one read a cycle.
An entry is read only in a cycle after its ready bit was set, so no macro reads and
writes one address in one cycle.

The output register drives ``tup_``. Slot 0 is always the older tuple, and
``valid[1]`` is never set without ``valid[0]``. A tuple stays on the port until
``tup_ready`` is high at a rising edge.

Crossbar and banks
------------------

The top holds eight ``fakeram_256x64`` banks with the current window. An offset maps
to bank ``offset[2:0]`` and word ``offset[10:3]``, so consecutive vertices fall in
consecutive banks.

Each of the eight gather ports (two per lane) has an 8-entry request window at the
top. A lane never sends more than it has credits for, so a window never overflows.
A separable allocator matches windows to banks in two pipelined stages, so that no
cycle holds both arbiters. In the first, every bank picks one port round-robin among
those whose window holds a request for it and registers an offer of that port's
oldest entry for the bank, with the entry's word. In the next cycle every port takes
the first offer in its own round-robin order that no fill beat hides. A port can
therefore issue out of order inside its window, which keeps all eight banks busy when
the lanes drift out of step. An accepted entry leaves the window and returns a credit
to its lane.

A bank keeps an offer that its port did not take and makes no other offer until the
port takes it. The bank then picks again, with its pointer just past that port. A bank
always leaves the port of its current offer out of its pick. The pick is used only when
the bank has no offer or its offer is taken in that cycle, and a taken entry is still
in the window in that cycle, so without the exclusion the bank could offer the same
entry a second time, or the port's next entry with the word of the first. Because the
exclusion does not wait for the take, every bank's pick starts from registers (the
windows' request vectors and the offer register), and the take only selects between
the kept offer and the new pick. A port with several entries for one bank is therefore
served by that bank at most every other cycle, while other ports can use the bank in
between.

A port's pointer moves just past its first offer when it takes that offer. When a fill
beat hides the first offer, the port takes its next visible offer, if it has one, and
its pointer stops on the hidden offer's bank, so that offer comes first in the next
cycle.

For example, ports 0 and 3 both hold an entry for bank 5 in cycle t, and bank 5's
pointer favours port 3. Bank 5 offers port 3's entry at the end of t. In t + 1 port 3
also has an offer from bank 2, which comes first in its order, so it takes bank 2 and
bank 5 keeps its offer. In t + 2 port 3 takes bank 5, and bank 5, leaving port 3 out,
offers port 0's entry, which port 0 takes in t + 3.

No entry waits forever. A port's pointer never passes an offer that the port has not
taken. In a cycle in which its first offer is visible, the port takes it and its pointer
moves past it, closer to any offer that it keeps. In a cycle in which its first offer
is hidden, its pointer stops on that offer, which is visible in the next cycle because
the fill moves to another bank pair with every beat. A kept offer from bank b is
therefore taken at the latest in the eighth cycle in which the port's first offer is
visible. That is within 8 cycles of the offer with no fill, and within 16 cycles with a
fill beat in every cycle. A write of ``WIN_BASE`` returns the fill pointer to pair 0
and can hide one pair in two cycles in a row, which adds at most one cycle each time.
A bank offers the first requesting port after its pointer, and its pointer moves past
every port it offers, so a port that keeps asking is offered within eight offers.
Offers for one bank go to a port's entries oldest first, and a port holds at most eight
entries. A fill beat leaves the pointers of its two banks where they are.

The fill stream writes two values a beat to consecutive offsets from a fill pointer.
The pointer is even, so word 0 of a beat goes to an even bank and word 1 to the odd
bank above it. A fill write takes its two banks before any gather. A beat accepted on
``fill_`` in cycle f hides the offers of its two banks from the ports in cycle f + 2,
and its write is in their bank address registers in cycle f + 3. The hidden offers
stay for the next cycle. ``fill_ready`` is high whenever the core is out of reset,
so the fill stream is never stalled. A write of ``WIN_BASE`` sets the fill pointer to
0. The pointer wraps from 2,046 to 0.

The request, credit and return latencies are the same for every lane, port and bank.
A wire stage added to the longest path of a kind is added to every path of that kind.
Otherwise two returns of one port could reach its return mux in one cycle and one
value would be lost.

The table follows one gather that waits nowhere. Each row names the registers, and
the macro outputs, whose outputs are valid in that cycle, with the logic that works on
them.

=====  ==========================================================================
Cycle  Valid outputs and the work on them
=====  ==========================================================================
0      The lane's issue register drives ``greq``
1      Top window register; every bank picks a port
2      Offer register at the middle of the band; every port takes one offer
3      Bank address register beside the bank; issue record of the taken entry,
       which drives ``gcredit``
4      Bank output, through the port's return mux
5      Top return register beside the lane drives ``gret``
6      Lane return register, which writes the value macro
7      Write record, which sets the ready bit
8      Ready bit; the head reads the value and metadata macros
9      Macro outputs, put in list order
10     Output register drives ``tup_``
=====  ==========================================================================

A gather takes exactly 5 cycles from ``greq`` to ``gret`` when its bank picks it in
cycle 1 and its port takes the offer in cycle 2. That holds when, in cycle 1, no older
entry of its port asks for the same bank and the bank either has no offer or has its
offer taken and picks this port, and when, in cycle 2, no fill beat hides the offer and
no visible offer comes before it in the port's order. A request meets these
conditions whenever, in cycles 1 and 2, no other entry for its bank is in any window
and no other entry is in its own window, and no fill beat hides its bank in cycle 2.
Otherwise every cycle that the entry waits for its offer, and every cycle that the
offer waits to be taken, adds one cycle.

For example, port 0 sends A for bank 2 and port 2 sends C for bank 2 in cycle 0, and
port 0 sends B for bank 5 in cycle 1. Bank 2's pointer favours port 2, so bank 2
offers C in cycle 2 and A in cycle 3, and bank 5 offers B from cycle 3. Port 0 takes A
in cycle 3, since bank 2 comes first in its order, and B in cycle 4, so B is on
``gret`` in cycle 7, 6 cycles after its request, though nothing met it on its bank. Two
entries of one port for one bank, sent in consecutive cycles, take 5 and 6 cycles,
because the bank leaves the port out of its pick in the cycle of the first take.

The lane takes exactly 5 cycles from ``gret`` to ``tup_`` when the head reads the
entry in cycle 8 and the output register has room. The head reads it in cycle 8 when
every older entry of the lane has been read by then or is read with it. That is 10
cycles from issue to port against the limit of 11, for an isolated gather and for a
gather in traffic that meets the conditions of both halves. Each cycle of waiting in
either half adds one.

One of the two spare cycles went to the wire stage between the offer register at the
middle of the band and the bank address register, because the 110 ps wire to a far
bank does not fit in one cycle with the allocation logic at SS. The ports take their
offers in that same cycle, so the two-stage allocator adds no cycle. The bank reads the
word of every visible offer, before it is known whether the offer was taken, and only a
taken offer has an issue record in the return path. An offer that is not taken costs
one bank read and nothing else.

The issue record drives ``gcredit`` in cycle 3. The lane registers it at its port in
cycle 4, and its credit count and flag include it in cycle 5, so a request that spends
the returned credit is on ``greq`` in cycle 6 at the earliest. The credit loop is
therefore 6 cycles. A port that sends a request every cycle keeps 6 of its 8 credits in
flight, and the other 2 let its entries wait up to two cycles in the window before
issue stops.

Sustained rate
~~~~~~~~~~~~~~

The block emits 8 tuples a cycle when every lane issues two gathers a cycle and no two
gathers of one cycle meet on a bank. The sustained workload uses rows of 16 to 64
neighbors whose deltas are ``1 + 8m`` with ``m`` from 0 to 15, so each delta is one
byte and consecutive neighbors fall in consecutive banks. Each row's first index puts
its bank right after the previous row's last bank. All four lanes start in the same
cycle on bank pairs 0-1, 2-3, 4-5 and 6-7, and each lane advances two banks a cycle,
so the four lanes never meet. The decoder takes four one-byte deltas a cycle against
two issued, so it refills the gather queue across the row starts, where it loses up to
two slots for the absolute first index.

Ordering rules from the protocol models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gather protocol (ports, credit windows, allocator, banks, returns, ROB commit and
fill writes) was model-checked in Murphi before the crossbar and ROB were written
(``make model``), and the cycle-level model again for the two-stage allocator. The
message-level model and the cycle-level model check that a bank is granted once a
cycle, that a return goes only to a waiting entry, that credits are conserved and no
window overflows, that each value is its own word's value, that tuples leave in list
order, and that every ROB can always drain. Both run at the
smallest size at which requests collide (two lanes of one port each, two banks,
windows and credits of two, a ROB of two), because larger models did not finish in
five minutes. They leave out the second port of a lane, ROBs larger than the credits,
the request wire delay, fills that change values, and the output register. The
message-level model keeps a one-step allocator, because an offer only delays a grant.
In the cycle-level model a fill beat may hide the offers of either bank or of both in
any cycle. It takes 83,584 states and about 160 seconds. Neither model bounds how long
an entry waits, so the pointer rule for hidden offers rests on the argument above.

The models needed these rules, which the RTL follows:

- A fill beat that takes a bank pair leaves both of its round-robin pointers unchanged,
  and the offers of the pair wait for the next cycle.
- A bank leaves the port of its current offer out of its pick. Without this the cycle
  model finds an offer whose entry has already left the window, and the RTL asserts
  that every offer in flight still has its entry and that the word registered with an
  offer is that entry's word when the port takes it. These assertions, and those of
  the windows, bank slices and return paths, hold in functional mode only and are off
  while ``test_mode`` is high: in test mode the register groups clock on different
  phases and the lanes' scan chains drive ``greq``, so registers of two groups no
  longer keep these relations.
- An entry freed by a head read in cycle h is allocated again from cycle h + 1 at the
  earliest, so a metadata macro never reads and writes one address in one cycle. The
  RTL allocates it from cycle h + 2, because the freed count is registered.
- The head uses the ready bits as they stand at the start of the cycle, with no bypass.
- Return paths of unequal length let two returns of one port meet at its return
  register, which the cycle model shows with one bank path a stage longer. This is the
  counterexample of review finding R7, and the bench repeats it as a directed case.

The cycle model of the decoder also showed a limit of the gather queue as built. L4
writes a group only when the whole group fits, and holds L1 to L4 for a cycle
otherwise. With ``DELTAS`` of 3 to 5 the model keeps two gathers a cycle on the
sustained workload. With ``DELTAS = 6`` a group fits only when the queue holds 2 or
fewer, the decoder then delivers exactly two a cycle with no margin, and every short
group at a row end costs an issue slot (7871 tuples per 1,000 cycles in the model).
Writing as many entries as fit and keeping the rest of the group in L4 gives 8000 in
the model, but L4 would then have to realign the rest. The design uses
``DELTAS = 4``, so the range of ``DELTAS`` stops at 5 instead.

Clocks, modes and test
----------------------

==============================  =========================  ========  ======================
Clock                           Source                     Period    Modes
==============================  =========================  ========  ======================
``clk``                         port ``clk``               1.0 ns    func
``ring_clk``                    port ``ring_clk``          10 ns     func
``test_clk``                    port ``test_clk``          2.5 ns    func, shift, capture
``shift_ph0`` to ``shift_ph3``  phase gates in             10 ns     shift
                                ``nse_test_ctrl``
``capture_clk``                 all four phase gates       10 ns     capture
==============================  =========================  ========  ======================

The three port clocks are asynchronous to each other. Uncertainty is 30 ps for setup
and 8 ps for hold on every clock. At the partition, the clock ports carry ``clk`` and
``ring_clk`` in func, ``shift_clk`` in shift and ``capture_clk`` in capture, each test
clock defined on both clock ports.

``nse_test_ctrl`` counts ``test_clk`` modulo 4 and gates it through one clock gate per
phase. Its counter and registers are not scanned. ``test_mode`` low clears the counter
and the registers at once, with no edge of ``test_clk``, and holds them cleared. After
``test_mode`` rises, rising edges of ``test_clk`` are numbered from 1, and frame ``f``
is made of edges 4f + 1 to 4f + 4. In a shift frame, phase ``g`` passes edge 4f + 1 +
g, which gives four 100 MHz clocks 2.5 ns apart. In a capture frame, all four gates
pass edge 4f + 1. In a closed frame no gate passes an edge. The first frame after
``test_mode`` rises is always closed, and the scan enable starts at 0. A capture can
then start at frame 1, while a shift takes its own closed frame and starts at frame 2.
When ``test_mode`` falls, the scan enable goes to 0 at once, and from power-up it is 0
whenever ``test_mode`` is low, with ``test_clk`` running or stopped.

Lane ``k`` takes phase ``3 - k``. Both of its clock ports are fed from that phase
through clock muxes that ``test_mode`` selects, so in func the phases never reach a
functional register. The top's own registers form four groups, one per phase, each
behind its own pair of clock muxes, and the banks take the clock of their group.
In test mode no register uses ``clk`` or ``ring_clk``, which may stop.

Scan enable
~~~~~~~~~~~

The ``scan_en`` port never drives a scan flop. ``nse_test_ctrl`` brings it through a
two-stage synchronizer on ``test_clk`` and takes the synchronized value at edge 4f,
the last edge of frame f - 1. If the value asks for the other kind of frame, frame f
is closed and the new kind starts at frame f + 1. The internal scan enable changes at
that same edge, so it settles for a whole closed frame before the first edge that uses
it. It drives every scan enable pin and every clock gate's test enable, and it reaches
each partition on its ``scan_en`` port. With ``test_mode`` low it is 0.

The tester changes ``scan_en`` in the first 1.5 ns after the phase-0 edge of a frame
(edge 4f + 1). The change is then taken at the end of that same frame. A change in a
later cycle of the frame is taken at the end of the next frame. A change within 0.5 ns
of the phase-1 edge may be taken at either.

Without this controller, a change of ``scan_en`` would have to fall inside the 2.5 ns
between the phase-3 edge and the capture pulse, which no mode times. Half the chains
would then capture or lose a bit.

Starting test mode
~~~~~~~~~~~~~~~~~~

The frame must start at a known edge, because the tester changes ``scan_in`` and
``scan_en`` against it. The tester runs ``test_clk`` for at least 4 cycles with
``test_mode`` low, which clears the ``scan_en`` synchronizer. It then stops
``test_clk`` low, raises ``test_mode``, waits at least 10 ns and restarts
``test_clk``. The first rising edge after the restart is edge 1. ``test_mode`` never
changes while ``test_clk`` runs.

Scan chains
~~~~~~~~~~~

Each partition has 8 balanced chains and the top has 8. Top chain ``i`` runs
``scan_in[i]``, lane 0, lane 1, lane 2, lane 3, ``scan_out[i]``. The top's segment
``i`` is on phase ``i mod 4`` and is stitched in after the lane of the same phase,
lane ``3 - (i mod 4)``. Every hop of a chain then goes from a later phase to an earlier
or the same one. A hop the other way would let the later register take the earlier
one's new value in the same frame, which static timing does not flag, so the flush on
the final netlist checks each chain's length.

The scan flops are ASAP7 ``SDFH`` cells, which have only an inverted output, so a chain
may invert between flops. Synchronizer flops, the reset synchronizers and the
controller's own registers are not scanned, and no chain ends on a synchronizer's
first stage.

No edge may clock more than 30% of the scan flops. Each lane holds about a fifth of
all scan flops and each top group about a twentieth, so each phase clocks about 25%.

Partition clock ports in test modes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In shift and capture, one clock is defined on both of a partition's clock ports, but
the top feeds them through two muxes and two trees. The partition therefore times
every path between its two clock trees with up to 10 ps between the ports (a source
latency of 0 to 10 ps on ``ring_clk`` against ``clk`` and the other way). The top keeps
the arrival at the two ports of each lane within 10 ps of each other in shift and
capture, which the project's own skew check (``make clock-skew``) enforces in both
test modes at the SS, TT and FF corners. This 10 ps is a budget between the two
levels: the partition's shift and capture SDC and the top's check carry the same
figure, and a change to one changes the other.

Top clock trees
~~~~~~~~~~~~~~~

Each of the four register groups of the top hangs on its group mux. Its registers are
cut by x into eight slices of equal count, and a slice wider than 40 um into pieces
no wider, each with a tap buffer at its registers' median place. The taps hang on a
binary trunk of buffers along the group's median height, whose root stands at the
mux's x and whose other buffers stand at the middle of their taps; a trunk hop longer
than 60 um gets repeaters along it, in the band. The tree builder builds only the
trees under the taps, and each bank gets a buffer beside its clock pin, fed from its
group's tree. The taps of a group are brought to its latest tap, and then the groups
and the lanes' clock pins to the latest of them, by delay buffers at the taps and at
the muxes' inputs, first on the placement estimate and again on the global route's.
There, a group or lane still more than 8 ps after the earliest of its clock in func
takes faster flavours of its own functional-input buffers, since a whole buffer moves
it by about 32 ps.
The ring clock's four groups take the tree builder's trees directly, without
trunks, and are balanced alike. The paths
from the phase gates to the muxes' test inputs are balanced in capture at SS, in both
stages.

Modes
~~~~~

===========  ==========================================  ===============================
Mode         Case analysis                               Timed
===========  ==========================================  ===============================
``func``     ``test_mode = 0``, scan enable 0            ``clk``, ``ring_clk``,
                                                         ``test_clk``, crossings bounded
``shift``    ``test_mode = 1``, scan enable 1            scan paths on the four phases
``capture``  ``test_mode = 1``                           all groups on ``capture_clk``,
                                                         the scan enable from its
                                                         ``test_clk`` register
===========  ==========================================  ===============================

Resets
------

``rst_n`` resets the core (``clk``) domain and ``ring_rst_n`` the ring domain. Each is
asserted asynchronously and leaves reset through a two-stage synchronizer at the top.
The synchronized reset is then pipelined. The top's core logic and the four lanes
leave reset in the same cycle, so the two sides of the gather ports start together.
Every register outside the synchronizers and the test controller resets synchronously,
because the ASAP7 scan flops have no asynchronous reset.

A core reset alone clears the decoders, gather queues, ROBs, output registers,
request windows, allocator, fill pointer, ``WIN_BASE`` and all counters. Rows, gathers
and tuples in flight are lost. The banks keep their contents. The ring keeps running:
ring-domain registers keep their values, a write to a core register during the reset
is acknowledged and discarded, and reads of core registers return reset values once
the next snapshot has crossed.

A ring reset alone clears the ring nodes and the ring-domain registers and drops the
packets in flight. The core domain runs on with ``WIN_BASE`` and its counters intact.

While its logic is in reset, every ``ready`` output is low and every ``valid`` output
is low. ``ring_in`` takes no packet while any ring node is in reset.

========================  ==================================================
Reset                     Minimum length
========================  ==================================================
``rst_n``                 100 ns (100 ``clk`` and 10 ``ring_clk`` cycles),
                          with both clocks running
``ring_rst_n``            100 ns (10 ``ring_clk`` and 100 ``clk`` cycles),
                          with both clocks running
========================  ==================================================

Each length covers the synchronizer, the reset pipeline and the longest handshake
that the reset must clear, the ring-to-core write handshake, which takes at most 4
``ring_clk`` cycles to complete from either side. The lengths count cycles of both
clocks, so in capture frames, where both domains take one pulse a frame, each reset
lasts at least 100 frames (1 us). For the same reason the first fill beat after a
``WIN_BASE`` packet waits at least 8 frames in capture mode.

The core reset pipeline holds each ``ready`` low from at most 4 ``clk`` cycles after
``rst_n`` falls. A transfer accepted in those cycles is discarded. Counting the first
rising edge of ``clk`` at which ``rst_n`` is high as edge 1, ``nbr_ready``,
``desc_ready`` and ``fill_ready`` are high from edge 5, so the first transfer is taken
at edge 6. A ring reset stops ``ring_in`` and ``ring_out`` from at most 4 ``ring_clk``
cycles after ``ring_rst_n`` falls. A packet taken in those cycles may or may not take
effect.

The lanes' ring nodes leave reset two ``ring_clk`` cycles before the top node. The
snapshot loops of all five nodes, the top's included, leave reset no later than the
lane nodes, so that each holds a copy of its core registers by the 8th rising edge
below, after power-up, a ring reset alone or both resets together. A
packet cut by a ring reset is then dropped whole, because the top node discards every
byte until it sees ``valid`` low. A ring packet is accepted when its header is sampled
at or after the 8th rising edge of ``ring_clk`` after ``ring_rst_n`` rises, with
``valid`` low at the edge before it.

Configuration ring
------------------

The ring carries 8 data bits and a valid bit on ``ring_clk``, with one register stage
per node. It runs from ``ring_in`` through the top node (hop 0), lane 0 to lane 3
(hops 1 to 4), back through one register at the top to ``ring_out``. Packets are
addressed by hop count, so the four partitions need no strap.

A packet is five bytes with ``valid`` high, followed by at least one idle cycle. The
header byte holds the write flag in bit 7, the hop count in bits 6:4 and the register
number in bits 3:0. Four data bytes follow, least significant first. Each node
decrements the hop count of every header it passes. The node that receives a header
with hop count 0 owns the packet. For a write it takes the data bytes and passes them
on unchanged. For a read it replaces them with the register's value. The host reads
the reply at ``ring_out`` 6 ``ring_clk`` cycles later, with the hop count lowered by 5
(the return register at the top is not a node).
A packet whose ``valid`` drops early writes nothing. Bytes after the fifth pass
through unchanged.

Ring-domain registers change in the cycle after the last data byte reaches the node.
A write to a core-domain register crosses through a request and acknowledge handshake
and takes effect at most 2 ``ring_clk`` cycles plus 4 ``clk`` cycles after that. Core
values that the ring reads (counters, ``WIN_BASE`` and status) cross as snapshots: a
loop copies them into ring-domain shadows continuously, and a read returns a value
that the register held during the 16 ``ring_clk`` cycles before the header reached the
node. The register map is in :doc:`interface`.

Memories
--------

=============================  ========================  ======  ===============
Use                            Macro                     Count   Size (um)
=============================  ========================  ======  ===============
Value banks, single port, top  ``fakeram_256x64``        8       16.72 x 42.0
ROB values and metadata, 1R1W  ``fakeregfile_128x64``    16      8.36 x 33.6
=============================  ========================  ======  ===============

Each macro sits behind a wrapper, ``nse_bank_ram`` or ``nse_rob_ram``. The project's
own behavioural models of both macros have the Liberty pin names. We do not use the
kit's models, because its ``fakeregfile_128x64`` model has the wrong ports and its
``fakeram_256x64`` model ORs each write into the old word and starts from X, so a
refilled window would read the OR of two windows. In our bank model a write replaces
the word, and a read returns the word as it was before a write in the same cycle. A
bank never reads and writes in one cycle, because a fill takes the bank from the
allocator. Both macros have only a typical Liberty view, so timing takes a 10% derate
on them and figures that depend on them are estimates. Their clock-to-output is
218 ps and their setup and hold 50 ps.

Floorplan
---------

The estimates below came before the RTL. The first synthesis (SS, RVT first)
gave 24,506 cells for the partition, within 2% of its 24,000, so ``DELTAS`` keeps its
default of 4. The top's own logic came to 28,433 cells against the planned 16,000,
because the crossbar's return muxes (512 bits of 8:1), its per-port oldest-entry
selection, the unordered request windows and the allocation and fill stages take far
more than the plan allowed. None of it is padding, so the planned size is corrected
here. The block then has about 126,500 placed cells (4 x 24,506 + 28,433) against the
planned 112,000. The partition's core came to 65.2 x 116.6 um at 55.4% and the top first to
292.0 x 180.4 um (1.62:1). The first global route of the top showed that every
vertical cut carries 1,100 to 1,650 nets against about 1,130 horizontal tracks in a
17 um band, so the band grew to 25 um and the top to 292.0 x 189.0 um (1.55:1), still
within the outline's range (runs/top_band.rst).

===============================  =================================================
Item                             Estimate
===============================  =================================================
Partition cells and macros       3,250 um2 of cells and 1,124 um2 of ROB macros
Partition core at 56%            7,800 um2, about 66 x 118 um
Top outline                      about 288 x 180 um (1.6:1)
Partition row                    four partitions along the south, 2 um from the
                                 edge, 6 um channels (limit 8 um)
Crossbar band                    about 17 um between the partitions and the banks
                                 (25 um after the first global route)
Bank row                         eight banks along the north edge at a 36 um pitch,
                                 each with its slice logic in the gap to its west
===============================  =================================================

In a partition the value macros are flush with the west edge (MY, pins facing east)
and the metadata macros flush with the east edge (R0, pins facing west), vertically
centred. The decoder and the output registers sit in the south band next to the stream
and tuple pins. The issue and return registers, the descriptor FIFO and the ring node
sit in the north band. The stream and tuple pins are on the south edge, the gather,
descriptor, window base, clock and reset pins on the north edge, and ring and scan
pins enter on the west edge and leave on the east edge at matching heights.

At the top, the south pins stand directly below the matching partition pins. The
allocator and the request windows sit at the middle of the crossbar band. Every
vertical cut of the top is crossed by all 512 bank output bits, which is more than the
band's M4 and M6 tracks can take beside the requests. The banks block only M1 to M4,
so the bank output buses run on M6 over the bank row, with their repeaters in the gaps
between banks, and drop on M7 to one return mux per port beside each lane. The flow
places each lane's return logic in a box of the band over the lane's return pins. The core's
M6 straps stay out of the bank row, and the band keeps the requests and control.
Descriptor and fill wires come down through the gaps between banks. Each ``descK_``
port enters a two-entry register slice with registered ready, whose data registers
load whenever their entry is free, so that ``descK_valid`` reaches only the slice's
three control registers and each data pin one mux. Partitions route
to M6 and the top to M7. The utilization figure is (standard cells + macros) / core
area.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition close to its pin, with two
exceptions that the handshakes force. ``tup_ready`` drives the load enables of the
output register directly, because a tuple must stay on the port until it is taken.
``desc_valid`` reaches the write enables of the descriptor FIFO through a few gates,
and the FIFO entries are its registers. A path
between a top register and a partition register is split at the pin. The partition
keeps 350 ps of the 1,000 ps for its input buffer and setup, or its clock-to-output and
output buffer, and the top gets 650 ps for its own register and the wire. The longest
request wire runs from lane 0's north edge to the middle of the band, about 130 um,
which repeated M4 or M6 wire crosses in about 100 ps. The stream and tuple ports get
the top's budget (450 ps and 500 ps) plus 50 ps for the 2 um of wire and a buffer at
the top.

=======================================  =========  ==========
Partition ports                          Input      Output
=======================================  =========  ==========
``nbr_``                                 500 ps
``tup_``                                            550 ps
``greq*``, ``gcredit``, ``gret*``,       650 ps     650 ps
``desc_``, ``win_base``, resets
``ring_in_``, ``ring_out_``              4 ns       4 ns
``scan_in``, ``scan_out`` (shift)        4 ns       4 ns
=======================================  =========  ==========

Power grid and IR budget
------------------------

Bumps sit on a 50 um checkerboard over the block, VDD and VSS alternating, and feed M9.
We read the 50 um as the spacing of any two bumps, so each rail has a bump every 70 um.
Each bump is modelled as its pad's footprint on the M9 straps rather than as one point.
M8 and M9 carry power only. The top grid steps down through M7 to the partitions' M6
pins and to M5 and M6 straps over the top's rows, with a macro grid on M5 over the
banks' M4 pins.

The 3% limit applies at 1.25 times the workload power. Static drop is linear in
current, so the limit at the simulated power is 3% / 1.25 = 2.4%. We give 2.0% to the
top grid and 0.4% to a partition's own grid, because the drops of the two levels add.
The M8 and M9 straps are sized from an IR run of the floorplanned top. Macro power is
taken as 2.0 mW a bank and 1.5 mW a ROB macro in function and 0.05 mW each in shift.
The ROB macro columns of neighbouring lanes face each other across each channel and
draw about 4 W/mm2 there.

Other targets
-------------

SLVT is at most 28% of the cells, hold buffers take under 10% of the cell area, and
hold is met at FF in all three modes, scan ports between phases included.
