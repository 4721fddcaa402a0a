# Matheson-MDA

Matheson-MDA is the metadata and interleaved-format data aligner in the host
transfer path of an SSD controller. It converts every command between the
host's sector formats (extended-LBA or separate-buffer, 512 or 4096 data bytes
with 0, 8, 16 or 64 metadata bytes) and the buffer manager's separate data and
metadata buffers, in both directions, at the line rate of a Gen6 x4 link. It is
built on ASAP7 at 1.0 GHz as a spine (`mda_top`) around four hardened slices
(`mda_slice`), each with a 64x64 tracker macro and four 256x64 edge-store banks.

![Routed top: the spine between the four slices, host pins south and buffer pins north (run r17)](doc/images/mda_top.png)

## Status

Both levels are signed off. `make signoff`, run from a clean checkout of
commit b80abba (run r17), rebuilt both levels from the RTL to GDS and gave
SIGNOFF PASS for `mda_slice` and for `mda_top`, with nothing pending, and the
project's own checks (floorplan, bus plan, flat timing, scan shift, four-state
simulation) all passed.

The RTL is frozen at commit 41df35e, the last change to `rtl/`. Later commits
change the testbench, the constraints and layout flow, the project's checks,
the documents and the records, and never the RTL.

What is still open:

- Runs of 256 bytes of one command convert at 21.3 bytes/ns, a third of line
  rate. Absorbing them needs hub queues of 12 slice beats, about 14,000 flops
  more than the spine's planned size leaves room for. The interleaved workload
  meets its goal.
- Nine mutants of the sign-off's draws survive, three at the top and six in
  the slice. None changes anything at the ports on traffic that the
  specification allows, so no test can catch them (Matheson-MDA design
  review, Surviving mutants). One of them shows that the slice's input hold
  also waits for its input skid to empty, which looks more conservative than
  needed and costs about 50 cycles in the bypass run.
- The testbench does not fail on throughput itself. The workload figure is
  judged by the sign-off's goal, with 1% in hand.
- The planned sizes in the locked limits, 44,000 cells a slice and 30,000
  for the spine, are twice the requirements' estimates (22,000 and 15,000).
  The slice has 13,150 cells. The spine has 38,733, above its planned size and
  within the 45,000 that the size check allows; its queues and merger entries
  were sized from their loops to get there (runs r03 and r07).

## Targets and results

Every figure is from run r17, on commit b80abba; the last column names the
check or script that measured it. `runs/README.rst` has the table of runs and
a record of each, `runs/signoff.csv` the sign-off's figures and
`runs/reports/` excerpts of the reports.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, interleaved workload | at least 62.7 bytes/ns | 63.34 | bench workload |
| Throughput, 256-byte runs of one command | recorded | 21.31 (open) | bench workload |
| Latency, host pin to buffer pin and back | at most 13 cycles | 13 | bench latency |
| Latency spread between slices | 0 | 0 | bench latency |
| Setup slack, SS, func | at least 0 | slice +55.6 ps, top +13.8 ps, flat +14.5 ps | sign-off, flat timing |
| Hold slack, FF, func | at least 0 | slice +12.8 ps, top +6.7 ps, flat +5.7 ps | sign-off, flat timing |
| Clock slew at TT | at most 60 ps | slice 33.3 ps, top 39.7 ps | sign-off clocks |
| Port register skew from the mean | 5% of the period (50 ps on clk) | slice 19.2 ps, top 21.4 ps | sign-off clocks |
| Static IR drop, worst rail | 0.5% slice, 2.5% top (3% in all) | 0.465%, 2.30% | sign-off ir |
| Power, workload at 1.0 GHz | recorded | slice 28.4 mW, top 136.9 mW | sign-off power |
| DRC, LVS | clean | clean at both levels | sign-off drc, lvs |
| Slice outline, aspect, utilization | about 1:2, 48% | 73.9 x 151.2 um, 2.05, 47.8% placed | check-slice |
| Slice cells | 44,000 planned | 13,150 | sign-off size |
| Spine cells | 30,000 planned, 45,000 allowed | 38,733 | sign-off size |
| SLVT share | at most 28% | 0% at both levels | check-slice, check-top |
| Channel between slices | at most 10 um | 4.34 um | check-top |
| Spine buses | as planned | 14 of 14 pass | check-bus-plan |
| Lines and branches covered | at least 90% | top 99.7%, 99.4%; slice 99.5%, 99.4% | sign-off coverage |
| Mutants caught, all and control | 85% of 30, 70% of 20 | top 90%, 100%; slice 86.7%, 90% | sign-off mutants |
| Scan chains shifted | every chain | 24 of 24 at the top, 4 of 4 in the slice | scan-shift-top, scan-shift-slice |
| Control outputs known after reset | every one | no unknown in 617 cycles | xcheck-top |

## What the checks left out

The sign-off notes these limits of its checks, and they stand as written:

- DRC runs on a random draw of windows: 36 of the slice's 128 and 152 of the
  top's 759. Further draws on the same layouts (`--only drc` with seeds 2 and
  3 at the top, 2 to 5 at the slice) also passed, so more of each die was
  seen, but not all of it. Markers in rules that stock blocks also break are not
  judged.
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
  is left out, and the top counts each slice at its own run's 28.4 mW.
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
`make signoff` takes about 70 minutes on 8 cores (run r16: 67).

## Documents

- `doc/plan.rst`: the specification of the design, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and what is seen at them
- `doc/design_review.rst`: faults found in review and later, the tests that cover them, and the surviving mutants
- `doc/integration.rst`: notes for chip integration
- `doc/bus_plan.rst`: the spine's buses and their check
- `runs/README.rst`: the runs and their records
