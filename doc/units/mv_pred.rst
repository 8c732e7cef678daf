Motion-vector predictor
=======================

``mv_pred`` parses the header stream, predicts the motion vectors of every inter macroblock from its above, left and
above-left neighbours, resolves split macroblocks down to 4x4 blocks, derives the chroma vectors and sends one block
command (``blk_cmd_t``) for each prediction block to the reference fetcher. It contains the candidate pipeline
(``mv_candidates``), the command sequencer (``mv_commands``) and the column store, three 256x64 SRAMs that hold the
bottom edge of the previous macroblock row. The unit is about 4,900 cells, 1,616 of them flops, and all but 39
control flops sit behind clock gates.

The vector rules follow the VP8 Data Format and Decoding Guide. Where its prose and its reference decoder (section 20)
differ, the unit follows the reference decoder, as the engine's reference model does.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``hdr_valid``, ``hdr_ready``, ``hdr_data[63:0]``
     - in, out, in
     - header beats from the port's skid buffer
   * - ``cfg_loaded``
     - in
     - the core's configuration has landed, and no beat is accepted before it
   * - ``cfg_hold``
     - in
     - a commit is pending, and a frame beat is held at the input
   * - ``frame_open``
     - out
     - a frame is in progress
   * - ``frame_waiting``
     - out
     - a frame beat is held at the input by ``cfg_hold``
   * - ``blk_valid``, ``blk_ready``, ``blk``
     - out, in, out
     - frame markers and block commands
   * - ``ev_hdr_error``
     - out
     - one-cycle pulse for each discarded beat
   * - ``idle``
     - out
     - no macroblock in progress or waiting for its delta beats, and no command in the output register
   * - ``scan_en``, ``test_mode``
     - in
     - clock-gate test enable, SRAM disable

Header parsing
--------------

Beats are accepted only while the parser waits for a macroblock beat or for a delta beat. A macroblock in progress
(prediction, split walk, commands and column-store update) holds ``hdr_ready`` low. A frame beat is also held while
``cfg_hold`` is high, and while the output register still holds a command, because the frame marker is loaded into it
at acceptance.

An accepted frame beat sets the frame size, version, sign biases and slot map, sends a frame marker, restarts the
position at macroblock (0, 0) and raises ``frame_open``. A frame beat is accepted in the middle of a frame too, and a
macroblock waiting for deltas is then dropped without commands. The parser leaves the delta wait as soon as a frame
beat reaches the input, even while ``cfg_hold`` holds it. Otherwise a commit that waits for an idle engine would wait
for deltas that never come.

Every other beat that is accepted but cannot be used is discarded and pulses ``ev_hdr_error`` in the next cycle.

.. list-table::
   :header-rows: 1

   * - Beat
     - Discarded when
   * - kind 0
     - always
   * - macroblock
     - no frame is open (after reset, or after the frame's last macroblock), deltas of the previous macroblock are
       still due, or it is inter with reference 0 or mode 5 to 7
   * - delta
     - no delta is due

``frame_open`` falls when the vectors of the frame's last macroblock are resolved. That is 4 cycles after its
macroblock beat when it needs no deltas, 1 cycle after the delta beat of a NEW macroblock, and at the end of the walk
of a split macroblock, at most 16 cycles after its last delta beat. After a core reset ``frame_open`` is low, so the
rest of an interrupted frame is discarded beat by beat until the next frame beat.

Neighbour context
-----------------

The predictor needs three neighbours of macroblock (x, y):

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Kept in
     - Outside the frame when
   * - above (x, y - 1)
     - ``above_vec``, ``above_ref``, read from column x of the store after the previous macroblock
     - y = 0
   * - left (x - 1, y)
     - ``left_vec``, ``left_ref``, written when the previous macroblock ends
     - x = 0
   * - above-left (x - 1, y - 1)
     - ``corner_vec``, ``corner_ref``, the previous above entry, copied when the next above entry is read
     - x = 0 or y = 0

Each neighbour carries a reference code (0 intra, 1 last, 2 golden, 3 altref) and the vectors of its four 4x4 blocks
on the shared edge, the bottom row for above and the right column for left. An intra macroblock stores code 0 and
zero vectors. A neighbour outside the frame is treated as intra by masking its code with the edge flags, so row 0
never uses the store, whose entries then still hold the previous frame.

Prediction
----------

Vector units
   Deltas arrive in quarter pixels. Every vector inside the unit is doubled to 1/8 pixel, as the guide describes for
   stored luma vectors (section 18.1), and all sums and negations wrap to 16 bits. A luma command carries the vector
   as held, a chroma command the chroma vector, both in 1/8 pixel of the block's plane.

Near, nearest and best
   The census of section 16.3 is applied to above, left and above-left with weights 2, 2 and 1. An intra or outside
   neighbour adds nothing. An inter neighbour with a zero vector adds its weight to the zero count. A nonzero vector
   is negated when the sign bias of its reference differs from that of the current reference (last has none), then
   adds its weight to the previous entry if it equals that entry, and starts a new entry otherwise. Near and nearest
   are swapped when near weighs more, and best is nearest when nearest weighs at least the zero count, else zero.
   The guide also adds 1 to the first entry when a third entry equals it. With three entries the weights are 2, 2 and
   1 and the zero count is 0, so that step changes only the mode probabilities, which entropy decode uses, and never
   a vector. The unit leaves it out and keeps two entries.

Clamping
   Nearest, near and best are clamped as ``vp8_clamp_mv`` in section 16.3 does, to one macroblock beyond the frame.
   For macroblock (x, y) of a frame w by h macroblocks the limits in 1/8 pixel are -128 (x + 1) and 128 (w - x) for
   the column and -128 (y + 1) and 128 (h - y) for the row. The unit clamps the three corrected neighbour vectors
   before selection, which gives the same result because zero lies within every limit.

NEW
   The vector is the clamped best plus the doubled delta. The prose of section 18.1 clamps it again, and the reference
   decoder does not. The unit follows the reference decoder and sends the vector unclamped. The two readings give
   different pixels only for a fractional vector that lies a few pixels past the clamping limit, where the filter
   taps still reach pixels inside the frame.

Split macroblocks
   The split type selects a layout of section 16.4: 16x8 (blocks 0 to 7, 8 to 15), 8x16 (columns 0 and 1, 2 and 3),
   four 8x8 quarters, or sixteen 4x4 blocks. Each partition's mode is resolved at its first block in raster order and
   copied to the rest. LEFT4x4 and ABOVE4x4 take the vector of the block to the left of or above that first block,
   inside the macroblock or on the neighbour's shared edge, without sign-bias correction or clamping. The vector is
   zero when the neighbour is intra or outside the frame. ZERO4x4 gives zero and NEW4x4 the clamped best plus the
   next delta, in partition order. The macroblock's own vector, which later macroblocks use in their census, is that
   of block 15, as in the reference decoder.

Chroma vectors
   Each chroma block takes the luma blocks of its 8x8 quarter (0, 1, 4, 5 for the first, then 2, 3, 6, 7, then 8, 9,
   12, 13, then 10, 11, 14, 15). A component is their sum s divided by 8 and rounded half away from zero (section
   18.1). The unit forms it as (s + 4) >> 3 for s of 0 or more and (s + 3) >> 3 otherwise, with an arithmetic shift.
   An unsplit macroblock uses four times its vector as s, which halves it. In version 3 the low three bits are
   cleared, giving whole-pixel chroma.

Pipeline
--------

The blocks of a split macroblock are resolved in raster order, one a cycle, into a 16-entry shift register
(``history``). The block before is always entry 0 and the block above entry 3, and a block that does not start its
partition copies the vector of one of them: the block before in 16x8 layouts and at odd positions, otherwise the
block above. The walk stops at a NEW4x4 partition when no delta is left and resumes one cycle after the next delta
beat. No command is sent before all of a macroblock's deltas are in, so a frame beat that cuts a macroblock short
never leaves a partial macroblock downstream.

.. list-table:: Unsplit macroblock without deltas, from the cycle in which its beat is accepted
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - beat accepted
   * - 1
     - sign-bias correction and clamp limits
   * - 2
     - equality of the corrected vectors, clamping
   * - 3
     - weighted list, swap and best
   * - 4
     - macroblock vector selected
   * - 5 to 7
     - luma, U and V commands loaded into the output register
   * - 8, 9
     - column-store write and read of the next column
   * - 10
     - next macroblock beat can be accepted, and the above entry is captured

A NEW macroblock adds the wait for its delta beat and one cycle. A split macroblock takes 16 cycles of walk and 24
commands, about 46 cycles when no delta is awaited and the fetcher takes a command every cycle. The commands leave at
one a cycle once the vectors are known. The chroma sums are gathered while the luma commands leave, and the rounding
is done as each chroma command is loaded.

Block commands
--------------

.. list-table::
   :header-rows: 1

   * - Command
     - ``plane``
     - ``index``
     - ``size``
     - ``x``, ``y``
     - ``mv_x``, ``mv_y``
   * - unsplit luma
     - Y
     - 0
     - 16
     - 16 x, 16 y
     - the macroblock vector
   * - unsplit chroma
     - U, V
     - 16, 20
     - 8
     - 8 x, 8 y
     - chroma vector
   * - split luma block k
     - Y
     - k
     - 4
     - 16 x + 4 (k mod 4), 16 y + 4 (k / 4)
     - vector of block k
   * - split chroma block j
     - U, V
     - 16 + j, 20 + j
     - 4
     - 8 x + 4 (j mod 2), 8 y + 4 (j / 2)
     - chroma vector of quarter j

``slot`` is the frame-buffer slot of the macroblock's reference and ``mb_last`` marks the last V command. A frame
marker has ``is_frame`` set and ``frame`` holding the new width, height and version, and every block field is zero.
``frame`` follows the current frame in block commands too.

Column store
------------

One entry of 192 bits is kept for each macroblock column, at the address of the column. Vectors are packed with the
column component in bits 15:0 and the row component in bits 31:16.

.. list-table::
   :header-rows: 1

   * - Instance (below ``u_mv_pred``)
     - Bits 63:32
     - Bits 31:0
   * - ``g_column[0].u_sram/g_256.u_macro``
     - bottom block 13
     - bottom block 12
   * - ``g_column[1].u_sram/g_256.u_macro``
     - bottom block 15
     - bottom block 14
   * - ``g_column[2].u_sram/g_256.u_macro``
     - zero
     - reference code in bits 1:0, zero above

The macroblock vector is that of block 15, so it is not stored apart. No mode is stored, because the only rule that
reads a neighbour's mode counts split neighbours for the mode probabilities. After a macroblock's commands the unit
writes its entry in one cycle and reads the next column's entry in the next, so the single port never sees a read
and a write together.

Verification
------------

The unit testbench (``tests/unit/mv_pred``) drives the unit alone with random frames and compares every command with
its own model of the rules above, written from the guide. It runs in the simulator four-state and in Verilator with
random register start values (``tools/unit/mv_pred.sh``). Each run covers every mode, split type and partition mode,
every neighbour kind (outside, intra, same and opposite sign bias) at each position with all four sign-bias pairs and
all nine reference pairs, clamping at each edge, version 3 chroma, NEW vectors that wrap, back-to-back macroblocks,
frame beats held by a commit, every discard reason, frame beats in mid-frame and during deltas, core resets in
mid-frame and frames of 127 x 2 and 3 x 127 macroblocks. It also checks ``frame_open``, ``frame_waiting``, ``idle``
and ``ev_hdr_error`` every cycle, the latency of unsplit macroblocks (8 cycles from beat to last command, limit 20)
and that split commands leave without gaps. Each of 21 single faults put into copies of the RTL (selection, clamp,
sign bias, rounding, chroma sums, edge masks, deltas, hold, error pulse, frame_open) made it fail.

Synthesis of the unit alone at 7.8125 ns with the slow library gave 4,929 cells, 1,616 of them flops, 13 clock gates
and the three SRAMs. By the synthesis estimate of the layout the clock is met with 0.12 ns to spare. A timing report
with ideal clocks and 0.23 ns of setup uncertainty shows -0.32 ns on the chroma sum adder, because synthesis builds
small adders when its estimate, which counts the later arrival of gated clocks, shows slack. Synthesized for 7.0 ns,
the same RTL meets that period in the ideal-clock report, which leaves about 0.8 ns at 7.8125 ns. None of these
figures comes from a placed design.
