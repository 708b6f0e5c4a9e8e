Second release, first release run
==================================

This run is one ``make signoff`` on a clean checkout of commit b054dd8, with an
empty home folder and an empty build folder, meant as release 1.1. The flow
built the final layout and GDS without a stop, and the project's own checks
passed on it, but the run is not a release for two reasons. The sign-off step
stopped at once, since the commit asked the sign-off command for the release
bars and the record in one run, which the command refuses::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The sign-off command was therefore run by hand on the same final layout, first
with ``--record`` and then with ``--release``. The first gave SIGNOFF FAIL,
27 checks passed and one failed, the goal of +5 ps of setup::

    FAIL  goals        6 of 7 items passed, 0 s
            fail setup_slack_ns: 0.004142 (at least 0.005)

The ECO stage had left one endpoint at +3.8 ps in its own timing, for the
reason under ECO below. Commit 95cf214 mends both faults, and its ECO stage,
run on this run's routed database, is described there as well.

.. image:: signoff-4/final.png
   :width: 640
   :alt: routed block drawn from the final GDS

Flow
----

The ECO stage of the ``route-3`` trial and a CI dry run ran beside placement
and the clock trees.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 138
     - 76,492 standard cells and 18 macros
   * - placement
     - 1,239
     - one routability round
   * - clock trees
     - 1,261
     - seven port delay buffers, 2,442 functional hold buffers
   * - scan order
     - 116
     - 16 chains of 617 and 618 flops along the tree
   * - shift hold
     - 314
     - 797 hold buffers on links, 325 elsewhere
   * - global route
     - 1,041
     - no overflow, setup +5.0 ps and hold +12.7 ps after repair, 228 hold
       buffers
   * - detailed route
     - 1,860
     - no router marker
   * - sign-off slack on the routed database
     - 585
     - setup +1.6 ps (``func`` and ``bist`` at SS), hold -1.4 ps (``shift``
       at SS, ``ring_si`` to the ring segment)
   * - ECO
     - 1,498
     - one hold buffer, six scan input delay buffers, 25 tie cells, one
       master changed, 38 nets rerouted, no router marker
   * - stream
     - 34
     -

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, ``signoff-3``
     - This run
   * - setup slack, worst (ps)
     - +5.1
     - +4.1 (goal +5)
   * - hold slack, worst (ps)
     - +0.8
     - +5.2 (``shift`` at TT)
   * - power on the workload (mW)
     - 54.8
     - 45.6
   * - hold buffers on the final layout
     - 12,302
     - 3,799
   * - flop clock arrival at SS, mean and spread (ps)
     - 513.4, 127.7
     - 487.7, 146.6
   * - flop clock arrival at FF, mean and spread (ps)
     - 309.6, 91.3
     - 292.7, 87.4
   * - least macro clock lead at FF (ps)
     - 101.4
     - 77.5
   * - clock pin slew at SS, most (ps)
     - 57.9
     - 51.1
   * - SLVT cells
     - 844
     - 608
   * - cells on the final layout, fill and taps aside
     - 90,210
     - 81,183
   * - wire length (um)
     - 490,570
     - 472,003

The sign-off figures come from the record run, the clock figures from the
clock report on the final layout in ``func``, and the hold buffer count from
``make hold-buffers`` in the same ``make signoff``. Every other check of the
sign-off command passed, IR drop, DRC on its 100 windows, LVS, the gate-level
simulation and the mutants among them (``signoff-4/summary.txt``).

The project's own checks in the same ``make signoff`` passed: scan shift
through the 16 chains (9,878 flops, 2 lock-up latches, 682 shift cycles), the
four-state reset simulation, the BIST record of the RTL and of the final
netlist (36 of 36 stuck bits named their own macro alone, 2,562 cycles), the
floorplan and scan check, the clock report in every mode at both corners,
and the hold buffer count against its budget of 4,000. The hand-off views
were built and their abstract check passed. The path report was not built,
since it reads the sign-off command's report, which the stopped sign-off step
had not written.

ECO
---

The sign-off command found two setup endpoints below +5 ps on the routed
database, both in the vertical products of the polyphase filter, at +1.6 and
+3.8 ps. Both paths start at a coefficient register whose output goes through
a placement buffer of 85 loads and then a ``BUFx2`` of 18 loads, which takes
169 ps. The ECO stage left every cell with a net longer than 10 um alone,
since a port buffer resized on its 90 um net had lost 12 ps in the rerouted
wire. That rule kept it from the one cell that could help, and no other cell
of the second path gained 3 ps for each of its rerouted nets. One master
change brought the first endpoint above the margin, and the second stayed at
+3.8 ps in the stage's own timing and came out at +4.1 ps in sign-off.

The ECO stage of commit 95cf214 also tries cells on long nets, with an
allowance of 0.15 ps for each micron of their nets' spans beyond 10 um on top
of the 3 ps a rerouted net. Run on this run's routed database in a build
folder of its own, it resized the ``BUFx2`` to ``BUFx4f``, which brought both
endpoints to +22.0 and +24.7 ps in its own timing and its worst setup in
``func`` at SS to +8.2 ps. The router ended without a marker. The sign-off
command's extraction and slack checks on that layout (``--only
parasitics,slack``) then read:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO of b054dd8
     - ECO of 95cf214
   * - setup slack, worst (ps)
     - +4.1 (``func`` and ``bist`` at SS)
     - +11.8 (``func`` and ``bist`` at SS)
   * - hold slack, worst (ps)
     - +5.2 (``shift`` at TT, ``scan_in[7]``)
     - +5.7 (``shift`` at FF, ``scan_in[7]``)
   * - master changes, hold buffers
     - 1, 1
     - 1, 1

That layout was not streamed or judged by the other checks, so it is a
trial and not a sign-off.

Release bars
------------

The sign-off command's release run (``--release``, with an output folder of
its own) on this run's final layout, after the record run, took 2,357 s on
ten cores and gave SIGNOFF FAIL. 28 checks passed, the record check among
them, which compared 20 figures with the record run's, and the goals failed
on setup alone, as in the record run. The project's two own rows in
``signoff/pending`` did not count against the release bars.
Commit 95cf214 makes ``make signoff`` write the record in its sign-off run
and take the release verdict in a second run after the views and the path
report.

Not checked by this run
-----------------------

The path report, the four further DRC draws, a full sign-off run of the
mended ECO stage's layout, glitch power, the inside of the fakeram macros,
and a reading of the views by a chip-level flow.
