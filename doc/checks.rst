==============
Project checks
==============

The sign-off command covers function, timing, layout and power, but it does not shift the scan
chains, does not look for unknown control outputs after reset and does not count cells by
threshold voltage. Three short checks of our own cover these at both levels (rir_tile and
rir_top). Each is a make target that takes ``DESIGN=rir_tile`` or ``DESIGN=rir_top``, prints
``PASS`` or ``FAIL`` with its reason, and exits non-zero when the design misses or when the check
cannot run: a missing input file, a missing tool, a simulator that stops without its result line,
or a run longer than ``CHECK_TIMEOUT`` seconds (600 by default).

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
     - fail: pix_last is unknown in every sample (418), the other outputs are known

pix_last is loaded together with pix_data from the output FIFO, through a clock gate enabled by a
pop, and has no reset. It therefore stays unknown from reset until the first output word. The
interface specification lists pix_last as a control output of its own, so either the register
gets a reset or the interface specification states that pix_last is defined only while pix_valid
is 1. Until then the top fails this check.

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
the top's figure covers its own logic only. The check fails against the specification's Vt mix
limits, which ``tools/checks.mk`` holds as ``SLVT_MAX_PCT`` and ``RVT_MIN_PCT``. The report is also
written to ``vt_mix.txt`` in the output folder.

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
level's RTL file list, and the intermediate stages that synthesis writes guide the search. The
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

.. list-table:: Equivalence with the RTL on the netlists of runs tile-001 and top-001 and of the first routed runs, whole target including the reference
   :header-rows: 1
   :widths: 16 16 48 20

   * - level
     - netlist
     - result
     - time
   * - rir_tile
     - synthesized
     - equal
     - 10 s
   * - rir_tile
     - placed
     - equal (746 taps left out)
     - 10 s
   * - rir_top
     - synthesized
     - equal (21 macros compared at their pins)
     - 11 s
   * - rir_top
     - placed
     - equal (21 macros compared at their pins)
     - 11 s
   * - rir_tile
     - routed
     - equal
     - 11 s
   * - rir_top
     - routed
     - equal (21 macros compared at their pins)
     - 13 s

To see the check fail, one AND2 gate of the synthesized tile (instance ``_19206_``) was replaced
by an OR2 in a copy of the netlist. The check found the difference at ``mag_data[14]`` after 36 s,
named that gate as the one change that mends every difference, and make stopped with an error.
Log excerpts of these runs are kept with the tool settings in ``tools/``.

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
later and every budget with it. On the routed top we measured a mean clk arrival of 432 ps at SS
flat against 374 ps with the tile as a Liberty view, and 242 ps against 209 ps at FF. The port
budgets are defined against the top's own registers, which is what the top's sign-off times. The
check still prints the worst slack with the port paths in, marked as not judged.

The first run still judged the port paths and read -15.6 ps of setup (pix_ready into the output
clock gate) and -10.1 ps of hold (pix_data outputs), all on clk ports and none between registers.
Leaving the port paths to the top's sign-off is the decision that followed.

.. list-table:: Flat timing of run top-007 (top parasitics extracted by the check) with run tile-003
   (parasitics from its sign-off run), paths between registers, slack in ps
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
     - 8.15
     - 0
     - 0
     - 8.15
     - 15.61
     - 74.08
     - 10.52
   * - func
     - fast
     - hold
     - 9.69
     - 0
     - 0
     - 9.69
     - 71.65
     - 44.20
     - 10.78
   * - shift
     - slow
     - setup
     - 407.96
     - 0
     - 0
     - 4330.15
     - 4337.61
     - 4396.08
     - 407.96
   * - shift
     - fast
     - hold
     - 9.69
     - 0
     - 0
     - 9.69
     - 71.65
     - 44.20
     - 10.78

Inside the tile the worst setup path (8.15 ps, the squarer tree of stage 7) and hold path (9.69 ps)
equal the tile's own sign-off, and the eight copies agree, because the clock path that a launch and
a capture share is credited back. The worst path from the top into a tile is the broadcast's last
stage into u_tile_3, the far end of the northern row (15.61 ps). Shift-mode hold equals func-mode
hold, since a hold check does not depend on the period. The run took 78 s on four threads.

To see the check fail, ``FLAT_FAULT=1.5`` scales every resistance and capacitance of a copy of the
tile's parasitics by 1.5. Inside-tile setup then fell from 8.15 to -29.81 ps and the check exited
with 1. With no tile DEF and no sign-off folder it printed ``CANNOT RUN`` and exited with 2.

Floorplan, scan and reserved bands
==================================

``make check`` holds the placed level to its floorplan and scan targets (outline, tile rows and
channels, SRAM orientation, straps over the tile landings, pins by edge, routing layers and the
chains). At the top it then reads the final DEF, which is written from the final database, and
compares it with the reserved M7 bands that the floorplan script wrote. It fails when a band is
not a routing obstruction over the whole height, when another M7 obstruction appears, when a signal
wire, a via to M7 or a strap lies in a band, or when a routing statement cannot be parsed.

The band check was seen to fail on ``tests/cases/m7_bands_broken.def``, a small DEF with one of its
three bands removed and a signal wire in that band, while ``tests/cases/m7_bands_good.def`` passes::

  FAIL  2 of 3 reserved M7 bands are obstructions over the whole height, missing at 8.000-9.984 um
  FAIL  1 of 7 M7 shapes (wires, vias, straps) lie in a reserved band, first: a wire 8.984-9.016 um

On the final DEF of run top-008 all 76 bands are present and none of its 13,097 M7 shapes lies in
a band.
