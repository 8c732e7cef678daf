module tb_axi_memory
  import tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam int ALL_BEATS = 32;
  localparam int NO_ERROR = -1;

  typedef struct {
    logic [31:0] address;
    longint due;
    int error_beat;
  } burst_t;

  burst_t bursts[$];

  // behaviour, set before traffic starts
  int latency_min = 40;
  int latency_max = 40;
  int gap_pct = 0;
  int stall_permille = 0;
  int stall_min = 0;
  int stall_max = 0;
  int error_pct = 0;
  logic [31:0] rng = 32'h2545_F491;

  // contents
  logic [31:0] epoch [4];

  // totals since the last core reset
  int accepted = 0;
  int error_bursts = 0;

  // beats offered since the start, and a limit below which the bench can hold the rest back
  longint offered = 0;
  longint offer_limit = -1;

  int beat = 0;
  int stall_left = 0;
  logic error_seen = 1'b0;
  logic ar_waiting = 1'b0;
  logic [31:0] ar_waiting_address;

  function automatic void set_timing(input int min_cycles, input int max_cycles, input int gaps, input int seed);
    latency_min = min_cycles;
    latency_max = max_cycles;
    gap_pct = gaps;
    rng = seed_state(seed, 32'h5EED_A111);
  endfunction

  function automatic void set_stalls(input int permille, input int min_cycles, input int max_cycles);
    stall_permille = permille;
    stall_min = min_cycles;
    stall_max = max_cycles;
  endfunction

  function automatic void set_errors(input int percent);
    error_pct = percent;
  endfunction

  function automatic void set_epoch(input int slot, input logic [31:0] value);
    epoch[slot] = value;
  endfunction

  function automatic int outstanding();
    return bursts.size();
  endfunction

  function automatic void clear_totals();
    accepted = 0;
    error_bursts = 0;
  endfunction

  function automatic logic [127:0] beat_data(input logic [31:0] burst_address, input int index);
    logic [127:0] data;
    logic [31:0] address;
    for (int i = 0; i < 16; i++) begin
      address = burst_address + 32'(16 * index + i);
      data[8*i +: 8] = memory_byte(address, epoch[int'(address[31:28]) - 1]);
    end
    return data;
  endfunction

  // data channel first, so a burst accepted in this cycle is not yet outstanding
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bursts.delete();
      arready <= 1'b0;
      stall_left = 0;
      ar_waiting = 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      rresp <= '0;
      beat = 0;
      error_seen = 1'b0;
    end else begin
      logic taken;
      taken = rvalid && rready;
      if (bursts.size() > 0 && !rready)
        fail($sformatf("rready low with a read outstanding at %08h", bursts[0].address));

      if (taken) begin
        if (rresp != '0 && !error_seen) begin
          error_bursts++;
          error_seen = 1'b1;
        end
        if (rlast) begin
          void'(bursts.pop_front());
          beat = 0;
          error_seen = 1'b0;
        end else begin
          beat++;
        end
      end

      if (taken || !rvalid) begin
        if (bursts.size() > 0 && cycle >= bursts[0].due && (offer_limit < 0 || offered < offer_limit) &&
            random_range(rng, 1, 100) > gap_pct) begin
          offered++;
          rvalid <= 1'b1;
          rdata <= beat_data(bursts[0].address, beat);
          rlast <= (beat == 31);
          rresp <= (bursts[0].error_beat == beat || bursts[0].error_beat == ALL_BEATS) ? RESP_SLVERR : 2'b00;
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end

      if (ar_waiting && (!arvalid || araddr != ar_waiting_address))
        fail($sformatf("AR request withdrawn or changed before arready (address %08h)", ar_waiting_address));

      if (arvalid && arready) begin
        burst_t burst;
        if (arlen != 8'd31 || arsize != 3'd4 || arburst != 2'd1)
          fail($sformatf("AR burst %08h has arlen %0d arsize %0d arburst %0d", araddr, arlen, arsize, arburst));
        if (araddr[8:0] != '0)
          fail($sformatf("AR address %08h is not a tile address", araddr));
        if (araddr[31:28] < 4'd1 || araddr[31:28] > 4'd4)
          fail($sformatf("AR address %08h lies in no slot region", araddr));
        if (bursts.size() >= 4)
          fail($sformatf("fifth read outstanding at %08h", araddr));
        burst.address = araddr;
        burst.due = cycle + longint'(random_range(rng, latency_min, latency_max)) - 1;
        burst.error_beat = NO_ERROR;
        if (random_range(rng, 1, 100) <= error_pct)
          burst.error_beat = random_range(rng, 0, ALL_BEATS);
        bursts.push_back(burst);
        accepted++;
      end
      ar_waiting = arvalid && !arready;
      ar_waiting_address = araddr;

      if (stall_left > 0) begin
        stall_left--;
        arready <= 1'b0;
      end else if (stall_permille > 0 && random_range(rng, 1, 1000) <= stall_permille) begin
        stall_left = random_range(rng, stall_min, stall_max);
        arready <= 1'b0;
      end else begin
        arready <= 1'b1;
      end
    end
  end

endmodule
