Matheson-MDA interface
======================

Matheson-MDA sits between the PCIe transaction layer (south) and the buffer
manager (north) of the SSD controller. It converts a command's data and
metadata between the host's sector format and the buffer manager's separate
data and metadata buffers. Everything at the ports is specified here fully
enough to verify from. The architecture behind it is in the Matheson-MDA plan.

Clocks and resets
-----------------

=============  ======  ================================================================
Port           Dir     Description
=============  ======  ================================================================
``clk``        in      Core clock, 1.0 ns. Every register except the AXI4-Lite slave.
``axi_clk``    in      AXI4-Lite clock, 2.0 ns, divided by 2 from ``clk`` outside the
                       block. Its rising edges coincide with every other rising edge of
                       ``clk``.
``rst_n``      in      Core reset, active low. It may change at any time and is
                       sampled by ``clk``.
``axi_rst_n``  in      AXI4-Lite reset, active low, sampled by ``axi_clk``.
=============  ======  ================================================================

Each reset passes a two-stage synchronizer in its own domain, on assertion as
well as release, and every other register resets synchronously.

=====================  ====================================================================
Reset                  What it does
=====================  ====================================================================
``rst_n`` alone        Clears the spine datapath, the format table, the error counters, the
                       error tag captures (release 1.1) and every slice. ``host_in_ready`` and ``buf_in_ready`` fall one edge
                       before the logic behind them enters reset and rise one edge after it
                       leaves. ``axi_awready``, ``axi_wready`` and ``axi_arready`` fall
                       on the first ``axi_clk`` edge after the core synchronizer's output
                       falls and stay low while the core is in reset. A transfer taken on
                       that edge is answered on the next ``axi_clk`` edge, if the master is
                       ready then, and a write taken then changes no register. Other beats and AXI4-Lite transfers in flight are lost.
                       Output valids are low while the core is in reset.
``axi_rst_n`` alone    Clears only the AXI4-Lite slave's handshake state. A write whose last
                       transfer (AW or W) was taken before the reset still takes effect, and
                       only its B response is lost. A write not yet complete, and a read, are
                       dropped without a response. The format table, the counters, the error
                       tag captures and all traffic are untouched.
both                   The union of the two.
=====================  ====================================================================

Minimum reset lengths, in cycles of the reset's own clock:

=============  ==========  =====================================================================
Reset          Minimum     Derivation
=============  ==========  =====================================================================
``rst_n``      4 clk       1 cycle that an asynchronous assertion can lose in the synchronizer,
                           2 cycles so that the spine and the slices (one register later) are
                           in reset together on one edge and the ``axi_clk`` domain samples
                           the core reset, and 1 cycle of margin.
``axi_rst_n``  4 axi_clk   1 cycle that an asynchronous assertion can lose, 1 clearing edge,
                           and 2 cycles of margin.
=============  ==========  =====================================================================

After a release, the first transfer is accepted no earlier than the fifth
edge of the reset's clock after the release is sampled; a master that presents
a transfer in the first cycle after release simply sees ready low until then.

Streams
-------

There are four 256-bit valid/ready streams. A transfer (a beat) happens on a
rising edge of ``clk`` at which both ``valid`` and ``ready`` are high. A
sender holds every signal of a beat stable while ``valid`` is high and
``ready`` low.

=========================  =====  =====  ===================================================
Signal                     Width  Dir    Description
=========================  =====  =====  ===================================================
``host_in_valid``          1      in     Write-command beat from the host.
``host_in_ready``          1      out    Registered at the pin.
``host_in_data``           256    in     Byte *i* is ``data[8i+7:8i]`` and lies at
                                         ``offset + i``. Bytes at and beyond ``length`` are
                                         ignored.
``host_in_tag``            8      in     Command tag.
``host_in_offset``         24     in     Byte offset of byte 0 in the command's host
                                         address space, a multiple of 4. A beat never
                                         runs past the space: offset + length is at
                                         most 2^24.
``host_in_length``         6      in     Bytes in the beat, 4 to 32, a multiple of 4.
``host_in_kind``           1      in     0 data, 1 metadata (separate-buffer format only;
                                         0 in extended-LBA format).
``host_in_nsid``           5      in     Namespace, index into the format table.
``host_in_last``           1      in     Final beat that the host sends for this tag.
``host_out_valid``         1      out    Read-command beat to the host.
``host_out_ready``         1      in
``host_out_data``          256    out    As ``host_in_data``; bytes at and beyond
                                         ``length`` are 0.
``host_out_tag``           8      out
``host_out_offset``        24     out    Host address space of the command.
``host_out_length``        6      out    0 to 32, a multiple of 8 (0 only with
                                         ``error``).
``host_out_kind``          1      out    As ``host_in_kind``.
``host_out_last``          1      out    Final beat of the command.
``host_out_error``         1      out    The command broke a rule of this document;
                                         some of its bytes are missing.
``buf_in_*``               ..     in     As ``host_in_*``, a read command's data and
                                         metadata from the buffer manager. ``kind`` selects
                                         the buffer; ``offset`` and ``length`` are
                                         multiples of 8.
``buf_out_*``              ..     out    As ``host_out_*``, a write command's data and
                                         metadata to the buffer manager.
=========================  =====  =====  ===================================================

Commands and tags
~~~~~~~~~~~~~~~~~

A command is identified by its 8-bit tag and moves in one direction: a write
command enters on ``host_in`` and leaves on ``buf_out``, a read command enters
on ``buf_in`` and leaves on ``host_out``. Offsets count from the start of the
command on each side, so a command's data covers bytes 0 to *n*·S−1 of the
data buffer and its metadata bytes 0 to *n*·M−1 of the metadata buffer, for
*n* sectors of S data and M metadata bytes.

A command opens with the first beat of its tag that arrives while the tag is
closed, takes its format from the table entry of that beat's ``nsid``, and
keeps that format until it closes. It closes after the beat with ``last``.
Tag bits [1:0] select the slice that converts the command, so commands whose
tags differ in those bits are converted in parallel.

The tag space is shared by the two directions. While a tag is open in one
direction, a beat of that tag on the other stream is a fault: the open command
is discarded from then on, and may also lose the words of beats taken before
the fault, from any beat on (see Errors). The fault is reported on the stream
of each later ``last`` beat of that tag. When beats of a closed tag arrive on
both streams on one edge, either may open its command first.

A beat of a tag whose previous command on the other stream still has beats
waiting in the block waits until those have been converted, and the beats
behind it on its stream wait with it. While that command's output is
stalled, reusing its tag on the other stream therefore stalls the other
input stream.

Formats
~~~~~~~

The format table has 32 entries, one per namespace. Each gives:

=========  ======================================================================
Field      Values
=========  ======================================================================
VALID      0 entry unused, 1 valid
LAYOUT     0 separate-buffer, 1 extended-LBA
SECTOR     S = 512 (0) or 4096 (1) data bytes
META       M = 0 (0), 8 (1), 16 (2) or 64 (3) metadata bytes
=========  ======================================================================

Separate-buffer format: the host keeps data and metadata in their own buffers.
A host beat carries one kind, and its offset is in that kind's buffer. The
offset and kind are the same on both sides.

Extended-LBA format: the host interleaves each sector with its metadata in
units of U = S + M bytes, and host beats carry kind 0. A host byte at offset
*o*, with *k* = ⌊*o*/U⌋ and *r* = *o* mod U, is data byte *k*·S + *r* if
*r* < S, and otherwise metadata byte *k*·M + *r* − S. With M = 0 the two
address spaces are the same. Because S, M and U are multiples of 8, each
8-byte unit of a host stream is wholly data or wholly metadata.

Write commands (host to buffer)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer manager's memories have 64-bit words and no write mask. Every
``buf_out`` beat therefore carries whole, 8-byte aligned words of one kind at
consecutive addresses (offset and length multiples of 8, length 8 to 32, or 0
for an empty beat with ``error``), and every word of the command's data and
metadata leaves exactly once.

The host may send a command in several pieces (descriptors), each an in-order
run of beats, in any order of pieces. A boundary between two pieces that falls
inside a word (at an offset that is 4 mod 8) leaves a dword that waits for
the other piece. The host keeps at most three such boundaries of one command
unjoined at a time. A beat is converted as two halves, bytes 0 to 15 and then
16 to 31. In each half the joins are made first, and then the half's
boundaries are counted: first the waiting last dword of a run that the half
does not continue, then the half's own dword that found no partner. A dword
that would be a fourth is discarded, and the words of the half in which it is
counted leave with ``error``, one beat for each kind, or one empty beat if
that half formed no word. A dword still waiting when the
command's ``last`` beat has been converted is discarded, and the command's
final ``buf_out`` beat carries ``error``.

The host may send the same kind in beats of any dword-aligned offset and
length. Data and metadata of a separate-buffer command count as separate
streams for the piece rule: a change of kind between two beats ends a piece.

Read commands (buffer to host)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer manager sends the data of a read command in order and in whole
words. In extended-LBA format with M > 0 it sends the metadata as 32-byte
lines (the last one shorter if the command ends inside it), each line in one
beat and right after the data beat that ends the first sector whose metadata
the line holds.
With M = 64 a sector's metadata is two lines, both sent right after the
sector's data. The aligner returns the interleaved host stream in host order:
each sector's data, then its metadata. Metadata staged from a line leaves in
the ``host_out`` beat that carries the end of its sector's data.

In separate-buffer format a read command's beats pass through with their kind
and offset, regrouped into beats of up to 32 bytes.

A metadata line that arrives anywhere but at its place, or a data beat that
starts sector *k*+1 before the metadata of sector *k* has arrived, breaks the
order: the command is discarded from that beat on (see Errors). When the new
sector starts in bytes 16 to 31 of that data beat, the words of its bytes 0 to
15 still leave.

Output order and packing
~~~~~~~~~~~~~~~~~~~~~~~~

Beats of one command leave in the order of their bytes' arrival. Beats of
different commands may interleave in any order, except that the commands of
one tag on one stream leave in the order in which they opened. A ``*_out``
beat carries adjacent words of one command and one kind, and the words of one
kind from one input beat leave in address order. ``last`` is set on exactly one
beat of each command, the final one, which may be an empty beat (length 0)
with ``error``. A beat with ``error`` is never merged with another, and it is
empty when the input that caused it formed no word. The offset and kind of an
empty beat carry no meaning.

Errors
~~~~~~

============================================  ==================================================
Case                                          Outcome
============================================  ==================================================
Namespace entry not VALID when the command     Every beat of the command is accepted and
opens                                          discarded. The ``last`` beat is answered by one
                                               empty output beat with ``error`` and ``last``.
A fourth unjoined boundary                     The dword is discarded; the words of the half in
                                               which it is counted leave with ``error`` (see
                                               Write commands).
Dwords still waiting after ``last``            Discarded; the final beat carries ``error``.
Broken read metadata order                     The command is discarded as Read commands says;
                                               its ``last`` is answered by an empty beat with
                                               ``error`` and ``last``.
One tag open on both streams                   As broken order, for that tag.
============================================  ==================================================

Each output beat with ``error`` is counted in the error counter of its stream.
From release 1.1 the tag of the first such beat after the counter was last
cleared is also captured, in BUF_ERROR_TAG or HOST_ERROR_TAG, so that firmware
can complete that command with an error status. A beat counts for both when it
is taken on the pins (``valid`` and ``ready`` high on one edge), and the tag
captured is the one that the beat carried on ``*_out_tag``.

Contention and order where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================================================  =======================================================
Case                                                  Outcome
====================================================  =======================================================
Back-to-back beats of one command                     Each beat sees the state left by every earlier beat of
                                                      its command, at any distance.
Beats of different commands in one slice              Independent; order between their output beats is free.
Two pieces of one command meeting on one edge-store   The join is made whichever piece arrives first.
bank
A table write to a namespace that a command uses      The command keeps the format it opened with. A command
                                                      opened after the write's B response uses the new entry;
                                                      one opened between the W transfer and the B response
                                                      may use either.
A table read on the edge of a write to its entry      The read returns the entry before the write.
A counter read and an error beat on one edge          The read returns the count before that edge.
A counter write (clear) and an error beat on one      The clear wins; that error is not counted.
edge
``host_in`` and ``buf_in`` beats of one tag           See Commands and tags.
``rst_n`` and ``axi_rst_n`` together                  As both alone; neither's minimum length changes.
====================================================  =======================================================

Traffic contract and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice converts one 16-byte slice beat a cycle, so the four sustain
64 bytes/ns (both streams at 32 bytes/ns) when the senders spread their
beats over the slices: at least eight open commands per direction, with
consecutive beats on different slices, or runs of up to 256 bytes of one
command followed by other slices' commands. One command alone is limited to
16 bytes/ns.

In extended-LBA format with 512-byte sectors and 8 or 16 bytes of metadata,
a sector takes 17 output beats in each direction for 16.25 or 16.5 input
beats, because an output beat carries words of one input beat and one kind.
Those two formats therefore stay below 64 bytes/ns. On the workload above,
with eight commands of eight sectors per direction and every namespace in
the one format, the rates are:

=========================  ====================================
Format                     ``host_in`` + ``buf_in`` (bytes/ns)
=========================  ====================================
extended-LBA 512 + 8       at least 60.5
extended-LBA 512 + 16      at least 61.0
every other format         64.00
=========================  ====================================

Latency
~~~~~~~

A word's latency is the number of ``clk`` edges from the edge that captures
the input beat holding the last byte that the word needs (for a metadata word
staged from a line, the data beat that ends its sector) to the edge at which
the output beat that carries it is taken. With no backpressure, no other
command and no earlier beat waiting in its slice, and no piece boundary inside
a word in the beats ahead of it, it is at most 13 and the same for every slice.

AXI4-Lite slave
---------------

32-bit data, 12-bit byte address, timed on ``axi_clk``. One write and one read
are handled at a time; AW and W may arrive in either order or together. The
response is OKAY (0) for a mapped address and SLVERR (2) otherwise; writes to
a read-only register are ignored with OKAY.

==================  =====  =====  ==============================
Signal              Width  Dir
==================  =====  =====  ==============================
``axi_awvalid``     1      in
``axi_awready``     1      out
``axi_awaddr``      12     in
``axi_wvalid``      1      in
``axi_wready``      1      out
``axi_wdata``       32     in
``axi_wstrb``       4      in     Byte 0 must be set to write.
``axi_bvalid``      1      out
``axi_bready``      1      in
``axi_bresp``       2      out
``axi_arvalid``     1      in
``axi_arready``     1      out
``axi_araddr``      12     in
``axi_rvalid``      1      out
``axi_rready``      1      in
``axi_rdata``       32     out
``axi_rresp``       2      out
==================  =====  =====  ==============================

Register map
~~~~~~~~~~~~

===============  ================  ======  ==========  ==================================================
Offset           Name              Access  Reset       Fields
===============  ================  ======  ==========  ==================================================
0x000            ID                RO      0x4D444102  [31:8] design identifier 0x4D4441, [7:0] version:
                                                       0x01 in release 1.0, 0x02 from release 1.1.
0x010            BUF_ERRORS        RW1C    0           Count of ``buf_out`` beats with ``error``. Any write
                                                       with ``wstrb[0]`` clears it. Wraps at 2^32.
0x014            HOST_ERRORS       RW1C    0           As BUF_ERRORS, for ``host_out``.
0x018            BUF_ERROR_TAG     RO      0           [7:0] TAG, [31] VALID, other bits read 0. The tag
                                                       of the first ``buf_out`` beat with ``error`` since
                                                       BUF_ERRORS was last cleared. TAG reads 0 while
                                                       VALID is 0. From release 1.1.
0x01C            HOST_ERROR_TAG    RO      0           As BUF_ERROR_TAG, for ``host_out`` and
                                                       HOST_ERRORS. From release 1.1.
0x100 + 4·n      FORMAT[n]         RW      0           [0] VALID, [1] LAYOUT, [2] SECTOR, [5:4] META;
(n = 0 to 31)                                          other bits read 0.
===============  ================  ======  ==========  ==================================================

The table, the counters and the error tag captures are in the core domain
and are cleared by ``rst_n`` only. In release 1.0, 0x018 and 0x01C are
unmapped and answer SLVERR to reads and writes. From release 1.1 they answer
OKAY, and a write to them is ignored like any write to a read-only register.

Error tag capture
~~~~~~~~~~~~~~~~~

Each output stream has one capture register. While its VALID is 0, the first
beat with ``error`` that is taken on the stream's pins sets VALID and stores
that beat's ``tag``. Later error beats are only counted. A write to the
stream's counter (BUF_ERRORS or HOST_ERRORS, with ``wstrb[0]`` set) clears the
count and the capture together, so that firmware reads the tag, completes the
command, and clears the counter to arm the capture again.

Edges are ``clk`` edges. The edge of a write is that of its last transfer, AW
or W, and the edge of a read is that of its AR transfer.

====================================================  =======================================================
Case                                                  Outcome
====================================================  =======================================================
An error beat taken while VALID is 0                  Captured: a read on any later edge returns VALID 1 and
                                                      its tag, until a clear or ``rst_n``.
An error beat taken while VALID is 1                  Counted, not captured; the first tag stays.
A read on the edge that takes the first error beat    The read returns VALID 0, the state before that edge, as
                                                      a counter read returns the count before it. A read on
                                                      any later edge, the next ``axi_clk`` edge included,
                                                      returns the capture, and agrees with a count read on
                                                      the same edge.
A clear and an error beat on one edge                 The clear wins, as for the counter: that beat is neither
                                                      counted nor captured, VALID is 0 after the clear, and
                                                      the next error beat is captured.
A read on the edge of a clear                         The read returns the count and capture before the clear;
                                                      a read on any later edge returns them cleared.
An error beat taken while the next beat is already    The tag captured is that of the beat taken with
waiting at the pins                                   ``error``, never that of the beat behind it.
Error beats on ``buf_out`` and ``host_out`` on one    Each stream's register captures its own beat's tag.
edge
A write to BUF_ERROR_TAG or HOST_ERROR_TAG            Ignored with OKAY; the capture is unchanged.
``rst_n`` alone, idle or in mid-traffic               Both captures read VALID 0 and TAG 0 after it, whatever
                                                      was captured before or during it. The first read
                                                      accepted after it returns VALID 0 unless an error beat
                                                      has been taken since the release.
``axi_rst_n`` alone, idle or in mid-traffic           The captures are untouched, and error beats taken
                                                      during it are captured as usual. The first read
                                                      accepted after it returns the capture.
Both resets together                                  As ``rst_n`` alone.
====================================================  =======================================================

Test
----

==================  =====  =====  =========================================================
Signal              Width  Dir    Description
==================  =====  =====  =========================================================
``scan_en``         1      in     Shift enable, 0 in function.
``test_mode``       1      in     Forces clock gates open and bypasses the reset
                                  synchronizers, 0 in function.
``scan_in``         24     in     Chain inputs: 0 to 15 in the slices (slice *s* has
                                  4*s* to 4*s*+3), 16 to 22 in the spine's ``clk`` domain,
                                  23 in the ``axi_clk`` domain.
``scan_out``        24     out    Chain outputs, in the same order.
==================  =====  =====  =========================================================

Scan mode (``shift``) runs both clocks at 10 ns. No chain mixes the two clocks.
