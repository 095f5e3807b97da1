SATURATED and ID revision 0x02
==============================

This change makes release 1.2 from release 1.1's top layout. The intensity clamps at
65535, and the comparator could not tell a clamped pixel from a true 65535. STATUS bit 4,
SATURATED, now tells it. The interface specification gives the bit (section APB
registers, SATURATED (revision 0x02)), and the ID reads 0x5249_5202.

Parts of release 1.1 are taken to have their base layers made, so the change is
metal-only: it rewires the top's spare cells and adds, removes and moves no cell. The
tile does not change.

The patches
-----------

.. list-table::
   :header-rows: 1

   * - patch
     - what it changes
   * - ``rtl.patch``
     - ``rir_sum``: the sticky register ``saturated``, set when stage 3 clamps a lane of a
       valid lane group and cleared by CLEAR and the core reset; ``rir_control`` and
       ``rir_top``: CLEAR to the sum and SATURATED back; ``rir_apb``: its two-flop
       synchronizer ``u_saturated_sync``, STATUS bit 4 and the ID revision
   * - ``constraints.patch``
     - the new crossing to ``u_saturated_sync.stage1``, bounded like the other status
       bits at one core period with no hold check
   * - ``tests.patch``
     - the top testbench's new checks and their vectors (see ``bench.rst``)

``make eco DESIGN=rir_top ECO=saturated`` applies them to a copy of the sources in
``build/rir_top/eco/saturated/src`` and builds the change from there. Release 1.1's RTL,
benches, vectors and scripts stay as they are, so ``make`` still rebuilds its database.
