module emt_main_channel #(
  parameter int CHANNEL = 0
) (
  input  logic                  clk,
  input  logic                  update_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  lookup_e1,
  input  logic                  probe_e1,
  input  logic                  init_e1,
  input  logic                  write_e1,
  input  logic [3:0]            way_e1,
  input  logic                  entry_valid_e1,
  input  logic [103:0]          key_e1,
  input  logic [103:0]          write_key,
  input  logic [22:0]           write_action,
  output logic [1:0]            enable,
  output logic [1:0]            write,
  output logic [1:0][255:0]     write_data,
  input  logic [1:0][255:0]     read_data,
  output logic [103:0]          key_e2,
  output logic [3:0]            hit_e3,
  output logic [3:0]            valid_e3,
  output logic [3:0][22:0]      action_e3,
  input  logic [3:0]            readback_select,
  input  logic [1:0]            readback_beat,
  output logic [31:0]           readback_word
);

  logic [127:0]       entry_e1;
  logic               read_valid_e2;
  logic               probe_e2;
  logic [1:0][255:0]  partner;
  logic [3:0][3:0]    readback_pick;
  logic [3:0][31:0]   readback_part;

  assign entry_e1 = {write_action, entry_valid_e1, write_key};

  // macro control and write data
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic         target;
    logic         partner_clk;
    logic [255:0] partner_word;

    assign target = write_e1 & (way_e1[3:1] == 3'(2 * CHANNEL + m));
    assign enable[m] = lookup_e1 | probe_e1 | init_e1 | target;
    assign write[m] = init_e1 | target;

    // the way not written keeps the word read by the probe
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic replace;

      assign replace = init_e1 | (way_e1[0] == 1'(h));
      assign write_data[m][128*h +: 128] = replace ? entry_e1 : partner[m][128*h +: 128];
    end

    emt_clock_gate u_partner_gate (
      .clk         (update_clk),
      .enable      (probe_e2),
      .test_enable (scan_en),
      .gclk        (partner_clk)
    );

    always_ff @(posedge partner_clk) begin
      partner_word <= read_data[m];
    end

    assign partner[m] = partner_word;
  end

  // channel key copy, loaded as the address goes to the macros
  always_ff @(posedge clk) begin
    key_e2 <= key_e1;
    read_valid_e2 <= rst_n & (lookup_e1 | probe_e1);
    probe_e2 <= rst_n & probe_e1;
  end

  // way compares
  for (genvar w = 0; w < 4; w++) begin : g_way
    logic [127:0] entry;
    logic         match;

    assign entry = read_data[w / 2][128*(w % 2) +: 128];
    assign match = entry[103:0] == key_e2;

    always_ff @(posedge clk) begin
      hit_e3[w] <= read_valid_e2 & entry[104] & match;
      valid_e3[w] <= read_valid_e2 & entry[104];
      action_e3[w] <= entry[127:105];
    end
  end

  // READ words leave the channel from registers, one beat behind the
  // beat decode, so the long run to the update engine starts at a flop
  for (genvar w = 0; w < 4; w++) begin : g_readback
    for (genvar b = 0; b < 4; b++) begin : g_beat
      always_ff @(posedge update_clk) begin
        readback_pick[w][b] <= readback_select[w] & (readback_beat == 2'(b));
      end
    end

    always_comb begin
      readback_part[w] = 32'd0;
      for (int b = 0; b < 4; b++) begin
        readback_part[w] = readback_part[w] | (readback_pick[w][b] ? partner[w / 2][128*(w % 2) + 32*b +: 32] : 32'd0);
      end
    end
  end

  always_ff @(posedge update_clk) begin
    readback_word <= readback_part[0] | readback_part[1] | readback_part[2] | readback_part[3];
  end

endmodule
