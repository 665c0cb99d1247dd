Reference model
===============

The reference model (``model/lpm_model.py``) holds the lookup table of one
slice as the nine SRAM images and the ``root`` register, and looks keys up by
reading those images as the slice does. A table builder turns a list of
routes into the images, and turns a change of the route list into an ordered
list of row writes. Beside these sits a cycle model of the top's hit and miss
counters. The model is Python 3.11 with the standard library only.
It is the source of every expected result in ``tests/cases/``.

The formats, hashes and stage keys are those of the interface specification
(Emblica-LPM interface, Lookup function). The model reproduces every example
given there, and ``tests/test_model.py`` checks them.


Lookup
------

``lookup(tables, prefix)`` returns the hit, the next hop and the first parity
error, if any, with its target and row. It works on the row images only, never
on the builder's objects. It reads the S1 rows, then the S2 and S3 rows
selected by the ways that hit, then the bitmap row and the result word when
the last hit is a kind 1 way or the root. Every row read is checked for
parity (a WAYS = 3 b row in bits 63:0 only, a WAYS = 2 row over all 128
bits), and a row with an error gives no match. Any error turns the result
into hit 0 with the first error in the order S1A to RES. With lookup enable 0
no row is read and the result is hit 0 with no error.

An optional trace lists every (target, row) that the lookup read. The
copy-on-write check uses it to find the keys that a write can affect.

``brute_force_lookup`` is the plain longest-prefix match over the route list
that the tests compare against.


Table builder
-------------

Routes are (prefix, length, next hop) with a length of 0 to 64 and a 20-bit
next hop. Bits of the prefix beyond the length are ignored.

Nodes
~~~~~

Each route is given a home:

* ::/0 is the default of the root trie.
* A route of length 8, 16, ... 56 gets its own node at that level, with kind
  0 and its own result, unless the node has a trie anyway.
* Every other route lies in the trie of the node at level
  8 * floor((length - 1) / 8), so /1 to /7 are in the root trie and /57 to
  /64 are in a trie at level 56.

A node at level M is a trie node (kind 1) when routes of lengths M+1 to M+7
(M+8 at level 56) lie under it. Every other node is kind 0 and carries the
best match among the routes of length M or less that cover it, with hit 0
when there is none.

We give full-stride routes (/32, /48 and the like) their own kind 0 node
because the trie stage has 256 bitmap rows. Those routes are the bulk of a
real IPv6 table, and with a trie row each the bitmap rows rather than the
stages would limit the table. The lookup is the same either way, and
``TableBuilder(stride_nodes=False)`` builds the other form for comparison.

Each node also gets a marker at every level that its binary search passes
with a hit, so that the search turns towards it. With S1 at 32, S2 at 48 or
16 and S3 at the S2 level plus or minus 8, the markers are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - node level
     - marker levels
   * - 8, 16, 32
     - none
   * - 24
     - 16
   * - 40, 48
     - 32
   * - 56
     - 32 and 48

Node IDs are 1 to 1023 for each level, the lowest free one first. A node
keeps its ID for as long as it exists. The stage key of a node at 48 or 40
carries the ID of its node at 32, one at 56 the ID of its node at 48, and one
at 24 the ID of its node at 16.

Tries
~~~~~

A trie holds the result for each infix byte v, which is the longest match
among the routes of length M+8 or less that cover the node's prefix followed
by v. Neighbouring values with the same hit and next hop form one run. The
builder marks only maximal runs, so the number of result slots is the number
of runs.

A trie takes the lowest free bitmap row and a run of whole free result words,
found first fit from a start word and wrapping from word 255 to word 0. No
result word is shared by two tries, so building a trie never rewrites a word
that a live entry reaches. The results end at the last slot of the last word,
which leaves the base unaligned whenever the slot count is not a multiple of
4. Unused slots are zero. The base table starts its search at word 252, so
its first tries wrap past index 1023.

Stage placement
~~~~~~~~~~~~~~~

Each stage key has one row in SRAM a and one in SRAM b (half buckets of two
ways each for WAYS = 4). A new key takes a free way in its a row, else in its
b row. When both are full, a breadth-first search over half buckets finds the
shortest chain of entries that can each move to their other half, ending at a
free way. The moves are done from the free end. Each entry is written to its
new way before its old way is overwritten by the next entry of the chain, so
every entry stays in the table throughout and two copies of one entry hold
the same content. If no chain exists the key is refused with ``Refused``
before anything is written, and the builder is left as it was.

.. list-table:: Stage load at the first refused random key, 10 seeds each
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - WAYS
     - entries
     - S1
     - S2
     - S3
     - lowest
     - target
   * - 4
     - 1,024
     - 89.0%
     - 90.0%
     - 90.8%
     - 87.2%
     - 80%
   * - 3
     - 768
     - 76.1%
     - 77.5%
     - 77.6%
     - 69.7%
     - 80%
   * - 2
     - 512
     - 57.9%
     - 55.4%
     - 57.5%
     - 43.4%
     - 80%

The stage columns are means over the seeds. With WAYS = 4 every stage meets
the 80% target on every seed. With 3 ways the target is missed on most seeds,
and with 2 ways (one way per half bucket) it cannot be met by two hashes.
``stage_fill`` gives these figures.


Updates
-------

``TableBuilder.update(add, remove)`` changes the route list and returns the
row writes in the order they must be issued. The builder works on a copy and
takes the result only when every key has been placed, so a refused update
leaves the tables untouched.

The order follows the search. A lookup reaches a probe at some level with a
last hit c (the root at first), hits one of the entries keyed by c at that
level or goes on to the miss probe, and finally takes the result or trie of
its last hit. For each such point the builder writes, in this order:

#. every entry that is new at that level, after its whole subtree (the entries
   keyed by its fresh node ID, then its trie). An entry that stays is handled
   by the same rule one step further down;
#. everything on the miss side, down to c's own result or trie;
#. the removal of every entry that goes, then the clearing of its subtree and
   the release of its trie rows and node IDs.

A changed result or trie is written as a new trie in a free bitmap row and
free result words, then one write of the way (or ROOT) switches to it, and
only then is the old trie released. Lengths on the hit side of a probe are
therefore written before the shorter lengths on its miss side. A key that is
about to move to a new entry never sees the new routes of the miss side,
which would be neither its old result nor its new one. A global order of S3,
then S2, then S1 fails on exactly that case (a /20 and a /40 added on one
address, ``test_stage_order_matters``).

Fresh node IDs are taken from those that no live entry carries. Freed bitmap
rows and result words are not cleared, since nothing reaches them.

``check_writes(tables, writes, keys)`` replays a write list one row at a time
and looks every key up after each write, using the traces to repeat only the
keys that read the written row (every key after a ROOT write). It reports
every key whose result is neither its result before the list nor its result
after it. Every case in ``tests/cases/`` passes this check before it is
written.


Hit and miss counters
---------------------

``Counters`` holds the 48-bit hit and miss counters of the eight slices and
the snapshot register, and is stepped one ``clk`` edge at a time (Emblica-LPM
interface, Counters). ``BLOCK_ID`` is the ``ID`` value of release 1.1
(0x4C504D02), the first release with the clearing snapshot.

``Counters.edge(results, select, clear)`` takes the results registered at the
top at that edge, as a dictionary from slice number to hit, and the slice of a
``CNT_SELECT`` write when the edge is its snapshot edge, with ``clear`` for
bit 8. It returns the snapshot as (hits, misses). Within one edge the model
works in this order:

#. the snapshot copies both counters of the selected slice, so it holds the
   counts before the edge's increment;
#. with ``clear`` set, both counters of that slice go to 0;
#. every slice with a result adds 1 to its hit or miss counter, modulo
   2**48.

A clearing snapshot at an edge where its slice registers a result therefore
leaves that counter at 1, and the other slices count on as usual.

``Counters.reset()`` stands for an edge at which ``rst_n`` acts. It clears
the counters and the snapshot. No result is registered at such an edge, so
none is passed. The model does not choose the snapshot edge between the
write's acceptance and its B response, and it does not split the snapshot
into the ``CNT_HIT_LO`` to ``CNT_MISS_HI`` registers. A snapshot edge that
falls while the core reset acts takes nothing, since the reset clears the
counters and the snapshot, so the model needs no case for it.

The hardware has no preset, and 2**48 results cannot be simulated, so the
wrap test sets ``hits`` and ``misses`` of one slice near the top directly.


Checks
------

``python3 tests/test_model.py`` runs every check and exits non-zero on a
failure. ``python3 -m pytest tests`` runs the same functions where pytest is
installed. The checks cover:

* the examples of the interface specification (hashes, ways, bitmap, result
  slot);
* the lookup against the brute-force match on random route sets of every
  length class, with WAYS = 4, 3 and 2 and with both node forms, including a
  key in every node;
* a changed result word in the image changes the lookup, so it reads the
  images;
* every stage at 80% with random keys for WAYS = 4, and the 80% table;
* a key that cannot be placed is refused and nothing is written;
* random updates pass the copy-on-write check and end at the brute-force
  result, the root swap ends in one ROOT write, and the in-place root rewrite
  and the global stage order both fail the check;
* a single flipped bit in every row a key reads gives that error, a later
  second error does not hide it, the unchecked half of a WAYS = 3 b row gives
  none, and lookup enable 0 reads nothing;
* every counter snapshot, with and without the clear, on a random stream of
  results, snapshots and ``rst_n`` edges against a count taken from the
  stream;
* a clear keeps its edge's own result and leaves the other slices alone, and
  the clearing snapshots plus one later snapshot add up to the results
  registered before that snapshot's edge;
* the counters wrap at 2**48 from a preset, and ``rst_n`` clears them and the
  snapshot;
* the committed case files replayed on the model give every expected result,
  and ``model/build_cases.py`` regenerates them byte for byte.


Case files
----------

``model/build_cases.py`` writes every file in ``tests/cases/`` from fixed
seeds, and the files are committed. Each case is a pair of files, a list of
table writes and a list of lookups with their expected results. All files are
made for ``$readmemh``: one record per line as a single hexadecimal word,
fixed width, most significant digit first. Every file starts with ``//``
comment lines that name the generator, the seed, ``WAYS`` (4) and the case,
and ends with an end record (op 0). No file holds more than 4,096 records,
the end record included, so arrays of 4,096 entries are enough.

Write files
~~~~~~~~~~~

``<case>.writes.hex`` holds 272-bit records of 68 hex digits, to be issued in
file order, one command at a time.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - bits
     - field
     - meaning
   * - 271:268
     - op
     - 0: end of list. 1: row write. 2: fill (the data to rows 0 to 255 of
       the target, ``CMD.fill`` = 1).
   * - 267:264
     - target
     - 0 S1A, 1 S1B, 2 S2A, 3 S2B, 4 S3A, 5 S3B, 6 BM, 7 RES, 8 ROOT
   * - 263:256
     - row
     - row of the target (0 for a fill and for ROOT)
   * - 255:0
     - data
     - the write data as it stands on ``upd_data`` and in ``WDATA0`` to
       ``WDATA7``: 255:0 for BM, 127:0 with 255:128 zero for the other SRAM
       targets, 18:0 with the rest zero for ROOT

For example, the last write of ``base.writes.hex`` is ``1800`` followed by
59 zeros and ``642C5``. It is a ROOT write with lookup enable 1, root row 0x90
and root base 0x2C5.

Lookup files
~~~~~~~~~~~~

``<case>.lookups.hex`` holds 144-bit records of 36 hex digits. Each gives a
key and two expected results: the result before the first write of the case
and the result after its last write.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - bits
     - field
     - meaning
   * - 143:140
     - op
     - 0: end of list. 1: lookup.
   * - 139:136
     - zero
     -
   * - 135:72
     - prefix
     - ``key_prefix``, bit 63 first
   * - 71:36
     - before
     - expected result before the writes, in the layout below
   * - 35:0
     - after
     - expected result after the writes, in the layout below

.. list-table:: Expected result, 36 bits (offsets within the field)
   :header-rows: 1
   :widths: 16 14 70

   * - bits
     - field
     - meaning
   * - 35:32
     - error target
     - 0 to 7: ``err_valid`` is 1 with this ``err_target``. 0xF: no error
       (``err_valid`` 0).
   * - 31:24
     - error row
     - ``err_row`` when there is an error, else 0
   * - 23:20
     - hit
     - ``res_hit``, 0 or 1
   * - 19:0
     - next hop
     - ``res_nexthop`` (0 whenever hit is 0)

The nine hex digits of a result therefore read as target, row (two digits),
hit and next hop (five digits). A lookup with an error has hit 0 and next hop
0.

A lookup accepted before the slot of the case's first write must return the
before result, and one accepted after the slot of its last write the after
result. Every write list is ordered so that, after every single write, each
key of the case returns either its before or its after result. The model
checks that for every key in the file, so a testbench may offer the case's
keys in every cycle while the writes go on and accept either result there.
For the ``update`` and ``root_swap`` cases this is the point of the case.

Cases
~~~~~

Each case starts either from reset (``rst_n`` applied, so ``root`` is 0 and
lookups are disabled; table contents do not matter) or from the state that
another case leaves. The cases are meant to run in the order of the table.

.. list-table::
   :header-rows: 1
   :widths: 13 15 72

   * - case
     - starts from
     - content
   * - ``base``
     - reset
     - The base table with prefixes of every length class (0 to 64). A zero
       fill of the eight SRAM targets, every non-zero row, then ROOT with
       lookup enable 1. The lookups hit at every level, miss, and reach
       every trie. Before: hit 0 (lookup disabled).
   * - ``parity``
     - ``base``
     - Row writes that flip one bit in rows of every SRAM target, in target
       order. After: hit 0 with the first error for keys that read a
       corrupted row, including keys that read several.
   * - ``disable``
     - ``parity``
     - One ROOT write with lookup enable 0. After: every lookup hit 0 with no
       error, although corrupted rows remain.
   * - ``repair``
     - ``disable``
     - The corrupted rows written back, then ROOT with lookup enable 1. After:
       the base results again.
   * - ``update``
     - ``repair``
     - Routes added and removed on the base table by copy-on-write (new and
       removed S1 entries with their subtrees, changed tries, changed
       markers, a changed root trie). To be run under load.
   * - ``root_swap_base``
     - reset
     - ::/0 to next hop 0xD and 2000::/4 to 0xB, loaded as in ``base``.
   * - ``root_swap``
     - ``root_swap_base``
     - 1000::/4 to 0xC added: a new root trie in spare rows and one ROOT
       write at the end. Lookups include 2001:db8::1.
   * - ``load80``
     - reset
     - A table in which every stage holds at least 80% of its entries, with
       a lookup for every entry of every stage.

.. list-table:: Records in the committed files
   :header-rows: 1
   :widths: 20 16 16 48

   * - case
     - writes
     - lookups
     - notes
   * - ``base``
     - 584
     - 2,623
     - 325 routes, 145 tries, every one reached; 550 misses; the last hit
       is at every level with both kinds
   * - ``parity``
     - 20
     - 560
     - 18 rows in all eight SRAM targets; 20 keys read two or more of them
   * - ``disable``
     - 1
     - 560
     - the keys of ``parity``
   * - ``repair``
     - 21
     - 560
     - the keys of ``parity``
   * - ``update``
     - 234
     - 2,069
     - 34 routes added (::/0 among them), 22 removed; 6 S1 entries added and
       6 removed with their subtrees
   * - ``root_swap_base``
     - 11
     - 193
     -
   * - ``root_swap``
     - 3
     - 193
     - a result word and a bitmap row in spare rows, then ROOT
   * - ``load80``
     - 1,605
     - 3,240
     - 840 of 1,024 entries (82.0%) in each of S1, S2 and S3

``python3 model/build_cases.py`` rewrites the files. ``--out`` sends them to
another directory, ``--ways`` builds for another WAYS, and ``--load`` sets the
fill of the load case (0.82 by default). The load case cannot be built at 82%
with fewer than 4 ways (see Stage placement), so 3 ways need ``--load 0.7``
and 2 ways ``--load 0.45``. Only the WAYS = 4 files are committed.
