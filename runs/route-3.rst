Second release, first trial to the routed database
==================================================

This trial built the second release's RTL and flow from synthesis to the
routed database, one stage after another in a build folder of its own. It
carries the filter gating (``power-1``), the routability target of 1.05
(``ci-1``), the tree stage's 80 ps lead target, the chains stitched again
along the tree, and the hold margins of 8 ps on links within a clock leaf and
20 ps on the others (``tree-2``). The stages ran from the working tree while
it moved from commit 58736c6 to 8254c6a; no stage script changed while its
stage ran. The sign-off command then judged the routed database's parasitics,
timing and power, as the ECO stage has it judged (``signoff run -D
layout=.../routed.odb --only parasitics,slack,power``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 137
     - 76,492 standard cells and 18 macros, 196 cells more than the
       first release
   * - placement
     - 1,091
     - one routability round, setup +8.3 ps on placement estimates
   * - clock trees
     - 1,252
     - seven port delay buffers for a least lead of 77.9 ps at FF on
       estimates; flop mean 513.0 ps at SS and 304.3 ps at FF; 2,442
       functional hold buffers
   * - scan order
     - 101
     - 661 clock leaves, 9,202 links within a leaf and 658 between leaves
   * - shift hold
     - 291
     - 797 hold buffers on links, 325 elsewhere
   * - global route
     - 1,028
     - no overflow, setup +5.0 ps and hold +12.7 ps after repair, 225 hold
       buffers
   * - detailed route
     - 2,069
     - no router marker

The stage times are high against the first release's, since three other runs
shared the machine.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, ``signoff-3``
     - This trial, routed database
   * - hold buffers
     - 12,302
     - 3,789
   * - power on the workload (mW)
     - 54.8
     - 45.6
   * - clock network, flops and combinational logic (mW)
     - 9.9, 11.8, 3.5
     - 5.8, 7.0, 3.2
   * - global route demand (tracks)
     - 852,749
     - 819,002
   * - setup slack, worst (ps)
     - +6.9 on the routed database, +5.1 final
     - +4.6 (``func`` and ``bist`` at SS)
   * - hold slack, worst (ps)
     - -7.9 on the routed database, +0.8 final
     - -3.4 (``shift`` at FF)

Below the ECO stage's margins of +5 ps of setup and +2 ps of hold the routed
database has two setup endpoints at SS and at most two hold endpoints in each
mode and corner, against 78 such endpoints on the release run's routed
database.
The hold buffer count is ``make hold-buffers`` on the routed database, within
the second release's limit of 4,000. The macros' 29.6 mW and the leakage of
2.4 mW are the same in both.

Not reached
-----------

The flops' mean clock arrival stays above 400 ps at SS, 518.4 ps with a
spread of 145.1 ps in the clock report on the tree stage's database, for the
reason that ``tree-2`` and design review K1 give. The least macro lead there
is 92.0 ps at FF.

On the routed database the floorplan and scan check passed every item, with
16 chains of 617 and 618 flops and one lock-up latch at each of the two ring
crossings, and the scan shift simulation of its netlist passed through the 16
chains restitched along the tree (9,878 flops, 682 shift cycles).

The ECO stage was started on this routed database and killed by the kernel
for want of memory ten minutes into its detailed route, at 20 GB, while the
first release's sign-off run and four DRC runs shared the 48 GB machine. It
was not run again, so this trial has no final layout, no GDS and no full
sign-off run. It is not a release: it did not come from one ``make signoff``
on a clean checkout.
