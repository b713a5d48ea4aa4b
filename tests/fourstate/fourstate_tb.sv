`timescale 1ns/1ps

module fourstate_tb;

  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_egr = 1'b0;
  logic rst_core_n;
  logic rst_axi_n;
  logic rst_egr_n;

  always #3.6765 clk_core = ~clk_core;
  always #7.353 clk_axi = ~clk_axi;
  always #4.0 clk_egr = ~clk_egr;

  logic egr_valid;
  logic [31:0] egr_data;
  logic egr_sof;
  logic egr_eof;
  logic egr_err;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_arready;
  logic axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic [7:0] test_scan_out;
  logic test_mbist_done;
  logic test_mbist_fail;

  octans_xpf dut (
    .clk_core(clk_core),
    .clk_axi(clk_axi),
    .clk_egr(clk_egr),
    .rst_core_n(rst_core_n),
    .rst_axi_n(rst_axi_n),
    .rst_egr_n(rst_egr_n),
    .sym_h_valid(1'b0),
    .sym_h_i(10'd0),
    .sym_h_q(10'd0),
    .sym_v_valid(1'b0),
    .sym_v_i(10'd0),
    .sym_v_q(10'd0),
    .egr_valid(egr_valid),
    .egr_ready(1'b1),
    .egr_data(egr_data),
    .egr_sof(egr_sof),
    .egr_eof(egr_eof),
    .egr_err(egr_err),
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_awaddr(12'd0),
    .axi_wvalid(1'b0),
    .axi_wready(axi_wready),
    .axi_wdata(32'd0),
    .axi_wstrb(4'd0),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b1),
    .axi_bresp(axi_bresp),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_araddr(12'd0),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b1),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .test_mode(1'b0),
    .test_scan_en(1'b0),
    .test_scan_in(8'd0),
    .test_scan_out(test_scan_out),
    .test_mbist_mode(1'b0),
    .test_mbist_start(1'b0),
    .test_mbist_done(test_mbist_done),
    .test_mbist_fail(test_mbist_fail)
  );

  // control outputs
  wire [15:0] control = {egr_valid, egr_sof, egr_eof, egr_err, axi_awready, axi_wready, axi_bvalid,
                         axi_arready, axi_rvalid, test_mbist_done, test_mbist_fail, axi_bresp, axi_rresp,
                         |test_scan_out};

  integer checked = 0;
  integer unknown = 0;

  initial begin
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_egr_n = 1'b0;
    #100;
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_egr_n = 1'b1;

    // outputs settle once the reset synchronizers release
    repeat (8) @(posedge clk_axi);

    repeat (400) begin
      @(negedge clk_core);
      checked = checked + 1;
      if ($isunknown(control)) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("unknown control output at %0t: %b", $time, control);
      end
    end

    if (unknown == 0 && checked > 0)
      $display("fourstate: 1 passed, 0 failed");
    else
      $display("fourstate: 0 passed, 1 failed (%0d of %0d samples unknown)", unknown, checked);
    $finish;
  end

endmodule
