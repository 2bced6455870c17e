// APB register file and the APB side of the coefficient command handshake.
module thp_apb_slave (
  input  logic              pclk,
  input  logic              apb_rst_n,
  input  logic              scan_en,
  input  logic              core_running,   // core reset flag, released on pclk

  // APB
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [11:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,

  // To the core
  output logic              enable,
  output logic              run_enable,     // CTRL.ENABLE AND the line enables in step
  output logic              request,
  output logic [10:0]       request_tone,
  output logic              request_write,
  output logic [255:0]      request_data,
  input  logic              acknowledge,
  input  logic [255:0]      read_data,

  // Line enable handshake
  output logic              line_request,
  output logic [3:0]        line_payload,
  input  logic              line_acknowledge
);

  // REGISTER MAP
  localparam logic [9:0] CTRL       = 10'h000;
  localparam logic [9:0] STATUS     = 10'h001;
  localparam logic [9:0] COEF_TONE  = 10'h002;
  localparam logic [9:0] COEF_CMD   = 10'h003;
  localparam logic [9:0] LINE_ENABLE = 10'h004;
  localparam logic [9:0] COEF_WDATA = 10'h008;  // eight words
  localparam logic [9:0] COEF_RDATA = 10'h010;  // eight words

  logic [9:0]       word_address;
  logic             transfer;
  logic             register_write;
  logic             known_operation;
  logic             command;
  logic             acknowledge_sync;
  logic [1:0]       core_running_pipe;
  logic             core_in_reset;
  logic [1:0]       flag_valid;       // flag pipe refilled after an APB reset
  logic             raise;
  logic             read_copy;
  logic             aborted;
  logic             busy;
  logic [7:0][31:0] coef_wdata;
  logic [7:0][31:0] coef_rdata;
  logic [31:0]      read_mux;
  logic             register_clock;
  logic             enable_next;

  // The ECO on the released layout joins these nets to the existing response and read data flops.
  (* keep *) logic       line_enable_write;
  (* keep *) logic       line_enable_ready;
  (* keep *) logic       line_enable_error;
  (* keep *) logic [3:0] line_enable_read;

  // CROSSINGS
  thp_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // The released flag passes two more flops before any logic reads it, so that a late or
  // metastable assertion edge is resolved. Their reset value reads as core in reset.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      core_running_pipe <= '0;
      flag_valid <= '0;
    end else begin
      core_running_pipe <= {core_running_pipe[0], core_running};
      flag_valid <= {flag_valid[0], 1'b1};
    end
  end

  assign core_in_reset = !core_running_pipe[1];

  // DECODE
  // Register accesses act in the setup cycle so that pready can be registered with no wait
  // state. A command stays open through its access phase until its handshake ends. No access
  // counts while the slave is held in reset, so the registers without reset take nothing then;
  // an access whose setup phase ends in reset is taken at the first edge after the release.
  assign word_address    = apb_paddr[11:2];
  assign transfer        = apb_rst_n && apb_psel && (!apb_penable || !apb_pready);
  assign register_write  = transfer && apb_pwrite;
  assign known_operation = (apb_pwdata == 32'd1) || (apb_pwdata == 32'd2);
  assign command         = register_write && (word_address == COEF_CMD) && known_operation;

  // A command after an APB reset waits until the flag pipe holds the real core state.
  assign raise     = command && !request && flag_valid[1] && !core_in_reset && !acknowledge_sync;
  assign read_copy = request && acknowledge_sync && !core_in_reset && !request_write;
  assign busy      = acknowledge_sync && !request;

  // HANDSHAKE AND RESPONSE
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      request <= 1'b0;
      aborted <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;

      if (transfer && !command) begin
        apb_pready <= 1'b1;
      end else if (command && request) begin
        if (core_in_reset) begin
          request <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          aborted <= 1'b1;
        end else if (acknowledge_sync) begin
          request <= 1'b0;
          apb_pready <= 1'b1;
          aborted <= 1'b0;
        end
      end else if (command && flag_valid[1] && core_in_reset) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        aborted <= 1'b1;
      end else if (raise) begin
        request <= 1'b1;
      end

      if (line_enable_write) begin
        apb_pready <= line_enable_ready;
        apb_pslverr <= line_enable_error;
      end
    end
  end

  // LINE ENABLE
  assign enable_next = (register_write && (word_address == CTRL)) ? apb_pwdata[0] : enable;

  thp_line_enable u_line_enable (
    .pclk          (pclk),
    .apb_rst_n     (apb_rst_n),
    .core_in_reset (core_in_reset),
    .flag_valid    (flag_valid[1]),
    .transfer      (transfer),
    .write         (apb_pwrite),
    .select        (word_address == LINE_ENABLE),
    .write_data    (apb_pwdata[3:0]),
    .enable_next   (enable_next),
    .write_access  (line_enable_write),
    .ready         (line_enable_ready),
    .error         (line_enable_error),
    .read_data     (line_enable_read),
    .run_enable    (run_enable),
    .request       (line_request),
    .payload       (line_payload),
    .acknowledge   (line_acknowledge)
  );

  // READ MUX
  always_comb begin
    read_mux = '0;
    if (word_address == CTRL) begin
      read_mux[0] = enable;
    end
    if (word_address == STATUS) begin
      read_mux[2:0] = {aborted, core_in_reset, busy};
    end
    if (word_address == COEF_TONE) begin
      read_mux[10:0] = request_tone;
    end
    for (int i = 0; i < 8; i++) begin
      if (word_address == COEF_WDATA + 10'(i)) begin
        read_mux = coef_wdata[i];
      end
      if (word_address == COEF_RDATA + 10'(i)) begin
        read_mux = coef_rdata[i];
      end
    end
  end

  // REGISTER FILE
  thp_clock_gate u_register_gate (
    .clk         (pclk),
    .enable      (transfer || read_copy),
    .test_enable (scan_en),
    .gated_clk   (register_clock)
  );

  always_ff @(posedge register_clock or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      enable <= 1'b0;
      apb_prdata <= '0;
    end else begin
      if (register_write && (word_address == CTRL)) begin
        enable <= apb_pwdata[0];
      end
      if (transfer && !apb_pwrite) begin
        apb_prdata <= read_mux | {28'd0, line_enable_read};
      end
    end
  end

  // Command payload and read data keep their contents through an APB reset, so that a
  // request cut by the reset never carries reset values into the core.
  always_ff @(posedge register_clock) begin
    if (register_write && (word_address == COEF_TONE)) begin
      request_tone <= apb_pwdata[10:0];
    end
    for (int i = 0; i < 8; i++) begin
      if (register_write && (word_address == COEF_WDATA + 10'(i))) begin
        coef_wdata[i] <= apb_pwdata;
      end
    end
    if (raise) begin
      request_write <= (apb_pwdata == 32'd1);
    end
    if (read_copy) begin
      coef_rdata <= read_data;
    end
  end

  assign request_data = coef_wdata;

endmodule
