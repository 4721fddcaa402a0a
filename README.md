# Matheson-MDA

Matheson-MDA is the metadata and interleaved-format data aligner in the host
transfer path of an SSD controller. It converts every command between the
host's sector formats (extended-LBA or separate-buffer, 512 or 4096 data bytes
with 0, 8, 16 or 64 metadata bytes) and the buffer manager's separate data and
metadata buffers, in both directions, at the line rate of a Gen6 x4 link. It is
built on ASAP7 at 1.0 GHz as a spine (`mda_top`) around four hardened slices
(`mda_slice`), each with a 64x64 tracker macro and four 256x64 edge-store banks.

![Routed top: the spine between the four slices, host pins south and buffer pins north (run r11)](doc/images/mda_top.png)

## Targets and results

Figures come from the runs named in the last column, on the RTL and layouts of the commit
that each record in `runs/README.rst` names; `runs/README.rst` has the table of runs and a record of each.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, interleaved workload | at least 62.7 bytes/ns | 63.34 | r07, bench workload |
| Throughput, 256-byte runs of one command | recorded | 21.31 (open) | r07, bench workload |
| Latency, host pin to buffer pin and back | at most 13 cycles | 13 | r07, bench latency |
| Latency spread between slices | 0 | 0 | r07, bench latency |
| Setup slack, SS, func | at least 0 | slice +55.6 ps, top +48.8 ps, flat +11.5 ps | r08, r09, r10 |
| Hold slack, FF, func | at least 0 | slice +12.8 ps, top +3.3 ps, flat −2.5 ps (open) | r08, r09, r10 |
| Static IR drop | 0.5% slice, 2.5% top | 0.465%, 2.30% | r08, r09 |
| DRC, LVS | clean | clean at both levels | r08, r09 |
| Slice outline, utilization | about 1:2, 48% | 73.9 x 151.2 um, 47.8% placed | r01 |
| Slice cells | 44,000 planned | 13,156 | r08 |
| Spine cells | 30,000 planned, 45,000 allowed | 38,805 | r09 |
| SLVT share | at most 28% | 0% at both levels | r01, r09 |
| Channel between slices | at most 10 um | 4.34 um | r11 |
| Lines and branches covered | at least 90% | 99.4%, 98.8% | r06 |
| Mutants caught | 85% of 30, 70% of 20 | pass at both levels | r08, r09 |

## Status

`mda_slice` is signed off: its whole sign-off run (r08) gave SIGNOFF PASS.
`mda_top` is not. Its whole run (r09) and the rerun of the changed checks on
the current layout (r11) leave one check open, the reset crossings: the first
stage of each reset synchronizer also drives the ready registers. Flat
timing across both levels (r10) misses hold by 2.5 ps on one host port path.
Both are listed in `signoff/pending` with their figures and causes, and runs
of 256 bytes of one command convert at 21.3 bytes/ns, a third of line rate,
because the top's planned size leaves no room for queues that absorb them.
The RTL is not frozen, since the crossings fix changes the reset logic.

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
| `make route-slice`, `make gds-slice` | clock tree, routing and GDS of the slice |
| `make views` | hand-off views (LEF, Liberty per corner, netlist, SDC) |
| `make model` | the Murphi models of the edge store and the tracker pipeline (outside CI) |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command |

The project needs the installed `signoff` command (the sign-off), Verilator,
OpenROAD, KLayout, rumur (for `make model`) and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, which says which
tool runs each step. Build results go to `build/`.

## Documents

- `doc/plan.rst`: the specification of the design, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and what is seen at them
- `doc/design_review.rst`: faults found in review and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/README.rst`: the runs and their records
