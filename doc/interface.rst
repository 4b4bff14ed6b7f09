Nadir-EMT interface
===================

Nadir-EMT is an exact-match flow table with 2,048 entries. You present a 104-bit key on the key port in
any cycle, and the block answers with hit and a 16-bit action pointer exactly six cycles later. The table
manager changes the contents through the command port, and you reach configuration, counters and memory
BIST through the register ring. This document gives everything that can be seen at the ports and
registers. The architecture behind it is described in the specification (``doc/specification.rst``).

Every data input is captured by a register at the pin, and every output but ``cmd_ready`` comes straight from
a register. ``cmd_ready`` is its register gated low by the synchronized core reset (see `Reset`_).
All ports except the ring and the clocks belong to the ``core_clk`` domain.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 9 60

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 900 MHz (1.111 ns)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 125 MHz (8 ns), asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring domain reset, active low
   * - ``key_valid``
     - in
     - 1
     - core
     - A lookup key is presented
   * - ``key_data``
     - in
     - 104
     - core
     - Lookup key (the 5-tuple)
   * - ``result_valid``
     - out
     - 1
     - core
     - Result of the lookup sampled six edges earlier
   * - ``result_hit``
     - out
     - 1
     - core
     - The key is in the table or the stash
   * - ``result_action``
     - out
     - 16
     - core
     - Action pointer of the hit, 0 on a miss
   * - ``result_error``
     - out
     - 1
     - core
     - Parity error, conflicting actions, or lookup blocked by MBIST
   * - ``cmd_valid``
     - in
     - 1
     - core
     - A command is presented
   * - ``cmd_opcode``
     - in
     - 2
     - core
     - Insert, delete or modify
   * - ``cmd_entry``
     - in
     - 128
     - core
     - Key in bits 103:0, action pointer in bits 119:104, bits 127:120 ignored
   * - ``cmd_ready``
     - out
     - 1
     - core
     - The block takes the command at this edge if ``cmd_valid`` is high
   * - ``status_valid``
     - out
     - 1
     - core
     - One pulse for each accepted command, in order
   * - ``status_code``
     - out
     - 3
     - core
     - Outcome of the command, 0 while ``status_valid`` is low
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - A ring word is presented
   * - ``ring_in_data``
     - in
     - 16
     - ring
     - Ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - A ring word is sent
   * - ``ring_out_data``
     - out
     - 16
     - ring
     - Ring word
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, held low in functional and MBIST modes
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs, not used by the RTL
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs, tied low in the RTL

All outputs of the core domain are 0 in every cycle in which their valid signal is low.

Lookup port
-----------

The key port has no ready signal. A lookup is accepted at every rising edge of ``core_clk`` at which
``key_valid`` is high and the port is open (see `Reset`_). The parser must keep ``key_valid`` high in at
most two of any three consecutive cycles, because the insertion engine uses the banks only in cycles
without a lookup. If the rule is broken, no lookup is lost, but commands and stash retries wait for a free
cycle and a move can overrun its fixed cycle count.

A key sampled at edge *n* has its result registers loaded at edge *n* + 5, so you sample ``result_valid``
high at edge *n* + 6. The latency is the same for every outcome, including the cases below in which the
banks are not read.

A way or stash slot *matches* the key when its valid bit is set and its stored key equals the lookup key.
The result is formed from all matches of the eight ways and the stash.

.. list-table::
   :header-rows: 1
   :widths: 46 12 24 14

   * - Condition
     - ``result_hit``
     - ``result_action``
     - ``result_error``
   * - No match
     - 0
     - 0
     - 0
   * - One or more matches, all with the same action pointer
     - 1
     - that pointer
     - 0
   * - Matches with different action pointers
     - 1
     - OR of the pointers
     - 1
   * - Any of the eight ways read has odd parity (release 1.1 on)
     - as above
     - as above
     - 1
   * - A matching way with a parity error (release 1.0)
     - 1
     - OR of the pointers
     - 1
   * - Lookup blocked by MBIST
     - 0
     - 0
     - 1
   * - Lookup during a clear of the banks
     - 0
     - 0
     - 0

Several matches with one action pointer are a clean hit, because a key is briefly stored twice while it is
moved or copied out of the stash.

Parity is checked on every word that a lookup reads, whether or not it matches, from release 1.1 on. An
upset in the stored key or in the valid bit of the way that holds a key stops that way from matching, so
the lookup misses, but ``result_error`` is high and the result counts in LOOKUP_ERRORS. Hit and action are
formed from the matches as in the other rows. A free way written by a delete or by the clear is all zeros
and has even parity. Reads of the insertion engine are not lookups and raise nothing. In release 1.0 only a
matching way was checked, and a parity error on a way that does not match the key had no effect.

From release 1.3 the insertion engine never takes a way whose word has odd parity as free. An upset that
clears the valid bit of the way that holds a key therefore leaves the word in place, and every lookup of
the key misses with ``result_error`` high and counts in LOOKUP_ERRORS until you act (see Recovering from a
parity error). Inserts into that bucket use its other ways, and a search treats the way as full. In
releases 1.0 to 1.2 the engine takes any way with the valid bit clear as free, so the next insert into
that bucket can write over the word, and from then on the lost key misses with ``result_error`` low.

The engine makes no other use of parity in any release. A word with odd parity stays in the table until a
command or a move writes over it, or until the next clear, so from release 1.3 it takes one way of its
bucket until then. A search can move a word whose key is corrupted into the other table. It then sits in
a bucket of the corrupted key, not of its own, so lookups of its own key miss with ``result_error`` low,
as after an overwrite in releases 1.0 to 1.2. Lookups of the corrupted key hit with the word's action
pointer and ``result_error`` high, an insert of that key answers ``exists``, and a delete of it removes the
word. Act on the first error of a key, before a search moves its word.

An upset in an empty way leaves a word with the valid bit clear and odd parity, which holds no key. From
release 1.3 no insert takes it, so it raises ``result_error`` on the lookups that read its bucket until
the next clear. In releases 1.0 to 1.2 the next insert that takes the way writes over it.

Recovering from a parity error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup with ``result_error`` high and no conflicting match tells you that one of the eight words read has
odd parity. The block does not say which word, so treat every key that you stored with either of the
lookup's buckets (``h0`` and ``h1`` of its key) as suspect.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - What the lookups of key *K* return
     - What to do
   * - Hit, ``result_error`` high
     - The word of *K* or a word beside it is corrupted outside the key and the valid bit. A modify of *K*
       with the action pointer that you stored (``result_action`` can carry the upset) writes the word
       again with even parity and answers ``done``. If the errors stay, the odd word belongs to another
       key of the buckets, is an empty way, or is an old word of *K* left by an upset before you inserted
       *K* again, which a delete of *K* also leaves.
   * - Miss, ``result_error`` high
     - The word of *K* has a corrupted key or valid bit, or *K* is absent and another word is corrupted. A
       delete of *K* answers ``not_found`` and changes nothing. An insert of *K* is served as for a new key
       and, from release 1.3, never writes over the odd word. Once it answers ``done`` or ``stashed``,
       lookups of *K* hit, with ``result_error`` high while the odd word stays.
   * - Errors on lookups of the keys of a bucket, while every key that you stored in both buckets hits
       with its own action pointer
     - No entry is lost. The odd word is an empty way or an old word of a key, and you can leave it until
       a planned clear.
   * - Errors on the lookups of several keys of one bucket, with a key missing
     - Start a memory BIST run (write 1 to CONTROL.mbist_start). The run ends with the clear of all banks
       and the stash, and ``cmd_ready`` comes back about 5,400 core cycles after the start (see Memory
       BIST). Then insert every entry again, those of the stash included. The clear is the only command
       that removes a word whose key or valid bit is corrupted, although a search can move it.

In releases 1.0 to 1.2 the insert of any key into that bucket can take a way whose valid bit an upset
cleared. The errors then stop, with no sign of which key was lost.

Command port
------------

A command is transferred at a rising edge of ``core_clk`` at which ``cmd_valid`` and ``cmd_ready`` are both
high, and the block takes only what is on the pins at that edge. You may hold ``cmd_valid`` high with a
stable command until the transfer, and you may also lower ``cmd_valid`` or change the command at any edge
without a transfer. ``cmd_ready`` comes from a register through one gate and is never high at two
consecutive edges. The engine takes one command at a time, so after a transfer ``cmd_ready`` stays low at
least until the edge at which that command's status is sampled.
``cmd_ready`` is also low while a clear of the banks is pending or running, from the MBIST start request
until the clear after the run has ended, from the edge at which a stash retry commits until that retry has
finished, and while the port is closed by a reset.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Opcode
     - Command
     - Fields used
   * - 0
     - insert
     - Key and action pointer
   * - 1
     - delete
     - Key
   * - 2
     - modify
     - Key and the new action pointer
   * - 3
     - reserved
     - None, answered with ``rejected``

Every accepted command gets exactly one status, and the statuses come in the order of the commands.
``status_valid`` is high for one cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Code
     - Name
     - Meaning
   * - 0
     - ``done``
     - Insert placed in the table, delete removed the key, or modify changed the action pointer
   * - 1
     - ``stashed``
     - Insert found no free way within three levels of search and was put in the stash
   * - 2
     - ``exists``
     - Insert of a key that is already in the table or the stash, and nothing changes
   * - 3
     - ``full``
     - Insert that found no free way while the stash was full, and nothing changes
   * - 4
     - ``not_found``
     - Delete or modify of a key that is neither in the table nor in the stash, and nothing changes
   * - 5
     - ``rejected``
     - Reserved opcode, and nothing changes

A status is sent only after the last bank or stash write of its command has taken effect. Every lookup
sampled at or after the edge at which you first see ``status_valid`` high sees the new contents. Every
lookup sampled at or before the edge of the command's transfer sees the old contents.

The time from transfer to status depends on the search. While the key port keeps its rule, every status
must arrive within 2,000 core cycles of its transfer. The longest command is an insert whose search fails,
which expands 168 records at up to seven cycles each (1,176 cycles) before it goes to the stash.

Table contents
--------------

Stored entry
~~~~~~~~~~~~

Each way of each bucket holds one 128-bit word.

============ ======================================================
Bits         Content
============ ======================================================
103:0        Key
119:104      Action pointer
125:120      Zero
126          Valid
127          Parity, even over the whole word (XOR of bits 126:0)
============ ======================================================

A word with the valid bit clear and even parity is a free way. A delete and the clear write all zeros.
In releases 1.0 to 1.2 the valid bit alone decides, and a word with the valid bit clear is free whatever
its parity.

Hashes
~~~~~~

``h0`` and ``h1`` are H3 hashes of the 104-bit key to 8 bits. Bit *j* of the hash is the XOR over *i* of
``key[i] & M[j][i]``, where row *j* of the matrix is the constant below and bit *i* of the constant
selects key bit *i*.

===== =================================== ===================================
Row   ``h0``                              ``h1``
===== =================================== ===================================
0     ``104'hb3f039e2bd807a5a3a99869e38`` ``104'h227006bdf32aec12c9ba67ac48``
1     ``104'hb264dd1d0467bc30cb588f663e`` ``104'h2ca7517110f84ae3a62b8597f2``
2     ``104'h950f369d53736ea330b277c4a9`` ``104'h0974f3205d2b71631cdc63715d``
3     ``104'hba354a638c73b62654775f944b`` ``104'h3912d240ff139e9021eb043bbe``
4     ``104'h54499b59a3aefc7ee9234a67d0`` ``104'h4a85e94b8505cd0d8bf364d852``
5     ``104'heb6151071f2eae85f7c69382d1`` ``104'h7c2c7a45626504b34bd0cfa968``
6     ``104'h4c2fcad2ae18f7e7de46622c8b`` ``104'h9259dd6c3ac02b657997769862``
7     ``104'ha573d0aa128aa5f7cd47d3cfc6`` ``104'hdc31562dd2626dd2e47317b509``
===== =================================== ===================================

For example, the key with only bit 0 set hashes to ``h0`` = 0x6C and ``h1`` = 0x84, and the key with all
104 bits set hashes to ``h0`` = 0x70 and ``h1`` = 0x2D.

Placement
~~~~~~~~~

Table 0 is banks 0 to 3 and table 1 is banks 4 to 7. Way *w* of table *t* is bank 4\ *t* + *w*, and a key
can be stored only in bucket ``h0(key)`` of table 0 or bucket ``h1(key)`` of table 1. Status codes and final
placement follow from these rules, which the reference model (``model/nadir_model.py``) implements.

Insert
   If the key matches a way of its two buckets or a stash slot, the answer is ``exists``. Otherwise the
   entry is written to the first free way in the order bank 0, 1, 2, 3 (bucket ``h0``), then bank 4, 5, 6,
   7 (bucket ``h1``), and the answer is ``done``.

Search
   If all eight ways are full, a breadth-first search runs. A record is a full way (table *T*, bucket
   *B*, way *w*) that holds a key *K*, and expanding it reads bucket ``h(1-T)(K)`` of table 1 - *T*.
   Records are kept in rows of four, one for each way of a bucket. Row 0 holds the four ways of bucket
   ``h0`` of the new key in table 0 and row 1 the four ways of bucket ``h1`` in table 1. Both are level 1.
   Records are expanded in row order and, within a row, way 0 to 3. If the bucket read by an expansion has
   a free way, the lowest free way is the destination and the search ends. Otherwise, if the record is at
   level 1 or 2, one row is appended for that bucket at the next level, with the expanded record as its
   parent. Level-3 records are expanded but add no rows. A full search writes 2 + 8 + 32 = 42 rows and
   expands 8 + 32 + 128 = 168 records. Buckets are not deduplicated, so one bucket can be read more than
   once.

Moves
   When the search finds the free way *F* from record *R(k)* at level *k*, with ancestors *R(k-1)* to
   *R(1)*, the entries are moved in this order: *R(k)* to *F*, then *R(k-1)* to *R(k)*, and so on to *R(1)*
   to *R(2)*, and last the new entry is written to *R(1)*. Each step reads its source location again at
   that moment, and its write has taken effect before the next step reads. A moved key is therefore in at
   least one of its buckets in every cycle, and a lookup never misses it.

Failed search
   If no expansion finds a free way, the entry is appended to the stash and the answer is ``stashed``. If
   the stash is full, the answer is ``full`` and nothing changes.

Delete and modify
   The key is searched in both buckets and the stash. A delete writes zeros to the way or removes the stash
   slot. A modify writes the entry with the new action pointer and parity to the same way, or changes the
   action of the stash slot. Otherwise the answer is ``not_found``.

A key is stored at most once, except during a move step or a stash retry, when both copies carry the same
action pointer.

Stash
~~~~~

The stash holds ``STASH_DEPTH`` entries (12 in this design) of key and action pointer, in age order. A new
entry is appended after the youngest, and a removed entry closes its gap, so the relative order stays
the same. Every lookup compares all valid stash slots.

After every delete, whatever its answer (``not_found`` included), the engine runs a retry round if
CONTROL.retry_enable is set. The round starts at the edge at which you see the delete's ``status_valid`` high,
and it retries every entry then in the stash once, oldest first. A retry is an insert of the entry without the
exists check, so it never changes a key's action pointer. If it finds a place, the moves run, the entry is
written to the table, and the stash slot is removed only after that write has taken effect. If it does not,
the entry stays and the next one is tried. A retry sends no status. The round is over when STATUS.engine_busy
reads 0, and STATUS.stash_count then shows the entries that remain. While the key port keeps its rule, each
retry ends within 2,000 core cycles of its start, as an insert does.

The engine reads retry_enable once, as the round starts, and a change of the bit does not stop a round that
has started. A CONTROL write during a round therefore changes only later rounds. Whether a write near the
delete's status applies to that round is free.

A command preempts a retry that has not yet committed. ``cmd_ready`` can first rise at that same edge, and a
command transferred then drops the round before any retry starts. A table manager that keeps commands back to
back therefore never sees a retry. Later in the round ``cmd_ready`` can still rise while a retry reads its
buckets or searches, and a command transferred then abandons the retry and drops the rest of the round. A
retry commits, that is, starts its first bank write or move, only at an edge where ``cmd_ready`` is low, so no
command is transferred at that edge, and ``cmd_ready`` then stays low until the retry has finished. An MBIST
start abandons a retry that has not committed in the same way.

Register ring
-------------

The ring connects the blocks of a pipe in a loop that starts and ends at a ring master. It carries 16-bit
words, each with ``ring_in_valid`` high, and a frame is a run of consecutive valid words. The master must
not leave a gap inside a frame.

Frames
~~~~~~

The first word of every frame is a header.

======== ===================================================================
Bits     Header field
======== ===================================================================
15:14    Kind: 0 enumerate, 1 write, 2 read, 3 response
13:6     Node number
5:0      Register address (response: bits 1:0 response status, 5:2 zero)
======== ===================================================================

============ ================================================================================
Frame        Words
============ ================================================================================
enumerate    Header with kind 0 and the next free node number
write        Header, data bits 31:16, data bits 15:0
read         Header
response     Header with kind 3, the node number and the response status, data bits 31:16,
             data bits 15:0 (zero for a write or an error)
============ ================================================================================

====== =====================================================
Code   Response status
====== =====================================================
0      OK
1      Core domain in reset, the access had no effect
2      No register at this address, read data 0
====== =====================================================

Rules
~~~~~

The node forwards every word that it does not consume with a fixed delay. A word sampled from
``ring_in`` at edge *n* of ``ring_clk`` is on ``ring_out`` after edge *n* + 1, and the next node samples it
at edge *n* + 2.

An enumerate frame gives the node its number. The node takes the number in the frame, also from any later
enumerate frame, and forwards the frame with the number plus one modulo 256 (a node given 255 forwards 0)
and bits 5:0 of the header unchanged. Until it has a number after a ring reset, the node forwards reads,
writes and responses unchanged.

A read or write whose header carries the node's own number is consumed, so ``ring_out_valid`` stays low in
its place. The node performs the access in the core domain and then sends a response frame of three
consecutive words. If the node samples the last word of the request at edge *n*, the next node samples the
response header at edge *n* + 11 at the earliest and *n* + 17 at the latest. A response with status 1 can
come from *n* + 3. The response data is zero for a write and whenever the response status is not 0.

A gap inside a frame drops the rest of the frame at this node, so a write that is cut off never reaches the
registers and gets no response. A word that arrives while the node sends its three response words is
dropped. Under the one-access rule below no word arrives then.

Only one access may be outstanding on the whole ring. After a read or write the master sends no frame,
enumerate included, until that access's response has come back to it. A read or write addressed to a node
that still has an access in progress is discarded without a response.

While the core domain is in reset, the node answers every read or write addressed to it with status 1 and
data 0, and still forwards the ring.

Registers
---------

Registers are 32 bits wide with a 6-bit word address. Each read or write is done whole in one core cycle,
so a counter is never read in two halves. Writes to read-only registers are ignored and answered with
status 0. Addresses not listed are answered with status 2. Bits that the table does not name read 0
(CONTROL 31:3, STATUS 31:12 and 7:6, MBIST_FAIL 31:9, and bits 30:8 of MBIST_ADDR0 to MBIST_ADDR8).

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - IDENT
     - RO
     - 0x4E454D54
   * - 0x01
     - CONTROL
     - RW
     - Bit 0 mbist_start (write 1 requests a run, reads 0), bit 1 counter_clear (write 1 clears every
       counter, reads 0), bit 2 retry_enable (reset 1)
   * - 0x02
     - STATUS
     - RO, bit 4 W1C
     - Bit 0 clearing, bit 1 mbist_busy, bit 2 mbist_done (a run has ended since reset), bit 3 mbist_fail
       (a macro failed in the last run), bit 4 move_overrun (sticky, write 1 to clear), bit 5 engine_busy
       (a command, a retry round or a clear is in progress), bits 11:8 stash_count
   * - 0x03
     - MBIST_FAIL
     - RO
     - Bits 8:0 fail bit of each macro in the last run (0 to 7 the banks, 8 the queue)
   * - 0x08 to 0x10
     - MBIST_ADDR0 to MBIST_ADDR8
     - RO
     - Macro *n* at address 0x08 + *n*: bit 31 failed, bits 7:0 first failing address (zero for a macro that
       passed, and cleared at the start of every run)
   * - 0x20
     - LOOKUPS
     - RO
     - Lookups accepted
   * - 0x21
     - HITS
     - RO
     - Results with ``result_hit`` high
   * - 0x22
     - INSERTS
     - RO
     - Insert commands accepted
   * - 0x23
     - STASH_INSERTS
     - RO
     - ``stashed`` answers
   * - 0x24
     - FULL
     - RO
     - ``full`` answers
   * - 0x25
     - DELETES
     - RO
     - Delete commands accepted
   * - 0x26
     - MODIFIES
     - RO
     - Modify commands accepted
   * - 0x27
     - NOT_FOUND
     - RO
     - ``not_found`` answers
   * - 0x28
     - LOOKUP_ERRORS
     - RO
     - Results with ``result_error`` from a parity error or differing actions (not from MBIST)
   * - 0x29
     - MOVE_OVERRUNS
     - RO
     - Moves that ran past their fixed cycle count
   * - 0x2A
     - RECORDS_EXPANDED
     - RO
     - Search records expanded

Counters are 32 bits wide, wrap, and clear to 0 at a core reset and on counter_clear. Each counter is
updated one cycle after its event. INSERTS, DELETES and MODIFIES count accepted commands, and a
command with the reserved opcode counts in none of them. RECORDS_EXPANDED counts the expansions that the
search judges in order, the one that finds a free way and those of stash retries included. Expansions that
are still in flight when a search ends are not counted. Every write to CONTROL sets retry_enable from bit
2, so keep bit 2 set when you write bit 0 or bit 1 if retries are to stay on.

Memory BIST
-----------

You start a run by writing 1 to CONTROL.mbist_start. The run takes these steps:

1. ``cmd_ready`` goes low, the command in progress finishes and sends its status, and a retry that has
   not committed is abandoned.
2. Once the engine is idle, every lookup that reaches the banks from then on is answered with a miss and
   ``result_error`` high. A fixed number of cycles later, when every older lookup has read the banks, the
   nine macros are switched to the BIST controller.
3. March C- runs on all nine macros in parallel, one operation a cycle, over addresses 0 to 255 (the queue
   macro ignores addresses 128 to 255). It runs first with a solid background (all zeros and all ones),
   then with a checkerboard background in which bit *i* of the word at address *a* is (*i* + *a*) mod 2,
   and its inverse. Each background takes 10 operations for each address, so the March takes 5,120
   cycles.
4. The macros are switched back, and STATUS.mbist_done and the results are set. Lookups stay blocked until
   the engine starts the clear.
5. The engine clears the banks and the stash as after a reset, and lookups miss with ``result_error``
   low. After the clear ``cmd_ready`` comes back and lookups are served normally.

A stuck bit that a run finds in a table bank stays after the clear, and no write clears it. From release
1.1, if it leaves the zeroed word with odd parity, every lookup that reads that address raises
``result_error`` and counts in LOOKUP_ERRORS until the bank is replaced. From release 1.3 no insert takes
that way, but a search can still move its word to another bucket, where the word stays, and write an entry
into the way. The stuck bit then corrupts the entry, so its insert answers ``done`` while lookups of its
key miss with ``result_error`` high.

For each macro the controller keeps a fail bit and the address of the first read in the run that returned
a wrong word. Read the results once STATUS.mbist_busy is 0 and STATUS.mbist_done is 1. STATUS.mbist_busy is
1 from the start request until the engine starts the clear, and a write of 1 to mbist_start is ignored only
while it is 1. A start written during the clear after a run begins a new run once that clear has ended.
The contents of the table and the stash are lost in every run.

While the command port is idle, ``cmd_ready`` is high at every second edge, so the start of a run is the
first edge at which it stays low where it was due high. The table gives the run time in edges from the
start, with the command port idle and lookups in two of three cycles. Each figure is the first edge at
which the new value is sampled, and which of the two applies depends on the phase of ``cmd_ready`` at the
start.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Edge after the start
   * - STATUS.mbist_done set
     - 5,132 or 5,133
   * - ``cmd_ready`` high again, 259 edges later
     - 5,391 or 5,392

Lookups sampled up to two edges before the edge at which STATUS.mbist_done is first sampled set are
blocked, and later ones are served as during the clear. In bench run ``mbist`` the write's response reached
the ring master 71 to 73 cycles after the start. A run that is requested while a command or a clear is in
progress waits for it to end, so it takes longer.

Reset
-----

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pin. Each is synchronized into its
own domain by two flip-flops and used there as a synchronous reset, so its clock must run during the reset.
Every reset must last at least 16 ``ring_clk`` periods (128 ns, 115 ``core_clk`` periods), with both clocks
running.

Edges are counted from the pin's change. Edge 1 is the first rising edge of the domain's clock at least a
setup time after the pin changes.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Moment
     - Behaviour
   * - Pin falls
     - The internal reset asserts after edge 2. Transfers at edges 1 and 2 are taken into registers that the
       reset then clears, so they end without a result or status. A ring word sampled at edge 1 that the
       node does not consume is still forwarded, and no word sampled later is. A result or status whose
       register is loaded at edge 1 or 2 still appears, and no later one does. Lookups and a command in
       flight end without a result or status.
   * - Pin low
     - The domain's ports are closed. ``key_valid``, ``cmd_valid`` and ``ring_in_valid`` are ignored.
       ``cmd_ready`` is sampled low at edge 3 and later, and ``result_valid``, ``status_valid`` and (for
       the ring) ``ring_out_valid`` from edge 4.
   * - Pin rises
     - Transfers at edges 1 to 4 are ignored. Edge 5 is the first at which ``key_valid`` (core) or
       ``ring_in_valid`` (ring) is accepted.

First accepting edge of each port after its reset:

=================================== ===================================================================
Port                                First accepting edge after the pin rises
=================================== ===================================================================
Key (``key_valid``)                 Edge 5 of ``core_clk``. Lookups miss until the clear ends.
Command (``cmd_valid``)             Edge 261 of ``core_clk`` (5 + 256). The 256 clear writes take
                                    the banks at edges 4 to 259.
Ring (``ring_in_valid``)            Edge 5 of ``ring_clk``. The node has no number until the next
                                    enumerate frame.
Register access after a core reset  Requests whose last word reaches the node 4 or more ``ring_clk``
                                    edges after ``core_rst_n`` rises are served normally. Earlier ones
                                    may still be answered with status 1.
=================================== ===================================================================

Core reset alone
   All core state is cleared. The counters read 0, the registers return to their reset values, and MBIST is
   idle with no result (a run in progress is aborted). After the reset the engine writes zeros to all 256
   rows of the eight banks, one row a cycle, and empties the stash. During this clear STATUS.clearing is 1,
   lookups miss with ``result_error`` low and ``cmd_ready`` stays low. The ring node keeps forwarding, and
   answers accesses to this node with status 1 while the core domain is in reset.

Ring reset alone
   The node forgets its number and any access in progress, and sends no response for it. A write in
   progress may or may not have taken effect. The core domain goes on without a break, and lookups and
   commands are not affected.

Both resets together
   Each domain behaves as after its own reset. The pins may rise in either order. The ring port opens at
   edge 5 of ``ring_clk``, and register accesses are served once the core domain is also out of reset.

Requests that meet
------------------

Lookups never wait, and the engine uses the banks only in cycles that no lookup needs, so a lookup and an
engine access never meet in one cycle. The table lists every case in which requests can meet on one key,
bucket or resource.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Lookup of a key that is being inserted
     - Lookups sampled at or before the command's transfer miss, and lookups sampled at or after the
       status edge hit. In between the order is free, but once a lookup hits, every later one hits.
   * - Lookup of a key that is being deleted
     - As for an insert, with hit and miss exchanged. The key is removed by one write, from the way or from
       the stash.
   * - Lookup of a key that is being modified
     - Every lookup hits with ``result_error`` low, unless a word that it reads has odd parity. The old
       action pointer is returned up to the write and the new one after it, never the old one again. Lookups at or after the status edge return the new
       one.
   * - Lookup of a key that is being moved
     - Every lookup hits with the key's own action pointer and ``result_error`` low, in every cycle of every
       move step, unless a word that it reads has odd parity.
   * - Insert into a bucket that holds a word with odd parity
     - From release 1.3 the way is not free. The insert takes another free way or searches, and a search
       can move the odd word as if it were valid. In releases 1.0 to 1.2 the way is free if its valid bit
       is clear, whatever its parity.
   * - Lookup of a key that is being retried from the stash
     - Every lookup hits with its action pointer and ``result_error`` low, whether the retry places the key
       or not, unless a word that it reads has odd parity.
   * - Key in the table and in the stash
     - Occurs only during a stash retry, between the bank write and the removal of the slot. Both copies
       carry one action pointer, so lookups return a clean hit. No command can see this state, because
       ``cmd_ready`` is low from the edge at which the retry commits.
   * - Command during a stash retry
     - A command transferred before the retry commits abandons it and the rest of its round. The entry stays
       in the stash, and the command is served as if no retry had started.
   * - Two commands on one key
     - Commands are served one at a time in order, and each sees the effect of the one before it (an insert
       followed by a delete of the same key answers ``done`` twice).
   * - Command during the clear
     - ``cmd_ready`` stays low. A command that you hold on the port is transferred after the clear.
   * - Command during MBIST
     - ``cmd_ready`` is low from the start request until the clear after the run has ended. A command
       transferred before the start request finishes and gets its status.
   * - MBIST start under lookup traffic
     - Results go through the phases normal, then miss with ``result_error`` high, then miss with
       ``result_error`` low during the clear, then normal. They never return to an earlier phase. Which
       lookup is the first one blocked is free.
   * - MBIST start during a clear after reset
     - The run begins after the clear has ended.
   * - Ring access during a core reset
     - The access gets exactly one response. If the core domain has performed it before the reset, the
       response carries status 0, else status 1. Either way the reset leaves the registers at their reset
       values.
   * - Ring access to a node that is busy
     - The frame is consumed and discarded without a response. A master that keeps the one-access rule
       never causes this.
   * - Counter event in the cycle of counter_clear
     - The event may or may not be counted.
   * - Move overrun in the cycle of a write of 1 to STATUS.move_overrun
     - The flag stays set, because the new overrun wins.
