Top testbench for SATURATED
===========================

The change's top testbench is release 1.1's, with ``tests.patch`` applied to a copy of the
repository (``patch -p1`` from its root). The patch changes ``tb/top/rir_top_tb.sv`` and the
bench's ``data`` and ``plusargs`` in ``design.json``. Release 1.1's bench and vectors stay as they
are. The new vectors are new folders in ``tests/cases`` (``top_sat_edge``, ``top_sat_race``,
``top_sat_amplitude``, ``top_clamps`` and the two deliberately wrong ones), because a bench runs
from the project's root. Release 1.1's bench reads none of them. ``python3
model/gen_saturated.py`` writes them again, byte for byte. It takes the clamps from the
reference model, whose self-test covers SATURATED (the largest sum that rounds to 65535, one
more, and the amplitude clamp), and ``model/gen_cases.py`` still writes release 1.1's vectors
unchanged.

How the bench follows SATURATED
-------------------------------

The reference model marks every clamped pixel, and ``tests/cases/top_clamps/CASE.hex`` gives
one flag per output word of every top case (bit 0 when pixel 0 or 1 clamps, bit 1 when pixel
2 or 3 clamps). The bench queues these flags with the expected words. Only ``top_saturate``
among release 1.1's cases clamps (677 of its 1024 words).

Every STATUS read compares bit 4 with what the bench knows at the read's setup edge, and skips
it only where the interface specification leaves the value open. The bit must read 1 once a
clamped word that was started after the last CLEAR has left ``pix_data``, with two pclk edges
between that transfer and the read's setup edge (interface specification, section SATURATED
(revision 0x02)). It must read 0 after reset or after a CLEAR while no clamped or unknown word
can have reached the sum. The feeder starts a word only with one of its eight credits, so a
word 16 places behind the oldest one not yet taken cannot have reached it. A CLEAR leaves the bit
unknown when a clamp may have been set between the CLEAR's setup edge and its acknowledge.

Changed expectations of existing cases
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - check
     - runs
     - reason
   * - ID reads 0x5249_5202 (was 0x5249_5201)
     - registers, core_reset, apb_reset
     - the change is revision 0x02 (interface specification, section APB registers)
   * - STATUS bit 4 is SATURATED, no longer an unused bit that reads 0
     - every run. The stalls run now expects 1 after ``top_saturate``, every other run 0
       wherever the bit is known
     - bit 4 is SATURATED in revision 0x02, and ``top_saturate`` clamps

Every existing run takes the same words in the same cycles as before. The cycle counts of the
seven runs are those of release 1.1's bench on release 1.1's RTL.

New checks
----------

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 40

   * - check
     - plusargs
     - vectors
     - what it shows
   * - largest sum that still rounds to 65535
     - ``+test=saturated +seed=8``
     - ``top_sat_edge`` tile 0
     - four windows sum to exactly 65535 x 2^24 + 2^23 - 1 and read 65535, and SATURATED reads
       0 after them
   * - single clamped pixel in an unclamped tile, set and STATUS latency
     - same run
     - ``top_sat_edge`` tile 0
     - one window sums one more and clamps (upper lane group). Every word equals the model, and
       a read whose setup edge comes two pclk edges after that word left ``pix_data`` reads 1
   * - CLEAR and set again
     - same run
     - ``top_sat_edge`` tile 1
     - CLEAR through CONTROL bit 1 makes the next read 0. A clamp in a lower lane group makes
       the read two pclk edges later 1 again
   * - presetn and core reset
     - same run
     - as above
     - the first read after presetn reads 1, and the bit reads 0 after rst_n
   * - ID of revision 0x02
     - same run, and the changed reads above
     -
     - ID reads 0x5249_5202
   * - amplitude clamp is not reported
     - ``+test=amplitude +seed=9``
     - ``top_sat_amplitude``
     - kernel 0 has all 81 real taps at +511 and weight 1000, the others weight 0. Fully
       covered windows read 63,996 (the largest value of the tile), and SATURATED stays 0
   * - CLEAR and a clamp in the same cycle
     - ``+test=clear_race +seed=10``
     - ``top_sat_race``
     - 32 single clamps, each with a CLEAR at a chosen distance (see below). Results are
       consistent with one CLEAR edge at which a clamp wins

The runs load only the kernels with a weight other than 0 and the weight words of the others,
since a kernel of weight 0 adds nothing to the sum.

The CLEAR sweep
~~~~~~~~~~~~~~~

Neither the clk edge at which CLEAR acts nor the one at which a clamp sets the bit can be seen at
the ports. The interface specification gives the clamp's edge for an upper lane group (two
cycles before its word is loaded) but places CLEAR only somewhere between its setup edge and its
acknowledge. The sweep therefore steps the clamp across the CLEAR.

The clamps of ``top_sat_race`` are whole words apart (18 clk cycles a word), so their phase
against pclk depends on the ratio of the clocks. Near 625 ps that ratio is close to 16, and
every clamp falls at almost the same phase. We place the CLEAR instead. The clocks are
asynchronous, so the bench may shift pclk against clk. Before each CLEAR it lengthens one low
phase of pclk (it never shortens one) so that the CLEAR's setup edge falls the planned distance
before the clamp's edge, to the 1 ps step of the simulation. Any distance can then be reached at
any clk period. The bench measures the clk period that it simulates, because the half period is
rounded to that step (0.626 ns for ``+period_ns=0.625``) and the error would add up over a tile.
Every other run keeps pclk at 10 ns and its phase of 3.217 ns.

The first clamp comes one pclk period before the CLEAR's setup edge and must be cleared, and the
second one cycle after its acknowledge and must survive. The next ones halve the range where
the result changes until it is less than a cycle wide, which took seven clamps at every period
we ran. The rest step evenly across one pclk period centred there, less than a cycle apart
(0.64 cycles at 678 ps). Every result must fit one step from 0 to 1, and the last 0 and the
first 1 must lie less than a cycle apart. A design in which the CLEAR wins in the same cycle
behaves exactly like one whose CLEAR acts a cycle later, and one whose CLEAR acts again a few
cycles after its first edge behaves like one whose CLEAR acts only then. The sweep cannot tell
these apart, and the specification allows each of them. What it does hold is that no clamp at or
after the point where CLEAR acts is lost, within half a pclk period of that point.
``tests/cases/clear_race_mutant.patch`` loses a clamp six cycles after CLEAR acts, and the
sweep fails on it at 625 and 678 ps.

On the changed RTL the acknowledge came 73.75 clk cycles after the setup edge at 678 ps. The
result changed between 17.41 cycles (0) and 17.76 cycles (1) after it, and between 18.83 and
19.21 cycles at 625 ps. From 600 to 700 ps in steps of 5 ps the last 0 and the first 1 lay 0.34
to 0.40 cycles apart. ``make race-run PERIOD=0.625`` builds the change's bench and runs the sweep
alone.

Bad inputs
~~~~~~~~~~

Release 1.1's RTL shows that the checks of a bit that must read 1 can fail. Two cases show the
same for the checks of a bit that must stay 0. Their clamp flags are those of their good twin,
so one real clamp is missing from them, and each run must end in ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - plusargs
     - failure on the changed RTL
   * - ``+test=saturated +seed=8 +case=top_sat_edge_bad``
     - "after the windows at the largest sum: STATUS 00000018 ..., expected SATURATED 0"
   * - ``+test=amplitude +seed=9 +case=top_sat_amplitude_bad``
     - "largest intensity 65535, expected 63996" and "expected SATURATED 0"

They are run with the bench that the sign-off builds, from the repository root, for example
``build/signoff/NAME/bench/obj/bench +test=amplitude +seed=9 +case=top_sat_amplitude_bad
+period_ns=0.678``.

Runs
----

The patched bench was run by the sign-off's design and bench checks, on the changed RTL and on
release 1.1's RTL, each with its own design JSON and the same bench.

.. list-table::
   :header-rows: 1
   :widths: 26 12 16 46

   * - run
     - cycles
     - changed RTL
     - release 1.1 RTL
   * - test=workload
     - 92,373
     - pass
     - pass
   * - test=bins,seed=2
     - 115,958
     - pass
     - pass
   * - test=stalls,seed=3
     - 113,701
     - pass
     - fail: SATURATED 0, expected 1 after ``top_saturate``
   * - test=core_reset,seed=4
     - 66,754
     - pass
     - fail: ID during rst_n reads 52495201
   * - test=apb_reset,seed=5
     - 78,701
     - pass
     - fail: first read after presetn, ID 52495201
   * - test=registers,seed=6
     - 3,863
     - pass
     - fail: ID reads 52495201
   * - test=idle_load,seed=7
     - 9,737
     - pass
     - pass
   * - test=saturated,seed=8
     - 47,580
     - pass
     - fail: ID, then SATURATED 0 after both clamps and after presetn
   * - test=amplitude,seed=9
     - 26,784
     - pass
     - pass (bit 4 reads 0 in revision 0x01)
   * - test=clear_race,seed=10
     - 28,978
     - pass
     - fail: clamp 1, after the CLEAR's acknowledge, was lost

The ten runs simulated for 27 to 29 seconds together on a loaded machine, and the whole bench
check took about a minute with four threads. With the sweep above the ten runs took 15.5 s at
625 ps and 14.5 s at 678 ps, one after another, and the other nine printed exactly the lines
that they printed with the first version of the sweep. The amplitude run cannot fail on release
1.1's RTL, and its bad input above stands in for it.
