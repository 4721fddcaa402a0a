Matheson-MDA design review
==========================

The plan was reviewed twice before RTL by reviewers who had no part in it
and worked concrete cases through it by hand. The tables give each fault
that held, the fix in the plan and the test or run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A write command and a read command alternate in one slice. Every cycle
       one beat reads the single-port banks at S1 while the beat three behind
       writes them at S4, so the slice runs at half rate, and a join needed a
       third access.
     - The residue (at most one dword per run) lives in the two-port tracker.
       The edge store keeps only held pieces and staged metadata, with one
       read and one write per beat, a posted-write buffer per bank and
       ``in_hold``.
     - bench run workload with misaligned and out-of-order commands, bench
       case bank_conflict, assertion of one access per bank and cycle with
       covers of the posted write and ``in_hold``
   * - R2
     - serious
     - Beats of one command one, two or three apart read a tracker entry that
       the older beat has not yet written. A0 B0 A1 B1 reopens command A, and
       A x x A misses every planned source.
     - S3 takes the entry from S4, S5 or the write-history register, youngest
       first. The wrapper returns the old entry on a same-edge read and write.
     - model tracker_pipeline, bench cases AA, AxA, AxxA and AxxxA, an
       assertion and a cover per bypass source
   * - R3
     - serious
     - Three interleaved commands in one slice each cross a sector end, and a
       beat completes up to three words. A two-word deferral queue overflows
       and deferred words break the fixed latency.
     - The egress carries four whole words per cycle with separate data and
       metadata offsets, so nothing is deferred.
     - bench run three_commands, assertion that every beat fits the egress
       with a cover of the largest beat
   * - R4
     - serious
     - A 512 + 8 read whose buffer sends all data first and all metadata after
       needs a held piece for every odd sector, and a stall deadlocks the
       single ``buf_in`` stream.
     - Each metadata line comes right after the data beat that ends the first
       sector it serves, and the rest of the line is staged in one edge
       entry.
     - bench run formats (reads in 512 + 8, 512 + 16, 512 + 64, 4096 + 8 and
       4096 + 64), bench run read_order for the error
   * - R5
     - serious
     - A single write and a single read reach half the line rate, and 256-byte
       interleaving reached 56% even with 64-entry queues.
     - The traffic contract asks for beat-level interleaving over at least
       eight commands per direction, and the bar applies to that. Queue depths
       come from their loops.
     - bench run workload (``FIGURE bytes_per_ns``), bench run runs256
       recorded without a bar
   * - R6
     - serious
     - A 64 KiB write starting 4 bytes into a page has every page boundary
       inside a word. Pages P1 P3 P5 P7 P0 need a fifth slot, a stall
       deadlocks and any other choice breaks the word rule.
     - At most three unjoined boundaries per command. A fourth dword is
       discarded and its beat leaves with ``error``, counted in the CSR.
     - bench run pieces (four out-of-order boundaries), model edge_store,
       cover of the discard
   * - R7
     - serious
     - A ready register with synchronous reset still shows 1 on the first
       reset edge, so a beat is taken while the skid is cleared.
       ``axi_awready`` fails the same way and the master waits for BVALID.
     - Resets are synchronized on assertion and release, and ready falls one
       edge before the logic behind it and rises one edge after.
     - bench run resets (each alone in mid-traffic, both together, at the
       minimum length, from a random start, an access in the first cycle
       after release), assertion that no handshake completes in reset
   * - R8
     - serious
     - An AXI reset alone clears the format table while the streams keep
       accepting, so new commands take an invalid format.
     - The table belongs to the core domain and only ``rst_n`` clears it. AXI
       accepts nothing while either reset is asserted.
     - bench run resets, AXI reset alone with table and traffic checked
   * - R9
     - serious
     - Four 16.72 × 42 um banks in one column need a slice about 172 um tall,
       but the estimated cells at 48% and 1:2 give about 75 × 150 um.
     - Two columns of two, back to back, with no macro pin facing a macro's
       back. A single column only if the first synthesis needs it.
     - floorplan check in CI (utilization, aspect, macro orientation, pin
       sides)
   * - R10
     - serious
     - Queue, skid and credit storage makes the spine about twice the
       estimate.
     - Queues are sized from their loops and the sizes are corrected at the
       first synthesis.
     - first synthesis cell counts in runs/ and in the plan
   * - R11
     - serious
     - Counted from a beat's first byte, words that wait for the next beat
       launch at edge 13 or 14.
     - Latency counts from the capture of the last byte a word needs. Aligned
       traffic never waits, and the worst launch is edge 12.
     - bench run latency per slice and direction in every format
       (``FIGURE latency_cycles`` at most 13, ``latency_spread_cycles`` 0)
   * - R12
     - minor
     - The macros' own energy at full rate is above the specified power, and
       point-fed top grids read 1.3% to 2.7%, so a 2.0/1.0 split starves the
       top.
     - IR drop split 2.5% at the top and 0.5% in the slice.
     - sign-off IR check at both levels, top fed at its real feed points
   * - R13
     - minor
     - With R0 and MY only, a pin d from mid-edge lies 92 − d um from the hub
       on the south copies and 92 + d um on the north, about 500 ps apart at
       the far pins.
     - The north pair is placed MX and R180, with the slice pins at the
       hub-side corner.
     - flat timing run across both levels, bus plan check on the routed top
   * - R14
     - minor
     - W = 12 splits a 32-byte beat 12 + 12 + 8 (42.7 bytes/ns against a
       scaled 48), and W = 20 splits it 20 + 12 with no gain.
     - The throughput bar is restated for the W chosen at the first
       synthesis.
     - first synthesis at the chosen W, bench run workload

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 35 20

   * - Case
     - Failing case
     - Outcome in the design
     - Covered by
   * - S1
     - The partial first and last words of a command would all have to leave
       with ``last``.
     - Does not arise. Offsets count from the command's start and every
       command covers whole sectors, so its first and last words are whole. A
       dword still waiting at ``last`` is discarded and the final beat carries
       ``error``.
     - bench run pieces (a piece missing at ``last``), model edge_store
   * - S2
     - Beat A holds dwords 20 to 23 at S4 while beat B, the short piece 16 to
       19 right behind it, reads the edge store at S1 before A's write lands,
       so the join reads stale data.
     - Writes and slot releases of the beat one ahead are forwarded from S4
       into S3, those of the beat two ahead from S4 into S2, and the posted
       writes are looked up in S2, the cycle after the S1 read, before any of
       them can drain. A write three ahead that meets the read is always a
       posted one.
     - model tracker_pipeline; bench run pieces (a join right behind a hold);
       the model's drain-before-join trace is not yet a bench case
   * - S3
     - Line rate with 256-byte runs of one command, as PCIe payloads come.
     - Fixed. The hub's queues hold eight input beats, six for a run while
       the slice shares its cycles with the other direction and two for the
       loops (see R15 and the review of the queue change). Runs of 256 bytes
       convert at 63.10 bytes/ns.
     - bench run workload (``FIGURE bytes_per_ns_256``, sign-off goal at
       least 62.7), run r22
   * - S4
     - A command whose namespace entry is invalid when it opens.
     - Every beat is accepted and discarded up to ``last``, which is answered
       by one empty output beat with ``error`` and ``last``, and counted. The
       same holds in both directions.
     - bench run errors, write and read

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 35 20

   * - Case
     - Failing case
     - Outcome in the design
     - Covered by
   * - L1
     - The posted-write lookup for a join, taken at S3, misses a hold that
       drained into the bank between the S1 read and S3 (found by the
       pipeline model).
     - The lookup is taken in S2, before any drain.
     - model tracker_pipeline with the lookup moved (planted, fails)
   * - L2
     - A slice beat that formed no word, no ``last`` and no ``error`` left no
       egress beat, so its merger credit never returned and the hub hung
       (found by the bench, every run).
     - The slice presents every accepted beat at its egress, and the merger
       returns the credit of an empty one.
     - every bench run
   * - L3
     - The first spine had 88,600 cells against the top's planned 30,000
       (at most 45,000).
     - Queues sized from their loops with a two-entry pin skid, merger
       entries of two word slots. 46,500 cells, still 3% over.
     - sign-off size check (open)
   * - L4
     - The raw ``rst_n`` pin fed the AXI4-Lite ready gating and, through a
       test-mode multiplexer, the slices' resets, so the reset reached logic
       other than its synchronizer.
     - Only the synchronizers read the pins; the test-mode bypass is inside
       the synchronizer wrapper.
     - sign-off crossings check
   * - L5
     - The ready registers took the reset synchronizers' first stage, so that
       ready fell one edge before the logic behind it entered reset, but a
       synchronizer's first stage may feed only its second.
     - The ready registers take the second stage, and the logic is reset from
       a register behind it. Every reset event is one edge later, and the
       first transfer after a release is taken at R5.
     - sign-off crossings check, bench run resets
   * - L6
     - Timed flat, the port budgets count from a mean clock arrival that
       includes the slices' registers, and one host input path to the south
       launch strip missed hold by 2.5 ps.
     - The layout flow repairs port hold against budgets 15 ps earlier than
       the sign-off modes', and keeps 12 ps of hold margin in the top.
     - flat timing (``make flat-timing``)
   * - L7
     - One clock leaf ran 60 um along the south port strip, and its slew was
       64 ps at the typical corner against the limit of 60.
     - The top's leaf clusters hold at most 20 sinks within 30 um.
     - sign-off clocks check
   * - L8
     - The bus plan held each bus to the slices that one routed top crossed,
       so a new placement failed it without any fault in the routing.
     - Every bus may cross any slice on M6 and M7, which the slice abstract
       leaves free, and on no other layer.
     - bus plan check (``make check-bus-plan``)
   * - R15
     - A PCIe payload belongs to one command, so a 256-byte payload sends
       eight consecutive beats to one slice. With two-entry hub queues the
       workload of 256-byte runs, both directions busy, converted at 21.31
       bytes/ns (run r17) while sign-off passed on the interleaved workload.
     - The hub's queues hold eight beats, derived in the plan (Queues), and
       both workloads are held to 62.7 bytes/ns. The planned sizes became
       26,000 cells for the slice and 80,000 for the top.
     - bench run workload (``FIGURE bytes_per_ns_256``), runs r18 to r20
       and r22

Review of the queue change
--------------------------

The deeper queues were reviewed as the plan was, by a reviewer who had no
part in the change and had the requirements, the plan and the change. The
reviewer worked the cases below by hand and in the simulator, and reported
only faults that could be shown.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - Q1
     - serious
     - A 256-byte write run that starts at an odd dword flags both halves of
       every pair as wide. The first half took a wide credit while checking
       for one, the second half waited for a second, and a read slice beat
       issued between them, so the pair parted in the merger. Such writes
       alone ran at 16.08 bytes/ns, and mixed with 256-byte reads at 48.00.
     - The first half of a write pair is never wide, because the partner of
       its last dword comes in the second half, and only the read half that
       covers a sector end is wide. Each pair takes one wide credit. The same
       runs give 31.57 and 63.07 bytes/ns.
     - bench run workload (256-byte write runs at an odd dword mixed with
       read runs, at least 62.7 bytes/ns). It gave 48.00 before the fix, at
       the credits of that time. With today's six wide credits the old rule
       gives 62.80, so the case no longer tells the two apart, and the
       writes-alone rate (16.08 against 31.57) is not checked by the bench.
   * - Q2
     - serious
     - The FIFO layout of the first comparison missed hold by 1.6 ps at FF.
     - The spine's scan chains are ordered by clock net, which removed 35,000
       hold buffers and left +7.6 ps in the flow. A timing ECO stage repairs
       any end that extraction shows below its target.
     - sign-off timing and flat timing, runs r20 and r22
   * - Q3
     - minor
     - The plan counted about 4 busy credits for a slice that serves a run
       alone, but credits are taken a slice beat at a time, so about 7 are
       busy against 5 and 6. With one output stalled, the credits ran out in
       every slice, though the other direction kept its line rate.
     - The plan states the count and why the rate still holds.
     - bench runs backpressure (one output stalled, the other direction at
       least 31.35 bytes/ns) and latency (a beat after a lone run)
   * - Q4
     - minor
     - The plan's sizes still gave the spine as 38,809 cells against an
       allowance of 45,000.
     - The sizes give the eight-entry spine, 60,447 cells, and the new
       planned sizes.
     - sign-off size check
   * - Q5
     - minor
     - The depth sweep, both syntheses and both layouts had no run record.
     - Runs r18 to r21 record them.
     - runs r18 to r21

The cases that found no fault were a queue full while the other direction
stalls (no deadlock, loss or reordering, and every credit back afterwards),
``rst_n`` in the middle of 256-byte runs with full queues (queues, half flags
and credits clear, and the minimum reset length still holds), credits after a
reset (the merger is in reset from E3 to R2 and the slices from E4 to R3, so
no credit returns late), the latency through an empty queue (13 cycles,
spread 0), the queue's full flag and its ready loop, the arithmetic of the
depth and of the pool, and the 4.344 um channel against the 10 um limit.

Review of the error tag capture
-------------------------------

The error tag captures of release 1.1 were reviewed as the plan was, by a
reviewer who had no part in the change and had the requirements, the plan
and the change (the specification and the RTL patch). The reviewer worked
the cases below by hand and in a simulator of its own, 8 seeds of a million
cycles against a model written from the interface's edge rules, with three
planted faults each caught, and reported only faults that could be shown.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - The plan named an ECO flow that no section described. Synthesis makes
       the 34 new flops plain flops on ``clk``, which in the routed top drives
       only the root buffer, so added as synthesized they would be outside
       every chain and clocked 200 to 350 ps early, and hold from a capture to
       ``axi_rdata`` would miss by 150 ps or more.
     - The plan's Release 1.1 ECO section: each new flop is a scan flop on the
       leaf, shift-enable branch and chain place of its nearest start flop of
       the same clock source.
     - scan shift through the 24 chains and sign-off hold, run r27
   * - E2
     - minor
     - An AXI reset after a write to BUF_ERRORS has completed (AW and W taken)
       but before its B response: the clear still happens, while the
       interface said such a write is dropped.
     - The interface now says that a write whose last transfer was taken still
       takes effect and loses only its response. The RTL is unchanged, and
       release 1.0 behaves the same.
     - bench run resets (AXI reset in mid-traffic)
   * - E3
     - minor
     - ID reads 0x4D444101 in both releases, so firmware cannot tell whether
       0x018 and 0x01C exist.
     - ID's version byte is 0x02 from release 1.1.
     - bench run axi
   * - E4
     - minor
     - The tag registers first sampled the launch register on an ungated leaf
       of ``clk``, 2 to 5 ps later than the launch register's gated leaf at FF.
       That leaves about +10 ps of hold, the release's worst, and leaves of
       different gates can differ by up to 60 ps.
     - The tag registers share the launch register's gated clock, which runs
       on every handshake, and hang on its leaves.
     - sign-off hold and flat timing, run r27

The cases that found no fault were a clear and an error beat on one edge
(neither counted nor captured), an error beat while VALID is set, a read on
the capture edge (VALID 0) and on the next ``axi_clk`` edge (the capture,
through the read's forwarding), a read on the edge of a clear (the state
before it), each reset alone and overlapping, idle and in mid-traffic, at the
minimum lengths and at random ones, with every first read after a reset
right, 96,000 error beats taken with the next beat waiting in the launch's
skid entry (every tag right), both streams failing on one edge, scan (no new
flop feeds only one flop, and all 34 are on ``clk``), the timing of the tag's
crossing from the north strip (two or three gates after the event's existing
crossing, which closes with more than 160 ps at SS) and the responses at
every address. Byte addresses 0x019 to 0x01F answer as 0x018 and 0x01C,
since every register ignores address bits 1 and 0.

Review of the memory clock gates
--------------------------------

The memory clock gates of release 1.2 were reviewed as the plan was, by a
reviewer who had no part in the change and had the requirements, the plan and
the change (the RTL and the layout script). The reviewer worked the cases
below by hand, in small benches of the wrappers with the kit's models in both
simulators, and in timing and IR-drop runs of its own on the first layout,
and reported only faults that could be shown.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - The first layout failed the slice's IR-drop limit, 0.525% against
       0.5%, at the tracker's two clock gates. The layout script aimed both at
       the register file's clock pins, 0.1 um apart, and the legalizer put
       them in two rows that share one VDD rail, at its end next to the
       macro. With one gate moved to another rail the drop was 0.49%.
     - The layout script now places each memory gate 2 um into the rows
       beside its macro, the gates of one memory two rows apart, and locks
       them while the other cells are legalized.
     - sign-off ir, runs r31 and r32 (not shown by the testbench, a layout
       fault)
   * - G2
     - minor
     - With the read and write clocks on two gates, nothing in timing keeps
       them on one edge. With the read clock 30 ps behind the write clock, a
       read and a write of one entry on the same edge returned the new data
       (647 of 647 reads in the reviewer's study), against the wrapper's
       promise of the old contents. The tracker stayed right, because the
       distance-3 bypass replaces that read.
     - The wrapper and the plan now say that such a read may return either
       contents. Since the tracker skips every read that a bypass replaces,
       it never makes one (Memory clocks).
     - the tracker's assertion that a skipped read meets a bypass, every
       testbench run; the pipeline model (not shown by the zero-delay
       testbench)
   * - G3
     - minor
     - The memory clock pins came 8 to 27 ps later at SS than in release
       1.1, because the gate was an RVT ICGx4 in place of an LVT BUFx4.
       Hold buffers ahead of the memory inputs rose from 1,174 to 1,499.
     - The gates are LVT ICGx4, whose delay is the buffer's.
     - sign-off hold and clocks, runs r31 and r32
   * - G4
     - minor
     - The bank wrapper said that the read data holds its last value as the
       macro holds it with ``ce_in`` low. The kit's model sets the read
       data unknown on an edge with ``ce_in`` low and shows the old word on a
       write edge. Nothing reads it then.
     - The comment now says only that the read data keeps the word of the
       last access while the clock is held, which nothing reads.
     - none needed (a comment)

The cases that found no fault were a read in the cycle after a gated idle
stretch (the gate opens in the low phase of the S1 cycle and the macro is
clocked on the S1/S2 edge), stale read data while a bank is idle (the write
converter uses held pieces only on the beats that read the store, and the
read converter staged words only at a sector end, a subset of its reads), a
write and then a read of the same word on the next edge, both tracker ports
on one edge at zero delay (the old contents in both simulators), a bank read
while a posted write drains, reset and the first cycles after it (every
enable is the AND of a register that reset clears, and the gates' enables
come from registers only, so no gate passes a glitch), the change from shift
to functional mode, an unknown enable at power-up (both macro models skip an
access whose enable is unknown, and the four-state simulation passed with no
unknown control output in 617 cycles), the timing of the enables (287 to
294 ps of setup at SS, although their deadline is about 135 ps earlier than
the macro pin's) and the error tag registers, which no gate touches. The
change from shift to functional mode holds for every clock gate of the
design: ``test_mode`` must fall while the clocks are stopped, or a gate can
give a short pulse (Matheson-MDA integration notes, Scan).

Review of the access skips and data gates
-----------------------------------------

The other power changes of release 1.2 (the tracker's skipped reads and
writes, the S4 write words, the slice's word slots 2 and 3, the format table,
the merger's held half and the launches' error tags) were reviewed the same
way, by another reviewer who had no part in them. Besides working the cases by
hand, the reviewer simulated the slice before and after the change side by
side on the same random inputs in the four-state simulator (8 seeds, 2.1
million cycles, with about 95,000 skipped reads at distances 1 to 3, 49,000
skipped writes and 1,300 resets in mid-traffic), compared every valid output
exactly and found no difference, and did the same for the top on the
four-state check's traffic.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P5
     - minor
     - A mutant that loads word slots 2 and 3 on every valid beat (the upper
       gate's enable stuck at ``s4_valid``) passes the testbench, since the
       merger reads those pins only under their word valids, but it changes
       the slice's ``out_data[255:128]`` on nearly every beat, so the
       sign-off's proof would keep it as a survivor if drawn. The error tag's
       load condition at the launches is of the same kind.
     - None in the design. The testbench is locked, so such a survivor is
       listed with the case that would catch it: a slice-level check that
       the upper pins hold while slot 2 is not valid. The release 1.2 draws
       picked neither (Surviving mutants).
     - sign-off mutants, runs r31 and r32 (not shown by the locked
       testbench)
   * - P9
     - minor
     - The plan said that the second half of a beat never reads the tracker
       and the first never writes it, but the hub can part a pair (in the
       testbench, second halves left 2 to 4 or more cycles after their first
       half 34 times over the backpressure, bypass and workload runs), that
       stage valids move without exception, although reset clears them, and
       quoted enable slacks from before the tag compares.
     - The plan now says "almost always", names reset (which closes every
       entry), and gives the slacks of the current layout. The rules do not
       depend on pairs.
     - none needed (the plan)

The cases that found no fault were the bypass cases AA, AxA, AxxA, AxxxA and
AxxxxA with the skipped reads and writes, a tag reused within three beats of
a closing beat, the first beat after a reset on a tag that was open before
it, a rewriting beat removed by reset (the same edge closes every entry), a
rewriting beat that closes, discards or carries an error, a drain without a
post and the forwards from S4 into S2 and S3, the read formats with four
words (512+16, 4096+16) and three (512+8 at a sector end), a join whose
second half has zero, one or two words, a table write and reset on one edge,
a hold in the first cycle after reset, a stalled error beat with a
non-error beat behind it, an error event and a clear on one edge, and the
timing of every new enable (at least 90 ps of setup at SS and 96 ps of hold
at FF). Scan shift of the slice passed with the new gates.

Faults at the ports in release 1.2
----------------------------------

Three faults of release 1.2 broke the interface specification in legal
traffic. Each was mended where it arose, and the testbench has a case for
each that fails on release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - serious
     - A tag closes on one stream and opens on the other a few edges later
       (a 512-byte read on tag 217 and a write on tag 217 two edges after its
       last beat). The slice serves its two queues alternately, so the
       write's first beat reached the tracker while the read's last beat was
       still queued, and both commands were lost as a conflict. Beats taken
       before a real conflict could be lost the same way.
     - The hub keeps arrival order between the streams for each tag (plan,
       Order across the streams).
     - bench run errors (a tag reused on the other stream 1 to 20 edges
       after its last beat, in both orders, behind a short command of
       another tag of the slice), assertion that a waiting beat has beats of
       its slice ahead of it on the other stream, cover of a wait
   * - F2
     - serious
     - A command's first beat waits in the capture skid behind a full queue
       while a table write to its namespace completes. The beat took the new
       entry when it left the skid, so the command converted in a format it
       had not opened with, or was discarded or converted against the VALID
       bit it opened with.
     - The format is looked up in the cycle after the pins take the beat and
       kept beside the skid entry (plan, Spine).
     - bench run backpressure (a first beat held in the skid behind a full
       slice while its entry is rewritten to another format, to invalid and
       from invalid, on ``host_in`` and ``buf_in``)
   * - F3
     - serious
     - A core reset whose second synchronizer edge E1 falls on an ``axi_clk``
       edge. The AXI readies fall only on E3, where the slave was already
       cleared by the spine's reset, so a request taken at E3 was never
       answered (review case R7 at the AXI4-Lite port).
     - The slave takes the spine's reset through an ``axi_clk`` register, so
       it clears from the second ``axi_clk`` edge after E2 and answers a
       transfer taken as its readies fall (plan, Resets).
     - bench run resets (a read and a write, AW and W together or apart,
       raised 0 to 2 ``axi_clk`` cycles after E1, with E1 on an ``axi_clk``
       edge and between two)

Surviving mutants
-----------------

The draws on the RTL of release 1.3 (run r33) left the same survivors, the
top's 1, 4 and 22 and the slice's 5, 6, 8, 19, 97 and 100. The top's draw
picked two mutants in the new logic, a tag compare of the order logic stuck
at 1 (caught by the workload run) and a namespace bit of the capture
register stuck at 1 (caught by the axi run).

The draws on the RTL of release 1.2 (run r31) left the top's three survivors
of release 1.0 (1, 4 and 22 below) and the slice's six (numbered 5, 6, 8, 19,
97 and 100 in that draw, release 1.0's 4, 5, 7, 18, 97 and 100 below), and
none in the new logic. Every new enable that the draws picked was caught: the
tracker's read and write enables inverted (caught in the pieces and axi runs),
the write-word gates' enables stuck or inverted, and a memory gate's clock
stuck at 0. A mutant that loads the slice's word slots 2 and 3 on every beat
would survive, since the locked testbench reads those pins only under their
word valids (finding P5), but the draws did not pick one.

The draw on the patched RTL of release 1.1 (run r27) left the top's three
survivors of release 1.0 (1, 4 and 22 below) and none in the new logic.

The sign-off's mutant draw on the RTL of the reset change left six survivors.
Two checks were added to the testbench for them, and each was seen to fail
with its mutant applied by hand:

- Every input beat of more than 16 bytes that is made of whole words and
  forms them alone leaves in one output beat per kind, since the hub issues
  its two halves back to back and the merger joins them. Beats in a slice
  that took an edge-store write within 16 beats are left out, because posted
  writes can hold a beat back at S1 and part a pair. This catches mutant 100
  (slice 1 no longer joins the halves of a metadata read beat) and mutant 99
  (the dispatcher lets a beat of the other direction between the halves).
- After a 300-cycle stall with every slice's merger queues full, each output
  stream's round-robin arbiter takes the slices in turn (run backpressure).
  This catches mutant 90 (the host_out arbiter picks the last valid slice).

The other three change nothing at the ports on traffic that the
specification allows, and no test can catch them:

=========  ======================================================================
Mutant     Why it is equivalent
=========  ======================================================================
1          ``meta_follows`` stuck at 1 in the merger of slice 2. Two halves of
           one input beat always carry contiguous words of each kind, so the
           term is 1 in the design too, except for a beat that runs past
           2^24, which the interface specification excludes.
4          The reset value of the tracker's ``s5_valid`` stuck at 1. It only
           steers the S2 forwarding select, which matters only with
           ``s2_valid`` set, and both are cleared by the same reset on the
           same edges.
22         Bit 3 of ``arrive_has_meta`` stuck at 0 in the merger of slice 3.
           With word slot 3 valid the beat cannot join anyway, so
           ``joinable`` is unchanged.
=========  ======================================================================

The slice's own draw on the RTL of the reset change left six survivors,
none of which a check at the ports can catch on traffic that the
specification allows. The draw on the RTL of the queue change left the same
six and the two below. A case was added to the
errors run all the same, two read commands that break the metadata order on
their final beat, which no earlier case did.

=========  ======================================================================
Mutant     Why no port check catches it
=========  ======================================================================
4          ``starts_sector`` stuck at 1 in the read conversion. The metadata
           count is then checked on every read data beat, not only on a beat
           that starts a sector, and since data arrives in order every sector
           is entered by a beat that is checked anyway.
5          Bit 2 of the corrected remainder for 4096+16 stuck at 0 in the
           divider. The correction is used only when the estimate overshoots,
           and the estimate is exact for every offset below 2^24.
7          ``skid_nonempty`` stuck at 0 in ``in_hold``. The hub can then issue
           while the slice's input skid still holds a beat, but the skid does
           not overflow, and only the timing and the grouping of words into
           beats change. The term looks more conservative than needed and
           costs cycles (about 50 in the bypass run).
18         The order error left out of the offset addend. Only the offset of
           the empty error beat changes, and the interface gives that offset
           no meaning.
97         The line-crossing term also set for a one-word metadata beat in
           lane 3, which only a line sent in several beats can give. The
           interface sends each line in one beat.
100        The reset value of ``in_hold`` inverted. It differs only while the
           slice is in reset, when the hub's queues are empty.
=========  ======================================================================

The draw on the RTL of the queue change left two more survivors in the
slice, both in the edge store's posted writes, and the bypass run got two
cases for them. Each was seen to fail with its mutant applied by hand:

- Two write commands hold a dword in slot 1 on two edges in a row while
  their next beats read the edge store, so bank 1 posts both words and holds
  two entries, and the joins read both words from the array much later. This
  catches mutant 19 (bit 4 of the address of bank 1's second posted write
  stuck at 1): the first case's commands then end with ``error`` and 63 of
  their 64 words.
- A read's metadata line stages words 2 and 3 on the edge at which another
  read's sector-end beat reads the store, so banks 2 and 3 post them and
  must drain on the next edge, which no beat reads. This catches mutant 24
  (a posted write drains only on an edge on which its bank is read): the
  case then hangs.

The workload run now fails below 62.7 bytes/ns on both workloads, and the
backpressure run holds the flowing direction to half of that with the other
output stalled, so a mutant that only slows the design is caught there too.
The plan describes the second half of a beat as following the first at
once, but a slice with posted edge-store writes can part a pair, as the
bypass run's bank-conflict case shows; the interface allows it.
