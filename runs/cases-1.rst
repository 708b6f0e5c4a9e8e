Quotient compares at equality
=============================

The coherence weight is floor(64 M / T) below saturation. The orientation
quantizer finds its upper three bits by comparing 8 M with each multiple k T
for k from 1 to 7 (``upper_reached``), and its lower three bits by comparing 8
times the remainder with each multiple j T (``lower_count``). A compare meets
equality only where 64 M / T is a whole number q below 64. That is the upper
compare of q / 8 when q is a multiple of 8 and the lower compare of q mod 8
otherwise. A compare that took ``>`` for ``>=`` gives a weight of q - 1 at
such a window and agrees with the specification everywhere else.

Cause
-----

A natural picture seldom gives a whole quotient. At commit 0f3a58f only the
exact-quotient texture at the end of the ``ratio3`` picture gave any, with
quotients of 18, 22 and 36, so only the lower compares of 2, 4 and 6 met
equality. With the upper compare changed to
``upper_reached[k] = upper_difference[k] > 0`` in a copy of that commit, the
sign-off command's bench passed 15 of 15 items.

Fix
---

The last sixteen columns of the ``ratio15`` picture now hold a second
exact-quotient texture, a level plus 64 times the sum of a column pattern and
a row pattern. The patterns were found by a search that scored, with the
reference model, the output pixels that each compare decides at equality in
that case. The case generator now makes the same count over every case for all
fourteen compares, and stops with an error when a compare decides no pixel.
Only ``tests/cases/ratio15`` was written again, and the other cases come out
byte for byte as before.

Results
-------

The generator's count on the new cases ends::

  pixels decided at equality, all cases: upper 1 7, upper 2 4, upper 3 11,
  upper 4 8, upper 5 6, upper 6 16, upper 7 6, lower 1 2, lower 2 45,
  lower 3 15, lower 4 34, lower 5 13, lower 6 25, lower 7 6

.. list-table::
   :header-rows: 1

   * - Compare
     - Pixels before
     - Pixels after
   * - upper, k = 1 to 7
     - 0
     - 4 to 16 for each k
   * - lower, j = 1, 3, 5, 7
     - 0
     - 2, 15, 13, 6
   * - lower, j = 2, 4, 6
     - 22, 25, 22
     - 45, 34, 25

The before column is the same generator with the ``ratio15`` texture taken
out, which writes the cases of commit 0f3a58f byte for byte. It ended with "no
case decides a pixel at equality in the compares upper 1, upper 2, upper 3,
upper 4, upper 5, upper 6, upper 7, lower 1, lower 3, lower 5, lower 7" and
exit status 1.

The bench runs below are the sign-off command's bench check, run on copies of
the tree with the RTL changed as given. The release 1.1.1 configuration takes
its source from ``make eco-source`` in the same copy.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cases
     - Configuration
     - Bench
   * - as built
     - new
     - 1.1 and 1.1.1
     - 15 of 15 passed in each
   * - upper compare ``> 0``
     - of 0f3a58f
     - 1.1
     - 15 of 15 passed
   * - upper compare ``> 0``
     - new
     - 1.1 and 1.1.1
     - 11 of 15 passed in each
   * - lower compare ``>`` for odd j only
     - new
     - 1.1
     - 11 of 15 passed

In both faulty copies the runs ``ratios``, ``stalls``, ``reset_core`` and
``reset_ring`` fail on ``ratio15`` pixels. With the upper compare changed the
first error reads::

  BENCH FAIL ratios: stopped after 40 errors
  error at cycle 73761: case ratio15 output pixel 200 is 341 (eof, eol, sof 000), expected 33a (000)

With the odd lower compares changed, ``ratios`` ends "BENCH FAIL ratios: 36
errors", which is the sum of the generator's counts for the lower compares of
1, 3, 5 and 7.

Not checked
-----------

The counts are the reference model's over the case files. The pictures that
the testbench makes on its own were not counted. The lower compare of 1 is
decided by two pixels only. Faults in a single upper compare were not run one
by one, and the odd lower compares were run in the release 1.1 configuration
only. The saturation compare has no case, since at 8 M = 8 T both of its
outcomes give 63. No CI step runs the faulty copies.
