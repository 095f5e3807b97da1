Resets against the LOAD handshake, the first read after presetn and SATURATED
==============================================================================

This change repairs three faults of revision 0x02 at the edges of its two resets. It makes
release 1.5's top from release 1.2's, as a second metal-only ECO on the layout that the change
``saturated`` made from release 1.1's. The interface specification (sections APB registers,
Where requests meet and Resets) gives the behaviour that the change makes true. The ID stays
0x5249_5202, and the tile does not change.

What changes
------------

LOAD across resets. A LOAD used to be recorded only in the APB slave's request, which presetn
clears, and the load engine forgot a load on a core reset unless it still saw that request. We
now keep the record in the core. ``load_active`` is set while the engine sees the request and
cleared only when the handshake closes, after ``load_done`` has risen and the request has
fallen, and no reset clears it. While the core is in reset, the request's synchronizer gives
``load_active`` in place of the request (``rir_request_sync``), so after the reset the engine
starts an owed load from its first word exactly as it starts a new one, and its sequence is
unchanged. A core reset between ``load_done`` and the end of the handshake runs the copy a
second time, of the same set, since kernel writes are refused until the record clears.
LOAD_PENDING is still the request or the synchronized ``load_active``, so it covers the load
until the handshake has closed.

When both sides are in reset at once, nothing in the design can tell whether a load was owed,
and at power-up ``load_active`` holds no value at all. So when the core sees the slave in reset
(through the new synchronizer ``u_slave_reset_n_sync``, which no reset clears) while it is
itself in reset, it owes a load, and copies the set that the kernel SRAM holds once it leaves
reset. That keeps a load that both resets cut, and it gives ``load_active`` its first value at
power-up. The core's side of this reads the synchronized rst_n, which leads the registered core
reset by one edge, so the record is in the request's synchronizer before the reset ends.

The first read after presetn. The slave's copy of POOL_OVERFLOW and OVERFLOW_TILE takes its
first sample only once the acknowledge synchronizer, which resets to 1, has seen the core. The
slave now decodes no transfer before that sample, one pclk edge later than before, so the first
read returns both values.

SATURATED. The sticky bit took the core reset only through ``clear_delayed``, one edge late,
so a lane group that the reset dropped from stage 2 or 3 still set it from its clamp flag. A new
register, ``saturated_enable``, is low while the core reset or the synchronized rst_n is
asserted, registered. The synchronized rst_n leads the core reset by one edge, so
``saturated_enable`` is low from the fourth rising clk edge after rst_n falls until one edge
after the core reset ends, over both edges at which a dropped lane group's flag reaches the
bit, and it holds the bit at 0. The clamp flags stay as ``saturated`` made them, so the
clamp's path, the slowest of stage 3, is untouched. In the layout the enable enters
SATURATED's D at the B input of the AOI21 that ``saturated`` put there, beside the bit's hold
term (``absorb`` in the settings), so the clamp flags still reach the bit through release
1.2's gates alone.

We wrote the change so that each changed register keeps its old logic and gains one term
(the ECO flow's resubstitution), which is why the record enters through the synchronizer's
reset value and not through the engine's sequence.

The patches and settings
------------------------

.. list-table::
   :header-rows: 1

   * - file
     - what it holds
   * - ``rtl.patch``
     - ``rir_load_engine``: the load record and the synchronizer ``u_slave_reset_n_sync``;
       ``rir_request_sync`` (new, listed in the design JSON): the request's synchronizer;
       ``rir_apb``: the slave's reset out to the core and the wait for the first sample;
       ``rir_reset``, ``rir_control`` and ``rir_top``: the synchronized rst_n to the engine and
       the sum, and the slave's reset to the engine; ``rir_sum``: ``saturated_enable``
   * - ``constraints.patch``
     - the new crossing into ``u_slave_reset_n_sync.stage1``, bounded like the other pclk to
       clk crossings at one core period with no hold check
   * - ``tests.patch``
     - the top testbench's new tests (``bench.rst``)
   * - ``settings.json``
     - the base change (``saturated``), where the three new registers go, the radius in which
       the flow looks for resubstitution terms (60 um, since ``load_active`` lies 47 um from
       the engine's state), the margin of 60 ps that long patch paths must keep to the period
       in the flow's estimate (the routed report and sign-off judge them), one spare left out
       (its pins could not be routed apart), ``saturated``'s untapped net, and SATURATED's D
       as an endpoint whose term joins its AOI21
   * - ``clock_bounds.json``
     - the top's clock bounds with the slow pclk register skew at 43 ps, since a rerouted net
       runs beside a gated pclk branch (Project checks)
   * - ``spares_used.txt``
     - the spares that release 1.5's top uses, this change's and ``saturated``'s, written by
       the ECO flow and held by the spare check
   * - ``signoff.toml``
     - the change's sign-off configuration

``make eco DESIGN=rir_top ECO=saturated`` first makes release 1.2's top, and
``make eco DESIGN=rir_top ECO=reset-repair`` then applies ``saturated``'s patches and this
folder's to a copy of the sources in ``build/rir_top/eco/reset-repair/src`` and builds the
change from release 1.2's layout. The 1.6 GHz grade carries the same patches in its copy of
the sources (grades/1600) and is laid out again by its own flow, because its top is built from
that copy and every check of the grade and its hand-off reads that build.
