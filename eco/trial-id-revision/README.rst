Trial: ID register revision 0x02
================================

This change is a trial of the ECO flow at rir_top and is not for release. Nothing of it
goes into ``rtl/``.

The revision field of the ID register (the low byte of ``ID_VALUE`` in ``rir_apb.sv``)
goes from 0x01 to 0x02. Only the read data registers ``apb_prdata[1:0]`` see the
change, so the patch stays in front of their D pins.

The change is built metal-only: spare cells are rewired and no cell is added, removed
or moved, so the base layers and the fill stay as they are.
