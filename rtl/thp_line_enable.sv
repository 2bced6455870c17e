// APB side of the LINE_ENABLE handshake, with the resend after a reset and the in-step flag.
module thp_line_enable (
  input  logic       pclk,
  input  logic       apb_rst_n,
  input  logic       core_in_reset,   // as the APB logic reads it
  input  logic       flag_valid,      // flag pipe holds the real core state

  // Decoded access
  input  logic       transfer,
  input  logic       write,
  input  logic       select,          // LINE_ENABLE addressed
  input  logic [3:0] write_data,
  input  logic       enable_next,     // CTRL.ENABLE as the next edge leaves it

  // APB response while a LINE_ENABLE write is open
  output logic       write_access,
  output logic       ready,
  output logic       error,
  output logic [3:0] read_data,

  // To the core
  output logic       run_enable,
  output logic       request,
  output logic [3:0] payload,
  input  logic       acknowledge
);

  logic [3:0] line_enable;
  logic       resend;         // the request in flight is a resend
  logic       resend_due;
  logic       in_step;
  logic       in_step_next;
  logic       acknowledge_sync;
  logic       idle;
  logic       start_resend;
  logic       start_write;
  logic       refused;
  logic       completed;
  logic       resend_done;

  thp_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // DECODE
  // A resend goes ahead of any write, and a write raises its own request only once the
  // handshake is idle, so no access can complete on an acknowledge that is not its own.
  assign write_access = transfer && write && select;
  assign idle         = !request && !acknowledge_sync && flag_valid && !core_in_reset;
  assign start_resend = resend_due && idle;
  assign start_write  = write_access && idle && !resend_due;
  assign refused      = write_access && flag_valid && core_in_reset;
  assign completed    = write_access && request && !resend && acknowledge_sync && !core_in_reset;
  assign resend_done  = request && resend && acknowledge_sync && !core_in_reset;

  assign ready     = refused || completed;
  assign error     = refused;
  assign read_data = (transfer && !write && select) ? line_enable : 4'd0;

  // REGISTER
  // A write refused while the core is in reset still sets the register, and the resend
  // delivers it once the core is out of reset.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      line_enable <= 4'hf;
    end else if (start_write || refused) begin
      line_enable <= write_data;
    end
  end

  // HANDSHAKE
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      resend <= 1'b0;
    end else if (request && (core_in_reset || acknowledge_sync)) begin
      request <= 1'b0;
    end else if (start_resend || start_write) begin
      request <= 1'b1;
      resend <= start_resend;
    end
  end

  // The payload has no reset, so an APB reset never changes a value in flight.
  always_ff @(posedge pclk) begin
    if (start_resend) begin
      payload <= line_enable;
    end else if (start_write) begin
      payload <= write_data;
    end
  end

  // RESEND AND IN-STEP FLAG
  // Both resets leave the core mask and the register at 0xF, but either reset alone can
  // leave them apart, so tones wait until the resend has been acknowledged.
  assign in_step_next = core_in_reset ? 1'b0 : (resend_done || in_step);

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      resend_due <= 1'b1;
      in_step <= 1'b0;
      run_enable <= 1'b0;
    end else begin
      if (core_in_reset) begin
        resend_due <= 1'b1;
      end else if (start_resend) begin
        resend_due <= 1'b0;
      end
      in_step <= in_step_next;
      run_enable <= enable_next && in_step_next;
    end
  end

endmodule
