Reference fetcher
=================

``ref_fetch`` turns the predictor's block commands into windows for the assembler. For each window it finds the tiles
that the window's pixels fall in, resolves each tile to an entry of the 64-tile cache, pins those entries until the
assembler has read them, and fills missing tiles through the AXI read master. Tags, pin counts and all queues are
held in flops. The module's ports are fixed by ``vp8_inter`` (instance ``u_ref_fetch``) and its types by ``vp8_pkg``.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Module
     - Holds
     - Work
   * - Command queue
     - ``ref_cmd_queue``
     - 4 commands
     - accepts ``blk_cmd_t`` while not full, so the predictor runs ahead
   * - Corners
     - ``ref_geometry``
     - 1 command
     - unclamped first and last pixel of the window, plane size, tiles per row; latches a frame marker's size and
       version
   * - Clamp
     - ``ref_geometry``
     - 1 command
     - limits the origin, finds the first and last tile row and column
   * - Lookup
     - ``ref_lookup``
     - 1 window or marker
     - one tile row a cycle: tag compare, hit select, victim choice, pin update
   * - Window queue
     - ``ref_win_queue``
     - 8 windows
     - presents the oldest window to the assembler
   * - Miss queue
     - ``ref_miss_queue``
     - 8 fills
     - entry and tile of each allocated miss
   * - Tile, address
     - ``ref_reader``
     - 1 each
     - plane base and tile number, then ``ar_addr``
   * - Fill
     - ``ref_reader``
     - 1 beat
     - one fill write for each read beat

With no stall, a command accepted at clock edge n enters the lookup register at edge n+3, is looked up in the
following cycle and is at the head of the window queue after edge n+4. The lookup cycle is cycle 1 of the six-cycle
hit path in the plan, and the head in the next cycle is what lets the assembler issue the window's first row in
cycle 2.

Window geometry
---------------

N is 16, 8 or 4 from ``size``. The plane of the block is W by H pixels (luma 16 x width by 16 x height, chroma
8 x width by 8 x height, width and height in macroblocks), with max_x = W - 1 and max_y = H - 1. The vector is in
1/8 pixel of that plane.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Six-tap (version 0)
     - Bilinear (versions 1 to 3)
   * - Window rows and columns
     - N + 5
     - N + 1
   * - ``x0`` before the limit
     - x + (mv_x >>> 3) - 2
     - x + (mv_x >>> 3)
   * - ``frac_x``
     - mv_x & 7
     - mv_x & 7

``y0`` and ``frac_y`` follow likewise. ``x0`` is then limited to [-32, max_x] and ``y0`` to [-32, max_y], which
changes no pixel because every pixel of a window at or beyond either limit reads the same edge pixel. The tile
columns are clamp(x0) >> 5 to clamp(x0 + columns - 1) >> 5 and the tile rows clamp(y0) >> 4 to
clamp(y0 + rows - 1) >> 4, where clamp limits to the plane. A window spans one or two tile columns and one to three
tile rows. ``win`` carries the first tile row and column, ``tile_rows`` as a count from 1 to 3 and ``tile_cols`` as
0 for one column and 1 for two.

The clamp stage also forms three fields that the assembler uses for its bank addresses: ``y_clamped`` is
clamp(y0) bits 5:0, ``word_base`` is (clamp(x0) >> 3) mod 4, and bit x of ``word_valid`` is set when bank column x
holds one of the words from clamp(x0) >> 3 to clamp(x0 + columns - 1) >> 3. They travel with the window through the
lookup and the window queue unchanged.

The corner stage adds the whole-pixel vector to the block position and forms both corners of each axis from that
sum. The clamp stage compares the corners with the limits. Neither stage lies on the lookup path.

Tag table
---------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - tag
     - 17
     - slot, plane, tile row (7 bits), tile column (6 bits)
   * - valid
     - 1
     - the tag can match a lookup
   * - pins
     - 4
     - windows in the window queue that use the entry, 0 to 8
   * - ready
     - 1
     - all 32 beats of the entry's fill have been written (``entry_ready``)

Lookup and replacement
----------------------

A window is looked up one tile row a cycle. Both tile columns of the row are compared with all 64 tags in that
cycle, and the hit is selected by a one-hot encode. A hit on an entry whose fill has not finished is a hit, and the
assembler waits for ``entry_ready``.

On a miss an unpinned entry is allocated: its tag is written, valid is set, ready is cleared and a fill is queued.
Victims are taken from the table as it stood at the start of the cycle, in this order of preference:

#. unpinned entries that are not valid, from entry 0 upwards;
#. unpinned valid entries from the round-robin pointer up to entry 63;
#. unpinned valid entries from entry 0 up to the pointer.

The first and second entries in this order (victims a and b) come from one prefix network, so they are always distinct.
Two misses in one tile row take a (first tile column) and b (second). A single miss takes a, unless the other column of
the row hits a, in which case it takes b. After any miss the pointer moves to the entry above a.

Every entry that a tile row resolves, hit or miss, has its pin count incremented. The window queue holds eight
windows of at most six tiles, so at most 48 entries are pinned and at least 16 are free, and two victims always
exist. The RTL asserts this, and also that a released entry is pinned, that no pin count passes 8 and that every
fill ends on a pinned entry.

The lookup stalls a window's first tile row while the window queue is full, and any tile row while the miss queue
has room for fewer than two fills.

Window queue
------------

The queue is a shift register of eight windows, slot 0 being the head, so ``win_valid``, ``win`` and
``win_rows_resolved`` come straight from flops. A window takes its slot in the cycle its first tile row is looked
up. Its entries are written as each tile row resolves, and ``win_rows_resolved[t]`` is set with tile row t. Entries
of unused rows and of an unused second column read 0.

``win_pop`` removes the head and decrements the pin count of each entry the head uses (rows below ``tile_rows``,
columns up to ``tile_cols``). The assembler pops a window only after issuing its last row, so the head is then fully
resolved (asserted).

Misses and reads
----------------

The tile stage takes one fill at a time from the miss queue. It selects the plane base from ``cfg_base`` at index
3 x slot + plane and adds the column to the row offset, which the lookup stage formed as tile row x tiles per row.
The address stage adds the two, giving

  ``ar_addr`` = {``cfg_base[3 x slot + plane]``, 9'b0} + (tile row x ceil(W/32) + tile column) x 512.

One read is issued per fill, and at most four are outstanding. ``r_ready`` is high exactly while a read is
outstanding. Responses return in order. Beat b of a burst (0 to 31) carries row b >> 1 of the tile, pixels
16 x (b & 1) to 16 x (b & 1) + 15, pixel 0 in bits 7:0. Each beat leaves the next cycle as one registered fill
write (``fill_valid``, ``fill_entry``, ``fill_beat`` = b, ``fill_data``), which the assembler always accepts. The
entry's ready bit is set at the clock edge that ends the cycle of the beat-31 fill write, so ``entry_ready`` rises
one cycle after that write.

The beat count ends a burst. ``ev_axi_error`` pulses once, with the burst's last beat, when any beat of the burst
had ``r_resp`` other than OKAY or an ``r_last`` that disagrees with the count. The data is written in either case.
``ev_tile_miss`` pulses as each fill leaves the miss queue, so once for each allocated miss.

Frame markers
-------------

A frame marker latches width, height and version as it enters the corner stage. Every command behind it is
computed with the new frame and every command ahead of it with the old one. When the marker reaches the lookup
stage it clears every valid bit in one cycle and is then dropped. Pins, ready bits, data and fills in flight are
untouched, so windows of the older frame still in the queue keep their entries, and those entries become the first
victims once they are released.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both tile columns of a row miss
     - they take the two distinct victims a and b
   * - One column misses and the other hits victim a
     - the miss takes victim b
   * - A tile is looked up in the cycle after it was allocated
     - hit, because the tag was written at the allocation edge; the window waits for ready
   * - Lookup increments and ``win_pop`` decrements one entry in one cycle
     - the pin count is unchanged
   * - An entry is released in the cycle a victim is chosen
     - it becomes a candidate from the next cycle
   * - A frame marker while fills of the older frame are in flight
     - the fills finish and set ready, and the older windows read them; the tags no longer match
   * - A tile of the new frame that an older entry still holds
     - miss and a new read
   * - A fill ends
     - its entry is pinned, so no allocation can take it while it fills
   * - Core reset with reads outstanding
     - all control state returns to reset; the fabric port is reset too and returns none of the reads

Reset and clock gating
----------------------

``rst_n`` resets every control flop: queue pointers and counts, valid bits, pin counts, ready bits, the pointer,
``ar_valid``, ``r_ready`` and ``fill_valid``, which are therefore low during reset. Queue contents, tags, addresses
and fill data have no reset. ``idle`` is high when the command queue, the geometry stages, the lookup stage, the
window queue and the miss queue are empty and no read or fill write is in flight.

Data registers sit behind ``clock_gate`` instances, 96 in all, whose test enable is ``scan_en``: one for each command
queue slot, tag entry, window queue slot, miss queue slot and outstanding read, and one each for the frame, corner,
clamp, lookup, tile, address and fill registers.

Verification
------------

The unit testbench (``tests/unit/ref_fetch``) drives block commands, plays the assembler and an AXI memory, and
checks every window against a reference model written from the rules above. The run script is
``tools/unit/ref_fetch.sh``, and the testbench runs in the four-state simulator and in Verilator. Its checks are:
every window field; that the tiles of a window cover all its clamped pixels and no more; that every entry of a
window holds exactly the tile it needs when the window is popped after a random delay; that ready rises only after
all 32 beats of the latest fill; the fill write of every beat; ``r_ready`` against the outstanding count; at most
four reads; that every pin count is 0 when idle; and one ``ev_tile_miss`` for each read.

.. list-table::
   :header-rows: 1

   * - Test
     - Case
   * - ``hits``
     - repeated hits into an empty queue: the window is at the head one cycle after its lookup with its entries
       ready, four edges after its command is accepted, and no read is repeated
   * - ``invalidate``
     - the same tiles before and after a frame marker are read once in each frame
   * - ``frames``
     - back-to-back markers whose version and slot map differ, fully split macroblocks, reads in flight at each
       marker
   * - ``outstanding``
     - long read latency: four reads outstanding and never five
   * - ``errors``
     - error responses and wrong ``r_last`` on 40% of bursts: one ``ev_axi_error`` per such burst, data intact
   * - ``evict``
     - a slow assembler keeps most entries pinned while the working set exceeds the cache
   * - ``replace``
     - a working set just above 64 tiles with no assembler delay, so most victims are valid entries
   * - ``conflict``
     - the cache filled in a known order, then a single miss whose victim a is hit by the other column
   * - ``edges``
     - origins on and beside the limits and the plane edges in both filter modes and all block sizes
   * - ``reset``
     - core reset with three or more reads outstanding, then a new frame
   * - ``random``
     - six frames of random size, version, slots, split macroblocks and vectors, including 127 x 127 macroblocks

All eleven tests pass with seeds 1 to 3 in both simulators (66 runs). Each check was also run against a copy of the
RTL with a fault that it targets (the hit entry taken as victim, no invalidation at a marker, pins ignored, pins not
released, ready one beat early, ``r_last`` not checked, five reads, a wrong origin, limit or base index, the head one
cycle late, ``r_ready`` one cycle late) and failed.

Synthesis of the unit alone at the slow corner (1.08 V, 125 C) with a 7.8125 ns clock gives about 20,750 cells,
3,752 of them flops, and 0.344 mm2 of cell area, of which flops take 53%. These figures come before placement and
are estimates. The latest path is the lookup loop (pin counts and valid bits through the compare, victim choice and
pin update). Synthesis meets the clock on its layout estimate and trades the spare time for area. The same RTL
synthesized against a 5 ns clock meets that estimate too, for 4% more area. The fetcher's region in the first
floorplan (640 x 360 um) holds less than this cell area.
