module emt_backup_channel (
  input  logic              clk,
  input  logic              update_clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              lookup_e1,
  input  logic              probe_e1,
  input  logic              init_e1,
  input  logic              write_backa_e1,
  input  logic              write_backb_e1,
  input  logic              way_e1,
  input  logic              entry_valid_e1,
  input  logic [7:0]        backa_set_e1,
  input  logic [7:0]        backb_set_e1,
  input  logic              filter_hit_a_e2,
  input  logic              filter_hit_b_e2,
  input  logic [103:0]      key_e2,
  input  logic [103:0]      write_key,
  input  logic [22:0]       write_action,
  output logic              backa_enable,
  output logic              backa_write,
  output logic [7:0]        backa_address,
  output logic [255:0]      backa_write_data,
  input  logic [255:0]      backa_read_data,
  output logic              backb_enable,
  output logic              backb_write,
  output logic [7:0]        backb_address,
  output logic [127:0]      backb_write_data,
  input  logic [127:0]      backb_read_data,
  output logic              filter_lookup_a,
  output logic              filter_lookup_b,
  output logic [1:0]        hit_a_e4,
  output logic [1:0]        valid_a_e4,
  output logic [1:0][22:0]  action_a_e4,
  output logic              hit_b_e4,
  output logic              valid_b_e4,
  output logic [22:0]       action_b_e4,
  input  logic [2:0]        readback_select,
  input  logic [1:0]        readback_beat,
  output logic [31:0]       readback_word
);

  logic               lookup_e2;
  logic               probe_e2;
  logic               init_e2;
  logic               write_backa_e2;
  logic               write_backb_e2;
  logic               way_e2;
  logic               entry_valid_e2;
  logic [127:0]       entry_e2;
  logic               read_a;
  logic               read_b;
  logic               read_valid_a_e3;
  logic               read_valid_b_e3;
  logic               probe_e3;
  logic [103:0]       key_e3;
  logic [255:0]       partner_a;
  logic [127:0]       capture_b;
  logic               partner_clk;
  logic [2:0][3:0]    readback_pick;
  logic [2:0][31:0]   readback_part;
  logic [2:0][127:0]  readback_entry;

  // backup addresses wait one stage for the filter
  always_ff @(posedge clk) begin
    lookup_e2 <= rst_n & lookup_e1;
    probe_e2 <= rst_n & probe_e1;
    init_e2 <= rst_n & init_e1;
    write_backa_e2 <= rst_n & write_backa_e1;
    write_backb_e2 <= rst_n & write_backb_e1;
    way_e2 <= way_e1;
    entry_valid_e2 <= entry_valid_e1;
    backa_address <= backa_set_e1;
    backb_address <= backb_set_e1;
  end

  // a lookup reads a backup table only on a filter hit
  assign filter_lookup_a = lookup_e2 & filter_hit_a_e2;
  assign filter_lookup_b = lookup_e2 & filter_hit_b_e2;
  assign read_a = filter_lookup_a | probe_e2;
  assign read_b = filter_lookup_b | probe_e2;

  assign entry_e2 = {write_action, entry_valid_e2, write_key};

  assign backa_enable = read_a | init_e2 | write_backa_e2;
  assign backa_write = init_e2 | write_backa_e2;
  assign backa_write_data[127:0] = (init_e2 | ~way_e2) ? entry_e2 : partner_a[127:0];
  assign backa_write_data[255:128] = (init_e2 | way_e2) ? entry_e2 : partner_a[255:128];

  assign backb_enable = read_b | init_e2 | write_backb_e2;
  assign backb_write = init_e2 | write_backb_e2;
  assign backb_write_data = entry_e2;

  // channel key copy, loaded as the backup address goes out
  always_ff @(posedge clk) begin
    key_e3 <= key_e2;
    read_valid_a_e3 <= rst_n & read_a;
    read_valid_b_e3 <= rst_n & read_b;
    probe_e3 <= rst_n & probe_e2;
  end

  // way compares
  for (genvar w = 0; w < 2; w++) begin : g_way_a
    logic [127:0] entry;
    logic         match;

    assign entry = backa_read_data[128*w +: 128];
    assign match = entry[103:0] == key_e3;

    always_ff @(posedge clk) begin
      hit_a_e4[w] <= read_valid_a_e3 & entry[104] & match;
      valid_a_e4[w] <= read_valid_a_e3 & entry[104];
      action_a_e4[w] <= entry[127:105];
    end
  end

  always_ff @(posedge clk) begin
    hit_b_e4 <= read_valid_b_e3 & backb_read_data[104] & (backb_read_data[103:0] == key_e3);
    valid_b_e4 <= read_valid_b_e3 & backb_read_data[104];
    action_b_e4 <= backb_read_data[127:105];
  end

  // probe words for writes and READ
  emt_clock_gate u_partner_gate (
    .clk         (update_clk),
    .enable      (probe_e3),
    .test_enable (scan_en),
    .gclk        (partner_clk)
  );

  always_ff @(posedge partner_clk) begin
    partner_a <= backa_read_data;
    capture_b <= backb_read_data;
  end

  // READ words leave the channel from registers, as in the main channels
  assign readback_entry[0] = partner_a[127:0];
  assign readback_entry[1] = partner_a[255:128];
  assign readback_entry[2] = capture_b;

  for (genvar w = 0; w < 3; w++) begin : g_readback
    for (genvar b = 0; b < 4; b++) begin : g_beat
      always_ff @(posedge update_clk) begin
        readback_pick[w][b] <= readback_select[w] & (readback_beat == 2'(b));
      end
    end

    always_comb begin
      readback_part[w] = 32'd0;
      for (int b = 0; b < 4; b++) begin
        readback_part[w] = readback_part[w] | (readback_pick[w][b] ? readback_entry[w][32*b +: 32] : 32'd0);
      end
    end
  end

  always_ff @(posedge update_clk) begin
    readback_word <= readback_part[0] | readback_part[1] | readback_part[2];
  end

endmodule
