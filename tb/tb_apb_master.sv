module tb_apb_master
  import tb_pkg::*;
(
  input  logic        clk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TIMEOUT_CYCLES = 2000;

  // one request at a time, from a task to the clocked process
  logic request = 1'b0;
  logic request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] response_data;
  logic response_error;
  int transfers = 0;
  int waited = 0;
  int idle_left = 0;
  int idle_commits = 0;
  logic noise = 1'b0;
  logic [31:0] rng;

  // reads of two registers in turn, each setup phase right after the previous access phase
  logic chain = 1'b0;
  logic [11:0] chain_address [2];
  int chain_length = 0;
  logic [31:0] chain_data[$];

  // rng is seeded in this block because, seeded at its declaration, it kept the idle noise at zero in
  // Verilator
  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    rng = 32'h0A9B_0C0D;
  end

  always @(posedge clk) begin
    if (psel && penable) begin
      waited++;
      if (pready === 1'b1 && chain) begin
        if (pslverr)
          fail($sformatf("APB read of %03h answered pslverr", paddr));
        chain_data.push_back(prdata);
        transfers++;
        waited = 0;
        if (chain_data.size() < chain_length) begin
          penable <= 1'b0;
          paddr <= chain_address[chain_data.size() % 2];
        end else begin
          psel <= 1'b0;
          penable <= 1'b0;
          chain = 1'b0;
          idle_left = random_range(rng, 0, 2);
        end
      end else if (pready === 1'b1) begin
        response_data = prdata;
        response_error = pslverr;
        psel <= 1'b0;
        penable <= 1'b0;
        transfers++;
        request = 1'b0;
        idle_left = random_range(rng, 0, 2);
      end else if (waited > TIMEOUT_CYCLES) begin
        fail($sformatf("APB access to %03h never completed", paddr));
      end
    end else if (psel) begin
      penable <= 1'b1;
    end else if (chain && idle_left == 0) begin
      psel <= 1'b1;
      pwrite <= 1'b0;
      paddr <= chain_address[0];
      noise = 1'b0;
      waited = 0;
    end else if (request && idle_left == 0) begin
      psel <= 1'b1;
      pwrite <= request_write;
      paddr <= request_address;
      pwdata <= request_data;
      noise = 1'b0;
      waited = 0;
    end else begin
      // register addresses with random data while idle, which the slave must ignore without psel
      if (noise && pwrite && paddr == REG_CONTROL && pwdata[0])
        idle_commits++;
      if (idle_left > 0)
        idle_left--;
      pwrite <= next_random(rng) & 1;
      paddr <= 12'(4 * random_range(rng, 0, 18));
      pwdata <= next_random(rng);
      noise = 1'b1;
    end
  end

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    wait (!request);
    request_write = write;
    request_address = address;
    request_data = data;
    request = 1'b1;
    wait (!request);
    read_data = response_data;
    error = response_error;
  endtask

  // count reads, alternately of first and second, into chain_data
  task automatic read_alternately(input logic [11:0] first, input logic [11:0] second, input int count);
    wait (!request && !chain);
    chain_address[0] = first;
    chain_address[1] = second;
    chain_length = count;
    chain_data.delete();
    chain = 1'b1;
    wait (!chain);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused, error);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic error);
    transfer(1'b0, address, '0, data, error);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic error;
    write(address, data, error);
    if (error)
      fail($sformatf("APB write of %08h to %03h answered pslverr", data, address));
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    logic error;
    read(address, data, error);
    if (error)
      fail($sformatf("APB read of %03h answered pslverr", address));
  endtask

endmodule
