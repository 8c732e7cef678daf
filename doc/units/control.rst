Control
=======

Control is split between the two clock domains. ``apb_regs`` runs on ``apb_clk`` and contains the APB3 slave, the
twelve shadow BASE registers and the APB side of two four-phase handshakes. ``cfg_sync`` runs on ``clk`` and contains
the core's copy of the configuration (``cfg_base``), the commit sequencer, the event counters and the core side of the
handshakes. The register map and the reset lengths are given in the Interface chapter (sections Registers and Resets).
This chapter describes how the two modules implement them.

Registers
---------

The slave decodes a transfer at the clock edge that ends its setup phase. At that edge it registers ``prdata`` and
``pslverr``, and a write that is not refused updates its register. The access phase that follows completes with
``pready`` high, so every transfer takes two cycles. ``pready`` is a flop that is low in reset and high from the first
``apb_clk`` edge after the reset is released. A transfer whose setup phase falls while the APB domain is still in reset
therefore sees ``pready`` low in its access phase, that is wait states, and then correct data: any transfer that the
master still holds at the first ``apb_clk`` edge out of reset is decoded at that edge, takes effect there and completes
one cycle later. A write that was decoded before the reset and is not held is cleared with the shadow registers.

.. list-table::
   :header-rows: 1

   * - Register
     - Read
     - Write
   * - ID
     - 0x56503849
     - refused
   * - CONTROL
     - 0
     - bit 0 set raises ``commit_req`` unless a commit is pending; other bits are ignored
   * - STATUS
     - bit 0 ``commit_req``, the synchronized ``commit_ack`` or the synchronized ``reload_req`` high; bit 1 the
       synchronized ``reload_req``; bits 2 and 3 from the snapshot
     - refused
   * - BASE
     - bits 31:9 of the shadow register, bits 8:0 zero
     - bits 31:9 stored, refused while STATUS bit 0 is set
   * - MB_COUNT, MISS_COUNT, ERROR_COUNT
     - snapshot
     - refused

Byte addresses that are not a multiple of four are refused like any other unmapped address. A refused read returns 0.
A refused write changes nothing and starts no commit.

Commit
------

A commit moves the twelve shadow registers into ``cfg_base`` as one copy. The sequence below starts at the ``apb_clk``
edge that decodes the CONTROL write. Synchronizer delays are given as edges of the receiving clock, counting the first
edge after the level changes. A level is seen after two edges, or three when the first stage goes metastable and
resolves to the old value.

.. list-table::
   :header-rows: 1

   * - Step
     - Domain
     - Event
   * - 1
     - APB
     - ``commit_req`` rises. BASE writes are refused from the next transfer on.
   * - 2
     - core
     - The synchronized request is seen after 2 or 3 ``clk`` edges. At the next edge the sequencer leaves idle and
       ``cfg_hold`` rises, so the predictor holds the next frame beat.
   * - 3
     - core
     - At the first edge with ``copy_allowed`` high, ``shadow_base`` is sampled into the holding register.
   * - 4
     - core
     - The request and ``copy_allowed`` must stay high at each of the next three edges. At the third, the holding
       register is copied to ``cfg_base``, ``commit_ack`` rises and ``cfg_hold`` falls. If the request falls, the sample
       is discarded and the sequencer returns to idle. If ``copy_allowed`` falls, the sequencer waits for it again and
       takes a new sample.
   * - 5
     - APB
     - The synchronized acknowledge is seen after 2 or 3 ``apb_clk`` edges, and ``commit_req`` falls at the next edge.
   * - 6
     - core
     - The falling request is seen after 2 or 3 ``clk`` edges, and ``commit_ack`` falls at the next edge.
   * - 7
     - APB
     - The falling acknowledge is seen after 2 or 3 ``apb_clk`` edges. STATUS bit 0 clears and BASE writes are
       accepted again.

With ``copy_allowed`` high throughout, the copy lands 7 or 8 ``clk`` edges after ``commit_req`` rises (at most 62.5
ns), and STATUS bit 0 clears at most 235 ns after the edge that decodes the CONTROL write. The shadow registers cannot change while the
request is high, because writes are refused, so only an APB reset can disturb a sample. It clears ``commit_req`` at the
same moment as the shadow registers. If the reset reaches the shadow registers before or during the sample edge, the
falling request has passed the synchronizer before the third edge after the sample, and the copy is dropped. The
three-edge check relies on the ``shadow_base`` to holding-register paths arriving within one ``clk`` period, the bound
that the constraints set on every crossing path.

Reload
------

While ``rst_n`` is asserted every control flop of the core is reset: ``cfg_base`` is 0, ``cfg_loaded``, ``commit_ack``
and ``reload_req`` are low. At the first ``clk`` edge out of reset ``reload_req`` rises, and it stays high until a copy
lands. ``cfg_loaded`` stays low for the same time, which holds ``hdr_ready`` low. The APB side treats the synchronized
``reload_req`` as a pending commit. It refuses BASE writes, sets STATUS bits 0 and 1, and raises ``commit_req`` unless
the request is already high or the acknowledge of an earlier commit is still being seen. From there the commit runs as
above. ``copy_allowed`` is high after a reset, because the engine is empty. The copy drops ``reload_req`` and raises
``cfg_loaded`` at the same edge as ``commit_ack``. ``cfg_hold`` is high while ``reload_req`` is high.

BASE writes are accepted during the core reset and until the synchronized ``reload_req`` reaches the APB side, up to
two ``clk`` edges for the reset synchronizer, one more for ``reload_req`` and three ``apb_clk`` edges. Such a write
lands before ``commit_req`` rises, so the reload copies it.

Status
------

The APB side requests a snapshot whenever it sees the acknowledge low (``stat_req`` is the inverse of the synchronized
``stat_ack``, one edge later). ``cfg_sync`` captures the four counters, ``engine_idle`` and ``cfg_loaded`` into
``stat_data`` at the edge where it first sees the synchronized request, and raises ``stat_ack`` at the same edge. The
APB side captures ``stat_data`` into its read registers at the edge where it first sees the synchronized acknowledge,
and drops the request at that edge. ``stat_data`` changes only when ``stat_ack`` rises, and that happens only after the
APB side has seen ``stat_ack`` low, so the captured value is stable. Snapshots follow each other at most 223 ns apart,
and a value read is at most 303 ns old.

The counters count pulses of ``ev_mb_out`` and ``ev_tile_miss`` in 32 bits and of ``ev_axi_error`` and
``ev_hdr_error`` in 16 bits, and wrap. A core reset clears them. ``stat_data`` and the holding register have no reset,
so a core reset never changes ``stat_data`` while the APB side may be capturing it.

Resets
------

Each domain resets through its own ``reset_sync``, which asserts at once and releases two edges after the reset pin
rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect on control
   * - ``rst_n`` alone
     - ``cfg_base`` becomes 0, the counters clear and ``commit_ack``, ``stat_ack`` and ``reload_req`` fall. A commit in
       progress is lost in the core, but ``commit_req`` stays high in the APB domain and is served after the reset.
       The reload then restores the shadow registers' values. The last snapshot stays readable until the next one.
   * - ``apb_rst_n`` alone
     - The shadow registers, the read registers and ``prdata`` become 0, and ``commit_req``, ``stat_req`` and
       ``pready`` fall. ``cfg_base`` keeps either the old configuration or, if the copy had already passed its check,
       the new one. STATUS bits 2 and 3 and the counters read 0 until the first snapshot after the reset.
   * - both
     - As each alone. The reload after the core reset copies what the shadow registers hold when it is served, which
       is 0 unless BASE was written after the APB reset ended.

The minimum lengths follow from one rule: a reset must last until the other domain has seen the levels that the reset
dropped, so that an acknowledge from before the reset is never taken as the answer to a request after it. Both clocks
must run during a reset.

* ``rst_n`` drops ``commit_ack``, ``stat_ack`` and ``reload_req``. The APB side sees a falling level after at most
  three ``apb_clk`` edges, which is at most 60 ns. Control therefore needs ``rst_n`` low for 60 ns, or 8 ``clk``
  cycles (62.5 ns). The Interface chapter sets 16 cycles, which also covers the fabric's AXI port.
* ``apb_rst_n`` drops ``commit_req`` and ``stat_req``. The core sees a falling level after at most three ``clk`` edges
  and drops its acknowledge at the fourth, at most 31.25 ns after the reset starts. Control therefore needs
  ``apb_rst_n`` low for 2 ``apb_clk`` cycles (40 ns). The Interface chapter sets 4 cycles.

An APB reset also lowers ``commit_req`` for at least two ``apb_clk`` cycles beyond its own length, because the reset
synchronizer holds the slave two edges longer and the request can rise again only at a later edge. The core always
sees that drop, so a check in progress is always cancelled.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
     - Receiving flops
   * - ``commit_req``
     - APB, core
     - two-flop synchronizer
     - ``u_cfg_sync.u_commit_req_sync``
   * - ``stat_req``
     - APB, core
     - two-flop synchronizer
     - ``u_cfg_sync.u_stat_req_sync``
   * - ``commit_ack``
     - core, APB
     - two-flop synchronizer
     - ``u_apb_regs.u_commit_ack_sync``
   * - ``reload_req``
     - core, APB
     - two-flop synchronizer
     - ``u_apb_regs.u_reload_sync``
   * - ``stat_ack``
     - core, APB
     - two-flop synchronizer
     - ``u_apb_regs.u_stat_ack_sync``
   * - ``shadow_base``
     - APB, core
     - qualified: held while ``commit_req`` is high, captured under an enable from ``u_commit_req_sync``
     - ``u_cfg_sync.held_base``
   * - ``stat_data``
     - core, APB
     - qualified: held while ``stat_ack`` is high, captured under an enable from ``u_stat_ack_sync``
     - ``u_apb_regs.snapshot``

Every signal that crosses leaves a flop directly. The resets enter through ``reset_sync`` only.

Size
----

Each module was synthesized alone at the slow corner (1.08 V, 125 C) with the standard-cell LEF for wire estimates.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Flops
     - Area (um2)
     - Clock, estimated slack
   * - ``apb_regs``
     - 1778
     - 416
     - 32,550
     - 20 ns, 16.0 ns
   * - ``cfg_sync``
     - 2445
     - 758
     - 52,090
     - 7.8125 ns, 0.69 ns

The worst core path is the 32-bit macroblock counter's increment. Synthesis traded most of the slack for area, and
estimated 4.7 ns of slack for a build for speed. Neither module has a scan enable port, so their flops are not behind
``clock_gate`` instances. The enables of ``cfg_base``, the holding register and ``stat_data`` are candidates for
clock-gate inference in synthesis.

Verification
------------

The unit testbench (``tests/unit/control``) runs both modules and both reset synchronizers with ``apb_clk`` at 20 ns
and ``clk`` at 7.8125 ns and a random phase between them, from a random start state. It checks every register
access against a model of the register map. A monitor in the core domain checks that every change of ``cfg_base`` is
one whole copy of the expected configuration, taken with ``copy_allowed`` high at the sample and at the three edges
after it.

.. list-table::
   :header-rows: 1

   * - Case
     - Checked
   * - Registers
     - ID, CONTROL, STATUS, all twelve BASE registers and the counters; refused writes to read-only registers and to
       BASE while pending; reads and writes of 19 fixed and up to 24 random unmapped or unaligned addresses; a
       readback after each kind of refused write
   * - Commit during traffic
     - six commits with counter events and ``copy_allowed`` toggling in runs of 1 to 10 cycles
   * - Commit while ``copy_allowed`` is low
     - 4 us with the copy held off, then the copy
   * - Core reset in mid-commit and after a commit
     - reload restores the shadow values, STATUS bit 1 is seen, a write in the first APB cycle after the reset
   * - APB reset in a commit
     - 92 resets of at least 4 ``apb_clk`` cycles, one in each ``apb_clk`` cycle of the handshake, 60 at 1 ns steps over the
       sample and check, and 20 at random with ``copy_allowed`` toggling; the result is the old or the new
       configuration, and both occur
   * - Both resets together
     - 6 rounds at 16 ``clk`` and 4 ``apb_clk`` cycles and 6 at 8 and 2, from random points of a commit
   * - First access after a reset
     - an ID read whose setup phase is the first ``apb_clk`` edge after each APB reset, with wait states
   * - Counters
     - values after traffic and after resets, and the wrap of both 16-bit counters

The 32-bit counters were not run to their wrap. Metastability is not modelled in simulation, so the three-edge case of
each synchronizer is covered by the analysis above, not by the testbench.
