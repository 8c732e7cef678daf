module vp8_inter_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tb_pkg::*;

  localparam real APB_PERIOD_NS = 20.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int POLL_LIMIT = 4000;

  string test = "workload";
  int seed = 1;
  real period_ns = 7.8125;

  // clocks
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
    join_none
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // design
  logic         rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         hdr_valid;
  logic         hdr_ready;
  logic [63:0]  hdr_data;
  int           hdr_index;
  logic         pred_valid;
  logic         pred_ready;
  logic [127:0] pred_data;
  logic         pred_last;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  // scan data in functional tests
  // The functional constraints cut setup from scan_in[15:1], because no
  // register takes scan data while scan_en is low. Those inputs toggle in
  // every functional test, so a register that took them would fail the
  // bench's own checks, on the RTL and on the stitched netlist alike.
  logic [15:0]  scan_noise = 16'hace1;

  always @(negedge clk)
    scan_noise <= {scan_noise[14:0], scan_noise[15] ^ scan_noise[13] ^ scan_noise[12] ^ scan_noise[10]};

  vp8_inter dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_data      (hdr_data),
    .pred_valid    (pred_valid),
    .pred_ready    (pred_ready),
    .pred_data     (pred_data),
    .pred_last     (pred_last),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ({scan_noise[15:1], 1'b0}),
    .scan_out      (scan_out)
  );

  // bench parts
  tb_axi_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .cycle   (cycle),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  tb_apb_master u_apb (
    .clk     (apb_clk),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  tb_header_driver u_header (
    .clk       (clk),
    .hdr_valid (hdr_valid),
    .hdr_ready (hdr_ready),
    .hdr_data  (hdr_data),
    .hdr_index (hdr_index)
  );

  tb_header_parser u_parser (
    .clk       (clk),
    .rst_n     (rst_n),
    .hdr_valid (hdr_valid),
    .hdr_ready (hdr_ready),
    .hdr_data  (hdr_data)
  );

  tb_pred_checker u_checker (
    .clk        (clk),
    .rst_n      (rst_n),
    .cycle      (cycle),
    .pred_valid (pred_valid),
    .pred_ready (pred_ready),
    .pred_data  (pred_data),
    .pred_last  (pred_last)
  );

  // case tables
  int frame_count = 0;
  int frame_words = 7;
  int frame_header [MAX_FRAMES];
  int frame_first [MAX_FRAMES];
  int frame_beats [MAX_FRAMES];
  logic [31:0] frame_epoch [MAX_FRAMES][4];
  int frame_config [MAX_FRAMES];
  logic [31:0] configs [2][12];
  int frame_of_beat [MAX_HEADER_BEATS];

  function automatic void load_case();
    logic [32:0] words [MAX_FRAMES * 8];
    int count;
    u_header.load(case_path(test, "header.hex"));
    u_checker.load(case_path(test, "expect.hex"));

    for (int i = 0; i < MAX_FRAMES * 8; i++)
      words[i] = {1'b1, 32'h0};
    $readmemh(case_path(test, "frames.hex"), words);
    count = 0;
    while (count < MAX_FRAMES * 8 && !words[count][32])
      count++;
    frame_words = config_marks(words, count) ? 8 : 7;
    if (count == 0 || count % frame_words != 0)
      fail($sformatf("frames.hex holds %0d words, not lines of %0d", count, frame_words));
    frame_count = count / frame_words;

    for (int i = 0; i < MAX_HEADER_BEATS; i++)
      frame_of_beat[i] = -1;
    for (int f = 0; f < frame_count; f++) begin
      frame_header[f] = int'(words[frame_words * f][31:0]);
      frame_first[f] = int'(words[frame_words * f + 1][31:0]);
      frame_beats[f] = int'(words[frame_words * f + 2][31:0]);
      for (int s = 0; s < 4; s++)
        frame_epoch[f][s] = words[frame_words * f + 3 + s][31:0];
      frame_config[f] = (frame_words == 8) ? int'(words[frame_words * f + 7][0]) : 0;
      if (frame_header[f] >= u_header.beat_count || u_header.beat(frame_header[f])[63:62] != KIND_FRAME)
        fail($sformatf("frames.hex line %0d: header beat %0d is not a frame beat", f + 1, frame_header[f]));
      if (f > 0 && frame_header[f] <= frame_header[f - 1])
        fail($sformatf("frames.hex line %0d: frames out of order", f + 1));
      frame_of_beat[frame_header[f]] = f;
    end

    load_config(case_path(test, "config.hex"), 0);
    configs[1] = configs[0];
    if (frame_words == 8 || test == "apb_reset")
      load_config(case_path(test, "config2.hex"), 1);
    if (test == "apb_reset")
      u_checker.load_other(case_path(test, "expect2.hex"));
  endfunction

  // lines of eight words end in the configuration in force, 0 or 1
  function automatic logic config_marks(input logic [32:0] words [MAX_FRAMES * 8], input int count);
    if (count == 0 || count % 8 != 0)
      return 1'b0;
    for (int line = 0; line < count / 8; line++) begin
      if (words[8 * line + 7][31:0] > 1)
        return 1'b0;
      if (line > 0 && words[8 * line][31:0] <= words[8 * line - 8][31:0])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void load_config(input string path, input int index);
    logic [32:0] words [12];
    for (int i = 0; i < 12; i++)
      words[i] = {1'b1, 32'h0};
    $readmemh(path, words);
    for (int i = 0; i < 12; i++) begin
      if (words[i][32])
        fail($sformatf("%s has fewer than 12 lines", path));
      configs[index][i] = words[i][31:0];
    end
  endfunction

  function automatic int frame_end(input int frame);
    return (frame + 1 < frame_count) ? frame_header[frame + 1] - 1 : u_header.beat_count - 1;
  endfunction

  // frames accepted at the header port and not yet fully predicted
  typedef struct {
    int frame;
    logic [1:0] allowed;
    logic [1:0] matched;
    logic [7:0] width;
    logic [7:0] height;
    logic [5:0] slots;
    int done_at;
  } active_t;

  active_t active[$];
  int owed = 0;
  int frames_accepted = 0;
  int macroblocks_sent = 0;
  longint first_frame_cycle = -1;
  int boundaries = 0;
  int boundaries_with_misses = 0;
  logic [1:0] frame_allowed = 2'b01;
  logic [1:0] last_matched = 2'b00;

  // a frame that starts on a drained engine finds every cache entry unpinned and no tag valid, so it reads
  // no tile a second time before it has read more distinct tiles than the cache holds
  localparam int CACHE_TILES = 64;
  logic tiles_tracked = 1'b0;
  logic tile_seen [logic [31:0]];
  int tiles_read = 0;
  int tiles_most = 0;

  always @(posedge clk) begin
    if (rst_n && hdr_valid && hdr_ready && hdr_index >= 0 && frame_of_beat[hdr_index] >= 0) begin
      active_t entry;
      int frame;
      tiles_tracked = active.size() == 0 && u_memory.outstanding() == 0;
      tile_seen.delete();
      tiles_read = 0;
      frame = frame_of_beat[hdr_index];
      entry.frame = frame;
      entry.allowed = (frame_words == 8) ? 2'(1 << frame_config[frame]) : frame_allowed;
      entry.matched = 2'b00;
      entry.width = hdr_data[7:0];
      entry.height = hdr_data[15:8];
      entry.slots = hdr_data[26:21];
      owed += frame_beats[frame];
      entry.done_at = owed;
      u_checker.expect_frame(frame, frame_first[frame], frame_beats[frame], entry.allowed);
      active.push_back(entry);
      if (first_frame_cycle < 0)
        first_frame_cycle = cycle;
      if (frames_accepted > 0) begin
        boundaries++;
        if (u_memory.outstanding() > 0)
          boundaries_with_misses++;
      end
      frames_accepted++;
      macroblocks_sent += int'(entry.width) * int'(entry.height);
    end

    while (active.size() > 0 && u_checker.checked >= active[0].done_at) begin
      last_matched = active[0].matched;
      if (last_matched != 2'b00 && (last_matched & u_checker.frame_choices[active[0].frame]) == 2'b00)
        fail($sformatf("frame %0d read under one configuration and predicted under the other", active[0].frame));
      void'(active.pop_front());
    end
  end

  function automatic int plane_tiles(input active_t entry, input int plane);
    int width;
    int height;
    width = (plane == 0) ? 16 * int'(entry.width) : 8 * int'(entry.width);
    height = (plane == 0) ? 16 * int'(entry.height) : 8 * int'(entry.height);
    return ((width + 31) / 32) * ((height + 15) / 16);
  endfunction

  // every read lies in a tile of a reference plane of an active frame, under its configuration
  always @(posedge clk) begin
    if (rst_n && m_axi_arvalid && m_axi_arready) begin
      logic found;
      found = 1'b0;
      for (int a = 0; a < active.size(); a++) begin
        logic [1:0] hits;
        hits = 2'b00;
        for (int c = 0; c < 2; c++) begin
          if (!active[a].allowed[c])
            continue;
          for (int reference = 0; reference < 3; reference++) begin
            int slot;
            slot = int'(active[a].slots[2*reference +: 2]);
            for (int plane = 0; plane < 3; plane++) begin
              logic [31:0] offset;
              offset = m_axi_araddr - configs[c][3*slot + plane];
              if (offset < 32'(plane_tiles(active[a], plane) * 512))
                hits[c] = 1'b1;
            end
          end
        end
        if (hits != 2'b00)
          found = 1'b1;
        if (hits != 2'b11)
          active[a].matched |= hits;
        if (active[a].matched == 2'b11)
          fail($sformatf("frame %0d reads from both configurations (address %08h)", active[a].frame, m_axi_araddr));
      end
      if (!found)
        fail($sformatf("read of %08h lies in no reference plane of a frame being predicted", m_axi_araddr));

      if (tiles_tracked && active.size() == 1) begin
        if (!tile_seen.exists(m_axi_araddr)) begin
          tile_seen[m_axi_araddr] = 1'b1;
          tiles_read++;
          if (tiles_read > tiles_most)
            tiles_most = tiles_read;
        end else if (tiles_read <= CACHE_TILES) begin
          fail($sformatf("frame %0d reads tile %08h again after only %0d distinct tiles", active[0].frame,
                         m_axi_araddr, tiles_read));
        end
      end
    end
  end

  // no transfer while the logic behind a port is in reset
  logic checks_on = 1'b0;
  logic core_was_reset = 1'b1;
  logic apb_was_reset = 1'b1;
  logic core_release_offered = 1'b0;
  logic apb_release_offered = 1'b0;
  int core_ready_cycles = 0;

  // the reload crosses to the APB domain and back through two-stage synchronizers, so its copy cannot
  // land within two apb_clk periods of the release
  realtime release_time = 0.0;

  always @(posedge rst_n)
    release_time = $realtime;

  always @(posedge clk) begin
    if (checks_on && (!rst_n || core_was_reset)) begin
      if (hdr_ready !== 1'b0 || pred_valid !== 1'b0 || m_axi_arvalid !== 1'b0 || m_axi_rready !== 1'b0)
        fail($sformatf("core port active in or right after a core reset: hdr_ready %b pred_valid %b arvalid %b rready %b",
                       hdr_ready, pred_valid, m_axi_arvalid, m_axi_rready));
    end
    if (rst_n && core_was_reset)
      core_release_offered <= hdr_valid;
    core_was_reset <= !rst_n;
    if (checks_on && rst_n && $realtime - release_time < 2.0 * APB_PERIOD_NS && hdr_ready !== 1'b0)
      fail("hdr_ready high before the reload after a core reset could have landed");
    core_ready_cycles <= rst_n ? core_ready_cycles + 1 : 0;

    if (checks_on && core_ready_cycles > 4) begin
      if ($isunknown({hdr_ready, pred_valid, m_axi_arvalid, m_axi_rready}))
        fail("unknown value on a core handshake output");
      if (pred_valid && $isunknown({pred_last, pred_data}))
        fail($sformatf("unknown prediction beat after %0d checked, last %b data %032h", u_checker.checked, pred_last, pred_data));
      if (m_axi_arvalid && $isunknown(m_axi_araddr))
        fail("unknown read address");
      if (scan_out !== 16'h0000)
        fail($sformatf("scan_out %04h with scan_en low", scan_out));
    end
  end

  always @(posedge apb_clk) begin
    if (checks_on && (!apb_rst_n || apb_was_reset) && apb_pready !== 1'b0)
      fail("apb_pready high in or right after an APB reset");
    if (apb_rst_n && apb_was_reset)
      apb_release_offered <= apb_psel && apb_penable;
    apb_was_reset <= !apb_rst_n;
  end

  // watchdog: some transfer at least every WATCHDOG_CYCLES
  longint progress = 0;
  longint last_progress = 0;
  longint quiet = 0;

  always @(posedge clk) begin
    progress = u_apb.transfers + longint'(u_checker.checked) + longint'(frames_accepted) + longint'(u_memory.accepted);
    if (hdr_valid && hdr_ready)
      progress++;
    if (m_axi_rvalid && m_axi_rready)
      progress++;
    if (progress != last_progress || !rst_n || !apb_rst_n)
      quiet = 0;
    else
      quiet++;
    last_progress = progress;
    if (checks_on && quiet > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: no transfer for %0d cycles (%0d beats owed, %0d reads outstanding)",
                     WATCHDOG_CYCLES, owed - u_checker.checked, u_memory.outstanding()));
  end

  // resets
  int core_resets = 0;
  int apb_resets = 0;

  task automatic reset_core();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    u_checker.abandon();
    u_memory.clear_totals();
    active.delete();
    tiles_tracked = 1'b0;
    owed = 0;
    core_resets++;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  // asserted a quarter cycle after an edge, with an access offered so that its access phase meets
  // the first edge after the release
  task automatic reset_apb(input logic offer_access);
    @(posedge apb_clk);
    #(APB_PERIOD_NS / 4.0);
    hold_apb_reset(offer_access);
  endtask

  task automatic hold_apb_reset(input logic offer_access);
    logic [31:0] id;
    logic error;
    apb_rst_n = 1'b0;
    apb_resets++;
    repeat (APB_RESET_CYCLES - 2) @(posedge apb_clk);
    fork
      begin
        repeat (2) @(posedge apb_clk);
        #(APB_PERIOD_NS / 4.0);
        apb_rst_n = 1'b1;
      end
      if (offer_access)
        u_apb.read(REG_ID, id, error);
    join
    if (offer_access) begin
      if (!apb_release_offered)
        fail("no APB access in the first cycle after the APB reset");
      if (error || id != ID_VALUE)
        fail($sformatf("ID read across the APB reset gave %08h, pslverr %b", id, error));
    end
  endtask

  // configuration
  task automatic read_status(output logic [31:0] status);
    u_apb.read_ok(REG_STATUS, status);
  endtask

  task automatic wait_not_pending();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > POLL_LIMIT)
        fail($sformatf("commit or reload still pending, STATUS %08h", status));
    end while (status[STATUS_PENDING]);
  endtask

  // the reload request needs a few cycles of both clocks to show in STATUS
  task automatic wait_loaded();
    logic [31:0] status;
    int polls;
    repeat (20) @(posedge apb_clk);
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > POLL_LIMIT)
        fail($sformatf("configuration never loaded after the reset, STATUS %08h", status));
    end while (status[STATUS_PENDING] || !status[STATUS_LOADED]);
  endtask

  task automatic write_bases(input int index);
    for (int i = 0; i < 12; i++)
      u_apb.write_ok(REG_BASE + 12'(4 * i), configs[index][i]);
  endtask

  task automatic commit(input int index);
    write_bases(index);
    u_apb.write_ok(REG_CONTROL, 32'h1);
  endtask

  task automatic configure(input int index);
    wait_loaded();
    commit(index);
    wait_not_pending();
  endtask

  // streaming
  logic frames_allowed = 1'b1;
  int commit_before [MAX_FRAMES];

  task automatic wait_drained();
    int waited;
    waited = 0;
    while (u_checker.pending() > 0 || active.size() > 0 || u_memory.outstanding() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 50 * WATCHDOG_CYCLES)
        fail("frames never drained");
    end
  endtask

  // an epoch changes only once no frame that names its slot is in flight
  task automatic set_epochs(input int frame);
    logic change;
    change = 1'b0;
    for (int s = 0; s < 4; s++)
      if (u_memory.epoch[s] !== frame_epoch[frame][s])
        change = 1'b1;
    if (!change)
      return;
    wait_drained();
    for (int s = 0; s < 4; s++)
      u_memory.set_epoch(s, frame_epoch[frame][s]);
  endtask

  task automatic send_frame(input int frame);
    set_epochs(frame);
    wait (frames_allowed);
    u_header.send(frame_header[frame], frame_end(frame));
  endtask

  function automatic int inter_macroblocks(input int first, input int last);
    int count;
    count = 0;
    for (int i = first; i <= last; i++) begin
      logic [63:0] beat;
      beat = u_header.beat(i);
      if (beat[63:62] == KIND_MB && beat[0] && beat[2:1] != 2'd0 && beat[5:3] <= 3'(MODE_SPLIT))
        count++;
    end
    return count;
  endfunction

  // entropy decode pauses in mid-frame until the engine has drained, and the commit must keep waiting
  task automatic pause_mid_frame(input int frame, input int middle);
    int due;
    int waited;
    logic [31:0] status;
    due = owed - frame_beats[frame] + 24 * inter_macroblocks(frame_header[frame] + 1, middle - 1);
    waited = 0;
    while (u_checker.checked < due || u_memory.outstanding() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > WATCHDOG_CYCLES)
        fail($sformatf("frame %0d did not drain in its pause", frame));
    end
    repeat (200) @(posedge clk);
    read_status(status);
    if (!status[STATUS_PENDING])
      fail($sformatf("commit landed while frame %0d was open", frame));
  endtask

  // the commit for the next frame is written while this one streams, and the frame pauses after it
  task automatic stream(input int first, input int last);
    if (first == 0 && frame_header[0] > 0)
      u_header.send(0, frame_header[0] - 1);
    for (int frame = first; frame <= last; frame++) begin
      if (frame < last && commit_before[frame + 1] >= 0) begin
        int target;
        int middle;
        logic written;
        target = frames_accepted + 1;
        middle = (frame_header[frame] + frame_end(frame) + 1) / 2;
        while (middle <= frame_end(frame) && u_header.beat(middle)[63:62] != KIND_MB)
          middle++;
        written = 1'b0;
        fork
          begin
            set_epochs(frame);
            wait (frames_allowed);
            u_header.send(frame_header[frame], middle - 1);
            wait (written);
            pause_mid_frame(frame, middle);
            if (middle <= frame_end(frame))
              u_header.send(middle, frame_end(frame));
          end
          begin
            wait (frames_accepted >= target);
            commit(commit_before[frame + 1]);
            written = 1'b1;
          end
        join
      end else begin
        send_frame(frame);
      end
    end
  endtask

  // results
  function automatic int mean(input longint total, input longint count);
    return (count > 0) ? int'((total + count / 2) / count) : 0;
  endfunction

  task automatic check_registers();
    logic [31:0] want_errors;
    int polls;
    want_errors = {16'(u_parser.discarded), 16'(u_memory.error_bursts)};
    polls = 0;
    forever begin
      logic [31:0] mb_count;
      logic [31:0] miss_count;
      logic [31:0] error_count;
      logic [31:0] status;
      u_apb.read_ok(REG_MB_COUNT, mb_count);
      u_apb.read_ok(REG_MISS_COUNT, miss_count);
      u_apb.read_ok(REG_ERROR_COUNT, error_count);
      read_status(status);
      if (u_parser.unspecified > 0)
        error_count[31:16] = want_errors[31:16];
      if (mb_count == 32'(u_checker.macroblocks) && miss_count == 32'(u_memory.accepted) &&
          error_count == want_errors && status[3:0] == 4'b1100)
        break;
      polls++;
      if (polls > 100)
        fail($sformatf("registers MB_COUNT %0d MISS_COUNT %0d ERROR_COUNT %08h STATUS %08h, want %0d %0d %08h and idle, loaded",
                       mb_count, miss_count, error_count, status, u_checker.macroblocks, u_memory.accepted, want_errors));
    end
    if (u_parser.unspecified > 0)
      $display("NOTE %0d macroblock beats arrived while vector deltas were due; discards not compared", u_parser.unspecified);
  endtask

  task automatic finish_run();
    wait_drained();
    repeat (500) @(posedge clk);
    if (u_checker.pending() > 0 || u_memory.outstanding() > 0)
      fail("traffic after the last expected beat");
    check_registers();
    $display("NOTE %0d frames, %0d macroblocks, %0d beats checked since the last core reset, %0d reads, %0d core and %0d APB resets",
             frames_accepted, macroblocks_sent, u_checker.checked, u_memory.accepted, core_resets, apb_resets);
    $display("NOTE at most %0d distinct tiles read by a frame from a drained start, %0d CONTROL writes of 1 offered with apb_psel low",
             tiles_most, u_apb.idle_commits);
    if (u_apb.idle_commits == 0)
      fail("the APB master never offered a CONTROL write with apb_psel low");
    $display("BENCH PASS");
    $finish;
  endtask

  // runs
  task automatic start_up();
    repeat (CORE_RESET_CYCLES + 4) @(posedge clk);
    checks_on = 1'b1;
    #(APB_PERIOD_NS / 4.0);
    apb_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    configure(0);
  endtask

  task automatic run_plain();
    start_up();
    stream(0, frame_count - 1);
    finish_run();
  endtask

  task automatic run_workload();
    longint span;
    start_up();
    stream(0, frame_count - 1);
    wait_drained();
    span = u_checker.last_beat_cycle - first_frame_cycle;
    $display("FIGURE mb_cycles %0d", mean(span, macroblocks_sent));
    $display("FIGURE miss_pct %0d", mean(100 * longint'(u_memory.accepted), u_parser.windows));
    $display("NOTE %0d cycles for %0d macroblocks, %0d tile misses over %0d windows",
             span, macroblocks_sent, u_memory.accepted, u_parser.windows);
    finish_run();
  endtask

  task automatic run_frames();
    start_up();
    stream(0, frame_count - 1);
    wait_drained();
    $display("NOTE reads outstanding at %0d of %0d frame boundaries", boundaries_with_misses, boundaries);
    if (boundaries_with_misses == 0)
      fail("no frame boundary with reads outstanding");
    finish_run();
  endtask

  // split and unsplit frames, from the first to the last macroblock completed in each, then the bank probe on
  // the last frame
  task automatic run_throughput();
    logic found_unsplit;
    logic found_split;
    found_unsplit = 1'b0;
    found_split = 1'b0;
    start_up();
    stream(0, frame_count - 2);
    wait_drained();
    for (int f = 0; f < frame_count - 1; f++) begin
      int split;
      int unsplit;
      int figure;
      split = 0;
      unsplit = 0;
      for (int i = frame_header[f] + 1; i <= frame_end(f); i++) begin
        logic [63:0] beat;
        beat = u_header.beat(i);
        if (beat[63:62] == KIND_MB && beat[0])
          if (beat[5:3] == 3'(MODE_SPLIT))
            split++;
          else
            unsplit++;
      end
      if (u_checker.done_count[f] < 2)
        fail($sformatf("frame %0d completed fewer than two macroblocks", f));
      figure = mean(u_checker.last_done[f] - u_checker.first_done[f], u_checker.done_count[f] - 1);
      if (split == 0 && unsplit > 0) begin
        $display("FIGURE unsplit_cycles %0d", figure);
        found_unsplit = 1'b1;
      end else if (unsplit == 0 && split > 0) begin
        $display("FIGURE split_cycles %0d", figure);
        found_split = 1'b1;
      end
    end
    if (!found_unsplit || !found_split)
      fail("the throughput case needs one frame of unsplit and one of split macroblocks");
    bank_probe(frame_count - 1);
    finish_run();
  endtask

  // bank probe timing
  longint pred_beats = 0;
  int timed_header = -1;
  longint timed_beat = -1;
  longint timed_accepted = 0;
  longint timed_delivered = 0;
  longint first_request = -1;

  always @(posedge clk) begin
    if (rst_n && hdr_valid && hdr_ready && hdr_index == timed_header)
      timed_accepted = cycle;
    if (rst_n && pred_valid && pred_ready) begin
      pred_beats++;
      if (pred_beats == timed_beat)
        timed_delivered = cycle;
    end
    if (rst_n && m_axi_arvalid && m_axi_arready && first_request < 0)
      first_request = cycle;
  end

  function automatic int macroblock_beat(input int frame, input int number);
    int seen;
    seen = 0;
    for (int i = frame_header[frame] + 1; i <= frame_end(frame); i++) begin
      if (u_header.beat(i)[63:62] != KIND_MB)
        continue;
      if (seen == number)
        return i;
      seen++;
    end
    fail($sformatf("frame %0d has no macroblock %0d", frame, number));
    return 0;
  endfunction

  // a quarter cycle after an edge, when every clocked process has run
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // One pass over the probe frame. The first macroblock is predicted before the rest is offered. The fills that
  // follow then stop after beat 2 of the first burst until the second macroblock's first prediction beat, but for
  // beat 3, which is released delay cycles after that burst's read request unless delay is negative. Span is the
  // time from the second macroblock beat to its first prediction beat, request the time to the read request.
  task automatic probe_pass(input int frame, input int delay, output longint span, output longint request);
    int second;
    int reads;
    second = macroblock_beat(frame, 1);
    set_epochs(frame);
    timed_header = second;
    timed_beat = pred_beats + 25;
    u_header.send(frame_header[frame], second - 1);
    do
      next_cycle();
    while (pred_beats < timed_beat - 1 || u_memory.outstanding() > 0);
    reads = u_memory.accepted;
    first_request = -1;
    u_memory.offer_limit = u_memory.offered + 3;
    fork
      u_header.send(second, frame_end(frame));
    join_none
    do
      next_cycle();
    while (u_memory.accepted == reads);
    if (delay >= 0) begin
      repeat (delay)
        next_cycle();
      u_memory.offer_limit++;
    end
    while (pred_beats < timed_beat)
      next_cycle();
    u_memory.offer_limit = -1;
    while (u_header.busy())
      next_cycle();
    wait_drained();
    span = timed_delivered - timed_accepted;
    request = first_request - timed_accepted;
  endtask

  // A fill beat must not delay a row that reads neither of its banks. The second macroblock's rows read bank 5 or
  // bank 4 alone and beat 3 writes banks 6 and 7, so its timing must not change wherever beat 3 falls between the
  // read request and its first prediction beat.
  task automatic bank_probe(input int frame);
    longint baseline;
    longint request;
    longint span;
    u_memory.set_timing(2, 2, 0, seed);
    probe_pass(frame, -1, baseline, request);
    if (request <= 0 || request >= baseline)
      fail($sformatf("bank probe: read request %0d cycles after the second macroblock, its first beat after %0d",
                     request, baseline));
    for (int delay = 0; request + delay < baseline; delay++) begin
      probe_pass(frame, delay, span, request);
      if (span != baseline)
        fail($sformatf("bank probe: beat 3 (banks 6 and 7) released %0d cycles after its read request moves the first beat of a macroblock that reads banks 4 and 5 from %0d to %0d cycles",
                       delay, baseline, span));
    end
    $display("NOTE bank probe: first beat %0d cycles after the macroblock beat, beat 3 released in each of %0d cycles",
             baseline, baseline - request);
  endtask

  // Status snapshots in mid-traffic. ERROR_COUNT dates a snapshot, because a beat discarded at edge n is counted
  // from the snapshot taken at edge n + 3, and the last frames of the protocol case discard one beat a cycle around
  // each frame beat. A frame beat accepted at edge n by an idle engine keeps it busy in the snapshots taken at edges
  // n + 2 to n + 6.
  localparam int COUNT_DELAY = 3;
  localparam int FRAME_BUSY_FIRST = 2;
  localparam int FRAME_BUSY_LAST = 6;
  localparam int SNAPSHOT_OFFSETS = 9;

  logic snapshot_phase = 1'b0;
  longint discard_edges[$];
  longint frame_edges[$];
  int snapshot_checks [SNAPSHOT_OFFSETS];

  always @(posedge clk) begin
    if (snapshot_phase && hdr_valid && hdr_ready) begin
      if (hdr_data[63:62] == KIND_FRAME)
        frame_edges.push_back(cycle);
      else
        discard_edges.push_back(cycle);
    end
  end

  // edges since the latest frame beat, or -1 before the first
  function automatic longint frame_offset(input longint moment);
    for (int i = frame_edges.size() - 1; i >= 0; i--)
      if (frame_edges[i] <= moment)
        return moment - frame_edges[i];
    return -1;
  endfunction

  function automatic logic frame_busy(input longint moment);
    longint offset;
    offset = frame_offset(moment);
    return offset >= FRAME_BUSY_FIRST && offset <= FRAME_BUSY_LAST;
  endfunction

  // a snapshot that counts the first counted discards of the phase was taken between the edge that counts the last
  // of them and the edge that would count the next
  function automatic void check_snapshot(input int counted, input logic idle);
    longint first;
    longint last;
    logic busy;
    if (counted <= 0 || counted >= discard_edges.size())
      return;
    first = discard_edges[counted - 1] + COUNT_DELAY;
    last = discard_edges[counted] + COUNT_DELAY - 1;
    busy = frame_busy(first);
    for (longint moment = first + 1; moment <= last; moment++)
      if (frame_busy(moment) != busy)
        return;
    if (idle == busy)
      fail($sformatf("STATUS reads engine idle %b in a snapshot taken at edge %0d to %0d, %0d edges after a frame beat",
                     idle, first, last, frame_offset(first)));
    for (longint moment = first; moment <= last; moment++)
      if (frame_offset(moment) >= 0 && frame_offset(moment) < SNAPSHOT_OFFSETS)
        snapshot_checks[frame_offset(moment)]++;
  endfunction

  // A STATUS read between two equal ERROR_COUNT reads comes from the same snapshot, because the count rises from
  // one snapshot to the next while the discarded beats flow. The reads follow each other without a gap.
  localparam int CHAIN_READS = 65;

  task automatic snapshot_reads(input int base);
    while (snapshot_phase) begin
      u_apb.read_alternately(REG_ERROR_COUNT, REG_STATUS, CHAIN_READS);
      for (int i = 1; i + 1 < CHAIN_READS; i += 2)
        if (u_apb.chain_data[i - 1] == u_apb.chain_data[i + 1])
          check_snapshot(int'(u_apb.chain_data[i + 1][31:16]) - base, u_apb.chain_data[i][STATUS_IDLE]);
    end
  endtask

  // the trailing frames without predictions are sent without a gap while STATUS and ERROR_COUNT are read
  task automatic run_protocol();
    int first;
    int base;
    string counts;
    start_up();
    first = frame_count;
    while (first > 1 && frame_beats[first - 1] == 0)
      first--;
    stream(0, first - 1);
    wait_drained();
    repeat (100) @(posedge clk);
    base = u_parser.discarded;
    for (int i = 0; i < SNAPSHOT_OFFSETS; i++)
      snapshot_checks[i] = 0;
    snapshot_phase = 1'b1;
    fork
      begin
        u_header.send(frame_header[first], u_header.beat_count - 1);
        snapshot_phase = 1'b0;
      end
      snapshot_reads(base);
    join
    counts = "";
    for (int i = 0; i < SNAPSHOT_OFFSETS; i++)
      counts = {counts, $sformatf(" %0d", snapshot_checks[i])};
    $display("NOTE snapshots checked 0 to %0d edges after a frame beat:%s", SNAPSHOT_OFFSETS - 1, counts);
    for (int i = 0; i < SNAPSHOT_OFFSETS; i++)
      if (snapshot_checks[i] == 0)
        fail($sformatf("no snapshot dated %0d edges after a frame beat", i));
    finish_run();
  endtask

  task automatic run_axi_stress();
    u_memory.set_timing(1, 300, 20, seed);
    u_memory.set_stalls(3, 100, 1000);
    u_memory.set_errors(10);
    u_checker.set_stalls(3, 500, seed);
    u_checker.set_stalls_until_valid();
    u_header.set_gaps(10, 30, seed);
    run_plain();
  endtask

  // mid-frame: the beat on offer is not a frame beat and more follow it
  function automatic logic beats_to_come();
    return u_header.busy() && hdr_valid && hdr_index >= 0 && frame_of_beat[hdr_index] < 0 &&
           u_header.send_last - hdr_index >= 2;
  endfunction

  // waits until a core reset would meet a burst in flight and a frame partly sent
  task automatic wait_mid_frame(input int target, output logic found);
    found = 1'b0;
    wait (frames_accepted >= target);
    while (!found && frames_accepted == target) begin
      @(posedge clk);
      found = u_memory.outstanding() > 0 && u_checker.pending() > 0 && beats_to_come();
    end
  endtask

  task automatic run_core_reset();
    int resets_done;
    start_up();
    resets_done = 0;
    fork
      stream(0, frame_count - 1);
      for (int f = 1; f < frame_count - 1 && resets_done < 2; f += 2) begin
        logic found;
        wait_mid_frame(f + 1, found);
        if (found) begin
          reset_core();
          repeat (2) @(posedge clk);
          if (!core_release_offered)
            fail("no header beat offered in the first cycle after the core reset");
          resets_done++;
        end
      end
    join
    if (resets_done == 0)
      fail("no frame had a burst in flight for the core reset");
    finish_run();
  endtask

  task automatic run_reload_write();
    logic [11:0] read_only [5] = '{REG_ID, REG_STATUS, REG_MB_COUNT, REG_MISS_COUNT, REG_ERROR_COUNT};
    logic [11:0] unmapped [4] = '{12'h00C, 12'h04C, 12'h400, 12'hFFC};
    logic [31:0] value;
    logic [31:0] status;
    logic error;
    int refused;
    start_up();
    stream(0, 0);
    wait_drained();

    // register map
    u_apb.read_ok(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads %08h", value));
    read_status(status);
    for (int poll = 0; poll < 50 && status[3:0] != 4'b1100; poll++)
      read_status(status);
    if (status[3:0] != 4'b1100)
      fail($sformatf("STATUS reads %08h when idle and loaded", status));
    u_apb.read_ok(REG_CONTROL, value);
    if (value != 0)
      fail($sformatf("CONTROL reads %08h", value));
    foreach (read_only[i]) begin
      logic [11:0] address;
      logic [31:0] original;
      logic [31:0] current;
      address = read_only[i];
      u_apb.read_ok(address, original);
      u_apb.write(address, 32'hFFFF_FFFF, error);
      if (!error)
        fail($sformatf("write to read-only %03h accepted", address));
      u_apb.read_ok(address, current);
      if (current != original)
        fail($sformatf("write to read-only %03h changed it from %08h to %08h", address, original, current));
    end
    foreach (unmapped[i]) begin
      logic [11:0] address;
      address = unmapped[i];
      u_apb.read(address, value, error);
      if (!error)
        fail($sformatf("read of unmapped %03h accepted", address));
      u_apb.write(address, 32'h1234_5678, error);
      if (!error)
        fail($sformatf("write to unmapped %03h accepted", address));
    end
    u_apb.write_ok(REG_BASE, 32'hFFFF_FFFF);
    u_apb.read_ok(REG_BASE, value);
    if (value != 32'hFFFF_FE00)
      fail($sformatf("BASE written with ones reads %08h", value));
    u_apb.write_ok(REG_BASE, configs[0][0]);

    // a write during a commit held by an open frame
    fork
      send_frame(1 % frame_count);
      begin
        int target;
        target = frames_accepted + 1;
        wait (frames_accepted >= target);
        u_apb.write_ok(REG_CONTROL, 32'h1);
        read_status(status);
        u_apb.write(REG_BASE + 12'h4, 32'h3000_0000, error);
        read_status(value);
        if (!status[STATUS_PENDING] || !value[STATUS_PENDING])
          fail("commit completed while its frame was still open");
        if (!error)
          fail("BASE write accepted while a commit was pending");
        u_apb.read_ok(REG_BASE + 12'h4, value);
        if (value != configs[0][1])
          fail($sformatf("BASE 1 reads %08h after a refused write", value));
      end
    join
    wait_drained();
    wait_not_pending();

    // a write during the reload that follows a core reset, swept over the cycles after the release
    refused = 0;
    for (int offset = 0; offset < 16; offset++) begin
      reset_core();
      repeat (offset) @(posedge apb_clk);
      u_apb.write(REG_BASE + 12'h8, 32'h4000_0000, error);
      if (error) begin
        refused++;
        u_apb.read_ok(REG_BASE + 12'h8, value);
        if (value != configs[0][2])
          fail($sformatf("BASE 2 reads %08h after a refused write", value));
      end else begin
        wait_not_pending();
        u_apb.write_ok(REG_BASE + 12'h8, configs[0][2]);
        u_apb.write_ok(REG_CONTROL, 32'h1);
      end
      wait_not_pending();
    end
    $display("NOTE %0d of 16 BASE writes after a core reset were refused", refused);
    if (refused == 0)
      fail("no BASE write was refused during the reload after a core reset");
    for (int i = 0; i < 12; i++) begin
      u_apb.read_ok(REG_BASE + 12'(4 * i), value);
      if (value != configs[0][i])
        fail($sformatf("BASE %0d reads %08h after the refused writes, want %08h", i, value, configs[0][i]));
    end
    stream(2 % frame_count, frame_count - 1);
    finish_run();
  endtask

  function automatic int next_frame_with_beats(input int after);
    for (int step = 1; step <= frame_count; step++)
      if (frame_beats[(after + step) % frame_count] > 0)
        return (after + step) % frame_count;
    fail("no frame of the case has predictions");
    return 0;
  endfunction

  longint apb_cycle = 0;

  always @(posedge apb_clk)
    apb_cycle <= apb_cycle + 1;

  // an APB reset in each cycle of a commit handshake, then a frame under the old or the new bases
  task automatic run_apb_reset();
    longint started;
    int handshake;
    int in_force;
    int frame;
    string outcomes;
    logic [31:0] value;
    start_up();

    frame_allowed = 2'b10;
    commit(1);
    started = apb_cycle;
    wait_not_pending();
    handshake = int'(apb_cycle - started);
    frame = next_frame_with_beats(frame_count - 1);
    send_frame(frame);
    wait_drained();
    if (last_matched != 2'b10)
      fail("the frame after a plain commit did not read from the new bases");
    $display("NOTE commit handshake ends within %0d apb_clk cycles of the CONTROL write", handshake);

    in_force = 1;
    outcomes = "";
    for (int offset = 0; offset <= handshake + 2; offset++) begin
      frame_allowed = 2'b11;
      commit(1 - in_force);
      repeat (offset) @(posedge apb_clk);
      #(APB_PERIOD_NS / 4.0);
      hold_apb_reset(1'b0);
      wait_not_pending();
      for (int i = 0; i < 12; i++) begin
        u_apb.read_ok(REG_BASE + 12'(4 * i), value);
        if (value != 0)
          fail($sformatf("BASE %0d reads %08h after the APB reset", i, value));
      end
      frame = next_frame_with_beats(frame);
      send_frame(frame);
      wait_drained();
      if (last_matched != 2'b01 && last_matched != 2'b10)
        fail($sformatf("frame %0d after the APB reset at offset %0d made no reads", frame, offset));
      if (last_matched[in_force]) begin
        outcomes = {outcomes, "o"};
      end else begin
        outcomes = {outcomes, "n"};
        in_force = 1 - in_force;
      end
    end
    $display("NOTE configuration in force after an APB reset 0 to %0d apb_clk cycles after the commit (o old, n new): %s",
             handshake + 2, outcomes);

    // a core reset alone in each cycle of the handshake reloads the shadow registers, which hold the new bases
    for (int offset = 0; offset <= handshake + 2; offset++) begin
      commit(1 - in_force);
      repeat (offset) @(posedge apb_clk);
      reset_core();
      wait_loaded();
      frame = next_frame_with_beats(frame);
      send_frame(frame);
      wait_drained();
      if (last_matched != 2'(1 << (1 - in_force)))
        fail($sformatf("frame %0d after a core reset %0d apb_clk cycles into a commit did not use the new bases",
                       frame, offset));
      in_force = 1 - in_force;
    end
    finish_run();
  endtask

  // resets of either domain or both from random traffic states
  task automatic run_resets();
    string reset_names [3] = '{"core", "APB", "both"};
    logic [31:0] rng;
    logic resets_finished;
    int frames_after;
    rng = seed_state(seed, 32'h0E5E_7000);
    resets_finished = 1'b0;
    frames_after = 0;
    start_up();
    fork
      for (int frame = 0; !resets_finished || frames_after < frame_count; frame++) begin
        send_frame(frame % frame_count);
        if (resets_finished)
          frames_after++;
      end
      begin
        for (int event_index = 0; event_index < 6; event_index++) begin
          int kind;
          int waited;
          repeat (random_range(rng, 50, 1500)) @(posedge clk);
          waited = 0;
          while (!beats_to_come() && waited < WATCHDOG_CYCLES) begin
            @(posedge clk);
            waited++;
          end
          kind = random_range(rng, 0, 2);
          $display("NOTE reset %0d at cycle %0d: %s", event_index, cycle, reset_names[kind]);
          case (kind)
            0: reset_core();
            1: reset_apb(1'b1);
            default: begin
              frames_allowed = 1'b0;
              fork
                begin
                  repeat (random_range(rng, 0, 8)) @(posedge clk);
                  reset_core();
                end
                begin
                  repeat (random_range(rng, 0, 4)) @(posedge clk);
                  reset_apb(1'b1);
                end
              join
            end
          endcase
          if (kind != 1) begin
            repeat (2) @(posedge clk);
            if (!core_release_offered)
              fail("no header beat offered in the first cycle after the core reset");
          end
          if (kind != 0) begin
            configure(0);
            frames_allowed = 1'b1;
          end
        end
        resets_finished = 1'b1;
      end
    join
    finish_run();
  endtask

  initial begin
    load_case();
    for (int f = 0; f < frame_count; f++)
      commit_before[f] = (f > 0 && frame_config[f] != frame_config[f - 1]) ? frame_config[f] : -1;
    if (frame_config[0] != 0)
      fail("the first frame must use config.hex");
    for (int s = 0; s < 4; s++)
      u_memory.set_epoch(s, frame_epoch[0][s]);
    u_memory.set_timing(8, 64, 0, seed);
    case (test)
      "workload": begin
        u_memory.set_timing(40, 40, 0, seed);
        run_workload();
      end
      "frames": begin
        u_memory.set_timing(150, 150, 0, seed);
        run_frames();
      end
      "split_edges", "bilinear": run_plain();
      "protocol": run_protocol();
      "axi_stress": run_axi_stress();
      "commit": begin
        u_memory.set_timing(100, 200, 0, seed);
        run_plain();
      end
      "core_reset": run_core_reset();
      "throughput": begin
        u_memory.set_timing(40, 40, 0, seed);
        run_throughput();
      end
      "reload_write": run_reload_write();
      "apb_reset": run_apb_reset();
      "resets": run_resets();
      default: fail($sformatf("unknown test %s", test));
    endcase
  end

endmodule
