Functional ECOs
===============

An ECO changes the function of a signed-off level without building it again. We
synthesize the changed RTL, find the registers, clock-gate enables, output ports and
macro inputs whose logic changed, and patch only those cones into the signed-off
database. The result is signed off against its own start copy, so the check proves that
nothing else moved.

Each change lives in a folder of its own, ``eco/<name>/``, and is built with::

    make eco DESIGN=rir_tile ECO=<name>
    make eco-signoff DESIGN=rir_tile ECO=<name>

The level must have been built to its final stage first. Everything the ECO writes goes
to ``build/<level>/eco/<name>/``.

The change folder
-----------------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``README.rst``
     - what changes and why
   * - ``settings.json``
     - ``level`` (``rir_tile`` or ``rir_top``) and ``kind`` (``metal-only`` or ``all-layer``)
   * - ``rtl/...``
     - each changed RTL file whole, at the path it has under ``rtl/`` (``rtl/top/rir_apb.sv``
       becomes ``eco/<name>/rtl/top/rir_apb.sv``)
   * - ``design.json``
     - a copy of the level's design JSON with the changed files in place of the originals
   * - ``signoff.toml``
     - the change's sign-off configuration (see below)

A metal-only change rewires spare cells and adds, removes and moves nothing, so the base
layers and the fill stay as they are. An all-layer change adds the patch's own cells in
free sites next to their nets, with every start cell locked while they are placed.

How the patch is found
----------------------

Both netlists, the signed-off layout netlist (``build/<level>/<level>.v``) and the new
synthesized one, are simulated on 16,384 random patterns. Every boundary signal gets its
value from a hash of its name, so a port, a register (by its RTL name, without the
``$_DFF_P_`` kind that synthesis appends) or a macro output reads the same in both. Scan
enable is held at 0, and the scan outputs and the tiles' scan inputs are left out. An
endpoint whose values differ has changed. An endpoint whose values hardly move (fewer than
24 ones or zeros, an address decode for example) is compared exactly over all values of
its support when that support is 20 signals or fewer.

For each changed endpoint we first try a single gate, an AND or OR of the endpoint's old
net with one other layout net of either polarity, since that keeps the old cone and its
hold buffers. Where no such net exists (or the difference is too rare in the random values
to trust), we walk back through the new netlist. A net whose values equal
those of a layout net, or their complement, is a cut point and reuses that net (through an
inverter for a complement). We prefer the nets of the endpoint's old cone, and among equal
nets the one behind the most buffers, so that hold buffers in front of inputs stay in the
path. The gates above the cut points are the patch. For a metal-only change the patch is
broken into NAND2, NOR2, XOR2 and inverters and mapped onto the nearest free spares, with
AOI21 and OAI21 standing in for NOR2 and NAND2 (both A inputs on one net) when those run
out. Before anything reaches the layout, the patched layout netlist is simulated again on
other patterns and must match the new netlist at every endpoint.

In the layout, the patch is wired in, only the touched nets are routed again, and the
final stage of the flow writes the DEF, netlist, SPEF and GDS. An all-layer patch also gets
a hold repair that may buffer only the patch's own nets. The routed netlist is then
compared with the new one once more, and ``eco.json`` records the figures:

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
   * - ``endpoints_changed``
     - endpoints whose logic the change touches
   * - ``cells_added``, ``spares_used``
     - cells placed new (all-layer) or spares rewired (metal-only)
   * - ``cells_moved``, ``cells_removed``
     - start cells that moved or went (must be empty; fillers are counted apart)
   * - ``nets_rerouted``
     - nets whose wires were destroyed and routed again by the ECO
   * - ``timing_ps``
     - setup WNS at SS and hold WNS at FF, before and after, from the routed timing report
   * - ``unproved_endpoints``
     - quiet endpoints too wide to compare exactly (in ``patch.json``)

Routing of the touched nets
---------------------------

Left to itself, the detailed router also rewires neighbours of the nets it routes, clock
trunks included, whatever their wire type or dont_touch mark. At ``trial-id-revision`` it
routed 41 touched nets and rewired 385. So the patch session writes its result as
``patched.def``, with the touched nets unrouted, and a second session reads that DEF, makes
every other net special with its wires as special wires of the same shapes, and routes the
touched nets alone. The router keeps special wires as they stand. ``def_splice.py`` then
copies the wiring of the touched nets, and any via the router defined, into the patched
DEF, and the final stage starts from a database read from ``spliced.def``. Since the
held nets lose their regular wires in the second session, nothing but the touched nets'
wiring is taken from it.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``patched.def``
     - the patched layout, the touched nets unrouted
   * - ``routed.def``, ``route.log``, ``route_drc.rpt``
     - the routing session, where every other net is special
   * - ``spliced.def``
     - the patched layout with the touched nets' new wiring

``make eco ECO_ROUTE=router`` routes in the patch session instead, with the router's
incremental mode.

Sign-off of a change
--------------------

``signoff.toml`` includes ``signoff/<level>.common.toml``, names the change's design JSON
and points ``[files]`` at the ECO's results. Its ``[frozen]`` start is the copy of the
signed-off DEF taken when the ECO starts (``start.def``). A metal-only change keeps
``base_layers``, ``pins`` and ``outline``, an all-layer one ``placement``, ``pins`` and
``outline``. ``make eco-signoff`` runs the ``frozen``, ``equiv`` and ``slack`` checks with
``build`` set to the level's build folder (``-D build=...``). The folders
``trial-tile-gates`` and ``trial-id-revision`` are examples of both kinds.

``make eco ECO_MOVE_TEST=1`` shifts one start cell by a site after the patch is placed, so
the frozen check must fail on the result. It is a test of that check and gives no usable
layout, so violations in ``route_drc.rpt`` do not stop it.

Limits
------

- A change that adds or removes a register, or changes a clock pin, stops with an error.
  So does an endpoint or a register that only one netlist has.
- The touched nets must find room around wiring that stays exactly as it was. Where the
  router cannot clear its violations that way, the ECO stops on ``route_drc.rpt``.
  ``ECO_ROUTE=router`` may then pass by rewiring neighbours, and the sign-off's count of
  rerouted nets grows accordingly.
- The ECO's database is read back from DEF, so marks that only the database holds (such
  as dont_touch on the spares) are not carried into it.
- A metal-only patch gets no hold repair, since it can add no buffer.
- Random simulation cannot prove an endpoint unchanged when it hardly moves and its
  support is wide (a read data register behind a full address decode changes on about one
  pattern in 8,000). Such endpoints are counted in ``patch.json``, and the sign-off's
  equivalence check decides.
