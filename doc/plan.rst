Matheson-MDA plan
=================

Matheson-MDA is the metadata and interleaved-format aligner in the host
transfer path of the SSD controller. It sits between the PCIe transaction
layer to the south and the buffer manager to the north, and converts every
command between the host's sector format and the buffer manager's separate
data and metadata buffers, in both directions at the line rate of a Gen6 x4
link. It is built on ASAP7 with a 1.0 GHz core clock. Four identical hardened
slices do the conversion. A central spine receives the four 256-bit streams,
steers each beat to the slice that owns its command and packs the slices'
words back into 256-bit beats.

The ports and registers are specified in the Matheson-MDA interface
specification. This plan is the specification of the design behind them. It
takes its targets from the Matheson-MDA requirements, and the faults found in
review are listed in the Matheson-MDA design review.

Function
--------

A command is identified by its 8-bit tag and moves in one direction. A write
command enters on ``host_in`` and leaves on ``buf_out``, and a read command
enters on ``buf_in`` and leaves on ``host_out``. Tag bits [1:0] select the
slice, and bits [7:2] are the local tag inside it. Offsets count from the
start of the command on each side, and every command covers whole sectors, so
the first and last words of its data and metadata are always whole.

Formats
~~~~~~~

The namespace format table gives each command its layout, sector size S and
metadata size M when the command opens. In extended-LBA layout the host
interleaves each sector with its metadata in units of U = S + M bytes. Every
S, M and U is a multiple of 8, so each 8-byte unit of a host stream is wholly
data or wholly metadata, and a word never mixes the two kinds.

=============  =====  ====  =====  ===================================  ================================================
Layout         S      M     U      Write (host to buffer)               Read (buffer to host)
=============  =====  ====  =====  ===================================  ================================================
separate       any    any   n/a    kind and offset pass through         kind and offset pass through
extended-LBA   512    0     512    identity mapping, kind 0             identity mapping
extended-LBA   512    8     520    each host word goes to data or       one line serves 4 sectors, 3 words staged
                                   metadata at its mapped address
extended-LBA   512    16    528    as above                             one line serves 2 sectors, 2 words staged
extended-LBA   512    64    576    as above                             two lines per sector, nothing staged
extended-LBA   4096   0     4096   identity mapping, kind 0             identity mapping
extended-LBA   4096   8     4104   as 512 + 8                           as 512 + 8
extended-LBA   4096   16    4112   as 512 + 16                          as 512 + 16
extended-LBA   4096   64    4160   as 512 + 64                          as 512 + 64
=============  =====  ====  =====  ===================================  ================================================

A host byte at offset *o*, with *k* = ⌊*o*/U⌋ and *r* = *o* mod U, is data
byte *k*·S + *r* when *r* < S and metadata byte *k*·M + *r* − S otherwise. The
slice applies this mapping per word, so one egress beat can carry data words
and metadata words, each kind with its own offset.

The word rule
~~~~~~~~~~~~~

The buffer manager's memories have 64-bit words and no write mask. Every word
of a command's data and metadata buffer is therefore written exactly once and
whole. Both sides move dwords, so an in-order run of beats leaves at most one
dword waiting for the other half of its word. That dword is the residue, and
it lives in the command's tracker entry.

Write direction
~~~~~~~~~~~~~~~

The host may deliver a write command in pieces that arrive in any order. A
boundary between pieces at an offset of 4 mod 8 leaves a dword that must wait
for its partner. The slice converts each slice beat (dwords at host dword
addresses *a* to *b*) in address order:

1. If a residue is waiting and the beat does not continue its run (*a* is not
   the next dword, or the kind differs), the residue becomes a boundary and
   moves to a held slot.
2. A leading dword at an odd address joins the residue when the beat
   continues the run, or else a held dword at *a* − 1. Without a partner it
   is held.
3. Pairs in between form words directly.
4. A trailing dword at an even address joins a held dword at *b* + 1, or
   else becomes the new residue.
5. On ``last``, any dword still waiting is discarded and the beat carries
   ``error``. The entry closes.

A held dword marks a boundary between pieces. The residue does not, as long
as the next beat may still continue its run, so a command can have three held
dwords and a residue at once, and the three slots and the tracker hold them.
A boundary that would be the fourth is discarded, and the beat in which it is
counted leaves with ``error``. When the fourth is a residue, that beat is the
one that ends its run. Slots are taken after the beat's joins, so a slot that the beat frees
can take the beat's own hold.

Read direction
~~~~~~~~~~~~~~

The buffer manager sends a read command's data in order and in whole words,
and each 32-byte metadata line right after the data beat that ends the first
sector whose metadata the line holds. The slice sends that sector's metadata
words on at once, after its data, and stages the rest of the line in the edge
store. A data beat that ends a later sector of the line carries that sector's
staged words with it. With M = 16 such a beat carries two data words and two
metadata words, which is the most any slice beat produces. With M = 64 both
lines of a sector pass at once and nothing is staged.

Traffic contract
~~~~~~~~~~~~~~~~

You get the full rate only when the senders keep the contract below. Outside
it the design still converts correctly, only slower, except where the
interface specification asks for ``error``.

=====================================  ==============================================================
Contract                               Rule
=====================================  ==============================================================
Interleaving                           Consecutive 32-byte beats go to different slices, with at least
                                       eight open commands per direction, or runs of up to 256 bytes
                                       of one command followed by other slices' commands.
Read metadata order                    Each metadata line follows the data beat that ends the first
                                       sector it serves. Any other order discards the command.
Unjoined boundaries                    At most three boundaries inside words per command at a time.
Offsets                                Counted from the command's start on each side.
=====================================  ==============================================================

Slice
-----

Each slice takes one 16-byte beat per cycle and holds a residue tracker, the
split and pack funnels, an edge store and the egress register.

Pipeline
~~~~~~~~

=====  =========  ====================================================================
Stage  Edge       Work
=====  =========  ====================================================================
S1     4          Beat registered from the ingress skid. Tracker read by local tag.
                  Edge store read when needed, with a snapshot of matching posted
                  writes.
S2     5          Macro outputs valid 218 ps after the edge, registered at the S2/S3
                  edge.
S3     6          Bypass of tracker entry and held slots, funnel over a 32-byte window,
                  next state.
S4     7          Words formed. Tracker write presented and sampled at the S4/S5 edge.
                  Edge store written, or the write posted.
S5     8          ``out_*`` registered at the slice pins.
=====  =========  ====================================================================

The pipeline never stops. A beat that cannot enter S1 waits in the ingress
skid, and every later stage moves on each edge.

Tracker bypass
~~~~~~~~~~~~~~

A beat at S1 samples the tracker at the S1/S2 edge. An older beat of the same
command writes its new state at its own S4/S5 edge, so beats one, two and
three behind read a stale entry. S3 takes the newest entry, youngest first:

==========  ===============================  ===========================================
Distance    Source at S3                     Reason
==========  ===============================  ===========================================
1           S4 register                      The write is still one edge away.
2           S5 register                      Written on the edge after the read.
3           write-history register           Written on the same edge as the read, which
                                             is skipped (see Memory clocks).
4 or more   macro data                       Written before the read.
==========  ===============================  ===========================================

The write-history register is a copy of S5 taken one edge later, so at S3 it
holds exactly the value written on the edge at which that beat's read was
sampled. A bubble only lengthens the distance, and a beat two slots behind
with a bubble in between still finds its source in the table. The loop from
S3 through the S4 register back into the S3 select is the single-cycle
residue bypass that the requirements name as a risk. It carries 64 bits
through a four-input select, the funnel and the next-state logic.

Entries are invalidated by a 64-bit vector of flops that reset clears, not by
clearing the macro. A read of an entry whose flop says closed is treated as
closed.

Edge store
~~~~~~~~~~

The edge store has four single-port banks (``mda_ram_256x64``) without write
mask, 256 entries of 64 bits each, addressed by {local tag, slot}. Aligned
traffic never touches it.

==============  ======  ==============  ===================================================
Use             Banks   Address         Contents
==============  ======  ==============  ===================================================
held piece      0 to 2  {tag, 2'b00}    {kind, host dword address[21:0], dword[31:0]}, valid
                                        bit in the tracker
staged line     0 to 3  {tag, 2'b01}    metadata word *w* of the staged line in bank *w*
==============  ======  ==============  ===================================================

A write beat reads banks 0 to 2 at S1 only when its first dword is a high half
or its last dword is a low half. A read data beat reads the staged words that
its sector end needs. A beat writes at S4, at most one word per bank and at
most two banks.

Each bank serves one access per edge. A write that meets a read of its bank
on the same edge goes into that bank's posted-write buffer (two entries),
which drains in order on the next edge on which the bank is not read. A read
takes, with the array data, a snapshot of the youngest posted write of its
tag, on the same edge. A bank that is read cannot drain on that edge, so the
snapshot and the array data agree. The snapshot must be taken at S1 and not
looked up at S3, because a posted write can drain into the array after the
read and before S3 (see Models).

S3 then takes each held slot youngest first, from the S4 register, the S5
register, the write-history register, the posted snapshot and finally the
array data. These are the same distances as for the tracker, and both bypasses
use the same stage registers.

A beat that reads the store enters S1 only if no bank's posted-write buffer
will hold two entries after the current edge. Otherwise it waits in the
ingress skid, and the bank drains because the hold-back leaves it unread.
``in_hold`` is a register that is high while the ingress skid holds a beat.
While ``in_hold`` is high in cycle *t* the hub drives no ``in_valid`` in cycle
*t* + 1, so the two skid entries take the beats already issued. The pipeline
model shows that no posted write is lost, the skid never overflows and a beat
is held back at most four cycles.

The hold waits until the ingress skid is empty, which is more than the
posted-write buffers need (about 50 cycles over the bypass run). It costs
nothing on the workloads. Over the 1,500 measured cycles of the 256-byte
workload, ``in_hold`` was never high in any slice, so the slice is left as it was
signed off.

Egress
~~~~~~

A slice beat can produce up to four words: two data words and two staged
metadata words in a 512 + 16 or 4096 + 16 read, or three words for a write
(a held dword joined at each end of a 16-byte beat). The egress carries four
64-bit word slots with separate data and metadata offsets, so nothing is ever
deferred and the slice latency stays fixed.

Memory clocks
~~~~~~~~~~~~~

The macros' Liberty charges 1.345 pJ on every edge of a clock pin, rising and
falling, whether the chip enable is high or not, so a free-running memory
clock costs 2.69 mW a pin at 1 GHz. Since release 1.2 each memory wrapper
gates its macro's clock with ``mda_clock_gate``, by the enable that the macro
samples on that edge.

==================  ==========  ==============================  ==================
Wrapper             Clock pin   Gated by                        Enabled (workload)
==================  ==========  ==============================  ==================
``mda_ram_256x64``  ``clk``     ``enable`` (``ce_in``)          14.8% (banks 0 to
                                                                2), 1.4% (bank 3)
``mda_rf_64x64``    ``rclk``    ``read_enable`` (``ren_in``)    21.2%
``mda_rf_64x64``    ``wclk``    ``write_enable`` (``wen_in``)   45.5%
==================  ==========  ==============================  ==================

The macros act on an edge only when their enable is high, so the gates change
no value at their pins. While a bank's clock is held its read data keeps the
last word read, as it did with ``ce_in`` low, and S2 takes the read data only
in the cycle after a read. Test mode forces each gate open, so scan shift
clocks the macros as before. The macros are in no chain.

The tracker reads its entry at S1 only when no beat of the same local tag is
one to three beats ahead (at S2, S3 or S4), because the bypass then replaces
the macro's data at S2 or S3 (see Tracker bypass). It writes the entry at S4
only when the beat right behind (at S3) has another tag or is not valid,
because that beat otherwise writes the same entry on the next edge. Stage
valids move one stage an edge, so such a beat always writes unless a reset
comes between, and that reset closes every entry. A read that is still made finds the newest entry in the macro. The
youngest beat of the same tag ahead of it is then four or more beats ahead,
so the beat right behind that one has another tag or is a bubble, and its
write was made. The two halves of a 32-byte beat
almost always follow each other, so the second half seldom reads and the
first half seldom writes. The rules do not depend on it: a pair that the hub
parts by two cycles or more (for ``in_hold`` or a wide credit) makes both
accesses. Two assertions hold the rules in every run of the testbench (a
skipped read always meets a bypass hit, and a skipped write is always
followed by a write of the same tag), each with a cover, and the pipeline
model checks the skipped accesses themselves (see Models).

The gates move three things in timing. The enable now meets the gate's clock
pin instead of the macro's, and that pin is one stage ahead of the leaf
registers. The layout flow takes each memory gate off the clock before the
tree is built and hangs it afterwards on the parent of the register leaf
nearest its memory, beside the memory's clock pin and sized as ICGx4. The
gate thus takes the place of the buffer that a free memory clock pin had in
release 1.0, and the macro keeps its insertion delay and its skew to the S1
registers that launch its inputs (hold at the macro pins) and to the S2/S3
registers that capture its read data, so the residue bypass and the read data
keep their single cycle. The gates' enables are decoded from S1 to S4 flops.
With the tracker's tag compares the read gate's enable keeps 236 ps of setup
at SS and 131 ps of hold at FF, and the banks' about 290 ps and 200 ps. The
tracker's two gates hang on one parent net, two rows apart, so ``rclk`` and
``wclk`` differ by well under a picosecond, but no timing check holds them
together. The design therefore never depends on their order: a read is never
made on the edge that writes the same entry, because the beat that writes it
is then at S4 and the read is skipped.

Other registers that are loaded although nothing reads them are now clocked
only when used:

==================================  ==============================================
Registers                           Clocked or loaded only
==================================  ==============================================
S4 write word of each bank          for a write of that bank, since the edge store
(``u_funnel``)                      reads it under its write enable alone
``out_data`` slots 2 and 3          for a beat whose slot 2 is valid, since the
(``u_egress``)                      merger reads them under their word valids.
                                    Slots 2 and 3 of a read beat default to zero.
format table (``u_csr``)            for a table write, or in reset
held half (``u_merger``)            while a first half is held
error tags (launch strips)          for an error beat, since the CSR reads them
                                    with the error event alone
==================================  ==============================================

Note that the slice's ``out_data`` slots 2 and 3 now keep the last words of a
beat that filled them, and after reset they are unknown until such a beat
has left. Nothing reads them while their word valids are low.

Entry layouts
~~~~~~~~~~~~~

Every entry fits one 64-bit word.

=========================  ====  ============================================================
Tracker field (write)      Bits  Meaning
=========================  ====  ============================================================
state                      2     00 closed, 01 open write, 10 open read, 11 discard
format                     4     layout, sector, meta
exp_kind                   1     kind of the next expected dword
exp_dword                  22    next expected host dword address, residue pending if odd
residue                    32    the waiting dword
held_valid                 3     held slots 0 to 2
total                      64
=========================  ====  ============================================================

=========================  ====  ============================================================
Tracker field (read)       Bits  Meaning
=========================  ====  ============================================================
state                      2     as above
format                     4     as above
next data word             21    buffer word address of the next data word
next metadata word         21    buffer word address of the next metadata word
line_due                   1     a metadata line must come before the next data beat
staged_valid               4     words of the staged line still held
spare                      11
total                      64
=========================  ====  ============================================================

Offsets are 24-bit byte addresses, so a dword address needs 22 bits and a word
address 21. A held piece needs 1 + 22 + 32 = 55 bits of its 64-bit edge entry,
and a staged metadata word uses all 64.

Spine
-----

The south port captures ``host_in`` at the pins into a two-entry skid and
launches ``host_out`` from a two-entry buffer there. The north port does the
same for the buffer streams. Every ``*_ready`` output comes from a register
at its pin, and it is high only while at most one skid entry is taken, so a
beat accepted in the cycle after ready falls still finds an entry. The queues
behind the skid therefore need no room for beats in flight. The hub writes
each 32-byte input beat, with its format, into the queue of its slice and
direction, and issues it to the slice as two slice beats (bytes 0 to 15, then
16 to 31 at offset + 16).

A beat takes its format from the table in the cycle after the pins take it,
when it is still in the skid's capture register, and the hub keeps that
format beside the skid entry until the beat enters its queue. A full queue
can hold a beat in the skid for as long as the output stalls, and the
command must still convert in the format it opened with.

Queues
~~~~~~

Each of the eight queues (slice by direction) holds eight 32-byte input
beats. Two entries cover the loops of beat-interleaved traffic, and six hold
a 256-byte run while the slice shares its cycles with the other direction.

Under the interleaved contract a slice gets one beat per direction every 4
cycles. A beat that the hub sees in cycle *c* is written at *c* + 1, and its
halves issue in *c* + 1 and *c* + 2, or up to two cycles later when the other
direction's pair holds the slice. Its entry is then free by edge *c* + 5, when
the next beat of the same queue arrives. A second entry is needed exactly when
the other direction delays the pair. With one entry the workload reached 59.8
bytes/ns.

A PCIe payload belongs to one command, so a 256-byte payload is 8 input beats
(16 slice beats) for one slice in 8 cycles. With both directions busy the
slice alternates between the two directions' pairs and drains about half a
slice beat per cycle from each queue. When the run's last beat arrives, 16 −
8 × 0.5 = 12 slice beats (6 entries) are still queued. The slice drains them
at the same rate during the 24 cycles in which the other three slices take
their runs, so the queue empties just as its next run begins. Six entries
therefore hold the run with nothing to spare. The two entries of the loops
come on top, because the run's first beat still meets a pair of the other
direction and an entry stays taken until its second half issues. That gives
eight.

The workload with 256-byte runs, rotating over the four slices in both
directions at once, gave these rates by queue depth.

=====  ==========================  ===========================
Depth  256-byte runs (bytes/ns)    Beat-interleaved (bytes/ns)
=====  ==========================  ===========================
2      21.31                       63.34
6      61.95                       63.81
7      62.81                       63.86
8      63.10                       63.92
10     63.45                       63.92
=====  ==========================  ===========================

Seven entries reach 62.7 by 0.1 bytes/ns, which leaves nothing for a
different mix of formats, so eight are used.

Queue storage
~~~~~~~~~~~~~

Two organisations were built through synthesis and layout: a FIFO of eight
entries for each queue, and one pool per direction shared by the four slices,
in which each slice keeps its entries in arrival order in a list of entry
numbers. The pool needs fewer entries, because at most one slice of a
direction is in the middle of its run. With the run pattern above, the slices
whose runs ended 0, 8, 16 and 24 cycles earlier hold 6, 4, 2 and 0 entries,
12 in all. A pool of 18 entries a direction reached the goal. The pool's
price is in its read side. Every slice must read every entry of both pools,
so the multiplexers grow with four slices times the pool depth, and every
entry is wired to all four dispatch registers across the hub.

========================  =======  ==========  ======  =========  ===========  ===============  ============
Organisation              Entries  256-byte    Cells   Registers  Spine width  Setup and hold   Routing over
                                   (bytes/ns)                     (um)         after layout     capacity
                                                                               (ps)             (die)
========================  =======  ==========  ======  =========  ===========  ===============  ============
FIFO, 8 a queue           64       63.10       60,447  34,422     94.2         +20.5, −1.6      1.1%
pool, 18 a direction      36       63.02       67,476  26,816     89.0         −26.4, −24.0     4.2%
pool, 18 a direction      36       63.02       67,476  26,816     94.2         −8.3, +1.4       3.5%
========================  =======  ==========  ======  =========  ===========  ===============  ============

Cells and registers are those of the whole top after synthesis, with the
slices as black boxes. The setup and hold figures are the flow's extracted
report at SS and FF. The floorplan derives the spine's width from the cell
area (see Spine outline), which gave the pool 89.0 um. At that width it
missed timing by 26 ps, and at the FIFOs' 94.2 um it still missed setup by
8 ps, with three times the congested area, all of it at the hub, where the
four dispatch registers gather their entries. The pool's cells take 4% less
area than the FIFOs', but on the same die the FIFOs close and the pool does
not, so the FIFOs are used. The comparison was made before the merger's
credits were raised (see Merger and credits), which leaves the queues as
they are.

An empty queue keeps the timing of the two-entry queue. A beat is written at
the edge after its capture, the queue's head flag is set on the same edge,
and the beat issues on the next, so latency and the spread between slices do
not change.

Order across the streams
~~~~~~~~~~~~~~~~~~~~~~~~

The slice judges a tag's state from its tracker entry in the order in which
it takes beats, and each queue keeps its own order, but the two directions'
queues of a slice are served alternately. A tag that closes on one stream and
opens on the other within a few edges would then reach the slice with the new
command's first beat ahead of the old command's last, and both would be
taken as a conflict. The hub therefore keeps arrival order between the
streams for each tag. In the cycle after the pins take a beat, the hub looks
for its tag among the other stream's beats still waiting for the same slice,
in that stream's skid and in its queue. If it finds one, the beat stays in
its skid until the other stream's beats ahead of the match have issued. When
the match is queued, it waits for every beat of that queue, a few cycles more
at most in exchange for a simpler test. Of two beats of one tag taken on the same edge, the
write goes first. A wait stalls the stream's skid, so it costs throughput
only when a tag is reused on the other stream while the old command's beats
still queue. It never lasts past the other queue's drain, because every
beat waits only for beats that arrived before it, but while the other
direction's output is stalled that queue does not drain, and the waiting
stream stalls with it.

Merger and credits
~~~~~~~~~~~~~~~~~~

The merger keeps a join queue of nine entries per slice and direction. An
entry holds word slots 0 and 1 of a slice beat with their word-address
offsets, and a smaller queue of six entries holds slots 2 and 3. A first half with at most two words and no error is written
into its entry at once but not yet shown to the output. If the second half
arrives on the next edge and its words of each kind continue the first
half's, it is joined into slots 2 and 3 and the entry is shown; otherwise
the second half takes an entry of its own. A beat with no word, no ``last``
and no ``error`` is not written at all.

The hub takes a join-queue credit for each slice beat it issues, two for the
first half of a pair, so that the second half follows at once. A credit comes
back when its entry leaves for the output stage, or at once for a second
half that joined or a beat that was dropped. The loop is about 8 cycles
(issue at edge 3, arrival at 9, shown at 9 or 10, leaving at 10, then the
counter), and at line rate each slice takes half a slice beat per cycle per
direction, so about 4 credits are busy. The rest absorbs the wait of four
slices for one output beat per cycle. With four write credits the workload
fell to 58.4 bytes/ns, and with five read credits the read latency rose to
15 cycles.

A run of one command has its slice to itself when the other direction is
idle or stalled, and then issues a slice beat per cycle. Credits are taken a
slice beat at a time, so such a run keeps about 7 credits busy (a first
half's for about 8 cycles, a joined second half's for about 6). With the 5
and 6 credits that the interleaved traffic needs, a lone 256-byte run
drained at about half the slice rate (8 bytes/ns for writes, 10.7 for
reads), and a beat sent to that slice 8 to 11 cycles after the run took 28
cycles instead of 12. Each slice and direction therefore has nine credits.

The slices that are busy with runs at the same time cannot fill the join
queues faster than the output empties them, because the output stream takes
one entry per cycle and the input stream of the same direction brings at
most one beat per cycle. The workload of 256-byte runs is the same with
deeper join queues (63.08 bytes/ns with 7 and 8 entries against 63.10 with
5 and 6).

Slots 2 and 3 are reserved ahead by a wide credit. The hub predicts at capture
which beats can produce more than two words: a write beat of four dwords
starting at an odd dword, and a read data beat that covers a sector end
((offset mod 512) + length ≥ 512), which may take staged metadata. A pair
holds exactly one wide credit, taken by its second half when that is wide and
otherwise by its first half for the join. The first half of a write pair is never
wide, because the partner of its last dword comes in the second half, and a
read pair covers at most one sector end, so only the half that covers it is
wide. Under interleaved traffic a pair comes every 4 cycles and holds its
credit for about 8, so about 2 are busy, and with two credits the workload
fell below 58.5 bytes/ns. A lone run issues a pair every 2 cycles, so about
4 to 5 are busy, and each slice and direction has six.

The credit counts were chosen with the bench. A beat that follows a lone
run into its emptied queue must meet the latency bound, and with one output
stalled the other direction must keep its line rate, unless a tag of the
stalled direction is reused on it (see Order across the streams).

==============================  ============================  =========================================
Join and wide credits           Beat after a lone run         Other direction, one output stalled
(write/read, write/read)        (cycles)                      (bytes/ns over 2,000 cycles, writes/reads)
==============================  ============================  =========================================
5/6, 3/3                        28                            31.34 / 31.76
8/8, 3/3                        19                            31.68 / 30.38
8/8, 5/5                        14                            not run
9/9, 5/5                        12                            31.78 / 30.64
9/9, 6/6                        12                            31.81 / 31.90
==============================  ============================  =========================================

With too few wide credits for the join credits, read pairs that cover a
sector end wait for a wide credit and the reads lose 4% of their rate, so
nine join credits go with six wide ones.

After the round-robin arbiter of each output stream, one stage register
extracts the runs of the chosen entry (at most two, one per kind, each at its
kind's own offset) and feeds the two-entry launch buffer at the pins. A beat
with ``error`` is never merged with another, and it leaves empty when its
slice beat formed no word.

Latency and throughput
----------------------

Latency is counted in ``clk`` edges from the capture of the input beat that
holds the last byte a word needs to the edge at which the output beat with
that word is taken.

==============================  ==========
Step                            Edge
==============================  ==========
pin capture                     1
hub queue entry                 2
dispatch register               3
S1 to S5                        4 to 8
join queue entry                9
output stage (run extraction)   10
pin launch                      11
second half of an input beat    12
==============================  ==========

The second half of an input beat enters S1 one edge after the first and the
packer waits for it, so both halves are taken at edge 12, against the bound of
13. Every slice has the same stages and the same distance to the hub, so the
latency is the same for all four and the merger keeps the order in which
beats entered the slices. The bound holds without contention. A beat held
back at S1 for posted edge-store writes counts as contention, and that only
happens when boundaries inside words follow one another in one slice.

Each slice converts 16 bytes per cycle, so the four give 4 × 16 B × 1 GHz =
64 bytes/ns, which is both directions of the link at 256 Gb/s each. The
workload run must reach 98% of that, 0.98 × 64 = 62.7 bytes/ns, with the
interleaved pattern of the traffic contract, and with 256-byte runs of one
command rotating over the slices in both directions (see Queues). One command
alone is limited to 16 bytes/ns.

Clocks, resets and modes
------------------------

===========  =======  ======================================================
Clock        Period   Use
===========  =======  ======================================================
``clk``      1.0 ns   everything but the AXI4-Lite slave
``axi_clk``  2.0 ns   AXI4-Lite slave, divided by 2 from ``clk`` outside the
                      block, its rising edges on every other ``clk`` edge
===========  =======  ======================================================

The two clocks are synchronous. The SDC declares ``axi_clk`` as a clock of its
own at its own port, with that phase, so that paths between the two are timed
as synchronous, and no synchronizer sits between them. The format table and
the error counters belong to the core domain. A table write takes effect on
the ``clk`` edge after the one that completes both the AW and the W
handshake, before its B response can be taken, so an AXI reset never leaves
a write half done.

Error tag capture
~~~~~~~~~~~~~~~~~

Release 1.1 adds a capture register to each output stream (BUF_ERROR_TAG and
HOST_ERROR_TAG in the Matheson-MDA interface, Error tag capture). The launch
register at the pins already registers an error event one edge after the
handshake, because the pin's ``ready`` may reach nothing but the valid flops
and two clock-gate enables in the 320 ps that the host budget leaves inside.
By that edge the launch register may hold the next beat. Each launch therefore
also registers its pin tag, free-running, on the same edge as the event, so the
two always describe the same beat. The CSR takes the event and that tag
together. Its capture (VALID and an 8-bit TAG) is set by the first event while
VALID is 0 and cleared by the counter's clear on the edge on which that clear
also empties the counter, the clear winning over an event, so that count and
capture cover the same beats. A read forwards an event still pending, as the
counter read does, so that a capture read and a count read on one edge agree.

The change costs 34 flops: eight at each launch for the tag, and nine in the
CSR for each capture. The buffer stream's tag crosses the die from the north
strip to the CSR in the south, beside its existing error event, and both
are in the bus plan. Both paths are ``clk`` to ``clk`` from a register, and
the CSR's read path to ``axi_rdata`` has the same ``clk`` to ``axi_clk``
timing as the counters'. Release 1.1 added the captures as a functional ECO
on release 1.0's routed top (Release 1.1 ECO below). Since release 1.2 they
are part of the RTL, and both levels are built from synthesis with them.

Resets
~~~~~~

Each reset passes a two-flop synchronizer (``mda_reset_sync``) in its own
domain, on assertion as well as release, and every other register resets
synchronously. Clock-gate enables are forced on while the synchronized reset
is low, so that the registers behind gates see the reset. Take edge E0 as the
first ``clk`` edge that samples ``rst_n`` low and R0 as the first that samples
it high again.

=====================  ==========  =====================================================
Event                  Edge        What happens
=====================  ==========  =====================================================
``*_in_ready`` low     after E2    cleared from the synchronizer's second stage
spine cleared          E3 on       the spine's reset is one register behind the
                                   synchronizer, one edge after ready
slices cleared         E4 on       ``rst_n`` of each slice is one register later
spine running          R3          first edge with the spine's reset high
slices running         R4
``*_in_ready`` high    after R4    first transfer accepted at R5
=====================  ==========  =====================================================

The synchronizer's first stage feeds its second stage and nothing else, so
that no register but the second stage samples a value that may still be
settling. The ready registers take the second stage's output, and the logic a
register behind it. The AXI4-Lite slave's domain does the same with
``axi_rst_n``: its ready registers fall on the axi_clk edge after the one that
the second stage falls on (A2, with A0 the first ``axi_clk`` edge that samples
``axi_rst_n`` low), its handshake state is cleared from A3, and its first
transfer after a release is accepted at AR5. On a core reset the AXI ready
registers fall on the first ``axi_clk`` edge after E1. The slave's handshake
state is cleared from the second ``axi_clk`` edge after E2, by the spine's
reset sampled in the ``axi_clk`` domain, so a transfer taken on the edge at
which the readies fall is answered on the next ``axi_clk`` edge before the
slave clears. The readies rise only once that sampled reset is high again.

=====================  ==============================================================
Reset                  Behaviour
=====================  ==============================================================
``rst_n`` alone        Clears the spine, the format table, the error counters and the
                       slices. Tracker entries are closed by their flops, and the
                       macros keep their contents. Beats in flight are lost. The AXI4-Lite
                       slave is held in reset by a register in the ``axi_clk`` domain that
                       samples the spine's reset, from the second ``axi_clk`` edge after E2.
``axi_rst_n`` alone    Clears only the slave's handshake state. A transfer in progress is
                       dropped without response. The table, the counters and all traffic
                       are untouched.
both                   The union of the two. The releases can come in any order, and the
                       slave accepts again only after both are released.
=====================  ==============================================================

The minimum lengths come from what each reset must clear. For ``rst_n``, one
cycle can be lost when an asynchronous assertion meets the first synchronizer
stage. The spine and the slices must then be in reset together on at least
one edge, or the merger could take a slice output launched just before the
slices were cleared, and since the slices follow the spine by one edge this
takes two clean cycles. Two cycles also contain one ``axi_clk`` edge, at which
the AXI domain samples the core reset. That makes three cycles, and the
specification asks for 4 ``clk`` cycles to keep one in hand. For
``axi_rst_n``, one lost cycle and one clearing edge give two, and the
specification asks for 4 ``axi_clk`` cycles. Asserting both resets together
changes neither minimum.

Modes and scan
~~~~~~~~~~~~~~

========  ================================  ================
Mode      Clocks                            scan_en, test_mode
========  ================================  ================
func      ``clk`` 1.0 ns, ``axi_clk`` 2 ns  0, 0
shift     both at 10 ns                     1, 1
========  ================================  ================

In test mode the clock gates are forced open and the reset synchronizers
take the pin directly. There are 24 chains at the top: 0 to 15 in the slices
(slice *s* owns 4*s* to 4*s* + 3), 16 to 22 in the spine's ``clk`` domain and
23 in the ``axi_clk`` domain. No chain mixes the two clocks. Chains are
stitched by location after the first global placement.

Floorplan
---------

=====  =============  ==============================================================
Level  Module         Contents
=====  =============  ==============================================================
slice  ``mda_slice``  ingress skid, residue tracker, funnels, edge store, egress,
                      5 macros
top    ``mda_top``    south port, north port, hub (dispatcher and merger), CSR,
                      reset synchronizers, 4 slices
=====  =============  ==============================================================

The slices sit in two mirrored pairs either side of a vertical spine, with
the hub at the middle of the spine. Every slice has its pins on the
spine-facing edge, grouped at the corner next to the hub, so every copy sees
the same pin distances and one set of port budgets holds for all four.

===========  ==========  ===========  ==========================
Instance     Position    Orientation  Pin corner in the die
===========  ==========  ===========  ==========================
u_slice0     south-west  R0           east edge, north end
u_slice1     north-west  MX           east edge, south end
u_slice2     south-east  MY           west edge, north end
u_slice3     north-east  R180         west edge, south end
===========  ==========  ===========  ==========================

Host, AXI4-Lite, clock, reset and test pins are spread along the south edge,
and the buffer pins along the north edge. Their capture and launch registers
sit in a strip of standard cells along each edge. The channel between the
north and south slices of each pair is at most 10 um.

Slice outline
~~~~~~~~~~~~~

The slice is a tall outline of about 1:2 at 48% utilization, macros counted.
Its macros are four 16.72 × 42 um banks (2,809 um²) and the 8.36 × 28 um
tracker (234 um²). With 22,000 cells at about 0.105 um² each, the placed area
is 2,310 + 3,043 = 5,353 um², and at 48% the outline is about 75 × 150 um.

A single column of the four banks is 4 × 42 um plus halos, so the slice would
have to be about 172 um tall. At 1:2 and 48% that outline holds about
4,000 um² of cells, nearly twice the estimate. The banks therefore stand in
two columns of two, back to back. The macros block M1 to M4 and have their
pins on one long edge, so the column nearer the outer edge is placed R0 with
its pins facing a strip of logic along that edge, and the inner column is
mirrored with its pins facing the funnels. No macro pin faces another
macro's back. The tracker stands next to the slice pins. A single column is
used only if the first synthesis gives more than about 4,000 um² of cells.

The slice pins (about 500 signals) fill about 50 um of the spine-facing edge
at every second M4 track.

Spine outline
~~~~~~~~~~~~~

The spine's width follows from its cells. The floorplan measures the
synthesized cell area, adds 0.073 um² for each flop that becomes a scan flop
and 8% for repair, and spreads the result over the spine, the strips and the
channel at 55% of their rows. The width is at least what the south edge's
pins need at two M5 tracks each. The slices keep their outline, pins and
orientation, the channel between the slices of each pair stays 4.344 um, the
south strip is 8.64 um tall and the north strip takes the rest of the height.

=========================  =============  ===========  ==============
Spine                      Outline (um)   Spine (um)   North strip
=========================  =============  ===========  ==============
two-entry queues (r17)     222.9 × 326.2  75.2         10.78 um
eight-entry queues         241.9 × 326.2  94.2         10.78 um
nine join credits (r23)    264.0 × 326.2  116.2        10.78 um
=========================  =============  ===========  ==============

The spine's scan chains are ordered by clock net before place, so that
neighbours in a chain share a clock gate and its leaf buffers. Ordered by
place alone, flops of different queue entries stood side by side, and their
skew at the fast corner needed hold buffers on 37,000 scan inputs.

Routing and bus plan
~~~~~~~~~~~~~~~~~~~~

======  ====================  ============================================
Level   Signal layers         Power
======  ====================  ============================================
slice   M1 to M5              slice grid on M1 to M5
top     M1 to M7              M8 and M9
======  ====================  ============================================

About 1,200 bus bits run north-south between the edge strips and the hub.
The plan was to run each stream over the slice pair nearer its edge on M7,
half its bits over each slice, since the first spine was too narrow for
them. The spine was then widened to hold the south edge's 762 pins at two M5
tracks each, and in the routed top the streams stay inside the spine on M3,
M5 and M7, turning on M4 and M6. Only the nets next to a slice cross its
outline, on M6 or M7 and at most 12 um inside it, and no bus passes through a
slice. The Matheson-MDA bus plan gives each bus's width, stations, layers and
wire over the slices as routed, and ``make check-bus-plan`` holds the routed
top to it. Three groups of lines between registers run along the spine as
well and are in the bus plan: the buffer stream's error event and tag from the
north launch strip to the CSR, the host stream's from the south launch strip,
and the format table from the CSR to the hub queues.

Power
~~~~~

The static IR-drop limit of 3% per rail is shared as 2.5% at the top and 0.5%
in the slice, because the drops of the two levels add. The analysis counts
1.5 mW per 256x64 macro and 1.0 mW per 64x64 macro. The top is fed at its real
feed points on M8 and M9.

Power is judged on the testbench's workload at TT, as the sign-off's power
check measures it. The top counts each slice at its own run's figure, so the
slice's power counts four times. Release 1.2 sets targets below release 1.1's
figures, as goals in the sign-off configurations of both levels:

=====  ==========================  ==============
Level  Release 1.1 (workload)      Release 1.2
=====  ==========================  ==============
slice  31.9 mW                     at most 24.0 mW
top    175.3 mW, slices included   at most 140.0 mW
=====  ==========================  ==============

The slice target follows from the memory clocks alone (see Memory clocks):
the banks' clock pins, at 14.8% and 1.4% of cycles, save about 9.5 mW of
their 10.8, which leaves about 22 mW with 2 mW in hand. The top's follows
from four such slices and the spine's 47.6 mW.

Budgets and sizes
-----------------

Timing
~~~~~~

=========================  =================  ====================================
Boundary                   Outside            Inside, after 30 ps uncertainty
=========================  =================  ====================================
host ports                 650 ps             1000 − 650 − 30 = 320 ps
buffer ports               450 ps             1000 − 450 − 30 = 520 ps
AXI4-Lite ports            800 ps, axi_clk    2000 − 800 − 30 = 1,170 ps
slice ports, every copy    500 ps             1000 − 500 − 30 = 470 ps
=========================  =================  ====================================

With only 320 ps inside, every host bit is captured and launched by a
register in the south strip, and the path to the hub has a full cycle. The
slice split is the same for inputs and outputs, because every slice input
comes from a hub register and every slice output goes to one. SLVT cells are
at most 28% at each level.

The slice budget is the cycle split evenly at the slice pins. Each slice path
runs from a register on one side of the pins to a register on the other, and
the hub's registers stand beside the pin corners of all four slices, so each
half holds a register, its wire to the pin corner and a few buffers, and
neither needs more than the other. Half the period outside leaves
1000 − 500 − 30 = 470 ps inside. The shift mode splits its 10 ns the same
way, 5,000 ps outside. The slice's scan ports take that split too, although
the top wires them straight to its own scan pins, because the tester's
2,000 ps at the top and the route across the spine fit in it. The delays count
from the mean clock arrival at the slice's registers, so the split holds only
while the top clocks the hub registers at that time. The top's clock tree
therefore balances the spine against the insertion delay that the slice's
timing views give at their clock pins, and the port registers of both levels
must stay within 5% of the period of their mean arrival. Because every copy
has its pins at the corner next to the hub, the distances are the same in R0,
MX, MY and R180, and one set of budgets holds for all four.

Sizes
~~~~~

The plan estimated 22,000 cells for each slice at W = 16 and 15,000 for the
spine. The first synthesis at the slow corner gave the counts below, with the
macros and the slices as black boxes.

=================================  ========  =======  ===========  ===============
Level                              Cells     Flops    SLVT share   Cell area (um²)
=================================  ========  =======  ===========  ===============
slice, first synthesis             12,696    3,202    0%           1,861
spine, first synthesis             86,736    43,388   0%           17,624
slice, as now built                13,161    3,200    0%           1,841
spine, queues from their loops     46,514    20,882   0%           8,876
spine, joined at the write side    38,809    20,116   0%           7,900
spine, eight-entry hub queues      60,447    34,422   0%           13,110
spine, nine join credits           73,198    42,606   0%           16,128
=================================  ========  =======  ===========  ===============

The slice came out at 60% of its estimate, so W stays at 16. A W of 20 would
move it nearer 22,000 cells but splits a 32-byte beat 20 + 12 and gains no
throughput, and a W of 12 splits it 12 + 12 + 8 and falls below line rate.
The first spine held 16-entry queues of slice beats and 16-word merger
queues, 44,100 flops in all. The queues were then sized from their loops (see
Spine), which brought the flops to 20,900 but left the spine 3% over the
45,000 cells that the sign-off configuration allows (1.5 times its planned
30,000). Joining the two halves at the merger's write side removed the eight
per-slice offer registers and their run extraction, one extraction per output
stream now serves all four slices, and the spine came to 38,809 cells.

The RTL was reopened when the workload of 256-byte runs converted at 21.31
bytes/ns with the two-entry queues (run r17). The eight-entry queues (see
Queues) add 14,300 flops, and the spine came to 60,447 cells. The merger's
nine join credits and six wide ones a slice and direction (see Merger and
credits) add 8,200 more, for 73,198 cells. The planned
sizes are 26,000 cells for the slice and 80,000 for the top, about twice
each level's own count before the change, and the sign-off allows 1.5 times
them.

Models
------

The edge store's hold-and-join protocol and the slice pipeline were
model-checked in Murphi before their RTL, at the smallest sizes at which
requests collide. ``make model`` runs both outside CI, each under five
minutes, and ``make model-planted`` checks that each fails with a planted
fault.

======================  ======================================================  ===========  ======  ======
Model                   Size                                                    States       Time    Result
======================  ======================================================  ===========  ======  ======
``edge_store.m``        one command of 4 words, beats of 1 to 4 dwords in any   6,389,939    46 s    pass
                        order, 3 slots, skid, posted writes, egress
``tracker_pipeline.m``  2 commands of 2 words in one slice, 4 piece orders,     23,924,492   281 s   pass
                        bubbles, S1 to S5, skid and ``in_hold``, skipped
                        tracker accesses
======================  ======================================================  ===========  ======  ======

The message model checks that each dword waits in at most one place and
that the waiting dwords and the residue match a reference that applies the
rule dword by dword in address order, that every word leaves once,
whole and with the right two dwords, at the beat that carries its last dword,
that ``error`` is set exactly when a fourth boundary or a dword left at
``last`` requires it, and that every command ends. A message that a state
does not expect (a beat after ``last``, a second write of a word, a hold into
a taken slot, a lost posted write, a read of a slot never written) is an
error. The pipeline model checks every beat at S3 against a reference
updated at issue, for the tracker entry and every held slot, and then the
words at S5, the skid, the posted writes and a bounded hold-back.

The pipeline model also has the tracker's skipped accesses. The macro is read
at S1 only when no valid beat of the same tag is at S2, S3 or S4, because the
bypass supplies that beat's entry at S3, and it is written at S4 only when
the valid beat at S3 is of another tag, because that beat writes the entry
again on the next edge. A skipped read leaves the beat's tracker data
undefined, and a skipped write undefines the macro entry. A read on the edge
that writes its entry is undefined as well, since the wrapper may return
either contents. A beat that uses any of these fails. Every read that is made
is checked at S1 against the reference entry.

With the planted faults both models fail. Without forwarding from the posted
writes the message model reads a slot whose hold has not reached the array.
Without the distance-2 bypass the pipeline model finds a beat that uses the
data of its skipped read. Removing the S4 or the write-history source fails
in the same way, for a tracker entry or a held slot. A read skipped also for
a beat of the tag at S5 is used at distance 4, and a write skipped for the
beat ahead at S5 instead of the one behind at S3 leaves an undefined entry
that a later read finds.

The models found one fault in the first form of the design. When the posted
writes are looked up at S3, as first planned, a join beat reads bank 0 at S1
while the hold of its partner is still posted, the posted write drains into
the array on the next edge, and at S3 neither the posted buffer nor the read
data holds it. The snapshot is therefore taken at S1, and the trace is a
bench case (a join right behind a posted hold, with the bank idle for one
cycle in between).

Writing the models also settled rules that the sections above state: the
posted snapshot taken at S1, slots taken after the beat's joins, a run's
trailing dword counted as a boundary only when the run ends, the hold-back
at S1 for full posted-write buffers, and ``in_hold`` driven by the ingress
skid. Adding the skips settled three more points. The macro's held read data
is modelled as undefined rather than as a copy of the last read, which is the
stronger check and also has fewer states than the model before the skips
(25,653,836). The write skip has more margin than the design uses, since a
rewriting beat at S2 or S1 keeps every read of the tag skipped until it
writes, and the model passes with those skips as well. A write skipped for a
beat two behind is therefore no fault, and the planted write fault compares
with the wrong neighbour instead.

The times are on 8 threads of a loaded machine, where the pipeline model
comes within about 20 s of the limit and needs about 6 GB.

The models leave out the read direction's staged metadata line, which uses
the same forwarding paths as a held piece, the formats and funnels, the
invalid-namespace and two-stream faults, resets, and the hub's queues and
credits. The message model converts each beat in one step, so it checks the
rules and leaves the timing to the pipeline model. The pipeline model uses
four fixed piece orders of a 4-dword command instead of every order, because
a free choice of pieces passed 195 million states without finishing and ran
out of 48 GB. With 4 dwords a command has only two boundaries, so its
fourth-boundary path is covered by the message model alone.

Release 1.1 ECO
---------------

This section describes how release 1.1 was built, and the method stands for
the next ECO on release 1.2: its scripts are in ``flow/eco``, and the guide
ECOs on the routed top says how to set one up. Release 1.0 is handed off, so
release 1.1 is made as a functional ECO on its routed top. The release's RTL, bench and scripts stay as they are, and make
rebuilds the release database, which is the ECO's start. The RTL change and
the bench change are patches that make applies to a copy of ``rtl/`` and
``tb/``. The ECO level is ``mda_top_eco1``. The slice does not change.

A metal-only ECO is not possible, because release 1.0 has no spare cells.
The ECO therefore adds cells in free sites, which the fill had taken, and
leaves every start cell where it is.

Deriving the patch
~~~~~~~~~~~~~~~~~~

The patched RTL is synthesized with the release's script and settings.
Synthesis restructures logic far from the change, so the two netlists are
compared by function, not by structure. Both are simulated from the same
values at the ports and the register outputs, which match by name. The
simulation runs 12,288 vectors in 24 segments, most of which drive each bus
with small values or their complements, so that the decodes of a register
address or a count see their match. A register or macro input whose function
differs, or that is new, is a changed endpoint. The new logic of each changed
endpoint is copied down to the first nets whose function the release netlist
already has, and the release logic that nothing reads afterwards is removed.
The sign-off's equivalence check then proves the patched layout against the
patched RTL resynthesized, so a wrong match cannot pass unseen.

===============================  =====  ========================================
Item                             Count  What
===============================  =====  ========================================
changed endpoints                79     34 new flops (D and CLK), ``axi_rdata``
                                        bits 0 to 7 and 31, ``axi_rresp[1]``,
                                        ``axi_bresp[1]``
flops added                      34     as in the Error tag capture paragraph
gates added                      127    the capture muxes, the read select and the
                                        response decode
release cells removed            69     the replaced read and response logic and
                                        the buffers behind it
===============================  =====  ========================================

Placing, clocking and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~

The fillers are removed and the new cells are placed in free sites. A new
flop whose D comes from a start flop (the launches' tag registers) takes the
free gap of its port's edge strip nearest that flop, so that the strip keeps
every pin-side register of the port. Every other new cell is pulled to the
mean of what it connects to, and each of its inputs from a start net is moved
to the point of that net's buffer tree nearest the cell, since the tree's
buffers do not invert. Six rounds of this settle the cells near the CSR, with
the buffer stream's tag as the only signal that crosses the die. The cells are
then legalized with every start cell locked.

Each new flop is a scan flop. It takes the clock leaf, the shift-enable
branch and the chain place of the nearest start flop on the same clock
source: the launch register's gated clock for the tag registers, ``clk`` for
the captures. It goes into that flop's chain just ahead of it, so the 24
chains and their ports stay, and chains 16 and 22 grow by 26 and 8 flops.

Repair and routing
~~~~~~~~~~~~~~~~~~

Repair sees only the new cells and nets: every start cell and start net is
marked untouchable, and start cells stay locked, so repair sizes new cells
and buffers new nets. Only nets whose pins changed lose their wires. The
router's incremental global route and a detailed route wire them, and the
release's own fill, timing ECO and final stages follow unchanged.

ECO targets
~~~~~~~~~~~

The targets were fixed from the derivation and the global route, before the
detailed route and the sign-off run. They stand in the ECO's sign-off
configuration as goals.

=================  ==========  ===============================================================
Figure             Target      Derivation
=================  ==========  ===============================================================
cells_added        ≤ 320       161 from the derivation, and about 115 buffers on the new nets,
                               half of them on the eight 240 um tag nets from the north strip
                               (one buffer each 40 um or so); 15% in hand
cells_removed      ≤ 80        69 from the derivation and the sweep, some in hand
cells_moved        0           no start cell may move
cells_resized      0           repair may not size a start cell
nets_rerouted      ≤ 800       about 440 nets whose pins change and the new nets
setup_slack_ns     ≥ 0.020     the release's 32.2 ps less what the new paths may take; the
                               new paths have hundreds of ps in hand at global route
hold_slack_ns      ≥ 0.008     the release's 10.7 ps less what one new scan hop may take
=================  ==========  ===============================================================
