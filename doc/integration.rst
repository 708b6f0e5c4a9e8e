Integration notes
=================

These notes are for the chip team that places the luma upscaler on the main
window path, between the deinterlacer on the west and the enhancer on the east.

Pixel source
------------

The block never buffers input ahead of its window. Within an output line that
needs a new input row, it asks for the live row exactly as fast as the window
advances, and during lines that need no new row it asks for nothing. At a
horizontal ratio of 1 the source must therefore deliver the live row at one
pixel per cycle to keep the output at one pixel per cycle. A source that
delivers more slowly lowers the output rate of those lines in proportion, at
every ratio, because input cannot run ahead. The deinterlacer must hold its
pixels until ``in_ready`` takes them.

Between frames the block waits until the last window of the frame has formed,
so the source sees ``in_ready`` low for a few hundred cycles at each frame
boundary.

Latency and chroma alignment
----------------------------

The chroma scaler next door has a fixed latency, so the luma latency is fixed
too. While ``out_ready`` is high, an output pixel leaves 25 cycles after the
input pixel that completes its window, counting edge to edge, and windows that
share a live pixel, or lie at the right border, complete one cycle apart. The
chroma path is aligned to this rule. The specification's limit is 30 cycles.
The frozen RTL gave 24 cycles. A port register on the pixel inputs, added
after the freeze to meet timing, adds one cycle at every ratio, so a chroma
path aligned to the frozen RTL must be delayed by one more cycle.
When the enhancer lowers ``out_ready``, both paths stall together under the
chip's own flow control.

Frame flags
-----------

Input rows and frames are counted against ``IN_WIDTH`` and ``IN_HEIGHT``. The
flags ``in_sof``, ``in_eol`` and ``in_eof`` are checked and reported in
``STATUS``, but never change the counts, so a malformed frame still yields a
full output frame of ``OUT_WIDTH`` by ``OUT_HEIGHT`` pixels. After a frame
start the block drops pixels until one arrives with ``in_sof``. The output
flags mark the first pixel of a frame, the last of each line and the last of
the frame. After the last frame of a stream, every output line leaves without
further input.

Configuration
-------------

A frame runs on one configuration. Register writes go to a pending copy, and
``COMMIT`` moves the whole copy at the next frame start. Coefficient tables can
be written only while the block is disabled and idle with BIST deselected, and
BIST overwrites them. After a core reset the configuration must be written
again, and the tables too if the reset stopped a BIST run.

Release 1.2 adds ``OUTPUT_RANGE`` at 0x009, which limits the output to the
limited video range of 64 to 940 while its active ``LIMITED`` bit is set. Its
reset value gives the output of release 1.1.1. Software tells the releases
apart by a write of 0 to 0x009 while the block is disabled. Releases 1.1 and
1.1.1 refuse it and the ring status shows ``DROPPED`` without
``VALUE_ERROR``, while release 1.2 carries it out. The probe must never write 1, since a
pending commit would then carry the limit into every later frame.

Pins
----

The die is 248.292 by 191.970 um, with its origin at the south-west corner,
and the core stands 2.160 um inside each die edge. Every signal pin is a
rectangle of 0.024 by 0.084 um that touches the die edge with its long side
across the edge. Pins on the west and east edges are on M4, pins on the north
and south edges on M5, and neighbouring pins stand 0.096 um apart. The
positions below run along the edge, from the lower edge of the lowest pin of a
port to the upper edge of its highest pin. The bits of a bus are not placed in
index order, and on the south edge ``test_mode`` and ``scan_en`` stand inside
the span of ``scan_out``, so the abstract gives the place of each bit.

.. list-table:: Signal pins
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Layer
     - Position (um)
   * - ``in_valid``
     - in
     - west
     - M4
     - y 96.576 to 96.600
   * - ``in_data[9:0]``
     - in
     - west
     - M4
     - y 95.424 to 96.696
   * - ``in_sof``
     - in
     - west
     - M4
     - y 96.384 to 96.408
   * - ``in_eol``
     - in
     - west
     - M4
     - y 95.328 to 95.352
   * - ``in_eof``
     - in
     - west
     - M4
     - y 96.000 to 96.024
   * - ``in_ready``
     - out
     - west
     - M4
     - y 96.480 to 96.504
   * - ``out_valid``
     - out
     - east
     - M4
     - y 95.328 to 95.352
   * - ``out_data[9:0]``
     - out
     - east
     - M4
     - y 95.520 to 96.696
   * - ``out_sof``
     - out
     - east
     - M4
     - y 96.288 to 96.312
   * - ``out_eol``
     - out
     - east
     - M4
     - y 96.480 to 96.504
   * - ``out_eof``
     - out
     - east
     - M4
     - y 95.808 to 95.832
   * - ``out_ready``
     - in
     - east
     - M4
     - y 95.424 to 95.448
   * - ``ring_clk``
     - in
     - north
     - M5
     - x 177.984 to 178.008
   * - ``ring_rst_n``
     - in
     - north
     - M5
     - x 178.080 to 178.104
   * - ``ring_shift``
     - in
     - north
     - M5
     - x 178.176 to 178.200
   * - ``ring_si``
     - in
     - north
     - M5
     - x 178.272 to 178.296
   * - ``ring_so``
     - out
     - north
     - M5
     - x 178.368 to 178.392
   * - ``ring_update``
     - in
     - north
     - M5
     - x 178.464 to 178.488
   * - ``ring_capture``
     - in
     - north
     - M5
     - x 178.560 to 178.584
   * - ``rst_n``
     - in
     - south
     - M5
     - x 177.984 to 178.008
   * - ``scan_out[15:0]``
     - out
     - south
     - M5
     - x 178.080 to 179.736
   * - ``test_mode``
     - in
     - south
     - M5
     - x 178.848 to 178.872
   * - ``scan_en``
     - in
     - south
     - M5
     - x 179.520 to 179.544
   * - ``clk``
     - in
     - south
     - M5
     - x 179.808 to 179.832
   * - ``scan_in[15:0]``
     - in
     - south
     - M5
     - x 179.904 to 181.368

The supply pins ``VDD`` and ``VSS`` are the M9 straps described under power
and supplies.

Routing above the block
-----------------------

The block routes signals on M2 to M7 and carries power on M8 and M9. A third of
the M7 tracks is reserved over the whole block for picture buses crossing it,
in bands of 32 tracks every 96 tracks (2.048 um every 6.144 um). The block has
40 bands. The first starts at x 2.032 um, so it covers tracks 32 to 63 of the
block's M7 grid, which starts at x 0.016 um on a 0.064 um pitch. The last band
ends at x 243.696 um. Each band spans the full height of the die, and the top
level's M7 tracks must line up with the block's grid for the bands to hold
whole tracks.

The block's abstract leaves the bands free and obstructs the rest of M7 over
the full height. It obstructs M1 to M6 over the whole outline, since wires to
the pins cross the core margin on those layers. Above M7 it shows only the
supply straps.

Power and supplies
------------------

The block's supply pins are its M9 straps, which run north to south over the
full core height. There are 30 of them, each 1.6 um wide on an 8 um pitch. The
first is a ``VDD`` strap starting at x 6.160 um, 4 um inside the west core
edge, and the rails alternate from there, so each rail has 15 straps and the
last ``VSS`` strap ends at x 239.760 um.

Under them, M8 straps of the same width run east to west across the core every
5 um, from y 4.500 to 186.100 um, ``VSS`` and ``VDD`` alternating from the
south. Over each of the four bump rows the M8 strap is cut at every column
boundary of the bump lattice, and each piece takes the rail of the bump above
it, so that every bump lands on M8 of its own rail. Each M9 strap is joined to
every M8 strap or piece of its rail that it crosses. The abstract carries the
M8 straps as part of the same supply pins, so the top level neither routes over
them nor takes them for a blockage.

The static drop is judged with one feed point a bump, on a 50 um lattice from
the die corner. The lattice has five columns at x 25 to 225 um and four rows at
y 25 to 175 um, and the rails alternate along both, with ``VDD`` at the
south-west bump, which gives ten bumps a rail. Each bump feeds the nearest M9
strap of its own rail at the bump's height. The drop allowed is 3% of the
supply. The release run's drop is given in the README's targets table, and so
is the block's power on the specification's workload.

Clocks and port budgets
-----------------------

The block is timed in three modes. ``func`` is normal operation, ``bist`` is
the memory BIST run at speed, and ``shift`` is scan shift. ``clk`` and
``ring_clk`` are asynchronous to each other, and ``ring_clk`` runs at 100 MHz
at most. Both clocks carry 30 ps of setup and 8 ps of hold uncertainty in every
mode.

.. list-table:: Clocks and case analysis
   :header-rows: 1

   * - Mode
     - ``clk`` period
     - ``ring_clk`` period
     - ``test_mode``
     - ``scan_en``
     - BIST select
   * - ``func``
     - 1.0 ns
     - 10 ns
     - 0
     - 0
     - timed
   * - ``bist``
     - 1.0 ns
     - 10 ns
     - 0
     - 0
     - held at 1
   * - ``shift``
     - 5 ns
     - held low
     - 1
     - 1
     -

Every input is driven by a ``BUFx4_ASAP7_75t_R`` cell. The outputs on the east
edge carry 8 fF, since the enhancer lies across a channel, and every other
output carries 4 fF. The delays below are the external delays outside the
block, as a minimum and a maximum, counted from the clock at the block's
registers, referenced to the register nearest the mean arrival of the block's
tree. In ``shift`` every port except the clocks, ``test_mode`` and ``scan_en``
is timed against ``clk``, since test mode puts the ring registers on ``clk``
and lets the resets bypass their synchronizers.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Direction
     - Clock in ``func`` and ``bist``
     - ``func`` and ``bist``
     - ``shift``
   * - ``in_valid``, ``in_data[9:0]``, ``in_sof``, ``in_eol``, ``in_eof``
     - in
     - ``clk``
     - 0 to 0.40 ns
     - 0 to 1.0 ns
   * - ``in_ready``
     - out
     - ``clk``
     - 0 to 0.40 ns
     - 0 to 1.0 ns
   * - ``out_ready``
     - in
     - ``clk``
     - 0 to 0.45 ns
     - 0 to 1.0 ns
   * - ``out_valid``, ``out_data[9:0]``, ``out_sof``, ``out_eol``, ``out_eof``
     - out
     - ``clk``
     - 0 to 0.45 ns
     - 0 to 1.0 ns
   * - ``ring_si``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - in
     - ``ring_clk``
     - 0 to 5.0 ns
     - 0 to 1.0 ns
   * - ``ring_so``
     - out
     - ``ring_clk``
     - 0 to 5.0 ns
     - 0 to 1.0 ns
   * - ``scan_in[15:0]``
     - in
     - ``clk``
     - 0 to 0.10 ns
     - 0 to 1.0 ns
   * - ``scan_out[15:0]``
     - out
     - ``clk``
     - 0 to 0.10 ns
     - 0 to 1.0 ns
   * - ``rst_n``
     - in
     - ``clk``
     - at most 1.0 ns to the synchronizer, no hold check
     - 0 to 1.0 ns
   * - ``ring_rst_n``
     - in
     - ``ring_clk``
     - at most 1.0 ns to the synchronizer, no hold check
     - 0 to 1.0 ns
   * - ``test_mode``, ``scan_en``
     - in
     - constant
     - 0
     - 1

The pixel budgets are the deinterlacer's and the enhancer's external delays,
and the ring data pins take half of the ring period. The tester holds the scan
ports still outside shift, so at speed they take only a short budget. The
reset bound is taken from the pin to the synchronizer's first stage without
the clock's latency. Timing derates cells and nets by 5% early and late, and
the SRAM macros, which have a typical view only, by 10%.

Clock insertion
---------------

The block's clock trees start at its clock pins, so a chip-level tree must
drive each pin earlier than the registers outside that it balances with, by
the block's insertion. The table gives the clock's arrival at the block's
registers and SRAM macros, counted from the edge at the pin, in ``func`` on the
final layouts of release 1.1 (``signoff-5``) and release 1.0 (``signoff-3``).

.. list-table:: Clock arrival from the pin
   :header-rows: 1

   * - Clock and corner
     - Registers, release 1.1
     - Macros, release 1.1
     - Registers, release 1.0
   * - ``clk`` at SS
     - mean 488.3 ps, 390.9 to 537.5 ps
     - 290.6 to 314.7 ps
     - mean 513.4 ps, 435.3 to 563.0 ps
   * - ``clk`` at FF
     - mean 293.1 ps, 232.4 to 319.8 ps
     - 192.4 to 214.6 ps
     - mean 309.6 ps, 264.6 to 355.9 ps
   * - ``ring_clk`` at SS
     - mean 218.5 ps, 147.3 to 227.0 ps
     -
     - mean 228.7 ps, 160.6 to 236.9 ps
   * - ``ring_clk`` at FF
     - mean 117.2 ps, 77.9 to 122.5 ps
     -
     - mean 121.9 ps, 84.5 to 127.6 ps

Release 1.1.1 keeps release 1.1's clock trees, pins and outline, which its
sign-off holds unchanged against the layout that its ECO starts from. That
layout is release 1.1 as make rebuilds it, and on release 1.1.1's final layout
(``signoff-6``) every arrival of the table lies within 1.2 ps of release
1.1's. The ECO adds four gates on the paths to ``out_sof``, ``out_eol`` and
``out_eof``, which now also start at the core reset synchronizer, with a
least setup slack of 31.2 ps at SS. Its Liberty models have not been compared
with release 1.1's arc by arc.

The macros take ``clk`` on a branch of their own, ahead of the registers, so
that their input hold is met inside the block. In ``shift`` the ring registers
move to ``clk``, and its mean arrival stays within 0.4 ps of the figures in
``func``.

The port budgets are counted from the registers' mean arrival, so referred to
the pin they move by the mean insertion. A pixel input whose latest arrival is
0.40 ns after the registers' clock must therefore arrive within 0.888 ns of
the edge at ``clk`` at SS, and its earliest arrival of 0 ns lies 0.293 ns after
the edge at FF. The Liberty models of the hand-off views are written with the
trees propagated, so their arcs carry the insertion. The registers' mean
arrival is 25.1 ps earlier at SS and 16.5 ps earlier at FF than in release
1.0, which a chip-level tree balanced to release 1.0 must take up.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the register ring. Both are active
low and asynchronous, and each passes its own two-flop synchronizer, ``rst_n``
on ``clk`` and ``ring_rst_n`` on ``ring_clk``. Assertion and release both pass
the synchronizer, so a reset acts only once its clock runs. Both are asserted
at power-up, and after that each may be asserted alone at any time.
``ring_clk`` may start later, and ``ring_rst_n`` must then be asserted while it
runs before the first command. Until then ``ring_so`` and the ring status are
undefined, and the core carries out no command. A reset of one domain never
needs the other domain to be reset.

``rst_n`` low resets the pipeline, the line-store state, the BIST controller
and its results, ``STATUS``, ``CONTROL`` and both configuration copies.
``in_ready`` and ``out_valid`` fall at the second rising edge of ``clk`` after
``rst_n`` falls and stay low until the block is enabled again, so no pixel is
taken or offered while the core is in reset. A pixel transferred before that
edge is taken and then lost in the reset. ``out_sof``, ``out_eol`` and
``out_eof`` fall with ``out_valid``. In release 1.1 they fall one edge later
where a pixel that carries them waits at the output, so a sink of that release
must qualify them with ``out_valid``. The core leaves reset two cycles
after ``rst_n`` rises. A command outstanding at the reset or accepted while the
core is in reset is reported as dropped and never carried out later, provided
``rst_n`` stays low for at least four cycles of ``clk``, unless the ring
accepted it in the last two cycles of ``clk`` before the core leaves reset.
Such an update can reach the core after the reset, and is then carried out
with ``DROPPED`` clear. Once ``CORE_RESET`` shows, the ring refuses updates and
reports them as dropped. After a core reset the configuration must be written
again, and the tables too if the reset stopped a BIST run.

``ring_rst_n`` low resets the ring segment to zero, the ring status and the
request at the third rising edge of ``ring_clk`` after it falls, and the ring
leaves reset two ``ring_clk`` edges after it rises. While in reset the segment
neither shifts nor takes an update. The core keeps running on its
configuration. A command that was outstanding is carried out if its request had
reached the core, but its acknowledge is not reported. The ring accepts an
update from its first cycle out of reset, unless the core's acknowledge of such
a command is still high, in which case ``BUSY`` shows until it falls.

The ring ignores an acknowledge in the first two ring cycles after it accepts a
command, which covers a stale acknowledge left by a ring reset only while the
core answers within two ring cycles. At 100 MHz it answers within a few core
cycles, but a ring clock above about 400 MHz would let such an acknowledge
complete a new command.

In test mode both resets bypass their synchronizers and act straight from the
pins on the flops, whose resets are all synchronous.

Scan test
---------

Every flop of the block is a scan flop, and the SRAM macros stay out of the
chains. For the whole test the tester holds ``test_mode`` high and
``ring_clk`` low, so that the ring clock mux puts the ring registers on
``clk``. ``rst_n`` and ``ring_rst_n`` are held high while shifting. In
capture they act straight from the pins, so the patterns control them as
ordinary inputs on ``clk``. ``scan_en`` high shifts the chains on
every rising edge of ``clk`` and opens every clock gate, and ``scan_en`` low
captures. Shift runs at 200 MHz. The tester drives ``scan_in`` and strobes
``scan_out`` within the ``shift`` budgets of the port budgets table.

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``, through a buffer at
each port. The sixteen chains hold 9,878 flops, so a load or an unload takes
618 shift cycles.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Flops
     - Data at the output
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 617
     - inverted
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 618
     - true
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 617
     - inverted
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 618
     - true
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 617
     - inverted
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 617
     - inverted
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 618
     - true
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 617
     - inverted
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 617
     - inverted
   * - 9
     - ``scan_in[9]``
     - ``scan_out[9]``
     - 618
     - true
   * - 10
     - ``scan_in[10]``
     - ``scan_out[10]``
     - 617
     - inverted
   * - 11
     - ``scan_in[11]``
     - ``scan_out[11]``
     - 618
     - true
   * - 12
     - ``scan_in[12]``
     - ``scan_out[12]``
     - 617
     - inverted
   * - 13
     - ``scan_in[13]``
     - ``scan_out[13]``
     - 617
     - inverted
   * - 14
     - ``scan_in[14]``
     - ``scan_out[14]``
     - 618
     - true
   * - 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - 617
     - inverted

The scan flop, ``SDFHx1``, has only an inverted output, which feeds the next
scan input, so a bit is inverted at every flop it passes. The links hold no
other inverter, so a chain of odd length returns its input inverted at its
output and a chain of even length returns it true, as the table gives.

In test mode the ring registers hang below a clock tree of their own, and they
stand together in one run of the shift order. The cut between chains 9 and 10
falls inside that run. Chain 9 enters the ring registers through the lock-up
latch ``scan_lockup_to_ring_9`` and ends in them, and chain 10 starts in them
and leaves through the lock-up latch ``scan_lockup_to_core_10``. Each latch is
clocked by its launching flop's clock and open while that clock is low, so it
holds the bit for half a shift cycle and adds no shift cycle.

Memory BIST
-----------

The BIST tests all 18 SRAM macros in parallel over the register ring. Each
command goes to the ring as the 80-bit word of the interface specification,
section Register ring, with the command in bits 79:76, the address in bits
75:64 and the data in bits 63:0, followed by ``ring_update``. The host then
captures and shifts the segment out until ``BUSY`` is clear, and checks that
``DROPPED`` is clear.

.. list-table:: BIST procedure
   :header-rows: 1

   * - Step
     - Command
     - Address
     - Data
     - Purpose
   * - 1
     - ``WRITE`` (1)
     - 0x000 ``CONTROL``
     - 0x2
     - sets ``BIST_SELECT`` with ``ENABLE`` clear, while the scaler is
       disabled and idle
   * - 2
     - ``BIST_START`` (6)
     - not used
     - not used
     - clears the results and starts a run
   * - 3
     - ``READ`` (2)
     - 0x021 ``BIST_STATUS``
     - not used
     - repeated until ``DONE`` is set and ``RUNNING`` is clear
   * - 4
     - ``WRITE`` (1)
     - 0x000 ``CONTROL``
     - 0x0
     - clears ``BIST_SELECT`` and returns the macros to the function

``BIST_START`` is carried out only once ``BIST_SELECT`` has been set for four
cycles of ``clk``, which the ring's handshake for step 1 already covers at any
legal ring clock. A run takes 2,562 cycles of ``clk`` from the edge that
carries out ``BIST_START`` to ``DONE``, about 2.6 us, and ``CYCLES`` reports
that count.

A passing run reads back with ``DONE`` (bit 24) set, ``RUNNING`` (bit 25)
clear and all 18 ``FAIL`` bits zero. A fail bit that is set names its macro.

.. list-table:: BIST fail bits
   :header-rows: 1

   * - Bits
     - Macro
   * - 0 to 14
     - line-store banks 0 to 14
   * - 15
     - directional table
   * - 16
     - horizontal polyphase table
   * - 17
     - vertical polyphase table

BIST overwrites the line store and the coefficient tables, which must be
reloaded. The tables can be written with ``TABLE_WRITE`` once ``BIST_SELECT``
has been clear for four cycles, and ``ENABLE`` can be set again after the same
wait. Clearing ``BIST_SELECT`` during a run stops it at once and leaves the
macro contents undefined.
