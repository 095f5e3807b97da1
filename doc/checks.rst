==============
Project checks
==============

The sign-off command covers function, timing, layout and power of each level. Our own checks cover
what it leaves out, such as scan shift, reset from unknown and the Vt mix, and look at the chip as
a whole, with the eight tiles in the top. Each is a make target.

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - check
     - target
     - levels
   * - Scan shift
     - ``check-scan``
     - each level
   * - Reset from unknown
     - ``check-reset``
     - each level
   * - Vt mix and Vt report
     - ``check-vt``, ``check-vt-report``
     - each level, the report also the top flat
   * - Floorplan, scan, spares and reserved bands
     - ``check``, ``check-spare-cases``
     - each level, the bands at the top
   * - Equivalence
     - ``equivalence``
     - each level
   * - Flat timing
     - ``check-flat``
     - the top with its eight tiles
   * - Clock trees
     - ``check-clock``
     - each level
   * - Power split and cells by origin
     - ``power-split``, ``cell-origin``, ``check-power-split-cases``
     - each level, the top by part
   * - Liberty views against flat timing
     - ``check-liberty``
     - the tile's views in the top
   * - Hand-off
     - ``handoff``
     - both levels together
   * - Base of a change
     - ``check-base``, ``check-fingerprint-cases``
     - the release's tile and top
   * - Release 1.2's change
     - ``check-change``
     - the built change of the top
   * - Drop-in of a grade
     - ``check-dropin``, ``check-dropin-cases``
     - each level of a grade against release 1.1's
   * - Threshold stage and port paths against sign-off
     - ``stage-correlation``
     - each level of a grade, after its sign-off
   * - The change's CLEAR race alone
     - ``race-run PERIOD=<ns>``
     - the change's top bench at one clk period
   * - Masks of a change
     - ``compare-masks``
     - any two GDS files of one top cell
   * - DRC windows under a change
     - ``drc-windows``
     - a change's rerouted wiring and the sign-off's sample

A target for one level takes ``DESIGN=rir_tile`` or ``DESIGN=rir_top``. With ``ECO=<name>`` the
level checks read a change's final files, its patched copy of the RTL and constraints and its
chain list (``flow/common/eco_checks.mk``). The floorplan check then still reads the level's own
placed DEF, since a change moves no cell, and the spare check reads the change's final DEF with
the change's list of used spares (``eco/<name>/spares_used.txt``). The flat timing, Liberty and
hand-off targets read the change of the top that the release names (``RELEASE_ECO_rir_top`` in the
Makefile). A speed grade's checks run in the grade's copy of the project, whose build folder
links each level to the grade's own (``make grade-run GRADE=1600 DESIGN=<level>
GRADE_TARGETS=<target>``), and the Vt report of a level with a threshold stage after routing
reads the timing that the stage leaves (``final_timing.rpt``, setup at SS and hold at FF, one
corner a session). Every check states its
result with the reason and exits non-zero when the design misses or when the check cannot run, for
example on a missing input file or tool, a result line that it cannot read or a run past its time
limit. The scan, reset and Vt mix checks share the settings below, and the simulator runs of the
first two stop after ``CHECK_TIMEOUT`` seconds (600 by default).

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - variable
     - default
     - meaning
   * - ``CHECK_DEF``
     - the newer of ``build/<design>/<design>.def`` (final) and ``build/<design>/placed.def``
     - layout of the level for the scan and Vt checks, a DEF or a Verilog netlist
   * - ``CHECK_CHAINS``
     - ``build/<design>/flow/scan_chains.txt``
     - chain list written by the scan stitching
   * - ``CHECK_TILE_DEF``, ``CHECK_TILE_CHAINS``
     - the same files of rir_tile
     - the tile as the top's scan check simulates it
   * - ``RESET_NETLIST``, ``RESET_TILE_NETLIST``
     - ``build/<design>/synth/<design>.v``, ``build/rir_tile/synth/rir_tile.v``
     - netlists for the reset check
   * - ``CHECK_BUILD``
     - ``build/<design>/checks``
     - output folder
   * - ``CHECK_THREADS``
     - 4
     - threads of the simulator and of the netlist export

The simulator runs in its default four-state mode. Netlists run with the PDK's behavioural cell
models and their specify blocks off. The PDK has models for RVT cells only, so the scripts write
copies renamed for the LVT and SLVT cells into the output folder at run time. The SRAMs use the
project's own model in ``sim/``.

Scan shift
==========

``make check-scan`` holds scan_en and test_mode at 1 and shifts a stream of 288 bits into every
chain of the level's netlist at 200 MHz: eight zeros, a single one, zeros up to bit 31, alternating
bits, pairs of bits, and 128 pseudo-random bits whose seed differs by chain. Each chain must deliver
the whole stream at its scan output after exactly its length in cycles. The harness also searches
the output for the stream at any delay and polarity, so a failing chain reports where the stream
came out.

The router writes the Verilog netlist from the DEF (``scripts/def_netlist.tcl``). Before
simulating, ``scripts/scan_flush.py`` works out each chain's length and polarity from the chain
list. Every SDFH flop of ASAP7 has only a QN output, so each flop passes on the complement of the
bit that it holds, and the list's polarity column must alternate accordingly. The path from the
last element to the scan output port is traced through the netlist's buffers and inverters and
must start at that element. A chain of the top counts its own flops plus the tile chains that it
takes in, whose lengths and polarities come from the tile's own chain list and netlist. The top is
simulated with its eight tiles as the tile's own placed netlist, and with clk and pclk on the same
200 MHz waveform.

The chain list and the DEF must come from the same placement run. A list left from an earlier run
fails before the simulation, for example::

  FAIL: scan_out[0] is driven from u_front.u_input.g_slot[0].held[62]$_DFF_P_ pin QN[0], but the chain list ends in u_front.u_input.g_slot[0].held[32]$_DFF_P_ pin QN

``SCAN_FAULT=CHAIN:P:Q`` exchanges the scan inputs of the flops at positions P and Q of one chain
in a copy of the netlist before the run.

.. list-table:: Scan shift on the placed netlists
   :header-rows: 1
   :widths: 16 16 20 28 20

   * - level
     - chains
     - own flops
     - length in cycles
     - result
   * - rir_tile
     - 0 to 3
     - 979 each
     - 979 each
     - pass, non-inverting
   * - rir_top
     - 0 to 2
     - 622 each
     - 4,538 (622 + 4 x 979)
     - pass, non-inverting
   * - rir_top
     - 3 to 7
     - 620 each
     - 4,536 (620 + 4 x 979)
     - pass, non-inverting
   * - rir_top
     - 8 (pclk)
     - 191
     - 191
     - pass, non-inverting

The check was seen to fail on two scripted faults. With ``SCAN_FAULT=1:100:101`` on the tile, flop
100 of chain 1 shifts into itself and drops out, so the chain is one flop shorter and inverts::

  chain 1: length 979, non-inverting, 132 of 288 bits wrong, 0 unknown, stream out after 978 cycles with the opposite polarity
  FAIL: scan shift of rir_tile (exit 1)

With ``SCAN_FAULT=8:10:50`` on the top, positions 10 to 49 of chain 8 close into a loop::

  chain 8: length 191, non-inverting, 121 of 288 bits wrong, 0 unknown, stream out after 151 cycles
  FAIL: scan shift of rir_top (exit 1)

The tile takes about 3 s and the top about 7 s.

Reset from unknown
==================

``make check-reset`` simulates the level twice, as RTL and as its synthesized netlist, with every
register starting unknown. Both resets (rst_n, and presetn at the top) are held low with the clocks
running and every other input at a defined idle value, in the functional mode (scan_en and
test_mode at 0). The harnesses in ``tb/reset/`` then sample the control outputs between clock edges,
from well inside the reset (after 152 clk cycles at the top and 4 at the tile) until 400 clk
cycles (top) or 100 clk cycles (tile) after rst_n rises. A sample that is X or Z fails the check.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - level
     - control outputs checked
   * - rir_top
     - poly_ready, pix_valid, pix_last and scan_out at clk, apb_pready and apb_pslverr at pclk
   * - rir_tile
     - mag_valid, scan_out

The top's netlist run takes the tile's synthesized netlist for the eight tiles. ``RESET_PATCH=FILE``
applies a patch to a copy of the RTL before the RTL run. The netlist run is not patched.

.. list-table:: Reset check
   :header-rows: 1
   :widths: 16 16 68

   * - level
     - view
     - result
   * - rir_tile
     - RTL, netlist
     - pass
   * - rir_top
     - RTL, netlist
     - pass

The first runs of the top failed because pix_last, loaded with pix_data through the output FIFO's
clock gate, had no reset and stayed unknown until the first output word. It has been reset since
the RTL freeze, and the check passes on the netlist of run top-008.

The check was seen to fail on ``tests/cases/reset_tile_mag_valid.patch``, which leaves the last
stage of the tile's valid chain out of reset::

  2712 ps: mag_valid is x, scan_out is 0000
  RESET FAIL: 5 unknown samples of control outputs
  FAIL: reset check of rir_tile: rtl (exit 1)

Each level takes a few seconds.

Vt mix
======

``make check-vt`` counts the level's own cells in its DEF or netlist by the flavour suffix of the
ASAP7 cell name (``_SL``, ``_L``, ``_R``) and gives each flavour's share of the counted cells. Taps,
fill and decap cells are counted aside, and so are macros (the SRAMs, and the tiles at the top), so
the top's figure covers its own logic only. A macro is a cell whose name is not an ASAP7 name (one
with ``_ASAP7_`` in it). An ASAP7 cell without a known flavour suffix fails the check, because its
flavour cannot be told and counting it aside would hide it. The check also fails against the
specification's Vt mix limits, which ``tools/checks.mk`` holds as ``SLVT_MAX_PCT`` and
``RVT_MIN_PCT``. The report is also written to ``vt_mix.txt`` in the output folder.

.. list-table:: Vt mix of the placed levels
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - level
     - counted cells
     - SLVT
     - LVT
     - RVT
     - result
   * - rir_tile
     - 17,774
     - 0 (0.0%)
     - 8,662 (48.7%)
     - 9,112 (51.3%)
     - pass
   * - rir_top
     - 23,446
     - 0 (0.0%)
     - 6,362 (27.1%)
     - 17,084 (72.9%)
     - pass

The check was seen to fail on ``tests/cases/vt_mix_slvt_heavy.def``, eight cells of which four are
SLVT and two RVT::

  FAIL: SLVT 50.0% is above 32%, RVT 25.0% is below 35%

It also fails on ``tests/cases/vt_unreadable_class.def``, whose cells meet the limits but one of
which (``BUFx4f_ASAP7_75t``) has lost its suffix. Earlier versions of the check counted that cell
aside as a macro and passed::

  FAIL: BUFx4f_ASAP7_75t has no known Vt flavour

Equivalence
===========

Each level's netlist is proved equal to its RTL by formal equivalence checking, once after
synthesis and again on the last netlist of the flow. ``make equivalence`` takes ``DESIGN`` and
``NETLIST``:

.. code-block:: sh

   make equivalence DESIGN=rir_tile
   make equivalence DESIGN=rir_tile NETLIST=build/rir_tile/equivalence/placed.v
   make equivalence DESIGN=rir_top NETLIST=build/rir_top/synth/rir_top.v

Without ``NETLIST`` the routed netlist that the flow writes at its end is checked. The placed
netlist is written from the placed DEF when it is named. The reference is elaborated from the
level's RTL file list, and the intermediate stages that synthesis writes guide the search. A
change's final netlist (``ECO=<name>``) is the level's layout netlist with the patch, which the
change's own synthesis did not write, so it is checked against the change's RTL without those
stages; with them, release 1.5's run found no relation between the registers in 441 s. The
check runs on four threads with a wall budget of 30 minutes (``EQUIV_WALL``). Only a proof
passes. A difference, a point left undecided, a run past the budget, a cell that the checker
would have to guess at and a missing netlist, RTL file, library or stage folder all stop make
with an error. The work folder is ``build/<design>/equivalence``.

We compare both sides in functional mode:

- Scan enable is held at 0.
- The scan outputs are left out of the reference and of a copy of the netlist, because the RTL
  ties them to zero and the layout connects the chain ends to them.
- Registers are matched by function rather than by name, and the netlist may start from any state
  that the RTL can also start from.
- Taps and other cells without pins are left out of the netlist copy.

Case statements without a default arm leave a few values open in the top's reference. The check
still requires the netlist to match for every value they could take, which is the stricter claim.

At the top, each rir_tile and fakeram_256x64 instance is a black box compared at its pins, and
both clocks (clk and pclk) are declared. The scan stitching drives each tile's ``scan_in`` from
the top's chains, where the RTL ties it to zero, so the netlist copy gets the zero back. This is
sound because the tile's own proof holds for any ``scan_in`` while scan enable is 0. Without that
step the placed top differs at ``u_tile_0.scan_in``. With two asynchronous clocks the check looks
for no glitches on clocks and resets and does not judge the crossings between them. Timing
sign-off and the synchronizer rule cover those.

.. list-table:: Equivalence with the RTL on the netlists of runs tile-010 and top-010, with the spares in the layout, whole target including the reference
   :header-rows: 1
   :widths: 16 16 48 20

   * - level
     - netlist
     - result
     - time
   * - rir_tile
     - synthesized
     - equal
     - 5 s
   * - rir_tile
     - placed
     - equal (746 taps left out)
     - 5 s
   * - rir_tile
     - routed
     - equal
     - 7 s
   * - rir_top
     - synthesized
     - equal (21 macros compared at their pins)
     - 6 s
   * - rir_top
     - placed
     - equal (21 macros compared at their pins)
     - 6 s
   * - rir_top
     - routed
     - equal (21 macros compared at their pins)
     - 5 s

The spare flops have tied inputs and no load, so they neither match nor disturb a register of the
reference. To see the check fail, one AND2 gate of the synthesized tile (instance ``_19206_``) was
replaced by an OR2 in a copy of the netlist (``build/rir_tile/equivalence/bad/rir_tile.v``). The
check found the difference at ``mag_data[11]`` after 19 s, named that gate as the one change that
mends every difference, and make stopped with an error. Log excerpts of these runs are kept with the tool settings in ``tools/``.

Flat timing
===========

Sign-off times each level on its own, and the top sees the tile only through the tile's Liberty
views. Its slack therefore leaves out the paths inside the eight tiles and the way the top's clock
tree meets each tile's own tree at the tile's clock pin. ``make check-flat`` times the chip flat.
It links the top's routed netlist with the tile's routed netlist, which stands for all eight
instances (u_tile_0 to u_tile_7), reads the top's parasitics, and reads the tile's parasitics once
for each instance under its instance name (``read_spef -path``). Each mode of the top
(``flow/rir_top/func.sdc`` and ``shift.sdc``) is then timed in two sessions of its own, with
propagated clocks.

.. list-table::
   :header-rows: 1
   :widths: 14 14 52 20

   * - corner
     - check
     - libraries
     - parasitics
   * - slow
     - setup
     - SS cells of all three Vt flavours, fakeram_256x64
     - max RC
   * - fast
     - hold
     - FF cells of all three Vt flavours, fakeram_256x64
     - min RC

ASAP7 has one set of extraction rules, so max and min RC come from the same extraction. For each
level the check takes the sign-off run's netlist and parasitics (``layout/final.v``,
``parasitics/SS.spef`` and ``parasitics/FF.spef``) once that run has written them. Until then it
takes the routed netlist and DEF of the build folder and extracts them with the router, using the
platform's extraction rules and the kit's via resistances, because the technology LEF has none.
The first two lines of the output say where each level came from.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - variable
     - default
     - meaning
   * - ``FLAT_TOP_SIGNOFF``, ``FLAT_TILE_SIGNOFF``
     - ``build/signoff/rir_top``, ``build/signoff/rir_tile``
     - sign-off output of each level
   * - ``FLAT_TOP_NETLIST``, ``FLAT_TOP_DEF``
     - ``build/rir_top/rir_top.v`` and ``.def``
     - routed top, used without a sign-off output
   * - ``FLAT_TILE_NETLIST``, ``FLAT_TILE_DEF``
     - ``build/rir_tile/rir_tile.v`` and ``.def``
     - routed tile, likewise
   * - ``FLAT_TILE_LEF``
     - ``build/rir_tile/views/rir_tile.lef``
     - the tile's abstract, for extracting the top
   * - ``FLAT_OUT``
     - ``build/rir_top/flat``
     - output folder
   * - ``FLAT_THREADS``, ``FLAT_TIMEOUT``
     - 4, 900
     - threads, and seconds allowed for each session

For each mode and corner the check prints the worst slack, the total negative slack, the number of
failing endpoints and the worst path of four parts of the design: inside a tile, top to tile, tile
to top and inside the top (its ports included). A tile's own paths are searched one copy at a time,
from and to that copy's cells, and the worst of the eight is shown. The full paths, with the clock
paths expanded, are written to ``MODE/CORNER/paths.rpt`` and the summary to ``summary.txt``. The
check exits with 1 on any negative slack. It exits with 2 when it cannot run: a missing input, a
session that stops with an error or runs past ``FLAT_TIMEOUT``, a result line that it cannot read,
a count of tile instances other than eight, a loaded net without parasitics, or an error of the
script itself.

Only paths between registers are judged, and port paths are left to the top's own sign-off. The
top's SDC counts its port delays from the mean clock arrival at the registers, and in a flat session
the tiles' registers would count too. They sit behind the tiles' own trees, so the reference moves
later and every budget with it. On the routed top of run top-007 we measured a mean clk arrival of 432 ps
at SS flat against 374 ps with the tile as a Liberty view, and 242 ps against 209 ps at FF. The port
budgets are defined against the top's own registers, which is what the top's sign-off times. The
check still prints the worst slack with the port paths in, marked as not judged.

The first run still judged the port paths and read -15.6 ps of setup (pix_ready into the output
clock gate) and -10.1 ps of hold (pix_data outputs), all on clk ports and none between registers.
Leaving the port paths to the top's sign-off is the decision that followed.

.. list-table:: Flat timing of runs release-1 and release-3 (parasitics of both levels from their
   sign-off runs), paths between registers, slack in ps, release-1 in parentheses
   :header-rows: 1
   :widths: 9 9 9 9 8 8 12 12 12 12

   * - mode
     - corner
     - check
     - worst
     - TNS
     - failing
     - inside a tile
     - top to tile
     - tile to top
     - inside the top
   * - func
     - slow
     - setup
     - 10.54 (4.61)
     - 0
     - 0
     - 12.34 (8.15)
     - 10.54 (4.61)
     - 104.83 (97.76)
     - 26.94 (10.05)
   * - func
     - fast
     - hold
     - 10.16 (9.10)
     - 0
     - 0
     - 10.16 (9.69)
     - 60.82 (63.45)
     - 43.20 (39.38)
     - 11.34 (9.10)
   * - shift
     - slow
     - setup
     - 416.64 (390.12)
     - 0
     - 0
     - 4334.34 (4330.15)
     - 4332.54 (4326.61)
     - 4426.83 (4419.76)
     - 416.64 (390.12)
   * - shift
     - fast
     - hold
     - 10.16 (9.10)
     - 0
     - 0
     - 10.16 (9.69)
     - 60.82 (63.45)
     - 43.20 (39.38)
     - 11.34 (9.10)

In release-3 the worst setup path inside the tile runs from the accumulators into stage 7
(12.34 ps), which the tile's own sign-off reads alike (12.38 ps), and the eight copies agree,
because the clock path that a launch and a capture share is credited back. The worst path from
the top into a tile is the broadcast's last stage into u_tile_3 (10.54 ps). In release-1 the
same class ended in u_tile_4 at 4.61 ps and in run top-007 in u_tile_3 at 15.61 ps, so its slack
follows the routing of the spine. The worst hold paths are the tile's scan links (10.16 ps) and,
inside the top, the APB slave's scan links (11.34 ps). Shift-mode hold equals
func-mode hold, since a hold check does not depend on the period.

To see the check fail, ``FLAT_FAULT=1.5`` scales every resistance and capacitance of a copy of the
tile's parasitics by 1.5. Inside-tile setup then fell from 8.15 to -29.81 ps and the check exited
with 1. With no tile DEF and no sign-off folder it printed ``CANNOT RUN`` and exited with 2.

Floorplan, scan, spares and reserved bands
==========================================

``make check`` holds the placed level to its floorplan and scan targets (outline, tile rows and
channels, SRAM orientation, straps over the tile landings, pins by edge, routing layers and the
chains). Spare flops (instances named ``spare_*``) are counted apart. Every other flop must be a
scan flop in exactly one chain, so a plain flop or an unstitched scan flop still fails.

It then runs ``flow/common/spare_check.py`` on the final DEF against the plan in the
specification (section Spare cells). The check reads every spare's name, master, place and pin
connections and fails when a group lacks part of its mix or its tie cell, when a spare is not RVT,
when a spare input is not on its group's tie net or an output is connected, when a spare is in a
scan chain or its clock pin is on any other net, when the spares fall outside 1% to 2% of the logic
cells (buffers aside), when a cell lies farther than 20 um (tile) or 60 um (top) from a group
centre, or when a spare stands elsewhere than where placement left it.
``make check-spare-cases`` runs it on two hand-written DEFs. One group among 800 cells passes, and
the same with one spare flop's clock pin moved to the clock net fails::

  FAIL  spare_g00_flop_1 inputs on spare_g00_tie/L and outputs open (inputs ['clk', ...], outputs [None])
  FAIL  spare clock pins tied, off the clock tree (1 on a clock net)

On the final layouts of runs tile-010 and top-010 the tile has 16 groups (240 spares, 1.36% of its
logic cells, farthest cell 18.3 um) and the top 19 (285 spares, 1.69%, 59.0 um). At the top it then reads the final DEF, which is written from the final database, and
compares it with the reserved M7 bands that the floorplan script wrote. It fails when a band is
not a routing obstruction over the whole height, when another M7 obstruction appears, when a signal
wire, a via to M7 or a strap lies in a band, or when a routing statement cannot be parsed.

The band check was seen to fail on ``tests/cases/m7_bands_broken.def``, a small DEF with one of its
three bands removed and a signal wire in that band, while ``tests/cases/m7_bands_good.def`` passes::

  FAIL  2 of 3 reserved M7 bands are obstructions over the whole height, missing at 8.000-9.984 um
  FAIL  1 of 7 M7 shapes (wires, vias, straps) lie in a reserved band, first: a wire 8.984-9.016 um

On the final DEF of run top-008 all 76 bands are present and none of its 13,097 M7 shapes lies in
a band.

With ``--used FILE`` the check reads the spares that a change took, one line each with the
spare's name, its kind and its new name (``-`` where it kept its name). Each must be in the layout
under that name, of that kind and where placement left it, and the rest are held to the plan as
above. ``make check-spare-cases`` also runs a group with one flop and one inverter used, which
passes with its list and fails without it.

Clock trees
===========

Sign-off times both levels with propagated clocks, but it does not say how late each tree is, how
far apart its sinks are, or how the top's tree meets the tiles' own trees. ``make check-clock``
reports these figures and holds them to bounds. It reads the level's final database and SPEF
(``build/<design>/<design>.odb`` and ``.spef``) with the functional-mode constraints
(``flow/<design>/func.sdc``), which are what sign-off reads. The final SDC of the build is not
used, because it is the layout-mode copy, with scan_en and test_mode left free and the port
delays frozen at the values of the tree step. Each corner is timed in a session of its own, slow
with the SS libraries and fast with the FF ones, since with both corners loaded the timer would mix
their latencies.

The script ``flow/common/clock_report.tcl`` walks each clock from its port through buffers,
inverters and clock gates. Every pin that the walk ends on is a sink: a register clock pin, a clock
gate (whose output tree is walked in turn), an SRAM clock pin (fakeram_256x64) and, at the top, a
tile's ``clk`` pin. For each sink it writes the early and late arrival of the rising edge, the
slew and the level, which is the number of buffers, inverters and clock gates between the port and
the pin. ``scripts/clock_tree_check.py`` reads the slow and fast reports and prints, for each
clock, the count, earliest, mean and latest arrival and the skew (latest minus earliest) of each
kind of sink, with the tree's buffers and levels. The figures take the midpoint between early and
late arrival, which removes the symmetric 5% derates and matches the mean arrival that the port
budgets count from.

At the top, the registers of each tile are placed at the arrival at the tile's clock pin plus the
tile's own latency from pin to registers. That latency comes from the tile's report of the same
corner (the tile's ``clock`` folder), counted from the tile's first tree cell, so the BUFx4 driving
cell that the tile's constraints put on its clock port is taken out. The tile's check must
therefore run first. The top then reports the mean of its own registers minus the mean of the
tiles' registers, and the skew over both sets together, which is what the top-to-tile paths see.

Bounds are kept with each level in ``flow/<design>/clock_bounds.json``. Each bound names a corner,
a clock, a figure and a minimum or maximum, and gives its reason. A change whose wiring moves a
figure keeps the level's bounds with that one re-based in ``eco/<name>/clock_bounds.json``, which
the check then reads: release 1.5's change takes the slow pclk register skew from 40 to 43 ps,
since one of its rerouted nets runs beside a gated pclk branch. The check exits with 1 when a
figure is out of bounds, when a clock has no bounds, when a bound names a clock or figure that was
not measured, or when a clock reaches a pin of no known kind. It exits with 2 when it cannot run: a
missing, empty or unreadable report or bounds file, a clock without sinks, a sink that the clock
does not reach, a clock net without parasitics, or a session that stops with an error or runs past
``CLOCK_TIMEOUT``.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - variable
     - default
     - meaning
   * - ``CLOCK_ODB``, ``CLOCK_SPEF``
     - ``$(BUILD)/<design>.odb`` and ``.spef``
     - final database and parasitics
   * - ``CLOCK_SDC``
     - ``flow/<design>/func.sdc``
     - constraints
   * - ``CLOCK_BOUNDS``
     - ``flow/<design>/clock_bounds.json``
     - bounds of the level
   * - ``CLOCK_TILE_REPORTS``
     - ``build/rir_tile/clock``
     - the tile's reports, for the top
   * - ``CLOCK_REPORTS``
     - none
     - folder of ``slow.txt`` and ``fast.txt`` to read instead of running the sessions
   * - ``CLOCK_THREADS``, ``CLOCK_TIMEOUT``
     - 4, 900
     - threads, and seconds allowed for each session

The reports, session logs and ``summary.txt`` are written to ``$(BUILD)/clock``.

.. list-table:: Clock trees of runs tile-004 and top-008, register arrival in ps
   :header-rows: 1
   :widths: 12 9 8 14 10 10 10 9 9 9

   * - level
     - corner
     - clock
     - sinks (registers, gates, SRAMs, tiles)
     - earliest
     - mean
     - latest
     - skew
     - buffers
     - levels
   * - rir_tile
     - SS
     - clk
     - 3,916, 42
     - 231.5
     - 237.6
     - 247.2
     - 15.6
     - 318
     - 7
   * - rir_tile
     - FF
     - clk
     - 3,916, 42
     - 121.2
     - 125.0
     - 130.2
     - 9.1
     - 318
     - 7
   * - rir_top
     - SS
     - clk
     - 4,966, 206, 13, 8
     - 418.2
     - 433.2
     - 465.9
     - 47.7
     - 705
     - 11
   * - rir_top
     - FF
     - clk
     - 4,966, 206, 13, 8
     - 234.0
     - 242.9
     - 262.3
     - 28.3
     - 705
     - 11
   * - rir_top
     - SS
     - pclk
     - 191, 3
     - 172.8
     - 177.8
     - 184.3
     - 11.5
     - 29
     - 5
   * - rir_top
     - FF
     - pclk
     - 191, 3
     - 87.3
     - 91.5
     - 96.9
     - 9.6
     - 29
     - 5

In the tile, 3,479 of the 3,916 registers sit behind one of the 42 clock gates. The gates receive
the clock at 82 to 153 ps at SS, two to four cells below the port, and each drives a single buffer.
The top's latest registers are the clk-side capture registers of u_control.u_handshake (around
466 ps), which set its skew, and the SRAMs, hung behind register leaves, come later still (450 to
483 ps at SS, 33.4 ps apart).

Release 1.1 (run release-3) moved these figures. The tile's stage 7 registers take their clock
one BUFx4 late on purpose (run record rir_tile 006), so the tile reads 222.3 to 249.5 ps at SS
(skew 27.2 ps, 419 buffers) and 115.1 to 131.4 ps at FF (16.3 ps). The top reads 436.3 to
468.3 ps on clk at SS (skew 32.1 ps), its tiles' registers 429.6 to 467.5 ps, and 183.3 to
217.2 ps on pclk, where one gated branch of the APB slave beside a spare group took one more
buffer level. The bounds give these reasons.

.. list-table:: Tiles in the top's clk tree of run top-008, arrival in ps
   :header-rows: 1
   :widths: 10 18 22 22 14 14

   * - corner
     - tile pins
     - tile's own latency
     - tile registers
     - top minus tiles
     - skew over both
   * - SS
     - 201.3 to 216.5
     - 216.3 to 232.0
     - 417.7 to 448.4
     - -0.1
     - 48.3
   * - FF
     - 118.2 to 128.1
     - 112.9 to 122.0
     - 231.1 to 250.1
     - +1.7
     - 31.2

The top's tree balances its registers against the tiles' registers within 2 ps by the mean, so
about half of the chip's insertion delay (222 ps of 433 ps at SS) lies inside the tiles. The tile
takes 2 s and the top 6 s on four threads.

The check was seen to fail on two hand-written tile reports. ``tests/cases/clock_tile_skew`` holds
six registers, one of them 34 ps late at SS::

  FAIL: slow clk register_count 6 is not at least 3916; slow clk register_max 265.6 is not at most 260; slow clk register_skew 34.1 is not at most 30; fast clk register_count 6 is not at least 3916

``tests/cases/clock_tile_no_fast`` has no fast report, and the check exits with 2::

  FAIL: cannot check the clock trees of rir_tile: the fast report tests/cases/clock_tile_no_fast/fast.txt is missing

Both are run with ``make check-clock DESIGN=rir_tile CLOCK_REPORTS=tests/cases/<case>``.

The 1.6 GHz grade's top has two first tree cells on clk from release 1.4 on, the tile trunk's
buffer at the port and the first delay buffer of the top's own tree, and the check reports the
earlier as the tree's start. A tile's own report must still have one, since the tile's latency
counts from it. With the hand-written top report ``tests/cases/clock_top_trunk`` (two first cells,
one tile pin) and the tile report ``tests/cases/clock_tile_two_roots`` (two first cells) the check
exits with 2::

  FAIL: cannot check the clock trees of rir_top: the rir_tile report has 2 first tree cells of clk, expected 1

and with the tile's one-root case ``clock_tile_skew`` it reads the top report
(``make check-clock DESIGN=rir_top CLOCK_REPORTS=tests/cases/clock_top_trunk
CLOCK_TILE_REPORTS=tests/cases/<case>``).

.. list-table:: The grade's trees in release 1.4 (runs tile1600-014 and top1600-013), register arrival in ps
   :header-rows: 1
   :widths: 12 9 20 12 12 12 10 13

   * - level
     - corner
     - sinks
     - earliest
     - mean
     - latest
     - skew
     - buffers, levels
   * - rir_tile_1600
     - SS
     - 3,916 registers
     - 194.8
     - 203.8
     - 218.7
     - 23.8
     - 337, 7
   * - rir_tile_1600
     - FF
     - 3,916 registers
     - 111.6
     - 118.6
     - 126.8
     - 15.2
     - 337, 7
   * - rir_top_1600
     - SS
     - 4,970 registers
     - 409.4
     - 424.3
     - 452.1
     - 42.8
     - 582, 15
   * - rir_top_1600
     - SS
     - 31,328 tile registers, pins at 226.7 to 235.0
     - 409.3
     - 421.8
     - 441.5
     - 32.2
     -
   * - rir_top_1600
     - FF
     - 4,970 registers
     - 248.2
     - 255.8
     - 271.9
     - 23.7
     - 582, 15
   * - rir_top_1600
     - FF
     - 31,328 tile registers, pins at 148.6 to 155.3
     - 253.5
     - 263.4
     - 275.4
     - 21.9
     -

The grade's top reads +2.5 ps of top minus tiles by the mean at SS and -7.6 ps at FF, with a skew
over both levels of 42.8 and 27.2 ps.

Power split and cells by origin
===============================

Sign-off gives one power figure for each level. ``make power-split`` splits it into the clock
network (tree buffers and inverters, clock gates, and the power of the nets that they drive), the
registers, the combinational logic and leakage, and the top's figure into its own cells, the SRAMs
and the tiles, which sign-off counts as Liberty plus ``macro_mw`` for each SRAM and the tile's own
run for each tile. It runs a timing session on exactly the netlist, parasitics, port loads and
activity that sign-off's power run read, from the sign-off folder (``SIGNOFF_OUT``), after
checking in sign-off's script that those were its inputs, and reports each instance's internal,
switching and leakage power at TT. The clock network is found by a walk from the design's clock
ports through buffers, inverters and clock gates. Every part must come within 2% of the part that
sign-off uses, and the script exits with 1 when one does not, when an input or a report line is
missing or unread, when an instance lies in only one of the two instance lists, or when a macro is
neither a listed SRAM nor a listed block.

``make cell-origin`` counts the placed cells of the final DEF by origin: synthesis (instance names
of the synthesized netlist, resized or swapped or not), the clock tree (the tree builder's and the
project's own buffers), hold buffers, the repairs' other buffers and rebuilt logic, spares, ties,
port buffers and scan, with taps, fill and decap apart, and names the growth from the synthesized
netlist to the layout. A cell whose name fits no origin is an error (exit 1), and where the
sign-off report has the placed cells and their area they must agree.

Both write into the level's build folder; a grade's run in its copy (``make grade-run GRADE=1600
DESIGN=<level> GRADE_TARGETS="power-split cell-origin"``), and the release's change of the top with
``ECO=<name>``. The release run writes both tables for every level. ``make
check-power-split-cases`` runs both scripts on hand-written cases in ``tests/cases/power_split``
and ``tests/cases/cell_origin`` (a report without totals, an unread line, an instance that only one
side lists, a split that misses the total, a cell of unknown origin, a DEF without components):
each good case passes and each bad one must end with 1. On every level of release 1.3.1 and
release 1.2 each part came within 0.01% of sign-off, and the placed cells and their area equalled
sign-off's (run record grade-1600 004).

Vt report
=========

``make check-vt-report`` counts a level's cells and cell area by threshold voltage and sets the
slack of the same build beside them. It reads the final DEF (``build/<design>/<design>.def``), the
cell LEFs of all three flavours and the LEFs of the SRAM and the tile, and takes each cell's area
from the size in its LEF. Cells are classed by the suffix of the ASAP7 name (``_SL``, ``_L``,
``_R``), and fill, decap, tap cells and macros are counted aside, as ``make check-vt`` does. For
rir_top the report has two parts, the top's own cells and the renderer flat, which adds the tile's
cells once for each rir_tile instance in the top's DEF.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - part
     - setup WNS at SS and hold WNS at FF, from
   * - rir_tile, rir_top own cells
     - ``build/<design>/routed_timing.rpt``, the routed database timed by the flow with the layout
       constraints, port paths included
   * - rir_top flat
     - the summary of ``make check-flat`` (``$(FLAT_OUT)/summary.txt``), the worst paths between
       registers over the func and shift modes

Each part must have SLVT at most 32% and RVT at least 35% of its counted cells (``SLVT_MAX_PCT`` and
``RVT_MIN_PCT``), and both slacks at zero or above, because the specification sets the Vt targets
with all slack met. Area shares are printed but not judged, since the specification counts cells.
The check exits with 1 on a miss. It exits with 2 when the report cannot be made: a missing or empty
input, a cell name with no Vt suffix, a cell that no LEF describes, a timing report without both
figures, a flat summary older than either DEF, or a count of tiles other than eight.
``HANDOFF_BUILD`` (the checkout's ``build``) holds the level builds, ``HANDOFF_FLAT`` names the flat
summary and ``VT_REPORT_OUT`` the report (``build/<design>/checks/vt_report.txt``). The check only
reads timing reports, so it does not time anything itself, and it says nothing about where each
flavour sits or about leakage.

.. list-table:: Vt report on the final files of runs tile-004 and top-008, area in um2
   :header-rows: 1
   :widths: 18 11 8 15 15 13 13 7

   * - part
     - counted cells
     - SLVT
     - LVT
     - RVT
     - LVT area
     - RVT area
     - WNS setup / hold (ps)
   * - rir_tile
     - 20,377
     - 0
     - 10,298 (50.5%)
     - 10,079 (49.5%)
     - 1,314.6 (38.4%)
     - 2,107.1 (61.6%)
     - 8.2 / 7.6
   * - rir_top own cells
     - 35,150
     - 0
     - 10,020 (28.5%)
     - 25,130 (71.5%)
     - 1,072.8 (22.4%)
     - 3,720.9 (77.6%)
     - 5.4 / 7.1
   * - rir_top flat
     - 198,166
     - 0
     - 92,404 (46.6%)
     - 105,762 (53.4%)
     - 11,589.2 (36.0%)
     - 20,577.9 (64.0%)
     - 3.19 / 9.91

Every part passes. The report was seen to fail on ``tests/cases/vt_mix_slvt_heavy.def`` with
exit 1::

  FAIL: vt_mix_slvt_heavy, own cells: SLVT 50.0% is above 32%; vt_mix_slvt_heavy, own cells: RVT 25.0% is below 35%

and on ``tests/cases/vt_unreadable_class.def``, whose cells meet the targets but one of which has
lost its suffix, with exit 2::

  FAIL: cannot report: cells without a class or an area (1):
    BUFx4f_ASAP7_75t (drive_0 in tests/cases/vt_unreadable_class.def): no Vt class in the cell name

``make check-vt`` used to count such a cell aside as a macro. It now fails on it as well
(``FAIL: BUFx4f_ASAP7_75t has no known Vt flavour``).

Hand-off
========

``make handoff RUN=<name>`` gathers the final views of both levels into ``build/handoff`` with a
manifest. It builds nothing. It needs the final and views stamps of both levels, named by absolute
path so that the Makefile's stage rules never match them, and make stops with ``No rule to make
target`` when one is missing. Both Vt reports are written first, into the hand-off folder.
``HANDOFF_BUILD`` and ``HANDOFF_OUT`` move the input and output folders.

.. list-table:: Files of each level in ``build/handoff/<level>``
   :header-rows: 1
   :widths: 34 66

   * - file
     - source
   * - ``<level>.gds``
     - ``build/<level>/<level>.gds``, the top's with the tile's layout merged
   * - ``<level>.lef``
     - ``views/<level>.lef``, the top's with the reserved M7 bands open
   * - ``<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``record/views/`` (1.475 GHz) or ``views/`` (the grade), each written in a session of its
       own corner from the SPEF below
   * - ``<level>.v``, ``<level>.spef``
     - the final netlist, and the final layout extracted as sign-off extracts it:
       ``record/<level>.spef`` (1.475 GHz, ``make record``) or the level's SPEF (the grade, whose
       final report extracts it so)
   * - ``sdc/func.sdc``, ``sdc/shift.sdc``, ``sdc/<level>.sdc``
     - the mode constraints of ``flow/<level>`` as written, and the file that they source
   * - ``sdc/<level>_<mode>_ss.sdc``, ``_tt.sdc``, ``_ff.sdc``
     - each mode resolved at each corner, one corner a session, on the hand-off's netlist and SPEF
       in OpenSTA with the corner's cells, the SRAM's view and, for the top, the tile's view of the
       corner. The budgets count from the clock arrival at one named register
       (``-reference_pin``), the one nearest the mean arrival at that corner in this build, so
       these files hold for this build only
   * - ``<level>_vt.txt``
     - the Vt report

``MANIFEST`` and ``MANIFEST.json`` give the run name, the commit of the checkout
(``git rev-parse HEAD``) and whether its tree is clean, with untracked files counted, the size and
SHA-256 of every file, and the figures that rest on the SRAM's typical-only view. The manifest is
written only when every one of these holds, and otherwise the script lists what failed and exits
with 1:

- every file and stamp exists and is not empty
- every input file whose hash a stage recorded in ``stamps/*.hash`` still has that hash, so the
  build belongs to the checkout, and the tile's views are the ones that the top was built on.
  For a build that does not, the script names the latest of the last 100 commits that matches it.
- the log of each view session names no error and no library that was not found
- the rir_tile cell in the top's GDS has the same shapes on every layer and the same child cells as
  the tile's own GDS
- both Vt reports pass
- every ``source`` line of the mode constraints can be followed. A file outside the checkout (the
  sign-off command's ``sdc.tcl``) is named in the manifest and not copied.
- every resolved constraint file exists, is not empty and gives every port budget a reference
  register, its session ended without an error, a time-out or a ``not found`` line, and reading it
  back gives exactly the slack of the mode constraints as written

The check does not run sign-off, DRC or LVS, and it does not time anything. The commit is that of
the checkout when the hand-off is made. The stage hashes tie the build to it for the files that
they cover, which leave out the Makefile and the check scripts.

On the builds of runs tile-004 and top-008 with the checkout at 1619be4 the hand-off refused to
write a manifest::

  rir_tile: flow/common/asap7.mk has changed since the synth stage ran
  rir_tile: its recorded inputs match commit a9c4571
  rir_top: views/typical.log: [WARNING STA-0353] library 'fakeram_256x64' not found.

The typical view of that top had been written without the SRAM's and the tile's views, which
1619be4 corrected. After both levels were rebuilt at 2ea663f, with the same figures as tile-004 and
top-008, the hand-off passed (11 s). With ``tests/cases/handoff_missing_file.sh``, which gives the
hand-off a tree of links to the builds without ``rir_tile/rir_tile.spef``, it failed with exit 1
and no manifest::

  FAIL: hand-off of run missing-file is incomplete, no manifest written
    rir_tile: parasitics .../missing/build/rir_tile/rir_tile.spef is missing or empty

Hand-off timed against sign-off
===============================

``make check-handoff-timing`` times each level of a hand-off folder from its own files, as a chip
team would: the netlist, the SPEF, the resolved constraints of each mode and corner, the tile's
Liberty views and the kit's cell and SRAM libraries. Each mode is timed at SS for setup and at FF
for hold, one corner a session, in OpenSTA (``sta``), the timer that sign-off runs. The router's
own timer applies an output delay's reference pin at the register's early arrival and adds a delay
for inputs that switch together, so it read the grade's outputs up to 41 ps below sign-off. The
sequential libraries are read from copies without the condition on the clock gate's falling clock
arc (``build/kit``), as sign-off reads them: under case analysis OpenSTA evaluates that condition,
and with test_mode at 1 it timed 709 of the tile's 7,967 endpoints in shift mode.

The worst path of every endpoint is kept, and the endpoints of both sources fall in the same
groups: register to register (SRAMs and clock gates count as registers), each input and each
output port by name, and at the top each tile pin by name into and out of the tiles and the SRAM
pins. A group misses when its worst slack differs from sign-off's worth (``sta.tsv`` of the level's
sign-off run, at the same mode and corner) by more than ``HANDOFF_TIMING_LIMIT`` (0.5 ps), or
when it holds endpoints that one source does not time. A session that stops, times out or leaves
no ``end`` line, an unreadable line and a sign-off file without slack of both sides end the check
with exit 2. The table goes to ``HANDOFF_TIMING_OUT`` (``build/handoff_timing``).

``make check-handoff-timing-cases`` runs the check on results written by hand
(``tests/cases/handoff_timing``): the clean case passes with one group exactly 0.5 ps apart, a
group 0.6 ps apart and a group in one source only fail with 1, and an unparsed line, a result
without its end line and a sign-off file with one side only stop with 2. On release-9's hand-off
of release 1.2, as written, the check failed on 140 of its groups (run record release-10).

Liberty views against flat timing
=================================

The top's sign-off sees each tile through its Liberty views, which are written by the timer from the
tile's routed database and parasitics, one corner a session. ``make check-liberty`` times the top
with those views and again flat, and compares the slack at every pin of the eight copies. Every
mode of the top (func and shift) is timed at the slow corner for setup and at the fast one for hold,
each model in a session of its own.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - model
     - read
   * - Liberty
     - the top's final netlist and SPEF, the tile's view of the corner (``rir_tile_ss.lib`` or
       ``rir_tile_ff.lib``), the cells of the corner in all three flavours, fakeram_256x64
   * - flat
     - the same top files with the tile's final netlist, and the tile's final SPEF read once for
       each instance (``read_spef -path``), as ``make check-flat`` does

The tile's SPEF is the one its views were written from, so the two models differ only by the view.
Port paths are left out of both sessions (``set_false_path`` from the inputs and to the outputs),
because their budgets count from the mean clock arrival, which takes in the tiles' registers in the
flat session. For each pin other than ``clk`` the worst path through it is found. A Liberty input
pin is the endpoint of its own setup or hold check, while in the flat session the same path goes on
to a register inside the tile. Each pin falls in one of four classes.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - class
     - paths
   * - top to tile
     - from a register or SRAM of the top into a tile input
   * - tile to top
     - from a tile output to a register or SRAM of the top
   * - tile to tile
     - from a tile output over the top's wires to a tile input. The top joins the four scan chains
       of each tile this way.
   * - through a tile
     - from an input of a copy to an output of the same copy with no register between. The search
       starts at the leaf pins behind the inputs, because a hierarchical pin also names the wires
       that leave the copy and come back.

A pin misses when its Liberty slack exceeds its flat slack by more than ``LIBERTY_LIMIT`` (2 ps),
when flat timing finds a path through it and the Liberty view none, or when flat timing finds a
path through a copy that the view lacks.

Known misses are listed in ``flow/rir_top/liberty_misses.json`` (``LIBERTY_MISSES``). Each entry
gives the check (setup or hold), the pin, the largest difference allowed in ps and the reason, and
covers that pin in both modes. A listed miss is printed as ``MISS (listed)`` with its figure and
reason. It fails the check only when its difference grows beyond the listed figure, compared at the
0.001 ps of the session results, and the last line always counts the listed misses. The check exits
with 1 on an unlisted miss or a listed one beyond its figure, and with 2 when it cannot run: a
missing input, a session that stops with an error or runs past ``LIBERTY_TIMEOUT`` (900 s), an
unreadable result line, a count of copies other than eight, a loaded net without parasitics, two
models that list different pins, or a list entry that cannot be read or names a pin that was not
timed in both models. The full table goes to ``pins.tsv`` and the summary to
``summary.txt`` in ``LIBERTY_OUT`` (``build/rir_top/liberty``). It does not check the paths inside
the tile, which the tile's sign-off and ``make check-flat`` cover, nor port paths, slews, loads or
the typical view. The SRAM has the same typical view in both models, so any difference at a pin
does not rest on it.

.. list-table:: Liberty views of run tile-004 in run top-008, worst slack in ps, difference Liberty
   minus flat (the shift mode repeats these differences)
   :header-rows: 1
   :widths: 10 16 9 11 11 11 11 21

   * - check
     - class
     - pins
     - Liberty
     - flat
     - largest
     - smallest
     - pin of the largest
   * - setup
     - top to tile
     - 1,232
     - 4.62
     - 3.75
     - +0.95
     - -2.97
     - u_tile_6/coef_data[16]
   * - setup
     - tile to top
     - 720
     - 80.32
     - 82.45
     - -1.21
     - -2.17
     - u_tile_5/scan_out[3]
   * - setup
     - tile to tile
     - 48
     - 182.26
     - 214.13
     - -18.79
     - -41.32
     - u_tile_2/scan_in[2]
   * - hold
     - top to tile
     - 1,232
     - 61.90
     - 62.69
     - +2.73
     - -0.97
     - u_tile_1/coef_data[43]
   * - hold
     - tile to top
     - 720
     - 42.20
     - 41.48
     - +1.03
     - +0.58
     - u_tile_0/mag_data[66]
   * - hold
     - tile to tile
     - 48
     - 72.17
     - 91.90
     - -8.97
     - -19.73
     - u_tile_4/scan_in[2]

48 further inputs (scan_en, test_mode and coef_data[63:60] of each copy) have no path in either
model, and no copy has a path through it. The tile-to-tile paths read 9 to 41 ps pessimistic in the
view, because flat timing credits back the clock path that launch and capture share inside the tile.
One pin misses, in both modes, and it is the one listed miss::

  MISS (listed) func hold at fast, u_tile_1/coef_data[43] (top to tile): Liberty 162.55 ps, flat 159.82 ps, +2.73 ps, listed up to +2.73 ps
  MISS (listed) shift hold at fast, u_tile_1/coef_data[43] (top to tile): Liberty 162.55 ps, flat 159.82 ps, +2.73 ps, listed up to +2.73 ps
  PASS: no unlisted Liberty slack above flat by more than 2 ps, 2 listed misses within their figures (flow/rir_top/liberty_misses.json)

Behind this pin the tile runs a long wire to its input buffer (1.6 kohm and 6.6 fF in the tile's
SPEF, against 0.1 kohm and 0.2 fF at coef_data[16]). The view gives the pin the whole 7.16 fF as a
capacitance, so the top's buffers ahead of the pin read 3.5 ps slower than in flat timing, where the
wire's resistance shields them, and the data reaches the tile's register 4.1 ps later. The later
clock arrival at the view's clock pin takes back 1.3 ps. The hold slack of the pin is 160 ps, so
the miss lies in the model and not in the timing. The same pin reads 2.97 ps pessimistic for setup.
We list the pin rather than change the tile, at exactly the measured +2.73 ps, so that any growth
of the difference fails the check. The run takes about 30 s on four threads.

The check was also seen to fail on two bad inputs, which ``tests/cases/liberty_bad_inputs.sh``
runs in turn. With ``LIBERTY_SLOW_VIEW`` set to the tile's typical view it found 1,554 misses, the
largest +142.4 ps at the tile outputs, and only the two hold misses of the listed pin were within
their figure::

  MISS func setup at slow, u_tile_0/mag_data[0] (tile to top): Liberty 299.34 ps, flat 176.06 ps, +123.28 ps
  FAIL: 1552 unlisted misses, 0 listed misses beyond their figures, 2 listed misses within them (flow/rir_top/liberty_misses.json)

With ``LIBERTY_MISSES=tests/cases/liberty_misses_low.json``, which lists the same pin at +2.50 ps,
it failed on that pin in both modes::

  MISS (listed, beyond +2.50 ps) func hold at fast, u_tile_1/coef_data[43] (top to tile): Liberty 162.55 ps, flat 159.82 ps, +2.73 ps
  FAIL: 0 unlisted misses, 2 listed misses beyond their figures, 0 listed misses within them (tests/cases/liberty_misses_low.json)

From release 1.4.1 the check reads the tile's views of record and both levels' SPEF of record
(``make record``), the extraction that sign-off makes, for release 1.2. On them coef_data[43] of
u_tile_1 is within 2 ps, and four pins of the same kind miss, each driving one buffer over a long
wire inside the tile (run record hand-off 001)::

  MISS (listed) func hold at fast, u_tile_3/coef_data[0] (top to tile): Liberty 163.26 ps, flat 161.04 ps, +2.23 ps, listed up to +2.23 ps
  MISS (listed) func hold at fast, u_tile_7/coef_data[0] (top to tile): Liberty 144.28 ps, flat 142.14 ps, +2.14 ps, listed up to +2.14 ps
  MISS (listed) func hold at fast, u_tile_3/coef_data[45] (top to tile): Liberty 149.26 ps, flat 147.16 ps, +2.09 ps, listed up to +2.10 ps
  MISS (listed) func hold at fast, u_tile_7/coef_data[45] (top to tile): Liberty 140.56 ps, flat 138.10 ps, +2.46 ps, listed up to +2.47 ps
  PASS: no unlisted Liberty slack above flat by more than 2 ps, 8 listed misses within their figures (flow/rir_top/liberty_misses.json)

The low-figure case now lists u_tile_7/coef_data[45] at +2.30 ps, and the check fails on it in
both modes (``FAIL: 0 unlisted misses, 2 listed misses beyond their figures, 6 listed misses
within them``); the typical view given as the slow one fails with 1,556 misses.

Base of a change
================

A change is made on the layout that was signed off, not only on one rebuilt in the same run.
``eco/release-1.1.fingerprint.json`` holds the fingerprints of release 1.1's tile and top
(run release-3), written by ``scripts/layout_fingerprint.py`` from the final DEFs. A fingerprint
covers the cells with their masters, places and orientations, the pins, every net with its
connections and every wire and via of regular and special nets, fill, blockages and rows, and
leaves out headers, dates and the order of statements. ``make check-base`` compares the built
tile and top with it section by section and names the first cells or nets that differ.

The release run and CI run it before the change starts. A rebuild of release 1.1 at 4 threads
gives DEFs identical to release-3's and passes. The tile and top of release 1.0 (commit 37859ba,
built at 4 threads) fail::

  rir_tile: FAIL
    cells: differs (35747 items in the reference, 35264 here)
    nets: differs (23838 items in the reference, 23172 here)
  rir_top: FAIL
    cells: differs (959259 items in the reference, 960928 here)
    nets: differs (36898 items in the reference, 37665 here)

``make check-fingerprint-cases`` runs it on two hand-written DEFs, one with a cell moved by a
site, which must fail and name that cell.

Release 1.2's change
====================

``eco/release-1.2.fingerprint.json`` holds the fingerprint of release 1.2's top, the final DEF
of the change ``saturated`` in run release-4, written by the same script. ``make check-change``
compares the change as built with it, right after ``make eco``, in the release run and in CI, so
a rebuild of release 1.2 that routed the change's nets differently fails even where the change's
own goals would pass. It passes on release-4's DEF and fails on the DEF of an earlier attempt of
the change, whose clamp flags hang on other clock leaves (runs/eco/change_check.txt).

Drop-in of a grade
==================

A speed grade must fit release 1.1's slot. ``make check-dropin GRADE=1600 DESIGN=<level>``
(``scripts/dropin_check.py``) compares the grade's final DEF of the level with release 1.1's
level as the same release run rebuilt it, which ``make check-base`` holds to its fingerprint: the
die, every pin with its shapes and place, every macro's master, place and orientation, and every
routing blockage, which at the top are the 76 reserved M7 bands. Cells, wires and everything
else may differ. The grade's sign-off configurations also keep ``pins``, ``pin_order`` and
``outline`` frozen against the same DEFs. ``make check-dropin-cases`` runs the script on
hand-written DEFs: one whose cells differ passes, one with a pin moved by a site must fail.

Stage and port paths against sign-off
=====================================

A level with a threshold stage after routing is timed twice by the flow: by the stage, on the
routed database, and by the final report, on the final layout one corner a session. ``make
grade-run GRADE=1600 DESIGN=<level> GRADE_TARGETS=stage-correlation`` reads both beside the
level's sign-off (``timing/func/SS`` and ``FF`` of ``build/signoff/<level>_1600``).
``scripts/stage_correlation.py`` lists the ten worst endpoints by the stage and by sign-off with
both readings, the spread over every endpoint within 30 ps of the worst, and the margin that
keeps 10 ps in sign-off; it fails only when it cannot read a file or finds no endpoint read by
both. ``scripts/port_correlation.py`` lists each port group's buffers and its setup and hold in
the final report and in sign-off, and fails when any reading differs by more than 2 ps. It
failed on a port file whose polygon hold was moved by 3 ps (run record grade-1600 003).

The change's CLEAR race alone
=============================

``make race-run PERIOD=<ns>`` (``tools/bench.mk``) builds the change ``saturated``'s top bench
in a patched copy, as the sign-off builds a bench, and runs clear_race at the given clk period.
It fails unless the run's last line is BENCH PASS. CI runs it at 625 and 678 ps, the periods of
the two grades, because the race's sweep once passed at 678 ps only by the ratio of the clocks.

Masks of a change
=================

``make compare-masks BEFORE_GDS=... AFTER_GDS=... OUT=...`` compares two GDS files of one top
cell layer by layer with KLayout's XOR in deep mode, and lists each layer as unchanged or changed
with the changed area. The base layers are those drawn inside the standard cells and macros below
the first routing layer of the technology LEF (M1): well, fin, gate, gate cut, active, select,
LIG, LISD, V0, SDT, the Vt layers and the cell boundary. The comparison fails when any of them
changes, since a metal-only change must leave them as made. Dates and text labels are not
compared. It passed on the top's metal-only trial (twelve metal and via layers changed, M2 to M7)
and failed on the tile's all-layer trial, where GCut, Active, LIG, LISD, V0, SDT and LVT changed.
In run release-4 it compared release 1.1's top with release 1.2's: M2, V1, V2, M3, V3, M4, V4, M5,
V5, M6, V6 and M7 changed (M6 by 19.8 um2, M5 by 17.7 um2, M4 by 11.0 um2), and every base layer
and M1 did not.

DRC windows under a change
==========================

The sign-off's drc check runs the kit's deck on a sample of the die's windows. ``make
drc-windows DRC_DEF=... DRC_NETS=... OUT=...`` counts the windows that a change's rerouted nets
cross and how many of those the sign-off run drew. The run's report gives only the number of
windows drawn, so the script places each drawn window file on the window grid by the via cuts
that it holds and fails when a file does not fit exactly one window or the counts disagree. It
fails on a report without the window note (``tests/cases/drc_windows_no_note``). In run release-4
the 70 rerouted nets of the change cross 79 windows, of which the sign-off drew 48.

The release run also holds the top's spares with ``--used`` (``eco/saturated/spares_used.txt``):
35 used, 250 with every input on their tie cell and their outputs open.
