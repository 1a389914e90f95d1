`timescale 1ns/1ps

module emt_power_replay;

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

  string       record_path;
  string       dump_path;
  real         from_ns;
  int          file;
  int          kind;
  longint      time_ps;
  longint      now_ps = 0;
  int          fields;
  longint      lines = 0;
  longint      compared = 0;
  longint      mismatches = 0;

  // recorded values
  logic         core_clk_next;
  logic         reg_clk_next;
  logic         core_rst_n_next;
  logic         reg_rst_n_next;
  logic         key_valid_next;
  logic [103:0] key_data_next;
  logic [7:0]   key_tag_next;
  logic         reg_req_next;
  logic         reg_write_next;
  logic [15:0]  reg_addr_next;
  logic [31:0]  reg_wdata_next;
  logic         scan_en_next;
  logic         test_mode_next;
  logic [7:0]   scan_in_next;
  logic         key_ready_recorded;
  logic         result_valid_recorded;
  logic         result_hit_recorded;
  logic [1:0]   result_table_recorded;
  logic [22:0]  result_action_recorded;
  logic [7:0]   result_tag_recorded;
  logic [7:0]   scan_out_recorded;
  logic         reg_ack_recorded;
  logic [31:0]  reg_rdata_recorded;

  task automatic mismatch(string domain, logic [43:0] netlist, logic [43:0] recorded);
    mismatches++;
    if (mismatches <= REPORT_LIMIT) begin
      $display("REPLAY mismatch of %s outputs at %0d ps: netlist %h, workload %h", domain, time_ps,
               netlist, recorded);
    end
  endtask

  // Clock edges are applied at once and the other inputs after them, so that an input that
  // changed at an edge is taken at the next edge, as in the recorded run.
  initial begin
    if (!$value$plusargs("record_file=%s", record_path) || !$value$plusargs("dump_file=%s", dump_path)
        || !$value$plusargs("dump_from_ns=%f", from_ns)) begin
      $display("REPLAY FAIL missing +record_file, +dump_file or +dump_from_ns");
      $finish;
    end
    file = $fopen(record_path, "r");
    if (file == 0) begin
      $display("REPLAY FAIL cannot open %s", record_path);
      $finish;
    end

    fork
      begin
        #(from_ns);
        $dumpfile(dump_path);
        $dumpvars(0, dut);
      end
    join_none

    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d", kind, time_ps);
      if (fields <= 0) break;
      lines++;
      if (fields != 2 || time_ps < now_ps) begin
        $display("REPLAY FAIL cannot read line %0d of %s", lines, record_path);
        $finish;
      end
      if (time_ps > now_ps) begin
        #((time_ps - now_ps) / 1000.0);
        now_ps = time_ps;
      end
      case (kind)
        0: begin
          fields = $fscanf(file, "%b %b %b %b %b %h %h %b %b %h %h %b %b %h\n", core_clk_next,
                           reg_clk_next, core_rst_n_next, reg_rst_n_next, key_valid_next,
                           key_data_next, key_tag_next, reg_req_next, reg_write_next,
                           reg_addr_next, reg_wdata_next, scan_en_next, test_mode_next,
                           scan_in_next);
          if (fields != 14) begin
            $display("REPLAY FAIL cannot read line %0d of %s", lines, record_path);
            $finish;
          end
          core_clk = core_clk_next;
          reg_clk = reg_clk_next;
          core_rst_n <= core_rst_n_next;
          reg_rst_n <= reg_rst_n_next;
          key_valid <= key_valid_next;
          key_data <= key_data_next;
          key_tag <= key_tag_next;
          reg_req <= reg_req_next;
          reg_write <= reg_write_next;
          reg_addr <= reg_addr_next;
          reg_wdata <= reg_wdata_next;
          scan_en <= scan_en_next;
          test_mode <= test_mode_next;
          scan_in <= scan_in_next;
        end
        1: begin
          fields = $fscanf(file, "%b %b %b %h %h %h %h\n", key_ready_recorded, result_valid_recorded,
                           result_hit_recorded, result_table_recorded, result_action_recorded,
                           result_tag_recorded, scan_out_recorded);
          if (fields != 7) begin
            $display("REPLAY FAIL cannot read line %0d of %s", lines, record_path);
            $finish;
          end
          if (time_ps >= from_ns * 1000.0) begin
            compared++;
            if ({key_ready, result_valid, result_hit, result_table, result_action, result_tag, scan_out}
                !== {key_ready_recorded, result_valid_recorded, result_hit_recorded, result_table_recorded,
                     result_action_recorded, result_tag_recorded, scan_out_recorded}) begin
              mismatch("core", {key_ready, result_valid, result_hit, result_table, result_action,
                                result_tag, scan_out},
                       {key_ready_recorded, result_valid_recorded, result_hit_recorded, result_table_recorded,
                        result_action_recorded, result_tag_recorded, scan_out_recorded});
            end
          end
        end
        2: begin
          fields = $fscanf(file, "%b %h\n", reg_ack_recorded, reg_rdata_recorded);
          if (fields != 2) begin
            $display("REPLAY FAIL cannot read line %0d of %s", lines, record_path);
            $finish;
          end
          if (time_ps >= from_ns * 1000.0) begin
            compared++;
            if ({reg_ack, reg_rdata} !== {reg_ack_recorded, reg_rdata_recorded}) begin
              mismatch("reg", {11'd0, reg_ack, reg_rdata}, {11'd0, reg_ack_recorded, reg_rdata_recorded});
            end
          end
        end
        default: begin
          $display("REPLAY FAIL cannot read line %0d of %s", lines, record_path);
          $finish;
        end
      endcase
    end

    #1;
    if (compared > 0 && mismatches == 0) begin
      $display("REPLAY PASS %0d lines, %0d output samples equal from %0.3f ns", lines, compared, from_ns);
    end else begin
      $display("REPLAY FAIL %0d of %0d output samples differ from the workload run", mismatches, compared);
    end
    $finish;
  end

endmodule
