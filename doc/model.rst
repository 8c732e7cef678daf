Reference model
===============

The reference model predicts exactly what ``vp8_inter`` must send on its prediction stream. It reads the header beats
of the interface chapter, resolves every macroblock's vectors, fetches reference pixels from a model of memory and
filters them into 4x4 blocks. It is written in Python 3 with the standard library only, from the VP8 Data Format and
Decoding Guide and the interface chapter, and not from the RTL. The test-case generator drives it to write the case
folders that the top-level testbench replays.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/engine.py``
     - Beat formats, the header parser with its discard rules, frame state, the order of output blocks and the
       window of a block
   * - ``model/vectors.py``
     - Near, nearest and best, clamping, split resolution and chroma vectors
   * - ``model/interp.py``
     - Six-tap and bilinear tap sets and the two-pass 4x4 filter
   * - ``model/memory.py``
     - Memory contents, tile addressing, edge replication and the cache banks of pixels, fill beats and window rows
   * - ``tests/gen_cases.py``
     - Builds every case folder in ``tests/cases`` from fixed seeds
   * - ``tests/model_selftest.py``
     - Hand-worked checks of the model's rules

Rules
-----

The guide gives most rules twice, in its prose and in the reference decoder source of its section 20. Where the two
differ, the model follows the reference decoder. Every such point is listed under `Prose and reference decoder`_.

Vector units
   Vectors are held as (row, column) pairs in 1/8 pixel. Luma vectors are doubled from the quarter-pixel deltas of
   the header stream, so they are always even (guide, section 18.1). Every sum and negation of a vector wraps to 16
   bits, as the interface chapter requires.

Near, nearest and best
   The above, left and above-left macroblocks are visited in that order with weights 2, 2 and 1 (guide, section 16.3,
   and ``find_near_mvs`` in section 20). An intra neighbour, and every position outside the frame, is skipped. An
   inter neighbour with a zero vector adds its weight to the zero count. A nonzero vector is negated when the sign
   bias of its reference differs from that of the current macroblock's reference (the last frame's bias is always 0).
   It then starts a new entry unless it equals the entry found just before it, in which case it adds its weight to
   that entry. When three entries exist and the third equals the first, the first gains 1. Nearest and near are
   swapped when near weighs more. Best is nearest when nearest weighs at least as much as the zero count, and zero
   otherwise.

Clamping
   Nearest, near and best are clamped so that the block lies at most one macroblock beyond the frame (guide, section
   16.3, ``vp8_clamp_mv``). For the macroblock in column c and row r of a frame w by h macroblocks the limits in 1/8
   pixel are -128 (c + 1) and 128 (w - c) for the column, and -128 (r + 1) and 128 (h - r) for the row. A NEW vector
   is the clamped best plus the doubled delta, and it is not clamped again.

Split macroblocks
   The split type selects one of the four partition layouts of section 16.4 (16x8, 8x16, four 8x8, sixteen 4x4). Each
   partition's mode applies to all of its blocks and is resolved at its first block in raster order. LEFT4x4 takes the
   vector of the block to its left and ABOVE4x4 the one above it, from the same macroblock where that block lies in
   it. In the neighbouring macroblock that block is one of its sixteen vectors if it is split, its macroblock vector
   if it is not, and zero if it is intra or outside the frame. These vectors are used without sign-bias correction or
   clamping. ZERO4x4 gives zero, and NEW4x4 gives the clamped best plus the next delta in partition order. A split
   macroblock shows the vector of its block 15 to later macroblocks' near and nearest search (``decode_mvs``).

Chroma vectors
   Each chroma block takes the four luma vectors of its 8x8 quarter (blocks 0, 1, 4, 5 for chroma block 0, then 2, 3,
   6, 7, then 8, 9, 12, 13, then 10, 11, 14, 15). A component is the sum s of the four, divided by 8 and rounded half
   away from zero: (s + 4) / 8 for s of 0 or more, and -((4 - s) / 8) for negative s, with division that truncates
   (guide, section 18.1). Note that a negative sum of -4 therefore gives -1 and not 0. An unsplit macroblock halves its
   vector, rounding away from zero, which gives the same result for its even components. In version 3 both components
   are then rounded down to a multiple of 8 (``x & ~7``), which makes chroma whole-pixel.

Filters
   Versions 1, 2 and 3 use the bilinear taps and version 0 the six-tap taps, both in the six-tap form of section 18.3.
   Luma and chroma use the same set, because the reference decoder selects bilinear for every nonzero version. The
   block origin is the block's position plus the vector shifted right by 3 (rounding down), and the fraction is the
   vector's low 3 bits. The first pass filters nine rows, from two above the block to three below it, horizontally.
   The second pass filters those rows vertically. Each output of each pass is (sum + 64) >> 7 saturated to 0..255. A
   zero fraction gives the tap set (0, 0, 128, 0, 0, 0), so a whole-pixel vector copies the reference block.

Edges
   A pixel outside a plane reads as the nearest pixel inside it, on a plane of 16 w by 16 h luma or 8 w by 8 h chroma
   pixels. This matches the reference decoder's ``build_mc_border`` for any vector.

Output
   An inter macroblock gives 24 blocks in the order luma 0 to 15 in raster order, U 16 to 19, V 20 to 23, each as 16
   pixels in raster order, and the last of them carries ``pred_last``. An intra macroblock gives none.

Cache banks
   The model maps a pixel to its cache bank, a fill beat to the two banks that it writes and a block to its window, as
   the interface chapter's section Cache banks states. Predictions do not depend on them. The case generator uses
   them to check which banks the rows of the bank-probe frame read.

Header parser
   The model takes beats as the interface chapter describes. A frame beat always starts a new frame. A macroblock beat
   outside a frame, a delta beat where none is due, a beat of kind 0 and an inter macroblock beat with reference 0 or
   mode 5 to 7 are discarded and counted. The model never sends a macroblock beat while deltas are still due, because
   the interface chapter gives no outcome for it.

Prose and reference decoder
---------------------------

.. list-table::
   :header-rows: 1

   * - Point
     - Guide prose
     - Reference decoder, followed by the model
   * - Border around the frame (section 16.3)
     - A border of macroblocks with zero vectors
     - Border entries are intra, so they add nothing to the zero count
   * - NEW vector (section 18.1)
     - Clamped again after the delta is added
     - Not clamped again
   * - Version 3 (sections 9.1 and 18.3)
     - Reconstruction filter "none"
     - Bilinear filters, and whole-pixel chroma vectors
   * - Chroma of an unsplit macroblock (section 18.1)
     - Average of four equal luma vectors
     - Halving with rounding away from zero, equal for even luma components

Memory contents
---------------

The testbench's memory returns the byte at address A as bits 31:24 of (A x 0x9E3779B1 + E x 0x85EBCA6B) mod 2^32.
E is the epoch of the slot that A lies in, and slot s holds the addresses whose bits 31:28 equal s + 1. Pixel (x, y) of
a plane lies at its base plus (y / 16 x ceil(W / 32) + x / 32) x 512 + (y mod 16) x 32 + x mod 32. The model reads each
frame's planes with the epochs in force for that frame.

Case files
----------

Every case folder holds the files below. Each file begins with one ``//`` comment line, which ``$readmemh`` skips.
Indices count beats from 0 and leave out the comment line.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
   * - ``header.hex``
     - One header beat, 16 hex digits
   * - ``expect.hex``
     - One prediction beat, 33 hex digits: ``pred_last``, then ``pred_data`` with pixel 0 in the lowest byte
   * - ``config.hex``
     - The 12 BASE registers in register order, 8 hex digits each
   * - ``config2.hex``
     - The second configuration, in ``commit``, ``core_reset`` and ``apb_reset``
   * - ``expect2.hex``
     - In ``apb_reset`` only, the same beats as ``expect.hex`` predicted with ``config2.hex``
   * - ``frames.hex``
     - One frame: index of its frame beat, index of its first expected beat, number of expected beats, and the
       epochs of slots 0 to 3. In ``commit`` and ``core_reset`` an eighth word follows, 1 where ``config2.hex`` is in
       force.

The two configurations of a case use disjoint address ranges in every slot, so the testbench can tell from an AXI
address which one is in force. ``tests/cases/README.rst`` is also generated and lists the size of each case.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Case
     - Stimulus
     - Covers
   * - ``workload``
     - Three 11 x 9 six-tap frames, each with 20 intra, 20 split (all four types) and 59 unsplit macroblocks spread
       evenly over NEAREST, NEAR, ZERO and NEW, references mostly the last frame, slot map rotating
     - Throughput against 523 cycles, miss rate, activity for power (R9)
   * - ``split_edges``
     - Three 4 x 3 six-tap frames of split macroblocks of every type, half of them fully split, with vectors up to
       40 pixels past each edge and up to 3900 pixels beyond, and one vector that wraps
     - Edge replication, split resolution at frame edges, window size (R2)
   * - ``frames``
     - Five 3 x 2 frames of versions 0, 1, 2, 3 and 0 with different slot maps, the last macroblock of each fully
       split. The epoch of slot 0 changes before frame 4, which frame 3 does not name and frame 2 read. Then two
       10 x 8 six-tap frames of NEW macroblocks on the last frame, each after a change of the epoch of slot 1. Each
       half of such a frame points one macroblock into every one of the 40 luma tiles, and its chroma windows
       cover all 24 chroma tiles, so the frame reads 64 tiles, as many as the cache holds, and then every one of
       them again.
     - Frame boundaries with queued windows and misses outstanding (R1), use of every cache entry
   * - ``bilinear``
     - Three 4 x 3 frames of versions 1, 2 and 3, half unsplit and half split, with vectors at every quarter-pixel
       position, so that chroma vectors also fall on odd eighths
     - Bilinear filters and whole-pixel chroma (R2)
   * - ``axi_stress``
     - Three 4 x 3 six-tap frames with vectors up to 40 pixels long into all three references, so that windows
       spread over many tiles
     - AXI errors, long latency and back-pressure
   * - ``commit``
     - Four 4 x 3 frames, the last two with ``config2.hex``
     - Commit while frames stream (R7)
   * - ``core_reset``
     - Six 4 x 3 frames, the last three with ``config2.hex``
     - Core reset alone before and after a commit (R5, R6)
   * - ``apb_reset``
     - Sixteen 3 x 2 frames, predicted with both configurations
     - APB reset in each cycle of a commit (R6)
   * - ``resets``
     - Eight 4 x 2 frames
     - Both resets, alone and together
   * - ``throughput``
     - Two 8 x 6 six-tap frames referring to the last frame only, with vectors within 6 pixels. The first has only
       unsplit macroblocks, the second only fully split ones. Then the bank-probe frame, 5 x 1 and bilinear: two NEW
       macroblocks far beyond the bottom right corner, whose window rows each read bank 5 or bank 4 alone, a ZERO
       macroblock and two intra ones.
     - Cycles per unsplit and fully split macroblock (R2, R9), fills that must not delay rows of other banks
   * - ``reload_write``
     - Two 3 x 2 frames
     - BASE write during a reload, register access rules (R6)
   * - ``protocol``
     - Three 3 x 2 frames with 10 discarded beats (a macroblock beat before any frame, kind 0 beats, delta beats
       where none is due, modes 5 and 7, reference 0, a macroblock and a delta beat after a complete frame), ignored
       second deltas holding nonzero values, and frame 1 cut after 3 macroblocks by the next frame beat. Then 150
       frames of 3 x 1 that hold only their frame beat, each followed by eight beats of kind 0.
     - Parser discard rules and ERROR_COUNT, status snapshots in mid-traffic

Running
-------

``python3 tests/gen_cases.py`` rewrites every case folder, byte for byte the same from run to run. It checks that
every delta fits in 15 bits, that the parser discarded exactly the beats the protocol case meant it to, and that
every window row of the bank-probe macroblocks reads one bank that beat 3 of a fill does not write.
``python3 tests/model_selftest.py`` runs the hand-worked checks: six-tap and bilinear values worked from the tap
tables, saturation of the first pass, edge replication on each side, the clamp limits at the first and last
macroblocks, the weights, merge and swap of near and nearest, a sign-bias flip, split sources, chroma rounding of
negative sums, whole-pixel chroma, vector wrap, memory bytes, beat formats, the bank map and window sizes.
