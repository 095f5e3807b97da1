===========================
 ECO flow: the two trials
===========================

The ECO flow (``eco/README.rst``) was tried once at each kind on the signed-off databases of runs
tile-010 and top-011, which are the layouts of release 1.1, each in a build folder of its own.
Neither change is in ``rtl/`` or in the release. Both changes are kept in ``eco/`` as examples.
The figures come from the flow's ``eco.json`` and from ``make eco-signoff``, which runs the
sign-off's frozen, equiv and slack checks on the result.

.. list-table::
   :header-rows: 1

   * - figure
     - rir_top, metal-only (trial-id-revision)
     - rir_tile, all-layer (trial-tile-gates)
   * - change
     - ID revision field 0x01 to 0x02
     - last[0] needs seg_valid, first[0] for rows 0 and 1
   * - endpoints changed (of those compared)
     - apb_prdata[0], apb_prdata[1] (of 13,297)
     - first[0], last[0] (of 8,047)
   * - cells used or added
     - 18 spares rewired (11 NAND2, 6 INV, 1 NOR2 from six groups), none added
     - 4 added (three patch gates and one hold buffer)
   * - start cells moved or removed
     - 0 and 0; base layers and fill unchanged (frozen base_layers passed)
     - 0 and 0, two fillers gave way (frozen placement passed)
   * - nets rerouted (ECO, frozen check)
     - 36, 36
     - 8, 8
   * - setup at SS, sign-off, before and after
     - +11.05, +11.00 ps
     - +12.38, +12.38 ps
   * - hold at FF, sign-off, before and after
     - +11.34, +11.23 ps
     - +10.12, +10.12 ps
   * - run time, make eco and make eco-signoff
     - 305 s and 270 s
     - 173 s and 117 s
   * - sign-off (frozen, equiv, slack)
     - all passed
     - all passed

Only the changed nets are routed again: every other net is held as special wiring while the
router runs, so the frozen check counts the same nets as the flow. Before that method the
top's trial changed 385 nets for 41 destroyed, because the router moved neighbours.

The metal-only patch is larger than the change needs. A two-bit constant in a read multiplexer
would take about four gates by hand, and the flow used 18 spares, because the new netlist shares
few nets with the layout near the read data registers and the one-gate shortcut is not trusted
for a difference that shows on only 2 of 16,384 random patterns. The new netlist's equivalence
with the layout was then proved by the sign-off's equiv check.

The frozen check was seen to fail on an ECO that moves a start cell: the same tile change built
with ``ECO_MOVE_TEST=1``, which shifts one start cell by a site after placement::

  FAIL  frozen       2 of 3 items passed, 40 s
          fail placement: 1 changes: first[0]$_DFF_P_ (was 19.926 6.48 R0, is 19.98 6.48 R0)
  PASS  equiv        5 of 5 items passed, 59 s

Not run on the trials: the sign-off's other checks (bench, rtl, power, drc and the rest), since
the trial RTL changes behaviour that the benches check, and the top taking the tile trial's new
views.
