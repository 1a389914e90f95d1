`timescale 1ns/1ps

module emt_reset_xcheck;

  // The internal reset of a domain starts at the third edge after its pin falls, and key_ready,
  // result_valid and reg_ack load 0 on that same edge, so they are judged from that edge on.
  localparam int RESET_START_EDGE = 3;
  localparam int RESET_REG_EDGES = 12;
  localparam int INIT_LIMIT_EDGES = 1000;
  localparam int SETTLE_EDGES = 32;
  localparam int ACK_LIMIT_EDGES = 64;
  localparam int REPORT_LIMIT = 10;

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         key_valid = 1'b0;
  logic [103:0] key_data = '0;
  logic [7:0]   key_tag = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire          key_ready;
  wire          result_valid;
  wire          result_hit;
  wire  [1:0]   result_table;
  wire  [22:0]  result_action;
  wire  [7:0]   result_tag;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [7:0]   scan_out;

  emt dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .key_valid     (key_valid),
    .key_ready     (key_ready),
    .key_data      (key_data),
    .key_tag       (key_tag),
    .result_valid  (result_valid),
    .result_hit    (result_hit),
    .result_table  (result_table),
    .result_action (result_action),
    .result_tag    (result_tag),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  always #0.4545 core_clk = ~core_clk;
  always #2.5 reg_clk = ~reg_clk;

  // edge counts
  int core_edges = 0;
  int reg_edges = 0;
  int core_release_edge = -1;
  int reg_release_edge = -1;
  int core_samples = 0;
  int reg_samples = 0;
  int unknown_count = 0;
  int nonzero_count = 0;
  int init_edges = -1;
  bit start_unknown = 1'b0;

  always @(posedge core_clk) core_edges <= core_edges + 1;
  always @(posedge reg_clk) reg_edges <= reg_edges + 1;

  function automatic string phase(input logic pin_n);
    return pin_n ? "after release" : "in reset";
  endfunction

  // sampled at the falling edge, half a period after the edge that loaded them
  always @(negedge core_clk) begin
    if (core_edges >= RESET_START_EDGE) begin
      core_samples++;
      if ($isunknown(key_ready) || $isunknown(result_valid)) begin
        unknown_count++;
        if (unknown_count <= REPORT_LIMIT) begin
          $display("XCHECK unknown key_ready=%b result_valid=%b at %0.3f ns, core_clk edge %0d, %s",
                   key_ready, result_valid, $realtime, core_edges, phase(core_rst_n));
        end
      end else if (!core_rst_n && (key_ready || result_valid)) begin
        nonzero_count++;
        if (nonzero_count <= REPORT_LIMIT) begin
          $display("XCHECK high in reset key_ready=%b result_valid=%b at %0.3f ns, core_clk edge %0d",
                   key_ready, result_valid, $realtime, core_edges);
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_edges >= RESET_START_EDGE) begin
      reg_samples++;
      if ($isunknown(reg_ack)) begin
        unknown_count++;
        if (unknown_count <= REPORT_LIMIT) begin
          $display("XCHECK unknown reg_ack=%b at %0.3f ns, reg_clk edge %0d, %s",
                   reg_ack, $realtime, reg_edges, phase(reg_rst_n));
        end
      end else if (!reg_rst_n && reg_ack) begin
        nonzero_count++;
        if (nonzero_count <= REPORT_LIMIT) begin
          $display("XCHECK high in reset reg_ack=%b at %0.3f ns, reg_clk edge %0d",
                   reg_ack, $realtime, reg_edges);
        end
      end
    end
  end

  // without unknown registers at the start the check proves nothing
  initial begin
    #0.2;
    start_unknown = $isunknown(key_ready) && $isunknown(result_valid) && $isunknown(reg_ack);
  end

  // resets, released apart and off the clock edges
  initial begin
    logic [31:0] status;
    bit          acked;

    repeat (RESET_REG_EDGES) @(posedge reg_clk);
    #1.3 core_rst_n = 1'b1;
    core_release_edge = core_edges;
    @(posedge reg_clk);
    #0.7 reg_rst_n = 1'b1;
    reg_release_edge = reg_edges;

    // initialisation ends when key_ready rises
    while (core_edges - core_release_edge < INIT_LIMIT_EDGES && key_ready !== 1'b1) begin
      @(negedge core_clk);
    end
    if (key_ready === 1'b1) begin
      init_edges = core_edges - core_release_edge;
    end
    repeat (SETTLE_EDGES) @(negedge core_clk);

    // one STATUS read after release
    acked = 1'b0;
    status = 'x;
    @(negedge reg_clk);
    reg_addr = 16'h0004;
    reg_write = 1'b0;
    reg_req = 1'b1;
    repeat (ACK_LIMIT_EDGES) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1 && !acked) begin
        acked = 1'b1;
        status = reg_rdata;
        reg_req = 1'b0;
      end
    end

    if (start_unknown && unknown_count == 0 && nonzero_count == 0 && init_edges > 0 && acked
        && !$isunknown(status) && status[0] && reg_ack === 1'b0 && core_samples > 0 && reg_samples > 0) begin
      $display("XCHECK PASS %0d core and %0d reg samples, initialisation %0d core edges, STATUS 0x%08h",
               core_samples, reg_samples, init_edges, status);
    end else begin
      $display("XCHECK FAIL unknown %0d, high in reset %0d, unknown at start %0d, initialisation %0d core edges, STATUS %b acked %0d, final reg_ack %b",
               unknown_count, nonzero_count, start_unknown, init_edges, status, acked, reg_ack);
    end
    $finish;
  end

endmodule
