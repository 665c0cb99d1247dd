Emblica-LPM interface
=====================

Emblica-LPM is the IPv6 longest-prefix-match engine of a line-card forwarding
ASIC. The top, ``lpm_top``, holds eight lookup slices (``lpm_slice``, instances
``u_slice0`` to ``u_slice7``), one for each 400GbE port pipeline, and the
control logic that software reaches over AXI4-Lite. Each slice holds its own
copy of the forwarding table. It takes one 64-bit destination prefix in every
``clk`` cycle and returns a 20-bit next-hop index a fixed 11 cycles later.
Every table write goes to all eight slices in the same cycle.

The lookup follows the combined length-infix pipelined search of Scalable
architecture for 135 GBPS IPv6 lookup on FPGA (abstract). Three hashed stages
do a binary search on prefix length down to an 8-bit range, and a compressed
trie with an 8-bit stride finds the match within that range.

We count rising edges of ``clk``. "Edge e" is one such edge, and "cycle e" is
the period that follows it. A value sampled at edge e is the one held in cycle
e-1. Prefix bit 63 is the first address bit, and every field is numbered from
bit 0 at its least significant end.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - clock
     - period
     - relation
   * - ``clk``
     - 909 ps
     - Core clock (1.1 GHz). Every slice port and every ``key`` and ``res``
       port is sampled or launched at its rising edge.
   * - ``aclk``
     - 1,818 ps
     - ``clk`` divided by two outside the block, synchronous. Its rising edges
       coincide with every second rising edge of ``clk`` at the ports. The
       ``s_axi_*`` ports and ``irq`` belong to it.

There are no asynchronous crossings and no synchronizers. In scan shift mode
(``scan_en`` = 1) both clocks run at 10 ns.

A testbench must raise ``clk`` and ``aclk`` in the same time step, from one
process and before any nonblocking update, so that no register of one clock
samples the other's new values. Inputs are driven away from the rising edges.


Top ports
---------

Key groups lie on the north edge, two over each column of slices with slice
2c+1's west of slice 2c's, so that from west to east they read 1, 0, 3, 2, 5,
4, 7, 6. Result groups lie on the south edge in slice order from west to east.
The ``key`` and ``res`` ports of slice n carry the suffix n (0 to 7).

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 8 10 42

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``key<n>_valid``
     - in
     - 1
     - clk
     - north
     - a key is offered to slice n
   * - ``key<n>_ready``
     - out
     - 1
     - clk
     - north
     - slice n accepts a key at the next edge
   * - ``key<n>_prefix``
     - in
     - 64
     - clk
     - north
     - destination prefix, bit 63 first
   * - ``key<n>_tag``
     - in
     - 16
     - clk
     - north
     - returned with the result
   * - ``res<n>_valid``
     - out
     - 1
     - clk
     - south
     - one result, no backpressure
   * - ``res<n>_hit``
     - out
     - 1
     - clk
     - south
     - a route matched
   * - ``res<n>_nexthop``
     - out
     - 20
     - clk
     - south
     - next-hop index, 0 when ``res<n>_hit`` is 0
   * - ``res<n>_tag``
     - out
     - 16
     - clk
     - south
     - the key's tag
   * - ``clk``
     - in
     - 1
     - 
     - south, centre
     - core clock
   * - ``rst_n``
     - in
     - 1
     - clk
     - south, centre
     - core reset, synchronous, active low
   * - ``aclk``
     - in
     - 1
     - 
     - west
     - AXI4-Lite clock
   * - ``aresetn``
     - in
     - 1
     - aclk
     - west
     - AXI reset, synchronous, active low
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - aclk
     - west
     - write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - aclk
     - west
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - aclk
     - west
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - aclk
     - west
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - aclk
     - west
     - read data
   * - ``irq``
     - out
     - 1
     - aclk
     - east
     - interrupt, level, active high, from a register
   * - ``scan_en``
     - in
     - 1
     - 
     - east
     - shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19, 19
     - clk, aclk
     - east
     - chains, bits 2n+1:2n in slice n, 16 and 17 in the top's ``clk``
       logic, 18 in its ``clk`` and then its ``aclk`` logic

The AXI4-Lite slave has no ``AxPROT`` ports. In the RTL ``scan_out`` is tied
to 0, since chains are stitched after placement. The layout keeps the top's
``scan_out`` at 0 while ``scan_en`` is low: each leaves through an AND with
``scan_en``.


Lookups at the ports
--------------------

A key is accepted at edge a when ``key<n>_valid`` and ``key<n>_ready`` are
both high just before it. ``key<n>_ready`` never depends on ``key<n>_valid``.
It is low only while the core reset acts (see Resets) and in the one cycle that a
table write takes (see Table writes). The slice places no rule on
``key<n>_valid``, and a key that is not accepted is simply not taken.

The result of a key accepted at edge a is registered at edge a+11 and is on
the ``res<n>_*`` ports in cycle a+11, with ``res<n>_valid`` high for that one
cycle. Results leave in acceptance order, the tag is returned unchanged, and
``res<n>_nexthop`` is 0 whenever ``res<n>_hit`` is 0. Results have no
backpressure and the pipeline never stalls, so a slice accepts a key in every
cycle except a write slot and a reset. While ``res<n>_valid`` is low, ``res<n>_hit``, ``res<n>_nexthop`` and
``res<n>_tag`` carry no meaning.

A testbench that samples the ports at every edge sees the handshake at edge a
and the result at edge a+12.

The testbench reports two figures of its sustained workload.

``latency_cycles``
  The largest number of ``clk`` cycles from the edge at which a key is
  accepted to the edge that registers its result, over every key of the run.
  It is the sampled distance minus one. The design gives 11 for every key,
  against the limit of 13.

``lost_slots``
  The window runs from the first key offered after the tables are loaded and
  lookup is enabled to the last key offered. For each slice we count the
  cycles in the window in which ``key<n>_valid`` is high and ``key<n>_ready``
  is low, less the number of table row writes whose slot falls in the window
  (a fill counts 256, a readback nothing), and take 0 if the difference is
  negative. ``lost_slots`` is the sum over the eight slices and must be 0.

The credit is exact when keys are offered in every cycle, as in the
update_load run. In a workload with gaps a write slot can fall in a gap, so
the clamp at 0 is needed.


Lookup function
---------------

Every lookup passes through three hash stages (S1, S2, S3), each keyed by the
node ID that the previous stage returned, and then a trie stage (T). The
stages are fixed in the pipeline, so every key takes the same time whatever
the table holds.

Stage keys
~~~~~~~~~~

A stage key of W bits is split into a row part ``low`` = key[7:0] and a tag
``tag`` = key[W-1:8]. ``node1`` and ``node2`` are the node fields of the ways
that hit in S1 and S2.

.. list-table::
   :header-rows: 1
   :widths: 10 8 24 36 22

   * - stage
     - W
     - condition
     - key
     - probe length
   * - S1
     - 32
     - always
     - prefix[63:32]
     - 32
   * - S2
     - 27
     - S1 hit
     - {1, node1, prefix[31:16]}
     - 48
   * - S2
     - 27
     - S1 miss
     - {0, 10'd0, prefix[63:48]}
     - 16
   * - S3
     - 20
     - S1 miss, S2 miss
     - {2'b00, 10'd0, prefix[63:56]}
     - 8
   * - S3
     - 20
     - S1 miss, S2 hit
     - {2'b01, node2, prefix[47:40]}
     - 24
   * - S3
     - 20
     - S1 hit, S2 miss
     - {2'b10, node1, prefix[31:24]}
     - 40
   * - S3
     - 20
     - S1 hit, S2 hit
     - {2'b11, node2, prefix[15:8]}
     - 56

The tags are therefore 24 bits in S1, 19 bits in S2 ({probe bit, node, infix
bits 15:8}) and 12 bits in S3 ({code, node}).

Hash functions
~~~~~~~~~~~~~~

Each stage reads one row of SRAM a and one row of SRAM b.

* ``row_a`` = ``low`` XOR Ha(``tag``)
* ``row_b`` = ``low`` XOR Hb(``tag``)

The tag is zero-extended to 24 bits and split into bytes c0 = tag[7:0], c1 =
tag[15:8] and c2 = tag[23:16]. Arithmetic is in GF(2^8) with the polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D), where multiplication by 2 is
``mul2(x) = (x << 1) XOR (x[7] ? 0x1D : 0)`` on 8 bits.

* Ha(tag) = c0 XOR c1 XOR c2
* Hb(tag) = 2·c0 XOR 4·c1 XOR 8·c2, that is mul2(c0) XOR mul2(mul2(c1)) XOR
  mul2(mul2(mul2(c2)))

All three stages use the same Ha and Hb. Both are linear over GF(2), and
``low`` is recovered from either row and the tag, so the tag stored in a way
verifies the whole key and a match is never false.

The examples below follow 2001:db8:85a3::/48 with node1 = 5.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 20 20 11 11

   * - stage
     - key
     - tag
     - Ha
     - Hb
     - row_a
     - row_b
   * - S1
     - 0x20010DB8
     - 0x20010D
     - 0x0D^0x01^0x20 = 0x2C
     - 0x1A^0x04^0x1D = 0x03
     - 0x94
     - 0xBB
   * - S2 (S1 hit)
     - 0x40585A3
     - 0x40585
     - 0x85^0x05^0x04 = 0x84
     - 0x17^0x14^0x20 = 0x23
     - 0x27
     - 0x80
   * - S3 (code 10)
     - 0x80585
     - 0x805
     - 0x05^0x08 = 0x0D
     - 0x0A^0x20 = 0x2A
     - 0x88
     - 0xAF
   * - S2 (S1 miss)
     - 0x0002001
     - 0x20
     - 0x20
     - 0x40
     - 0x21
     - 0x41

In the S1 row, 8·0x20 reduces once (0x80·2 = 0x100, XOR 0x11D gives 0x1D).
In the S2 row, 2·0x85 = 0x10A XOR 0x11D = 0x17.

Ways
~~~~

A way is 64 bits.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - bits
     - field
     - meaning
   * - 63
     - valid
     - the way holds an entry
   * - 62
     - kind
     - 0 when the best match is held here, 1 for a trie node
   * - 61:52
     - node
     - ID of the matched prefix, unique for its length (1 to 1023)
   * - 51:31
     - payload
     - kind 0: [51] hit, [50:31] next hop. Kind 1: [48:41] trie row,
       [40:31] result base, [51:49] zero
   * - 30:7
     - tag
     - stage tag, right-aligned at bit 7 (S1 uses 30:7, S2 25:7, S3 18:7)
   * - 6:1
     - zero
     -
   * - 0
     - parity
     - even parity over the way

Only the stage's own tag bits are compared. Bits that a stage does not use
must be written as zero. They are covered by parity but not compared.

.. list-table:: Ways in a 128-bit SRAM row
   :header-rows: 1
   :widths: 10 45 45

   * - WAYS
     - SRAM a
     - SRAM b
   * - 4
     - way 0 in 63:0, way 1 in 127:64
     - way 2 in 63:0, way 3 in 127:64
   * - 3
     - way 0 in 63:0, way 1 in 127:64
     - way 2 in 63:0, bits 127:64 zero and not checked
   * - 2
     - one 128-bit way, fields in 63:0, bits 127:64 zero
     - the same

With WAYS = 2 the parity of a way covers all 128 bits. ``WAYS`` is a
parameter of the slice (2 to 4, 4 in this design) and is readable in
``CONFIG``.

A way matches when it is valid, its tag equals the stage tag and the row that
holds it has no parity error. A stage hits when any way matches. The
table builder never places one key twice in a stage except while it moves an
entry (see Software updates), and if several ways match, the lowest numbered
way wins.

Two ways of the S1 row 0x94 in SRAM a for 2001:db8::/32, node 5:

* kind 0, hit 1, next hop 0x00123: ``0x8058009190008681``
* kind 1, trie row 0x3C, result base 0x3FE: ``0xC05079FF10008680``

Last hit and trie
~~~~~~~~~~~~~~~~~

The last hit is the S3 way if S3 hit, else the S2 way if S2 hit, else the S1
way if S1 hit, else the root. M is the probe length of that stage, or 0 for
the root.

* A kind 0 way gives the result directly, {hit, next hop} from its payload.
  The trie SRAMs are not read.
* A kind 1 way, or the root, gives a trie row r and a result base. The trie
  covers lengths M+1 to M+8 with the infix byte v = prefix[63-M -: 8] (from
  prefix[63:56] for M = 0 to prefix[7:0] for M = 56).

The bitmap row r is {BMb[r], BMa[r]}, 256 bits. Bit p is set where a run of
equal results starts at infix value p. Position 0 always starts a run, so bit
0 holds instead the even parity of all 256 bits.

* index = (base + popcount(bitmap[v:1])) mod 1024, which is base for v = 0
* RES word = index[9:2], slot = index[1:0]

.. list-table:: Result slot k of a RES word, bits 32k+31:32k
   :header-rows: 1
   :widths: 14 14 72

   * - bits
     - field
     - meaning
   * - 31:22
     - zero
     -
   * - 21
     - hit
     - a route matched
   * - 20:1
     - next hop
     - next-hop index
   * - 0
     - parity
     - even parity over the 32-bit slot

Example. With runs starting at 16, 32, 133, 134 and 192, bit 0 is 1 (six bits
set in all), so BMa[r] = ``0x1_0001_0001`` and BMb[r] = ``0x1_0000_0000_0000_0060``.
For M = 32 the infix byte of 2001:db8:85a3:: is prefix[31:24] = 0x85 (v =
133). Bits 16, 32 and 133 lie in bitmap[133:1], so with base 0x3FE the index
is (0x3FE + 3) mod 1024 = 0x001, word 0, slot 1. A slot with hit 1 and next
hop 0x00123 reads ``0x0020_0247``.

The result is {hit, next hop} of the kind 0 way or of the slot. The next hop
is forced to 0 when hit is 0.

Root register and lookup enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has one configuration register, ``root``, written as the target
ROOT.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - meaning
   * - 18
     - lookup enable
     - 0: lookups read no SRAM
   * - 17:10
     - root row
     - bitmap row of the root trie (M = 0)
   * - 9:0
     - root base
     - result base of the root trie

``rst_n`` clears ``root``. While lookup enable is 0, keys are still accepted
at full rate, no SRAM is read for a lookup, and every result has hit 0 and
next hop 0, with no parity report. Those results count as misses. Table
writes and readbacks work whatever the enable.

Each lookup takes the enable as it enters the pipeline and keeps it to the
end. A ROOT write therefore changes the enable for lookups entering the
pipeline behind its slot and changes the row and base at the trie stage, and
both changes fall at the same boundary (see Table writes).

Parity
~~~~~~

Every word is written by software with even parity (the XOR of all its bits is
0), and the hardware never computes parity. A lookup checks every way of every
stage row it reads, valid or not, all 256 bits of the bitmap row and all four
slots of the RES word. A lookup that finds any parity error returns hit 0 and
next hop 0, and its slice reports the first error in the order S1A, S1B, S2A,
S2B, S3A, S3B, BM, RES with the row read there (the word index for RES).
Readback does not check parity.

A lookup reads S1, S2 and S3 always, and BM and RES only when the last hit is
a kind 1 way or the root, so only those rows can report an error.


Table writes
------------

Software starts every table operation by writing ``CMD``. The update engine
turns it into one command on the broadcast bus, which reaches all eight
slices after the same number of edges. The engine runs one operation at a time
and takes the next only when the last has reached its target.

.. list-table::
   :header-rows: 1
   :widths: 10 8 12 70

   * - target
     - code
     - data
     - content
   * - S1A, S1B
     - 0, 1
     - 127:0
     - S1 rows of SRAM a and b
   * - S2A, S2B
     - 2, 3
     - 127:0
     - S2 rows
   * - S3A, S3B
     - 4, 5
     - 127:0
     - S3 rows
   * - BM
     - 6
     - 255:0
     - bitmap row, 127:0 to BMa and 255:128 to BMb
   * - RES
     - 7
     - 127:0
     - result word, slot k in 32k+31:32k
   * - ROOT
     - 8
     - 18:0
     - ``root`` of every slice, the row is ignored

The data comes from ``WDATA0`` to ``WDATA7`` (``WDATA0`` holds bits 31:0), so
RES slot k is ``WDATAk``. Bits above the target's width are ignored.

Write rule
~~~~~~~~~~

A write takes exactly one acceptance slot in every slice at once. All eight
``key<n>_ready`` are low in the same one cycle, and no key is accepted at the
edge s that ends it. That empty slot carries the write down the pipeline, and
the row (or ``root``) changes when the slot reaches the stage that reads it.
Since lookups never overtake one another:

* A key accepted at an edge before s sees the old content.
* A key accepted at an edge after s sees the new content.

The same boundary holds in all slices. Every lookup therefore sees all tables,
``root`` included, as they stand after the writes whose slots came
before its acceptance edge. Each write is one SRAM row or one bitmap row, so
no lookup sees part of a way or half a bitmap written.

A fill (``CMD.fill`` = 1) writes the staging data to rows 0 to 255 of the
target in increasing order. It is 256 ordinary row writes, each with its own
slot and its own boundary. A fill of ROOT writes ``root`` once.

Readback
~~~~~~~~

A readback (``CMD.op`` = 1) reads one row of one slice. It never drops
``key_ready``. The selected slice keeps the readback's target and row in
registers of its own and waits for the first edge at or after edge a+6, for a
``CMD`` accepted at ``aclk`` edge a, at which ``key<n>_valid`` is low and no
write takes the slot, and uses that empty slot.
The row is captured when the slot reaches the target's stage, and the engine
copies it into ``RDATA0`` to ``RDATA7`` (128-bit targets in ``RDATA0`` to
``RDATA3`` with the rest 0, ROOT in ``RDATA0`` bits 18:0). The captured row is
the one that a lookup accepted at the same edge would have read, so a write
whose slot comes first, including one that started after the readback, is
seen in it.

If keys are offered to the selected slice in every cycle, the readback waits,
and ``STATUS`` bit 3 stays 1 until a gap comes or ``rst_n`` acts. There is no
time-out. Table writes and fills go on meanwhile, each with its own slot in
every slice, and other slices are not affected.

Command timing
~~~~~~~~~~~~~~

The exact counts belong to the RTL, but every command keeps within the bounds
below, so that a testbench can set its time-outs from them. A command is
accepted at the ``aclk`` edge at which the later of its AW and W handshakes
happens.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - from
     - to, at most
   * - acceptance of a ``CMD`` write
     - its B response: 16 ``clk`` cycles
   * - acceptance of a ``CMD`` write
     - the first write slot: 16 ``clk`` cycles
   * - a write slot
     - the next slot of the same fill: 32 ``clk`` cycles
   * - the last write slot of a command
     - completion: 32 ``clk`` cycles
   * - the slot of a readback
     - completion with ``RDATA`` valid: 48 ``clk`` cycles
   * - acceptance of a ``CNT_SELECT``, ``ERR_FIRST`` or ``ERR_SLICE`` write
     - its B response: 16 ``clk`` cycles
   * - an event recorded by the top (error, completion)
     - its ``IRQ_STATUS`` bit set: 4 ``clk`` cycles

At the completion of a write or fill ``STATUS`` bit 2 clears, and at that of
a readback bit 3 clears and bit 1 is set. Each completion sets ``IRQ_STATUS``
bit 1, no later than the first ``aclk`` edge at which a read of ``STATUS``
shows the command's bit cleared.


Software updates
----------------

A single row write is atomic, but a route change usually touches several rows.
Software orders the writes so that every intermediate state gives each address
either its old or its new result. Because a lookup sees the tables as they
stood at its acceptance edge, the order of the writes is all that matters.

* **Children first.** A new trie node (bitmap row and result words) is built
  in rows that nothing points to, and a new stage entry is written after the
  entries of later stages that carry its node ID. Only then is the way or the
  ``root`` that points to them written.
* **Search order.** The probes are handled in the order of the search (S1,
  then S2, then S3). At each probe the new entries are written first, each
  after its own subtree, then the entries on the miss side down to the
  parent's own result or trie, and then the removals. Writing the later
  stages first is not safe: with 3000::/16 in the table, adding 2001::/20 and
  2001:db8:8500::/40 that way lets 2001:db8:85a3::1234 return the /20's next
  hop for a while, which is neither its old result nor its new one.
* **Copy on write.** A bitmap row or result word that a live entry or
  ``root`` points to is never rewritten in place. The changed node is built in
  spare rows and switched in by one write of the parent's row.
* **The root trie** has no parent entry, so a new root trie is built in spare
  rows and switched in by one ROOT write (which also carries lookup enable).
* **Deletion** goes the other way. The pointer is removed first, then the
  rows it led to are freed. They can be reused by the very next write, since
  every lookup accepted after the removal's slot no longer reaches them.
* **Moving an entry** to the other half of its stage (cuckoo insertion)
  writes the copy first and then clears or reuses the old way. While both
  exist they hold the same content, so either way gives the same result.
* **A node ID** is reused only when no entry refers to it any longer.

For example, take ::/0 to D and 2000::/4 to B in the root trie, and add
1000::/4 to C. Rewriting the live root bitmap row and a result word would let
2001:db8::1 return C or D between the two writes. Instead, software writes the
new bitmap row and result words in spare rows and then writes ROOT with the
new row and base, so each lookup sees the old root or the new one.

Every row must be written before lookups are enabled, because the SRAMs hold
unknown data after power-up and after a scan test. The usual start is a fill
of each of the eight targets with zero (an all-zero row is empty and has even
parity), the entries and tries, and then a ROOT write with lookup enable 1.

The table builder places each key in either half of its stage and moves
entries between a key's two rows when both are full. It must reach at least
80% of a stage's entries for random keys with four ways (the planned
value; three ways reach about 72% and two about 45%), and it refuses, and never writes, a
key that it cannot place.


Registers
---------

Registers are 32 bits wide at 4-byte aligned byte addresses. Address bits 1:0
are ignored. Bits not listed read 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 16 46

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x4C504D02
     - block identifier (0x4C504D01 in release 1.0)
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x00000084
     - [2:0] WAYS, [7:4] number of slices (8)
   * - 0x010
     - ``CMD``
     - WO, action
     - 0, ``aresetn``
     - [0] op (0 write, 1 readback), [1] fill, [7:4] target, [15:8] row,
       [18:16] slice (readback). A read returns the last command accepted.
   * - 0x014
     - ``STATUS``
     - RO
     - 0, ``rst_n``
     - [0] busy (bit 2 or bit 3), [1] readback data valid, [2] write or fill
       under way, [3] readback under way
   * - 0x020 to 0x03C
     - ``WDATA0`` to ``WDATA7``
     - RW
     - 0, ``aresetn``
     - staging data, ``WDATAk`` holds bits 32k+31:32k
   * - 0x040 to 0x05C
     - ``RDATA0`` to ``RDATA7``
     - RO
     - 0, ``rst_n``
     - readback row, same layout
   * - 0x060
     - ``ERR_FIRST``
     - RO, write clears
     - 0, ``rst_n``
     - [31] valid, [18:16] slice, [11:8] target, [7:0] row
   * - 0x064
     - ``ERR_COUNT``
     - RO
     - 0, ``rst_n``
     - [15:0] parity error reports, saturating
   * - 0x068
     - ``ERR_SLICE``
     - RW1C
     - 0, ``rst_n``
     - [7:0] one sticky bit for each slice
   * - 0x070
     - ``IRQ_ENABLE``
     - RW
     - 0, ``aresetn``
     - [0] parity error, [1] command done
   * - 0x074
     - ``IRQ_STATUS``
     - RW1C
     - 0, ``aresetn``
     - [0] parity error, [1] command done
   * - 0x080
     - ``CNT_SELECT``
     - WO, action
     - 
     - [2:0] slice, [8] clear (release 1.1). A write takes a snapshot, and
       with bit 8 set it also restarts the slice's counters. Reads 0.
   * - 0x084
     - ``CNT_HIT_LO``
     - RO
     - 0, ``rst_n``
     - snapshot hit count [31:0]
   * - 0x088
     - ``CNT_HIT_HI``
     - RO
     - 0, ``rst_n``
     - snapshot hit count [47:32] in [15:0]
   * - 0x08C
     - ``CNT_MISS_LO``
     - RO
     - 0, ``rst_n``
     - snapshot miss count [31:0]
   * - 0x090
     - ``CNT_MISS_HI``
     - RO
     - 0, ``rst_n``
     - snapshot miss count [47:32] in [15:0]

``CONFIG`` reads 0x00000084 for WAYS = 4. The reset column names the reset
that clears each register. Registers cleared by ``rst_n`` are held in the
``clk`` domain and survive ``aresetn``, and the others survive ``rst_n``.

Command register
~~~~~~~~~~~~~~~~

A ``CMD`` write starts a command and sets ``STATUS.busy``, with bit 2 for a
write or fill and bit 3 for a readback. A readback also clears bit 1. The
engine takes a copy of ``WDATA0`` to ``WDATA7``, the target and the row with
the command, so later writes to ``WDATA`` (or ``aresetn``) do not change the
data of a command in progress, and every row of a fill gets the data that
stood in ``WDATA`` when the fill was accepted. The slice field is used only by
a readback, and the row field is ignored by a fill and by ROOT.

A write or fill may start while a readback waits for its slot or copies its
row, so a readback that waits on a busy slice never holds up table updates.
A ``CMD`` write is refused with SLVERR, and has no effect at all, when:

* a write or fill is under way (``STATUS`` bit 2),
* it is a readback and a readback is under way (``STATUS`` bit 3),
* the target is above 8, or
* both op and fill are 1.

Its B response is given once the core domain has taken the command.
``RDATA`` is valid only while ``STATUS`` bit 1 is 1. During a readback it may
hold a mix of the old and new rows.

Error log
~~~~~~~~~

Each slice reports at most one parity error for each lookup, with its result.
The top records the report within two cycles after it registers that lookup's
result at edge a+11.

* ``ERR_FIRST`` holds the first error after reset or after the last clear.
  Later errors do not change it. When several slices report in the same cycle,
  the lowest numbered slice is recorded.
* ``ERR_COUNT`` adds the number of slices reporting in a cycle and stops at
  0xFFFF.
* ``ERR_SLICE`` sets the bit of every reporting slice.
* ``IRQ_STATUS`` bit 0 is set by every report.

Any write to ``ERR_FIRST`` clears its valid bit and ``ERR_COUNT``. The clear
takes effect at one ``clk`` edge after the write's acceptance and before the
edge at which BVALID rises, and an error
recorded at that same edge is kept, as the first error with a count of the
slices reporting.

Counters
~~~~~~~~

Each slice has a 48-bit hit counter and a 48-bit miss counter, which count
results as they are registered at the top (hit: ``res<n>_valid`` and
``res<n>_hit``, miss: ``res<n>_valid`` without ``res<n>_hit``). They wrap, and
``rst_n`` clears them. Software cannot read them directly.

A write of ``CNT_SELECT`` takes a snapshot of both counters of the selected
slice at one ``clk`` edge, after the write's acceptance and before the edge
at which BVALID rises, and the counters keep counting. The snapshot holds the
counts from before that edge's increment, that is, every result on the ports
in a cycle that ended at or before the snapshot edge. The ``CNT_*`` registers
change to the new snapshot two edges after it, so a ``CNT_*`` read accepted
between the write's acceptance and its B response returns the old or the new
snapshot. Every read after the B returns the new one.

Clearing snapshot
~~~~~~~~~~~~~~~~~

Release 1.1 adds a clear to the snapshot, so that software can read the
counters as rates. A write of ``CNT_SELECT`` with bit 8 set takes the snapshot
of the selected slice exactly as above, and at the same snapshot edge both
counters of that slice restart: after that edge each holds the edge's own
increment alone, 1 if a result of its kind is registered at the edge and 0
otherwise. The counters of the other slices are untouched. With bit 8 clear a
write acts as in release 1.0. ``ID`` reads 0x4C504D02 in release 1.1, so
software can tell that the clear is there.

The snapshot and the restart happen at the same edge or not at all, so no
result is lost or counted twice. For each slice and kind, the values of all
clearing snapshots since ``rst_n`` plus the value of one later snapshot (with
or without the clear) add up, modulo 2^48, to exactly the results registered
at the ports from ``rst_n`` up to that later snapshot's edge, that edge's
increment aside. At one result in every cycle a counter wraps after about 71
hours, so software that wants exact rates clears at least that often.

Bit 8 is taken whatever the write strobes, as the slice bits are. Software of
release 1.0 that wrote ones into bit 8 will now clear, so drivers for release
1.1 write bit 8 explicitly.

``CNT_SELECT`` still reads 0, bit 8 is not kept anywhere that software can
read, and the B response keeps its bound of 16 ``clk`` cycles. Like any other
transfer, a ``CNT_SELECT`` write is not accepted while ``rst_n`` or
``aresetn`` acts. A write accepted just before ``rst_n`` whose snapshot edge
falls while the core reset acts takes nothing, since the reset clears the
counters and the snapshot. ``aresetn`` alone never takes a snapshot or
restarts a counter. A clearing write whose B response is dropped by
``aresetn`` may or may not have been taken, and if it was, the snapshot and
the restart were both made. Software cannot tell the two apart from the
counters, so it treats the interval that such a write would have closed as
lost.

Interrupt
~~~~~~~~~

``irq`` is ``|(IRQ_STATUS & IRQ_ENABLE)`` from a register, so it follows a
change of either register by one ``aclk`` cycle. ``IRQ_STATUS`` bit 0 is set
by every parity report and bit 1 by every completed command. A refused
command or one dropped by ``rst_n`` sets nothing.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

* The slave has one transfer outstanding on each side, and the read and write
  sides run independently.
* While a side is idle and no reset acts, its ready outputs are high before
  any valid arrives. AW and W may arrive in either order or together. Each is
  accepted on its own, and its ready stays low from then until the B
  handshake.
* A write takes effect at the ``aclk`` edge at which the later of AW and W is
  accepted, and BVALID rises in the cycle after it. Writes to ``CMD``,
  ``CNT_SELECT``, ``ERR_FIRST`` and ``ERR_SLICE`` give their B response once
  the core domain has acted on them (see the bounds above).
* A read samples the register at the edge of the AR handshake, and RVALID
  rises in the cycle after it. ARREADY stays low until the R handshake.
* ``s_axi_wstrb`` applies to each byte of ``WDATA``, ``IRQ_ENABLE``,
  ``IRQ_STATUS`` and ``ERR_SLICE``. A write to ``CMD``, ``CNT_SELECT`` or
  ``ERR_FIRST`` acts whatever its strobes.
* Responses are OKAY (0b00) or SLVERR (0b10). An unmapped address returns
  SLVERR, with read data 0 and no effect on a write. A write to a read-only
  register is ignored with OKAY.


Slice ports
-----------

``lpm_slice`` has the parameter ``WAYS`` (2 to 4). Every port belongs to
``clk``. Keys enter on the north edge near the west end, and every other
signal uses the south edge. Every input is registered inside the slice before
any logic, except ``rb_word``, which only drives the ``rb_data`` multiplexer.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 54

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - from the top's core reset register, registered once in the slice
   * - ``key_valid``, ``key_ready``
     - in, out
     - 1, 1
     - north
     - parser link, straight from and to ``key<n>_*``
   * - ``key_prefix``, ``key_tag``
     - in
     - 64, 16
     - north
     -
   * - ``res_valid``, ``res_hit``
     - out
     - 1, 1
     - south
     - from the slice result register, one edge ahead of the ports
   * - ``res_nexthop``, ``res_tag``
     - out
     - 20, 16
     - south
     - next hop 0 when hit is 0
   * - ``upd_valid``
     - in
     - 1
     - south
     - one-cycle command on the broadcast bus
   * - ``upd_op``
     - in
     - 1
     - south
     - 0 write, 1 readback
   * - ``upd_target``
     - in
     - 4
     - south
     - target code, where 9 to 15 take no slot and have no effect
   * - ``upd_row``
     - in
     - 8
     - south
     -
   * - ``upd_data``
     - in
     - 256
     - south
     - held by the top until the command has reached its target
   * - ``upd_sel``
     - in
     - 1
     - south
     - this slice performs a readback, ignored for writes
   * - ``rb_done``
     - out
     - 1
     - south
     - one-cycle pulse, the readback row is captured
   * - ``rb_word``
     - in
     - 3
     - south
     - word of the captured row to show on ``rb_data``
   * - ``rb_data``
     - out
     - 32
     - south
     - register, loaded at each edge with word ``rb_word`` of the row
   * - ``err_valid``
     - out
     - 1
     - south
     - parity error of the lookup whose result is on ``res_*``
   * - ``err_target``, ``err_row``
     - out
     - 4, 8
     - south
     - first error of that lookup
   * - ``scan_en``
     - in
     - 1
     - south
     - also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - south
     - two chains, ``scan_out`` tied to 0 in the RTL

If the bus register of a slice holds a write after edge t, ``key_ready`` is
low in cycle t and the empty slot of edge t+1 carries the write. A readback
for this slice (``upd_sel`` high) moves from the bus register to its own
target and row registers at the next edge, and from the edge after that waits
for the first edge at which ``key_valid`` is low and no write takes the slot. Writes behind it on the bus take their slots as usual.
A readback for another slice is ignored. The top sends a readback only when
none is waiting or being copied.
``rb_done`` is high in the cycle after the row register is loaded, and
``rb_data`` shows the new row from the next edge on. ``rb_data`` after edge t
is word ``rb_word`` of the row register, both as they stood before edge t.

On the bus, the next command comes at least 12 cycles after a write and at
least 10 cycles after a readback (4 if ``aresetn`` acts between the two), and
a readback for a slice comes at least 20 cycles after that slice's
``rb_done``. ``upd_valid`` is low in cycles r0+1 to
r1+1 of a core reset (Resets).

The slice registers ``rst_n`` once, at the same edge as the top's own ``clk``
units (r0 of Resets). The slice result registered at the first edge
that samples ``rst_n`` low still appears, and the lookups accepted at the nine
edges before it and at it give neither ``res_valid`` nor ``err_valid``. A
readback of ROOT returns zeros above bit 18 and one of a 128-bit target zeros
in words 4 to 7, and ``rb_data`` keeps the last
row captured when a readback is addressed to another slice.


Resets
------

Both resets are synchronous and active low. ``aresetn`` acts at the ``aclk``
edges that sample it low, and must be held for at least one of them. ``rst_n``
is sampled first by the AXI slave at ``aclk`` edges. The core takes its reset
from that sample one ``clk`` edge later, and each ``clk`` unit and slice
registers it once more. The slave has therefore stopped taking transfers
before the core reset acts, and the core reset always lasts a whole number of
``aclk`` cycles. A ``rst_n`` pulse that no ``aclk`` edge samples low has no
effect. Both resets must be asserted at power-up and after a scan test.

``rst_n`` alone
~~~~~~~~~~~~~~~

Let A0 be the first ``aclk`` edge at which ``rst_n`` is sampled low and A1 the
first ``aclk`` edge after it at which it is sampled high. Counted in ``clk``
edges, r0 = A0+2 is the first edge at which the core's units sample their
reset low and r1 = A1+2 the first at which they sample it high. The core
reset acts at edges r0+1 to r1.

* AWREADY, WREADY and ARREADY are low in every ``aclk`` cycle after A0, up to
  the ``aclk`` edge at r1, and high again in the ``aclk`` cycle after it, so
  no transfer is accepted at an edge at which the core reset acts. Responses
  already owed are still given.
* A transfer accepted at A0 or earlier is accepted before the core reset
  acts. A ``CMD`` write among them is answered with OKAY, and the core takes
  the command at edge A0+2 at the latest, so it then stands as a command in
  progress (below).
* Every ``key<n>_ready`` is low in cycles r0 to r1-1 and high in cycle r1, so
  a key offered then is accepted at edge r1+1. Its result appears in cycle
  r1+12.
* A result registered at edge r0 still appears in cycle r0. Every lookup
  accepted at edge r0-10 or later is dropped, and ``res<n>_valid`` stays low
  from edge r0+1 until new results arrive.
* ``root`` is cleared, so lookups are disabled until software writes ROOT.
* A command in progress is dropped, and ``STATUS`` reads 0. A command that
  has completed (its ``STATUS`` bit read clear, or its done bit set) is not
  undone. A row that it was
  writing may or may not be written. An interrupted fill leaves rows 0 to k-1
  written for some k, row k either way and the rows above unchanged. A pending
  readback is dropped, and no done bit is set.
* The error log, ``STATUS``, ``RDATA``, the counters and their snapshot are
  cleared.
* Table contents survive.
* The ``aclk`` registers keep their values, and ``irq`` follows them.

``aresetn`` alone
~~~~~~~~~~~~~~~~~

Let A0 be the first ``aclk`` edge at which ``aresetn`` is sampled low.

* In every ``aclk`` cycle after an ``aclk`` edge at which ``aresetn`` is
  sampled low, AWREADY, WREADY, ARREADY, BVALID and RVALID are low, and
  responses owed are dropped. The master is in reset too and ignores the
  slave until then.
* ``CMD``, ``WDATA``, ``IRQ_ENABLE`` and ``IRQ_STATUS`` are cleared, so
  ``irq`` is low from ``aclk`` edge A0+1 on.
* Lookups, results, the error log, the counters, ``STATUS`` and ``RDATA`` are
  untouched. A command taken by the core before the reset completes, with its
  own copy of the data, and ``STATUS.busy`` shows it. A ``CMD`` write whose B
  response was dropped may or may not have been taken. ``aresetn`` never
  starts or repeats a command.
* An event recorded while ``aresetn`` acts, or in the 4 ``clk`` cycles before
  A0, may be lost from ``IRQ_STATUS``. The error log still holds it.
* In the first ``aclk`` cycle after an ``aclk`` edge at which ``aresetn`` is
  sampled high (with ``rst_n`` high at that edge and the one before), the
  ready outputs are high and the slave accepts a transfer.

After ``rst_n`` has been sampled low at three ``aclk`` edges and ``aresetn``
at two, every control output (``key<n>_ready``, ``res<n>_valid``, the AXI
ready and valid outputs and ``irq``) is known in a four-state simulation.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - requests
     - outcome
   * - write and lookup on the same row
     - The slot is the boundary. Keys accepted before it see the old row,
       keys accepted after it the new row, in every slice.
   * - ROOT write and lookup
     - The same boundary for lookup enable, row and base together.
   * - readback and lookup on the same row
     - The readback uses an empty slot, so the SRAM port is never contended. It
       returns the row as a lookup accepted at the same edge would read it.
   * - write, then readback of the same row
     - The readback returns the written row, because a readback is refused
       until the write has reached its target.
   * - readback and keys in every cycle
     - The readback waits, and no key is refused for it.
   * - readback waiting, then a write
     - The write takes its own slot and completes. The readback returns the
       row as it stands when its own slot reads it.
   * - two commands
     - A write or fill and a readback may be under way together; otherwise
       one at a time. A ``CMD`` that the rules above refuse gets SLVERR and
       has no effect.
   * - ``WDATA`` write during a command
     - Allowed. It does not change the running command.
   * - several ways match
     - The lowest numbered way wins.
   * - parity error in a row that also holds the matching way
     - No match in that stage, result hit 0, the error is reported.
   * - parity errors of two slices in one cycle
     - ``ERR_FIRST`` takes the lower slice, ``ERR_COUNT`` adds 2 (up to
       0xFFFF), both ``ERR_SLICE`` bits and ``IRQ_STATUS`` bit 0 are set.
   * - ``ERR_FIRST`` clear and a new error at the same edge
     - The new error is kept, with its count.
   * - W1C clear and hardware set of one bit in the same cycle
     - The set wins (``ERR_SLICE``, ``IRQ_STATUS``).
   * - AXI write and read of one register in the same cycle
     - The read returns the value before the write.
   * - snapshot and counter increment at the same edge
     - The snapshot holds the count before that edge's increment.
   * - clearing snapshot and counter increment at the same edge
     - The snapshot holds the count before that edge's increment, and the
       counter holds that increment alone after the edge (release 1.1).
   * - AXI transfer and ``rst_n``
     - No transfer is accepted while the core reset acts, and owed responses
       are given. A ``CMD`` accepted before it has been taken by the core, and
       is dropped if it is still in progress.
   * - AXI transfer and ``aresetn``
     - No transfer is accepted and owed responses are dropped. The core goes
       on.
   * - lookups during a fill
     - Each row write has its own boundary, so a lookup can see some rows
       filled and others not. Software fills tables that no live pointer
       reaches, or with lookup disabled.
