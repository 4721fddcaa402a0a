Matheson-MDA integration notes
==============================

Matheson-MDA is delivered as one hardened top, ``mda_top``, that contains four
copies of the hardened slice ``mda_slice``. You place the top as a macro
between the PCIe transaction layer to the south and the buffer manager to the
north. The ports and registers are specified in the Matheson-MDA interface
specification, and the design behind them in the Matheson-MDA plan.

Release 1.3
-----------

Release 1.3 has the ports, registers, port budgets and power targets of
release 1.2, and repairs three faults at its ports: a tag reused on the other
stream right after its last beat, a command whose first beat waits in the
input skid while its table entry is rewritten, and an AXI4-Lite request taken
as a core reset begins (see Resets for the slave's reset timing). The slice's
layout is release 1.2's, unchanged. The top is built anew from synthesis, so
its views, parasitics and clock figures are new, and so is the skew allowed
between the two clock pins (see Clocks).

Release 1.2
-----------

Release 1.2 has the function, ports, registers and port budgets of release
1.1, at less power. Each memory's clock is gated by the enable it samples,
the tracker skips the accesses that its bypass makes useless, and registers
that nothing reads in a cycle are no longer loaded in it (Matheson-MDA plan,
Memory clocks). Both levels are built anew from synthesis, so the top's
views, parasitics and clock figures are new, while the slice outline, the
slice's pins and the top's floorplan, pins and bus plan are release 1.0's.

The new clock gates are inside the slices, one integrated clock gate in
front of each memory clock pin (``u_edge_store.g_bank[b].u_bank.u_clock_gate``,
``u_tracker.u_entries.u_read_gate`` and ``u_write_gate``), and in the spine
for the format table (``u_csr.u_table_gate``) and the merger's held halves
(``u_merger.g_slice[s].u_held_gate``). Like every clock gate of the design
they are forced open by ``test_mode``.

Releases 1.2, 1.1 and 1.0 are rebuilt from their own commits (see the README).

Views
-----

``make views`` writes the hand-off views of both levels from the routed
databases. Paths are relative to the repository.

=====================  ============================================================  =====================================
View                   Slice                                                         Top
=====================  ============================================================  =====================================
GDS                    ``build/flow/mda_slice/final.gds``                            ``build/flow/mda_top/final.gds``
LEF abstract           ``build/flow/mda_slice/views/mda_slice.lef``                  ``build/flow/mda_top/views/mda_top.lef``
Liberty, SS            ``build/flow/mda_slice/views/mda_slice_slow.lib``             ``build/flow/mda_top/views/mda_top_slow.lib``
Liberty, TT            ``build/flow/mda_slice/views/mda_slice_typical.lib``          ``build/flow/mda_top/views/mda_top_typical.lib``
Liberty, FF            ``build/flow/mda_slice/views/mda_slice_fast.lib``             ``build/flow/mda_top/views/mda_top_fast.lib``
Gate netlist           ``build/flow/mda_slice/views/mda_slice.v``                    ``build/flow/mda_top/views/mda_top.v``
SPEF                   ``build/flow/mda_slice/final.spef``                           ``build/flow/mda_top/final.spef``
SDC, ``func``          ``build/flow/mda_slice/views/mda_slice_func.sdc``             ``build/flow/mda_top/views/mda_top_func.sdc``
SDC, ``shift``         ``build/flow/mda_slice/views/mda_slice_shift.sdc``            ``build/flow/mda_top/views/mda_top_shift.sdc``
=====================  ============================================================  =====================================

The top's GDS already contains the slices' layout, so you stream only the
top's. Its SPEF holds the spine's nets alone. For flat timing, read the
slice's SPEF once for each copy (``u_slice0`` to ``u_slice3``) below the
top's.

Each Liberty view is written in a router session of its own with one corner
loaded, from the constraints without port drivers, because the timing model
would otherwise count the driver into every arc and a session with several
corners loaded gives the fast view the slow clock-to-output. The slice's
constraints drop their drivers when ``MDA_VIEW_SDC`` is set. The top's view
session removes the ``set_driving_cell`` line from a copy of
``constraints/mda_top.sdc``. The top's Liberty gives the insertion delay of
``clk`` and ``axi_clk`` as clock tree paths, which you can balance your tree
against (see Clocks). In the views of run r34 the top's largest rising
clock tree path (``max_clock_tree_path``, at the smallest input slew) is
382.3, 287.7 and 235.9 ps for ``clk`` and 407.0, 300.9 and 238.2 ps for
``axi_clk`` in the SS, TT and FF views, so each view carries its own
corner's delays. The slice's SS view gives 232 ps for ``clk``.

The SDC of each mode is the sign-off's constraints as read on the routed
layout with ``SIGNOFF_MODE`` set, drivers included. Every port delay in it
names the register whose clock arrives nearest the mean, so the files must be
written again whenever the layout changes. The slice's views are written from
the constraints in ``build/flow/mda_slice/views/mda_slice.sdc`` (no drivers,
scan controls free).

The top's synthesis, layout and sign-off read the slice's LEF and its three
Liberty views, and the top's GDS takes the slice's GDS. The sign-off of each
level reads its own GDS and final DEF, and flat timing reads the routed
netlists and the SPEF of both levels. Nothing in the project reads the top's
LEF, Liberty, gate netlist or mode SDC back, nor the slice's gate netlist,
view constraints or mode SDC. These are for the chip only.

Clocks
------

============  ========  =========  ======================================================
Clock         ``func``  ``shift``  Drive
============  ========  =========  ======================================================
``clk``       1.0 ns    10 ns      from the chip's core clock
``axi_clk``   2.0 ns    10 ns      in ``func``, ``clk`` divided by 2, with its rising
                                   edges on every other rising edge of ``clk``
============  ========  =========  ======================================================

In shift both clocks run at 10 ns with their rising edges together.
The constraints time the two clocks as one synchronous pair, so there is no
synchronizer between them and the phase relation must hold at the pins. The
skew that you may leave between the two pins follows from the flat timing of
the paths between the clocks on the routed layout of release 1.3 (the layout
of run r34), which assumes that both pins switch together:

=========  ============================  ============================
Corner     ``axi_clk`` later than        ``axi_clk`` earlier than
           ``clk`` by at most (ps)       ``clk`` by at most (ps)
=========  ============================  ============================
SS         57.2 (hold, ``clk`` to        109.2 (hold, ``axi_clk`` to
           ``axi_clk``)                  ``clk``)
FF         20.4 (hold, ``clk`` to        39.6 (hold, ``axi_clk`` to
           ``axi_clk``)                  ``clk``)
=========  ============================  ============================

Each figure is the worst slack of the check named, in ``func`` with the
sign-off's clock uncertainty. The setup checks leave more: 172.9 ps at SS
and 513.0 ps at FF from ``clk`` to ``axi_clk``, 138.0 and 558.7 ps from
``axi_clk`` to ``clk``. You may balance each pin against the largest rising
clock tree path of its own clock in the top's Liberty views (see Views),
which drives ``axi_clk`` 24.6 ps early at SS, 13.2 ps at TT and 2.3 ps at
FF, within the table. Balancing both pins to one arrival serves as well.
Both clocks may be stopped together between rising edges and restarted in the
same phase, and the block keeps its state.

Resets
------

``rst_n`` and ``axi_rst_n`` may be driven from any source, asserted and
released at any time. Each passes a two-stage synchronizer in its own clock
domain, on assertion as well as release, and every other register resets
synchronously. Hold each low for at least 4 cycles of its own clock.

In the table, E0 is the first ``clk`` edge that samples ``rst_n`` low, R0 the
first that samples it high again, and A0 and AR0 the same for ``axi_rst_n`` on
``axi_clk``.

=====================  ===============================================================
Reset                  Ports
=====================  ===============================================================
``rst_n`` alone        ``host_in_ready`` and ``buf_in_ready`` fall after E2, one edge
                       before the logic behind them enters reset. The output valids
                       are low while the core is in reset. ``axi_awready``,
                       ``axi_wready`` and ``axi_arready`` fall on the first ``axi_clk``
                       edge after E1 and stay low until the core has left reset. The
                       slave's handshake state is cleared from the second ``axi_clk``
                       edge after E2, so a transfer taken on the edge at which the
                       readies fall gets its R or B response on the next ``axi_clk``
                       edge, and is lost only if the master is not ready there. The
                       stream readies rise after R4, and the first beat is accepted
                       at R5. Other beats and transfers in flight are lost. The
                       format table and the error counters are cleared.
``axi_rst_n`` alone    The AXI4-Lite readies fall after A2 and the handshake state is
                       cleared from A3. A transfer in progress is dropped without a
                       response, and the first transfer after the release is accepted
                       at AR5. The streams, the format table and the counters are
                       untouched.
both                   The union of the two. The releases may come in either order,
                       and the slave accepts again only once both are released.
=====================  ===============================================================

The constraints bound each reset's path from its pin to its synchronizer to
one cycle of its clock (1,000 ps for ``rst_n`` and 2,000 ps for ``axi_rst_n``
in ``func``) and check no hold on it.

Port budgets
------------

The budgets below are the delays outside each level, counted from the mean
arrival of the port's clock at that level's registers. Minimum delays are 0
in both sign-off modes. Every input is driven by ``BUFx4_ASAP7_75t_L`` and
every output loads 5 fF, with 30 ps of setup and 10 ps of hold uncertainty.

Top
~~~

======================================  ===========  ======================  ======================
Port group                              Clock        ``func`` max            ``shift`` max
======================================  ===========  ======================  ======================
Host streams (``host_*``), in and out   ``clk``      650 ps                  650 ps
Buffer streams (``buf_*``), in and out  ``clk``      450 ps                  450 ps
AXI4-Lite (``axi_*``), in and out       ``axi_clk``  800 ps                  800 ps
``scan_in`` and ``scan_out`` 0 to 22    ``clk``      200 ps                  2,000 ps
``scan_in[23]`` and ``scan_out[23]``    ``axi_clk``  200 ps                  2,000 ps
``scan_en``, ``test_mode``              none         held at 0               held at 1
``rst_n``                               ``clk``      1,000 ps to its         10,000 ps to its
                                                     synchronizer            synchronizer
``axi_rst_n``                           ``axi_clk``  2,000 ps to its         10,000 ps to its
                                                     synchronizer            synchronizer
======================================  ===========  ======================  ======================

The stream and AXI4-Lite budgets are fixed times and stay the same in shift.
The scan ports take a fifth of the core period. Inside the top, after the 30
ps of uncertainty, the host ports have 320 ps, the buffer ports 520 ps and the
AXI4-Lite ports 1,170 ps, and each such bit is captured or launched by a
register at its pin. Your registers on these paths must be clocked at the
mean arrival at the top's registers, which is close to the clock tree path
that the top's Liberty gives for the port's clock (at SS in run r34, 382.3
ps for ``clk`` and 407.0 ps for ``axi_clk``).
A difference between the two comes out of the budget.

Slice
~~~~~

One set of budgets holds for all four copies in their orientations R0, MX,
MY and R180, because every copy has its pins at the corner next to the hub.

========================================  ========  ==========  ===========
Port group                                Clock     ``func``    ``shift``
========================================  ========  ==========  ===========
``rst_n`` and the ``in_*`` beat inputs    ``clk``   500 ps      5,000 ps
``in_hold`` and the ``out_*`` outputs     ``clk``   500 ps      5,000 ps
``scan_in`` and ``scan_out`` 0 to 3       ``clk``   500 ps      5,000 ps
``scan_en``, ``test_mode``                none      held at 0   held at 1
========================================  ========  ==========  ===========

The budget is half the period outside the slice, which leaves 470 ps inside
in ``func``. It is derived in the Matheson-MDA plan (Budgets and sizes,
Timing). The delays count from the mean clock arrival at the slice's
registers, 187 ps after its ``clk`` pin at SS (runs r31 to r34), so they assume that
the top's tree reaches the slice's ``clk`` pin that much earlier than the hub
registers. The top's clock tree balances the
spine against the insertion delay in the slice's Liberty to keep this.

Pins and floorplan
------------------

===================  =====  ==================================================================
Edge                 Layer  Pins, in order from west to east
===================  =====  ==================================================================
South                M5     ``host_in_*``, ``scan_in``, AXI4-Lite AW, W and B channels,
                            ``rst_n``, ``clk``, ``axi_clk``, ``axi_rst_n``, ``scan_en``,
                            ``test_mode``, AXI4-Lite AR and R channels, ``scan_out``,
                            ``host_out_*``
North                M5     ``buf_in_*``, then ``buf_out_*``
East and west        none   no signal pins
===================  =====  ==================================================================

The pins of each edge are spread evenly across the width of the spine, and
their positions are in the top's LEF. The capture and launch registers sit in
a strip of cells along each edge, so the budgets above hold from the pins.

The top routes signals on M2 to M7 (clocks on M4 to M7), and M8 and M9 carry
only its power grid. Its abstract blocks M1 to M9 over the whole outline, so
you must not route over the top, and you reach its supplies on M9 from above.
The slice routes on M2 to M5, its abstract blocks M1 to M5, and the top's
grid meets its M5 supply straps from M6.

Scan
----

The top has 24 chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 15 run
from the top's pins to the slice pins with no spine flop between. Shift both
clocks at 100 MHz with ``scan_en`` and ``test_mode`` high. ``test_mode``
forces every clock gate open and bypasses the reset synchronizers. Change
``test_mode`` only while the clocks are stopped, because a clock gate takes
its test enable without a latch and can pass a short pulse when it changes
near a clock edge.

====================  ====================================  ===========  ==========
Chains                Registers                             Clock        Flops
====================  ====================================  ===========  ==========
0 to 15               slice *s* holds 4\ *s* to 4\ *s* + 3  ``clk``      800 each
16 to 21              spine                                 ``clk``      6,082 each
22                    spine                                 ``clk``      6,083
23                    spine, AXI4-Lite slave                ``axi_clk``  65
====================  ====================================  ===========  ==========

The longest chain takes 6,083 shift cycles, 60.83 us at 100 MHz. The scan
flops have only an inverted output, and the chains have no other inverter, so
each flop inverts once. The bit at ``scan_out`` is the bit shifted in as many
cycles earlier as the chain has flops, inverted when that count is odd
(chains 22 and 23). The flop at position *k* from ``scan_in`` holds the
shifted-in bit inverted *k* − 1 times. ``make scan-shift-top`` traces each
chain of the stitched netlist and shifts a pattern through it with these
lengths and polarities. The lengths follow from the register counts, and the
spine's 42,640 flops are those of release 1.1. Which spine registers each
chain holds follows the placement, because the spine's flops are ordered by
the clock net that drives them and then by location. Release 1.0 had chains
of 6,077 and 6,078 flops and release 1.1 chains 16 and 22 of 6,103 and 6,086,
so a test program of those releases does not fit release 1.2.

Power
-----

On the testbench's workload at TT, the top draws 114.21 mW, the four slices
included, and each slice 16.85 mW (run r34), against 175.3 and 31.9 mW in
release 1.1. The slice's figure counts the specification's fixed 7.0 mW for
its five macros (1.5 mW for each 256x64 edge-store bank and 1.0 mW for the
64x64 tracker macro), and the top counts each slice at its own run's figure.

========================  ===========  ===========  ==========================
Group                     Slice (mW)   Top (mW)     What changed
========================  ===========  ===========  ==========================
memory clock pins         3.03         (slices)     gated, from 16.14
memory fixed figures      7.64         (slices)     unchanged
clock tree                1.25         5.33         the new gates included
registers                 3.01         15.66
logic and buffers         1.89         25.83
hardened slices           n/a          67.40        4 x 16.85
total                     16.85        114.21
========================  ===========  ===========  ==========================

The static IR-drop limit of 3% of the supply is shared as 2.5% in the top and
0.5% in each slice, because the drops of the two levels add, and the analysis
counts the same fixed macro figures.

The top's supply pins are vertical M9 straps, 1.6 um wide and the full
height of the die, VDD and VSS alternating with one of each every 10.8 um.
The top's sign-off feeds the grid over the whole of each M9 strap, so connect
every strap from your grid. Its drop of 0.93% (run r34; 2.05% in release 1.2)
assumes that feed, and
the drop of your own grid comes on top of it. The grid's ends on M1, M2, M6
and M8 at the die edges are pins too, but they are not meant as feed points.

What was estimated
------------------

- The memories ship typical timing views only. Their delays get 10%
  derates either way in place of the 5% for cells, and paths through them
  are estimates at SS and FF.
- Power comes from a zero-delay simulation of the workload, so glitch power
  is left out.
- The reset synchronizers' inputs are timed by a maximum delay alone.

Figures that follow the layout
------------------------------

These figures of the top come from run r34 and change with the spine's
layout. Releases 1.0 and 1.1 were 263.952 um wide and release 1.2 263.52 um.
Read them again from the views, or from the record in the Matheson-MDA runs
of the run that signs off a new layout.

=================================  ====================  =================================
Figure                             Value in run r34      Where to read it again
=================================  ====================  =================================
Top outline                        264.384 x 326.16 um   ``SIZE`` in the top's LEF
Pin positions                      by edge, above        the top's LEF
Top clock latency, SS              407 ps mean at the    clock tree paths in the top's
                                   registers             Liberty, the runs' records
Top IR drop                        0.93%                 the runs' records
Top power                          114.21 mW             the runs' records
Reference registers of the SDC     by mode               the mode SDC files
Spine registers of each chain      by placement          ``make scan-shift-top``
=================================  ====================  =================================
