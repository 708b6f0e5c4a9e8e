Luma upscaler specification
===========================

The luma upscaler takes 10-bit luma from the deinterlacer and delivers it,
upscaled, to the enhancer at one pixel per cycle on a 1.0 GHz core clock. The
horizontal and vertical ratios are set separately over the register ring, each
from 1 to 4. Each output pixel is computed from a six-by-six window of input
pixels by two filters. The directional filter follows the local edge, and the
separable six-tap polyphase filter is the fallback. A blend mixes them by the
coherence of the local structure tensor. The block is built flat in ASAP7 as
the module ``luma_upscaler`` with 18 SRAM macros, memory BIST, full scan and
clock gating.

The ports, the ring protocol, the registers and the outcome of colliding
requests are given in the interface specification. This document gives the
function, the structure and the physical plan.

Output raster
-------------

Output lines and pixels are counted against ``OUT_HEIGHT`` and ``OUT_WIDTH``.
The horizontal and vertical steps ``STEP_H`` and ``STEP_V`` are the number of
input pixels advanced per output pixel, in unsigned 1.16 format, from 0x04000
(ratio 4) to 0x10000 (ratio 1). The first output pixel of a line is co-sited
with the first input pixel, so output pixel ``x`` of line ``y`` lies at

.. code-block:: text

   pos_h = x * STEP_H          c = pos_h >> 16      phase_h = (pos_h >> 12) & 15
   pos_v = y * STEP_V          r = pos_v >> 16      phase_v = (pos_v >> 12) & 15

The products are exact, so a ratio of 3 (step 0x05555) and an output width of
3840 give exactly 3840 pixels, the last at ``c`` = 1279 for a 1280-pixel input.

Window
------

The window of output pixel ``(x, y)`` is ``W[i][j] = In[R(r - 2 + i)][Q(c - 2 + j)]``
for ``i, j`` in 0 to 5, where ``In`` is the input frame of ``IN_HEIGHT`` rows
and ``IN_WIDTH`` columns, ``R`` clamps a row to 0 and ``IN_HEIGHT - 1``, and
``Q`` clamps a column to 0 and ``IN_WIDTH - 1``. Clamping replicates the border
rows and columns. Row ``i`` is the window's row and ``j`` its column, so the
output position lies between ``W[2][2]`` and ``W[3][3]``, at
``(phase_h / 16, phase_v / 16)`` from ``W[2][2]``.

Every result below is an exact integer function of the window, the phases, the
tables and the registers. ``>>>`` is an arithmetic shift (a floor division by
a power of two) and ``clamp`` limits a value to 0 and 1023.

Gradient unit
~~~~~~~~~~~~~

Sobel gradients are formed at the nine positions ``(i, j)`` with ``i`` and
``j`` in 1 to 3:

.. code-block:: text

   gx = (W[i-1][j+1] + 2 W[i][j+1] + W[i+1][j+1]) - (W[i-1][j-1] + 2 W[i][j-1] + W[i+1][j-1])
   gy = (W[i+1][j-1] + 2 W[i+1][j] + W[i+1][j+1]) - (W[i-1][j-1] + 2 W[i-1][j] + W[i-1][j+1])
   gx' = gx >>> 2        gy' = gy >>> 2          (11-bit signed, -1023 to 1023)

The structure tensor sums the products over the nine positions, and three
derived terms follow:

.. code-block:: text

   Jxx = sum gx'^2      Jyy = sum gy'^2      Jxy = sum gx' gy'
   A = Jxx - Jyy        B = 2 Jxy            T = Jxx + Jyy

``Jxx`` and ``Jyy`` are at most 9 x 1023\ :sup:`2`, so ``T`` fits 25 bits
unsigned, ``A`` 25 bits signed and ``B`` 26 bits signed.

Orientation quantizer
~~~~~~~~~~~~~~~~~~~~~

The quantizer reduces the tensor to a direction ``d`` in 0 to 7, a flat flag
and a coherence weight ``w`` in 0 to 63. The double angle ``atan2(B, A)`` is
binned in 45 degree steps with the constant 106/256 for tan(22.5 degrees):

.. code-block:: text

   if 256 |B| <= 106 |A|      k = (A >= 0) ? 0 : 4
   else if 256 |A| <= 106 |B| k = (B >= 0) ? 2 : 6
   else                       k = 1 (A >= 0, B >= 0), 3 (A < 0, B >= 0), 5 (A < 0, B < 0), 7 (A >= 0, B < 0)
   d = (k + 4) mod 8

``k`` is the gradient orientation in 22.5 degree bins, and the edge runs at
right angles to it, at ``d`` x 22.5 degrees from the x axis with y pointing
down the picture. The window is flat when ``T < FLAT_THRESHOLD``. Then ``d`` is
0, so the directional phase and taps follow direction 0, and ``w`` is 0.
Otherwise

.. code-block:: text

   M = max(|A|, |B|)     m = min(|A|, |B|)     mag = M + ((3 m) >> 3)
   w = (T == 0) ? 0 : min(63, floor(64 mag / T))

``mag`` approximates the eigenvalue difference, so ``w`` is the coherence in
64ths.

Directional phase and taps
~~~~~~~~~~~~~~~~~~~~~~~~~~

The directional phase is the output position's offset across the edge, with
each direction's full range over the centre cell scaled to 0 to 15. With
``(C_d, S_d)`` the edge vector of direction ``d`` in sixteenths,

.. code-block:: text

   (C_d, S_d) = (16,0) (15,6) (11,11) (6,15) (0,16) (-6,15) (-11,11) (-15,6)    for d = 0 to 7
   K_d = |C_d| + |S_d|
   a = 2 phase_h - 15    b = 2 phase_v - 15
   t = b C_d - a S_d
   dphase = floor(16 (t + 15 K_d) / (30 K_d + 1))

The tap crossbar takes eight candidate taps from the window, chosen by ``d``
and the half ``h = dphase >> 3``. The table lists them as ``ij`` (window row,
then column), tap 0 first. They are the eight pixels nearest to the edge line
through the middle of that half, nearest first. The directional filter uses
taps 0 to ``DIR_TAPS - 1``. ``DIR_TAPS`` may be 6, 7 or 8 without a change of
memory. It is 6, the value that came nearest to the planned 50,000 cells at
the first synthesis (71,940 cells against 74,367 at 8).

.. list-table:: Directional tap positions
   :header-rows: 1

   * - d
     - h
     - taps 0 to 7
   * - 0
     - 0
     - 22 23 32 33 21 24 31 34
   * - 0
     - 1
     - 32 33 22 23 31 34 21 24
   * - 1
     - 0
     - 22 23 33 34 21 24 32 12
   * - 1
     - 1
     - 33 32 22 21 34 31 23 43
   * - 2
     - 0
     - 23 22 33 12 34 32 11 44
   * - 2
     - 1
     - 32 22 33 21 43 23 11 44
   * - 3
     - 0
     - 33 23 22 12 43 13 32 34
   * - 3
     - 1
     - 22 32 33 43 12 42 23 21
   * - 4
     - 0
     - 23 33 22 32 13 43 12 42
   * - 4
     - 1
     - 22 32 23 33 12 42 13 43
   * - 5
     - 0
     - 23 33 32 42 13 43 22 24
   * - 5
     - 1
     - 32 22 23 13 42 12 33 31
   * - 6
     - 0
     - 33 23 32 24 42 22 14 41
   * - 6
     - 1
     - 22 23 32 13 31 33 14 41
   * - 7
     - 0
     - 32 33 23 24 31 34 22 42
   * - 7
     - 1
     - 23 22 32 31 24 21 33 13

Filters and blend
~~~~~~~~~~~~~~~~~

All coefficients are signed 8-bit with unity at 64. The directional table word
at ``{d, dphase}`` holds the weight of tap ``k`` in bits ``8k+7`` to ``8k``. The
polyphase words at ``{set, phase}`` hold coefficient ``n`` in bits ``8n+7`` to
``8n`` for ``n`` in 0 to 5, where ``n`` is the window row (vertical) or column
(horizontal). Bits 63 to 48 of a polyphase word are unused.

.. code-block:: text

   dir   = clamp((sum over k < DIR_TAPS of wd_k tap_k + 32) >>> 6)
   V[j]  = (sum over i of cv_i W[i][j] + 32) >>> 6          (15-bit signed)
   poly  = clamp((sum over j of ch_j V[j] + 32) >>> 6)
   out   = clamp(poly + ((w (dir - poly) + 32) >>> 6))

The vertical set and phase select ``cv``, read once for each output line. The
horizontal set and phase select ``ch``, read for every pixel. Sums are exact:
no intermediate result is clamped or truncated except where shown.

Output range
~~~~~~~~~~~~

The display path behind the block takes luma in the limited video range in
some panel modes. The filters overshoot at sharp edges, and the blend's clamp
keeps only to 0 and 1023, so the output port can also limit each pixel to 64
and 940:

.. code-block:: text

   pixel = LIMITED ? min(max(out, 64), 940) : out

``LIMITED`` is bit 0 of ``OUTPUT_RANGE``, a configuration register with a
pending and an active copy like the others. The limit acts on the blend's
result as the output port's stage register takes it, so no pipeline stage is
added and the latency stays 25 cycles. In release 1.1 the path from the
blend's result register to the stage register is a plain register transfer,
and the limit adds about six gate levels to it. The active copy moves only at
a frame start whose commit has waited until no valid bit is set from the
window register to the stage register, so every pixel of a frame passes the
limit under that frame's setting. Pixels in
the output buffer were limited before they entered it. A write of
``OUTPUT_RANGE`` during a frame reaches only the pending copy, and a core reset
clears both copies. Release 1.1 has no ``OUTPUT_RANGE``: there the address
0x009 is unused, reads as zero, and a write to it is refused without
``VALUE_ERROR``.

Sequencing
----------

A frame starts when the block is enabled and idle. At that point a committed
configuration moves from the pending to the active copy, and the input port
expects a pixel with ``in_sof``. A frame start with a commit pending waits
until no valid bit is set from the window register to the output port's stage
register, so the windows of the previous frame leave under its own
configuration, also a last window that forms after the filters have drained. Without a commit the next frame can start while
they are still in flight. Pixels are counted into rows of ``IN_WIDTH``
and a frame of ``IN_HEIGHT`` rows; the flags are checked against the counts
and never steer them.

Rows 0 to 2 of the frame are taken into the line store with no output. Output
line ``y`` then needs rows ``r - 2`` to ``r + 3``. When row ``r + 3`` exists and
has not yet arrived, it is the live row of line ``y``. It enters the window's
bottom row straight from the input register and is written into the line store
at the same time. No line needs more than one new row, because a step is at
most 1. Lines without a live row read all six rows from the line store.

Inside a live line, the input is accepted only as fast as the window needs the
live row, so pixel ``k`` of that row is taken in the cycle before the next
window to form needs it, and waits that cycle in the port register. At a
horizontal ratio above 1 the source therefore sees ``in_ready`` low for part of
each line. A live line ends when its last output window has formed and the
whole live row has arrived, so pixels beyond the last column that the windows
need are still taken and stored. After the last output line of a frame, input
rows that no line needed are taken and dropped up to the end of the frame. The
next frame starts when the last window of the frame has formed and the last
pixel of the input frame has left the port register.

Input stage
~~~~~~~~~~~

Every pixel input ends at a register. The port register takes ``in_data``,
``in_sof``, ``in_eol`` and ``in_eof`` at each edge at which ``in_ready`` is
high, and its valid bit records whether that edge transferred a pixel. Besides
that bit, ``in_valid`` reaches only ``in_ready``. In the next cycle the
sequencer decides from the port register and the steps it has queued whether
its next step goes ahead, which moves the pixel into the input register beside
the first pipeline stage. No input therefore reaches that decision, or the
unpacker enables that hang on it, in the cycle in which it arrives. The flag
checks read the port register too.

``in_ready`` is a register, set one cycle ahead of the decision that takes its
pixel. It is high in cycle ``n`` when the step that the sequencer decides in
cycle ``n + 1`` needs a live pixel, and the port register is empty in cycle
``n`` or its pixel leaves at edge ``n + 1``. The input port works out the
sequencer's decision of cycle ``n + 1`` exactly, from the queued steps and the
next value of the pipeline stall. While the block waits for ``in_sof`` it
treats the pixel in the port register as the frame's first. ``in_ready`` is
therefore low in every cycle whose port register pixel stays past the next
edge, as it does while ``out_ready`` stalls the pipeline, so at most one pixel
waits in the port register and none is overwritten.

``in_ready`` is low while a frame that waits for ``in_sof`` has ``ENABLE``
clear, and also in the cycle after the edge that carries out an ``ENABLE``
clear or an ``ABORT``. The configuration registers decode these commands from
the held command in the cycle before that edge, and the ``in_ready`` register
takes the decode at the edge. No pixel therefore arrives at the edge at which a
frame waiting for ``in_sof`` ends after the clear, or at the edge at which
``ABORT`` empties the pipeline and the port register. The interface
specification's table of colliding requests gives the outcome for a pixel
transferred before that edge.

Latency
~~~~~~~

The window of output pixel ``x`` in a live line completes at the later of the
transfer of its last live pixel (column ``Q(c + 3)``) and one cycle after the
completion of pixel ``x - 1``. The second term covers windows that share a
live pixel at ratios above 1 and the replicated columns at the right border,
which complete at the rate at which the live row would have arrived. While
``out_ready`` is high, every output pixel of a live line leaves exactly
``LATENCY`` = 25 cycles after its window completes, counting from the clock
edge that transfers the live pixel to the edge that transfers the output pixel.
The chroma path relies on this figure, and the specification's limit is 30.
Lines without a live row keep the same pipeline delay from their internal
window formation, which the ports do not show.

Throughput
~~~~~~~~~~

Within an output line, output pixels leave at one per cycle while the source
keeps ``in_valid`` high and the sink keeps ``out_ready`` high. Between lines
the sequencer prefetches the stored rows, so the first pixel of a line leaves
at most ten cycles after the last pixel of the line before, later only by the
pixels of a live row beyond the last column that its windows need. Between
frames it waits for the pipeline to drain. At a horizontal ratio of 1 the source
must deliver the live row at one pixel per cycle. A slower source lowers the
output rate of live lines, since input cannot run ahead of the window.

Structure
---------

.. list-table:: Units of the pixel pipeline
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Memories
     - Cycles
   * - input port
     - ``input_port``
     - port register, takes pixels, counts rows and columns, checks flags
     -
     - 2
   * - sequencer
     - ``sequencer``
     - output raster by count, phase accumulators, live row and input throttle, border schedule
     -
     -
   * - line store
     - ``line_store``
     - six row slots, reads a word per row ahead, writes the live row
     - 15 x 256x64
     -
   * - window
     - ``window``
     - slot registers after the bank select, two-word unpacker per row, row order, 6x6 window, edge replication
     -
     - 2
   * - gradient unit
     - ``gradient_unit``
     - Sobel gradients, tensor sums, ``A``, ``B`` and ``T``
     -
     - 6
   * - orientation quantizer
     - ``orientation_quantizer``
     - direction, flat flag, coherence weight, directional phase
     -
     - 3
   * - tap crossbar
     - ``tap_crossbar``
     - delays the window to meet the direction, selects the taps
     -
     - 2
   * - directional filter
     - ``directional_filter``
     - weights at ``{d, dphase}``, ``DIR_TAPS`` products, round
     - 1 x 128x64
     - 6
   * - polyphase filter
     - ``polyphase_filter``
     - vertical six-tap per column, horizontal six-tap per pixel
     - 2 x 128x64
     - in parallel
   * - blend
     - ``blend``
     - mixes the two results by ``w``
     -
     - 2
   * - output port
     - ``output_port``
     - output range limit, three-entry output buffer, stall from its fill registers, flags
     -
     - 2

Every stage after the window carries a valid bit. A window that cannot form
yet, because its live pixel is late, becomes a bubble, and windows already
formed move on. Only ``out_ready`` stalls the whole pipeline. The polyphase
filter runs beside the gradient unit, quantizer and directional filter, and
its result is delayed to meet the directional result at the blend.

Line store
----------

The fifteen 256x64 macros form five line buffers of three banks each (banks
``3k`` to ``3k + 2`` for buffer ``k``), 3,840 words in all. Any vertical ratio
above 1 uses every row for more than one output line, so six rows must be
resident. Six rows of 4,096 pixels at six pixels a word would need 4,098 words,
more than the pool holds. A row is therefore packed as a bit stream, pixel
``p`` in bits ``10p`` to ``10p + 9`` of the row, so 32 pixels fill five words
(6.4 pixels a word) and a 4,096-pixel row fills one 640-word slot exactly.
This departs from the six pixels a word of the block's requirements, which
cannot hold 4,096-pixel lines at vertical ratios above 1.

Slot ``s`` occupies pool words ``640 s`` to ``640 s + 639``, and pool word
``n`` is word ``n mod 256`` of bank ``n div 256``. Row ``k`` of a frame is
stored in slot ``k mod 6``. When row ``r + 3`` arrives, row ``r - 3`` is no
longer used by any later line, so the slot it frees is the one being written.
At every column position the six slots lie in six different banks, at least
two banks apart, so within a line the reads of the stored rows and the write of
the live row never meet in one bank in one cycle. The tail of one slot shares a
bank with the head of the next (banks 2, 7 and 12), so between lines the
sequencer completes the live row's last write before it reads the next line's
first words.

Each slot register takes its word from at most three banks through the bank
select, and nothing else lies between macro and register. This is the
one-cycle line-store read of the budget. Unpacking into pixels and putting rows
in window order come after the slot registers.

Coefficient memories
--------------------

The directional macro (``fakeram7_128x64``) is addressed by ``{d, dphase}``.
The horizontal and vertical polyphase macros are addressed by
``{set, phase}``, with the sets in ``POLY_SET``. Every macro is single-port and
read every pixel or every line, so tables are written only while the scaler is
disabled and idle, under the refusal rules of the interface specification.

Memory BIST
-----------

One controller runs March C- (10N) with a checkerboard background on all 18
macros in parallel, and broadcasts the operation, address and data to a collar
at each macro. The background of word ``a`` is ``D(a)`` =
0xAAAA_AAAA_AAAA_AAAA for even ``a`` and 0x5555_5555_5555_5555 for odd ``a``;
"0" writes or expects ``D(a)`` and "1" its complement. The elements are

.. code-block:: text

   up (w0)   up (r0, w1)   up (r1, w0)   down (r0, w1)   down (r1, w0)   up (r0)

over addresses 0 to 255, one operation per cycle, 2,560 operations in all. A
collar holds the input mux and a compare on the read data, and sets a sticky
fail bit on a mismatch. The 128-word collars act only below address 128, so
the march order holds for them. Fail bits 0 to 14 are the line-store banks, 15
the directional table, 16 and 17 the horizontal and vertical polyphase tables.

BIST starts on its command only while the scaler is disabled and idle and the
BIST select has been set for at least four cycles. The controller waits four
cycles after the select changes before it drives a macro, which is the reason
for the four-cycle multicycle on the select in functional mode. A run takes
2,560 cycles plus the compare pipeline, and the controller reports the count.
It overwrites the line store and the tables, which must then be reloaded. A
complete run leaves word ``a`` of every macro at ``D(a)``, and a stopped run
leaves the contents undefined.

Memory models
~~~~~~~~~~~~~

The testbench and the netlist simulations use models of both macros written
for the project. A write replaces the word and leaves the read data as it was.
A read returns the stored word. With ``ce_in`` low the outputs hold. A fault
hook makes one bit of one word of one named macro stuck at 0 or 1 on every
read.

Clocks, resets and modes
------------------------

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``test_mode``
     - ``scan_en``
     - BIST select
   * - ``func``
     - 1.0 ns
     - 10 ns
     - 0
     - 0
     - timed, four-cycle multicycle
   * - ``shift``
     - 5.0 ns, all flops
     - unused, ring registers on ``clk``
     - 1
     - 1
     -
   * - ``bist``
     - 1.0 ns
     - 10 ns
     - 0
     - 0
     - 1 by case analysis

In test mode a clock mux wrapper puts the ring domain on ``clk``, so the
sixteen chains can mix both domains. The functional clocks are asynchronous,
and each crossing keeps a bound (``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``), never a clock group.

Every register has a synchronous reset or none, because the kit's scan flops
have no asynchronous reset. Each reset input passes a two-flop synchronizer
wrapper, with a bypass under ``test_mode``. The clock-gate wrapper opens while
its domain's synchronized reset is asserted, so a reset reaches gated
registers.

Ring commands cross to the core through a four-phase handshake. The ring
raises a request level and holds the command register, the core answers with
an acknowledge level and an executed bit, and both return to zero before the
next command. The request, the acknowledge and the core's reset flag each pass
a two-flop synchronizer. The held command, the executed bit and the read data
are stable whenever the synchronized level that qualifies them changes. A
return-to-zero handshake is used in place of toggles because it needs no reload
of a toggle at the end of either reset. A toggle reloaded from a level still in
flight can replay a command, and a level handshake cannot. The core keeps a pending copy of the
configuration and moves it to the active copy at a frame start, only after a
commit command, so a frame runs on one configuration.

Scan and clock gating
---------------------

Every flop is a scan flop, and the macros stay out of the chains. Sixteen
chains are held within 10% of their mean length. They are first stitched by
location after global placement, which the placed-design checks judge, and
stitched again along the clock tree once it stands (see Clock tree). In test
mode the ring registers take ``clk`` through the ring clock mux, below a tree
of their own, so they stand together in the chain order. The chains enter and
leave that run once each, through a lock-up latch on the launching flop's
clock, open while that clock is low. No chain ends on a ring register or on a
synchronizer's first stage, so a cut that would fall inside the run moves the
run to begin the next chain, and a cut on a first stage moves back by a flop.

Clock gates are an ICG wrapper whose test enable is ``scan_en``. They sit on
the pipeline stage registers, the slot registers, the BIST controller and
collars, the ring registers, and each macro's clock, which runs only on an
access, so a macro's read data holds until its next access. The window's
two-word unpacker is the exception. Its load follows the sequencer's decision
on each step within the cycle, and a gate's clock pin sits far up the tree, so
the unpacker registers load through a data enable on the ungated clock.

The six filter stages from the gradient unit to the blend open their gates on
``advance`` only while a window is in flight, that is while the window's
valid bit or any valid bit of the filter pipeline is set. ``advance`` alone
stays high whenever the output buffer has room, so the 6,387 filter registers
were clocked in every cycle of the workload, 60% of which load registers and
tables over the ring with no pixel in the pipeline. A stage that holds while
no valid bit is set anywhere in the filter is equivalent at the ports to one
that shifts, because every stage register is read only under its valid bit,
and the line-held vertical coefficients load only under a valid bit.

Floorplan
---------

The core is sized from the synthesized cell area at 48% starting utilization
with about 11,617 um\ :sup:`2` of macros (fifteen at 702.2 um\ :sup:`2` and three
at 361.2 um\ :sup:`2`), at an aspect of about 1.3 to 1, and at least 200 um wide
to hold the macro rows. The outline is fixed at RTL freeze.

The macro pins all lie on the west edge of each macro on M4, and M1 to M4 are
blocked over the macros. The line store therefore stands in two rows along the
north and south core edges from the west edge. The north row holds eight macros
(line buffers 0 and 1 and two banks of buffer 2) and the south row seven.
Neighbouring macros are mirrored in pairs so that their pin edges face a shared
channel of about 10 um, which holds the collars and hold buffers and opens
onto the middle band. The three 128x64 macros stand in one column at the east
end of the south row, pins facing west towards the filters, with two rows
(0.54 um) between them so that the router keeps its spacing at their
neighbouring read-data pins. The middle band
carries the pixels from west to east: the input port at the west edge, the
window at the centroid of the line-store channels, then the gradient unit,
quantizer, crossbar, filters and blend, and the output port at the east edge.

``in_*`` pins are placed on the west edge at mid-height, ``out_*`` on the east
edge, ``ring_*`` on the north edge, and ``clk``, ``rst_n``, ``test_mode`` and
``scan_*`` on the south edge. Signals route on M2 to M7. A third of the M7
tracks is reserved for picture buses crossing the block, in bands of 32 tracks
every 96 (2.048 um every 6.144 um). The bands are blocked for routing in the
block and left free in the abstract.

Power grid
----------

The grid has M1 and M2 follow-pins, M5 and M6 straps that also reach the
macros' M4 pins, and an M8 and M9 mesh. M6 pairs stand every 5 um, and an M8
strap lies over every pair, VDD and VSS in turn. Over each row of bumps the M8
strap is cut into 50 um pieces, each of the rail of the bump above it, so that
every feed point lands on M8 of its own rail. M6 joins M8 through via stacks
outside the reserved M7 bands, and M7 has no straps. The block's supply pins
are the M9 straps, and the drop is judged with feed points on M9 under bump
pads at a 50 um pitch. The block has no decap cells, since the kit gives them
neither capacitance nor a power view.

Clock tree
----------

The core clock enters at the south edge, east of the macro rows. A root
buffer at the pin drives two branches, the register tree and the macro
branch, and nothing else hangs on the pin.

The register tree is built by the tree builder from the root to 9,880 flops
and 37 register clock gates, with BUFx12f at every level and sink clusters at
the leaves. The builder balances the ungated flops against the gated ones.
Smaller leaf buffers and clock gates moved to their registers' centroids were
measured at the tree stage and not taken, since they raised the mean by
15 ps and the clock buffers from 883 to 1,609 (see the run records).

The macro branch reaches the 18 macro clock gates (ICGx5, one at each macro's
clock pin) from a root buffer of its own at the pin, through the tree
builder's two levels. The gates of the north row's west end lie about 360 um
from the pin, and their clock arrives last. Three hand-built branches with
repeaters were measured against the builder's at the tree stage and none was
faster (see the run records), because each repeater costs more than the wire
it saves.

The lead at FF is the flops' mean arrival at FF less the latest macro clock
at FF. The register tree's insertion is mostly cell delay, and its mean at FF
is about 0.6 of its mean at SS, so with the macro branch as it stands a lead
of 70 ps at FF needs a register tree mean of more than 400 ps at SS. Delay
buffers between the pin and the register tree make up the lead. Each is worth
about 10 ps of lead at FF and costs about 16 ps of the mean at SS. The lead
is the specification's requirement and the mean is a goal, so the mean
yields. The macro inputs' own requirement is hold, 50 ps in the macros'
timing view plus 8 ps of uncertainty, which sign-off checks at every macro
input pin. The launching flop's clock-to-output, at least 34 ps at FF, counts
in its favour, and the 5% derate on the clock paths that the macro branch and
the register tree do not share counts against it.

The clock nets route on M4 to M7, where the tree stage's M5 estimate holds,
and the final lead of the first release came out 1.3 ps above its tree stage
figure. The tree stage therefore aims at 80 ps, which keeps 10 ps over the
specification's 70 ps and needs two delay buffers fewer than the first
release's 100 ps target.

Once the tree stands, the chains are stitched again along it. The flops are
grouped by the leaf net that clocks them, the leaves are taken in a serpentine
through 10 um bands of the core by their centroids, and the flops of a leaf
are taken from the one nearest the last flop of the leaf before. A link
inside a leaf then sees only the skew of the leaf's own wire, a few
picoseconds, and a link between leaves sees the difference of two leaf
arrivals, at most the spread. On the first release's placement 9,184 of the
9,860 links between flops fell within one leaf. The shift hold stage repairs
the links at both corners, those within a leaf to 8 ps and the others to
20 ps, and every other endpoint after them. Global route moved the slack of a
link within a leaf by at most 3.7 ps from its placement estimate, and that of a
link between leaves by up to 13.9 ps.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Basis
   * - line-store read
     - 1,000 ps less 30 uncertainty, 240 macro clock-to-output and 36 setup
       leaves about 690 ps, plus the early macro clock, for a three-way bank
       select and up to 150 um of wire
     - slow corner, 5% derate, macro 218 ps x 1.10
   * - macro input hold
     - early offset of at least 70 ps at the fast corner against 58 ps needed
     - Liberty hold 50 ps
   * - window to output
     - 25 of 30 cycles
     - stage table
   * - BIST
     - about 2,600 of 4,000 cycles
     - 10 x 256 plus the pipeline
   * - IR drop
     - 3% of 0.70 V, 21 mV per rail
     - macros 24.9 mW specified plus Liberty, logic measured
   * - scan
     - 16 chains within 10% of the mean length
     -
   * - flop clock arrival
     - mean at most 400 ps and spread at most 90 ps at SS
     - the first release had 513.6 ps and 127.5 ps, 117 ps of the mean in
       nine port buffers for the macro lead
   * - macro clock lead
     - at least 70 ps at FF on the final layout, 80 ps at the tree stage
     - macro input hold of 50 ps plus 8 ps of uncertainty
   * - hold buffers
     - at most 4,000, each named with the endpoint it serves
     - the first release had 12,302, 9,309 of them on scan links
   * - power on the workload
     - at most 52.0 mW
     - the first release had 54.8 mW, 24.9 mW of it the macros' stated power
   * - timing after the ECO stage
     - at least +5 ps of setup and +2 ps of hold at every endpoint
     - twice the largest difference seen between two runs of one flow
