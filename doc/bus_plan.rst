Matheson-MDA spine bus plan
===========================

The spine carries four streams between its edge strips and the hub. The host
streams enter and leave on the south edge and the buffer streams on the north
edge, 1,204 bits in all. Each of the four slices has its own input and output
bus between the hub and the pins at its spine-facing corner. Every bus is
registered at both ends. No bus has a feedthrough, because the slice abstract
has pins for the slice's own ports alone (513 pins).

Each launch strip also sends the CSR its stream's error event and the 8-bit
tag of the error beat. These lines run from register to register with no port
in between. The buffer stream's lines cross the whole spine, from the north
launch strip to the CSR in the south, and the plan lists them as a register
group. The host stream's lines are listed as a short group as well. Their
launch strip lies at the south edge. In the release 1.1 top, placement drew the
CSR's host capture registers 56 um to 85 um up the spine, and the lines
reached 109 um north alongside ``u_slice0`` and ``u_slice2``. In the first
release 1.2 layouts those registers lay within 16 um of the south edge.

The CSR also holds the namespace format table, 32 entries of 5 bits, and the
dispatcher looks up the format of every input beat in it by the beat's
namespace. The looked-up format is stored with the beat in the hub queues, so
the table's 160 registers in the south reach the queue entries at the middle
of the spine through the lookup multiplexers alone. The plan lists these lines
as the register group ``format_table``. In the first release 1.2 layouts the
table lay 12 um to 21 um from the south edge, and the queue entries that take
the format 148 um to 189 um from it. The lines stay in the spine and cross no
slice.

Buses in the routed top
-----------------------

The table gives each bus as the release 1.2 routed top of run r31 has it, written by
``scripts/bus_table.py`` from the check's measured report. The width counts
every port or slice pin of the bus, or every register of a register group's
first station. Some ports and pins are unloaded or tied and carry no station,
and their number is given in parentheses. Stations are the registers that
every other bit of the bus passes. Lengths are routed wire in mm per layer,
over all nets from the first station to the last, the hub's fan-out to its
queues included. The last column but one gives the wire that lies over a slice
outline, with the number of nets that have any.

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
     - M2 5.7, M3 25.5, M4 14.0, M5 37.7, M6 7.2, M7 20.8
     - ``u_slice0`` and ``u_slice1``, 6 nets: M6 90 um, M7 35 um
     - 0
   * - ``host_out``
     - 299
     - stream stage
     - south pins
     - south launch strip, stream stage
     - M2 3.7, M3 9.0, M4 5.9, M5 11.5, M6 3.8, M7 4.7
     - ``u_slice2``, 8 nets: M6 14 um, M7 8 um
     - 0
   * - ``buf_in``
     - 303 (4)
     - north pins
     - hub queues
     - north capture strip, hub queue
     - M2 5.5, M3 20.5, M4 13.0, M5 28.6, M6 5.7, M7 14.1
     - ``u_slice0``, 1 net: M6 2 um, M7 1 um
     - 0
   * - ``buf_out``
     - 299
     - stream stage
     - north pins
     - north launch strip, stream stage
     - M2 3.7, M3 15.3, M4 5.8, M5 23.1, M6 3.2, M7 11.5
     - none
     - 0
   * - slice 0 ``in_*``
     - 173 (4)
     - dispatch registers
     - u_slice0 pins
     - dispatch register
     - M2 0.7, M3 4.2, M4 1.9, M5 6.1, M6 1.0, M7 3.3
     - ``u_slice0`` and ``u_slice1``, 9 nets: M6 28 um, M7 142 um
     - 0
   * - slice 0 ``out_*``
     - 326 (6)
     - u_slice0 pins
     - merger entries
     - merger entry
     - M2 5.0, M3 14.5, M4 18.3, M5 21.8, M6 14.2, M7 12.3
     - none
     - 0
   * - slice 1 ``in_*``
     - 173 (4)
     - dispatch registers
     - u_slice1 pins
     - dispatch register
     - M2 0.8, M3 4.2, M4 1.8, M5 5.7, M6 1.1, M7 2.4
     - ``u_slice0`` and ``u_slice1``, 14 nets: M6 70 um, M7 150 um
     - 0
   * - slice 1 ``out_*``
     - 326 (6)
     - u_slice1 pins
     - merger entries
     - merger entry
     - M2 4.9, M3 15.9, M4 18.4, M5 24.0, M6 12.4, M7 15.2
     - none
     - 0
   * - slice 2 ``in_*``
     - 173 (4)
     - dispatch registers
     - u_slice2 pins
     - dispatch register
     - M2 1.6, M3 3.8, M4 5.3, M5 4.9, M6 5.1, M7 3.8
     - ``u_slice2`` and ``u_slice3``, 46 nets: M6 135 um, M7 775 um
     - 0
   * - slice 2 ``out_*``
     - 326 (6)
     - u_slice2 pins
     - merger entries
     - merger entry
     - M2 3.7, M3 14.1, M4 11.2, M5 20.8, M6 5.9, M7 12.8
     - ``u_slice2``, 22 nets: M6 141 um, M7 280 um
     - 0
   * - slice 3 ``in_*``
     - 173 (4)
     - dispatch registers
     - u_slice3 pins
     - dispatch register
     - M2 1.6, M3 3.7, M4 5.2, M5 5.5, M6 5.8, M7 4.5
     - ``u_slice2`` and ``u_slice3``, 43 nets: M6 100 um, M7 709 um
     - 0
   * - slice 3 ``out_*``
     - 326 (6)
     - u_slice3 pins
     - merger entries
     - merger entry
     - M2 3.4, M3 15.8, M4 11.6, M5 24.0, M6 6.4, M7 15.0
     - ``u_slice3``, 10 nets: M6 34 um, M7 145 um
     - 0
   * - AXI4-Lite
     - 106 (34)
     - south pins
     - CSR
     - CSR
     - M2 0.6, M3 0.7, M4 1.0, M5 0.5, M6 0.5, M7 0.1
     - none
     - 0
   * - ``csr_events_north``
     - 9
     - north launch strip
     - CSR
     - north launch strip, CSR
     - M2 0.2, M3 1.1, M4 0.2, M5 2.3, M6 0.0, M7 2.0
     - none
     - 0
   * - ``csr_events_south``
     - 9
     - south launch strip
     - CSR
     - south launch strip, CSR
     - M2 0.2, M3 0.2, M4 0.1, M5 0.0, M6 0.0, M7 0.0
     - none
     - 0
   * - ``format_table``
     - 160
     - CSR
     - hub queues
     - CSR format table, hub queue
     - M2 0.8, M3 1.0, M4 1.1, M5 0.4, M6 0.3, M7 0.1
     - none
     - 0

The unloaded and tied bits are the two low bits of ``offset`` and ``length``
on both input streams and on every slice's ``in_*`` bus, the three low bits of
``out_data_offset`` and ``out_meta_offset`` of every slice, and on AXI4-Lite
the two low address bits, the unused ``wdata`` bits and ``wstrb[3:1]``.

The register groups may use M2, as the AXI4-Lite bus does. Most of the event
and tag groups' wire is the CSR's own error counters and read multiplexer,
which the event and tag feed. That logic is local, and much of its wire lies
on M2 (42% of the host event line's wire in the release 1.0 top). The format
table also feeds the CSR's read multiplexer, and 17% of its wire lies on M2
in the release 1.2 top, above the 12% allowed for pin access.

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
45 s and writes the measured figures to ``build/bus/bus_measured.json``. You
can point it elsewhere with ``BUS_DEF``, ``BUS_PLAN`` and ``BUS_BUILD``.

The check traces each bus from its ports or slice pins through the logic
between registers, station by station. It sets aside the nets of the clock,
reset and test trees, and any net with more than 32 loads, which is taken as
control rather than bus. A register group is marked ``"registers": true`` in
the plan instead of naming ports. Its bits are the registers of its first
station whose logic reaches a register of its last station, and it is then
traced from their outputs like any other bus. Scan-in pins are left out of
this trace, because the scan chain links registers that share no data (the
south launch strip's ``skid_valid`` reaches ``u_csr.buf_errors[31]`` that
way). For every bus the check then requires the following:

- the width and the number of unloaded or tied bits are as planned, and a
  register group is found with exactly its planned number of registers,
- every other bit reaches every planned station,
- wire lies only on the planned layers, except for pin access on M1 (at most
  1% of the bus's wire length) and M2 (at most 12%),
- wire over a slice outline lies on M6 or M7, where the outer 0.2 um of the
  outline is left for pin access,
- no bit reaches the pins of another slice, and the slice abstract has no pin
  outside the slice's ports.

It exits with 1 on any miss and with 2 when an input is missing, a DEF
section or line cannot be parsed or the plan is incomplete.

Note that the port buses follow the scan chain into and out of their
stations. Their figures include that wire (0.5 mm of ``host_out`` in the
release 1.1 top), and part of the north tag lines is counted in ``buf_out``
as well.

Each looked-up format bit loads 32 queue entries of its direction (four queues
of eight entries), which is the control limit itself. The router's repair
splits these nets, to at most 17 loads in the release 1.2 top, so no net of
the format table group is set aside there. Each of its 160 registers reaches
its 64 queue entries in all eight queues.

A net set aside as control is neither measured nor followed. A register group
fails on its width only when one of its registers reaches no register of its
last station at all. If part of the format table's fan-out were set aside, the
group could still pass with that part's wire left out. With the limit lowered
to 16, the check passes the group with 4,888 um of wire instead of 5,031 um,
although 64 of its registers then reach only four or five of the eight queues.

The check was seen to fail on three bad inputs. A plan with a width of 302
for ``host_in`` and without M7 for ``buf_out`` gave ``width 303, planned
302`` and ``7714.7 um on M7, not planned``, with exit code 1. A copy of the
DEF whose ``host_in_data[5]`` net had its M6 segment moved to M8 gave
``2.4 um on M8, not planned``, with exit code 1. A DEF cut off inside its
NETS section gave ``NETS has no END``, with exit code 2.

The event and tag groups were checked on the release 1.1 top, where all 16
checks pass. The format table group was checked on the release 1.2 top, where
all 17 checks pass. Each of the following bad inputs gave exit code 1.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Result
   * - release 1.0 top, which has the event lines and no tag lines
     - ``width 1, planned 9`` for both groups
   * - plan with a width of 8 for ``csr_events_north``
     - ``width 9, planned 8``, with the nine registers found
   * - plan whose south launch strip pattern matches no register
     - ``no register of the south launch strip in the DEF``
   * - plan whose CSR pattern matches no register
     - ``group not found, none of the 606 registers of the north launch strip
       reaches the CSR``
   * - DEF with the M7 segment of a north tag net moved to M8
     - ``27.1 um on M8, not planned`` for ``csr_events_north`` and ``buf_out``
   * - plan with a width of 159 for ``format_table``
     - ``width 160, planned 159``, with the 160 registers found
   * - plan whose CSR format table pattern matches no register
     - ``no register of the CSR format table in the DEF``
   * - plan whose hub queue pattern for ``format_table`` matches no register
     - ``group not found, none of the 160 registers of the CSR format table
       reaches the hub queue``
