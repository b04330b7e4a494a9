// Reset-domain check input: a register vector with a synchronous reset from an asynchronously cleared synchroniser

module reset_domains_bad (
  input  logic       clk,
  input  logic       arst_n,
  input  logic       load,
  input  logic [7:0] d,
  output logic [7:0] q
);

  logic [1:0] sync_q;
  logic [7:0] value_q;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!sync_q[1]) begin
      value_q <= 8'h00;
    end else if (load) begin
      value_q <= d;
    end
  end

  assign q = value_q;

endmodule
