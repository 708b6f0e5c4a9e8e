Design review
=============

The plan was reviewed against the block's requirements before design work
began, with concrete cases worked through it. A second review of the plan added
the cases S1 to S4, and the first whole sign-off run added R21, a change after
the RTL freeze. The review of that change, the port register on the pixel
inputs, added C1 to C4. The review of the clock tree, scan order and clock
gating plan for the second release added K1 to K6, and the review of the
output range of release 1.2 added E1 to E6. Each row gives the failing case, its severity, the fix
now in the specification or the reason for none, and the test or run that
covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A 4,096-pixel line at a vertical ratio above 1 needs six resident rows,
       4,098 words at six pixels a word, and the pool holds 3,840.
     - serious
     - Rows are packed as a bit stream, 32 pixels in five words, one 640-word
       slot per row and six slots at every ratio. The specification states the
       departure from six pixels a word.
     - ``wide`` (4,096 pixels, ratio 1.25 both ways)
   * - R2
     - The last input row of a frame is never known to be last, so the bottom
       output lines wait for the next frame, or for ever.
     - serious
     - Rows and frames are counted against ``IN_WIDTH`` and ``IN_HEIGHT``, the
       bottom lines start when the last row ends, and ``ABORT`` drops a partial
       frame.
     - every run ends the stream after its last frame and checks every output
       pixel; ``ring`` aborts a frame
   * - R3
     - A late input pixel stalls the whole pipeline, so formed windows wait and
       an input gap puts pixels beyond the latency limit.
     - serious
     - Every stage after the window carries a valid bit, a window that cannot
       form is a bubble, and only ``out_ready`` stalls the pipeline.
     - ``stalls`` (random ``in_valid`` gaps, latency measured)
   * - R4
     - The live pixel that completes a window waited for its packed word, so
       latency was long and varied with its place in the word.
     - serious
     - The live row enters the window straight from the input register, and
       the packer only feeds the write.
     - ``FIGURE window_latency_cycles`` in every run
   * - R5
     - At ratio 3 the step rounds to 0x5555 and a 1280x720 input gave
       3841x2161.
     - serious
     - ``OUT_WIDTH`` and ``OUT_HEIGHT`` registers, lines and frames end by count,
       exact position products.
     - ``ratios`` (ratio 3 and 1.5, exact sizes)
   * - R6
     - A core reset alone after a ring command misaligned the toggles, so the
       command was replayed or the ring stayed busy. A ring reset alone ran an
       all-zero command.
     - serious
     - A return-to-zero handshake replaces the toggles, the core acknowledges
       without executing while in reset, and command 0 is never sent.
     - ``reset_core``, ``reset_ring`` (command in flight, update in the first
       cycle after each reset)
   * - R7
     - A ring update landing in the core's frame-start cycle tore the step.
     - serious
     - Writes go to a pending copy through the handshake, and the active copy
       changes only at a frame start after ``COMMIT`` (see S1).
     - ``frames``
   * - R8
     - A synchronous reset cannot clear registers behind a closed clock gate,
       so old pixels left after a reset during an ``out_ready`` stall.
     - serious
     - Every clock gate on resettable registers opens while its domain's reset
       is asserted.
     - ``reset_core`` with ``out_ready`` low
   * - R9
     - The macros' clock energy plus the specified macro power gave about 4 to
       5% of drop against 3%.
     - serious
     - Each macro clock is gated on access, the drop is judged with feed points
       under bump pads at a 50 um pitch, and the M8 and M9 mesh is denser over
       the macro rows.
     - sign-off ``ir`` with the workload. ``signoff-1`` read 3.28% on VDD and
       4.79% on VSS. The M6 pairs at 5 um with an M8 strap over each closed it
       in ``signoff-2`` at 2.17% on VDD and 2.06% on VSS.
   * - R10
     - The stated macro rows did not fit the core.
     - serious
     - Rows restated at about 180 um with halos, the 128x64 macros in one column
       east of the south row, core at least 200 um wide.
     - floorplan check in CI and the first placement
   * - R11
     - At ratio 4 the last pixel of a line completed 16 windows at once, and the
       last of them left after 37 cycles.
     - minor
     - A window completes no earlier than one cycle after the window before it,
       so shared and border windows complete at the input rate.
     - ``ratios`` (ratio 4)
   * - R12
     - The BIST select was held by case analysis in both modes, so its paths
       were never timed.
     - minor
     - Four-cycle wait after a select change, a four-cycle multicycle in
       ``func`` backed by an assertion, case analysis only in ``bist``.
     - RTL assertion in the BIST controller, sign-off timing in both modes in
       ``signoff-1``
   * - R13
     - In ``shift`` the ring pins have no clock.
     - minor
     - Test mode puts the ring registers on ``clk``, so in ``shift`` the ring
       controls are timed as inputs on ``clk``. Holding them idle by case
       analysis instead would hold a clock-gate enable at 0 and leave the
       held command registers without a clock in the timer.
     - early sign-off of ``shift`` (constrained), sign-off timing in ``shift``
       in ``signoff-1``
   * - R14
     - Up to three pixels were taken after ``rst_n`` fell, one while the
       internal reset was asserted.
     - minor
     - ``in_ready`` and ``out_valid`` are gated by the synchronized reset, and
       the interface specification states the edge at which they close.
     - ``reset_core``
   * - R15
     - A step of 0 or above 0x10000 hung the block.
     - minor
     - Illegal steps and sizes are refused with ``VALUE_ERROR``.
     - ``ring``
   * - R16
     - A one-time bit flip is rewritten by the first march element, and the
       kit's model ORs writes, so every bank failed.
     - minor
     - The project's own macro models with a stuck-at fault hook.
     - ``bist``, ``bist_fault`` (stuck-at 0 and stuck-at 1)
   * - R17
     - 60 ps of early macro clock at the slow corner is about 34 ps at the fast
       corner, short of 58 ps of hold.
     - minor
     - The early branch is set to at least 70 ps at the fast corner, with room
       for hold buffers in the channels.
     - the clock report on the final layout and sign-off hold at the fast
       corner. ``signoff-1`` measured 52.7 ps. The tree stage's 100 ps target
       on placement estimates and clock nets on M4 to M7 closed it in
       ``signoff-2`` at a least lead of 101.3 ps, with every macro input
       meeting hold.
   * - R18
     - Macro read data was lost when a stall dropped ``ce_in`` in the cycle
       after a read.
     - minor
     - Macro clocks are gated on access so the read data holds, and the
       vertical coefficients are held in registers.
     - ``stalls`` (``out_ready`` toggling every cycle)
   * - R19
     - The first rows of a frame overwrote row 0 while it was still in use.
     - minor
     - Row ``k`` is stored in slot ``k mod 6``, the slot of the row that the
       line no longer needs.
     - every run checks the first lines of each frame
   * - R20
     - Input cannot run ahead, so a slow steady source halves the output rate
       at ratio 2.
     - minor
     - None. The interface notes state the source's obligation.
     - none
   * - R21
     - ``in_sof`` and ``in_valid`` reached the sequencer's pop decision, and
       through a buffer tree the 768 data enables of the window unpacker, in
       the cycle in which they arrived, 400 ps into it. The first sign-off run
       missed setup by 1.1 ps at four unpacker endpoints, and global route by
       34.1 ps at 415.
     - serious
     - A port register takes every pixel input and the transfer, so the pop
       decision and the pixel it takes come from registers. ``in_ready`` is set
       a cycle ahead by the pop rule worked for the next cycle with the next
       stall enable, and is still gated by the synchronized reset. The latency
       grows from 24 to 25 cycles.
     - every bench run (latency, line rate, and an RTL assertion that no pixel
       in the port register is overwritten), in particular ``stalls`` and
       ``reset_core``, and the sign-off slack check on the next routed layout
   * - C1
     - The integration notes still gave 24 cycles from the completing input
       pixel to the output, so a chroma path aligned to them meets every luma
       pixel one cycle early, at every ratio.
     - serious
     - The integration notes give 25 cycles and state that the chroma path
       moves by one cycle against the frozen RTL.
     - the exact latency check of every bench run
   * - C2
     - ``in_ready`` for the cycle after an ``ENABLE`` clear or an ``ABORT`` was
       set before the command was known. An ``in_sof`` pixel transferred at the
       edge at which ``ABORT`` acts was lost with the port register, and the
       rest of its frame dropped with ``SOF_ERROR``. After an ``ENABLE`` clear
       the source saw ``in_ready`` high for a cycle against the rule that a
       frame still waiting for ``in_sof`` ends at once.
     - serious
     - The core decodes an ``ENABLE`` clear or ``ABORT`` from its held
       command in the cycle before the edge that carries it out, and
       ``in_ready`` is low in the cycle after that edge. A frame whose ``in_sof`` pixel was transferred
       at or before the edge of the clear runs to its end, and otherwise ends
       at the next edge. A
       pixel transferred before ``ABORT`` acts is dropped with the frame. The
       table of colliding requests gives both.
     - ``ring`` with an ``ENABLE`` clear and an ``ABORT`` placed from two
       cycles before to two after the transfer of the ``in_sof`` pixel,
       ``in_valid`` held high, checking ``in_ready``, the transfers, the output
       frames and ``STATUS``
   * - C3
     - The specification let a frame end once its last pixel was in the port
       register and called the scaler idle with windows alone, so a next frame
       could check an old pixel waiting behind a stall and set ``SOF_ERROR``
       on a well-formed stream.
     - minor
     - A frame ends only after its last pixel has left the port register, so
       the port register is empty while the scaler is idle. The RTL already
       ended a frame this way.
     - ``frames`` with ``OUT_HEIGHT`` cropped to 3 of 8 rows, the last output
       row waiting with ``out_ready`` low and the last input pixel offered 0
       to 11 cycles late, ``STATUS`` checked clear
   * - C4
     - Two sentences on ``in_ready`` could not be checked. At most one pixel
       that no window has used fails at every line start, and a port register
       free in the following cycle is never true of a cycle that takes a
       pixel.
     - minor
     - ``in_ready`` is stated per cycle, high in cycle ``n`` when the step
       decided in cycle ``n + 1`` needs a live pixel and the port register is
       empty or its pixel leaves at edge ``n + 1``, so at most one pixel waits
       in the port register.
     - the RTL assertion that no pixel in the port register is overwritten
   * - S1
     - The step and the width are separate registers, so a frame start between
       their writes ran a frame on a new step and an old width.
     - serious
     - ``COMMIT`` moves the whole pending copy at the next frame start, and
       writes alone never reach the active copy.
     - ``frames`` (writes spread across frame starts)
   * - S2
     - A four-bit directional phase in sixteenths of a pixel cannot hold the
       offset across a diagonal edge, and wraps.
     - serious
     - Each direction's range of offsets over the centre cell is scaled to 0 to
       15, and the tap table is given for each direction and half.
     - every run compares against the reference model, which follows the
       specification's formula
   * - S3
     - A table write or an enable arriving while BIST owns the macros was lost
       or let pixels into the line store.
     - serious
     - Table writes and enable are refused while BIST is selected or running
       and for four cycles after the select clears.
     - ``ring``
   * - S4
     - A ring command accepted just before the core-in-reset flag crossed was
       lost but reported as complete.
     - serious
     - The acknowledge carries an executed bit, and the core acknowledges
       without executing while in reset, so the ring reports the command as
       dropped.
     - ``reset_core``
   * - K1
     - The macro lead cannot reach 70 ps at FF while the flops' mean arrival
       stays within 400 ps at SS. The tree builder's macro branch reaches the
       latest macro at about 215 ps at FF, and a 400 ps mean at SS is about
       240 ps at FF. A delay buffer before the register tree gains about 10 ps of lead
       for about 16 ps of mean.
     - serious
     - The lead is the specification's requirement and the mean a goal, so the
       mean yields and stays open with its figure. Three hand-built macro
       branches were measured against the tree builder's and none was faster.
     - tree stage trials (``tree-2``), and the clock report on the final
       layout of release 1.1 (``signoff-5``), least lead 78.1 ps at FF and
       mean 488.3 ps at SS
   * - K2
     - The 70 ps lead stands for the macro input hold of 50 ps plus 8 ps of
       uncertainty, but leaves out the launching flop's clock-to-output, which
       helps, and the derate on the unshared clock paths, which hurts.
     - minor
     - None to the lead, which is the specification's. Hold at every macro
       input is judged by sign-off at both corners with derate, and the
       specification now states both terms.
     - sign-off hold at FF and SS on the macro inputs
   * - K3
     - Stitching again along the tree could end a chain on a ring register or
       a synchronizer's first stage, or enter the ring run twice.
     - serious
     - The ring registers stay one run, placed where their first register falls
       in the new order. A cut inside the run moves the run to the next chain,
       and a cut on a first stage moves back by a flop. The stage stops if a
       chain would enter the ring run twice.
     - floorplan and scan check on the final layout, and scan shift through
       every chain
   * - K4
     - A link between two leaves sees the difference of their arrivals, up to
       the spread, and needs up to four hold buffers at FF.
     - minor
     - Links within a leaf take a hold margin of 8 ps and links between leaves
       20 ps. The new order leaves about one link in fifteen between leaves.
     - hold buffer count on the final layout, 3,795 in release 1.1
       (``signoff-5``)
   * - K5
     - The power target is met through idle cycles. Holding the filter
       registers saves power only in the 60% of the workload that loads
       registers and tables over the ring, and nothing while pixels stream at
       one a cycle.
     - minor
     - The target stays on the sign-off command's workload, as the
       specification states it. The run records give the gates' openings in
       and out of the streaming window.
     - sign-off ``power`` and ``make clock-gate-activity``
   * - K6
     - The six filter gates opened on ``advance`` alone, which is high while
       the output buffer has room, so 6,387 registers took every clock edge of
       the workload with no pixel in flight.
     - minor
     - The gates open on ``advance`` only while the window's valid bit or a
       valid bit of the filter is set. Every filter register is read under its
       valid bit, so the ports see no difference.
     - every bench run against the reference model, and
       ``make clock-gate-activity``
   * - E1
     - A slow source pauses before the last input pixel of a frame, the
       filters drain, and the last window forms. The plan's drain condition
       began at the gradient unit, so a frame start with a commit pending could
       move ``LIMITED``, ``POLY_SET`` and ``FLAT_THRESHOLD`` while that window
       was still in the window register.
     - serious
     - The wait runs from the window register to the output port's stage
       register. The sequencer's idle condition already includes the window
       register's valid bit, so the specification's wording changed and the
       RTL did not.
     - ``range`` bench run of release 1.2, commit across a frame end
   * - E2
     - The limit adds gate levels between the blend's result register and the
       output port's stage register, and the plan gave no budget for that path
       at SS.
     - minor
     - The specification states that the path is a plain register transfer in
       release 1.1 and that the limit adds about six levels. The ECO's timing
       repair holds it to the setup margin.
     - setup at SS in the ECO's sign-off run (not yet run)
   * - E3
     - A full rebuild for release 1.2 can move the worst path by the spread
       between runs of one flow, about 2.5 ps, and take the release below its
       setup margin with no change on that path.
     - serious
     - Release 1.2 is an ECO on the database of release 1.1, whose placement
       and clock tree it keeps.
     - the ECO's sign-off run with its frozen check (not yet run)
   * - E4
     - An ``ABORT`` with a commit pending. The table of colliding requests did
       not say whether the commit survives the abort.
     - minor
     - The table states that the commit is kept and moves at the frame start
       after the abort.
     - ``range`` bench run of release 1.2
   * - E5
     - Software has no identification register to tell release 1.1 from 1.2,
       and a probe that writes 1 to 0x009 with a commit pending leaves every
       later frame limited.
     - minor
     - The integration notes give a probe that writes 0 and reads the ring
       status, and warn against writing 1.
     - ``range`` bench run of release 1.2 (0x009 read back), and the 1.1 RTL
       refusing the write in the same run
   * - E6
     - The sentence that a frame's pixels leave under the setting active at
       its frame start could be read as the value before that frame start's
       own move.
     - minor
     - The interface specification says the setting that the frame's own
       frame start makes active.
     - ``range`` bench run of release 1.2, first pixel after the change
