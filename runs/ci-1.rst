CI time
=======

CI aims at 20 minutes. The landing of the first release took 2,139 s in CI,
and a dry run of ``.ci/run`` on a clean clone of commit 02a4d52 took 2,578 s on
a machine busy with other runs. ``make ci`` then ran its three parts one after
another: the sign-off command's function checks, the flow from synthesis to
the stitched database with its reports and checks, and the early sign-off.

Where the time went
-------------------

The function checks took 463 s on their own (``signoff run --only
lock,design,bench,coverage,mutants``, of which mutants 410 s). Placement was
most of the flow. A copy of the placement stage with a time stamp before each
step, on the second release's netlist, spent 1,000 s in global placement,
40 s on port buffers and electrical repair, 51 s on the scan enable tree, 2 s
on setup repair and 6 s in detailed placement. Inside global placement the
routability loop ran twelve rounds in the release run, each going back to the
snapshot at iteration 262, and took 1,153 of its 1,415 iterations to bring the
placer's weighted congestion from 1.046 to 1.008 against the tool's target of
1.01. Global route found no overflow on any layout of the first release.

Changes
-------

The function checks now run beside the flow, and the timing reports, the
floorplan and scan check and the early sign-off of the stitched database run
side by side once it stands (``make ci-early``). No check was dropped. The
routability loop stops below a weighted congestion of 1.05, after its first
round. On the second release's trial the layout still routed globally with no
overflow and met setup at global route (``route-3``).

Two dry runs on the way failed in the flow's own ``bist`` timing check, each
on scan inputs left without a path, and each is mended in the flow (commits
b061a82 and f0eb9c7). In the new netlist the constant of the held BIST select
reached the collar gates through four cells, so the 36 collar flops lost their
clock. The new placement then put a scan input behind the select itself, whose
own paths are false in this mode.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Placement (s)
     - Total (s)
   * - CI of the first release's landing
     - 69b754d
     - pass
     -
     - 2,139
   * - dry run, busy machine
     - 02a4d52
     - pass
     - 1,051 (release run)
     - 2,578
   * - dry run, load about 11 on 15 cores
     - 5aea73c
     - ``bist`` timing check failed, every step run
     - 1,261
     - 1,969
   * - dry run, load about 11
     - b061a82
     - ``bist`` timing check failed, every step run
     - 1,073
     - 1,852
   * - dry run, load about 15
     - e8e8124
     - pass
     - 1,060
     - 1,727
   * - dry run, load about 8
     - c99a834
     - pass
     - 1,181
     - 1,795
   * - dry run at the lowest priority, beside a release run's flow
     - 7cadf87
     - pass
     - 1,138
     - 1,824
   * - dry run with nothing beside it
     - 62e0a37
     - pass
     - 887
     - 1,419

In the dry run of c99a834 the function checks ended 8 minutes in, beside
placement, and the four steps after scan stitching took 213 s side by side,
the early sign-off being the longest. Placement is now 61% of the run and
global placement 90% of placement.

Not reached
-----------

CI stays above its 20 minutes. What is left is global placement, which the
release flow shares. Running it on more threads or without its timing-driven
passes would give CI a different placement from the release's, and was not
done. The dry run of 62e0a37 had the machine to itself and took 1,419 s, so
CI stays above its 20 minutes on an idle machine as well.
