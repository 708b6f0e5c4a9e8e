Release 1.1 run
===============

This run is one ``make signoff`` on a clean checkout of commit a693594, with
an empty home folder and an empty build folder, uninterrupted from synthesis
to the release verdict. The commit's RTL and flow are those of commit 95cf214,
and the commits between them change records and documents only.

Other work ran on the machine's 15 cores during part of the flow. The last
steps of an earlier run of commit 95cf214 (its views, path report and a
release run on eight threads at low priority) ran during synthesis,
placement and the clock trees, and two repeats of the clock tree stage on
four threads each during the scan order, shift hold and global route stages
(see Three runs of one flow). The four further DRC draws ran beside the own
checks and the record run. Nothing ran beside the release run.

The sign-off command's record run gave SIGNOFF PASS with 28 checks passed.
Its release run after the views and the path report gave SIGNOFF PASS with
29 checks passed, the record check among them, which compared 20 figures with
the record run's, and the lock check. Frozen, antenna, rebuilt, levels and
faults had nothing to judge. ``make signoff`` ended with exit 0 after
15,111 s, every step passed. The summary in ``signoff-5/summary.txt`` is the
release run's, less the line naming the log folder. The record run wrote
``runs/signoff.csv``.

.. image:: signoff-5/final.png
   :width: 640
   :alt: routed block drawn from the final GDS

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 123
     - 76,492 standard cells and 18 macros
   * - placement
     - 1,114
     - one routability round
   * - clock trees
     - 1,102
     - seven port delay buffers, 2,442 functional hold buffers
   * - scan order
     - 80
     - 16 chains of 617 and 618 flops along the tree
   * - shift hold
     - 277
     - 797 hold buffers on links, 325 elsewhere
   * - global route
     - 1,128
     - no overflow, setup +5.0 ps and hold +12.7 ps after repair
   * - detailed route
     - 1,967
     - no router marker
   * - sign-off slack on the routed database
     - 679
     - setup +5.2 ps (``func`` and ``bist`` at SS), hold +1.6 ps
       (``shift`` at FF)
   * - ECO
     - 1,985
     - three scan input delay buffers on chain 6, 25 tie cells, no master
       changed and no hold buffer, 30 nets rerouted, no router marker
   * - stream
     - 41
     -
   * - record run of the sign-off command
     - 3,846
     - SIGNOFF PASS, on four threads beside the own checks and the DRC
       draws
   * - release run of the sign-off command
     - 1,893
     - SIGNOFF PASS under the release bars, on twelve threads

The routed database met the ECO stage's setup margin of +5 ps and missed its
hold margin of +2 ps on one endpoint, the scan input of chain 6's first flop,
at +1.6 ps in ``shift`` and +1.8 ps in ``func`` and ``bist`` at FF. Three
delay buffers at that chain's scan input repaired it, and no endpoint was left
below a margin.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, ``signoff-3``
     - Release 1.1, this run
   * - setup slack, worst (ps)
     - +5.1 (``func`` and ``bist`` at SS)
     - +5.2 (``func`` and ``bist`` at SS)
   * - hold slack, worst (ps)
     - +0.8 (``shift`` at SS)
     - +2.4 (``func`` and ``bist`` at FF)
   * - power on the workload (mW)
     - 54.8
     - 45.6
   * - static drop, VDD and VSS
     - 2.17%, 2.06%
     - 1.73%, 1.97%
   * - hold buffers on the final layout
     - 12,302
     - 3,795
   * - flop clock arrival at SS, mean and spread (ps)
     - 513.4, 127.7
     - 488.3, 146.6
   * - flop clock arrival at FF, mean and spread (ps)
     - 309.6, 91.3
     - 293.1, 87.4
   * - least macro clock lead at FF (ps)
     - 101.4
     - 78.5
   * - clock pin slew at SS, most (ps)
     - 57.9
     - 50.6
   * - SLVT cells
     - 844
     - 607
   * - cells on the final layout, fill and taps aside
     - 90,210
     - 81,179
   * - wire length (um)
     - 490,570
     - 471,967
   * - stock DRC markers not judged
     - 36,014 in 16 rules
     - 35,184 in 17 rules

The sign-off figures come from the record run, the clock figures from the
clock report on the final layout in ``func``, and the hold buffer count from
``make hold-buffers`` in the same ``make signoff``. In ``shift`` the least
macro lead at FF is 78.1 ps. Every other check of the sign-off command passed,
LVS, the gate-level simulation, the equivalence of the RTL and the final
netlist, and the mutants among them.

The project's own checks in the same ``make signoff`` passed: scan shift
through the 16 chains (9,878 flops, 2 lock-up latches, 682 shift cycles), the
four-state reset simulation, the BIST record of the RTL and of the final
netlist (36 of 36 stuck bits named their own macro alone, 2,562 cycles), the
floorplan and scan check, the clock report in every mode at both corners,
and the hold buffer count against its budget of 4,000. The hand-off views
were built and their abstract check passed, and the path report's 120
slacks agree with sign-off within 0.005 ps. The BIST records, the path
report and the pictures of this run are in ``signoff-5``.

Three runs of one flow
----------------------

Three runs share the flow before the ECO stage: ``signoff-4`` on commit
b054dd8, a run of commit 95cf214, and this one. The run of 95cf214 was a
``make signoff`` on a clean checkout that was stopped during the hand-off
views. Its record run had given SIGNOFF PASS, and
its views and release run, finished by hand in the same build folder, gave
SIGNOFF PASS with 29 checks. Since it was not one uninterrupted run, it is
not a release.

The databases of the three runs are identical through the scan chains, and
this run's is identical to ``signoff-4``'s through the scan order. They part
in the detailed placement that follows a stage's cell changes, whose mirroring
step turned one instance more or fewer. The run of 95cf214 mirrored 25,691
instances in the clock tree stage where the others mirrored 25,690, and this
run mirrored 26,431 in the shift hold stage where ``signoff-4`` mirrored
26,432. The clock tree stage run twice more on the run of 95cf214's scan
database, on four threads each, gave databases identical to each other and
to this run's. In the tool's public source the mirroring
step collects the nets from a hash table keyed by address, sorts them by
bounding box with an unstable sort, and mirrors candidates greedily in that
order, so nets of equal size can come in an order that depends on memory
layout. The source of the installed build was not read, so this is the
likely cause and not a proven one.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - ``signoff-4``
     - run of 95cf214
     - this run
   * - setup on the routed database
     - +1.6
     - +14.0
     - +5.2
   * - hold on the routed database
     - -1.4
     - -3.2
     - +1.6
   * - final setup
     - +4.1
     - +14.0
     - +5.2
   * - final hold
     - +5.2
     - +7.3
     - +2.4

One instance mirrored the other way, with the placement and routing that
followed from it, moved the routed database's setup by up to 12.4 ps and its
hold by 4.8 ps, far more than the 2.2 ps of final setup that release
1.0's runs differed by. The ECO stage of commit 95cf214 brought both of its
runs above the margins of +5 ps and +2 ps, and the sign-off goals hold each
release run to them.

DRC on further windows
----------------------

The sign-off command's DRC deck runs on 100 of the die's 500 windows. Four
further draws on this run's final GDS (``signoff run --only drc --seed N``,
for N from 1 to 4, each with its own output folder and two threads) each ran
the deck's 258 rules on 100 windows and passed, with no judged marker and
with the GDS matching the database.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Stock markers not judged
     - Rules with such markers
   * - the record run's own
     - 100
     - 35,184
     - 17
   * - ``--seed 1``
     - 100
     - 35,893
     - 17
   * - ``--seed 2``
     - 100
     - 35,932
     - 16
   * - ``--seed 3``
     - 100
     - 36,559
     - 17
   * - ``--seed 4``
     - 100
     - 35,135
     - 17

The seventeenth rule is M1.S.4-5, with one marker in each draw but the
second, a rule that stock blocks break too and that the deck does not judge.
Located by the centres of their clipped layouts, the five draws covered about
265 of the 500 windows, since draws overlap. The other 235 windows were not
checked.

Not checked by this run
-----------------------

The inside of the fakeram macros, which the kit ships as empty layouts and
typical-only timing views, glitch power, and a reading of the views by a
chip-level flow.
