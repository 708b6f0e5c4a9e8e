Luma upscaler interface specification
=====================================

This document gives what is seen at the ports and through the register ring,
fully enough to verify the block from outside. The function behind it is given
in the luma upscaler specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Clock
     - Function
   * - ``clk``
     - in
     - south
     -
     - core clock, 1.0 GHz, and the scan shift clock at 200 MHz
   * - ``rst_n``
     - in
     - south
     - asynchronous
     - core reset, active low
   * - ``in_valid``
     - in
     - west
     - ``clk``
     - input pixel valid
   * - ``in_data[9:0]``
     - in
     - west
     - ``clk``
     - input luma
   * - ``in_sof``
     - in
     - west
     - ``clk``
     - first pixel of a frame
   * - ``in_eol``
     - in
     - west
     - ``clk``
     - last pixel of a line
   * - ``in_eof``
     - in
     - west
     - ``clk``
     - last pixel of a frame
   * - ``in_ready``
     - out
     - west
     - ``clk``
     - input ready, from registers
   * - ``out_valid``
     - out
     - east
     - ``clk``
     - output pixel valid, from registers
   * - ``out_data[9:0]``
     - out
     - east
     - ``clk``
     - output luma
   * - ``out_sof``
     - out
     - east
     - ``clk``
     - first pixel of an output frame
   * - ``out_eol``
     - out
     - east
     - ``clk``
     - last pixel of an output line
   * - ``out_eof``
     - out
     - east
     - ``clk``
     - last pixel of an output frame
   * - ``out_ready``
     - in
     - east
     - ``clk``
     - output ready, acts on the output buffer only
   * - ``ring_clk``
     - in
     - north
     -
     - ring clock, 100 MHz at most, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - north
     - asynchronous
     - ring reset, active low
   * - ``ring_si``
     - in
     - north
     - ``ring_clk``
     - ring segment serial input
   * - ``ring_shift``
     - in
     - north
     - ``ring_clk``
     - shift the segment one bit
   * - ``ring_capture``
     - in
     - north
     - ``ring_clk``
     - load status and read data into the segment
   * - ``ring_update``
     - in
     - north
     - ``ring_clk``
     - issue the segment as a command
   * - ``ring_so``
     - out
     - north
     - ``ring_clk``
     - ring segment serial output, from a register
   * - ``test_mode``
     - in
     - south
     - static
     - test clocking and reset bypass, 0 in normal operation
   * - ``scan_en``
     - in
     - south
     - ``clk``
     - scan shift enable and clock-gate test enable, 0 in normal operation
   * - ``scan_in[15:0]``
     - in
     - south
     - ``clk``
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - south
     - ``clk``
     - scan chain outputs

A transfer takes place on a rising edge of ``clk`` at which both valid and
ready are high. No path runs combinationally from an input port to an output
port. The west interface carries the deinterlacer's 400 ps of external delay
in both directions, the east interface the enhancer's 450 ps, and the ring
data pins half of the ring period. Port drivers are modelled as a BUFx4 cell
and loads as 4 fF, or 8 fF on the east interface, which crosses a channel.

Pixel input
-----------

The block counts input pixels into rows of ``IN_WIDTH`` and frames of
``IN_HEIGHT`` rows. ``in_ready`` is low while the block is disabled and idle,
and high between frames while it is enabled, so the source can always deliver
the first pixel of a frame. It is high between frames while the block is
enabled and no commit is pending, except that, while ``out_ready`` does not
stall the pipeline, the next ``in_sof`` pixel can be transferred from the ninth
edge after a frame ends at the latest, counting from the later of the edge
that completes its last window and the edge that transfers its last input
pixel. With a commit pending, it can be transferred from the fourth edge after
the frame's last output pixel leaves at the latest. Inside a frame it follows
the window's need for the live row, as the specification's sequencing section
describes, and it is low during lines that need no new row.

The pixel inputs end at registers in the cycle in which they arrive. The port
register takes ``in_data`` and the flags, and ``in_valid`` reaches only its
valid bit and ``in_ready``. A pixel transferred at edge ``n`` waits in the port
register in cycle ``n`` at least, and leaves it when a step of the sequencer
takes it or, while the frame waits for ``in_sof``, when it is dropped.
``in_ready`` is set one cycle ahead. It is high in cycle ``n`` when the step
that the sequencer decides in cycle ``n + 1`` needs a live pixel, and the port
register is empty in cycle ``n`` or its pixel leaves at edge ``n + 1``. It is
low in every cycle whose port register pixel stays past the next edge, as it
does while ``out_ready`` stalls the pipeline, so at most one pixel waits in the
port register. ``in_ready`` is also low in the cycle after the edge that
carries out an ``ENABLE`` clear or an ``ABORT``, as the table of colliding
requests states.

The flags are checked and never steer the counts.

.. list-table:: Input checks
   :header-rows: 1

   * - Case
     - Outcome
   * - first pixel of a frame without ``in_sof``, or any pixel of a frame
       after an abort
     - pixel taken and dropped, ``SOF_ERROR`` set and its other flags not
       checked, the frame still waits for ``in_sof``
   * - ``in_sof`` on any other pixel
     - pixel used by count, ``SOF_ERROR`` set
   * - ``in_eol`` differs from the column count
     - pixel used by count, ``EOL_ERROR`` set
   * - ``in_eof`` differs from the last pixel of the frame
     - pixel used by count, ``EOF_ERROR`` set

A line that is too short or too long therefore shifts the following pixels
into other rows, and the output of that frame is still a full frame of
``OUT_WIDTH`` by ``OUT_HEIGHT`` pixels.

Pixel output
------------

Each output frame has exactly ``OUT_HEIGHT`` lines of ``OUT_WIDTH`` pixels.
``out_sof`` marks the first pixel of the frame, ``out_eol`` the last pixel of
each line and ``out_eof`` the last pixel of the frame. ``out_valid`` and the
data stay stable while ``out_ready`` is low. While ``out_valid`` is low,
``out_sof``, ``out_eol`` and ``out_eof`` are low, also straight after a reset,
and ``out_data`` is undefined. ``out_ready`` acts only on the
unload of a three-entry output buffer. The pipeline stall is derived from the
buffer's fill registers, so ``out_ready`` reaches no further than the buffer.

The latency rule of the specification applies while ``out_ready`` is high:
every output pixel of a line with a live row leaves exactly 25 cycles after
its window completes. The chroma path next door is aligned to this figure.

While the active ``LIMITED`` bit of a frame is set, every ``out_data`` of that
frame lies within the limited video range of 64 to 940, as the specification's
output range section gives it. With the bit clear the output is the blend's
result unchanged. A frame's pixels all leave under the setting that its own
frame start makes active, also the first pixels of a frame that follow the last
pixels of a frame with the other setting.

Register ring
-------------

The ring segment is an 80-bit shift register in the ``ring_clk`` domain, in
the style of an IEEE 1500 wrapper data register.

.. list-table:: Ring segment
   :header-rows: 1

   * - Bits
     - On update
     - After capture
   * - 79:76
     - command
     - ring status bits 15:12 (zero)
   * - 75:64
     - address
     - ring status bits 11:0
   * - 63:0
     - data
     - read data

On a rising edge of ``ring_clk`` the segment acts on the controls in this
order of priority: ``ring_capture``, then ``ring_shift``, then ``ring_update``.
Only the first one that is high acts. A shift moves every bit one place
towards bit 0 and takes ``ring_si`` into bit 79, so the host sends bit 0
first. Capture loads the ring status and the read data. ``ring_so`` shows
segment bit 0 at all times, so the host reads bit ``k`` before the ``k``-th
shift after a capture.

.. list-table:: Ring status
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``BUSY``
     - a command is outstanding in the core
   * - 1
     - ``DROPPED``
     - the latest update was refused, or its command completed without being
       carried out; cleared when an update is accepted
   * - 2
     - ``CORE_RESET``
     - the core is in reset, as seen through a synchronizer
   * - 11:3
     -
     - zero

An update with command 0 does nothing at all. Any other update is refused, and
``DROPPED`` set, while ``BUSY`` or ``CORE_RESET`` is set. Otherwise it is
accepted: the segment is copied into the held command register, ``DROPPED`` is
cleared, ``BUSY`` is set, and a request level crosses to the core. The core
carries the command out, or refuses it, and raises an acknowledge level with an
executed bit and 64 bits of read data. When the acknowledge arrives the ring
lowers its request, sets ``DROPPED`` if the command was not carried out, and
keeps the read data for the next capture. The read data is zero after any
command other than ``READ`` and after a command dropped in a core reset. An
update that the ring refuses leaves it as it was, and a ring reset clears it.
``BUSY`` clears once the core has lowered its acknowledge in turn, at the fifth
rising edge of ``ring_clk`` after the update, so a capture from the sixth edge
on reads it clear.

.. list-table:: Commands
   :header-rows: 1

   * - Code
     - Name
     - Carried out when
     - Action
   * - 0
     - ``NOP``
     - never sent
     - none
   * - 1
     - ``WRITE``
     - the address is a writable register and the value is legal
     - writes the register
   * - 2
     - ``READ``
     - always
     - returns the register, or zero for an unused address
   * - 3
     - ``TABLE_WRITE``
     - the scaler is disabled and idle, ``BIST_SELECT`` has been clear for at
       least four cycles, and BIST is not running
     - writes word ``address[6:0]`` of table ``address[8:7]`` (0 directional,
       1 horizontal, 2 vertical); table 3 is refused, and address bits 11:9
       are ignored
   * - 4
     - ``COMMIT``
     - always
     - the pending copy moves to the active copy at the next frame start.
       While a frame waits for its ``in_sof`` pixel, that is the frame start
       after it.
   * - 5
     - ``ABORT``
     - always
     - drops the frame in progress and everything in the pipeline and output
       buffer
   * - 6
     - ``BIST_START``
     - the scaler is disabled and idle, ``BIST_SELECT`` has been set for at
       least four cycles, and BIST is not running
     - clears the BIST results and starts a run
   * - 7
     - ``CLEAR_STATUS``
     - always
     - clears the sticky error bits of ``STATUS``
   * - 8 to 15
     -
     - never
     - refused

The scaler is idle when no frame is in progress and the pipeline holds no
window. A frame is in progress from its frame start until its last window has
formed and its last input pixel has left the port register, so the port
register is empty whenever the scaler is idle. Clearing ``ENABLE`` while the
block still waits for the first pixel of a frame, that is when no pixel with
``in_sof`` has been transferred by the edge that carries out the clear, ends
that frame at the next edge. Pixels waiting in the output buffer do not count.
With ``out_ready`` low, the last pixels of a frame move into the output buffer
while it has room, so the scaler goes idle with up to three pixels waiting.

Registers
---------

The configuration registers are written into a pending copy. ``COMMIT`` marks
it, and the sequencer moves the whole pending copy into the active copy at the
next frame start, then clears the mark. A frame therefore runs on one
configuration, however the writes fall across frame starts. ``CONTROL`` is
not copied and acts at once.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Legal values
   * - 0x000
     - ``CONTROL``
     - 0 ``ENABLE``, 1 ``BIST_SELECT``
     - 0
     - see below
   * - 0x001
     - ``STEP_H``
     - 16:0
     - 0x10000
     - 0x04000 to 0x10000
   * - 0x002
     - ``STEP_V``
     - 16:0
     - 0x10000
     - 0x04000 to 0x10000
   * - 0x003
     - ``IN_WIDTH``
     - 12:0
     - 8
     - 8 to 4096
   * - 0x004
     - ``IN_HEIGHT``
     - 12:0
     - 8
     - 8 to 4096
   * - 0x005
     - ``OUT_WIDTH``
     - 12:0
     - 8
     - 1 to 8191
   * - 0x006
     - ``OUT_HEIGHT``
     - 12:0
     - 8
     - 1 to 8191
   * - 0x007
     - ``POLY_SET``
     - 2:0 horizontal set, 6:4 vertical set
     - 0
     - any
   * - 0x008
     - ``FLAT_THRESHOLD``
     - 24:0
     - 0
     - any
   * - 0x009
     - ``OUTPUT_RANGE``
     - 0 ``LIMITED``
     - 0
     - any
   * - 0x011 to 0x019
     - active copy
     - as 0x001 to 0x009
     - as above
     - read only
   * - 0x020
     - ``STATUS``
     - see below
     - 0
     - read only
   * - 0x021
     - ``BIST_STATUS``
     - see below
     - 0
     - read only

Reads of 0x001 to 0x009 return the pending copy. A write of an out-of-range
value to 0x001 to 0x006 is not carried out, leaves the register as it was, and
sets ``VALUE_ERROR``. A refused ``CONTROL`` write sets it too. A write to a
read-only or unused address is refused without setting it. Bits outside a register's
fields (above its width, and bits 3 and 7 of ``POLY_SET``) are ignored on
writes and read as zero.

A ``CONTROL`` write that sets ``ENABLE`` is refused while ``BIST_SELECT`` is
set, was cleared less than four cycles before, or BIST is running. A write that
sets ``BIST_SELECT`` is refused unless the scaler is disabled and idle. A write
that sets both is refused. Clearing ``ENABLE`` is carried out unless the same
write is refused for setting ``BIST_SELECT``, and the frame in progress then
finishes before the block goes idle. Clearing ``BIST_SELECT`` during a BIST
run stops the run at once. ``RUNNING`` clears, ``DONE`` stays clear, and
``FAIL`` and ``CYCLES`` keep what the run had reached.

.. list-table:: STATUS
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``ENABLED``
     - ``CONTROL.ENABLE``
   * - 1
     - ``ACTIVE``
     - a frame is in progress, also while it waits for its ``in_sof`` pixel,
       or the pipeline holds a window
   * - 2
     - ``COMMIT_PENDING``
     - a commit waits for the next frame start
   * - 3
     - ``VALUE_ERROR``
     - sticky, an illegal value was written
   * - 4
     - ``SOF_ERROR``
     - sticky, see the input checks
   * - 5
     - ``EOL_ERROR``
     - sticky, see the input checks
   * - 6
     - ``EOF_ERROR``
     - sticky, see the input checks

.. list-table:: BIST_STATUS
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 17:0
     - ``FAIL``
     - sticky fail bit of each macro, 0 to 14 the line-store banks, 15 the
       directional table, 16 the horizontal and 17 the vertical polyphase table
   * - 24
     - ``DONE``
     - the last run has finished
   * - 25
     - ``RUNNING``
     - a run is in progress
   * - 47:32
     - ``CYCLES``
     - core cycles from the edge that carries out ``BIST_START`` to ``DONE``

Coefficient tables
------------------

The directional table has 128 words at ``{d, dphase}`` (direction in bits 6:4).
Each polyphase table has 128 words at ``{set, phase}`` (set in bits 6:4). The
word formats and the arithmetic are given in the specification. The tables
have no reset value, and a BIST run overwrites them as the specification's
memory BIST section states.

Resets
------

At power-up both ``rst_n`` and ``ring_rst_n`` are asserted. ``ring_clk`` may
start later, and ``ring_rst_n`` must then be asserted while it runs before the
first command. Until then ``ring_so`` and the ring status are undefined, and
the core carries out no command. After power-up, a reset of one domain alone
never needs the other domain to be reset.

``rst_n`` low resets the core: the pipeline, the line-store state, the BIST
controller and its results, ``STATUS``, ``CONTROL`` and both configuration
copies. The configuration must be written and committed again. The coefficient
tables keep their contents, unless the reset stops a BIST run, which leaves
them undefined. ``in_ready`` and ``out_valid`` fall at the second rising edge
of ``clk`` after ``rst_n`` falls, when the reset has passed its synchronizer,
and stay low until the block is enabled again. A transfer before that edge is
taken and then lost in the reset. The core leaves reset two cycles after
``rst_n`` rises. While in reset the core acknowledges every request without
carrying it out, so a command that is outstanding or accepted while the core is
in reset is reported as dropped and is never carried out later, provided
``rst_n`` stays low for at least four cycles of ``clk``, unless the ring
accepted it in the last two cycles of ``clk`` before the core leaves reset.
Such an update can reach the core after the reset, and is then carried out with
``DROPPED`` clear. Once ``CORE_RESET`` shows, the ring refuses updates.

``ring_rst_n`` low resets the ring segment to zero, the ring status and the
request at the third rising edge of ``ring_clk`` after it falls, once it has
passed its two-flop synchronizer, and the ring leaves reset two ``ring_clk``
edges after it rises. The held command register has no reset. The core keeps
running on its configuration. A command that was outstanding is carried out by
the core if its request had reached the core, but its acknowledge is not
reported. The ring accepts an update from its first cycle out of reset unless
the core's acknowledge of such a command is still high, in which case ``BUSY``
shows until it falls. A command completed by the core in the last two cycles
before a core reset may be reported either way. The reset clears the effect of
a register write, while a ``TABLE_WRITE`` reported as carried out keeps its
word written and one reported as dropped writes nothing.

Colliding requests
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - update while a command is outstanding
     - refused, ``DROPPED``
   * - update while ``CORE_RESET`` is set
     - refused, ``DROPPED``
   * - register write and frame start
     - the write goes to the pending copy and the frame runs on the active
       copy
   * - commit and frame start in one cycle
     - the commit waits for the next frame start. A ``COMMIT`` carried out
       before a frame ends moves at the frame start that follows. While
       ``out_ready`` does not stall the pipeline, one carried out from the
       ninth cycle after the frame ends waits for the next frame start, and one
       in between can do either.
   * - table write while enabled, not idle, or with BIST selected or running
     - refused, ``DROPPED``, the table is unchanged
   * - enable while BIST is selected or running
     - refused, ``DROPPED``
   * - BIST start while enabled or not idle
     - refused, ``DROPPED``
   * - abort during a frame
     - the frame, the pipeline and the output buffer are dropped, and the
       block then waits for a pixel with ``in_sof``, as after every frame
       start. A pending commit is kept and moves at the frame start after the
       abort.
   * - ``ENABLE`` cleared around the transfer of a frame's ``in_sof`` pixel
     - ``in_ready`` is low in the cycle after the edge that carries out the
       clear. A frame whose ``in_sof`` pixel was transferred at that edge or
       before runs to its end. Otherwise the frame ends at the next edge, and
       the source keeps the pixel for the next enable.
   * - ``ABORT`` around a pixel transfer
     - ``ABORT`` acts at the edge after the one that carries it out, and
       ``in_ready`` is low in the cycle between, so no pixel is transferred at
       the edge at which it acts. A pixel transferred before that edge belongs
       to the aborted frame and is dropped with it, also one still waiting in
       the port register. If that was the ``in_sof`` pixel, the rest of its
       frame is dropped with ``SOF_ERROR`` as the input checks state.
   * - ``ring_capture``, ``ring_shift`` and ``ring_update`` together
     - the first in that order acts
