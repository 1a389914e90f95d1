module emt_statistics (
  input  logic        clk,
  input  logic        statistics_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lookup_e0,
  input  logic        result_hit,
  input  logic [1:0]  result_table,
  input  logic        filter_lookup_a,
  input  logic        filter_lookup_b,
  input  logic        cmd_done,
  input  logic [2:0]  stat_index,
  output logic [31:0] stat_value,
  output logic        statistics_next
);

  logic [6:0]       event_next;
  logic [6:0]       event_seen;
  logic [6:0][31:0] counter;

  // LOOKUPS, HITS_MAIN, HITS_A, HITS_B, FILTER_A, FILTER_B, COMMANDS
  assign event_next[0] = lookup_e0;
  assign event_next[1] = result_hit & (result_table == 2'd0);
  assign event_next[2] = result_hit & (result_table == 2'd1);
  assign event_next[3] = result_hit & (result_table == 2'd2);
  assign event_next[4] = filter_lookup_a;
  assign event_next[5] = filter_lookup_b;
  assign event_next[6] = cmd_done;

  assign statistics_next = |event_next;

  always_ff @(posedge clk) begin
    event_seen <= rst_n ? event_next : 7'd0;
  end

  // one leaf gate per counter
  for (genvar i = 0; i < 7; i++) begin : g_counter
    logic counter_clk;

    emt_clock_gate u_counter_gate (
      .clk         (statistics_clk),
      .enable      (event_seen[i] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      counter[i] <= rst_n ? counter[i] + 32'd1 : 32'd0;
    end
  end

  always_comb begin
    case (stat_index)
      3'd0: stat_value = counter[0];
      3'd1: stat_value = counter[1];
      3'd2: stat_value = counter[2];
      3'd3: stat_value = counter[3];
      3'd4: stat_value = counter[4];
      3'd5: stat_value = counter[5];
      3'd6: stat_value = counter[6];
      default: stat_value = 32'd0;
    endcase
  end

endmodule
