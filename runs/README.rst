Matheson-MDA runs
=================

Each row is a run that decided something. Slack is at the slow corner (SS)
for setup and the fast corner (FF) for hold, in the ``func`` mode, with
5% derates and 30 ps of setup uncertainty. Placed figures use placement
wires and ideal clocks. A record of each run follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - r01
     - slice
     - placement repair
     - +48.6
     - 0
     - +10.8 (ideal)
     - 0 (probe)
     - not run
     - 12,696 synthesized
     - `r01 and r02: first synthesis and placement`_
   * - r02
     - top
     - placement repair
     - +48.3
     - 0
     - +17.8 (ideal)
     - 0 (probe)
     - not run
     - 86,736 synthesized
     - `r01 and r02: first synthesis and placement`_
   * - r03
     - top
     - synthesis
     - −165 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 46,514 synthesized
     - `r03: spine sized from its loops`_
   * - r04
     - slice
     - GDS, sign-off
     - +55.6
     - 0
     - +12.8
     - 0
     - 0
     - 16,961 placed
     - `r04: routed slice and its first whole sign-off`_
   * - r05
     - top
     - GDS, sign-off timing and layout
     - +48.1
     - 0
     - +4.7
     - 0
     - 0 (router)
     - 88,136 placed
     - `r05: routed top`_
   * - r06
     - top
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r06: mutants`_

   * - r07
     - top
     - synthesis, bench
     - −97 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 38,805 synthesized
     - `r07: halves joined at the merger's write side`_
   * - r08
     - slice
     - GDS, whole sign-off
     - +55.6
     - 0
     - +12.8
     - 0
     - 0
     - 13,156 synthesized
     - `r08: slice signed off`_
   * - r09
     - top
     - GDS, whole sign-off
     - +48.8
     - 0
     - +3.3
     - 0
     - 0
     - 38,805 synthesized
     - `r09: top whole sign-off`_
   * - r10
     - flat
     - flat timing, both levels
     - +11.5
     - 0
     - −2.5
     - n/a
     - n/a
     - 145,811 flat
     - `r10: flat timing`_
   * - r11
     - top
     - GDS, sign-off of the changed checks
     - +14.1 (flow)
     - 0
     - +2.0 (flow)
     - 0
     - 0
     - 38,920 synthesized
     - `r11: reset synchronizer bypass moved`_
   * - r12
     - top
     - GDS, sign-off timing and crossings; flat timing
     - +13.4 (flow)
     - 0
     - −0.2 (flat)
     - 0
     - 0 (router)
     - 38,746 synthesized
     - `r12: reset logic behind the synchronizers`_
   * - r13
     - top
     - GDS, sign-off timing; flat timing
     - +35.5 (flat)
     - 0
     - +5.3 (flat)
     - 0
     - 0 (router)
     - 38,746 synthesized
     - `r13: hold margin`_
   * - r14
     - top
     - GDS, sign-off timing, crossings and clocks; flat timing
     - +14.5 (flat)
     - 0
     - +5.7 (flat)
     - 0
     - 0 (router)
     - 38,746 synthesized
     - `r14: bounded clock leaves`_
   * - r15
     - both
     - ``make signoff`` from a clean checkout, stopped in the top's scan shift
     - +13.8
     - 0
     - +6.7
     - 0
     - 0
     - 38,742 synthesized
     - `r15: first whole make signoff`_
   * - r16
     - both
     - ``make signoff`` from a clean checkout
     - +13.8
     - 0
     - +6.7
     - 0
     - 0
     - 38,742 synthesized
     - `r16 and r17: make signoff on the frozen RTL`_
   * - r17
     - both
     - ``make signoff`` from a clean checkout
     - +13.8
     - 0
     - +6.7
     - 0
     - 0
     - 38,742 synthesized
     - `r16 and r17: make signoff on the frozen RTL`_
   * - r18
     - top
     - bench, queue depths
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r18: hub queues for 256-byte runs`_
   * - r19
     - top
     - GDS, three layouts
     - +20.5 (flow)
     - 0
     - −1.6 (flow)
     - 1.1%
     - 0
     - 60,447 synthesized
     - `r19: FIFO queues against a shared pool`_
   * - r20
     - top
     - GDS
     - +45.1 (flow)
     - 0
     - +10.2 (flow)
     - 0.1%
     - 0
     - 60,447 synthesized
     - `r20: scan chains ordered by clock net`_
   * - r21
     - top
     - timing ECO, raised targets
     - +47.9 (flow)
     - 0
     - +10.4 (flow)
     - n/a
     - 0
     - 1,865 hold buffers added
     - `r21: the timing ECO stage exercised`_
   * - r22
     - both
     - ``make signoff`` from a clean checkout
     - +38.9 (flow)
     - 0
     - +11.1 (flow)
     - 0
     - not reached
     - 73,198 synthesized
     - `r22: make signoff stopped at the slice`_
   * - r23
     - both
     - ``make signoff`` from a clean checkout
     - +38.9 (flow)
     - 0
     - +11.1 (flow)
     - 0
     - 0 (slice)
     - 73,198 synthesized
     - `r23: make signoff on the second RTL freeze`_
   * - r24
     - both
     - SIGNOFF PASS at both levels, ``make signoff``'s checks
     - +32.2
     - 0
     - +10.7
     - 0
     - 0
     - 73,194 synthesized
     - `r24: both levels on the new grid`_
   * - r25
     - both
     - release 1.0: ``make signoff`` with ``--release`` from a clean checkout, SIGNOFF PASS at both levels
     - +32.2
     - 0
     - +10.7
     - 0
     - 0
     - 73,194 synthesized
     - `r25: release 1.0`_
   * - r26
     - top ECO
     - release 1.1 ECO on the routed release 1.0 top, six layouts to GDS
     - +27.8 (flow)
     - 0
     - +10.2 (flow)
     - 0
     - 0 (router)
     - 276 added, 69 removed
     - `r26: the release 1.1 ECO`_
   * - r27
     - top ECO
     - sign-off of ``mda_top_eco1`` with ``--record`` and the project's checks on it
     - +32.5
     - 0
     - +10.7
     - 0
     - 0
     - 276 added, 69 removed
     - `r27: sign-off of the ECO level`_
   * - r28
     - all three
     - release 1.1: ``make signoff`` with ``--release`` from a clean checkout, SIGNOFF PASS for the slice, the release top and the ECO'd top
     - +32.5 (ECO'd top)
     - 0
     - +10.7 (ECO'd top)
     - 0
     - 0
     - 276 added, 69 removed
     - `r28: release 1.1`_
   * - r29
     - top, ECO'd top
     - the project's equivalence runs on r28's netlists, three jobs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r29: equivalence at the top`_

r01 and r02: first synthesis and placement
------------------------------------------

The first synthesis of the slice gave 12,696 cells and 3,202 flops at W = 16,
against the plan's 22,000. The spine gave 86,736 cells and 43,388 flops with
16-entry queues of slice beats and 16-word merger queues, nearly three times
the top's planned 30,000. Both levels placed with positive slack. At the top,
the host outputs first failed by 88 ps (TNS −666 ps) with the pins spread
over the whole south edge; the pins were moved across the spine's width
(83 to 193 um), which met timing. The scan swap dropped the edge-strip
membership of 1,794 capture and launch registers, which a new check caught
and the swap now keeps.

=====================  ============  ==============
Figure                 Slice         Top
=====================  ============  ==============
outline (um)           73.9 × 151.2  276.0 × 326.2
utilization            47.8%         77.1% of die
WNS func SS (ps)       +48.6         +48.3
worst path             divider       merger queue
                       adder chain   to offer reg.
=====================  ============  ==============

r03: spine sized from its loops
-------------------------------

Cause: the hub queues were sized for a 256-byte run of one command (16 slice
beats a queue), and merger queues held four word slots per entry. Fix: a
two-entry skid at each input pin so the queues need no room for beats in
flight, hub queues of two input beats, merger entries of two word slots with
a predicted upper-slot queue, credits returned at the pop and a pair rule.

=======================  ========  =========
Figure                   Before    After
=======================  ========  =========
spine cells              88,602    46,514
spine flops              44,130    20,882
bytes_per_ns (≥ 62.7)    63.36     62.94
bytes_per_ns_256         62.17     21.31
latency_cycles (≤ 13)    13        13
=======================  ========  =========

The spine is still 3% above the 45,000 cells that the size check allows, and
runs of 256 bytes of one command convert at a third of line rate. Both are
open.

r04: routed slice and its first whole sign-off
----------------------------------------------

The slice was taken through the clock tree, routing (M1 to M5), fill and
streaming. The first layout sign-off failed ``clocks``: 151 ps of clock slew
at TT (limit 60) on 28 pins and 69 ps of port skew, all on one leaf net on
which two banks' clock pins hung. Each macro clock pin now has its own buffer
on the leaf's parent net, and clock gates are kept out of the variants whose
enable setup was 106 ps. After that every timing, layout and deck check
passed: setup +55.6 ps, hold +12.8 ps, clock skew 26 ps, clock slew 33 ps,
IR drop 0.465% (limit 0.5%), power 28.4 mW, no router violations, DRC and
LVS clean.

The first whole sign-off of the slice then failed these checks, each since
answered:

- structure: ``in_offset[1:0]`` and ``in_length[1:0]`` unread. They are zero
  by the dword contract and are now listed with that reason.
- bench, coverage: the spine's RTL was being changed during the run.
- gatesim: the spine's assertions fired before reset had acted, with the
  slice as a netlist from a random start.
- mutants: 14 of 30 and 13 of 20, because the slice bench ran only the
  workload. It now runs all twelve runs.
- record: no ``runs/signoff.csv`` row yet.

r05: routed top
---------------

The top was routed on the slice's routed views with no router violations. Its
first IR-drop sign-off read 10.9% on VDD against 2.5% once each slice drew its
own 28.4 mW. The M8 and M9 straps were tightened from 43.2 um to 10.8 um and
the slices got M6 straps of their own from the top grid, which gave 2.30%.
Timing and layout checks passed: setup +48.1 ps at SS, hold +4.7 ps at FF,
clock latency 376 ps, skew 31 ps, power 136.9 mW.

r06: mutants
------------

The first mutants run at the top caught 23 of 30 over all modules (bar 26)
and 18 of 20 in control logic (bar 14). New bench cases from the
specification (read beats across staged sector ends, extended-LBA pieces at
high offsets, stray beats of a faulted tag, a second AXI write address while
the first waits, bank conflicts on every slice) caught the survivors of that
draw. The draw on the shrunk spine then caught 25 of 30, with the survivors
in the hub's upper-slot prediction and a merger flag queue's clock gate.

r07: halves joined at the merger's write side
---------------------------------------------

Cause: most of the spine's remaining logic was the merger's run extraction
and join multiplexers, repeated for each slice and direction, and r03 left
it 3% over the size limit. Fix: the first half of an input beat is written
into its join-queue entry at once and the second half joins it on the next
edge, and one run extraction per output stream after the arbiter replaces
the eight offer registers.

=======================  ========  =========
Figure                   Before    After
=======================  ========  =========
spine cells              46,514    38,805
spine flops              20,882    20,116
bytes_per_ns (≥ 62.7)    62.94     63.34
latency_cycles (≤ 13)    13        13
=======================  ========  =========

r08: slice signed off
---------------------

The whole sign-off of the slice gave SIGNOFF PASS, with 27 checks passed and
the rest not applicable (run on commit shown in the report excerpt
``runs/reports/r08_mda_slice_signoff.txt``). Its two earlier whole runs had
failed the gate-level simulation: the spine's assertions, simulated as RTL
around the slice's netlist, judged state from a random start before the
reset had acted. The spine's assertions are now off until the core reset has
acted, and the bench turns the design's assertions on only after its first
reset. Mutants: 26 or more of 30 and 14 or more of 20 caught.

r09: top whole sign-off
-----------------------

On the layout of commit 486e457 the top passed 25 checks: timing (setup
+48.8 ps, hold +3.3 ps), clocks, electrical, routing, DRC, LVS, grid, power,
IR drop (2.30%), equivalence, coverage, mutants (28 of 30, 17 of 20), size
(38,805 of 45,000 cells) and goals. It failed four:

- structure: 42 unread inputs (dword-aligned offset and length bits,
  word-aligned AXI4-Lite address bits, unused write-data bits), now listed.
- crossings: the raw ``rst_n`` reached 675 registers, because synthesis
  folded the synchronizer's test-mode bypass into their reset logic.
- gatesim: the slices' input assertion fired before the spine's gate-level
  reset had propagated from a random start.
- levels: the slice's GDS had been streamed again after its own run.

r10: flat timing
----------------

``make flat-timing`` linked the top with the four slices as modules and read
each slice's parasitics with its own path. Setup meets in both modes (+11.5
ps in func at SS). Hold at FF in func misses by 2.5 ps on one path, from
``host_out_ready`` to the south launch register. Flat, the port budget
counts from a mean clock arrival of 201 ps that includes the slices'
registers, against the top's own registers alone in its sign-off, which
gives that path 2.0 ps. The fix is more hold margin on the host ports or a
hold buffer on that input by ECO; it is listed as open.

r11: reset synchronizer bypass moved
------------------------------------

The synchronizer's test-mode bypass now selects the second stage's input, so
the pin reaches only the synchronizer flops, and the 675 crossings of r09
are gone. The crossings check still fails on one rule: the first stage of
each synchronizer also drives the ready registers, so that ready falls one
edge before the logic behind it enters reset, as the interface specification
requires. A three-flop chain with the ready taken from the second stage
moved every reset event one edge later and failed the bench's reset timing,
so it was not kept. The structure check passes with the unread inputs
listed.

r12: reset logic behind the synchronizers
-----------------------------------------

Each synchronizer's first stage now feeds its second stage and nothing else.
The ready registers take the second stage and the logic is reset from a
register behind it, so every reset event moves one edge later (ready low
after E2, spine cleared from E3, slices from E4, first transfer at R5), and
the specification and the bench's reset windows moved with it. The bench
passed all 12 runs, the crossings check passed, and the four-state check
found no unknown control output. The same run repaired the top's port hold
against budgets 15 ps earlier than the sign-off's. Flat timing then passed at
the host port (r10's miss) but failed by 0.2 ps on a scan path between two
gated branches of the merger:

::

    flat func FF hold: WNS -0.2 TNS -0.2 ps, 1 violating endpoints
      -0.2  clk>clk  top  u_merger.g_slice[1].g_direction[1].u_upper.g_entry[1].stored[40]$_DFF_P_/QN
                          -> u_merger.g_slice[3].g_direction[1].u_upper.g_entry[0].stored[125]$_DFF_P_/SI

The top's own flow ended at −0.3 ps on the same path, and sign-off's
extraction gave it +0.8 ps. Detailed routing had taken 7 ps from the hold
slack that global routing left.

r13: hold margin
----------------

The top's repairs now keep 12 ps of hold margin in place of 5. Flat timing
passed in both modes (setup +35.5 ps, hold +5.3 ps), but the clocks check
failed: 64 ps of clock slew at TT on 46 pins against the limit of 60, on one
leaf net that ran 60 um along the south port strip with 44 sinks. The same
leaf had given 55 ps in r11; the new placement lengthened it.

r14: bounded clock leaves
-------------------------

The top's tree builder now clusters at most 20 sinks within 30 um. The worst
clock pin slew at TT fell from 64 to 39 ps, and every check of the timing
group, structure and crossings passed. Flat timing passed in both modes.

=======================  ========  ========  ========
Figure                   r12       r13       r14
=======================  ========  ========  ========
flow setup, SS (ps)      +13.4     +35.6     +17.3
flow hold, FF (ps)       −0.3      +5.4      +5.8
flat setup, SS (ps)      +33.5     +35.5     +14.5
flat hold, FF (ps)       −0.2      +5.3      +5.7
clock slew, TT (ps)      64.8      63.8      39.4
hold buffers, tree+GRT   n/a       19,217    n/a
=======================  ========  ========  ========

The bus plan check failed on r14 because its plan held each bus to the
slices that the routed top of r09 crossed, and named the offer registers
that r07 removed. The plan now lets every bus cross any slice on M6 and M7,
the only layers that the slice abstract leaves free, and names the stream
stage, and all 14 buses pass.

r15: first whole make signoff
-----------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean checkout
of commit 63ebae1 with an empty HOME. It rebuilt both levels from the RTL;
the slice's synthesized netlist and routed DEF were byte for byte those of
the working tree, and the top's layout was r14's. Both sign-off runs gave
SIGNOFF PASS (slice 27 checks passed, top 29), and the placed, floorplan, bus
plan and flat timing checks and the slice's scan shift passed. The run was
stopped in the top's scan shift, after 50 minutes, to take the testbench
checks of the next commit; the whole of it was repeated as r16.

======================  ===========  ===========
Figure                  Slice        Top
======================  ===========  ===========
setup slack, SS (ps)    +55.6        +13.8
hold slack, FF (ps)     +12.8        +6.7
power (mW)              28.4         136.9
synthesized cells       13,156       38,742
mutants, all / control  pass         27/30, 17/20
======================  ===========  ===========

The top's mutant draw left the six survivors that the next commit's bench
checks were written for.

r16 and r17: make signoff on the frozen RTL
-------------------------------------------

Both runs were ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a
clean checkout with an empty HOME, r16 on commit 17a7706 (the top's new
bench checks) and r17 on commit b80abba (the slice's new error case). Each
rebuilt both levels to GDS, gave SIGNOFF PASS for ``mda_slice`` (27 checks
passed) and for ``mda_top`` (29 checks passed, nothing pending), and passed
the placed and floorplan checks of both levels, the bus plan check, flat
timing in both modes and the scan shift through every chain. The sign-off's
figures of r16 equal r15's, so the layout reproduces from the sources; r17's
are in ``runs/signoff.csv``, and excerpts of both levels' reports and of flat
timing are in ``runs/reports/``.

=============================  ==============  ===============
Figure                         Slice           Top
=============================  ==============  ===============
setup slack, SS func (ps)      +55.6           +13.8
hold slack, FF func (ps)       +12.8           +6.7
flat setup / hold (ps)         n/a             +14.5 / +5.7
clock latency, SS (ps)         182             423
clock skew (ps)                26              44
clock slew, TT (ps)            33.3            39.7
IR drop, worst rail            0.465%          2.30%
power (mW)                     28.4            136.9
utilization                    49.9%           80.1%
mutants, all / control         26/30, 18/20    27/30, 20/20
=============================  ==============  ===============

The mutants that survive are listed with the reason why no port check can
catch them in the Matheson-MDA design review (Surviving mutants).

r18: hub queues for 256-byte runs
---------------------------------

Run r17 signed off both levels, but its workload of 256-byte runs of one
command, rotating over the four slices with both directions busy, converted
at 21.31 bytes/ns, a third of line rate. A PCIe payload belongs to one
command, so this is the traffic that the link produces, and the RTL was
reopened. The bench's workload run was repeated with the hub's queue depth
changed, on the RTL of commit 2a58133, in the simulator with seed 1.

=====  ==========================  ===========================
Depth  256-byte runs (bytes/ns)    Beat-interleaved (bytes/ns)
=====  ==========================  ===========================
2      21.31                       63.34
6      61.95                       63.81
7      62.81                       63.86
8      63.10                       63.92
10     63.45                       63.92
=====  ==========================  ===========================

Join queues of 7 and 8 entries in place of 5 and 6 changed the 256-byte
figure by less than 0.1 bytes/ns at depths 6 to 8, so the merger keeps up. A
probe of ``in_hold`` over the 1,500 measured cycles of the 256-byte run at
depth 8 found it low throughout in every slice, so the slice's hold costs
nothing there and the slice was not changed. The shared pool of the next
record gave 56.19, 61.18, 62.83, 63.02, 63.19, 63.57 and 63.96 bytes/ns at
12, 14, 16, 18, 20, 24 and 32 entries a direction. Eight entries a queue
were chosen, and the plan derives them (Queues).

r19: FIFO queues against a shared pool
--------------------------------------

Both organisations of the queues were synthesized and laid out to GDS by the
flow of commit ca94486, with four threads: eight FIFOs of eight entries, and
one pool of 18 entries a direction with each slice's entries in arrival
order. The pool was laid out twice, at the spine width that the floorplan
derives from its cells and at the FIFOs' width.

=========================  ===========  ===========  ===========
Figure                     FIFOs        Pool         Pool
=========================  ===========  ===========  ===========
cells, synthesized         60,447       67,476       67,476
registers                  34,422       26,816       26,816
spine cell area (um²)      13,110       12,797       12,797
spine width (um)           94.2         89.0         94.2
flow setup, SS (ps)        +20.5        −26.4        −8.3
flow hold, FF (ps)         −1.6         −24.0        +1.4
over routing capacity      1.1%         4.2%         3.5%
=========================  ===========  ===========  ===========

The pool's congestion lies at the hub, where each slice's dispatch register
reads every entry of both pools. On the same die the FIFOs close and the pool
does not, so the FIFOs were kept.

The FIFO layout had 71,161 repair buffers, 39,429 of them for hold, and
37,234 of those ended on the scan inputs of flops. With ideal clocks the
median hold slack of a scan input was +24 ps at FF, so the buffers were paid
for skew: the chains were ordered by place alone, and neighbours in a chain
often sat behind different per-entry clock gates.

r20: scan chains ordered by clock net
-------------------------------------

The spine's chains are now ordered by the net that clocks each flop before
place, and each clock gate's group follows the bands by its first flop
(commit de61578). The flow on the FIFO RTL gave:

===============================  ========  ========
Figure                           r19       r20
===============================  ========  ========
hold buffers                     39,429    4,136
cells placed, fill aside         141,807   107,779
over routing capacity            1.1%      0.1%
flow setup, SS (ps)              +20.5     +45.1
flow hold, FF (ps)               −1.6      +10.2
===============================  ========  ========

The chain count and the even split of the spine's flops over chains 16 to
22 are unchanged. The scan shift simulation traces the chains from the
netlist, so it needs no change.

r21: the timing ECO stage exercised
-----------------------------------

The top's flow has a timing ECO stage on the routed layout (commit
cd9e2d7). It extracts the routes, reads the SPEF once for each corner, and
repairs only where an end misses its target. On r20 every end met the
targets of 10 ps setup and 3 ps hold, so the stage kept the routed layout.
To see the repair path work, the stage was run once on a scratch copy of
r20 with targets of 50 ps setup and 15 ps hold. It resized 73 cells, added
1,865 hold buffers, placed only the new and resized cells, rerouted 3,849
nets and filled again, and detailed routing left no violation. The final
report then read +47.9 ps setup at SS and +10.4 ps hold at FF, since some
ends could not be brought to 15 ps (RSZ-0064).

r22: make signoff stopped at the slice
--------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of
commit fd8de8c rebuilt both levels. The top's layout is the first with nine
join credits: a spine of 116.2 um, 73,198 cells after synthesis, 0.0% of the
die over routing capacity, and the flow's extracted slack +38.9 ps setup at
SS and +11.1 ps hold at FF, so the ECO stage kept the routed layout. The
slice's sign-off then failed two checks, and the target stopped before the
top's.

::

  FAIL  gatesim      20 of 22 items passed
          fail synth/test=resets: fails from ones: BENCH FAIL, after: BENCH ERROR
          at cycle 61: host_out beat tag 0x7e offset 0 length 0 kind 0 last 1
          error 1: no open command
  FAIL  mutants      1 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught

The first was a fault of the bench. Its random-start reset case checked the
outputs from edge E3, but the spine is cleared by that edge, so a beat taken
at E3 still came from the start state. With the deeper merger queues, the
all-ones start state happened to present such a beat. The bench now checks
from E4, as its other reset cases do, and passes from all ones, all zeros and
seven random starts. The second was the draw: the RTL change moved the
sign-off's mutant draw, which found two new survivors in the edge store's
posted writes (19 and 24), and the bench got traffic that catches them. The
target now judges both levels and runs every check before it fails. The same
commit's top was judged by hand on the r22 layout, and every check that ran
before it was stopped passed, timing, power and coverage among them.

r23: make signoff on the second RTL freeze
------------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 1f82d8f, with the bench's reset case fixed. Both levels' layouts came
out byte for byte as in r22. The slice passed every check but the mutants
(24 of 30, the two new survivors not yet caught). The top passed every check
that finished, among them timing at every corner, the bench, coverage, gate
simulation, LVS and routing, and failed the static IR drop:

::

  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 2.5744 % (at most 2.5), 18 mV at u_slice2 (227.055, 125.463)
          fail drop/VSS: 2.56 % (at most 2.5), 17.9 mV at u_slice0 (36.89, 125.475)

The workload of 256-byte runs raised each slice's power from 28.4 mW (r17)
to 31.9 mW, and the drop rose with it from 2.30%. The worst points lie in the
middle of the south slices, where the slices' current reaches their M5 pins
through the top's M7 straps, which stand every 21.6 um. The top's grid now
lays M7 straps every 5.4 um over the slices (commit d10877d). The run was
stopped once the IR drop had failed, before the top's clock, constraint, DRC
and mutant checks ended, and its figures were not kept.

r24: both levels on the new grid
--------------------------------

The top was rebuilt from its power grid on (commit d10877d), on the slice's
layout of r23, whose sources had not changed. The flow's extracted slack was
+27.5 ps setup at SS and +10.3 ps hold at FF, so the ECO stage kept the
routed layout. The sign-off of both levels ran with ``--record``, and the
project's checks of ``make signoff`` ran beside them, on commit d10877d with
the bench of the slice's new mutant cases.

==============================  ==============  ==============
Figure                          Slice           Top
==============================  ==============  ==============
verdict                         SIGNOFF PASS    SIGNOFF PASS
setup slack, SS func (ps)       +55.6           +32.2
hold slack, FF func (ps)        +12.8           +10.7
flat setup / hold (ps)          n/a             +40.6 / +10.8
clock latency, SS (ps)          182             387
clock slew, TT (ps)             33.3            33.8
port register skew (ps)         19.2            13.0
IR drop, worst rail             0.465%          1.30%
power (mW)                      31.9            175.2
utilization                     49.9%           79.1%
mutants, all / control          26/30, 18/20    27/30, 20/20
lines / branches covered        100% / 100%     100% / 99.7%
==============================  ==============  ==============

The first run of the top failed ``levels`` alone: a slice sign-off started
with ``--release`` had been stopped for lack of time, and its folder, the
newest slice run in the build, held no verdict. That run had also started
while the slice's own run was still going, so its power check counted each
slice at its Liberty power only (IR drop 1.01%, power 47.5 mW). A second run
was ended by the machine running out of memory, with compiles of the first
still going. The third, alone on the machine with the stopped folder
removed, gave SIGNOFF PASS with 29 checks, each slice counted at its own
31.91 mW: IR drop 1.07% on VDD and 1.30% on VSS, against 2.57% in r23. Its
figures are in ``runs/signoff.csv`` and its report in ``runs/reports/``.

The project's checks ran on the same layouts: the placed and floorplan
checks of both levels, the bus plan (14 of 14), flat timing (func SS +40.6
ps, shift SS +7,692.9 ps, func FF +10.8 ps, shift FF +12.5 ps), the slice's
scan shift (4 of 4 chains) and the four-state simulation (no unknown output
in 617 cycles) passed. The top's scan shift was stopped while its bench was
being built, to leave memory for the sign-off.

r25: release 1.0
----------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout of
commit 47497c0, started 07:38 UTC on 2026-12-26. The flow rebuilt both levels
from synthesis to GDS and wrote their views; the sign-off then ran with its
release bars, which fail on any open item and compare the main figures with
``runs/signoff.csv`` (the record of r24). The top's run read the slice's
report of the same run.

==============================  ==============  ==============
Figure                          Slice           Top
==============================  ==============  ==============
verdict                         SIGNOFF PASS    SIGNOFF PASS
checks passed                   29              30
recorded figures matched        25 of 25        26 of 26
setup slack, SS func (ps)       +55.6           +32.2
hold slack, FF func (ps)        +12.8           +10.7
flat setup / hold (ps)          n/a             +40.6 / +10.8
clock slew, TT (ps)             33.3            33.8
port register skew (ps)         19.2            13.0
IR drop, worst rail             0.465%          1.30%
power (mW)                      31.9            175.2
mutants, all / control          26/30, 18/20    27/30, 20/20
lines / branches covered        100% / 100%     100% / 99.7%
==============================  ==============  ==============

Every figure equals r24's: the routed top's DEF draws the committed picture
byte for byte, the bus table and the flat timing paths came out unchanged,
and the top's flow stages reached the same slack (+27.5 ps setup at SS,
+10.3 ps hold at FF, so the ECO stage kept the routed layout). The project's
checks ran after the sign-off on the same layouts: placed and floorplan
checks of both levels, the bus plan (14 of 14), flat timing (func SS +40.6
ps, shift SS +7,692.9 ps, func FF +10.8 ps, shift FF +12.5 ps), the slice's
scan shift (4 of 4 chains), the top's scan shift (24 of 24 chains, 42,606
spine flops on chains 16 to 23, no bit wrong) and the four-state simulation
(no unknown output in 617 cycles). ``make signoff`` ended with exit 0 after
191 minutes: the flow and views about 4, the slice's sign-off 12, the top's
58, the placed, bus and flat timing checks 15, and the top's scan shift 109,
of which 103 built its bench in Verilator. Four more DRC draws of the slice
(``--seed`` 2 to 5) and two of the top (2 and 3) passed on the same GDS.
Excerpts of both sign-off
reports and the flat timing report are in ``runs/reports/`` (``r25_*`` and
``flat_timing.rpt``).

r26: the release 1.1 ECO
------------------------

Release 1.0 was first rebuilt from the sources of commit f2fc385 (the same
RTL, constraints and scripts as 47497c0) in a new build folder with
``THREADS=8``. The top's final DEF came out byte for byte as in r25
(sha256 720b9154...), so the ECO starts from the released database.

The patch was derived six times and laid out to GDS each time, in a minute or
two a layout. Each was judged at global route first.

=====  ==================================================  ==========================================
Try    What changed                                        Result
=====  ==================================================  ==========================================
1      derivation by structure (hashes of gates up from    63,875 endpoints differed: synthesis
       ports and registers)                                restructures logic far from the change
2      derivation by simulation, even random bits          75 endpoints; ``axi_rdata`` bits 2, 5 and 6
                                                           and ``axi_rresp[1]`` were missed, since
                                                           the new addresses' decode almost never
                                                           matched
3      buses take small values or their complements in     79 endpoints, the expected set; at global
       most segments                                       route −1,140.7 ps at SS: the north tag
                                                           nets were unbuffered (1.2 ns slew)
4      repair on the changed nets; shift enable taken      +22.6 / +12.0 ps at global route, 225
       from the anchor flop's branch (on the port net      buffers; routed +27.5 / +10.5 ps; the
       its 34 loads gave −118.5 ps at a slice's            floorplan check failed, 16 tag flops
       ``scan_en``)                                        stood outside their edge strips
5      tag flops in their strip's nearest free gap,        349 buffers, then 375 with repair on new
       locked through repair (repair had moved one)        nets alone, and −42.1 ps at SS
6      each input from a start net tapped at the nearest   115 buffers, 276 cells added; +22.6 /
       point of that net's buffer tree, six rounds         +10.6 ps at global route, routed +27.8 /
                                                           +10.2 ps; floorplan check passed
=====  ==================================================  ==========================================

A partial sign-off of try 6 (logic, timing, layout and decks) found the
parasitics check failing: 119 nets had no or partial parasitics. They were
the nets of the 34 new flops, whose names had been created with bare
brackets, while the release's flops keep them escaped, so the timer could
not find their pins in the SPEF. With the names escaped the check passed
(``--only parasitics``) on a layout otherwise the same. In that partial run
equiv, rtl, frozen, slack, electrical, crossings, lvs and macros passed.

Before and after, from the flow's final reports and flat timing:

===============================  ===================  ==========================================
Figure                           Release 1.0 (r25)    Release 1.1 (r26)
===============================  ===================  ==========================================
setup, SS func, flow (ps)        +27.5                +27.8
hold, FF func, flow (ps)         +10.3                +10.2
flat setup, SS func (ps)         +40.6                +41.0
flat hold, FF func (ps)          +10.8                +10.8
flat hold, FF shift (ps)         +12.5                +12.7
cells added / removed            n/a                  276 / 69 (161 from the patch, 115 buffers)
start cells moved or resized     n/a                  0 / 0
nets rerouted                    n/a                  705 (r27's sign-off)
===============================  ===================  ==========================================

An equivalence checker run of the ECO'd netlist against the patched RTL ended after 25
minutes as INCONCLUSIVE (exit 2), having found no relation between the
registers; the sign-off's equiv and rtl checks proved the layout instead.

r27: sign-off of the ECO level
------------------------------

The sign-off of the ECO level on the try-6 layout of r26, with names
escaped: ``signoff run signoff/mda_top_eco1.toml -j 8 --record``, which wrote
the level's rows of ``runs/signoff.csv``. It read the slice's sign-off of
the same build, which passed with the release bars (``mda_slice``: 29
checks, record 25 of 25; its figures equal r25's). A first attempt, with
``-j 4`` while the scan shift bench compiled, was killed by the kernel for
memory after 47 minutes, with 16 checks passed and none failed; the run
below ran alone.

==============================  ==============  ==============  =================
Figure                          Release 1.0     Release 1.1     ECO target
                                top (r25)       top (r27)
==============================  ==============  ==============  =================
verdict                         SIGNOFF PASS    SIGNOFF PASS
checks passed                   30              30
setup slack, SS func (ps)       +32.2           +32.5           at least +20
hold slack, FF func (ps)        +10.7           +10.7           at least +8
clock slew, TT (ps)             33.8            49.4
port register skew (ps)         13.0            12.7
IR drop, worst rail             1.30%           1.30%
power (mW)                      175.2           175.3
synthesized cells               73,194          73,312
registers                       42,606          42,640
cells added / removed           n/a             276 / 69        at most 320 / 80
cells moved / resized           n/a             0 / 0           0 / 0
nets rerouted                   n/a             705             at most 800
mutants, all / control          27/30, 20/20    27/30, 20/20
lines / branches covered        100% / 99.7%    100% / 99.7%
bench bytes/ns, 256-byte runs   63.98, 63.19    63.98, 63.19
latency, spread (cycles)        13, 0           13, 0
==============================  ==============  ==============  =================

The run took 56 minutes. Its frozen check held every keep against the
release 1.0 DEF (ports, pins, pin order, outline, placement, clock tree, and
V7, M8, V8 and M9 unchanged), with the 69 removed cells and 34 added flops
as listed exceptions. The three surviving mutants are release 1.0's (top 1,
4 and 22). The worst clock-pin slew rose by 15.6 ps, to 49.4 ps at
``u_csr.host_capture_tag[7]``, a new flop on a leaf that took new flops and
was rerouted; it still meets the limit of 60 ps.

The project's checks on the ECO'd layout: the floorplan check (strips,
channel 4.34 um, no SLVT, 24 chains with 42,640 flops), the bus plan (14 of
14), flat timing (func SS +41.0 ps, shift SS +7,693.3 ps, func FF +10.8 ps,
shift FF +12.7 ps), the scan shift through the 24 chains (no bit wrong; 98
minutes, 92 of them building its bench) and the four-state simulation of the
patched RTL (no unknown output in 617 cycles). ``make views-eco1`` wrote the
ECO'd top's views, and its LEF equals release 1.0's byte for byte.

After the run, an unused procedure was removed from the ECO script (commit
b5402e0); the ECO rebuilt with it gave the same final DEF and netlist byte
for byte.

What was not run: the release top's sign-off was not repeated in this build,
since its layout equals r25's byte for byte; ``make signoff`` from a clean
checkout with the release bars, which now also signs off ``mda_top_eco1``,
has not been run; and the ECO level has had no run with ``--release``.
Excerpts: ``runs/reports/r27_*``.

r28: release 1.1
----------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout of
commit 2ae7f5a, started 21:16 UTC on 2026-12-26 in an empty build folder.
The target rebuilt every level from synthesis to GDS and wrote the views
(release 1.0's slice and top, and the ECO on the rebuilt release top), then
ran the sign-off command with its release bars on ``mda_slice``,
``mda_top`` and ``mda_top_eco1`` in turn, and then the project's checks on
the slice and on the ECO'd top. The release bars fail on any open item and
compare the main figures with ``runs/signoff.csv`` (the rows of r24 for the
slice and the release top, and of r27 for the ECO level).

The rebuilt layouts equal the earlier ones byte for byte: the release top's
final DEF is r25's (sha256 720b9154...) and the ECO'd top's is r27's
(sha256 8ec23b8e...). The ECO stage derived the same patch (79 endpoints,
34 registers and 127 gates, 45 pins reconnected) and reached the same
routed slack (+27.8 ps setup at SS, +10.2 ps hold at FF, no detailed-route
violation). ``make views`` wrote the ECO'd top's views, and their LEF equals
release 1.0's.

==============================  ==============  ==============  ==============  =================
Figure                          Slice           Release top     ECO'd top       ECO target
==============================  ==============  ==============  ==============  =================
verdict, release bars           SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
checks passed                   29              30              31
recorded figures matched        25 of 25        26 of 26        26 of 26
setup slack, SS func (ps)       +55.6           +32.2           +32.5           at least +20
hold slack, FF func (ps)        +12.8           +10.7           +10.7           at least +8
clock slew, TT (ps)             33.3            33.8            49.4
port register skew (ps)         19.2            13.0            12.7
IR drop, worst rail             0.465%          1.30%           1.30%
power (mW)                      31.9            175.2           175.3
synthesized cells               13,156          73,194          73,312
cells added / removed           n/a             n/a             276 / 69        at most 320 / 80
cells moved / resized           n/a             n/a             0 / 0           0 / 0
nets rerouted                   n/a             n/a             705             at most 800
bench bytes/ns, 256-byte runs   63.98, 63.19    63.98, 63.19    63.98, 63.19    at least 62.7
latency, spread (cycles)        13, 0           13, 0           13, 0           at most 13, 0
==============================  ==============  ==============  ==============  =================

The ECO level passed 31 checks where r27 passed 30, because the record
check, not applicable in r27's ``--record`` run, now compared its figures
with r27's rows. Its frozen check held every keep against the release 1.0
DEF (ports, pins, pin order, outline, placement, clock tree, and V7, M8, V8
and M9 unchanged), with the 69 removed cells and 34 added flops as listed
exceptions, and its goals check met the ECO's targets (11 of 11, with the
throughput and latency goals). The surviving mutants are release 1.0's
(top 1, 4 and 22; slice 4, 5, 7, 18, 97 and 100). Every figure of the three
levels equals r25's or r27's.

The project's checks on the same layouts: the slice's placed and floorplan
checks, the slice's scan shift (4 of 4 chains, no bit wrong), the ECO'd
top's floorplan check (strips, channel 4.34 um, no SLVT, 24 chains with
42,640 flops), the bus plan (14 of 14), flat timing (func SS +41.0 ps,
shift SS +7,693.3 ps, func FF +10.8 ps, shift FF +12.7 ps), the scan shift
through the ECO'd top's 24 chains (the 16 slice chains of 800 flops and the
spine's chains 16 to 23 with 42,640 flops, 6,403 cycles, no bit wrong) and
the four-state simulation of the patched RTL (no unknown output in 617
cycles). All passed.

Times: the flow and the views 10 minutes, the slice's sign-off 14, the
release top's 58, the ECO'd top's 53, and the project's checks 100, of
which the ECO'd top's scan shift took 91 (85 of them building its bench);
``make signoff`` ended with exit 0 after 236 minutes, at 01:12 UTC on
2026-12-27. The sign-offs ran in turn. The top's
levels check reads the slice's run, so the slice signs off first; the
release top's sign-off used up to 30 GB and the ECO'd top's up to 37 GB of
the machine's 47 GB (sampled every 30 s), so the two tops could not run side
by side, nor either top beside the scan shift bench's build (about 20 GB).

Release 1.0 has no spare cells, so a metal-only ECO was not possible; the
ECO adds and places new cells (r26).

After the run, two more DRC draws of the ECO'd top on r28's GDS (``signoff
run signoff/mda_top_eco1.toml --only drc --seed 2``, then ``--seed 3``, each
``-j 4``, side by side, 33 minutes) passed, 179 windows each, as the release
top's did in r25 (``runs/reports/r28_drc_eco1_seeds.txt``). A trial of CI's ``.ci/run`` on commit f06425b, from a clean
checkout with an empty HOME, passed its 15 steps.

What was not run: the draws overlap, and none covered the whole die; the
project's own equivalence run on the ECO'd netlist stays inconclusive (r26, r29). Excerpts: ``runs/reports/r28_*`` (the three sign-off logs, flat timing, the
scan shift and the bench's capture cases).

r29: equivalence at the top
---------------------------

The project's own equivalence run (the equivalence checker, ``tools/``) on
r28's netlists, after the release, to find whether the ECO had made the
inconclusive result of r26. Three jobs, with synthesis's stage hints, scan held
off and both clocks listed, as ``tools/`` writes them:

======================================  ========  ==========================
Job                                     Time      Verdict
======================================  ========  ==========================
``make equiv-top``: release 1.0's       25 min    inconclusive (exit 2)
placed netlist, 4 threads
ECO'd netlist, resets ``rst_n`` and     48 min    inconclusive, budget used
``axi_rst_n`` named and held 4 ticks,             up
4 threads
the same, held 6 ticks, registers       46 min    inconclusive, budget used
that no reset sets chosen after it,               up
8 threads
======================================  ========  ==========================

All three name the same 38 points, with the CSR's AXI write handshake flops
(``u_csr.axi_awready``, ``u_csr.aw_held``, ``u_csr.axi_wready``) as the
suspects, and found no trace that shows a difference at a port. Release
1.0's netlist gives the same result as the ECO'd one, so the ECO did not
bring it: the project's equivalence run has never passed at the top, and
it is listed open for both releases in the README. The top rests on the
sign-off's equiv and rtl checks, which passed in r25 and r28. The ECO'd
netlist of the second and third jobs is r28's (the same file as r26's).
Excerpt: ``tools/logs/r29_equiv_top.txt``.

After it, a trial of CI's ``.ci/run`` on commit 9d5873a, from a clean
checkout with an empty HOME, passed its 15 steps (39 minutes).
