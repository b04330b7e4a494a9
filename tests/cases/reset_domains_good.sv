// Reset-domain check input: the same register vector behind a synchroniser that also asserts at a clock edge,
// and a second vector cleared asynchronously with its own synchroniser

module reset_domains_good (
  input  logic       clk,
  input  logic       arst_n,
  input  logic       load,
  input  logic [7:0] d,
  output logic [7:0] q,
  output logic [7:0] q_async
);

  logic [1:0] sync_q;
  logic [7:0] value_q;
  logic [1:0] clear_q;
  logic [7:0] other_q;

  // Assertion and release at clock edges
  always_ff @(posedge clk) begin
    sync_q <= {sync_q[0], arst_n};
  end

  always_ff @(posedge clk) begin
    if (!sync_q[1]) begin
      value_q <= 8'h00;
    end else if (load) begin
      value_q <= d;
    end
  end

  // Asynchronous assertion, and a vector cleared with it
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      clear_q <= 2'b00;
    end else begin
      clear_q <= {clear_q[0], 1'b1};
    end
  end

  always_ff @(posedge clk or negedge clear_q[1]) begin
    if (!clear_q[1]) begin
      other_q <= 8'h00;
    end else if (load) begin
      other_q <= d;
    end
  end

  assign q = value_q;
  assign q_async = other_q;

endmodule
