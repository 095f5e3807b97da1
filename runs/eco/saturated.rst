===================================================
 ECO saturated: SATURATED and ID revision 0x02
===================================================

The change ``saturated`` (``eco/saturated``) is release 1.2: a metal-only change of release 1.1's
top layout (run release-3) that adds STATUS bit 4, SATURATED, and the ID revision 0x02. Each
attempt below ran ``make eco DESIGN=rir_top ECO=saturated`` on a copy of release-3's top build in
a folder of its own, then the sign-off's frozen, equiv and slack checks.

Attempt 1: three registers, no hard-bias rounds
===============================================

The first layout of the change (three new registers, CLEAR wired straight into the sticky
register's logic) used 49 spares (2 AOI21, 9 BUFx4, 3 SDFHx1, 12 INVx2, 11 NAND2, 6 NOR2,
6 OAI21), 11 of them as repeaters, and rerouted 85 nets in 351 s. Nothing was added, moved or
removed, and the frozen check passed. Two checks failed::

  slack: setup -5.458 ps at SS (u_control.u_handshake.clear_pulse to u_sum.saturated/D)
  equiv: u_sum.saturated next state differs

The setup path ran from the handshake's clear register through its hold buffer, a BUFx2 driving
110 um, and two spare BUFx4 (g17, g12) over 266 um into the sticky register's set and clear
logic, with 64 ps of clock skew between the north-west and the east. The flow's own estimate had
given 482 ps of 678: it left out the clock-to-output and the two buffers in front of the wire
(about 130 ps) and the skew, and it was 25 to 45% optimistic on routed wires.

The equivalence miss came from the patch builder. It matched the stage-3 valid bit,
``valid_2 & !reset`` (the D net of u_sum.valid_3), for the clamp event ``valid_2 & !reset &
(clamped[0] | clamped[1])``, because on random values the OR of a sum's upper eight bits is
almost always 1. The support is too wide to compare exactly, so the random match stood. The
project's own equivalence check (with the change's synthesis hints and with release
1.1's) found no proof either. On the trial of the ID revision, the same check proves the change's
netlist equal to its RTL in 5 s.

19 pins were over the 320 ps slew limit after the route (worst 419 ps, on APB nets). The read
data part of the patch rebuilt about 30 gates of the old cones, which the two groups at the APB
slave could not hold, so gates went to groups 80 to 160 um away.

Attempts 2 to 6: where the registers stand
==========================================

Attempt 2 (CLEAR registered beside the sum, hard-bias rounds, one- and two-net
resubstitution, repeater plans with a detour factor of 1.3) brought the patch to 29 spares and
56 rerouted nets. The read data bits took two or three spares each, all at the APB slave, no
routed pin was over the slew limit and equivalence passed, but the set path of the sticky
register missed setup by 103.5 ps::

  setup/func/SS: -0.10349 ns, u_sum.high_carry[0][1]$_DFF_P_/QN to u_sum.saturated$_DFF_P_/D

The clamp of lane 0 leaves the OR of the sum's upper bits at 1015.5 ps (clock latency 484 ps
included) and the capture flop needs it by about 1108 ps. The nearest spare group (g12, about
40 um away) was too far for the 200 ps of gates and wire after it. The RTL therefore registers
the clamp beside stage 3 and sets SATURATED one cycle later.

.. list-table::
   :header-rows: 1

   * - attempt
     - registers
     - result (the flow's routed report)
   * - 3
     - one clamp flag of both lanes at g12, sticky at g18 by valid_3
     - stopped at the patch: the clamp flag's output could not reach g18 (148 um) on free
       repeaters
   * - 4
     - clamp flag and sticky at g12
     - stopped at the patch: the sticky register's logic spilled to g02 and g08, whose wires
       loaded its output beyond any repeater chain
   * - 5
     - a clamp flag for each lane at g12 (one NOR2 each), sticky and clear_delayed at g16 and
       g02
     - setup -2.0 ps at u_sum.intensity[0][6]: the patch tapped lane 0's clamp on an INVx1
       copy that drives four intensity bits, which lost 46 ps (44 to -2)
   * - 6
     - as 5, with that INVx1 copy left untapped (settings.json), the tap on the OA211x2 before
       it
     - setup +10.0 ps, hold 0.0 ps on the scan link into u_sum.clamp_flag[1], whose new clock
       leaf came 44 ps after its scan neighbour's
   * - 7
     - as 6, each new flop joining its chain beside a flop on an ungated leaf of its clock, and
       sharing that leaf
     - setup +10.3 ps, hold +10.9 ps; patched hold at FF at least 27.3 ps

Attempt 7 is the change as released. Its first whole sign-off failed the parasitics, power and
drop checks: the renamed flops u_sum.clamp_flag[0] and [1] carried unescaped brackets in the
database, so the extraction's names did not match and ten nets had no parasitics. With the
rename escaped as the database holds every other register, the whole sign-off of the same layout
gave SIGNOFF PASS (runs/eco/saturated_signoff.txt, recorded in runs/signoff.csv), and release-4
repeats it: setup +10.344 ps at SS, hold +11.212 ps at FF, with the
intensity bits of lane 0 at 24 ps or more of setup slack (44 ps before). It took 35 spares
(six SDFHx1, nine INVx2, six BUFx4, six NOR2, four NAND2, two AOI21, two OAI21), eight of
them as repeaters, and rerouted 70 nets in 390 s; the router's own check on them was clean.
