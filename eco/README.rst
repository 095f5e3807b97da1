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
     - ``level`` (``rir_tile`` or ``rir_top``), ``kind`` (``metal-only`` or ``all-layer``) and,
       optionally, ``registers``, place hints for new registers, and ``avoid``, spares that
       the patch must leave out (see below)
   * - ``*.patch``
     - patches against the checkout (RTL, constraints, benches), applied in name order to a
       copy of the sources in ``src/`` of the ECO's folder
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
its support when that support is 24 signals or fewer. The truth table is evaluated in
slices of 2\ :sup:`20` rows, so a wide support costs time rather than memory. The ID bits of
``saturated`` have a support of 21 and never read 1 in the random values.

For each changed endpoint we first try to keep its old net and combine it with a term, since
that keeps the old cone and its hold buffers. The new value must be the old net AND or OR
the term, and the term is one layout net of either polarity, or two of them inside the
same spare gate: a NAND of two in an AND (one AOI21 on the old net) or an AND of two in an
OR (one AOI21 and an inverter). Where a new register gates such a pair, as a status bit
behind its read decode does, the term may also be the AND of the pair and that register.

The terms come from the nets of the endpoint's old cone, the nets driven within 40 um of
the endpoint and the outputs of the change's new registers. A new register stands in the
layout as its spare flop's QN, so the search sees its complement. Where the joint support
of the old and new nets has 22 signals or fewer, the search runs on their full truth
tables, with only terms whose support lies inside, so every match is a proof. Otherwise it
runs on the random values and accepts a match only where the difference is not rare in
them, and only if the exact check does not refute it. Among several matches we take the
fewest spare gates, then the nearest nets, then those behind the most buffers.

Where no term is found, we walk back through the new netlist. A net whose values equal
those of a layout net, or their complement, is a cut point and reuses that net (through an
inverter for a complement). We prefer the nets of the endpoint's old cone, and among equal
nets the one behind the most buffers, so that hold buffers in front of inputs stay in the
path. The gates above the cut points are the patch. For a metal-only change the patch is
broken into NAND2, NOR2, XOR2, AOI21, OAI21 and inverters and mapped onto the nearest free
spares. An AND with a NAND inside takes one AOI21 or OAI21, whichever needs fewer
inverters, and each gate's form is chosen with the polarity that its reader needs. AOI21
and OAI21 also stand in for NOR2 and NAND2 (both A inputs on one net) when those run out. Before anything reaches the layout, the patched layout netlist is simulated again on
other patterns and must match the new netlist at every endpoint.

Spares that the router cannot reach are left out of a change in its ``settings.json``,
with the reason, so that a release run needs no setting on the command line::

    "avoid": {"names": ["spare_g11_nand2_1"], "reason": "the router shorts its pins"}

``ECO_AVOID_SPARES`` adds names for one run. In the same way ``untapped`` names layout nets
that the patch must not load, such as a weak copy of a critical net, and the patch then takes
another net of the same value::

    "untapped": {"names": ["_08480_"], "reason": "an INVx1 copy of a clamp on four critical bits"}

An endpoint named under ``absorb`` whose old net is the output of an AOI21 that drives it
alone takes an AND term into that gate rather than behind it. The AOI21 stays, and its B
input is rewired to the OR of its old B net with the term's complement, so the term's gates
sit on the B side and a critical path through the A inputs keeps its depth. The endpoint's
D pin stays on its net, and the hold check reads it::

    "absorb": {"names": ["reg:u_sum.saturated"], "reason": "the clamp flags reach the A side at 10 ps of slack"}

In the layout, the patch is wired in, only the touched nets are routed again, and the
final stage of the flow writes the DEF, netlist, SPEF and GDS. An all-layer patch also gets
a hold repair that may buffer only the patch's own nets. The routed netlist is then
compared with the new one once more. Then the patched paths are timed for hold at the fast
corner on the final database and SPEF: every register pin that the patch drives (D pins, the
new flops' SI and the SI of the flops they were stitched before). A miss stops the flow, since
a metal-only patch has no repair round yet. The same session marks every unused spare and its
tie net dont_touch again, since the database was read back from DEF, and saves the ECO's
database. ``eco.json`` records the figures:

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
       (``timing_after.rpt``, also copied to ``routed_timing.rpt`` as a level's build has it)
   * - ``unproved_endpoints``
     - quiet endpoints too wide to compare exactly (in ``patch.json``)
   * - ``spares_by_kind``, ``repeaters``
     - spares used by kind, and which of them carry long nets
   * - ``new_registers``, ``spares_renamed``
     - each new register with its spare, place, clock leaf and the clock wire added
   * - ``scan``
     - where the new flops joined and how each chain's length and end polarity changed
   * - ``long_nets``
     - length, stages, slew, delay and path estimate of each long patch net
   * - ``hold_patched_ff``
     - hold slack at FF of every register pin that the patch drives, and whether repair is needed
   * - ``spares_dont_touch``
     - unused spares marked dont_touch again in the ECO's database

New registers, places and long wires
------------------------------------

A register that only the new netlist has is built from a spare SDFHx1 of a metal-only
change. For the patch it first stands in the layout as a flop of its own name, clocked from
its clock port, so that its D cone is patched like any changed register's and its QN is a cut
point for the logic that reads it. SDFHx1 has only QN, and a reader that needs the true value
gets an inverter like any other complemented cut. A new register must have an ungated clock
that comes straight from a clock port; anything else stops the patch.

The register then takes the free spare flop nearest its place. The place comes from a hint in
``settings.json``, the mean place of the cells that match its ``near`` pattern::

    "registers": {
      "u_sum.clamp_flag*": {"near": "u_sum.intensity*"},
      "u_control.u_apb.u_saturated_sync.*": {"near": "u_control.u_apb.u_status_sync.*"}
    }

Without a hint it is the mean place of the cells of the innermost module in its name that has
placed cells (``u_sum`` for ``u_sum.saturated``). Its CLK pin joins the nearest leaf net of its
clock, that is a net that reaches the port through buffers alone, with no clock gate and an even
number of inverters, so no new branch of the tree is built. Where it joins a scan chain beside a
flop on such a leaf, it takes that flop's leaf, so the new scan links see the skew of the old
link (on ``saturated`` a leaf taken by distance alone came 44 ps after the scan neighbour's and
left 0.0 ps of hold). The spare is renamed to the
register's name in the database (same cell, same place), so constraints, equivalence, the next
ECO and the spare check find it by that name. ``spares_used.txt`` lists every spare used, its
kind and its new name.

Patch gates are placed from the endpoints back. Each takes the free spare nearest the mean
place of its loads (the endpoint pins, or the patch gates placed before it), and a stand-in
form (a NAND2 used as an inverter, for example) counts as 20 um farther than the cell kind
itself. Every net of the patch is then estimated as one stage from its driver to its loads,
from the Liberty tables of the slow corner and the signal wire values of ``wire_rc.tcl``
(Elmore delay of the wire, its slew combined with the driver's). Every length is taken
``ECO_DETOUR`` (1.3) times its Manhattan value, because the first layout of ``saturated``
routed its APB nets with slews 25 to 45 % above the estimates and 19 pins over the
library's limit. A layout net that the patch loads from afar counts the wire to its own
loads on the driver's side of the chain. Where the far-end slew
exceeds the target (``ECO_MAX_SLEW``, 240 ps), the far loads of the patch get a chain of
spare repeaters, a BUFx4 or a pair of INVx2 from one group, chosen for the least delay with
every hop under the target. The longest nets pick first. Where no chain meets the target, the
library's limit of 320 ps is taken, and above that the patch stops.

``patch.log`` and ``eco.json`` list every net longer than 100 um with its length, stages, slew
and delay, the flop it starts from (through buffers), and the path it ends in: the stages, the
patch gates after it and the capture flop's setup, against the capture clock's period from
``ECO_PERIODS``. A path estimated within 100 ps of its period stops the patch. The estimate
counts from the net's driver, so the launch flop's clock-to-output, any logic in front of the
driver and the clock skew are left out, and the routed timing report has the last word.

Where several layout nets carry the value that a cut needs (the buffered copies of a reset, for
example), a metal-only patch takes one near its endpoint, in steps of 25 um, before the rules
above. The first run of ``saturated`` took a copy of the core reset from the west edge for the
sticky flop in the east and missed setup by 160 ps.

Like a level's own build, the ECO then writes the changed level's timing views to
``views/`` (LEF and a Liberty view per corner, one corner a session with its log, such as
``views/slow.log``), and runs the level's ``views_post`` step on them where it has one (the
top opens its reserved M7 tracks in the LEF).

Scan
----

Each new flop joins a chain of its own clock domain, before the nearest flop of such a chain:
the new flop's SI takes the net that fed that flop's SI, and that flop's SI takes the new QN.
SE comes from the same flop. The two stages of a synchronizer go in together, first stage first,
and never before a second stage that follows its own first, so no chain ends on a first stage.
The new list is written as ``scan_chains.txt`` in the ECO's folder, in the format of the level's
list, with positions renumbered and polarities updated (an entry is ``inverted`` when an odd
number of the level's flops stand before it). A chain that gains an odd number of flops now
inverts from scan input to scan output. The end buffer cannot become an inverter in a
metal-only change, so ``patch.log`` and ``eco.json`` (``scan``) record the flip. A flop for
which no chain of its clock is found stays out of scan and is listed as left out.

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
wiring is taken from it. The DEF writer lists the supply pins first, while the level's own
database got them from the power grid after the netlist's ports, and the abstract writer keeps
the database's order, so ``def_splice.py`` also puts the supply pins last. The change's abstract
LEF then equals the level's own byte for byte (release 1.2's top, runs/eco/lef_check.txt).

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

- A change that removes a register, or changes a clock pin, stops with an error. So does a
  new register of an all-layer change, or one on a gated or derived clock.
- A patch that misses hold at the fast corner stops the flow. Repair with spare buffers in a
  second round is not built.
- Gates are placed near their loads, but spares are few: a patch of 30 gates round the APB
  slave takes groups up to 100 um away, and the nets between them need repeaters. The wire
  estimates are one stage per net, and the router's detours are one factor for the die.
- A term of three layout nets, or of two with no new register, is not searched. Such an
  endpoint is rebuilt from the new netlist down to its cut points.
- The clock leaf of a new flop is taken however far it is. Its added wire is reported but not
  checked against the tree's skew.
- A patch net that taps a critical layout net adds its wire's load there, and nothing times
  that before the route. The routed report and the sign-off show it, and ``untapped`` steers
  the next round.
- The mapper breaks the logic into two-input gates and does not merge levels, so a register's
  logic can take twice the spares that a hand patch needs (eco/saturated/README.rst).
- A chain that gains an odd number of flops inverts at its scan output, and the test program
  must follow the new list.
- The touched nets must find room around wiring that stays exactly as it was. Where the
  router cannot clear its violations that way, the ECO stops on ``route_drc.rpt``.
  ``ECO_ROUTE=router`` may then pass by rewiring neighbours, and the sign-off's count of
  rerouted nets grows accordingly. A short at the pins of one spare is usually cured by
  leaving that spare out in the change's ``avoid`` list.
- Random simulation cannot prove an endpoint unchanged when it hardly moves and its
  support is over 24 signals (a read data register behind a full address decode changes on about one
  pattern in 8,000). Such endpoints are counted in ``patch.json``, and the sign-off's
  equivalence check decides.
