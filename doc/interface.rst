Interface
=========

``vp8_inter`` predicts inter macroblocks of VP8 frames. Macroblock headers arrive from entropy decode on a 64-bit
stream, reference pixels are read from memory through an AXI4 read master, and predicted 4x4 blocks leave for
reconstruction on a 128-bit stream. Software sets the reference plane addresses through an APB3 port. This chapter
gives everything that is visible at the ports and registers. The prediction itself follows the VP8 Data Format and
Decoding Guide (section 5 and sections 16 to 18), with the choices stated under `Prediction`_.

Ports
-----

Every input is registered before it is used and every output leaves from a flop. Each valid/ready interface has a
two-entry skid buffer at the port, so no combinational path runs from an input port to an output port.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 128 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low; also the AXI interface reset (ARESETn)
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``hdr_valid``, ``hdr_ready``, ``hdr_data``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - header beats from entropy decode
   * - ``pred_valid``, ``pred_ready``, ``pred_data``, ``pred_last``
     - out, in, out, out
     - 1, 1, 128, 1
     - ``clk``
     - predicted 4x4 blocks to reconstruction
   * - ``m_axi_ar*``
     - out (``arready`` in)
     - ``araddr`` 32, ``arlen`` 8, ``arsize`` 3, ``arburst`` 2
     - ``clk``
     - AXI4 read address channel; ``arlen`` = 31, ``arsize`` = 4 (16 bytes) and ``arburst`` = 1 (INCR) are constant
   * - ``m_axi_r*``
     - in (``rready`` out)
     - ``rdata`` 128, ``rresp`` 2, ``rlast`` 1
     - ``clk``
     - AXI4 read data channel
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - 1, 1, 1, 12, 32
     - ``apb_clk``
     - APB3 request
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``apb_clk``
     - APB3 response
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     -
     - test mode (0 in functional operation), scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - scan chains; ``scan_out`` is 0 while ``scan_en`` is low

The AXI master uses a single ID, so the ID signals are omitted and responses return in order. Up to four reads are
outstanding. ``m_axi_rready`` is high while a read is outstanding and may be high at other times.

Reference frames in memory
--------------------------

Each reference frame occupies one of four frame-buffer slots, each with a Y, a U and a V plane. A plane is stored in
tiles of 32 x 16 pixels, one byte a pixel, 512 bytes a tile, rows of the tile one after another, so one tile is one
burst of 32 beats of 16 bytes (beat b holds pixels 16*(b mod 2) to 16*(b mod 2)+15 of tile row b/2, pixel 0 in bits
7:0). The address of a tile is the plane's base plus (tile row x tiles per row + tile column) x 512, with ceil(W/32)
tiles per row for a plane W pixels wide. The luma plane is 16 x width by 16 x height pixels and each chroma plane 8 x
width by 8 x height (width and height in macroblocks). Pixels outside a plane read as the nearest edge pixel, as the
reference decoder's border extension gives, so the contents of a tile beyond the plane's right or bottom edge are never
used.

A frame beat may be sent only when every reference frame it names is completely written and visible to the AXI port
(reconstructed and loop-filtered). The engine reads a reference tile at any time after the frame beat that names it and
keeps a read tile for the rest of the frame.

Header stream
-------------

A frame is sent as one frame beat, then width x height macroblock beats in raster order, each followed by its
vector-delta beats. Intra macroblocks are sent too, because they feed the vector prediction of their neighbours. Bits
63:62 give the kind of a beat. Unused bits are ignored.

.. list-table:: Frame beat (kind 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - width in macroblocks, 3 to 127
   * - 15:8
     - height in macroblocks, 1 to 127
   * - 17:16
     - version: 0 six-tap filters, 1 and 2 bilinear, 3 bilinear luma and full-pixel chroma
   * - 18
     - clamping type (carried only: every filter pass saturates to 0..255 whatever its value)
   * - 19
     - sign bias of the golden frame
   * - 20
     - sign bias of the altref frame
   * - 22:21
     - slot of the last frame
   * - 24:23
     - slot of the golden frame
   * - 26:25
     - slot of the altref frame

.. list-table:: Macroblock beat (kind 2)
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - 1 inter, 0 intra
   * - 2:1
     - reference frame: 1 last, 2 golden, 3 altref
   * - 5:3
     - mode: 0 NEAREST, 1 NEAR, 2 ZERO, 3 NEW, 4 SPLIT
   * - 7:6
     - split type: 0 16x8 (top and bottom), 1 8x16 (left and right), 2 four 8x8, 3 sixteen 4x4
   * - 9+2k:8+2k
     - mode of partition k (k = 0 to 15): 0 LEFT4x4, 1 ABOVE4x4, 2 ZERO4x4, 3 NEW4x4

.. list-table:: Vector-delta beat (kind 3)
   :header-rows: 1

   * - Bits
     - Field
   * - 59:45
     - first delta, row
   * - 44:30
     - first delta, column
   * - 29:15
     - second delta, row
   * - 14:0
     - second delta, column

Deltas are 15-bit two's complement in quarter pixels, as decoded from the bitstream. A NEW macroblock is followed by one
delta beat, whose second delta is ignored. A SPLIT macroblock is followed by ceil(n/2) delta beats for its n NEW4x4
partitions, in partition order.

A beat that the parser does not expect is discarded and counted in ERROR_COUNT: a delta beat where none is due, a
macroblock beat outside a frame or while deltas are still due, kind 0, an illegal mode or reference of an inter
macroblock. The reference and mode fields of an intra macroblock beat are ignored. A frame beat always starts a new
frame, also in the middle of one. Macroblocks accepted before it are predicted, and a macroblock still waiting for its
deltas is dropped. A frame beat held by a pending commit also ends such a waiting macroblock, so a cut frame cannot
block the commit.

Prediction
----------

Vector prediction, split resolution and chroma vectors follow the guide's sections 5, 16.3, 17 and 18 (near, nearest and
best from the above, left and above-left macroblocks with sign-bias correction and clamping, NEW as best plus delta,
LEFT4x4 and ABOVE4x4 from the neighbouring 4x4 vectors, chroma vectors as the rounded average of each 2x2 group of luma
vectors, full-pixel chroma in version 3). Vectors are kept in 16 bits in 1/8 pixel (luma vectors doubled, as the
guide's section 18.1 describes), and arithmetic on them wraps. The filters are the guide's six-tap and bilinear filters
of section 18.3, applied in two passes, horizontal first, each pass rounded by (sum + 64) >> 7 and saturated to 0..255,
to 16x16 luma and 8x8 chroma blocks of unsplit macroblocks and to 4x4 blocks of split ones.

Prediction stream
-----------------

Each beat carries one 4x4 block, pixel i of its raster order in ``pred_data[8i+7:8i]``. An inter macroblock produces 24
beats in the reference decoder's block order (luma blocks 0 to 15 in raster order, U blocks 16 to 19, V blocks 20 to
23), and ``pred_last`` is high on the 24th. Intra macroblocks produce no beats. Macroblocks leave in the order of their
header beats.

At eight lanes and on cache hits, an unsplit macroblock leaves every 120 cycles or better and a fully split one within
240. At four lanes the figures are 240 and 480. At twelve lanes an unsplit macroblock leaves every 80 cycles or better
and a fully split one within 240, not the 160 that scaling gives, because its 216 window-buffer entries bind. The cycles
of a macroblock are bounded by the larger of its window-buffer entries (68 unsplit, 216 fully split in six-tap mode) and
its filter results divided by the number of lanes, plus the pipeline fill. The budget for 1080p30 at 128 MHz is 523
cycles a macroblock on average.

Registers
---------

APB3, 32-bit registers at byte addresses, zero wait states. ``apb_pready`` is low while ``apb_rst_n`` is asserted.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ID
     - read
     - 0x56503849
   * - 0x004
     - CONTROL
     - write
     - bit 0: write 1 to commit the BASE registers to the core (ignored while a commit is pending); reads 0
   * - 0x008
     - STATUS
     - read
     - bit 0 commit pending (a commit or a reload), bit 1 reload pending, bit 2 engine idle, bit 3 configuration
       loaded (bits 2 and 3 from the latest status snapshot, see `Status snapshots`_); bits 31:4 read 0
   * - 0x010 + 4 x (3 x slot + plane)
     - BASE
     - read, write
     - base address of a plane (slot 0 to 3; plane Y 0, U 1, V 2), bits 31:9; bits 8:0 read 0
   * - 0x040
     - MB_COUNT
     - read
     - inter macroblocks whose last beat has entered the prediction port's two-entry buffer, at most one more than
       those whose last beat has been accepted (status snapshot)
   * - 0x044
     - MISS_COUNT
     - read
     - tiles missed in the cache
   * - 0x048
     - ERROR_COUNT
     - read
     - bits 15:0 AXI bursts with an error response or with an ``m_axi_rlast`` that disagrees with the burst length,
       bits 31:16 header beats discarded

Any other address, and a write to a read-only register, completes with ``apb_pslverr`` and changes nothing. A BASE
write while a commit or reload is pending completes with ``apb_pslverr`` and changes nothing. Counters wrap.

Configuration commit
--------------------

BASE writes land in shadow registers in the APB domain. A CONTROL write starts a commit: a four-phase request and
acknowledge handshake to the core, which copies the shadow registers into its own configuration. The copy lands only
between frames: before the first frame after a reset, or once every macroblock of the current frame has been accepted
and every prediction of it has left the block. While a commit is pending, the next frame beat is held at the header
port, so new bases apply exactly from the first frame beat that the parser takes once the request has reached the core,
at the third or fourth ``clk`` edge after the ``apb_clk`` edge that decodes the CONTROL write. That can be a frame beat
that the port accepted before the CONTROL write and still holds. Macroblocks of the current frame keep flowing while the
commit waits. The commit completes (STATUS bit 0 falls) a few cycles of each clock after the copy lands. Status and
counters return through a second four-phase handshake that repeats continuously.

Status snapshots
----------------

STATUS bits 2 and 3 and the three counters come from a snapshot that the core takes at one ``clk`` edge, called the
snapshot edge below. A snapshot shows the state and the counts of the cycle before its edge. Snapshots follow each other
continuously, about every 17 ``clk`` cycles at the nominal clocks, and each register read returns fields of a single
snapshot.

The engine is idle when no header beat that it has taken from the port is still being worked on, no read is
outstanding and no prediction beat is waiting at the port. A beat waits in the port register from the edge that
accepts it until the parser takes it, at least one cycle, and does not count there. While a pending commit holds a
frame beat there, the engine therefore reads idle once the previous frame has left, although that beat and at most one
beat behind it have been accepted. A macroblock that waits for its delta beats is still being worked on. Note that idle
is not the same as between frames, because the engine is also idle inside a frame while it waits for the next
macroblock beat. For a beat that the port accepts at edge n and the parser takes at edge n + 1, and a snapshot taken at
edge s, the following rules hold exactly. A beat that waits longer in the port register is counted as many cycles
later.

.. list-table::
   :header-rows: 1

   * - Beat
     - Snapshot
   * - Frame beat accepted while the engine is idle, followed by no beat other than discarded ones for six cycles
     - Bit 2 reads 0 for s from n + 2 to n + 6 and 1 for s = n + 1 and s = n + 7. The beat's work passes five
       stages, one cycle each.
   * - Discarded beat
     - Bit 2 is not changed by it. ERROR_COUNT bits 31:16 include it for s = n + 3 and later.

Resets
------

Each reset is asserted asynchronously and released synchronously to its clock. No port accepts a transfer while the
logic behind it is in reset: ``hdr_ready``, ``pred_valid``, ``m_axi_arvalid`` and ``m_axi_rready`` are low during a
core reset, and ``apb_pready`` is low during an APB reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - Every core register returns to its reset value, including the core's copy of the configuration. Data in flight
       is lost, including a partly sent macroblock. After the reset the core requests a reload of the shadow registers
       and holds ``hdr_ready`` low until the copy has landed. It then discards header beats until the next frame beat,
       so reconstruction must abandon the interrupted frame and restart at the next one. The chip resets the fabric's
       AXI port with ``rst_n``, so reads issued before the reset never return.
   * - ``apb_rst_n`` alone
     - 4 ``apb_clk`` cycles
     - The shadow registers return to 0 and a pending commit is cancelled. The core's configuration is kept. A copy
       that an APB reset cuts is either completed before the reset reached the core or discarded, so the core holds
       the old or the new configuration, never a mix.
   * - both
     - each its own
     - Both domains reset. After the core reset ends the core requests a reload and copies whatever the shadow
       registers hold then (0 after an APB reset), so software writes the bases and commits before the first frame.

The 16-cycle length of ``rst_n`` covers the fabric port's reset, which the chip drives from the same signal. The APB
length covers the two-stage reset synchronizer and the synchronizers of the handshakes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Cache fill and window read on one bank in one cycle
     - The fill is written in that cycle and the read is issued in a later cycle, unchanged. A fill beat that writes
       neither of a row's banks does not delay it (see `Cache banks`_).
   * - Commit and frame beat
     - A frame beat that the parser has not taken when the request reaches the core waits until the copy has landed
       and then uses the new configuration (see `Configuration commit`_).
   * - Commit while a frame is open
     - The copy waits until the frame's last macroblock has left. The next frame beat waits for the copy.
   * - Reload after a core reset and a BASE write
     - The reload counts as a pending commit in the APB domain from the cycle the APB side sees the synchronized
       reload request (at most about 85 ns after ``rst_n`` rises), so a later write is refused with ``apb_pslverr``
       until the copy has landed. A write completed before that point is taken by the reload's copy.
   * - Core reset and APB reset together
     - As in the table above; the copy after the core reset takes the shadow registers' values after the APB reset.
   * - Frame beat while the previous frame's windows are still queued
     - Tiles of the new frame are looked up afresh. Queued windows of the older frame keep their tiles and parameters.

Cache banks
-----------

The cache holds each tile in eight banks. Word x of row r of a tile (pixels 8x to 8x + 7) lies in bank x + 4 (r mod 2),
so beat b of a fill writes the banks of words 2 (b mod 2) and 2 (b mod 2) + 1 of tile row b / 2, for example banks 6
and 7 for beat 3. Reference pixels are read in windows, one for each 16 x 16 luma and 8 x 8 chroma block of an unsplit
macroblock and one for each 4 x 4 block of a split one. For a block of N pixels at (x, y) moved by a vector whose whole
part is (dx, dy), the window is N + 5 pixels square from (x + dx - 2, y + dy - 2) in six-tap mode and N + 1 pixels
square from (x + dx, y + dy) in bilinear mode. Each row of a window reads only the banks of the words that hold its
pixels after edge replication. Every row of a window that lies wholly beyond the right and bottom edges of a plane thus
reads the one bank of the plane's last pixel, which is bank 5 for a luma plane of odd width in macroblocks.

A fill beat that writes neither bank of a row does not delay that row, so a macroblock whose tiles are all in the cache
leaves at the same cycles whenever such fill beats arrive.
