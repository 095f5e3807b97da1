SATURATED and ID revision 0x02
==============================

This change makes release 1.2 from release 1.1's top layout. The intensity clamps at
65535, and the comparator could not tell a clamped pixel from a true 65535. STATUS bit 4,
SATURATED, now tells it. The interface specification gives the bit (section APB
registers, SATURATED (revision 0x02)), and the ID reads 0x5249_5202. The specification
(section Revision 0x02) gives the registers and their places.

Parts of release 1.1 are taken to have their base layers made, so the change is
metal-only: it rewires the top's spare cells and adds, removes and moves no cell. The
tile does not change.

The patches and settings
------------------------

.. list-table::
   :header-rows: 1

   * - file
     - what it holds
   * - ``rtl.patch``
     - ``rir_sum``: each lane's clamp in a valid lane group registered (``clamp_flag``),
       CLEAR or the core reset registered (``clear_delayed``) and the sticky register
       ``saturated``; ``rir_control`` and ``rir_top``: CLEAR to the sum and SATURATED back;
       ``rir_apb``: its two-flop synchronizer ``u_saturated_sync``, STATUS bit 4 and the ID
       revision
   * - ``constraints.patch``
     - the new crossing to ``u_saturated_sync.stage1``, bounded like the other status bits
       at one core period with no hold check
   * - ``tests.patch``
     - the top testbench's new checks and changed expectations (``bench.rst``)
   * - ``settings.json``
     - where the new registers go, and one layout net that the patch must not load: an
       INVx1 copy of lane 0's clamp that drives four intensity bits with 44 ps of setup
       slack, where a 45 um tap cost them 46 ps
   * - ``spares_used.txt``
     - the spares that the change uses, written by the ECO flow and held by the spare check
   * - ``signoff.toml``
     - the change's sign-off configuration

``make eco DESIGN=rir_top ECO=saturated`` applies the patches to a copy of the sources in
``build/rir_top/eco/saturated/src`` and builds the change from there. Release 1.1's RTL,
benches, vectors and scripts stay as they are, so ``make`` still rebuilds its database.

Spares against a hand count
---------------------------

The change takes 35 spares: six SDFHx1 for its registers, 21 gates and eight repeaters
(six BUFx4 and one INVx2 pair). A count by hand from release 1.1's layout netlist, with
the same spare cells and the same nets, needs 16 gates.

.. list-table::
   :header-rows: 1

   * - endpoint
     - used
     - by hand
     - gates used
   * - apb_prdata[0] (ID bit 0)
     - 2
     - 2
     - INVx2 on the old D net, NOR2 with the ID read decode; no AND2 spare exists and no net
       carries the old net's complement
   * - apb_prdata[1] (ID bit 1)
     - 2
     - 2
     - AOI21 of the ID read decode on the old net, INVx2
   * - apb_prdata[4] (STATUS bit 4)
     - 3
     - 3
     - NAND2 of the STATUS read decode, INVx2 on the old net, OAI21 with stage2
   * - u_saturated_sync.stage1, stage2
     - 1 each
     - 1 each
     - NOR2 with the APB reset
   * - clamp_flag[0], clamp_flag[1]
     - 1 each
     - 1 each
     - NOR2 of the lane's clamp and valid_2, both as complements
   * - clear_delayed
     - 2
     - 1
     - NOR2 and INVx2; a NAND2 of the complements would do, but the patch took true copies
   * - saturated
     - 8
     - 4
     - the mapper breaks the logic into two-input gates and spends two spares as inverters;
       OAI21 with one inverter and a NAND2 pair would do

The excess of five comes from the mapper, which decomposes the patch into NAND2, NOR2 and
inverters and uses AOI21 and OAI21 only in their place, without merging levels. The repeaters
follow from the distances: CLEAR (two BUFx4), the sticky register's output to the synchronizer
(two), each clamp flag to the sticky register (one BUFx4, one INVx2 pair) and clear_delayed to
the sticky register (one).

Changed expectations
--------------------

``bench.rst`` lists the two changed expectations of existing bench runs (STATUS bit 4 and the
ID) with their reasons, and the new checks.
