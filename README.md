# Matheson-MDA

Matheson-MDA is the metadata and interleaved-format data aligner in the host
transfer path of an SSD controller. It converts every command between the
host's sector formats (extended-LBA or separate-buffer, 512 or 4096 data bytes
with 0, 8, 16 or 64 metadata bytes) and the buffer manager's separate data and
metadata buffers, in both directions, at the line rate of a Gen6 x4 link. It is
built on ASAP7 at 1.0 GHz as a spine (`mda_top`) around four hardened slices
(`mda_slice`), each with a 64x64 tracker macro and four 256x64 edge-store banks.

![Routed top: the spine between the four slices, host pins south and buffer pins north (release 1.3, the layout of runs r34 and r35, drawn by make picture-top-routed from r34's)](doc/images/mda_top.png)

## Release 1.3

Release 1.3 repairs three faults of release 1.2 at its ports, with the same
ports, registers, port budgets and power targets (Matheson-MDA design review,
Faults at the ports in release 1.2):

- A tag reused on the other stream right after its last beat was taken as a
  conflict, and both commands were lost. The hub now keeps arrival order
  between the streams for each tag (Matheson-MDA plan, Order across the
  streams).
- A command whose first beat waited in the input skid behind a full queue
  took its format from the table as it left the skid. The format is now
  looked up in the cycle after the pins take the beat and kept with it.
- With the core reset's second synchronizer edge on an `axi_clk` edge, the
  AXI4-Lite slave could take a request on the edge that cleared it and never
  answer it. The slave now takes the spine's reset through an `axi_clk`
  register (Matheson-MDA interface, Clocks and resets).

Each has a testbench case that fails on release 1.2 (bench runs errors,
backpressure and resets). The slice's RTL and layout are release 1.2's; the
top is built anew from synthesis.

The throughput goal of 62.7 bytes/ns is now also measured with every
namespace in one format (`make format-rates`). Fourteen of the sixteen
formats reach 64.00 bytes/ns. Extended-LBA 512 + 8 and 512 + 16 reach 60.86
and 61.46 bytes/ns there, and the interface gives at least 60.5 and 61.0 for
any order of that workload's beats, because an output beat carries words of one input beat
and one kind, so a sector takes 17 output beats for 16.25 or 16.5 input beats
in each direction (Matheson-MDA interface, Traffic contract and throughput).
That miss stands in `signoff/pending` and in the targets table.

Release 1.3 is signed off by run r35, `make signoff THREADS=8
SIGNOFF_FLAGS=--release` from a clean checkout of commit 8ed7b04
(`runs/README.rst`, records r33 to r35). Its layouts are byte for byte those
of run r34 (commit c166516, the same code), whose top failed only its record
comparison before the record's wire length was renewed from this layout:

- mda_slice (r35): SIGNOFF PASS, release bars included, 29 checks (nothing
  pending, 25 of 25 recorded figures matched). Its layout is release 1.2's
  byte for byte: power 16.85 mW, setup +53.8 ps, hold +13.1 ps, IR drop
  0.272%.
- mda_top (r35): SIGNOFF PASS, release bars included, 30 checks (nothing
  pending, 26 of 26 recorded figures matched), judged on the slice's
  sign-off of the same run: power 114.21 mW with the four slices (goal at
  most 140.0), setup +27.6 ps, hold +10.8 ps, IR drop 0.93%, clock slew
  33.2 ps, port register skew 11.0 ps, lines 100% and branches 99.4%,
  mutants 90% and 100%, throughput 63.98 and 63.19 bytes/ns, latency 13
  cycles with spread 0. The top's sign-off took 1 h 56 min.
- Project checks of r35, all passed: the slice's placed, floorplan and scan
  shift checks (4 of 4 chains); the routed top's floorplan check (strips,
  channel 4.34 um, no SLVT, 24 chains with 42,668 spine flops), the bus plan
  (17 of 17), flat timing (func SS +38.0 ps, func FF +11.0 ps, shift SS
  +7,708.6 ps, shift FF +12.7 ps, and the paths between the two clocks), the
  top's scan shift (24 of 24 chains, no bit wrong, 95 minutes on four
  jobs), the four-state simulation (no unknown output in 617 cycles), the
  power breakdown and the format rates (14 of 16
  formats at 64.00 bytes/ns, the two known misses at 60.86 and 61.46 above
  their floors).

Excerpts: `runs/reports/r35_mda_slice_signoff.txt`,
`runs/reports/r35_mda_top_signoff.txt`, `runs/reports/r35_flat_timing.rpt`,
`runs/reports/r35_power_breakdown_top.txt`,
`runs/reports/r35_scan_shift_top.txt` and
`runs/reports/r35_format_rates.txt`.

What is closed: the three faults, each with a testbench case that fails on
release 1.2 and passes now; the sign-off of both levels with the release
bars, and flat timing on the release layout; latency (13 cycles, spread 0)
and both throughput goals of the workload (63.98 and 63.19 bytes/ns); the
skew allowed between the `clk` and `axi_clk` pins at SS and FF
(Matheson-MDA integration notes, Clocks); the top's static drop, down from
2.05% in release 1.2 to 0.93% with the edge rows kept free.

What is open:

- Extended-LBA 512 + 8 and 512 + 16 convert at 60.86 and 61.46 bytes/ns on
  the traffic contract's workload with every namespace in that format, below
  the goal of 62.7 (rows `format-rates:ext512+8` and `format-rates:ext512+16`
  of `signoff/pending`, and the targets table). An output beat carries words
  of one input beat and one kind, so those sectors take 17 output beats for
  16.25 or 16.5 input beats, and no packing within that rule reaches the
  goal. The other 14 formats reach 64.00.
- A write taken on the `axi_clk` edge at which the readies fall in a core
  reset is answered, but the core is cleared on that edge, so the write
  changes no register. The interface states it; a master that must know
  whether a write landed reads the register back after the reset.
- The top's rows of `runs/signoff.csv` are r33's, except the wire length,
  renewed from the release layout (commit befd3bf), and the four figures of
  the constraint audit (timed and excepted endpoints, exceptions, maximum
  delays), which r33 did not write when that session timed out, and which
  stay r31's. r35 compared all of them within the 2% bar.
- A tag reused on the other stream while the previous command's beats still
  wait behind a stalled output stalls the reusing input stream as long as
  that output is stalled, whatever the tags of the beats behind it
  (Matheson-MDA interface, Commands and tags). The wait is kept because a
  slice holds one tracker entry for each tag.
- The hub's wait for older beats of a tag on the other stream is covered by
  bench cases and an assertion, not by a model. Its freedom from deadlock
  rests on the plan's argument that every beat waits only for beats that
  arrived before it (Matheson-MDA plan, Order across the streams).
- The project's own equivalence run at the top was not run on releases 1.2
  and 1.3; the top rests on the sign-off's equiv and rtl checks, which
  passed.
- The surviving mutants are release 1.0's: the top's 1, 4 and 22 and the
  slice's 5, 6, 8, 19, 97 and 100 (Matheson-MDA design review, Surviving
  mutants). Cases P5 and G2 of the design review are still not shown by the
  testbench.
- The pipeline model with the access skips takes 246 to 281 s on 8 threads,
  near its five-minute limit in `make model`.
- The top's scan shift bench needs about 8 GB for each of its largest C++
  units, even built without optimization; `make scan-shift-top` builds it
  on four jobs (`SCAN_JOBS`), which fits in the machine's 48 GB beside
  nothing else heavy, and took 95 minutes in r35.

## Release 1.2

Release 1.2 has the function of release 1.1 (the same ports, registers, ID
version and port budgets) at less power. Each memory's clock is gated by the
enable it samples, the tracker skips the reads and writes that its bypass
makes useless, and registers that nothing reads in a cycle are no longer
loaded in it (Matheson-MDA plan, Memory clocks). Release 1.1's error tag
captures are part of the RTL, and both levels are built from synthesis with
the flow of release 1.0. The slice outline, the slice's pins and abstract,
the top's floorplan rules and pin order and the bus plan stay, and the bus
plan now lists the
three register groups that run along the spine (the CSR's event and tag
lines from each launch strip and the format table).

Release 1.2 is commit 403ebcc. Its release run, r32, is `make signoff
THREADS=8 SIGNOFF_FLAGS=--release` from a clean checkout of that commit
(`runs/README.rst`, records r30 to r32), which rebuilt both levels from
synthesis to GDS byte for byte as run r31 had built them on the working
tree. Commits after it change only the records and the documents.

- mda_slice (r32): SIGNOFF PASS, release bars included, 29 checks (nothing
  pending, 25 of 25 recorded figures matched r31's). Power 16.85 mW (goal at
  most 24.0), setup +53.8 ps, hold +13.1 ps, IR drop 0.272%, clock slew
  33.1 ps at TT, lines and branches 100%, mutants 86.7% and 90%.
- mda_top (r32): SIGNOFF PASS, release bars included, 30 checks (nothing
  pending, 26 of 26 recorded figures matched), judged on the slice's
  sign-off of the same run. Power 114.76 mW with the four slices (goal at
  most 140.0), setup +39.1 ps, hold +10.4 ps, IR drop 2.05%, clock slew
  32.6 ps, port register skew 9.5 ps, lines 100% and branches 99.4%,
  mutants 90% and 100%.
- Project checks of r32: the floorplan checks of both levels (strips,
  channel 4.34 um, no SLVT, 24 chains with 42,640 spine flops), the bus plan
  (17 of 17), flat timing (func SS +53.1 ps, func FF +9.8 ps, shift SS
  +7,720.1 ps, shift FF +9.8 ps) and the slice's scan shift (4 of 4 chains)
  passed. The top's scan shift through its 24 chains had not ended when the
  session stopped: its bench's C++ build was still compiling two units
  after 67 minutes that took 7 in release 1.1's run, and the four-state
  simulation and the power breakdown, which `make signoff` runs after it,
  did not run in r32. So `make signoff` did not end, and release 1.2 is not
  signed off by it, although both levels gave SIGNOFF PASS with the release
  bars. The four-state simulation passed on the same RTL on the working
  tree, and r31's power breakdown is of the same layouts.

Excerpts: `runs/reports/r32_mda_slice_signoff.txt`,
`runs/reports/r32_mda_top_signoff.txt`, `runs/reports/r32_flat_timing.rpt`,
and run r31's power breakdowns, `runs/reports/r31_power_breakdown_slice.txt`
and `_top.txt` (power by group, unit and memory clock pin, the same figures).

What is closed: the power targets at both levels (slice
16.85 mW against 24.0, top 114.76 mW against 140.0) with every target of
releases 1.0 and 1.1 held, on the locked testbench (the power of each change
against its expectation in records r30 and r31); the memory
clock gates and the access skips, reviewed (Matheson-MDA design review,
Review of the memory clock gates, Review of the access skips and data gates)
and model-checked (Matheson-MDA plan, Models); the hand-off views of both
levels.

What is open:

- The top's scan shift through its 24 chains in the release run, and the
  four-state simulation and power breakdown behind it (above). The chains
  were traced (24 chains, 42,640 spine flops, as planned) but not shifted
  on release 1.2's top. The next step is `make scan-shift-top` on the
  release layout, then `make xcheck-top power-breakdown`, or a whole `make
  signoff` from a clean checkout of 403ebcc.
- The top's three surviving mutants are release 1.0's (1, 4 and 22) and the
  slice's six are release 1.0's (renumbered 5, 6, 8, 19, 97 and 100 in this
  draw), each argued equivalent at the ports (Matheson-MDA design review,
  Surviving mutants). No survivor lies in the new enables.
- The testbench is locked, so two cases that review found it cannot show
  stay unshown: that the slice's word slots 2 and 3 hold while their valid
  is low (a mutant loading them on every beat would survive if drawn, P5),
  and a same-edge read and write of one tracker entry with the two gated
  clocks apart in timing (G2), which the design never makes. Each needs a
  testbench change, which was not made.
- The top's worst static drop moved from the slices (9.1 mV, 1.30%, in
  release 1.1) to hold buffers in the bottom row of the south strip
  (14.3 mV, 2.05%), still within the top's 2.5%.
- The project's own equivalence run at the top was not run on release 1.2;
  it was inconclusive on both earlier releases (run r29). The top rests on
  the sign-off's equiv and rtl checks, which passed.
- The pipeline model with the access skips takes 246 to 281 s on 8 threads,
  near its five-minute limit in `make model`.
- The top's outline is 263.52 x 326.16 um, one 0.432 um step narrower than
  release 1.1's, because the floorplan sizes the spine from its synthesized
  cells (72,961 against 73,312). The slice outline, its pins and abstract
  and the top's pin order and bus plan are as before.
- `make signoff` takes about three hours, because the top's sign-off and the
  build of its scan shift bench each need much of the machine's memory and
  run in turn.

## Release 1.1

Release 1.1 adds two registers, BUF_ERROR_TAG (0x018) and HOST_ERROR_TAG
(0x01C), that capture the tag of the first output beat with `error` on each
stream since its error counter was cleared, and sets the ID register's
version to 0x02 (Matheson-MDA interface, Error tag capture). Release 1.0 is
handed off, so the change is a functional ECO on its routed top, at level
`mda_top_eco1`: the frozen RTL and bench are patched in a copy
(`eco/eco1/` of that release's commit), and a script adds the patch to the
routed release database (`flow/eco1/` there, now `flow/eco`; Matheson-MDA
plan, Release 1.1 ECO). The slice does not
change, and the ports, pins, outline and abstract are release 1.0's.

![ECO'd top with the 276 cells that the ECO added in green: the capture logic beside the CSR in the south, and the buffered tag of the buffer stream running up the spine from the north strip (run r27, drawn by make picture-eco1; r28's layout is the same byte for byte)](doc/images/mda_top_eco1.png)

Release 1.1 is commit 2ae7f5a. It was signed off by run r28:
`make signoff THREADS=8 SIGNOFF_FLAGS=--release` from a clean checkout of
that commit, which rebuilt every level from synthesis to GDS (release 1.0's
slice and top, and the ECO on the rebuilt release top) and their views, ran
the sign-off command with its release bars on the slice, the release top and
the ECO'd top in turn, and then the project's checks on the slice and the
ECO'd top (`runs/README.rst`, records r26 to r28). Commits after it change
only the records, the documents and a comment in the Makefile.

- mda_top_eco1: SIGNOFF PASS, 31 checks, release bars included (nothing
  pending, 26 of 26 figures matched r27's record), judged on the slice's
  sign-off of the same run. The [frozen] table held against the release 1.0
  layout: ports, pins, pin order, outline, the place of every start cell,
  the clock tree and the supply layers V7 to M9, with the 69 removed cells
  and 34 added flops listed as exceptions. The ECO's own targets were met:
  276 cells added (at most 320), 69 removed (at most 80), none moved or
  resized, 705 nets rerouted (at most 800), setup +32.5 ps (at least 20),
  hold +10.7 ps (at least 8).
- mda_slice: SIGNOFF PASS, 29 checks, release bars included (25 of 25
  figures matched); the slice is release 1.0's.
- mda_top (release 1.0's top, the ECO's start): SIGNOFF PASS, 30 checks,
  release bars included (26 of 26 figures matched); its layout equals r25's
  byte for byte, and the ECO'd top's equals r27's.
- Project checks: the slice's placed, floorplan and scan shift checks; on the
  ECO'd top the floorplan and strips, bus plan 14 of 14, flat timing (func
  SS +41.0 ps, func FF +10.8 ps, shift SS +7,693.3 ps, shift FF +12.7 ps),
  scan shift through all 24 chains (no bit wrong), and the four-state
  simulation of the patched RTL (no unknown output in 617 cycles). `make
  views` wrote the ECO'd top's views, whose LEF equals release 1.0's. `make
  signoff` ended with exit 0 after 236 minutes.

Excerpts: `runs/reports/r28_mda_slice_signoff.txt`,
`runs/reports/r28_mda_top_signoff.txt`,
`runs/reports/r28_mda_top_eco1_signoff.txt`,
`runs/reports/r28_flat_timing_eco1.rpt`,
`runs/reports/r28_scan_shift_eco1.txt` and
`runs/reports/r28_bench_capture_eco1.txt` (the bench's capture cases).

What is closed: the function, specified, reviewed (Matheson-MDA design
review, Review of the error tag capture) and tested by the bench in every
case of the specification's capture table; the ECO on the routed release
database, signed off with the same locked limits and the release bars from a
clean checkout; throughput (63.98 and 63.19 bytes/ns) and latency (13
cycles, spread 0) as in release 1.0; the ECO'd top's hand-off views, whose
LEF and pins equal release 1.0's.

What is open:

- The worst clock-pin slew at TT rose from 33.8 ps to 49.4 ps (limit 60),
  at the clock pin of a new capture flop (`u_csr.host_capture_tag[7]`), on
  a leaf that took new flops and was rerouted. It passes, with less in hand
  than release 1.0.
- The three surviving mutants of the top are those of release 1.0 (1, 4
  and 22), argued equivalent in the design review; none lies in the new
  logic.
- The project's own equivalence run (the equivalence checker, `tools/`) on
  the ECO'd netlist ended inconclusive; the sign-off's equiv and rtl checks
  passed. Run r29 found the same on release 1.0's placed netlist, with the
  same suspects (the CSR's AXI write handshake flops), so the ECO did not
  bring it; two more jobs on the ECO'd netlist, with the resets named, also
  ended inconclusive (`tools/README.rst`, Equivalence at the top).
- The sign-offs of the two tops run in turn, not side by side: each used 30
  to 37 GB of the machine's 47 GB in r28, so `make signoff` takes about
  four hours (236 minutes in r28).

## Release 1.0

Release 1.0 is commit 47497c0. It was signed off by run r25:
`make signoff THREADS=8 SIGNOFF_FLAGS=--release` from a clean checkout of
that commit, which rebuilt both levels from synthesis to GDS and their views,
ran the sign-off command with its release bars at both levels, and then the
project's own checks. Later commits leave its RTL, bench, constraints and
layout scripts as they are: they add a make target that draws the layout
picture, release 1.1's ECO beside the release (its patches, scripts and
configuration), the records and the documents, and `make signoff` now runs
the project's checks on the ECO'd top in place of the release top's (make
targets `check-top`, `flat-timing`, `scan-shift-top` and `xcheck-top` still
run them). Run r28 rebuilt release 1.0 from release 1.1's commit byte for
byte and signed both levels off again with the release bars.

- mda_slice: SIGNOFF PASS, 29 checks, release bars included (nothing
  pending, the record of `runs/signoff.csv` matched in 25 of 25 figures).
- mda_top: SIGNOFF PASS, 30 checks, release bars included (nothing pending,
  26 of 26 recorded figures matched), judged on the slice's report of the
  same run.
- Project checks of `make signoff`, all on the r25 layouts: placed and
  floorplan checks of both levels, the bus plan (14 of 14 buses), flat
  timing in both modes (func SS +40.6 ps, func FF +10.8 ps, shift SS
  +7,692.9 ps, shift FF +12.5 ps), scan shift through the slice's 4 chains
  and the top's 24 chains (42,606 spine flops and the slices' 3,200 each;
  no bit wrong), and the four-state simulation after reset (no unknown
  output in 617 cycles). `make signoff` ended with exit 0 after 191 minutes.

The layouts of r25 came out with the same figures as run r24, so the
documents' figures hold for the release. Excerpts: `runs/reports/r25_mda_slice_signoff.txt`,
`runs/reports/r25_mda_top_signoff.txt` and `runs/reports/flat_timing.rpt`.

What is closed: both levels signed off from a clean checkout, and timed
flat across both levels, with the latency bound (13 cycles, spread 0) held for all four slices and line rate
(62.7 bytes/ns) met on the beat-interleaved workload and on 256-byte runs of
one command; hand-off views of both levels (`make views`); the slice's and
the top's port budgets, the bus plan and the integration notes.

What is open, and was released with it:

- Nine mutants of the sign-off's draws survive, three at the top (1, 4, 22)
  and six in the slice (4, 5, 7, 18, 97, 100), and each is argued equivalent
  at the ports on traffic that the specification allows (Matheson-MDA design
  review, Surviving mutants). The bars (85% and 70%) are met.
- The bench's odd-dword case no longer tells the old wide-credit rule from
  the fixed one at today's credits (design review, Q1).
- The slice's input hold waits for its input skid to empty, which is more
  than the posted-write buffers need (about 50 cycles in the bypass run). It
  was never high over the measured 256-byte workload, so the slice was left
  as signed off.
- The project's own equivalence run at the top (`make equiv-top`, on the
  placed netlist) has never passed: in run r29, after the release, it ended
  inconclusive (`tools/README.rst`, Equivalence at the top). It is not part
  of `make test` or `make signoff`; the top rests on the sign-off's equiv and
  rtl checks, which passed.
- The checks' own limits, listed below under What the checks left out
  (sampled DRC windows, no LVS deck in the kit, typical-only memory timing).

## Rebuilding releases

No tag is in the repository, so each release is named by its commit, and it
is rebuilt from a checkout of that commit with its own `make signoff`:

| Release | Commit | Signed off by | What its `make signoff` builds |
|---|---|---|---|
| 1.0 | 47497c0 | run r25 | slice and top from synthesis to GDS, their views, the sign-off of both levels and the project's checks |
| 1.1 | 2ae7f5a | run r28 | release 1.0's slice and top, then the ECO (level `mda_top_eco1`) on the routed release top, with the ECO's own sign-off |
| 1.2 | 403ebcc | run r32 | slice and top from synthesis to GDS, their views, the sign-off of both levels and the project's checks |
| 1.3 | 8ed7b04 | run r35 | slice and top from synthesis to GDS, their views, the sign-off of both levels and the project's checks |

The layouts of those commits rebuild byte for byte (r28 rebuilt release 1.0
from release 1.1's commit, r32 rebuilt r31's and r35 rebuilt r34's). The locked files are now the
two limits files alone, which those commits hold unchanged, so `signoff lock`
passes on commits 47497c0, 403ebcc and 8ed7b04. Release 1.3 was built from synthesis and needs no ECO. The generic
ECO flow (`eco/README.rst`, `flow/eco`, `tools/eco.mk`) stays in the tree
outside `make signoff` and CI: release 1.1's ECO runs at commit 2ae7f5a, and
the next ECO starts from this commit's routed top.

## Design history

The RTL was reopened after run r17, because the workload of 256-byte runs of
one command, which is how PCIe payloads arrive, converted at 21.31 bytes/ns,
a third of line rate. The hub's queues now hold eight beats a slice and
direction, the merger has nine join credits and six wide credits a slice and
direction, and each pair of halves takes one wide credit (Matheson-MDA plan,
Queues and Merger and credits; design review, R15 and Q1 to Q5). The second
RTL freeze is commit 6c3d578, whose `rtl/` releases 1.0 and 1.1 keep (release
1.1 patches a copy). Release 1.2 changed `rtl/` in commits 29226e3, 4d64815,
1ce5241 and be848a9, and release 1.3 in 868edc4 and 58d9802.

## Targets and results

The release 1.3 column is from run r35, the release run (`make signoff`
from a clean checkout of commit 8ed7b04).
The release 1.2 column is from run r32, the release run (`make signoff`
from a clean checkout of commit 403ebcc, whose figures equal those of run
r31 on the working tree); the release 1.1 column from run r28 and the release
1.0 column from run r25, the release runs (`make signoff` from clean
checkouts of commits 2ae7f5a and 47497c0), unless a row names another run. The last column names the check or script that measured it.
`runs/README.rst` has the table of runs and a record of each,
`runs/signoff.csv` the sign-off's figures and `runs/reports/` excerpts of the
reports.

| Target | Specification | Release 1.3 (r35) | Release 1.2 (r32) | Release 1.1 (r28) | Release 1.0 (r25) | Measured by |
|---|---|---|---|---|---|---|
| Power, workload at 1.0 GHz | slice at most 24.0 mW, top at most 140.0 mW (release 1.2's goals) | slice 16.85 mW, top 114.21 mW | slice 16.85 mW, top 114.76 mW | top 175.3 mW | slice 31.9 mW, top 175.2 mW (the four slices included) | sign-off power, goals |
| Throughput, beat-interleaved workload | at least 62.7 bytes/ns | 63.98 | 63.98 | 63.98 | 63.98 | bench workload |
| Throughput, 256-byte runs of one command | at least 62.7 bytes/ns | 63.19 | 63.19 | 63.19 | 63.19 (21.31 in r17) | bench workload |
| Throughput, every namespace in one format: 14 of the 16 formats | at least 62.7 bytes/ns | 64.00 | not measured | not measured | not measured | format-rates |
| Throughput, every namespace in extended-LBA 512 + 8 | at least 62.7 bytes/ns | 60.86, below the goal (pending) | not measured | not measured | not measured | format-rates |
| Throughput, every namespace in extended-LBA 512 + 16 | at least 62.7 bytes/ns | 61.46, below the goal (pending) | not measured | not measured | not measured | format-rates |
| Latency, host pin to buffer pin and back | at most 13 cycles | 13 | 13 | 13 | 13 | bench latency |
| Latency spread between slices | 0 | 0 | 0 | 0 | 0 | bench latency |
| Setup slack, SS, func | at least 0 | slice +53.8 ps, top +27.6 ps, flat +38.0 ps | slice +53.8 ps, top +39.1 ps, flat +53.1 ps | top +32.5 ps, flat +41.0 ps | slice +55.6 ps, top +32.2 ps, flat +40.6 ps | sign-off slack, flat timing (`runs/reports/r32_flat_timing.rpt`, `runs/reports/r28_flat_timing_eco1.rpt`, `runs/reports/flat_timing.rpt`) |
| Hold slack, FF, func | at least 0 | slice +13.1 ps, top +10.8 ps, flat +11.0 ps | slice +13.1 ps, top +10.4 ps, flat +9.8 ps | top +10.7 ps, flat +10.8 ps | slice +12.8 ps, top +10.7 ps, flat +10.8 ps | sign-off slack, flat timing |
| Skew allowed between the clk and axi_clk pins | given in the integration notes | SS: axi_clk up to 57.2 ps late or 109.2 ps early; FF: 20.4 ps late or 39.6 ps early | not given | not given | not given | flat timing |
| Clock slew at TT | at most 60 ps | slice 33.1 ps, top 33.2 ps | slice 33.1 ps, top 32.6 ps | top 49.4 ps | slice 33.3 ps, top 33.8 ps | sign-off clocks |
| Port register skew from the mean | 5% of the period (50 ps on clk) | slice 21.9 ps, top 11.0 ps | slice 21.9 ps, top 9.5 ps | top 12.7 ps | slice 19.2 ps, top 13.0 ps | sign-off clocks |
| Static IR drop, worst rail | 0.5% slice, 2.5% top (3% in all) | 0.272%, 0.93% | 0.272%, 2.05% | top 1.30% | 0.465%, 1.30% (2.57% in r23) | sign-off ir |
| DRC, LVS | clean | clean at both levels (sampled windows) | clean at both levels (sampled windows) | clean (sampled windows) | clean at both levels (sampled windows) | sign-off drc, lvs |
| Slice outline | 11,000 to 11,700 um², about 1:2, 48% | as before | 73.9 x 151.2 um, as before | unchanged | 73.9 x 151.2 um (11,169 um²), 2.05, 47.8% at placement | sign-off goals, check-slice |
| Slice cells | 26,000 planned, 39,000 allowed | 13,165 | 13,165 | unchanged | 13,156 | sign-off size |
| Top cells (spine) | 80,000 planned, 120,000 allowed | 74,102 | 72,961 | 73,312 synthesized | 73,194 | sign-off size |
| ECO cells added, removed, moved, resized | at most 320, 80, 0, 0 (release 1.1's targets) | n/a | n/a | 276, 69, 0, 0 | n/a | sign-off frozen, goals |
| ECO nets rerouted | at most 800 (release 1.1's target) | n/a | n/a | 705 | n/a | sign-off frozen, goals |
| SLVT share | at most 28% | 0% at both levels | 0% at both levels | 0% | 0% at both levels | check-slice, check-top-final |
| Channel between slices | at most 10 um | 4.34 um | 4.34 um | 4.34 um | 4.34 um | check-top-final |
| Spine buses | as planned | 17 of 17 pass | 17 of 17 pass (3 register groups added) | 14 of 14 pass | 14 of 14 pass | check-bus-plan |
| Lines and branches covered | at least 90% | top 100%, 99.4%; slice 100%, 100% | top 100%, 99.4%; slice 100%, 100% | top 100%, 99.7% | top 100%, 99.7%; slice 100%, 100% | sign-off coverage |
| Mutants caught, all and control | 85% of 30, 70% of 20 | top 90%, 100%; slice 86.7%, 90% | top 90%, 100%; slice 86.7%, 90% | top 90%, 100% | top 90%, 100%; slice 86.7%, 90% | sign-off mutants |
| Scan chains shifted | every chain | 4 of 4 in the slice, 24 of 24 in the top | 4 of 4 in the slice; the top's 24 traced, shift not finished (r32) | 24 of 24 in the top | 4 of 4 in the slice, 24 of 24 in the top | scan-shift-slice, scan-shift-top |
| Control outputs known after reset | every one | no unknown in 617 cycles | no unknown in 617 cycles | no unknown in 617 cycles | no unknown in 617 cycles | xcheck-top |

## What the checks left out

The sign-off notes these limits of its checks, and they stand as written:

- DRC runs on a random draw of windows, 36 of the slice's 128 and 179 of
  the top's 891. Markers in rules that stock blocks also break are not
  judged. On the release layouts, four more draws of the slice and two more of
  the top (`signoff run --only drc --seed` 2 to 5 and 2 to 3) passed as
  well, and two more of the ECO'd top (seeds 2 and 3, after run r28). The draws overlap, and none covered the whole die.
- The kit has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, no device was extracted, and the top traced the slices only to their
  pins.
- The memories' timing views are typical only, so paths through them are
  estimates, and their power is what their Liberty states.
- The slice's netlist-to-RTL comparison is not a full proof: 44 of its 10,368
  compare points (the divider's estimate registers) rest on 20,000 random
  cycles (41 of 10,362 in release 1.0). Equivalence and the RTL comparison were run with scan_en and
  test_mode at 0 only; the scan paths are covered by the scan shift
  simulation instead.
- Power comes from a zero-delay simulation of the workload, so glitch power
  is left out, and the top counts each slice at its own run's figure (16.85
  mW in r31). The memories' power is what their Liberty and the
  specification's fixed figures state, so the saving of the memory clock
  gates rests on the Liberty's clock-pin energy.
- The reset synchronizers' inputs are timed by set_max_delay alone.

## Using the repository

The test command, which CI runs, is

    make test

It runs the reference model's tests, the testbench and mutants through the
sign-off command at both levels, the format rates, the slice's flow through placement with its
checks, equivalence and early sign-off, and the top's synthesis and early
sign-off. Other targets:

| Target | What it does |
|---|---|
| `make bench` | testbench at both levels |
| `make place-slice`, `make place-top` | synthesis to placement repair |
| `make gds-slice`, `make gds-top` | clock tree, routing, fill and GDS |
| `make views` | hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode) |
| `make flat-timing` | flat timing of the top with its four slices, SS and FF, both modes |
| `make check-slice`, `make check-top`, `make check-top-final`, `make check-bus-plan` | floorplan, SLVT, channel, scan and bus plan targets, on the placed layouts and on the routed top |
| `make scan-shift-slice`, `make scan-shift-top`, `make xcheck-top` | scan shift through every chain, four-state simulation after reset |
| `make checks-top` | the routed top's floorplan check, bus plan, flat timing, scan shift and four-state simulation |
| `make power-breakdown` | power by group, unit and memory clock pin from the sign-off's power check |
| `make format-rates` | the traffic contract's workload with every namespace in each of the 16 table formats, on the simulator (about a minute; the known misses are listed in `tools/bench.mk` and `signoff/pending`) |
| `make eco-src`, `make gds-eco`, ... with `ECO=NAME` | a functional ECO on the routed top (`eco/README.rst`) |
| `make model` | the Murphi models of the edge store and the tracker pipeline (outside CI) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on the slice and then the top, then the project's checks and the power breakdown (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |

The project needs the installed `signoff` command (the sign-off), Verilator,
OpenROAD, OpenSTA, KLayout, rumur (for `make model`) and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, which
says which tool runs each step. Build results go to `build/`. A whole
`make signoff` took 236 minutes on 8 cores in run r28: the layout flow of
every level and the views 10 minutes, the slice's sign-off 14, the release
top's 58, the ECO'd top's 53, and the project's checks 100, of which the
ECO'd top's scan shift simulation took 91 (85 of them building its bench in
Verilator, with about 20 GB of memory). The sign-offs run in turn: the
top's sign-off reads the slice's, and each top's used 30 to 37 GB of the
machine's 47 GB.

## Documents

- `doc/plan.rst`: the specification of the design, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and what is seen at them
- `doc/design_review.rst`: faults found in review and later, the tests that cover them, and the surviving mutants
- `doc/integration.rst`: notes for chip integration
- `doc/bus_plan.rst`: the spine's buses and their check
- `runs/README.rst`: the runs and their records
