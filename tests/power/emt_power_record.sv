module emt_power_record;

  emt_tb bench ();

  int    file = 0;
  string path;

  initial begin
    if ($value$plusargs("record_file=%s", path)) begin
      file = $fopen(path, "w");
    end
  end

  // every change of an input
  always @(bench.core_clk, bench.reg_clk, bench.core_rst_n, bench.reg_rst_n, bench.key_valid,
           bench.key_data, bench.key_tag, bench.reg_req, bench.reg_write, bench.reg_addr,
           bench.reg_wdata, bench.scan_en, bench.test_mode, bench.scan_in) begin
    if (file != 0) begin
      $fwrite(file, "0 %0d %b %b %b %b %b %h %h %b %b %h %h %b %b %h\n", longint'($realtime / 1ps),
              bench.core_clk, bench.reg_clk, bench.core_rst_n, bench.reg_rst_n, bench.key_valid,
              bench.key_data, bench.key_tag, bench.reg_req, bench.reg_write, bench.reg_addr,
              bench.reg_wdata, bench.scan_en, bench.test_mode, bench.scan_in);
    end
  end

  // outputs of each domain at its falling edge, half a period from any change
  always @(negedge bench.core_clk) begin
    if (file != 0) begin
      $fwrite(file, "1 %0d %b %b %b %h %h %h %h\n", longint'($realtime / 1ps), bench.key_ready,
              bench.result_valid, bench.result_hit, bench.result_table, bench.result_action,
              bench.result_tag, bench.scan_out);
    end
  end

  always @(negedge bench.reg_clk) begin
    if (file != 0) begin
      $fwrite(file, "2 %0d %b %h\n", longint'($realtime / 1ps), bench.reg_ack, bench.reg_rdata);
    end
  end

endmodule
