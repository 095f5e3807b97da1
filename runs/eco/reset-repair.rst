Release 1.5: the change reset-repair
=====================================

Cause
-----

Three faults of revision 0x02 at the two resets, each seen at rir_top's ports with the
testbench parts that the change adds (eco/reset-repair/bench.rst, every part failing on release
1.2's RTL). A LOAD was recorded only in the APB slave's request, which presetn clears, and the
load engine forgot it on a core reset unless the request was still up, or served it twice when
the reset fell between load_done and the request's fall. The slave's copy of POOL_OVERFLOW took
its first sample after warm-up had let the first transfer through. SATURATED took the core reset
only through clear_delayed, one edge late, so a lane group that the reset dropped set it.

Fix
---

The record moved into the core (load_active, cleared only as the handshake closes, reset by
neither reset), and a reset of both sides owes a load, since nothing else can give the record a
value at power-up. The slave decodes no transfer before its overflow copy has sampled. A new
register, saturated_enable, holds SATURATED at 0 from the fourth clk edge after rst_n falls to
the fourth after it rises. The grade carries the same patches and its top was laid out again.

Release 1.2's top is taken to have its base layers made, so the change is metal-only. It went
through six RTL forms before its spare-cell patch fitted and closed, each judged at the ECO
flow's patch step or its routed report:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - attempt
     - RTL and flow
     - result
   * - release 1.1's layout, saturated and the repair in one patch
     - sequence changed (no DONE state), LOAD_PENDING from three terms
     - stopped: 74 spare gates, no NAND2, AOI21 or OAI21 left (four OAI21 and one AOI21 short)
   * - the same, sequence kept, start on the record
     - state[0] rebuilt from the sequence's leaves
     - stopped: a NAND2 at group g00 needs read_address[7] over 202 um, no repeater chain
   * - the same, the record entering the sequence's reset branch
     - state[0] and load_hold resubstituted only with a 60 um term radius (load_active lies 47 um
       from the state)
     - stopped: 38 gates, a clamp flag's driver fanned out to AOI21 spares across 486 um
   * - on release 1.2's layout (base saturated), reset on the clamp flags and SATURATED
     - 27 spares, routed
     - setup at SS -3.5 ps at u_sum.clamp_flag[0] (two stand-in gates behind the clamp), +0.68 ps
       at u_sum.saturated
   * - the same, the clamp flags rebuilt with their inverters in front
     - the new NAND2 tapped lane 0's clamp net
     - setup -82.0 ps at load_active, -26.5 ps at intensity[0][6]; dropped, with the mapper options
   * - clamp flags as saturated made them, one register holding SATURATED, the record through the
       request's synchronizer (rir_request_sync)
     - patch paths to load_active estimated at 596 ps (path_margin_ps 60, with its reason); one M2
       short between the B and Y pins of spare_g11_nand2_1 (left out); then the AND into SATURATED
       went to group g02
     - setup -88.9 ps at u_sum.saturated; with the register's polarity turned (saturated_enable)
       the AND sits at g16 beside the flop: run top-eco-003
   * - top-eco-003, the RTL as released
     - 32 spares, 65 nets rerouted; the change's synthesis read the tiles' RTL as well (the RTL
       list then came from the whole design JSON)
     - setup +4.4 ps at u_sum.saturated, hold +10.8 ps
   * - top-eco-004, the level's own RTL list in the change's synthesis (commit 0360d9a)
     - the same 32 spares and figures; two patch nets routed otherwise, so top-eco-003's
       fingerprint failed
     - setup +4.4 ps at u_sum.saturated, hold +10.8 ps; its sign-off was stopped after the
       drop check with every step passed so far, since its timing read +4.4 ps against the
       change's setup target of 5 ps
   * - top-eco-005, the enable taken into release 1.2's AOI21 (``absorb``)
     - the same 32 spares, 65 nets rerouted, 400 s
     - setup +10.3 ps (u_tile_6/seg_data[7], as in release 1.2), hold +10.8 ps; hold of the
       patched pins at FF 23.1 ps or more

In top-eco-004 the slowest path ran from ``u_sum.clamp_flag[1]`` through release 1.2's patch and
then through two more gates, a NOR2 used as an inverter and the NOR2 of the enable, because the
mapper put the AND of the enable behind the old D net::

    spare_g11_nand2_0/Y (NAND2x1_ASAP7_75t_R)   187.1   907.6 ^
    spare_g16_inv_0/Y (INVx2_ASAP7_75t_R)        54.1   961.7 v
    spare_g16_aoi21_0/Y (AOI21x1_ASAP7_75t_R)    44.9  1006.5 ^
    spare_g16_nor2_0/Y (NOR2x1_ASAP7_75t_R)      40.7  1047.2 v
    spare_g16_nor2_1/Y (NOR2x1_ASAP7_75t_R)      25.5  1072.7 ^
    u_sum.saturated$_DFF_P_/D                            4.4 slack (MET)

That AOI21 drives the D pin alone, and its B input is the bit's hold term, so
``en AND NOT((A1 AND A2) OR B)`` is the same gate with B replaced by ``B OR NOT en``. The ECO
flow now does this for an endpoint named under ``absorb`` in the change's settings: the two
NOR2 moved to the B side, and the clamp flags reach the D pin through release 1.2's gates
alone. The patched netlist was simulated against the new one before the layout, and the
routed netlist again after it.

Result
------

Checks of top-eco-005 (the release's layout), run on this build:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - release 1.1's and release 1.2's fingerprints (``make check-base``, ``check-change``)
     - pass, so the change was made on release 1.2's layout as released
   * - release 1.5's fingerprint
     - written from this run (eco/release-1.5.fingerprint.json)
   * - masks against release 1.2 (``make compare-masks``)
     - pass: M2 to M7 and V1 to V6 changed, no base layer (runs/eco/reset-repair_masks.txt)
   * - floorplan, spares, scan, reset, Vt, clock trees
     - pass; the clock check reads the change's own bounds, in which the slow pclk register skew
       is 43 ps (41.7 ps read, release 1.2 39.3 ps): the rerouted net ``net20037`` runs beside
       the gated clock net of ``u_control.u_apb.low_half`` and adds 0.27 fF to its 2.36 fF
   * - the final netlist against the RTL (``make equivalence ECO=reset-repair``)
     - equivalent in 10 s. With the change synthesis's stages as hints, as the check first
       gave them, it ended inconclusive after 441 s (top-eco-004 too: "no relation between the
       registers was found"), while the synthesized netlist proved in 6 s; the final netlist is
       release 1.2's layout netlist with the patch, so those stages are no ladder to it, and
       the check no longer gives them for a change
   * - sign-off (eco/reset-repair/signoff.toml, recorded)
     - SIGNOFF PASS, 30 steps: setup +10.666 ps at SS on the tile's views of record, hold
       +11.140 ps at FF, drop 1.41% of 1.5%, 227.59 mW; frozen (3 renamed spare flops, nothing
       moved or resized) and all nine goals passed (runs/release-1.5/signoff.txt)
   * - flat timing, Liberty views against it, Vt report, power split and cells by origin
     - pass: flat setup +10.20 ps, hold +10.16 ps; the four listed Liberty hold pins within
       their figures; 53.6% RVT and no SLVT; own cells 5.69 mW, equal to sign-off

The 1.6 GHz grade's top was laid out again by its flow on the same patches, with the spare
radius at 52 um so that the spare check finds every group that the patches need (run
top1600-014). Its sign-off passed with setup +11.506 ps at SS, hold +11.749 ps at FF, a drop of
1.53% of 2.0% and 246.72 mW, and every project check of the grade passed, the drop-in check
against release 1.1's layouts and the port paths against sign-off among them (largest
difference 0.01 ps). Both tiles signed off again on this build with release-10's figures.

Both hand-offs were written from this build and timed from their own files against the
four sign-off runs, every group equal at SS and FF (run handoff-003), and each level then
passed the release bars alone (run release-1.5-bars). Not run for release 1.5: the whole
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout, which runs all of this as one
command.

