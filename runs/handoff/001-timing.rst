Hand-off 001: the 1.475 GHz hand-off timed against sign-off
============================================================

A chip team times the renderer from the hand-off alone: each level's netlist, SPEF and resolved
mode constraints, the tile's Liberty views and the kit's cell and SRAM libraries. We timed release
1.2's hand-off exactly as release-9 wrote it, both modes, setup at SS and hold at FF, one corner a
session, and compared the worst endpoint of every group of paths with sign-off's timing of the
same level (``make check-handoff-timing``, doc Project checks, Hand-off timed against sign-off).
The grade's hand-off of release-9 was timed the same way as a reference. The runs were made on
release-9's build folder with the checks of commit 486f0ab. The tables are in this folder:

================================== ==========================================================
file                               hand-off, timer
================================== ==========================================================
``before_1475_router_timer.txt``   release-9's release 1.2, the router's own timer
``before_1475_or.txt``             release-9's release 1.2, OpenSTA
``before_1600_or.txt``             release-9's grade, OpenSTA
``after_1475.txt``                 release 1.2 with the SPEF and views of record, OpenSTA
``after_1600.txt``                 the grade with constraints resolved for each corner, OpenSTA
================================== ==========================================================

Before
------

Release 1.2's hand-off missed on 140 of its groups. Its SPEF was the router's own extraction, and
its resolved constraints named the register that the router's session found nearest the mean SS
arrival. The worst difference of each class of groups in func mode (hand-off minus sign-off, ps;
shift mode reads the same but for the top's register paths at SS):

============ =============== =============== =============== ===============
class        tile SS         tile FF         top SS          top FF
============ =============== =============== =============== ===============
reg2reg      -3.78           +1.73           -6.62           +0.98
inputs       -4.43 rst_n     +0.73 rst_n     -3.98 apb_pwrite -5.30 pix_ready
outputs      -3.40 mag_data  +0.87 mag_valid -3.34 pix_data  +5.70 pix_data
into tiles                                   -15.35 coef_addr +2.78 seg_last
out of tiles                                 -12.70 mag_data +0.77 scan_out
SRAM pins                                    -7.05 in        -1.95 out
worst end    +8.60 (+12.38)  +11.85 (+10.12) +6.52 (+10.34)  +12.19 (+11.21)
============ =============== =============== =============== ===============

The last row gives the worst end of the level as the hand-off read it, with sign-off's in
brackets. A chip team would have read the tile's setup 3.8 ps short and its hold 1.7 ps long, and
the top's hold 1.0 ps long at register paths and 5.7 ps long at the pixel outputs. Timed with the
router's own timer the same files read the top's setup at -29.70 ps: that timer applies an output
delay's reference pin at the register's early arrival and adds a delay for inputs that switch
together (``before_1475_router_timer.txt``), so the check runs in OpenSTA, the timer that sign-off
runs.

The grade's hand-off already carried sign-off's extraction. Its register paths and tile pins
agreed to 0.00 ps, and every port group was off by one number for each level and corner (tile
+0.79 ps at SS and -0.85 ps at FF, top -1.88 ps at SS and +2.88 ps at FF). That is the distance
between the register that its resolved constraints name and the one that sign-off names at that
corner: the router's session chose one register for both corners, and sign-off chooses one in
each corner's session.

Two more causes showed on the way. With the kit's sequential libraries OpenSTA evaluates the
condition of the clock gate's falling clock arc under case analysis, and with test_mode at 1 it
timed 709 of the tile's 7,967 endpoints in shift mode, without a message. Sign-off reads copies
without that condition, and the check reads copies made the same way (``build/kit``). And the
budgets' procedure leaves macros out of the mean arrival only where the session has a database
that knows them as blocks. Resolved from the netlist, the top's constraints named
``u_sum.high_sum[1][13]`` at SS where sign-off names
``u_front.u_sorter.g_table[0].u_table.g_page[20].next_held[5]``.

Fix
---

- ``make record`` extracts each 1.475 GHz level's final layout again as sign-off does (openroad,
  the kit's rules, the same cut resistances). On the tile and the changed top the SPEF equals
  sign-off's line for line after the header (release 1.2 signs off the changed top, so the
  unchanged top has no sign-off extraction to compare with). The Liberty views of the tile and the top are
  written from it, one corner a session. The top's layout flow keeps the views that release 1.1's
  top was built on.
- The hand-off carries the SPEF and views of record, and resolves each mode for each corner
  (``sdc/<level>_<mode>_ss.sdc``, ``_tt``, ``_ff``) in openroad from the final DEF, so that the
  mean arrival leaves the macros out as sign-off's does. The grade's hand-off is resolved the same
  way. Its netlists, views and LEFs are byte for byte release-9's, and its SPEFs but for the
  date line.
- The top's sign-off and the Liberty check read the tile's views of record.

After
-----

Every group of both levels, both modes and both corners agrees with sign-off to 0.000 ps, for
release 1.2 and for the grade (``after_1475.txt``, ``after_1600.txt``; the top against its
sign-off on the new tile views). The check then passes in 2 minutes. The worst ends are the
sign-off's: tile +12.38 ps setup and +10.12 ps hold, changed top +10.67 ps and +11.21 ps.

The tile views of record move the changed top's sign-off setup from +10.344 to +10.673 ps (the same
path class, the broadcast into u_tile_3/seg_data[43]); hold stays +11.212 ps. The figure is
recorded in runs/signoff.csv.

The Liberty check on the views of record lists four hold pins above 2 ps, each at the tile's
input wire that the view lumps into the pin capacitance: u_tile_7/coef_data[45] +2.46 ps (release-9:
+2.36 ps), u_tile_3/coef_data[0] +2.23 ps, u_tile_7/coef_data[0] +2.14 ps and u_tile_3/coef_data[45]
+2.09 ps, all at 138 ps of hold slack or more. u_tile_1/coef_data[43] is now within 2 ps. The
figures and causes are in flow/rir_top/liberty_misses.json.

Not checked here: the hand-off was not timed with a commercial timer, and the TT constraints
were written but not compared, since sign-off judges timing at SS and FF only.
