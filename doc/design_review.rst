Nadir-EMT design review
=======================

The plan was reviewed against the requirements before design work began, by working concrete cases through
it and recomputing its budgets. A second review of the plan found two more faults, in the register ring
and in the MBIST start. Every finding held, and each is fixed in the specification and the interface
document except where the table gives the reason for none. Findings DR-1 to DR-16 come from the first
review and R2-1 and R2-2 from the second.

The last column names the testbench run (``+test=NAME``) or the flow run that covers each finding. All
twelve testbench runs pass on the RTL at ``STASH_DEPTH`` 12 and, in sign-off's gate-level simulation, on
the final netlist. Findings DR-7 to DR-9 and DR-11 are judged by the sign-off runs recorded under
``runs/``; the figures below are from run ``signoff_r3``. The sign-off state is kept in the README.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A full search has 168 records, but a queue of one record a row holds 128. Records 128 to 167
       overwrite level-1 and level-2 rows before any level-3 record is read, so a walk back from a free way
       at level 3 follows wrong parents and moves unrelated entries. Four 18-bit children also need two
       writes, which breaks the five-cycle loop.
     - High
     - One row holds the four siblings of one expansion, so a full search uses 42 rows and one write for
       each expansion.
     - ``insert_paths`` (free way at levels 1, 2 and 3, a search that fails at level 3, every key of the
       scenario looked up afterwards). The protocol model leaves the queue out.
   * - DR-2
     - Copy before invalidate leaves a moved key valid in both tables for up to one move step, so a lookup
       matches twice and reports ``result_error``. A stash retry does the same between the stash and the
       table.
     - High
     - Matches that carry one action pointer are a clean hit.
     - ``insert_paths`` (every moved key looked up in every lookup slot of its moves, in all three phases
       of the key pattern), ``stash_full_retry`` (the retried entry and the key it displaces, in each
       phase), both protocol models
   * - DR-3
     - Read data never leaves a bank row, yet every move writes into the other table, so a move has no data
       path.
     - High
     - A 128-bit move register in the middle band, loaded from each row's slices and feeding the write data
       of every bank. The fixed move step count, 7, follows from this path.
     - ``move_overrun`` (no overrun under six legal patterns, an overrun when lookups take every cycle),
       no overrun in ``insert_paths`` and ``sustained``, pipeline model
   * - DR-4
     - With ``cmd_ready`` from a register and the command seen one cycle after the pin register, a manager
       that holds ``cmd_valid`` high transfers a second command, which the engine overwrites and never
       answers.
     - High
     - ``cmd_ready`` is never high at two consecutive edges.
     - ``back_to_back`` (400 commands with ``cmd_valid`` held high, one status each, in order). Every run
       checks ``cmd_ready`` at each edge.
   * - DR-5
     - An MBIST start written during a search drops the command's status or lets the engine walk back
       through March data. A lookup in the switching cycle can read the all-ones word, which is a valid
       entry with good parity, and the stash is left full.
     - High
     - A start is a request that quiesces the engine and keeps old lookups off the switched banks, and the
       banks and the stash are cleared after the run.
     - ``mbist`` (a start under line-rate lookups with an insert behind it, a start during a search that
       ends in the stash, a start at each cycle of a retry that places an entry, a start during the clear
       after a core reset, every command answered, no hit from the block to the end of the clear)
   * - DR-6
     - The reset synchronizer releases the internal reset at the second or third edge after the pin rises,
       so a key or command in the first cycles after a reset may or may not be taken, and after the pin
       falls a few are taken and then dropped.
     - High
     - The ports of a domain are closed from the fall of its reset pin until the fourth edge after its
       rise, and the interface document names the first accepting edge of each port.
     - ``reset_core``, ``reset_both`` (a key in every cycle and a held command across the closed window,
       first ``cmd_ready`` at edge 261), ``reset_ring``, ``reset_both`` (an enumerate frame at each edge
       around the end of the ring reset)
   * - DR-7
     - The bank Liberty already gives 1.345 pJ for each clock edge (2.4 mW at 900 MHz), so adding 2.5 mW a
       bank counts every bank twice and sets the IR check at about 70 mW instead of about 50.
     - High
     - The Liberty clock energy stands for the requirement's bank estimate, with nothing added on top. The
       queue's share is conservative.
     - Closed. The macro power at the sustained run is 27.8 mW from the Liberty clock energy, against
       8 x 2.5 + 1 = 21 mW estimated, compared in the first sign-off run's record; the IR check stands on
       the larger figure (1.70% on VSS at 1.25 times peak in run signoff_r4).
   * - DR-8
     - A macro clock lead of 50 ps built at the slow corner shrinks to about 27 ps at the fast corner,
       where the 50 ps macro hold binds, so every macro input needs hold buffers (about 6,000 cells).
     - Medium
     - The banks lead by at least 45 ps at the fast corner after OCV. The queue is held to 20 ps: its
       write-data inputs end the worst setup paths of the block, and in run signoff_r3 its 144 inputs
       had no hold buffer and +52.7 ps of hold slack at the fast corner with leads of 42.6 and 52.0 ps.
     - Own check ``clock-trees`` holds each bank to 45 ps and the queue to 20 ps. In run signoff_r3 it
       failed on bank 2 (41.1 ps), whose clock buffer was fed through two repeaters that gained 0.9 ps at
       the clock-tree stage and lost 12.7 ps in routing; the clock-tree stage now keeps such a chain only
       for a gain of 10 ps or more. Closed in run signoff_r4: every bank leads by 70.0 ps or more at the
       fast corner, the queue by 32.9 ps (write clock) and 41.2 ps (read clock), and the check passes.
   * - DR-9
     - With one shift clock on both clock ports, the short ring tree and the core tree of about 300 ps make
       every ring-to-core crossing a same-clock hold path in shift mode, and repair with the functional
       constraints alone fixes none of them.
     - High
     - The ring tree is built to the insertion delay of the core tree, and hold is repaired with the shift
       constraints too.
     - Closed. In run signoff_r4 the ring tree's mean is within 10.3 ps of the core tree's at the slow
       corner and 16.8 ps at the fast, and shift-mode hold passes at every corner (+9.5 ps at FF, scan
       inputs +59.0 ps at SS).
   * - DR-10
     - A register behind a clock gate whose enable leaves out the synchronous reset keeps its power-up value
       through a reset, for example a stash valid bit that gives phantom hits.
     - High
     - The synchronized reset is ORed into every clock gate's enable. The crossing's answer hold registers
       are the one exception, because they must keep the answer of a completed access across a core reset.
     - ``reset_core``, ``reset_both`` (resets at random points of mixed traffic, every run starting from
       random flip-flop values), the four-state simulation (no control output unknown after reset)
   * - DR-11
     - Stitching by location can take the first stage of a synchronizer to another flop's scan input,
       which the crossing check rejects.
     - Medium
     - Chains take a synchronizer's stages in order and never end on a first stage.
     - Closed. The crossing check passes on the scanned and routed netlist.
   * - DR-12
     - Retrying a stash entry that cannot be placed whenever the engine is idle repeats a failing search of
       up to 168 expansions, about 1,200 cycles, ahead of every new command.
     - Medium
     - Each entry is retried once after each delete, and a new command preempts a retry that has not
       committed.
     - ``stash_full_retry`` (a full stash of entries that cannot be placed, commands arriving during the
       retries, at most 64 cycles waiting for ``cmd_ready``, and a command offered at each cycle of a retry
       that places an entry). Every run bounds the status latency at 2,000 cycles.
   * - DR-13
     - A stash slot freed at the grant of the retry's bank write, before the write takes effect, leaves a
       cycle in which a lookup sees neither copy.
     - Medium
     - The slot is freed only after the write has taken effect.
     - ``stash_full_retry`` (lookups of the retried key in every cycle), both protocol models
   * - DR-14
     - A 32-bit counter read as two 16-bit ring accesses can tear on a carry between them.
     - Medium
     - Register accesses are 32 bits wide and taken whole in the core domain.
     - ``ring_access`` (LOOKUPS read across the carry out of its low half)
   * - DR-15
     - The mean number of cycles for each insert is a latency, not the throughput that the requirement
       states.
     - Medium
     - Elapsed cycles over inserts completed, with inserts and deletes back to back.
     - ``sustained`` (``FIGURE insert_cycles``)
   * - DR-16
     - The plan gave 520 ps for the result and status outputs (576 and 521 ps are left), 4 cycles for a move
       at line rate (about 6), 45 cycles for an insert (46), 53% utilization for 170 x 195 um (53.8%), and a
       larger effect of the stash depth on the cell count (about 1,100 cells).
     - Low
     - Figures corrected in the specification. Synthesis later measured about 700 cells for each stash
       entry, and the specification gives the measured size.
     - None needed beyond the runs that measure them
   * - R2-1
     - The register ring has no flow control or spacing rule, so a frame that reaches a node during its
       handshake, or a response that meets forwarded words, is lost.
     - High
     - One access outstanding on the whole ring, and every read and write gets a response, sent only after
       the handshake has returned to idle. The master sends no frame until it arrives.
     - ``ring_access`` (two accesses at the minimum legal spacing, a request to a busy node that is dropped
       without a response)
   * - R2-2
     - An MBIST start waits for the lookup pipeline to drain, which never happens under line-rate traffic.
     - High
     - Once the engine is idle, new lookups are kept off the banks and answered with a miss and
       ``result_error``, and the selects switch a fixed number of cycles later, when the older lookups
       have read the banks.
     - ``mbist`` (a start under line-rate lookups, results in the phases normal, miss with error, miss
       during the clear, normal)

Review of ECO 1
---------------

ECO 1 (release 1.1) changes the result rule, so it was reviewed in the same way by working cases through the
specification, the interface, the change and the RTL, and by simulating the patched RTL. Findings E1-1 to
E1-6 came out of it. The cases that showed no fault were the alignment of the parity flag with the lookup
read, lookups at line rate around moves, a move with one copy corrupted, a stash hit beside an odd way,
lookups blocked by MBIST and during the clear, the first lookups after reset, engine reads, the counter's
timing and four-state propagation.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1-1
     - An upset clears the valid bit of the way that holds a key. Lookups miss with ``result_error`` and
       count, but the engine takes the way as free, so the next insert into that bucket writes over it, and
       from then on the key misses with ``result_error`` low.
     - High
     - Fixed in release 1.3 (ECO 2). Each bank slice registers a way as free only when its valid bit is
       clear and its word has even parity, so no insert or move writes over the word, and lookups of the
       key miss with ``result_error`` high until the manager acts. Releases 1.1 and 1.2 keep the fault,
       and the interface states the rule of each release.
     - ``stash_full_retry`` on ECO 2's patched copy (an upset in each bank, then inserts until the bucket
       pair and the stash are full); it fails on release 1.2's RTL (``runs/015_eco2.rst``).
   * - E1-2
     - A search expands a way whose stored key is corrupted and moves the odd word into the other table,
       where the key no longer raises the error and lookups of other keys with that bucket do.
     - Medium
     - Open in release 1.3. Skipping an odd way needs its parity kept with each search record, in the
       response register, the queue row and the record registers, and the grade has no spare flip-flop.
       The interface states the move and its outcome (E2-1).
     - ``insert_paths`` (a search that reads a corrupted way answers as the reference model says, with no
       result and no count), and on ECO 2's patched copy its search over an odd way
   * - E1-3
     - A word with a corrupted key stays in the table after the manager inserts the key again, so lookups of
       every key of that bucket count errors until the next clear.
     - Medium
     - Open in release 1.3. The engine cannot tell that a word with a corrupted key belongs to the key
       being inserted. For a cleared valid bit a combinational change would serve (E2-9), but it is not
       part of 1.3. The interface states that the word stays until it is moved or cleared.
     - ``delete_modify`` on ECO 2's patched copy (an odd word kept through delete, re-insert and modify until
       an MBIST run's clear)
   * - E1-4
     - A stuck-at-1 bit that MBIST finds in a table bank survives the clear, and every lookup that reads the
       zeroed word then raises ``result_error`` and counts. The interface said that lookups are served
       normally after the clear.
     - Medium
     - The RTL is right to flag a failing macro. The interface's MBIST section states the effect.
     - ``mbist`` (a stuck-at-1 bit in bank 3, no count during the run, a lookup of the stuck word after the
       clear misses with error and counts)
   * - E1-5
     - The testbench had no case for the new rule, and its result check failed any ``result_error`` on a
       key other than the one with the planted fault, so a correct result of the new rule failed the bench.
     - High
     - The testbench patch of ECO 1 judges every lookup by the new rule and adds the cases below.
     - ``delete_modify`` (key bit, valid bit and non-matching way, once in each bank), ``lookup_line_rate``
       (empty ways and deleted keys raise nothing), ``insert_paths`` (engine reads raise nothing),
       ``mbist``. Each new case fails on release 1.0's RTL where the rules differ.
   * - E1-6
     - The interface's result table, the rows of "Requests that meet" that promise ``result_error`` low,
       the specification's lookup pipeline and the reference model's lookup took parity from matching ways
       only.
     - Medium
     - All four give the release 1.1 rule and name the release 1.0 rule as such.
     - The reference model's own check (``python3 model/nadir_model.py --selftest``, key bit, valid bit and
       odd word beside a hit, in both releases)

Review of ECO 2
---------------

ECO 2 (release 1.3) changes the free rule of the insertion engine in metal, so it was reviewed against the
specification, the interface, the RTL patched by ECO 1 and ECO 2 and the reference model, which was being
given the rule of release 1.3 at the time (E2-4). Seven directed cases were simulated on the patched RTL with
Icarus (an upset on a valid, key and parity bit, in each table, a search record and move source under
lookups in two of three cycles, an empty way, a stuck bit after the clear, deletes, modifies and
re-inserts), and bench runs ``delete_modify``, ``insert_paths``, ``stash_full_retry``, ``lookup_line_rate``
and ``mbist`` pass on the patched RTL at 1.0 ns. The cases that showed no fault were the valid-bit upset in
either table, the odd word as a level-1 record and move source (it stays in a bucket of its key, and every
lookup of the key missed with ``result_error`` high), the free flag registered from the same read as the
parity flag, the move's target that was judged free by the expansion with no engine write in between, the
parity-bit upset repaired by a modify and the clear after a core reset, and, read in the RTL alone, a
stash hit beside an odd way.

Release 2.0 puts clock gates in front of the nine macro clock pins and of the slice and stage 1 registers,
so its clock structure was reviewed in the same way, against the specification's "Release 2.0" section,
the interface, release 2.0's RTL patch and the clock-tree stage. Its findings are P-1 to P-11 at the end
of the table below. A co-simulation drove the RTL of release 1.3 and release 2.0 with one random port
stimulus under Icarus and compared every output at every core and ring edge. It ran 1.2 million core
cycles with resets of each kind, MBIST runs, shift episodes and planted stuck bits, and 0.9 million cycles
that fill the table into the stash and ``full``, with no difference. The twelve testbench runs also give
identical port traces on both releases at 1.0 ns under Verilator, with unknown values randomized too. The
timing figures come from the first three of the five trees that release 2.0's clock-tree stage built
while the script changed, and from a timing run on the second and third databases at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E2-1
     - Bit 9 of the key of KA flips, and a search expands the way. The word goes to bucket ``h1`` of
       KP = KA with bit 9 inverted, so lookups of KA miss with ``result_error`` low, and lookups of KP hit
       with KA's action pointer and ``result_error`` high. An insert of KP answers ``exists``. A key bit is
       104 of the 128 bits, so in release 1.3 this is the main way that a key is lost without an error.
     - High
     - The interface now states both outcomes. The manager must act on the first error, before a search
       moves the word. The rest is E1-2.
     - Review case S3 (simulated). ``insert_paths`` on ECO 2's patched copy (key-bit upset moved by a
       search).
   * - E2-2
     - An upset in an empty way makes a word with odd parity and the valid bit clear. From release 1.3 no
       insert takes it, so it raises ``result_error`` on lookups of its bucket until the next clear, after a
       delete and re-insert of the key beside it as well (case S4). Release 1.2 removed it at the next
       insert that took the way. At 90% fill an upset lands about 14 times more often in an empty way than
       in the valid bit of a stored key, and the interface sent the manager to an MBIST run for it.
     - Medium
     - The recovery table gives a row for errors with no key lost, which can wait for a planned clear.
     - Review case S4 (simulated). Not covered by the testbench.
   * - E2-3
     - A stuck-at-1 key bit found by MBIST leaves the zeroed word odd, so release 1.3 never inserts into
       it, but a search can expand it. The walk-back then writes an entry into the way, the insert of N
       answers ``done``, and lookups of N miss with ``result_error`` high. The zeroed word moves to
       another bucket and stays there. The interface said that the error lasts until the word is written
       again, which does not clear a stuck bit.
     - Medium
     - The interface's MBIST section states the effect. A bank that fails MBIST is not fit for service.
     - Review case S5 (simulated, stuck bit planted after the clear). ``mbist`` covers the lookups only.
   * - E2-4
     - The reference model first read had the free rule of release 1.1 alone, and for case S2 it wrote N
       over KA's odd word with no search, where the RTL moves the word to bank 4 and writes N to bank 0.
       Read again later, it selects the rule by release, and with release 1.3 it agrees with the RTL on
       cases S2 and S3. The testbench's own model still takes a way as free on the valid bit alone.
     - Medium
     - ECO 2's testbench patch gives the testbench's model the rule of release 1.3.
     - ``python3 model/nadir_model.py --selftest`` (3,452 checks, pass), and every run of ECO 2's bench,
       which judges placement by the testbench's model.
   * - E2-5
     - The testbench patch of ECO 2 is empty, so the three runs in the bench list of ECO 2 fail with "no
       run named parity_free_way". The planted SRAM fault is a stuck bit, not an upset, so a run that lets
       a move write over the source sees a second corrupted key, as case S5 does.
     - High
     - ECO 2's testbench patch adds the cases inside the runs ``stash_full_retry``, ``insert_paths`` and
       ``delete_modify``, since the bench may have no more than twelve runs. The bench may not reach inside
       the design, so an upset is a planted stuck bit that the bench takes away once the engine writes the
       word.
     - The three runs, passing on ECO 2's patched copy at 1.0 and 1.111 ns and failing on release 1.2's RTL
   * - E2-6
     - In the grade's layout netlist the inverted valid net that feeds each free register also drives an
       AO21 and, in most banks, a leaf of the key-match tree (bank 0: OR5x1 ``_44632_``). An edit that
       drives this net from the new NOR2 changes ``hit`` to key equal and (valid or odd).
     - Medium
     - The specification now says that only the D pin of the free register moves to the NOR2.
     - Equivalence of the ECO 2 layout with the synthesis of the patched RTL (``e2_record``, pass)
   * - E2-7
     - The free register now waits for the 128-bit parity tree plus a NOR2 and a wire to a spare group
       up to 14 um away. The grade's path reports list no slice register, so its slack is not known.
     - Low
     - None. The free registers keep at least 301.7 ps of setup at SS after the change.
     - ECO 2's timing of the changed endpoints (``runs/015_eco2.rst``)
   * - E2-8
     - The recovery table had the manager modify K with "its action pointer", but ``result_action`` can
       carry the upset. It said that an error left after the modify belongs to another key, but after a
       re-insert it can be K's old word (case S1), which a delete of K also leaves.
     - Low
     - The interface says to use the manager's own pointer and names K's old word.
     - Review case S1 (simulated)
   * - E2-9
     - The specification said that cleaning a word by its key would change the answers for other keys of
       the bucket. For a cleared valid bit it need not. With ``key_match = (rdata[VALID_BIT] | word_odd) &
       (key equal)`` in bank_slice, the next state of the eight ``hit`` registers changes and nothing else.
       The odd word of K then matches K, so lookups of K hit with K's pointer and ``result_error``, an
       insert of K answers ``exists``, a modify repairs the word and a delete frees it. Other keys are
       unchanged, except that an upset in an empty way matches the all-zero key or a key with one bit set.
     - Medium
     - The specification's reason is corrected. Not in release 1.3. In the netlist the key-match leaf
       moves from the inverted valid net to the ECO 2 NOR2, with an INV and a NOR2 where the leaf is
       elsewhere, and the parity tree then sits on the lookup compare path. A later ECO needs the timing
       run first.
     - Not covered. A bench must check, in each bank, the hit with error, ``exists``, repair by modify, a
       free way after delete, key 0 against an odd empty way, and every other result unchanged.
   * - P-1
     - A lookup, an engine read and a move write on one bank at consecutive edges. The bank gate takes
       the macro's own enable, so each access gets exactly one edge, and the slices load only after a
       read of their table. A search read never adjoins a move write, since the engine drains before its
       moves. The nearest case is a move read, a lookup, then the move's write.
     - None
     - None. The case works.
     - Review co-simulation (27 to 111 such sequences a run, ports equal), ``insert_paths`` and
       ``move_overrun`` with port traces equal to release 1.3
   * - P-2
     - The queue's ports on separate gated clocks. A fetch reads only rows below the tail, a write goes to
       the tail or to row 0 at the start while no fetch runs, and the walk reads only during moves, when
       nothing is written. MBIST makes one operation a cycle. So no edge reads and writes one row, and
       skew between the two port clocks cannot change the data a read returns. The closest pair is the
       March's write of row 0 and its read one edge later, a full period apart.
     - None
     - None. The case works.
     - ``mbist``. Review co-simulation (106 to 7,760 edges a run with both ports active, none on one
       row). Both gates hang on one tap, and their clock pins arrive together (127.7 ps at SS in the
       second tree).
   * - P-3
     - March reads and writes on the banks and the queue, the compare one edge after each read, queue
       addresses 128 to 255 with no edge, and the clear's 256 zero writes after the run and after reset.
     - None
     - None. The case works.
     - ``mbist`` (port trace equal to release 1.3), co-simulation against release 1.3 (``make r2-cosim``) (3 to 6 runs each, stuck bits
       planted at random)
   * - P-4
     - Scan shift and capture. Every new gate takes ``scan_en`` as its test enable, so all are open in
       shift, as release 1.3's clocks were, and each follows its enable in capture.
     - None
     - None. The case works in the RTL.
     - Review co-simulation (shift episodes, ports equal). The own check ``scan-shift`` on release 2.0's
       final netlist (``8_skew``) in ``make signoff`` (``signoff_r10``), at both clocks: all 16 chains
       shift the flush and random patterns through at their reported lengths.
   * - P-5
     - A core, ring or both reset in mid-traffic, at 128 ns and longer, and an access in the first
       accepting cycle after it. No new gate has the reset in its enable, and nothing behind them is
       reset.
     - None
     - None. The case works.
     - ``reset_core``, ``reset_ring``, ``reset_both`` (port traces equal to release 1.3), review
       co-simulation
   * - P-6
     - A bank idle for up to 326 cycles and then accessed, and the first lookup after a search's run of
       reads of one table. The first edge after a gated run passes like any other, and stage 3 reads a
       slice only under the flags of the read that loaded it.
     - None
     - None. The case works.
     - Review co-simulation, ``lookup_line_rate``, ``sustained``
   * - P-7
     - The macro gate's enable against its early clock. In the second tree, bank 4's enable from
       ``clear_active`` missed setup at SS by 37.8 ps (bank 5 by 20.1 ps) after repair, while bank 4's
       own ``ce_in`` met by 12.0 ps. The gate's clock pins were at 108 to 150 ps at SS and the launching
       registers at 355 to 375 ps. The specification's sum of 60 + 20 + 20 ps mixes corners. At SS the
       bank lead is 70 to 93 ps, gate and buffer take 69 ps, and ``clear_active`` and ``bist_ce`` sit 79
       to 95 ps behind the earliest driver that sets the lead, so the gate's clock is 220 to 265 ps early
       (third tree, ``bist_sel`` to bank 0: 264 ps). ICGx1 setup at SS is 40 to 60 ps, not 25. The enable
       has about 680 ps, not 840 ps. In the third tree the queue's write gate enable had 30.0 ps before
       routing.
     - Medium
     - Fixed for the banks. Each bank gate takes ``bist_sel | stage1_lookup | eng_req_valid &
       (eng_req_read[table] | eng_req_write[bank])`` from registers, a superset of the macro enable that
       adds edges only for lookups blocked by the clear or MBIST, whose read data is never used. The
       queue's gates keep the port enables, which met setup after the fifth tree (write gate +17.0 ps at
       SS); sign-off judges them. The specification gives the sum at SS (665 ps).
     - Setup of the clock-gating checks at SS in sign-off timing. The clock-tree stage's path report.
   * - P-8
     - The lead at the macro pin behind the gate. Gate and buffer take about 38 ps at FF. In the first
       tree every gated macro hung on one tap (51.8 ps at FF), a chain from the earliest tap did no
       better, and banks 2, 3, 5, 6 and 7 kept 13.0 to 44.3 ps and the queue -9.2 ps, against floors of 45
       and 20 ps. That tree failed setup at SS by 36.1 ps at bank 0 ``wd_in[43]``, through a 113 ps
       HB4xp67 hold buffer after the March's checkerboard register. The third tree left bank 2 at 40.6 ps.
       Release 1.3 at 1.000 ns gave the banks 48.8 to 78.9 ps. The stage prints "lead under its floor"
       and goes on.
     - Medium
     - Fixed. The clock-tree stage sizes each macro gate up to ICGx8DC in place of the macro buffer
       and picks its tap by trial in two rounds (fifth tree: banks 56.4 to 76.9 ps, queue 44.5 ps at
       FF), and in a third after legalization for a gate under its floor plus 5 ps (third layout: banks
       58.0 to 77.2 ps, queue 39.4 ps at FF after OCV, own check ``clock-trees``). The stage still only
       reports a short lead, because the own check fails on one after OCV at sign-off.
     - The clock-tree stage's lead check, and hold at FF in sign-off timing
   * - P-9
     - Slice outputs outside stage 3 of their read. ``eng_rsp_alt`` takes all eight ``alt_bucket``
       registers at every engine response, so on a search read of one table it holds the other table's
       old buckets, where release 1.3 held the hash of an unread word. The engine takes only the read
       table's half (``expand_alt``), and takes all eight (``start_alt``) only after the command's read
       of both tables. Hit and free are masked by the table read, and result_merge reads the slices only
       under ``stage3_lookup_read``.
     - None
     - None. The case works.
     - ``insert_paths`` (searches from both tables at every level), co-simulation against release 1.3 (``make r2-cosim``) (up to 64,187
       expansions a run)
   * - P-10
     - The specification gives ``u_alt_gate`` and the zero hash input as a search read only, but a search
       also needs the alternate buckets of the command's first read of both tables (``start_alt``, rows 0
       and 1). An RTL built to the text leaves rows 0 and 1 with stale buckets, so a search reads wrong
       buckets and can move a key out of both of its own. The RTL loads on every engine read (command,
       search and move reads), which is right.
     - Low
     - The specification says that the gate and the zero input follow every engine read of the slice's
       table, and that only lookups hold the hash tree still.
     - ``insert_paths`` and the co-simulation against release 1.3 (``make r2-cosim``) both fail on an RTL that loads only on reads of one
       table (a moved key then misses).

   * - P-11
     - The stash compare key held at zero while the count is zero. Cases worked through the
       specification and the stash: an append and a lookup of the same key in adjacent cycles (the
       compare in the append's own cycle sees a count of zero and no occupied slot, as in release 1.3;
       the next compare sees a count of one and the unmasked key), a remove of the last entry (the
       compare after it is masked and no slot is occupied), the clear, and each reset (the count clears
       with the slots). A slot is occupied only below the count, so no match can differ.
     - None
     - None. The case works.
     - Co-simulation against release 1.3 (``make r2-cosim``): the two fill runs stash 12 entries each and
       go on with lookups and searches against a full stash

Release 2.1 keeps release 2.0's netlist and placement and changes the clock-tree stage (``CTS_DELAY_SIZING``,
``CTS_PORT_AIM``) and the ECO round (clock wires held to the default rules, 10 ps of hold margin), so its
clock structure was reviewed by working five cases through the specification's clocking sections, the stage
scripts, the first layout's clock tree (``r21_cts1``, the stage as first written) and release 2.0's
signed-off layout (``8_skew`` with its extraction). Findings C-1 to C-8 are below. The figures come from
the probe scripts in ``tests/clock_review``, which time one database at one corner
(``rerun_final.sh`` runs them all on a layout at SS, TT and FF); the clock tree was timed on placement estimates with
the platform's clock wire model, which reads the core tree about 9 ps earlier at SS than the stage's own
estimate. On release 2.0's layout the probes give sign-off's figures (port skew 48.8 ps, ``csr_addr[4]``
shift hold +4.4 ps) and the clock-tree own check's (banks 58.0 to 77.2 ps, queue 39.4 and 40.0 ps, ring
tree 3.1 and 14.7 ps early). C-2 was fixed in the stage before the second layout (``r21_cts2``); the fix of
C-7 made there was wrong, as its row says.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - C-1
     - Port registers aimed at the mean while the gated macros keep their leads. The 23 aimed leaves (428
       cells) stand 10.5 to 43.5 ps later at SS and 2.6 to 22.8 ps later at FF than in release 2.0's tree
       (``clknet_leaf_3``: 362.3 to 405.8 ps at SS). The 252 port registers that sign-off counts then lie
       within 11.2 ps of the mean at SS and 13.4 ps at FF (release 2.0: 40.5 ps at the same stage, 48.8 ps on
       its final layout). No lead is set by an aimed register, since the earliest launcher of every macro port
       sits on a leaf that the aim left alone. Aimed registers are 4 of the 163 launchers of each bank, 37 of
       346 on the queue's write port and 11 of 34 on its read port. Leads at FF after OCV: banks 62.5 to 72.1
       ps, queue 38.2 ps (write) and 52.5 ps (read). Release 2.0 had 56.0 to 83.0, 38.6 and 39.9 ps at the
       same stage. Setup at SS into the banks is worst at bank 0 with 8.7 ps from ``bist_addr[0]``, which is
       not aimed (2.0: 11.8 ps). From aimed registers it is at least 56.3 ps (bank 1 from ``bist_sel``, 2.0:
       111.5 ps). The queue's write data keeps 8.3 ps at SS, as in 2.0, on a path from
       ``u_cmd_port.valid_pin``, an aimed register. Hold at FF is at least 61.2 ps into the macros (2.0: 61.7
       ps) and 77.7 ps out of them (2.0: 76.0 ps).
     - None
     - None. The case works on the first tree.
     - Own check ``clock-trees`` (leads at FF), sign-off setup at SS and hold at FF, sign-off port skew. On
       the final layout rerun ``tests/clock_review/run_probe.sh probe_leads.tcl LOG PROBE_ODB=7_eco.odb PROBE_SPEF=7_eco.spef
       PROBE_CORNER=fast`` (and ``slow``), and ``probe_portskew.tcl`` with the same settings.
   * - C-2
     - Gated branches of the lookup front and the bank slices against their ungated neighbours after the delay
       sizing. A gate-tree root alone moved its branch against its gate by at most 1.8 ps at SS and 0.6 ps at
       FF (bank 0 result root +1.8 ps at SS, alt roots -0.5 to +1.4 ps). The sizing runs before the macro
       gates hang, though, and the trial taps then hung the queue's write gate (ICGx8DC, 86 um away) on the
       net of ``delaybuf_24_core_clk``, which had gone from BUFx16f to BUFx6f with "28 sinks moved 1.7 ps".
       That buffer also drives ``clkbuf_1_1__f_core_clk``, above 898 clock pins, whose input slew at SS is now
       60.0 ps (29.1 ps with BUFx16f), and the gate's clock pin 86.6 ps (66.2 ps). With the 59 sized buffers
       put back on the first layout's tree, these pins move 10.1 to 14.1 ps earlier at SS (12.3 ps on average) and 0.6
       to 2.6 ps earlier at FF, while the 487 ungated registers under ``delaybuf_29`` move 0.0 ps at SS and
       1.6 ps later at FF. Stage 1 and ``row_key0`` of the lookup front, the result gates of banks 0 to 5, the
       alt gates of banks 0 and 4, the ring crossing's request and hold gates, MBIST, the counters and stash
       slots 2, 4 and 6 therefore stand 12 ps later at SS against their neighbours than the stage's 2 ps rule
       allows, and only 2 ps later at FF. On the first tree every such path still meets. Stage 1 keeps 343.1
       ps of setup at SS and 13.8 ps of hold at FF from the key pins, and bank 0's result registers lose 14.4
       ps of setup at SS into the result merge (432.9 to 418.5 ps).
     - Medium
     - Fixed. The sizing runs after the third round of tap trials and before the ring top-up, and a size
       is kept only if every register and gate clock pin below the buffer moves 2 ps or less, so a hang on a
       sized net is judged with its load. On the second layout's tree 54 of 142 such buffers were sized.
     - Sign-off setup at SS and hold at FF. On the final layout rerun ``probe_sizing.tcl`` (with
       ``PROBE_SIZED`` from the stage's "sized from" lines) and ``probe_gated.tcl`` at both corners.
   * - C-3
     - The ring tree against the core tree, in functional and shift mode. Without derates, as the own check
       measures, the ring tree's mean stands 14.5 ps above the core tree's at SS (tolerance 39.1 ps) and 7.2
       ps below it at FF (tolerance 22.8 ps). Shift mode gives the same figures, since the shift constraints
       open every gate and one clock on both ports leaves the arrivals as they are. Release 2.0 read +17.2 and
       -4.9 ps at the same stage and -3.1 and -14.7 ps on its final layout. If routing moves release 2.1 the
       same way, it ends near -5.8 ps at SS and -17.0 ps at FF, about 5 ps inside the FF tolerance.
     - None
     - None. The case works on the first tree.
     - Own check ``clock-trees`` at both corners. On the final layout rerun ``probe_ring.tcl`` with
       ``PROBE_MODE=func`` and ``shift`` at both corners.
   * - C-4
     - The shift-mode crossing from the ring's access gate to ``csr_addr``. On release 2.0's final layout at
       FF the launch (``acc_addr[4]``, ring tree through ``u_access_gate``) arrives at 186.8 ps and the
       capture (``csr_addr[4]``, core tree through ``delaybuf_24``, ``clkclone_1`` and the crossing's request
       gate) at 242.5 ps. That is 55.7 ps of skew between two branches, where the tree means differ by only
       14.7 ps. The data path is clock to Q 31.5 ps, the tree stage's HB4xp67 hold cell 33.1 ps and a NOR2 8.7
       ps. With 10 ps of uncertainty and 3.4 ps of hold time, this leaves +4.4 ps. Routing took 7.3 ps of it
       (11.7 ps after the tree stage). In release 2.1 the capture branch passes the BUFx6f of C-2 and a
       request-gate root sized from BUFx16f to BUFx4. The sizing moves it 2.1 ps later at FF and 13.2 ps later
       at SS, and the access branch 1.5 and 0.2 ps earlier. Before the shift repair the eleven ``csr_*``
       endpoints read -25.3 to -15.0 ps at FF (2.0: -22.6 to -12.3 ps). After it, release 2.1's tree
       (``4_cts``, the build's own) leaves ``csr_addr[0]`` at 11.1 ps, ``csr_wdata[0]`` at 11.7 ps,
       ``csr_write`` at 15.0 ps and ``csr_addr[2]``, ``[5]``, ``csr_wdata[1]`` and ``[2]`` at 16.4 to 17.9 ps,
       and has given ``csr_addr[1]``, ``[3]`` and ``[4]`` 43.9 to 45.4 ps. A 10 ps ECO round on release 2.0's
       layout put one HB1xp67 in front of each D pin of ``csr_addr[0]``, ``[1]``, ``[3]``, ``[4]``,
       ``csr_wdata[0]`` and ``csr_write``. It predicted 15.3 to 20.7 ps of hold at FF, at a cost of 20.1 to
       22.4 ps of functional setup (758.5 to 771.9 ps left under the ring-to-core bound of 1,000 ps). Its
       reroute of 135 nets ended with 0 violations in 743 s, and with the non-default rules kept it took 2,484
       s and also ended with 0.
     - None
     - None. The case works. With routing's 7 ps, release 2.1's round can expect to place a cell on
       ``csr_addr[0]``, ``csr_wdata[0]`` and ``csr_write``, and possibly on ``csr_addr[2]`` and ``[5]``, each
       costing about 21 ps of setup that these inputs can spare.
     - Sign-off hold at FF in shift mode and the round's cell list. On the final layout rerun
       ``probe_ring.tcl`` with ``PROBE_MODE=shift PROBE_CORNER=fast``.
   * - C-5
     - A delay cell of the ECO round on a scan input whose net also feeds a functional select. The round
       inserts with ``insert_buffer -load_pins``, so its cell drives the endpoint alone. A trial on the first tree
       tree put an HB4xp67 in front of ``stash_read_slot[2]``'s scan input, whose net from
       ``stash_read_slot[3]`` also feeds nine functional gates (AND, NAND, OR and an inverter). The scan input
       arrives 92.9 ps later at SS, and its shift hold at FF goes from 33.1 to 76.4 ps. The nine other loads
       move 0.8 ps at most, and setup through them by 1.5 ps at most. Each of the six cells of the 10 ps trial
       drives its D pin alone. Release 2.0's 81 ps cell came from the route stage's own hold repair on a
       register output, which release 2.0's settings, kept by 2.1, no longer let break setup. The tree stage's
       own hold repair still puts cells on register outputs: on release 2.1's tree 263 hold cells drive a scan
       input and other logic, with at least 398.9 ps of setup through them at SS (release 2.0's final layout:
       447 cells, at least 232.4 ps).
     - None
     - None. The case works.
     - Sign-off setup at SS. On the final layout rerun ``probe_eco.tcl``, which lists each ECO cell's loads
       and every hold cell that drives a scan input and other logic, with its setup.
   * - C-6
     - The round's choice rule skips an endpoint only when its setup less the missing hold is under 50 ps. The
       cell it then places costs about twice its hold gain at FF in setup at SS, and more where the smallest
       cell overshoots. ``csr_addr[0]`` was 4.1 ps short of the margin, and its HB1xp67 costs 22.3 ps of
       setup. An endpoint with 60 ps of setup and 5 ps of hold would pass and keep about 38 ps. The predicted
       setup is printed ("is expected at"), and the cell stays. Release 2.0's layout has no such endpoint: all
       six had 780.9 to 792.8 ps.
     - Low
     - Take a chain back out when its predicted setup is under the 50 ps margin, and report the endpoint as
       left alone.
     - The round's cell list (predicted setup) on release 2.1, sign-off setup at SS in both modes
   * - C-7
     - The aim's port registers are not sign-off's. The stage takes every register reached from any input
       other than a clock and every register that reaches any output: 265 ``core_clk`` and 38 ``ring_clk``
       registers, where sign-off's port skew counts the 252 and 34 behind ports that carry an input or output
       delay. The 13 extra ``core_clk`` registers include the chain tails ``eng_rsp_alt[32]`` and
       ``eng_rsp_tag[0]`` (to ``scan_out[0]`` and ``[7]``), two stash key registers, the reset synchronizers
       and a counter. For them the aim moved both leaves of the result merge's response gate (19 registers)
       29.9 and 29.1 ps later at SS and 19.5 and 18.8 ps later at FF, and sized up two stash key-gate leaves.
       Sign-off judges none of these. Hold into those registers at FF fell from 26.6 ps to 12.0 ps after the
       stage's repair, and the tree stage placed 2,475 hold cells against 2.0's 2,400. Ring registers are also
       held to the core tree's mean. Here the ring tree matched within 1.4 ps, so no ring leaf moved.
     - Low
     - The fix was wrong and is withdrawn. The second layout's stage took only the ports whose functional
       paths start or end at a clock (252 clock pins), and sign-off then read 41.2 ps of port skew at
       ``eng_rsp_tag[0]``, a chain tail: the scan ports carry budgets in shift mode, so sign-off holds the
       chain heads and tails to the mean as well. The stage takes every register reached from an input
       other than a clock or reaching an output again, and now its ``core_clk`` registers alone, so that
       the ring's registers are left to the ring tree.
     - Sign-off port skew. ``probe_portskew.tcl`` lists both sets and their leaves.
   * - C-8
     - Names with brackets, leaves out of reach and clock slew in the change. The stage's sink walks resolved
       names with escaped brackets (16 sinks under each ``g_slot[N]`` action root, as the probe counts), and
       no trial raised an error. An early leaf can take a BUFx2 or BUFx4 ahead in each of the two passes, but
       a late leaf can only be sized up to BUFx16f, and a leaf driven by a clock gate is only reported. On the
       trial no budgeted leaf was out of reach: the two late leaves were stash chain tails, left at 15.0 and
       12.1 ps. A leaf that the aim tries without gain is still counted as moved, which only starts the second
       pass. The largest register clock-pin slew at TT is 37.7 ps (2.0: 38.4 ps at the same stage, limit 60
       ps). The clock pins of the macro gates read up to 94.9 ps at TT (2.0: up to 134.4 ps), and sign-off
       does not judge them.
     - None
     - None beyond C-2.
     - Sign-off clock-pin slew at TT. ``probe_slew.tcl`` with ``PROBE_CORNER=typical`` on the final layout.

ECO 3 (release 2.0.1) changes what ``cmd_ready`` shows at the pin during a core reset, so the block's
outputs were worked through against the interface's Command port and Reset sections, release 2.0's RTL and
the reset synchronizer's structure. Findings E3-1 to E3-4 are below.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E3-1
     - The port is idle, so ``cmd_ready`` is high at every second edge, and ``core_rst_n`` falls where
       ``cmd_ready`` is high at edge 1 and low at edge 2. The ready register loads at edge 2, before the
       synchronized reset asserts, so ``cmd_ready`` is high at edge 3. An insert offered there is
       transferred, the reset clears it from the pin registers, and no status comes. A table manager that
       counts on one status for every transfer waits for ever.
     - High
     - Fixed in release 2.0.1 (ECO 3). The pin is the ready register ANDed with the inverse of the
       synchronized reset, so it is low at edge 3 and at every later edge while the pin is low.
     - ``reset_core`` on ECO 3's patched copy (the case above, ``cmd_ready`` checked at edges 1 to 4, no
       status, the key missing after the clear) and the testbench's port check of ``cmd_ready`` from edge 3
       of every core reset in every run. ``make eco3-bench-case`` runs the same testbench on release 2.0's
       RTL, where 7 of the 12 runs fail on ``cmd_ready`` and on nothing else.
   * - E3-2
     - The mend that loads the ready register low at edge 2 from the synchronizer's first stage. The first
       stage then feeds the second stage and the ready register's D logic, so its resolution time is
       shared with that logic, and sign-off's crossings check rejects the structure.
     - Medium
     - Not used. The pin is gated from the synchronizer's second stage, which may feed logic.
     - Crossings check on a netlist of that mend (run ``e3_tap``), failing on ``reset/core_rst_n``
   * - E3-3
     - Outputs other than ``cmd_ready``. ``result_valid``, ``status_valid`` and ``ring_out_valid`` deliver
       a result, a status or a ring word and take nothing, and a register loaded at edge 2 still shows at
       edge 3, from work that ended before the reset. The key and ring inputs have no ready, and their
       ports close at the same edges as before. No other output offers to take a transfer.
     - None
     - None. The interface's Reset table gives the edges of each output.
     - ``reset_core``, ``reset_ring``, ``reset_both`` (port checks of every output after every reset)
   * - E3-4
     - ``cmd_ready`` no longer comes straight from a register. Its output budget now also covers the path
       from the synchronizer's second stage through the reset's buffer tree, and the pin can pulse high
       after edge 2 of a core reset where the register rises as the reset arrives.
     - Low
     - The integration notes give the pulse, and the receiver samples the pin at ``core_clk`` edges only.
     - Sign-off slack on ``cmd_ready`` at both clocks, ECO 3's timing of the port (``runs/020_eco3.rst``)
