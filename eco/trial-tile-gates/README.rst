Trial: two row flags of the tile
================================

This change is a trial of the ECO flow at rir_tile and is not for release. Nothing of it
goes into ``rtl/``.

Two flags of the input register change their condition:

- ``last[0]`` takes ``seg_last`` only while ``seg_valid`` is asserted, so a stray
  ``seg_last`` between segments no longer ends a lane group.
- ``first[0]`` is set for rows 0 and 1 rather than row 0 alone.

Both show at the ports (``mag_valid`` and ``mag_data``). The change is built as an
all-layer ECO: new cells are placed in free sites next to their nets, and no start cell
moves.
