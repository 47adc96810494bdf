Bolson-HVX interface
====================

Bolson-HVX applies the action slots of eight match-action stages to a 576-bit
header vector. A vector enters on the west edge of the top, ``bolson_hvx``,
passes through the tiles ``u_tile0`` to ``u_tile7`` and leaves on the east edge
60 cycles later. This document gives what is seen at the ports and in the
configuration registers. Everything a testbench needs to predict the outputs is
stated here, and the reference model in ``model/`` follows it.

The package ``hvx_pkg`` fixes the number of action slots per tile, ``SLOTS``
(planned 4, allowed 2 to 5). All widths below that depend on it are given as
formulas.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Logic
   * - ``clk``
     - 680 ps (1.47 GHz)
     - 10 ns
     - Header vector datapath, ingress, egress, drain control
   * - ``ring_clk``
     - 5 ns (200 MHz)
     - 10 ns
     - Register ring, configuration words, ring master

The two clocks are asynchronous. Every port except the clocks, the resets and
the scan ports is sampled or driven on the rising edge of its clock.

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low and asynchronous at the pins. Each is synchronized
in its own domain and then distributed through registers, so the logic enters
reset a few cycles after the pin falls and leaves it a few cycles after the pin
rises. Only control state is reset: valid bits, state machines, counters and
flags. The header vector registers and the configuration words have no reset.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 16 ``clk`` cycles
     - 3 synchronizer stages, 2 distribution stages and one cycle in reset,
       with margin, while ``ring_clk`` keeps running
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - 3 synchronizer stages, 2 distribution stages and one cycle in reset,
       with margin

Both clocks must run during either reset. ``ring_clk`` may stop while no
request is outstanding and ``ring_rst_n`` is 1. The pipe keeps the state that
the last request left it in, running or held, and requests are served again
once ``ring_clk`` runs.

.. list-table:: What each reset does
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` alone
     - ``hv_out_valid`` is 0 from at most 6 cycles after ``rst_n`` falls until
       the first vector accepted after the reset leaves. A vector due to leave
       before then still leaves intact and in order, which is every vector
       due up to 4 cycles after the fall and can be the one due 5 cycles
       after it. Every later vector inside the block, and every vector that
       arrives during the reset, is discarded and never emitted.
       ``hv_in_hold`` is 1 from at most 6 cycles after ``rst_n`` falls.
       ``flag_t0`` to ``flag_t7`` read 0 from at most 7 cycles after
       ``rst_n`` falls, and until then can still take the flags of a vector
       leaving its tile. The configuration words are kept. When the
       reset ends, drain control starts in DRAINED if the ring requests a
       drain, and in RUN otherwise.
   * - ``ring_rst_n`` alone
     - Frames on the ring are dropped, and a request that the host has sent
       and that has not been answered gets no response. The ring master
       returns to idle with its drain request asserted. The pipe drains as for
       a host write and is held until the host sends a release. The
       configuration words are kept.
   * - Both
     - The core leaves reset in DRAINED, so no vector enters a tile until the
       host has written the configuration and sent a release.

The raw ``ring_rst_n`` is combined into the drain request on its way into the
``clk`` domain, so drain control sees a drain request within 3 ``clk`` cycles
of ``ring_rst_n`` falling, whatever state the ring logic starts in, and
``hv_in_hold`` is 1 from at most 4 ``clk`` cycles after the fall.

No port accepts a transfer while the logic behind it is in reset.
``ring_req_ready`` is 0, and ``hv_in_valid`` is ignored. The first transfer
after a reset can be made in the first cycle in which ``ring_req_ready`` reads
1 (ring) or ``hv_in_hold`` reads 0 (vectors).

Top ports
---------

.. list-table:: ``bolson_hvx`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``hv_in_valid``
     - in
     - 1
     - ``clk``
     - west
     - A vector is presented in this cycle
   * - ``hv_in_data``
     - in
     - 576
     - ``clk``
     - west
     - Vector, byte i on bits 8i+7:8i
   * - ``hv_in_parity``
     - in
     - 72
     - ``clk``
     - west
     - Even parity of byte i on bit i
   * - ``hv_in_hold``
     - out
     - 1
     - ``clk``
     - west
     - The upstream must stop sending, see Drain handshake
   * - ``hv_out_valid``
     - out
     - 1
     - ``clk``
     - east
     - A vector is presented in this cycle
   * - ``hv_out_data``
     - out
     - 576
     - ``clk``
     - east
     - Vector after all eight tiles
   * - ``hv_out_parity``
     - out
     - 72
     - ``clk``
     - east
     - Even parity of each output byte
   * - ``act_t0`` to ``act_t7``
     - in
     - SLOTS x 80
     - ``clk``
     - north
     - Action words of tile k, slot s on bits 80s+79:80s
   * - ``flag_t0`` to ``flag_t7``
     - out
     - 16
     - ``clk``
     - north
     - Condition flags of tile k
   * - ``ring_req_valid``
     - in
     - 1
     - ``ring_clk``
     - south
     - Host request
   * - ``ring_req_ready``
     - out
     - 1
     - ``ring_clk``
     - south
     - The ring master accepts a request in this cycle
   * - ``ring_req_op``
     - in
     - 2
     - ``ring_clk``
     - south
     - 0 read, 1 write, 2 release, 3 status
   * - ``ring_req_tile``
     - in
     - 3
     - ``ring_clk``
     - south
     - Tile of a read or write
   * - ``ring_req_addr``
     - in
     - 5
     - ``ring_clk``
     - south
     - Configuration word of a read or write
   * - ``ring_req_wdata``
     - in
     - 32
     - ``ring_clk``
     - south
     - Write data
   * - ``ring_rsp_valid``
     - out
     - 1
     - ``ring_clk``
     - south
     - One-cycle response pulse
   * - ``ring_rsp_error``
     - out
     - 1
     - ``ring_clk``
     - south
     - The frame returned without a tile having taken it
   * - ``ring_rsp_rdata``
     - out
     - 32
     - ``ring_clk``
     - south
     - Read data, write data echoed, or status
   * - ``clk``, ``ring_clk``
     - in
     - 1
     -
     - south
     - Clocks
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1
     -
     - south
     - Asynchronous resets, active low
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - Test mode: reset synchronizers are bypassed
   * - ``scan_in``, ``scan_out``
     - in, out
     - 13
     -
     - south
     - Scan chains, see Scan

A transfer on ``hv_in`` or ``hv_out`` happens in each cycle in which the valid
bit is 1. There is no backpressure on either edge. The data ports are sampled
and driven only with their valid bit. ``hv_out_data``, ``hv_out_parity`` and
the flags hold their last value while no vector leaves, except that a core
reset can change ``hv_out_data`` and ``hv_out_parity`` once as it takes
effect.

Header vector
-------------

The vector holds 72 bytes. Bytes 0 to 63 are the packet header. Bytes 64 to 71
are the 64-bit context word, most significant byte first: byte 64 holds
context bits 63:56 and byte 71 bits 7:0. Context bit b is therefore bit b mod 8
of byte 71 - b / 8.

.. list-table:: Context word
   :header-rows: 1

   * - Context bits
     - Byte and bits
     - Field
   * - 15:0
     - 70, 71
     - Packet length
   * - 23:16
     - 69
     - Ingress port
   * - 24
     - 68 bit 0
     - Drop
   * - 25
     - 68 bit 1
     - Mirror
   * - 26
     - 68 bit 2
     - Parity error, set at ingress
   * - 31:27
     - 68 bits 7:3
     - Reserved, passed through
   * - 47:32
     - 66, 67
     - Predicates p[15:0] (p[15:8] in byte 66, p[7:0] in byte 67)
   * - 63:48
     - 64, 65
     - Metadata, free for actions

Context bits 31:26 (byte 68 bits 7:2) are protected. No slot can write them,
so a parity error mark survives every tile.

Ingress and egress
------------------

The ingress checks the parity of every byte of a vector it accepts. Byte i is
good when byte i and ``hv_in_parity[i]`` together hold an even number of ones.
If any byte is bad, the ingress sets drop (context bit 24) and parity error
(context bit 26) before the vector enters tile 0. Other bits are not changed.

The egress forces drop and mirror (context bits 24 and 25) to 1 in every
vector whose parity error bit is set, so that the mirror session receives each
corrupted vector, and then drives ``hv_out_parity[i]`` as the even parity of
output byte i (the XOR of its eight bits), so byte 68's parity covers the
forced bits. A vector without a parity error leaves with the drop and mirror
bits that the tiles wrote. The forced mirror exists from release 1.4, which
adds it to the signed-off layout as a metal-only ECO. In release 1.3 the egress
forces drop only.

Stage schedule
--------------

A vector presented on ``hv_in`` in cycle c is captured by the ingress input
register at the end of cycle c and reaches tile k as follows.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - Tile k captures the vector in its input register R0
     - end of c + 2 + 7k
   * - ``act_tk`` must present tile k's action words for it
     - c + 2 + 7k
   * - ``flag_tk`` shows tile k's flags for it
     - from c + 9 + 7k
   * - ``hv_out`` presents it
     - c + 60

A tile's latency from R0 to its output register R6 is exactly 6 cycles, and the
hop to the next tile's R0 adds one, so the tiles are 7 cycles apart. Action
words are sampled in the same cycle as their vector and have no valid bit of
their own: in a cycle in which no vector enters tile k, ``act_tk`` is ignored.
The block accepts one vector every cycle, so throughput is one vector per
cycle (1.47 billion vectors per second) with SLOTS slot operations per tile
per cycle.

Action word
-----------

Each slot's action word has 80 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - opcode
     - Bit 5 selects the immediate form, bits 4:0 the operation
   * - 33:6
     - A selects
     - Four 7-bit fields, select j on bits 6+7j+6:6+7j picks operand A byte j
   * - 61:34
     - B selects
     - Four 7-bit fields, select j on bits 34+7j+6:34+7j picks operand B byte j
   * - 68:62
     - destination offset
     - Vector byte that receives result byte 0
   * - 72:69
     - byte mask
     - Bit j enables the write of result byte j
   * - 78:73
     - predicate select
     - Condition under which the slot acts
   * - 79
     - reserved
     - Must be 0, and has no effect

Operands and results are 32 bits. Byte 0 is the most significant (network
order), so operand A is {A0, A1, A2, A3} where Aj is the vector byte that A
select j picks, and result byte j is bits 31-8j:24-8j of the result. A select of
0 to 71 picks that byte of the vector as it entered the tile. A select of 72 to
127 reads as zero.

In the immediate form (opcode bit 5 set), operand B is configuration word n of
this tile, where n is bits 4:0 of B select 0. The other B selects are ignored.
Word 0 holds the slot enables, so n = 0 gives B = 0.

Operations
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits 4:0
     - Name
     - Result R
   * - 0
     - NOP
     - No write
   * - 1
     - ADD
     - A + B, modulo 2^32
   * - 2
     - SUB
     - A - B, modulo 2^32
   * - 3
     - ADDSU
     - A + B unsigned, 0xFFFFFFFF on overflow
   * - 4
     - SUBSU
     - A - B unsigned, 0 on underflow
   * - 5
     - ADDSS
     - A + B signed, 0x7FFFFFFF above and 0x80000000 below the range
   * - 6
     - SUBSS
     - A - B signed, clamped like ADDSS
   * - 7
     - AND
     - A & B
   * - 8
     - OR
     - A | B
   * - 9
     - XOR
     - A ^ B
   * - 10
     - ANDN
     - A & ~B
   * - 11
     - SHL
     - A shifted left by B[4:0], zeros in
   * - 12
     - SHR
     - A shifted right by B[4:0], zeros in
   * - 13
     - SAR
     - A shifted right by B[4:0], copies of bit 31 in
   * - 14
     - ROL
     - A rotated left by B[4:0]
   * - 15
     - MINU
     - Smaller of A and B, unsigned
   * - 16
     - MAXU
     - Larger of A and B, unsigned
   * - 17
     - MINS
     - Smaller of A and B, signed
   * - 18
     - MAXS
     - Larger of A and B, signed
   * - 19
     - MOV
     - B
   * - 20
     - EQ
     - Compare: A = B
   * - 21
     - NE
     - Compare: A != B
   * - 22
     - LTU
     - Compare: A < B, unsigned
   * - 23
     - LEU
     - Compare: A <= B, unsigned
   * - 24
     - LTS
     - Compare: A < B, signed
   * - 25
     - LES
     - Compare: A <= B, signed
   * - 26
     - ADD1C
     - Two 16-bit one's complement sums, A[31:16] + B[31:16] and
       A[15:0] + B[15:0], each with its end-around carry
   * - 27 to 31
     - reserved
     - No write, as NOP

Signed operations read A and B as two's complement numbers. The immediate form
of every operation, NOP and the reserved codes included, is bit 5 set on the
same code, so the immediate form of ADD1C is 58.

ADD1C adds each 16-bit half on its own and adds the carry out of the half back
into its lowest bit. The halves never carry into each other. For example,
0x0001 + 0xFFFF gives 0x0001, 0xFFFF + 0xFFFF gives 0xFFFF and 0x0000 +
0x0000 gives 0x0000 in either half. This is the sum of the Internet checksum,
so a chain of slots in later tiles can update an IPv4 header checksum
incrementally after an earlier tile rewrites a field, as HC' = ~(~HC + ~m +
m') (Computation of the Internet Checksum via Incremental Update, section 3).
ADD1C exists from release 1.3, which adds it to the signed-off layout as a
functional ECO. In release 1.2 opcode 26 is reserved.

Predicate select and slot enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot acts only when its enable bit in configuration word 0 is 1 and its
predicate is true. The predicate is read from p[15:0] of the vector as it
entered the tile, so a compare in one tile can only steer slots of later tiles.

.. list-table::
   :header-rows: 1

   * - Predicate select
     - Predicate
   * - bit 5 = 1, bit 4 = 0
     - Always true (bits 3:0 ignored)
   * - bit 5 = 1, bit 4 = 1
     - Never true (bits 3:0 ignored)
   * - bit 5 = 0, bit 4 = 0
     - p[bits 3:0]
   * - bit 5 = 0, bit 4 = 1
     - not p[bits 3:0]

A slot whose predicate is never true does not act for that vector: it writes
no byte and no predicate bit and squashes no lower slot. So the match table can
switch one slot off for one packet without a table entry of its own. "Never"
exists from release 1.4, which adds it to the signed-off layout as a metal-only
ECO. In release 1.3 bits 4:0 are ignored when bit 5 is 1, so bits 5:4 = 11 are
always true.

Writes
~~~~~~

An acting slot with an operation from ADD to MOV or with ADD1C writes result
byte j to vector byte d + j, where d is the destination offset, for each j from 0 to 3 whose
byte mask bit is 1 and for which d + j is at most 71. Bytes past 71 are not
written, so an offset of 72 or more writes nothing. In byte 68 only bits 1:0
(drop and mirror) are written; bits 7:2 are protected.

An acting slot with a compare writes the compare's outcome (1 for true) to
predicate p[d mod 16], that is to context bit 32 + (d mod 16), and writes no
byte. The byte mask is ignored.

Merge
~~~~~

The output vector of a tile is built bit by bit. A bit takes the value from
the highest-numbered acting slot that writes it, and keeps its input value
when no acting slot writes it. A byte write writes all eight bits of its byte
(bits 1:0 only, in byte 68), and a compare writes one predicate bit. So where
slots collide on a byte, the highest slot wins and the others are squashed.
On a predicate bit, a compare and a write of byte 66 or 67 collide in the same
way, and the highest slot wins whichever kind it is. All slots read the vector
as it entered the tile, so the result of one slot is never an operand of
another slot in the same tile.

Condition flags
~~~~~~~~~~~~~~~

``flag_out`` of a tile (``flag_tk`` at the top) is p[15:0] of the vector in the
tile's output register: byte 66 on bits 15:8 and byte 67 on bits 7:0. It is
registered with the output vector, changes only when a valid vector leaves the
tile, and is 0 after a core reset.

Register ring
-------------

Each tile holds 32 configuration words of 32 bits in ``ring_clk`` flops.

.. list-table:: Configuration words of each tile
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - Slot enables: bit s enables slot s. Bits SLOTS to 31 are stored and
       read back, and have no effect.
   * - 1 to 31
     - Immediates for the immediate form of operand B

The configuration words are not reset. They must be written before the first
release after power-up.

The ring master carries each host read or write to its tile in a frame that
passes every ring stop in order, tile 0 to tile 7, and returns to the master.

.. list-table:: Ring frame
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - valid
     - 1
     - A frame is present
   * - op
     - 2
     - 0 read, 1 write
   * - hop
     - 3
     - Stops still to pass before the target
   * - rsp
     - 1
     - A stop has taken the frame
   * - addr
     - 5
     - Configuration word
   * - data
     - 32
     - Write data, or read data on return

The master sends a frame with hop set to the target tile and rsp clear. A stop
that receives a valid frame with hop 0 and rsp clear takes it. For a write it
stores the data in the addressed word and forwards the frame unchanged except
for rsp. For a read it forwards the frame with the word's value as data. In
both cases it sets rsp. A frame with rsp set is forwarded unchanged, and any
other valid frame is forwarded with hop decreased by one. Each stop registers
the frame once, so a frame spends one ``ring_clk`` cycle in each tile. Frame
op codes 2 and 3 are never sent by the master. A stop that takes one sets rsp
and changes no word.

Host requests
~~~~~~~~~~~~~

A request transfers on a rising ``ring_clk`` edge with ``ring_req_valid`` and
``ring_req_ready`` both 1. The master then holds ``ring_req_ready`` at 0 until
it has answered with a one-cycle ``ring_rsp_valid`` pulse, so exactly one
request is outstanding. The host must accept every response; there is no
backpressure on the response.

.. list-table:: Host requests
   :header-rows: 1

   * - Op
     - Name
     - Action
     - Response data
     - Response latency (``ring_clk`` cycles)
   * - 0
     - read
     - Sends a read frame at once, whether the pipe is drained or not
     - The word's value
     - 10 after the transfer, for every tile
   * - 1
     - write
     - Asserts the drain request and waits until the synchronized drain
       acknowledge reads 1, then sends the write frame. The drain request
       stays asserted after the write.
     - The written data
     - 10 after the synchronized acknowledge first reads 1, so 11 after the
       transfer on a drained pipe
   * - 2
     - release
     - If the drain request is asserted, waits until the synchronized drain
       acknowledge has read 1, then drops the drain request. In every case it
       then waits until the synchronized drain acknowledge reads 0.
     - 0
     - 2 after the synchronized acknowledge reads 0, so 3 after the transfer
       with no drain request and 5 from DRAINED at the functional periods
   * - 3
     - status
     - None
     - Bit 0 drain request, bit 1 synchronized drain acknowledge, bit 2
       synchronized drain violation, bits 11:8 SLOTS, other bits 0
     - 1 after the transfer

A latency counts the ``ring_clk`` edges from the transfer to the edge that
samples ``ring_rsp_valid`` at 1. A read frame passes the master's frame
register and all eight ring stops, whichever tile it targets. The drain wait
of a write depends on the traffic and on the ratio of the clocks. At the
functional periods a write on a running pipe is answered about 23 cycles
after the transfer when no vector is inside the block, and about 30 cycles
after it when the upstream sends for its full 66 cycles after the hold.

``ring_rsp_error`` is 1 with a read or write response whose frame came back
with rsp clear, which only a broken ring can give. It is 0 otherwise.

Drain handshake
---------------

Configuration words change only while the pipe is drained, so no vector is
inside a tile while a word that it reads can change. The ring master and drain
control keep to this through a four-phase handshake on two level signals,
each synchronized in the receiving domain by two flops.

1. A host write asserts the ring master's drain request.
2. Drain control sees the request, enters HOLD and sets ``hv_in_hold``. It
   enters DRAINED and raises the drain acknowledge when ``hv_in_hold`` has been
   1 for at least 72 cycles and no accepted vector is inside the block. In
   DRAINED ``hv_in_hold`` stays 1.
3. The ring master sends write frames only while its synchronized drain
   acknowledge reads 1.
4. A release drops the drain request (after the acknowledge has been seen, see
   Host requests). Drain control returns to RUN, drops the acknowledge and
   ``hv_in_hold``, and the pipe runs. The release is answered only once the
   ring master has seen the acknowledge fall, so a stale acknowledge can never
   admit a write.

The upstream must present no vector later than 4 cycles after it sees
``hv_in_hold`` at 1, and may lie up to 62 cycles away (one other copy of this
block with its routing registers). A vector presented up to 66 cycles after
``hv_in_hold`` rises is therefore accepted and processed normally, and the
72-cycle wait covers it with margin. The hold must be routed to the source of
the pipe, which is the only place where traffic can stop.

A vector presented while drain control is in DRAINED breaks this rule. The
ingress discards it, so it never reaches tile 0 and never leaves, and sets the
sticky drain violation flag, which the status request returns. Only a core
reset clears the flag.

After a core reset, drain control starts in DRAINED if the drain request is
asserted. The pipe is empty after the reset, so the acknowledge rises at once,
and every vector presented before the release is discarded as above. The
upstream must present no vector after a reset until it sees ``hv_in_hold`` at
0. Without a drain request drain control starts in RUN.

This rule cannot hold for vectors that the upstream has already sent. If
``rst_n`` is asserted while a drain is requested, within the 66 cycles after
``hv_in_hold`` rises in which the upstream may still send, the vectors that
reach the block during the reset are lost. Those that reach it after the
reset and before the release are lost too, and set the drain violation flag,
although the upstream kept every rule.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two acting slots write one vector byte
     - The higher slot's byte is written
   * - Two acting slots write one predicate bit, by compares or by writes of
       byte 66 or 67
     - The higher slot's bit is written
   * - A slot writes a protected bit of byte 68
     - The bit keeps its input value
   * - A host request while one is outstanding
     - Not accepted (``ring_req_ready`` is 0)
   * - A write request while vectors are inside the block
     - Waits until the pipe is drained
   * - A read request while vectors are inside the block
     - Served at once. The datapath reads the same words without conflict.
   * - A release while drain control is still in HOLD
     - Waits for the acknowledge, then releases
   * - A vector presented while drained
     - Discarded, drain violation flag set
   * - A core reset while a write frame is on the ring
     - The write completes. The core restarts in DRAINED and discards vectors,
       so no vector sees the word change.
   * - A ring reset while a frame is on the ring
     - The frame is dropped. A write that had reached its stop has taken
       effect, one that had not has not. No response is sent.

Scan
----

Shift mode has ``scan_en`` = 1 and ``test_mode`` = 1. Functional mode has both
at 0. Every flop is a mux-D scan flop with an inverting output, so each chain
inverts its data once per flop.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Path
   * - 0 to 7
     - ``clk``
     - Through tiles 0 to 7, west to east
   * - 8, 9
     - ``ring_clk``
     - Through tiles 0 to 7, west to east
   * - 10, 11
     - ``clk``
     - Flops of the top
   * - 12
     - ``ring_clk``
     - Flops of the top

Each tile has ``scan_in[9:0]`` and ``scan_out[9:0]`` with chains 0 to 9 as
above, and the top joins tile k's chain i to tile k + 1's chain i. The RTL
declares the scan ports and drives ``scan_out`` at 0. Chains are stitched after
placement.

Tile ports
----------

.. list-table:: ``hvx_tile`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``hv_in_valid``, ``hv_in_data``
     - in
     - 1, 576
     - ``clk``
     - west
     - Vector in, captured by R0
   * - ``hv_out_valid``, ``hv_out_data``
     - out
     - 1, 576
     - ``clk``
     - east
     - Vector out, from R6
   * - ``act_in``
     - in
     - SLOTS x 80
     - ``clk``
     - north
     - Action words, captured by R0 with the vector
   * - ``flag_out``
     - out
     - 16
     - ``clk``
     - north
     - Condition flags, from the flag register
   * - ``ring_in_valid``, ``ring_in_op``, ``ring_in_hop``, ``ring_in_rsp``,
       ``ring_in_addr``, ``ring_in_data``
     - in
     - 1, 2, 3, 1, 5, 32
     - ``ring_clk``
     - south
     - Frame from the previous stop
   * - ``ring_out_valid``, ``ring_out_op``, ``ring_out_hop``, ``ring_out_rsp``,
       ``ring_out_addr``, ``ring_out_data``
     - out
     - 1, 2, 3, 1, 5, 32
     - ``ring_clk``
     - south
     - Frame to the next stop, from the stop register
   * - ``clk``, ``ring_clk``
     - in
     - 1
     -
     - south
     - Clocks
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1
     - own domain
     - south
     - Synchronous resets, active low, already synchronized by the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - south
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10
     -
     - south
     - Chains 0 to 9

A tile alone behaves as one stage of the top: a vector presented on
``hv_in`` in cycle n, with its action words on ``act_in`` in the same cycle,
leaves on ``hv_out`` in cycle n + 7, and its flags show on ``flag_out`` from
cycle n + 7. A tile enters reset at most 2 cycles after its reset input falls
and leaves it at most 2 cycles after it rises.
