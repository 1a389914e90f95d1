`timescale 1ns/1ps

module emt_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 256;
  localparam int REPORT_LIMIT = 10;

  logic             clk = 1'b0;
  logic             key_valid = 1'b0;
  logic [103:0]     key_data = '0;
  logic [7:0]       key_tag = '0;
  logic             reg_req = 1'b0;
  logic             reg_write = 1'b0;
  logic [15:0]      reg_addr = '0;
  logic [31:0]      reg_wdata = '0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // shift mode holds both resets inactive, and test_mode takes them straight from the pins
  emt dut (
    .core_clk      (clk),
    .core_rst_n    (1'b1),
    .reg_clk       (clk),
    .reg_rst_n     (1'b1),
    .key_valid     (key_valid),
    .key_ready     (),
    .key_data      (key_data),
    .key_tag       (key_tag),
    .result_valid  (),
    .result_hit    (),
    .result_table  (),
    .result_action (),
    .result_tag    (),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (),
    .reg_rdata     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #5 clk = ~clk;

  // chain lengths and polarities, written from the netlist by scripts/shift_sim.py
  int chain_length [CHAINS];
  bit chain_inverts [CHAINS];
  initial begin
    `include "shift_chains.svh"
  end

  // a 32-bit Galois LFSR for each chain
  function automatic logic [31:0] advance(input logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'hA3000000 : state >> 1;
  endfunction

  logic [31:0]             lfsr [CHAINS];
  logic [PATTERN_BITS-1:0] sent [CHAINS];
  int                      checked = 0;
  int                      mismatches = 0;
  int                      longest = 0;

  // scan_out is sampled and scan_in driven at the falling edge, so after s rising edges
  // a chain of length L shows the bit sent at edge s - L
  initial begin
    logic expected;

    #0.1;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h1234_5678 ^ (32'h9E37_79B9 * (c + 1));
      if (chain_length[c] > longest) longest = chain_length[c];
    end
    for (int s = 0; s < longest + PATTERN_BITS; s++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (s >= chain_length[c] && s < chain_length[c] + PATTERN_BITS) begin
          expected = sent[c][s - chain_length[c]] ^ chain_inverts[c];
          checked++;
          if (scan_out[c] !== expected) begin
            mismatches++;
            if (mismatches <= REPORT_LIMIT) begin
              $display("SHIFT mismatch chain %0d bit %0d: scan_out %b, expected %b", c,
                       s - chain_length[c], scan_out[c], expected);
            end
          end
        end
        scan_in[c] = lfsr[c][0];
        if (s < PATTERN_BITS) sent[c][s] = lfsr[c][0];
        lfsr[c] = advance(lfsr[c]);
      end
    end

    if (mismatches == 0 && checked == CHAINS * PATTERN_BITS) begin
      $display("SHIFT PASS %0d bits checked", checked);
    end else begin
      $display("SHIFT FAIL %0d of %0d bits wrong", mismatches, checked);
    end
    $finish;
  end

endmodule
