Matheson-MDA spine bus plan
===========================

The spine carries four streams between its edge strips and the hub. The host
streams enter and leave on the south edge and the buffer streams on the north
edge, 1,204 bits in all. Each of the four slices has its own input and output
bus between the hub and the pins at its spine-facing corner. Every bus is
registered at both ends. No bus has a feedthrough, because the slice abstract
has pins for the slice's own ports alone (513 pins).

Buses in the routed top
-----------------------

The table gives each bus as the routed top of 25 December 2026 has it
(``build/flow/mda_top/final.def``). The width counts every port or slice pin
of the bus. Some of them are unloaded or tied and carry no station, and their
number is given in parentheses. Stations are the registers that every other
bit of the bus passes, in the order of the data. Lengths are routed wire in
mm per layer, over all nets from the first station to the last, the hub's
fan-out to its queues included. The last column but one gives the wire that
lies over a slice outline, with the number of nets that have any.

.. list-table::
   :header-rows: 1
   :widths: 10 9 10 10 22 24 20 7

   * - Bus
     - Width
     - From
     - To
     - Stations
     - Layers (mm)
     - Over the slices
     - Feed-throughs
   * - ``host_in``
     - 303 (4)
     - south pins
     - hub
     - south capture strip, hub queue ``g_queue[0]``
     - M2 4.8, M3 20.6, M4 9.7, M5 30.4, M6 5.7, M7 12.0
     - ``u_slice0``, 83 nets: M6 481 um, M7 566 um
     - 0
   * - ``host_out``
     - 299
     - hub
     - south pins
     - offer ``g_direction[1]``, south launch strip
     - M2 7.0, M3 15.4, M4 11.6, M5 16.1, M6 5.8, M7 8.7
     - ``u_slice2``, 84 nets: M6 456 um, M7 534 um
     - 0
   * - ``buf_in``
     - 303 (4)
     - north pins
     - hub
     - north capture strip, hub queue ``g_queue[1]``
     - M2 3.7, M3 20.5, M4 6.6, M5 30.4, M6 2.6, M7 12.1
     - ``u_slice1``, 26 nets: M6 79 um, M7 56 um
     - 0
   * - ``buf_out``
     - 299
     - hub
     - north pins
     - offer ``g_direction[0]``, north launch strip
     - M2 5.0, M3 15.8, M4 8.8, M5 16.9, M6 3.3, M7 7.7
     - ``u_slice3``, 23 nets: M6 51 um, M7 43 um
     - 0
   * - slice 0 ``in_*``
     - 173 (4)
     - hub
     - ``u_slice0``
     - dispatch register
     - M2 0.6, M3 1.7, M4 1.2, M5 1.4, M6 0.5, M7 0.8
     - ``u_slice0`` and ``u_slice1``, 16 nets: M6 29 um, M7 203 um
     - 0
   * - slice 0 ``out_*``
     - 326 (6)
     - ``u_slice0``
     - hub
     - merger entry
     - M2 2.0, M3 10.3, M4 8.4, M5 17.6, M6 3.5, M7 6.9
     - none
     - 0
   * - slice 1 ``in_*``
     - 173 (4)
     - hub
     - ``u_slice1``
     - dispatch register
     - M2 0.5, M3 1.5, M4 1.3, M5 1.3, M6 0.4, M7 0.9
     - ``u_slice0`` and ``u_slice1``, 24 nets: M6 37 um, M7 225 um
     - 0
   * - slice 1 ``out_*``
     - 326 (6)
     - ``u_slice1``
     - hub
     - merger entry
     - M2 1.6, M3 10.8, M4 5.7, M5 19.5, M6 2.0, M7 7.4
     - ``u_slice1``, 1 net: M6 1 um, M7 14 um
     - 0
   * - slice 2 ``in_*``
     - 173 (4)
     - hub
     - ``u_slice2``
     - dispatch register
     - M2 0.7, M3 1.6, M4 3.3, M5 1.4, M6 1.6, M7 0.9
     - ``u_slice2`` and ``u_slice3``, 9 nets: M6 7 um, M7 119 um
     - 0
   * - slice 2 ``out_*``
     - 326 (6)
     - ``u_slice2``
     - hub
     - merger entry
     - M2 1.4, M3 11.7, M4 4.5, M5 20.3, M6 1.1, M7 7.7
     - ``u_slice2``, 4 nets: M6 6 um, M7 52 um
     - 0
   * - slice 3 ``in_*``
     - 173 (4)
     - hub
     - ``u_slice3``
     - dispatch register
     - M2 0.7, M3 1.5, M4 3.0, M5 1.4, M6 1.7, M7 0.5
     - ``u_slice2`` and ``u_slice3``, 6 nets: M6 3 um, M7 77 um
     - 0
   * - slice 3 ``out_*``
     - 326 (6)
     - ``u_slice3``
     - hub
     - merger entry
     - M2 1.4, M3 9.3, M4 5.2, M5 16.5, M6 1.5, M7 5.2
     - none
     - 0
   * - AXI4-Lite
     - 106 (34)
     - south pins
     - CSR
     - CSR registers
     - M2 0.5, M3 0.6, M4 0.4, M5 0.5, M6 0.1, M7 0.3
     - none
     - 0

The unloaded and tied bits are the two low bits of ``offset`` and ``length``
on both input streams and on every slice's ``in_*`` bus, the three low bits of
``out_data_offset`` and ``out_meta_offset`` of every slice, and on AXI4-Lite
the two low address bits, the unused ``wdata`` bits and ``wstrb[3:1]``.

Note that the router kept the streams in the spine. They run north-south on
M3, M5 and M7 with M4 and M6 for the turns, and only the nets next to a slice
cross its outline, on M6 and M7 and never deeper than 12 um. The Matheson-MDA
plan (Routing and bus plan) intends each stream to run over its slice pair on
M7, half its bits over each slice. The check holds the top to the routed
figures above, so a rerun that moves the streams over the slices will fail it
until this plan is updated. M6 is used over the slices, between the straps
of the slice grid, although the grid was laid out on the assumption that it
would carry no bus there.

Checking the routed top
-----------------------

You run the check with ``make check-bus-plan``. It reads the routed top's
DEF, the technology LEF, the standard-cell LEFs and the slice abstract, and
the plan in ``scripts/bus_plan.json``, which holds the table above as data and
was written by hand from the check's own ``--report`` output. It takes about
12 s and writes the measured figures to ``build/bus/bus_measured.json``. You
can point it elsewhere with ``BUS_DEF``, ``BUS_PLAN`` and ``BUS_BUILD``.

The check traces each bus from its ports or slice pins through the logic
between registers, station by station. It sets aside the nets of the clock,
reset and test trees, and any net with more than 32 loads, which is taken as
control rather than bus. For every bus it then requires the following:

- the width and the number of unloaded or tied bits are as planned,
- every other bit reaches every planned station,
- wire lies only on the planned layers, except for pin access on M1 (at most
  1% of the bus's wire length) and M2 (at most 12%),
- wire over a slice outline lies on M6 or M7 and over the planned slices
  only, where the outer 0.2 um of the outline is left for pin access,
- no bit reaches the pins of another slice, and the slice abstract has no pin
  outside the slice's ports.

It exits with 1 on any miss and with 2 when an input is missing, a DEF
section or line cannot be parsed or the plan is incomplete.

The check was seen to fail on three bad inputs. A plan with a width of 302
for ``host_in`` and without M7 for ``buf_out`` gave ``width 303, planned
302`` and ``7714.7 um on M7, not planned``, with exit code 1. A copy of the
DEF whose ``host_in_data[5]`` net had its M6 segment moved to M8 gave
``2.4 um on M8, not planned``, with exit code 1. A DEF cut off inside its
NETS section gave ``NETS has no END``, with exit code 2.
