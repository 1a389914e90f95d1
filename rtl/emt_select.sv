module emt_select (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_early_n,
  input  logic              lookup_e1,
  input  logic              probe_e1,
  input  logic              occupied_e1,
  input  logic [7:0]        tag_e1,
  input  logic [11:0]       main_hit_e3,
  input  logic [11:0]       main_valid_e3,
  input  logic [11:0][22:0] main_action_e3,
  input  logic [1:0]        hit_a_e4,
  input  logic [1:0]        valid_a_e4,
  input  logic [1:0][22:0]  action_a_e4,
  input  logic              hit_b_e4,
  input  logic              valid_b_e4,
  input  logic [22:0]       action_b_e4,
  output logic              result_valid,
  output logic              result_hit,
  output logic [1:0]        result_table,
  output logic [22:0]       result_action,
  output logic [7:0]        result_tag,
  output logic              occupied_e2,
  output logic              occupied_e3,
  output logic              occupied_e4,
  output logic              probe_e4,
  output logic              found,
  output logic [1:0]        found_table,
  output logic [3:0]        found_way,
  output logic [22:0]       found_action,
  output logic              main_free,
  output logic [3:0]        main_free_way,
  output logic              backa_free,
  output logic              backa_free_way,
  output logic              backb_free
);

  logic        lookup_e2;
  logic        lookup_e3;
  logic        lookup_e4;
  logic        probe_e2;
  logic        probe_e3;
  logic [7:0]  tag_e2;
  logic [7:0]  tag_e3;
  logic [7:0]  tag_e4;
  logic [11:0] first_hit;
  logic [11:0] first_free;
  logic [3:0]  hit_way;
  logic [3:0]  free_way;
  logic [22:0] hit_action;
  logic        main_hit_e4;
  logic [3:0]  main_way_e4;
  logic [22:0] main_action_e4;
  logic        main_free_e4;
  logic [3:0]  main_free_way_e4;
  logic        found_a;
  logic [22:0] backa_action;
  logic        result_next;

  // slot kind and tag
  always_ff @(posedge clk) begin
    lookup_e2 <= rst_n & lookup_e1;
    lookup_e3 <= rst_n & lookup_e2;
    lookup_e4 <= rst_n & lookup_e3;
    probe_e2 <= rst_n & probe_e1;
    probe_e3 <= rst_n & probe_e2;
    probe_e4 <= rst_n & probe_e3;
    occupied_e2 <= rst_n & occupied_e1;
    occupied_e3 <= rst_n & occupied_e2;
    occupied_e4 <= rst_n & occupied_e3;
    tag_e2 <= tag_e1;
    tag_e3 <= tag_e2;
    tag_e4 <= tag_e3;
  end

  // main priority, lowest way first
  assign first_hit = main_hit_e3 & ~(main_hit_e3 - 12'd1);
  assign first_free = ~main_valid_e3 & ~(~main_valid_e3 - 12'd1);

  always_comb begin
    hit_way = 4'd0;
    free_way = 4'd0;
    hit_action = 23'd0;
    for (int w = 0; w < 12; w++) begin
      hit_way = hit_way | (first_hit[w] ? 4'(w) : 4'd0);
      free_way = free_way | (first_free[w] ? 4'(w) : 4'd0);
      hit_action = hit_action | (first_hit[w] ? main_action_e3[w] : 23'd0);
    end
  end

  always_ff @(posedge clk) begin
    main_hit_e4 <= |main_hit_e3;
    main_way_e4 <= hit_way;
    main_action_e4 <= hit_action;
    main_free_e4 <= ~&main_valid_e3;
    main_free_way_e4 <= free_way;
  end

  // main, then A, then B
  assign found_a = |hit_a_e4;
  assign backa_action = hit_a_e4[0] ? action_a_e4[0] : action_a_e4[1];
  assign found = main_hit_e4 | found_a | hit_b_e4;
  assign found_table = main_hit_e4 ? 2'd0 : found_a ? 2'd1 : hit_b_e4 ? 2'd2 : 2'd0;
  assign found_way = main_hit_e4 ? main_way_e4 : {3'd0, found_a & ~hit_a_e4[0]};
  assign found_action = main_hit_e4 ? main_action_e4 : found_a ? backa_action : hit_b_e4 ? action_b_e4 : 23'd0;

  // first free way of each table, for the update engine
  assign main_free = main_free_e4;
  assign main_free_way = main_free_way_e4;
  assign backa_free = ~&valid_a_e4;
  assign backa_free_way = valid_a_e4[0];
  assign backb_free = ~valid_b_e4;

  // result data stay 0 while result_valid is low
  assign result_next = rst_early_n & lookup_e4;

  always_ff @(posedge clk) begin
    result_valid <= result_next;
    result_hit <= result_next & found;
    result_table <= result_next ? found_table : 2'd0;
    result_action <= result_next ? found_action : 23'd0;
    result_tag <= result_next ? tag_e4 : 8'd0;
  end

endmodule
