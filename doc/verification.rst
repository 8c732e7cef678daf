Verification
============

The top-level testbench ``vp8_inter_tb`` checks ``vp8_inter`` at its ports against the interface chapter and the
reference model's predictions. It replays one case folder of ``tests/cases`` (formats in the reference model chapter,
under Case files) and plays entropy decode, reconstruction, the memory fabric and software around a single instance
``dut``. It was written from the interface chapter, the plan and the design review, and takes only the port list from
the RTL. It uses no DPI, writes no files and makes no hierarchical reference into the design, so the same bench runs on
the RTL and on netlists, in two-state and in four-state simulation. A run ends with the line ``BENCH PASS``, or prints
``BENCH FAIL`` and a reason and stops with ``$fatal``.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Work
   * - ``vp8_inter_tb``
     - Clocks, resets, the case tables, frame bookkeeping, the address and port checks, the watchdog and the runs
   * - ``tb_header_driver``
     - Offers the beats of ``header.hex`` in order on the header port, with gaps where a run asks for them
   * - ``tb_header_parser``
     - Follows the accepted header beats with the interface chapter's parse rules and counts discarded beats,
       macroblocks and windows
   * - ``tb_pred_checker``
     - Drives ``pred_ready`` and compares every prediction beat with ``expect.hex`` (or ``expect2.hex``)
   * - ``tb_axi_memory``
     - AXI4 read slave holding the memory contents of the reference model chapter, with latency, gaps, stalls and
       error responses, and a limit on the beats offered that lets a run hold fills back
   * - ``tb_apb_master``
     - APB3 master for register reads and writes, and for back-to-back reads of two registers in turn
   * - ``tb_pkg``
     - Register map, beat kinds, the pseudo-random generator and the memory byte function

``clk`` runs at ``+period_ns`` (7.8125 ns when not given) and ``apb_clk`` at 20 ns. Both resets are asserted from the
start, and no output is judged until the resets have been held for 20 ``clk`` cycles. The bench's clocked processes
sample the design's outputs at the rising edge and change its inputs with nonblocking assignments at the same edge, and
tasks only hand requests to those processes. Random choices come from a xorshift generator seeded by ``+seed`` (1 when
not given), so every simulator draws the same sequence.

A frame beat opens a frame in the bench's bookkeeping when the header port accepts it. Its expected beats are then
owed, in order, and its reads are allowed until its last expected beat has been received. The memory epochs of a frame
are set from ``frames.hex`` only after every earlier frame has been fully predicted and no read is outstanding, which
is the interface rule that a frame beat follows the writes of its references. Frames without a change of epoch are
sent back to back. Where ``frames.hex`` marks a change of configuration, the bench writes the new BASE values and
CONTROL while the previous frame streams, pauses that frame as the ``commit`` run describes, and offers the next frame
beat only after the CONTROL write. While no transfer is in progress the APB master drives register addresses and
random data with ``apb_psel`` low, which the design must ignore. About one idle ``apb_clk`` cycle in 75 offers a
CONTROL write of 1 in this way, which would start a commit if the design decoded it.

Checks
------

The checks below hold in every run.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - Predictions
     - A beat differs from the next expected beat in ``pred_data`` or ``pred_last``, arrives when none is owed, or
       changes or is withdrawn while ``pred_ready`` is low
   * - Read requests
     - ``arlen``, ``arsize`` or ``arburst`` is not 31, 4 and INCR, the address is not a tile address, or it changes
       or is withdrawn before ``arready``
   * - Read addresses
     - An address lies in no tile of a Y, U or V plane of a slot named by a frame being predicted, under that frame's
       configuration. Tiles wholly beyond a plane's right or bottom edge count as outside it.
   * - Configuration mix
     - One frame reads from the planes of both configurations, or is read under one and predicted under the other
   * - Outstanding reads
     - A fifth read is accepted, or ``m_axi_rready`` is low while a read is outstanding
   * - Cache use
     - A frame beat is accepted while no earlier frame is being predicted and no read is outstanding, and that frame
       reads a tile a second time, before any later frame beat, when it has read 64 distinct tiles or fewer
   * - Core reset
     - ``hdr_ready``, ``pred_valid``, ``m_axi_arvalid`` or ``m_axi_rready`` is high while ``rst_n`` is low or at the
       first edge after its release, or ``hdr_ready`` rises within two ``apb_clk`` periods of the release
   * - APB reset
     - ``apb_pready`` is high while ``apb_rst_n`` is low or at the first edge after its release
   * - Unknown values
     - A handshake output, a prediction beat or a read address is unknown, or ``scan_out`` is not 0, after the core
       has been out of reset for four cycles
   * - Registers at the end
     - MB_COUNT differs from the macroblocks predicted, MISS_COUNT from the bursts accepted, or ERROR_COUNT from the
       bursts answered with an error and the header beats that the bench's parser discarded, all counted since the
       last core reset, or STATUS does not read idle and loaded
   * - Drain
     - A beat or a read arrives in the 500 cycles after the last expected beat
   * - Watchdog
     - No header beat, prediction beat, read request, read beat or APB transfer completes for 20,000 ``clk`` cycles
   * - APB noise
     - The APB master offered no CONTROL write of 1 with ``apb_psel`` low during the run, so the stimulus above was
       missing

The two-``apb_clk`` bound on ``hdr_ready`` follows from the reload, which crosses to the APB domain and back through
two-stage synchronizers before the copy can land. Outstanding bursts are dropped by the memory when ``rst_n`` falls, as
the chip's fabric does (R5).

The cache-use check follows from the 64-tile cache of the plan and the fetcher's replacement order. After the engine
has drained, no entry is pinned, and the frame beat makes every tag unmatchable. A miss takes an unused entry while
one is left, so a tile of the frame is replaced only once the frame has read more than 64 distinct tiles. Reads
after the next frame beat are not counted, because they may belong to either frame.

Two runs check rules of the interface chapter that only cycle timing shows. The ``protocol`` run dates status snapshots.
Its last frames are frame beats without macroblocks, each followed by eight beats of kind 0, and the port takes one a
cycle. ERROR_COUNT counts a beat that the port accepts at edge n from the snapshot at edge n + 3, because the parser,
waiting for a header beat, takes each at edge n + 1. A count therefore fixes the snapshot edge to one edge, or to two
where a frame beat interrupts the discards. A STATUS read between two equal ERROR_COUNT reads belongs to the same
snapshot, because the count rises from one snapshot to the next. Bit 2 of such a read must be 0 when every possible edge
lies 2 to 6 edges after a frame beat and 1 when every one lies outside that span.

The ``throughput`` run ends with the bank probe, on a 5 x 1 bilinear frame whose first two macroblocks point far
beyond the bottom right corner. Every luma row of their windows reads bank 5 alone and every chroma row bank 4, which
the case generator checks with the reference model's bank map. The first macroblock fills the three tiles and is
predicted before the rest of the frame is offered. The second hits on those tiles, and the third misses on three
others. The memory holds the third macroblock's fills after beat 2 of the first burst until the second macroblock's
first prediction beat, and releases beat 3, which writes banks 6 and 7, at a chosen cycle. One pass holds beat 3
throughout, and one pass is made for each cycle from the read request to that prediction beat. Every pass must deliver
the beat at the same number of cycles after the second macroblock beat.

Runs
----

Each run is named by ``+test=NAME`` and reads ``tests/cases/NAME``. Memory latency counts from the AR handshake to the
first R beat. Runs without a stated latency draw it from 8 to 64 cycles.

.. list-table::
   :header-rows: 1
   :widths: 13 55 32

   * - Run
     - Stimulus and run checks
     - Covers
   * - ``workload``
     - Latency 40 cycles, no back-pressure. Prints ``FIGURE mb_cycles`` and ``FIGURE miss_pct``.
     - Throughput against 523 cycles (R9), activity for power
   * - ``split_edges``
     - Split macroblocks with vectors beyond every edge
     - Edge replication, split resolution, window size (R2)
   * - ``frames``
     - Latency 150 cycles, five frames back to back with one change of epoch. Fails unless reads are outstanding at
       one frame boundary at least. Then two frames, each after a change of epoch, that read the 64 tiles of their
       reference twice.
     - R1, design review S1, every cache entry in use
   * - ``bilinear``
     - Versions 1, 2 and 3, unsplit and split
     - Bilinear filters, whole-pixel chroma (R2)
   * - ``axi_stress``
     - Latency 1 to 300 cycles, ``rvalid`` gaps in 20% of cycles, ``arready`` low for 100 to 1000 cycles, an error
       response on 10% of bursts (on one beat or on every beat), ``pred_ready`` low for up to 500 cycles, header gaps
       of up to 30 cycles. A ``pred_ready`` stall ends only in a cycle in which ``pred_valid`` is high, as a sink
       that waits for valid before it raises ready may do, so the run hangs and fails on the watchdog if a beat is
       held back until ready.
     - AXI errors and back-pressure, ERROR_COUNT
   * - ``commit``
     - Latency 100 to 200 cycles. A commit to ``config2.hex`` is written while the frame before it streams. That
       frame then pauses in mid-frame until the engine has drained, and STATUS must still show the commit pending.
       The next frame beat waits for the copy and must read and predict under the new bases.
     - R7, S2
   * - ``core_reset``
     - ``rst_n`` for 16 cycles in frame 1 and in frame 3, each at a moment with a burst outstanding, beats still owed
       and a macroblock or delta beat on offer. Frame 3 follows the commit to ``config2.hex``, so the reload must
       restore it. The rest of the interrupted frame is sent and must be discarded. Fails unless the header port
       offers a beat at the first edge after the release.
     - R5, R6, S3
   * - ``apb_reset``
     - After a plain commit, which also measures the handshake, one commit for each ``apb_clk`` cycle from the
       CONTROL write to two cycles past the handshake's end, each cut by ``apb_rst_n`` for 4 cycles. The next frame
       must read and predict entirely under the old or entirely under the new bases, and every BASE register must
       read 0 after the reset. Then a core reset alone at each of the same offsets, after which the new bases must be
       in force.
     - R6
   * - ``resets``
     - Six resets at random moments in mid-frame (``rst_n`` alone, ``apb_rst_n`` alone, or both a few cycles apart),
       each at its minimum length, then a full pass of frames. After every APB reset an ID read is offered in the
       first cycle after the release and must read 0x56503849, and the bases are written and committed again.
     - Requirements on resets
   * - ``throughput``
     - Latency 40 cycles. Prints ``FIGURE unsplit_cycles`` and ``FIGURE split_cycles``. Then the bank probe at a
       latency of 2 cycles, 64 passes.
     - R2, R9, fill and window read on one bank
   * - ``reload_write``
     - Register map: ID, STATUS, CONTROL read as 0, writes to read-only registers and accesses to unmapped addresses
       answered with ``apb_pslverr`` and changing nothing, BASE bits 8:0 reading 0. A BASE write while a commit
       waits for an open frame must be refused. Then sixteen core resets, each followed by a BASE write 0 to 15
       ``apb_clk`` cycles after the release. At least one must be refused, and a refused write changes nothing.
     - R6, S5
   * - ``protocol``
     - Discarded beats of every kind and a frame cut short by the next frame beat. ERROR_COUNT must count exactly the
       discarded beats. Then 150 frame beats among discarded beats while ERROR_COUNT and STATUS are read in turn.
       Fails unless a snapshot was checked at each offset from 0 to 8 edges after a frame beat.
     - Header parse rules, STATUS bit 2 in mid-traffic

Figures
-------

Every figure is measured at the ports, in ``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
   * - ``mb_cycles``
     - From the acceptance of the first frame beat to the receipt of the last expected beat, divided by every
       macroblock of the run, intra ones included
   * - ``miss_pct``
     - MISS_COUNT as a percentage of the windows fetched, three for each unsplit and 24 for each split inter
       macroblock, because the tile lookups themselves are not visible at the ports
   * - ``unsplit_cycles``, ``split_cycles``
     - From the first to the last macroblock completed in the frame of that kind, divided by the macroblocks
       completed in between, so that the fill and the first misses are left out

Running
-------

``tools/bench.sh`` builds the bench once into ``build/tb`` and runs the twelve runs, or those named after the
simulator, printing one line for each run and a closing count. The ``resets`` run uses ``+seed=1``, and any other seed
can be given by hand. The sign-off configuration runs the same plusargs.

The table gives the results of ``tools/bench.sh`` on the RTL that this chapter was last checked against.

.. list-table::
   :header-rows: 1

   * - Run
     - Two-state
     - Four-state
     - Figures
   * - ``workload``
     - pass
     - pass
     - ``mb_cycles`` 140, ``miss_pct`` 42
   * - ``throughput``
     - pass
     - pass
     - ``unsplit_cycles`` 81, ``split_cycles`` 231
   * - the ten others
     - pass
     - pass
     -

All twelve runs together take about 5.5 seconds in two states and 10 seconds in four states, of which the bank probe
takes about 0.7 seconds in two states.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 in control logic. The table gives the result of a
sign-off run of the bench, coverage and mutant checks alone on commit 2d7dc36, with the RTL frozen at commit 8fd6c70.
The same run measured 99.5% of lines and 98.8% of branches covered.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Proved equivalent
     - Survived
   * - All modules
     - 30 of 30
     - 1
     - 0
   * - Control logic
     - 20 of 20
     - 0
     - 0

Five earlier survivors led to changes of the bench. A commit started without ``apb_psel`` went unseen because the
APB master's idle noise was stuck at zero in Verilator. It is now seeded where the simulator keeps the seed, and a
run fails if the noise never offered a CONTROL write. A pin count that kept rising lost one cache entry, which only
a frame using all 64 entries shows, so the ``frames`` case gained two such frames and the bench the cache-use check.
A prediction beat held back until ``pred_ready`` rose went unseen because every stall ended on a timer, so stalls in
``axi_stress`` now last until ``pred_valid`` is high.

The last two changed only cycle timing, and the interface chapter now states the rules that they break:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Mutant
     - Effect
     - Caught by
   * - ``ref_fetch`` idle with the command queue ignored
     - The engine reads idle in the snapshot taken 3 edges after a lone frame beat, while the beat's marker waits in
       the command queue, and busy on either side
     - ``protocol``, snapshot check
   * - ``ref_geometry`` word 2 of a row marked valid when it is not needed
     - A row that lies in word 1 of its tile row also reads bank 2 or 6, so a fill beat that writes that bank delays
       it by one cycle. The workload run took 41,592 cycles instead of 41,590 with it, with the same predictions,
       reads and registers.
     - ``throughput``, bank probe, in 10 of its 63 release cycles (Verilator, mutant applied to a copy of the RTL)

Not checked
-----------

- Assertions inside units (a window-buffer half never above 256 entries, a hit written within six cycles) are not
  visible at the ports. The bench measures cycles only.
- Cache replacement and pinning are checked through the predictions, the read addresses and the cache-use check
  alone. A tile read twice in a frame that reads more than 64 tiles shows only in ``miss_pct``.
- STATUS bit 2 while macroblocks are in flight. Snapshots are dated only among discarded beats, so the bit is checked
  in mid-traffic around lone frame beats and otherwise at the end of a run, when the engine has drained.
- The delay that a bank conflict causes. The bank probe checks only that fill beats of other banks cause none.
- Scan shift. ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0.
- Metastability. Both clocks are ideal, so crossings are exercised only at their cycle-level outcomes.
- The moment a commit lands within its handshake. Only the configuration that results is checked.
- Input orders that the interface chapter leaves open (a macroblock beat while deltas are due) and frame sizes
  outside its ranges. The cases contain none.
- Throughput at other values of ``LANES`` than the one built.
