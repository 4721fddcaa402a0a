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

The table gives each bus as the routed top of run r23 has it
(``build/flow/mda_top/final.def``), written by ``scripts/bus_table.py`` from
the check's measured report. The width counts every port or slice pin
of the bus. Some of them are unloaded or tied and carry no station, and their
number is given in parentheses. Stations are the registers that every other
bit of the bus passes. Lengths are routed wire in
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
     - hub queues
     - south capture strip, hub queue
     - M2 5.9, M3 21.3, M4 17.4, M5 46.9, M6 8.9, M7 23.4
     - ``u_slice1``, 5 nets: M6 50 um, M7 17 um
     - 0
   * - ``host_out``
     - 299
     - stream stage
     - south pins
     - south launch strip, stream stage
     - M2 4.1, M3 8.8, M4 8.7, M5 11.0, M6 4.4, M7 2.5
     - ``u_slice2``, 8 nets: M6 15 um, M7 8 um
     - 0
   * - ``buf_in``
     - 303 (4)
     - north pins
     - hub queues
     - north capture strip, hub queue
     - M2 6.4, M3 19.4, M4 18.1, M5 29.4, M6 4.9, M7 7.5
     - ``u_slice1``, 5 nets: M6 40 um, M7 23 um
     - 0
   * - ``buf_out``
     - 299
     - stream stage
     - north pins
     - north launch strip, stream stage
     - M2 3.7, M3 15.2, M4 6.5, M5 30.0, M6 2.5, M7 10.8
     - none
     - 0
   * - slice 0 ``in_*``
     - 173 (4)
     - dispatch registers
     - u_slice0 pins
     - dispatch register
     - M2 0.7, M3 4.3, M4 1.6, M5 6.4, M6 0.6, M7 3.2
     - ``u_slice0`` and ``u_slice1``, 38 nets: M6 92 um, M7 564 um
     - 0
   * - slice 0 ``out_*``
     - 326 (6)
     - u_slice0 pins
     - merger entries
     - merger entry
     - M2 4.4, M3 11.5, M4 19.5, M5 20.1, M6 10.8, M7 6.6
     - none
     - 0
   * - slice 1 ``in_*``
     - 173 (4)
     - dispatch registers
     - u_slice1 pins
     - dispatch register
     - M2 0.8, M3 3.2, M4 2.9, M5 5.5, M6 1.3, M7 2.2
     - ``u_slice0`` and ``u_slice1``, 34 nets: M6 77 um, M7 458 um
     - 0
   * - slice 1 ``out_*``
     - 326 (6)
     - u_slice1 pins
     - merger entries
     - merger entry
     - M2 4.3, M3 12.9, M4 20.7, M5 30.2, M6 9.9, M7 9.1
     - ``u_slice3``, 2 nets: M6 13 um, M7 8 um
     - 0
   * - slice 2 ``in_*``
     - 173 (4)
     - dispatch registers
     - u_slice2 pins
     - dispatch register
     - M2 1.3, M3 3.6, M4 5.8, M5 6.2, M6 3.2, M7 3.4
     - ``u_slice2`` and ``u_slice3``, 47 nets: M6 163 um, M7 703 um
     - 0
   * - slice 2 ``out_*``
     - 326 (6)
     - u_slice2 pins
     - merger entries
     - merger entry
     - M2 3.4, M3 11.1, M4 14.3, M5 20.1, M6 6.2, M7 5.7
     - ``u_slice2`` and ``u_slice3``, 7 nets: M6 20 um, M7 72 um
     - 0
   * - slice 3 ``in_*``
     - 173 (4)
     - dispatch registers
     - u_slice3 pins
     - dispatch register
     - M2 1.3, M3 4.1, M4 5.1, M5 5.8, M6 3.4, M7 3.0
     - ``u_slice2`` and ``u_slice3``, 56 nets: M6 153 um, M7 893 um
     - 0
   * - slice 3 ``out_*``
     - 326 (6)
     - u_slice3 pins
     - merger entries
     - merger entry
     - M2 3.5, M3 14.1, M4 13.6, M5 26.0, M6 6.7, M7 11.3
     - ``u_slice3``, 17 nets: M6 79 um, M7 180 um
     - 0
   * - AXI4-Lite
     - 106 (34)
     - south pins
     - CSR
     - CSR
     - M2 0.6, M3 0.6, M4 1.0, M5 0.5, M6 0.3, M7 0.1
     - none
     - 0

The unloaded and tied bits are the two low bits of ``offset`` and ``length``
on both input streams and on every slice's ``in_*`` bus, the three low bits of
``out_data_offset`` and ``out_meta_offset`` of every slice, and on AXI4-Lite
the two low address bits, the unused ``wdata`` bits and ``wstrb[3:1]``.

The slice abstract blocks M1 to M5, so the top can cross a slice only on M6
and M7, and the plan allows every bus to do so over any slice. The router
keeps the streams in the spine. They run north-south on M3, M5 and M7 with M4
and M6 for the turns, and only the nets next to a slice cross its outline.
The Matheson-MDA plan (Routing and bus plan) intends each stream to run over
its slice pair on M7, half its bits over each slice. M6 is used over the
slices, between the straps of the slice grid, although the grid was laid out
on the assumption that it would carry no bus there. An earlier version of
the plan held each bus to the slices that one routed top had it cross, and
failed on the next layout, where placement had moved some merger entries.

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
- wire over a slice outline lies on M6 or M7, where the outer 0.2 um of the
  outline is left for pin access,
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
