// Top level of the Dauphin-THP precoder.
module thp_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Tone input
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [10:0]  in_tone,
  input  logic [127:0] in_point,

  // Precoded output
  output logic         out_valid,
  output logic [10:0]  out_tone,
  output logic [127:0] out_point,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int TILES = 6;
  localparam int TILE_CHAINS = 4;

  logic                    core_rst_n;
  logic                    ready_rst_n;
  logic                    apb_rst_n;
  logic                    core_running;

  logic                    enable;
  logic                    enable_sync;
  logic                    run_enable;
  logic                    line_request;
  logic [3:0]              line_payload;
  logic                    line_acknowledge;
  logic [3:0]              line_mask;
  logic                    request;
  logic [10:0]             request_tone;
  logic                    request_write;
  logic [255:0]            request_data;
  logic                    acknowledge;
  logic [255:0]            read_data;

  logic                    tone_valid;
  logic [10:0]             tone;
  logic                    stage_valid;
  logic [10:0]             stage_tone;
  logic [127:0]            stage_point;

  logic                    command_issue;
  logic                    command_write;
  logic [10:0]             command_tone;
  logic [255:0]            command_data;
  logic [1:0][255:0]       bank_word;

  logic [TILES-1:0]        disp_load;
  logic [10:0]             disp_tone;
  logic [127:0]            disp_point;
  logic [255:0]            disp_coef;

  logic [TILES-1:0]        res_valid;
  logic [TILES-1:0][10:0]  res_tone;
  logic [TILES-1:0][127:0] res_point;

  logic [TILES*TILE_CHAINS-1:0] tile_scan_in;
  logic [TILES*TILE_CHAINS-1:0] tile_scan_out;

  // RESETS
  // The core reset also asserts on a clock edge, so SRAM enables, addresses and the tiles
  // never change between edges. Ready and valid use the asynchronous form to fall at once.
  thp_reset_sync #(.SYNC_ASSERT(1'b1)) u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  thp_reset_sync u_ready_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ready_rst_n)
  );

  thp_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_n)
  );

  // Core reset flag on pclk, set at once by rst_n and released two pclk edges after it.
  thp_reset_sync u_core_flag_sync (
    .clk        (pclk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_running)
  );

  // SOFTWARE ENABLE
  // No reset here, so that in_ready can rise on the third edge after run_enable does.
  thp_sync #(.WIDTH(1)) u_enable_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (run_enable),
    .q     (enable_sync)
  );

  // APB SLAVE
  thp_apb_slave u_apb_slave (
    .pclk          (pclk),
    .apb_rst_n     (apb_rst_n),
    .scan_en       (scan_en),
    .core_running  (core_running),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .enable        (enable),
    .run_enable    (run_enable),
    .request       (request),
    .request_tone  (request_tone),
    .request_write (request_write),
    .request_data  (request_data),
    .acknowledge   (acknowledge),
    .read_data     (read_data),
    .line_request  (line_request),
    .line_payload  (line_payload),
    .line_acknowledge (line_acknowledge)
  );

  // LINE MASK
  thp_line_mask u_line_mask (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .request     (line_request),
    .payload     (line_payload),
    .acknowledge (line_acknowledge),
    .line_mask   (line_mask)
  );

  // INPUT STAGE
  thp_input_stage u_input_stage (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .ready_rst_n (ready_rst_n),
    .scan_en     (scan_en),
    .enable      (enable_sync),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_tone     (in_tone),
    .in_point    (in_point),
    .tone_valid  (tone_valid),
    .tone        (tone),
    .stage_valid (stage_valid),
    .stage_tone  (stage_tone),
    .stage_point (stage_point)
  );

  // COEFFICIENT ACCESS
  thp_coef_access u_coef_access (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .request       (request),
    .request_tone  (request_tone),
    .request_write (request_write),
    .request_data  (request_data),
    .tone_valid    (tone_valid),
    .tone_parity   (tone[0]),
    .command_issue (command_issue),
    .command_write (command_write),
    .command_tone  (command_tone),
    .command_data  (command_data),
    .bank_word     (bank_word),
    .acknowledge   (acknowledge),
    .read_data     (read_data)
  );

  thp_coef_store u_coef_store (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .tone_valid    (tone_valid),
    .tone          (tone),
    .command_issue (command_issue),
    .command_write (command_write),
    .command_tone  (command_tone),
    .command_data  (command_data),
    .bank_word     (bank_word)
  );

  // DISPATCH
  thp_dispatch u_dispatch (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .stage_tone  (stage_tone),
    .stage_point (stage_point),
    .bank_word   (bank_word),
    .line_mask   (line_mask),
    .disp_load   (disp_load),
    .disp_tone   (disp_tone),
    .disp_point  (disp_point),
    .disp_coef   (disp_coef)
  );

  // TILES
  for (genvar t = 0; t < TILES; t++) begin : tile
    thp_tile u_tile (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .scan_in    (tile_scan_in[TILE_CHAINS*t +: TILE_CHAINS]),
      .disp_load  (disp_load[t]),
      .disp_tone  (disp_tone),
      .disp_point (disp_point),
      .disp_coef  (disp_coef),
      .res_valid  (res_valid[t]),
      .res_tone   (res_tone[t]),
      .res_point  (res_point[t]),
      .scan_out   (tile_scan_out[TILE_CHAINS*t +: TILE_CHAINS])
    );
  end

  // COLLECTOR
  thp_collector u_collector (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .ready_rst_n (ready_rst_n),
    .scan_en     (scan_en),
    .res_valid   (res_valid),
    .res_tone    (res_tone),
    .res_point   (res_point),
    .out_valid   (out_valid),
    .out_tone    (out_tone),
    .out_point   (out_point)
  );

  // SCAN CHAINS
  // Core chain c runs through tile chains 3c, 3c+1 and 3c+2 in order. The pclk chain 8 is
  // built entirely by scan insertion, so its ports are left open here.
  for (genvar k = 0; k < TILES*TILE_CHAINS; k++) begin : chain_link
    if (k % 3 == 0) begin : head
      assign tile_scan_in[k] = scan_in[k/3];
    end else begin : body
      assign tile_scan_in[k] = tile_scan_out[k-1];
    end
  end

  for (genvar c = 0; c < 8; c++) begin : chain_end
    assign scan_out[c] = tile_scan_out[3*c+2];
  end

  assign scan_out[8] = 1'b0;

endmodule
