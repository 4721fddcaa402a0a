ECOs on the routed top
======================

A change asked for after a release is handed off is made as a functional ECO
on the release's routed top. The release's RTL, bench and scripts stay as they
are, so make rebuilds its database. The ECO's RTL and bench changes are
patches in ``eco/NAME/``, which make applies to a copy of ``rtl/`` and ``tb/``
in ``build/NAME/src``. The ECO then builds as a level of its own,
``mda_top_NAME``, in ``build/flow/mda_top_NAME``.

The patched copy is synthesized as the release was. The patch is derived from
the release's synthesized netlist and the new one: the registers and gates to
add, the pins to reconnect and the old gates that nothing reads any more.
Nets are matched by simulating both netlists from the same random values, and
the sign-off's equivalence check proves the result. The patch script then
edits the routed start database. New flops become scan flops, hang on the
clock leaf of the nearest start flop with the same clock source and join that
flop's scan chain just ahead of it. New cells are placed with every start cell
locked, only new nets are repaired, and only the nets whose pins changed are
rerouted. The release's fill, timing ECO and final scripts follow.

Setting up an ECO
-----------------

You need four things, all named after the ECO (``eco2`` in the examples).

1. The patches in ``eco/eco2/``, each made with ``diff -u`` against the
   release's ``rtl/`` and ``tb/`` and applied with ``-p1`` (paths such as
   ``a/rtl/top/mda_csr.sv``). They are applied in the order of their names.
   A hunk that fails, needs fuzz or lands at an offset stops the build, so
   make the patches against exactly the release's sources.
2. A design file, ``designs/mda_top_eco2.json``, a copy of the release's with
   every RTL and bench file and include folder taken from ``build/eco2/src``.
3. A sign-off configuration, ``signoff/mda_top_eco2.toml``, a copy of the
   release top's with the changes below.
4. The ECO's own goals in that configuration, derived in its run record.

The configuration includes the same locked limits as the release top, reads
the new design file and judges the ECO's build folder. Its synthesis netlist
is the patched RTL synthesized afresh, because equivalence proves the ECO'd
layout against it.

::

   include = "signoff/mda_top.limits.toml"
   design = "designs/mda_top_eco2.json"

   [files]
   synth = "build/flow/mda_top_eco2/synth/mda_top.v"
   def = "build/flow/mda_top_eco2/final.def"
   gds = "build/flow/mda_top_eco2/final.gds"

The ``[frozen]`` table compares the final layout with its start, the DEF of
the routed release top. The ECO keeps the ports, pins, pin order, outline,
the place of every start cell and the clock tree, and the supply layers above
the signal routes.

::

   [frozen]
   start = "build/flow/mda_top/final.def"
   keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
   layers = ["V7", "M8", "V8", "M9"]
   reason = "release 1.2 takes this change as a functional ECO on its routed top"
   except = ["u_csr.new_flag*", "_12345_"]

``placement`` also counts a removed cell and ``clock_tree`` an added flop, so
list both under ``except``: the added flops by their register names, and the
removed cells as the first sign-off run prints them (the patch's
``reports/eco_cells.rpt`` lists them as well). Give the reason for both in a
comment above the list.

The goals bound what the ECO may change. ``cells_moved`` and
``cells_resized`` are at most 0, since the patch script stops if it moves or
resizes a start cell. ``cells_added``, ``cells_removed`` and
``nets_rerouted`` get a margin over the first run, and ``setup_slack_ns`` and
``hold_slack_ns`` a floor.

Building it
-----------

Set ``ECO`` on every make command. Without it the targets below stop with a
message, and the rest of the build is unaffected.

==================  ==========================================================
Variable            Meaning
==================  ==========================================================
``ECO``             the ECO's name, a lower-case word such as ``eco2``
``ECO_PATCHES``     the patches in order, by default ``eco/$(ECO)/*.patch``
``ECO_START``       the routed start database, by default the release top's
                    ``build/flow/mda_top/final.odb``
``ECO_PREFIX``      prefix of every added cell and net, by default ``$(ECO)_``,
                    which must be new to the start layout
==================  ==========================================================

The start must be a release top as the flow built it. The netlist it was
built from and its abstract are taken from the same build folder
(``synth/mda_top.v`` and ``views/mda_top.lef``), or from
``ECO_START_NETLIST`` and ``ECO_START_LEF`` if you set them.

=======================  =====================================================
Target                   Result
=======================  =====================================================
``make eco-src``         the patched copy in ``build/$(ECO)/src``
``make synth-eco``       the patched RTL synthesized
``make patch-eco``       the derived patch, as ``eco_patch.json`` and
                         ``eco_patch.tcl``
``make grt-eco``         the patch to global route (``eco_grt.odb``), for
                         judging it quickly
``make route-eco``       the patch to detailed route (``13_drt.odb``)
``make final-eco``       fill, timing ECO and the final layout
``make gds-eco``         the merged GDS
``make views-eco``       the hand-off views, whose abstract must equal the
                         start layout's
``make equiv-eco``       equivalence of the ECO'd netlist with the patched RTL
``make picture-eco``     the ECO'd top with the added cells highlighted
=======================  =====================================================

For example::

   make gds-eco ECO=eco2
   signoff run signoff/mda_top_eco2.toml --only lock,design,bench
   signoff run signoff/mda_top_eco2.toml -j 4

The patch reports are in ``build/flow/mda_top_eco2/reports``:
``eco_registers.rpt`` (each new flop, its anchor, clock net and chain),
``eco_cells.rpt`` (every added and removed cell), ``eco_nets.txt`` (the
rerouted nets) and ``eco_new_nets.rpt`` (the new nets by span).

What the patch handles
----------------------

The derivation stops rather than guess. The ports must stay as they are, no
register may be removed, and no output port may change its function. Every
new register must be a plain flop of the kit (``DFFHQNx*``), which the script
turns into its scan twin. New flops of the port modules are placed in their
edge strip, south or north of the slices, as ``eco_strips`` in
``flow/eco/config.tcl`` names them. If your ECO adds pin registers to another
module, add its instance prefix there.

Release 1.1
-----------

Release 1.1 (the error tag captures) was built this way as level
``mda_top_eco1``. Its patches are part of ``rtl/`` and ``tb/`` since
release 1.2. Release 1.1 is rebuilt from its release commit, named in the
README.
