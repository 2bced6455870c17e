// Core side of the LINE_ENABLE handshake and the line mask that the dispatch stage applies.
module thp_line_mask (
  input  logic       clk,
  input  logic       core_rst_n,

  // From the APB side, held while the request is high
  input  logic       request,
  input  logic [3:0] payload,

  output logic       acknowledge,
  output logic [3:0] line_mask
);

  logic request_sync;

  thp_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // The mask changes whole at the edge that raises the acknowledge.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_mask <= 4'hf;
      acknowledge <= 1'b0;
    end else if (request_sync && !acknowledge) begin
      line_mask <= payload;
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
