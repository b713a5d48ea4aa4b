module xpf_reset_release (
  input  logic clk,
  input  logic rst_n,
  input  logic root_n,
  input  logic test_mode,
  output logic unit_rst_n
);

  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= root_n;
    end
  end

  // scan controls every flop reset straight from the port
  assign unit_rst_n = test_mode ? rst_n : released;

endmodule
