Release 1.1.1 run
=================

Release 1.1.1 mends the output flags at a core reset by an ECO on release
1.1's final layout. In release 1.1, ``out_valid`` is cut by the synchronized
core reset, but ``out_sof``, ``out_eol`` and ``out_eof`` came straight from the
output port, whose fill register clears one edge later. A pixel that carried a
flag and waited at the port under ``out_ready`` low therefore left its flag
high for one cycle after ``out_valid`` fell. The patch cuts the three flags by
the same term.

This run built the release in one clean clone of the repository, with an
empty build folder and no home folder. At commit 72ff2b0, ``make
build/luma_upscaler/final/final.odb`` built release 1.1's layout from its
unchanged RTL and scripts. The clone was then brought to commit da60cc8, whose
``make signoff`` made the ECO to its GDS and began the sign-off. It was stopped
during the own checks, because the scan shift simulation's make had begun to
rebuild the flow from the floorplan in the ECO's folder (see Faults met). It
had written only a floorplan and a power grid database there, which were
removed, and the ECO's routed and final databases were left as they were. The
record run that had started beside it was stopped too. At
commit 7bfc8ab a second ``make signoff`` found the ECO's stages up to date
and ran the sign-off, the own checks, the views, the path report and the
release run. Commits after 7bfc8ab change records, documents and the hold
buffer census only.

Other work ran beside parts of it: a CI dry run during release 1.1's
placement and clock tree stages, a repeat of the ECO's edit and apply stages
during the ECO's sign-off of the routed database, and the four further DRC
draws beside the record run. Nothing ran beside the release run.

The record run gave SIGNOFF PASS with 29 checks passed. The release run after
the views and the path report gave SIGNOFF PASS with 30 checks passed, the
record check among them, which compared 20 figures with the record run's, and
the lock check. Antenna, rebuilt, levels and faults had nothing to judge.
``make signoff`` ended with exit 2 after 3,514 s, since the hold buffer census
failed (see Faults met), and every other step passed. The summary in ``signoff-6/summary.txt``
is the release run's, less the line naming the log folder. The record run wrote
the ``luma_upscaler_eco`` rows of ``runs/signoff.csv``.

.. image:: signoff-6/final.png
   :width: 640
   :alt: routed block drawn from the final GDS

Test of the fix
---------------

The patch adds to the testbench a check that no frame flag is high while
``out_valid`` is low, in every cycle once the core checks are on, and a case
at the end of ``reset_core`` in which the first pixel of a frame and then its
last pixel wait under ``out_ready`` low as ``rst_n`` falls. The sign-off
command's bench ran the patched testbench on release 1.1's RTL:

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 35 s
           fail run/test=reset_core: BENCH FAIL reset_core: 2 errors, after: error at cycle 48410:
           out_sof, out_eol, out_eof 100 while out_valid is low, core reset edge 2

The second error is the closing pixel's, with ``out_eol`` and ``out_eof`` high
at the same edge. On the patched RTL every run passed, and coverage and
mutants reached the figures of release 1.1, with the same two control
survivors.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - release 1.1's layout, synthesis to its ECO stage
     - 4,566
     - setup +6.1 ps and hold -2.6 ps on the routed database, mended by
       the ECO stage with six scan input delay buffers and one hold buffer
   * - synthesis of the patched copy
     - 80
     - 76,426 standard cells and 18 macros
   * - netlist edits
     - 26
     - 11,278 endpoints, 3 changed, 4 cells to add and 3 to remove
   * - apply edits
     - 528
     - 372 fillers moved aside, 11 nets routed, no router marker
   * - sign-off slack on the ECO's routed database
     - 403
     - setup +6.0 ps, hold +7.3 ps
   * - ECO repair stage
     - 353
     - no endpoint below the margins, no cell changed, rows filled
   * - stream
     - 21
     -
   * - record run of the sign-off command
     - 1,870
     - SIGNOFF PASS, on four threads beside the own checks and the DRC
       draws
   * - release run of the sign-off command
     - 1,178
     - SIGNOFF PASS under the release bars, on twelve threads

The netlist edit stage's report:

.. code-block:: text

   endpoints: 11278 compared, 6063 with the same structure, 5212 restructured by synthesis with
     the same response to 4096 random patterns, 3 changed, 0 of the start layout not in the patched netlist
     changed PORT out_eof
     changed PORT out_eol
     changed PORT out_sof
   cells added: 4, endpoints reconnected: 3, cells removed: 3
     add eco_cell_1 NAND2x1_ASAP7_75t_R: A _057953_, B _062409_ -> eco_net_1
     add eco_cell_2 NOR2x1_ASAP7_75t_R: A _003657_, B eco_net_1 -> eco_net_2
     add eco_cell_3 AND3x1_ASAP7_75t_R: A _057953_, B _057952_, C _062409_ -> eco_net_3
     add eco_cell_4 NOR2x1_ASAP7_75t_R: A _007677_, B eco_net_1 -> eco_net_4

Synthesis of the patched copy restructured logic far from the patch, as the
5,212 endpoints show whose cones differ in structure but not in response.
Their structural signatures alone would have taken them for changes. The
four gates are placed beside their neighbours at (218.4, 65.9) to
(240.4, 92.3) um, near the east edge, with every start cell locked.

The sign-off command's frozen check against release 1.1's final layout:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 258 s
   cells_added=4 cells_removed=3 cells_resized=0 cells_moved=0 nets_rerouted=14

Two runs of the edit and apply stages from that start layout, on eight
routing threads each, wrote byte-identical routed databases.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, ``signoff-5``
     - Release 1.1.1, this run
   * - setup slack, worst (ps)
     - +5.2 (``func`` and ``bist`` at SS)
     - +6.0 (``func`` and ``bist`` at SS)
   * - hold slack, worst (ps)
     - +2.4 (``func`` and ``bist`` at FF)
     - +7.3 (``shift`` at FF)
   * - flag ports' least setup slack at SS (ps)
     - 335.9 (``out_eol``)
     - 31.2 (``out_sof``)
   * - ``out_valid`` setup slack at SS (ps)
     - 194.6
     - 80.9
   * - power on the workload (mW)
     - 45.6
     - 45.6
   * - static drop, VDD and VSS
     - 1.73%, 1.97%
     - 1.73%, 1.97%
   * - hold buffers on the final layout
     - 3,795
     - 3,796
   * - flop clock arrival at SS, mean and spread (ps)
     - 488.3, 146.6
     - 488.8, 146.5
   * - least macro clock lead at FF (ps)
     - 78.5
     - 77.9
   * - cells on the final layout, fill and taps aside
     - 81,179
     - 81,181
   * - wire length (um)
     - 471,967
     - 472,372
   * - stock DRC markers not judged
     - 35,184 in 17 rules
     - 35,193 in 17 rules

Release 1.1.1's start layout is release 1.1 rebuilt, not the layout of
``signoff-5``. The flow's runs part at detailed placement's mirroring step
(``signoff-5``), and this rebuild's routed database read setup +6.1 ps and
hold -2.6 ps, where ``signoff-5``'s read +5.2 and +1.6 ps. Its own ECO stage
left hold at +7.3 ps at FF in that stage's timing, so the gains in both slacks
over release 1.1 come from the rebuild and not from the flag fix. The figures of release 1.1.1 come from the record run,
the clock figures from the clock report on the final layout in ``func``, and
the hold buffer count from ``make hold-buffers`` on the same final layout. In
``shift`` the least macro lead at FF is 77.5 ps.

The flags' paths now start at the core reset synchronizer, whose output reaches
the new gates near the east edge, so the flags' least setup slack fell from
over 330 ps to 31.2 ps and ``out_valid``'s, on a rerouted net, from 194.6 to
80.9 ps (path report, ``func`` at SS). Each stays within the east interface's
budget.

The project's own checks passed: scan shift through the 16 chains (9,878
flops, 2 lock-up latches, 682 shift cycles) on the final netlist with release
1.1's chain report, the four-state reset simulation of the patched RTL, the
BIST record of the patched RTL and of the final netlist (36 of 36 stuck bits
named their own macro alone, 2,562 cycles), the floorplan and scan check, the
clock report in every mode at both corners, and the hold buffer count against
its budget of 4,000 (see Faults met). The hand-off views were built and their
abstract check passed, and the path report's 120 slacks agree with sign-off
within 0.005 ps. The BIST records, the path report and the pictures of this
run are in ``signoff-6``.

Faults met
----------

Two faults of the make rules showed in this run. First, the ECO's sign-off
make had been started with ``-o`` on its routed database, so that it would not
rebuild it. Option ``-o`` does not reach the makes that the sign-off recipe
starts for the own checks, and the scan shift simulation's make found no
global route in the ECO's folder and began the flow from the floorplan. Commit
7bfc8ab removes the flow's rule for the routed database in the ECO's folder,
and ``make -n`` of every own check there then listed no flow stage.

Second, the hold buffer census stops on any instance name that it cannot place
in a family, and it stopped on the four gates of the edit stage,
``eco_cell_1`` to ``eco_cell_4``. This step therefore failed in ``make
signoff``. Commit a355ae5 gives those names a family of their own, and ``make
hold-buffers`` on the same final layout then passed with 3,796 hold buffers
within the budget of 4,000.

DRC on further windows
----------------------

Four further draws on this run's final GDS (``signoff run --only drc --seed
N``, for N from 1 to 4, each with its own output folder and two threads) each
ran the deck on 100 windows and passed, with no judged marker.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Stock markers not judged
     - Rules with such markers
   * - the record run's own
     - 100
     - 35,193
     - 17
   * - ``--seed 1``
     - 100
     - 35,919
     - 17
   * - ``--seed 2``
     - 100
     - 35,918
     - 17
   * - ``--seed 3``
     - 100
     - 36,582
     - 17
   * - ``--seed 4``
     - 100
     - 35,147
     - 17

Not checked by this run
-----------------------

The layout of ``signoff-5`` itself was not the start of this ECO, and the
rebuilt release 1.1 layout that was its start had no sign-off run of its own.
The hand-off views were not compared with release 1.1's. The inside of the
fakeram macros, glitch power, and a reading of the views by a chip-level flow
were not checked.
