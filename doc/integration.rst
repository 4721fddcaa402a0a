Matheson-MDA integration notes
==============================

Matheson-MDA is delivered as one hardened top, ``mda_top``, that contains four
copies of the hardened slice ``mda_slice``. You place the top as a macro
between the PCIe transaction layer to the south and the buffer manager to the
north. The ports and registers are specified in the Matheson-MDA interface
specification, and the design behind them in the Matheson-MDA plan.

Views
-----

``make views`` writes the hand-off views of both levels from the routed
databases.

====================================  ====================================================
View                                  File
====================================  ====================================================
Slice abstract                        ``build/flow/mda_slice/views/mda_slice.lef``
Slice timing, SS, TT and FF           ``build/flow/mda_slice/views/mda_slice_{slow,typical,fast}.lib``
Slice netlist and constraints         ``build/flow/mda_slice/views/mda_slice.v`` and ``.sdc``
Slice and top GDS                     ``build/flow/mda_slice/final.gds``, ``build/flow/mda_top/final.gds``
Top netlist and parasitics            ``build/flow/mda_top/final.v``, ``build/flow/mda_top/final.spef``
Constraints by mode                   ``constraints/mda_top.sdc`` with ``SIGNOFF_MODE`` set
                                      to ``func`` or ``shift``
====================================  ====================================================

Each Liberty view is written in a session of its own from the constraints
without port drivers, because a session with several corners loaded gives the
fast view the slow clock-to-output. The memories' timing views are typical
only, so figures on paths through them are estimates.

Clocks and resets
-----------------

Drive ``axi_clk`` from a divide-by-2 of the clock that drives ``clk``, with
its rising edges on every other rising edge of ``clk``. The constraints time
the two as one synchronous pair, so there is no synchronizer between them and
the phase relation must hold at the pins. ``rst_n`` and ``axi_rst_n`` may be
driven from any source; each passes a two-stage synchronizer in its own
domain. Hold each low for at least 4 cycles of its clock. The ready outputs
fall on the second edge after the one that first samples the reset low, and
after a release the first transfer is accepted on the fifth edge after the one
that samples it high.

Pins and floorplan
------------------

The host stream, the AXI4-Lite port, the clocks, resets and scan pins are on
the south edge, and the buffer streams on the north edge, across the width of
the spine. Their capture and launch registers sit in a strip of cells along
each edge, so the port budgets (650 ps host, 450 ps buffer, 800 ps AXI4-Lite,
outside the block) hold from the pins. The top routes signals on M1 to M7, and
its power grid uses M8 and M9, which you connect from above.

Scan
----

The top has 24 chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 15 run
through the slices (slice *s* has chains 4\ *s* to 4\ *s* + 3), 16 to 22 are
the spine's ``clk`` registers and 23 its ``axi_clk`` registers, so no chain
mixes the two clocks. In shift mode (``scan_en`` and ``test_mode`` high) both
clocks run at 10 ns. ``test_mode`` forces every clock gate open and bypasses
the reset synchronizers. The scan flops have only an inverted output, so a
chain inverts once per flop; ``make scan-shift-top`` shifts a pattern through
every chain of the stitched netlist and gives each chain's length and
polarity.

Power
-----

Static IR drop is budgeted as 2.5% of the supply at the top and 0.5% in each
slice, with 1.5 mW for each 256x64 bank and 1.0 mW for each 64x64 tracker
macro. Feed the top's M9 straps from your grid at the pitch that the top's
sign-off run assumes (see the power sources in its sign-off configuration).
