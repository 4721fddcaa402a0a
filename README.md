# Matheson-MDA

Matheson-MDA is the metadata and interleaved-format data aligner in the host
transfer path of an SSD controller. It converts every command between the
host's sector formats (extended-LBA or separate-buffer, 512 or 4096 data bytes
with 0, 8, 16 or 64 metadata bytes) and the buffer manager's separate data and
metadata buffers, in both directions, at the line rate of a Gen6 x4 link. It is
built on ASAP7 at 1.0 GHz as a spine (`mda_top`) around four hardened slices
(`mda_slice`), each with a 64x64 tracker macro and four 256x64 edge-store banks.

![Routed top: the spine between the four slices, host pins south and buffer pins north (run r25, drawn by make picture-top-routed)](doc/images/mda_top.png)

## Release 1.0

Release 1.0 is commit 47497c0 (tag `v1.0`). It was signed off by run r25:
`make signoff THREADS=8 SIGNOFF_FLAGS=--release` from a clean checkout of
that commit, which rebuilt both levels from synthesis to GDS and their views,
ran the sign-off command with its release bars at both levels, and then the
project's own checks. Commits after it change only the records, the
documents and a make target that draws the layout picture.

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
- The checks' own limits, listed below under What the checks left out
  (sampled DRC windows, no LVS deck in the kit, typical-only memory timing).

## Design history

The RTL was reopened after run r17, because the workload of 256-byte runs of
one command, which is how PCIe payloads arrive, converted at 21.31 bytes/ns,
a third of line rate. The hub's queues now hold eight beats a slice and
direction, the merger has nine join credits and six wide credits a slice and
direction, and each pair of halves takes one wide credit (Matheson-MDA plan,
Queues and Merger and credits; design review, R15 and Q1 to Q5). The second
RTL freeze is commit 6c3d578, the last change to `rtl/`. Later commits change
the testbench, the flow, the documents and the records, and never the RTL.

## Targets and results

Every figure is from run r25, the release run (`make signoff` from a clean
checkout of commit 47497c0), unless the row names another run. The last
column names the check or script that measured it. `runs/README.rst` has the table
of runs and a record of each, `runs/signoff.csv` the sign-off's figures and
`runs/reports/` excerpts of the reports.

| Target | Specification | Measured | Measured by |
|---|---|---|---|
| Throughput, beat-interleaved workload | at least 62.7 bytes/ns | 63.98 | bench workload |
| Throughput, 256-byte runs of one command | at least 62.7 bytes/ns | 63.19 (21.31 in r17) | bench workload |
| Latency, host pin to buffer pin and back | at most 13 cycles | 13 | bench latency |
| Latency spread between slices | 0 | 0 | bench latency |
| Setup slack, SS, func | at least 0 | slice +55.6 ps, top +32.2 ps, flat +40.6 ps | sign-off slack, flat timing (`runs/reports/flat_timing.rpt`) |
| Hold slack, FF, func | at least 0 | slice +12.8 ps, top +10.7 ps, flat +10.8 ps | sign-off slack, flat timing (`runs/reports/flat_timing.rpt`) |
| Clock slew at TT | at most 60 ps | slice 33.3 ps, top 33.8 ps | sign-off clocks |
| Port register skew from the mean | 5% of the period (50 ps on clk) | slice 19.2 ps, top 13.0 ps | sign-off clocks |
| Static IR drop, worst rail | 0.5% slice, 2.5% top (3% in all) | 0.465%, 1.30% (2.57% in r23) | sign-off ir |
| Power, workload at 1.0 GHz | recorded | slice 31.9 mW, top 175.2 mW (the four slices included) | sign-off power |
| DRC, LVS | clean | clean at both levels (sampled windows) | sign-off drc, lvs |
| Slice outline | 11,000 to 11,700 um², about 1:2, 48% | 73.9 x 151.2 um (11,169 um²), 2.05, 47.8% at placement | sign-off goals, check-slice |
| Slice cells | 26,000 planned, 39,000 allowed | 13,156 | sign-off size |
| Top cells (spine) | 80,000 planned, 120,000 allowed | 73,194 | sign-off size |
| SLVT share | at most 28% | 0% at both levels | check-slice, check-top |
| Channel between slices | at most 10 um | 4.34 um | check-top |
| Spine buses | as planned | 14 of 14 pass | check-bus-plan |
| Lines and branches covered | at least 90% | top 100%, 99.7%; slice 100%, 100% | sign-off coverage |
| Mutants caught, all and control | 85% of 30, 70% of 20 | top 90%, 100%; slice 86.7%, 90% | sign-off mutants |
| Scan chains shifted | every chain | 4 of 4 in the slice, 24 of 24 in the top | scan-shift-top, scan-shift-slice |
| Control outputs known after reset | every one | no unknown in 617 cycles | xcheck-top |

## What the checks left out

The sign-off notes these limits of its checks, and they stand as written:

- DRC runs on a random draw of windows, 36 of the slice's 128 and 179 of
  the top's 891. Markers in rules that stock blocks also break are not
  judged. On the release layouts, four more draws of the slice and two more of
  the top (`signoff run --only drc --seed` 2 to 5 and 2 to 3) passed as
  well. The draws overlap, and none covered the whole die.
- The kit has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, no device was extracted, and the top traced the slices only to their
  pins.
- The memories' timing views are typical only, so paths through them are
  estimates, and their power is what their Liberty states.
- The slice's netlist-to-RTL comparison is not a full proof: 41 of its 10,362
  compare points (the divider's estimate registers) rest on 20,000 random
  cycles. Equivalence and the RTL comparison were run with scan_en and
  test_mode at 0 only; the scan paths are covered by the scan shift
  simulation instead.
- Power comes from a zero-delay simulation of the workload, so glitch power
  is left out, and the top counts each slice at its own run's 31.9 mW.
- The reset synchronizers' inputs are timed by set_max_delay alone.

## Using the repository

The test command, which CI runs, is

    make test

It runs the reference model's tests, the testbench and mutants through the
sign-off command at both levels, the slice's flow through placement with its
checks, equivalence and early sign-off, and the top's synthesis and early
sign-off. Other targets:

| Target | What it does |
|---|---|
| `make bench` | testbench at both levels |
| `make place-slice`, `make place-top` | synthesis to placement repair |
| `make gds-slice`, `make gds-top` | clock tree, routing, fill and GDS |
| `make views` | hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode) |
| `make flat-timing` | flat timing of the top with its four slices, SS and FF, both modes |
| `make check-slice`, `make check-top`, `make check-bus-plan` | floorplan, SLVT, channel, scan and bus plan targets |
| `make scan-shift-slice`, `make scan-shift-top`, `make xcheck-top` | scan shift through every chain, four-state simulation after reset |
| `make model` | the Murphi models of the edge store and the tracker pipeline (outside CI) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at both levels, then the checks above (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |

The project needs the installed `signoff` command (the sign-off), Verilator,
OpenROAD, OpenSTA, KLayout, rumur (for `make model`) and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, which
says which tool runs each step. Build results go to `build/`. A whole
`make signoff` took 191 minutes on 8 cores in run r25: the layout
flow of both levels and their views, the slice's sign-off (12 minutes), the
top's (58 minutes), and the project's checks, of which the top's scan shift
simulation took 109 minutes (103 of them building its bench in Verilator,
with about 20 GB of memory).

## Documents

- `doc/plan.rst`: the specification of the design, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and what is seen at them
- `doc/design_review.rst`: faults found in review and later, the tests that cover them, and the surviving mutants
- `doc/integration.rst`: notes for chip integration
- `doc/bus_plan.rst`: the spine's buses and their check
- `runs/README.rst`: the runs and their records
