// -----------------------------------------------------------------------------
// sve_top.sv  SVE engine top level
// -----------------------------------------------------------------------------

module sve_top #(
  parameter int LAG_UNITS = 14
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        spec_valid,
  output logic        spec_ready,
  input  logic        spec_sop,
  input  logic [31:0] spec_data,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [79:0] rec_data,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets and clock gates
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic apb_rst_n;

  sve_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  sve_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  logic look_clock_enable;
  logic corr_clock_enable;
  logic est_clock_enable;
  logic look_clk;
  logic corr_clk;
  logic est_clk;

  sve_clock_gate u_look_gate (
    .clk_in      (clk_core),
    .enable      (look_clock_enable),
    .test_enable (scan_en),
    .clk_out     (look_clk)
  );

  sve_clock_gate u_corr_gate (
    .clk_in      (clk_core),
    .enable      (corr_clock_enable),
    .test_enable (scan_en),
    .clk_out     (corr_clk)
  );

  sve_clock_gate u_est_gate (
    .clk_in      (clk_core),
    .enable      (est_clock_enable),
    .test_enable (scan_en),
    .clk_out     (est_clk)
  );

  // Chains are stitched by the flow.
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  logic [3:0]       look_wr_en;
  logic [3:0][8:0]  look_wr_addr;
  logic [3:0][31:0] look_wr_data;
  logic [3:0][31:0] look_wr_mask;
  logic [3:0]       look_rd_en;
  logic [3:0][8:0]  look_rd_addr;
  logic [3:0][31:0] look_rd_data;
  logic [3:0][31:0] look_unused_rdata;

  logic             surf_wr_en;
  logic [8:0]       surf_wr_addr;
  logic [31:0]      surf_wr_data;
  logic             surf_rd_en;
  logic [8:0]       surf_rd_addr;
  logic [31:0]      surf_rd_data;
  logic [31:0]      surf_unused_rdata;

  sve_sram_2p512x32 u_look0 (
    .clk     (clk_core),
    .a_en    (look_wr_en[0]),
    .a_write (1'b1),
    .a_addr  (look_wr_addr[0]),
    .a_wdata (look_wr_data[0]),
    .a_bmask (look_wr_mask[0]),
    .a_rdata (look_unused_rdata[0]),
    .b_en    (look_rd_en[0]),
    .b_write (1'b0),
    .b_addr  (look_rd_addr[0]),
    .b_wdata (32'd0),
    .b_bmask (32'd0),
    .b_rdata (look_rd_data[0])
  );

  sve_sram_2p512x32 u_look1 (
    .clk     (clk_core),
    .a_en    (look_wr_en[1]),
    .a_write (1'b1),
    .a_addr  (look_wr_addr[1]),
    .a_wdata (look_wr_data[1]),
    .a_bmask (look_wr_mask[1]),
    .a_rdata (look_unused_rdata[1]),
    .b_en    (look_rd_en[1]),
    .b_write (1'b0),
    .b_addr  (look_rd_addr[1]),
    .b_wdata (32'd0),
    .b_bmask (32'd0),
    .b_rdata (look_rd_data[1])
  );

  sve_sram_2p512x32 u_look2 (
    .clk     (clk_core),
    .a_en    (look_wr_en[2]),
    .a_write (1'b1),
    .a_addr  (look_wr_addr[2]),
    .a_wdata (look_wr_data[2]),
    .a_bmask (look_wr_mask[2]),
    .a_rdata (look_unused_rdata[2]),
    .b_en    (look_rd_en[2]),
    .b_write (1'b0),
    .b_addr  (look_rd_addr[2]),
    .b_wdata (32'd0),
    .b_bmask (32'd0),
    .b_rdata (look_rd_data[2])
  );

  sve_sram_2p512x32 u_look3 (
    .clk     (clk_core),
    .a_en    (look_wr_en[3]),
    .a_write (1'b1),
    .a_addr  (look_wr_addr[3]),
    .a_wdata (look_wr_data[3]),
    .a_bmask (look_wr_mask[3]),
    .a_rdata (look_unused_rdata[3]),
    .b_en    (look_rd_en[3]),
    .b_write (1'b0),
    .b_addr  (look_rd_addr[3]),
    .b_wdata (32'd0),
    .b_bmask (32'd0),
    .b_rdata (look_rd_data[3])
  );

  sve_sram_2p512x32 u_surf (
    .clk     (clk_core),
    .a_en    (surf_wr_en),
    .a_write (1'b1),
    .a_addr  (surf_wr_addr),
    .a_wdata (surf_wr_data),
    .a_bmask (32'hffff_ffff),
    .a_rdata (surf_unused_rdata),
    .b_en    (surf_rd_en),
    .b_write (1'b0),
    .b_addr  (surf_rd_addr),
    .b_wdata (32'd0),
    .b_bmask (32'd0),
    .b_rdata (surf_rd_data)
  );

  // ---------------------------------------------------------------------------
  // Look former
  // ---------------------------------------------------------------------------

  logic               engine_enable;
  logic               look_bank_release;
  logic               ctx_pop;
  logic               centroid_valid;
  logic signed [15:0] centroid;

  logic               sample_valid;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic        [3:0]  sample_bin;
  logic        [1:0]  sample_look;
  logic        [5:0]  sample_range;
  logic               sample_bank;
  logic        [4:0]  sample_shift;
  logic               flush;
  logic               flush_bank;

  logic               ctx_valid;
  logic        [15:0] ctx_chip_id;
  logic signed [15:0] ctx_along_scale;
  logic signed [15:0] ctx_cross_scale;
  logic signed [15:0] ctx_centroid;
  logic               chip_committed;
  logic               framing_error;

  sve_spec_in u_spec_in (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .spec_valid      (spec_valid),
    .spec_ready      (spec_ready),
    .spec_sop        (spec_sop),
    .spec_data       (spec_data),
    .enable          (engine_enable),
    .bank_release    (look_bank_release),
    .ctx_pop         (ctx_pop),
    .centroid_valid  (centroid_valid),
    .centroid        (centroid),
    .sample_valid    (sample_valid),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .sample_bin      (sample_bin),
    .sample_look     (sample_look),
    .sample_range    (sample_range),
    .sample_bank     (sample_bank),
    .sample_shift    (sample_shift),
    .flush           (flush),
    .flush_bank      (flush_bank),
    .ctx_valid       (ctx_valid),
    .ctx_chip_id     (ctx_chip_id),
    .ctx_along_scale (ctx_along_scale),
    .ctx_cross_scale (ctx_cross_scale),
    .ctx_centroid    (ctx_centroid),
    .chip_committed  (chip_committed),
    .framing_error   (framing_error)
  );

  logic               pixel_valid;
  logic signed [17:0] pixel_re;
  logic signed [17:0] pixel_im;
  logic        [3:0]  pixel_index;
  logic        [1:0]  pixel_look;
  logic        [5:0]  pixel_range;
  logic               pixel_bank;
  logic        [4:0]  pixel_shift;
  logic               ifft_busy;

  sve_ifft16 u_ifft (
    .clk          (look_clk),
    .rst_n        (core_rst_n),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_bin   (sample_bin),
    .sample_look  (sample_look),
    .sample_range (sample_range),
    .sample_bank  (sample_bank),
    .sample_shift (sample_shift),
    .flush        (flush),
    .flush_bank   (flush_bank),
    .pixel_valid  (pixel_valid),
    .pixel_re     (pixel_re),
    .pixel_im     (pixel_im),
    .pixel_index  (pixel_index),
    .pixel_look   (pixel_look),
    .pixel_range  (pixel_range),
    .pixel_bank   (pixel_bank),
    .pixel_shift  (pixel_shift),
    .busy         (ifft_busy)
  );

  logic        intensity_valid;
  logic [7:0]  intensity_value;
  logic [3:0]  intensity_index;
  logic [1:0]  intensity_look;
  logic [5:0]  intensity_range;
  logic        intensity_bank;
  logic        intensity_busy;

  sve_intensity u_intensity (
    .clk             (look_clk),
    .rst_n           (core_rst_n),
    .pixel_valid     (pixel_valid),
    .pixel_re        (pixel_re),
    .pixel_im        (pixel_im),
    .pixel_index     (pixel_index),
    .pixel_look      (pixel_look),
    .pixel_range     (pixel_range),
    .pixel_bank      (pixel_bank),
    .pixel_shift     (pixel_shift),
    .flush           (flush),
    .flush_bank      (flush_bank),
    .intensity_valid (intensity_valid),
    .intensity_value (intensity_value),
    .intensity_index (intensity_index),
    .intensity_look  (intensity_look),
    .intensity_range (intensity_range),
    .intensity_bank  (intensity_bank),
    .busy            (intensity_busy)
  );

  logic             look_chip_ready;
  logic [3:0][17:0] look_energy;
  logic             writer_busy;

  sve_look_writer u_look_writer (
    .clk             (look_clk),
    .rst_n           (core_rst_n),
    .intensity_valid (intensity_valid),
    .intensity_value (intensity_value),
    .intensity_index (intensity_index),
    .intensity_look  (intensity_look),
    .intensity_range (intensity_range),
    .intensity_bank  (intensity_bank),
    .flush           (flush),
    .flush_bank      (flush_bank),
    .write_enable    (look_wr_en),
    .write_address   (look_wr_addr),
    .write_data      (look_wr_data),
    .write_mask      (look_wr_mask),
    .chip_ready      (look_chip_ready),
    .energy          (look_energy),
    .busy            (writer_busy)
  );

  logic doppler_busy;

  sve_doppler u_doppler (
    .clk            (look_clk),
    .rst_n          (core_rst_n),
    .start          (look_chip_ready),
    .energy         (look_energy),
    .centroid_valid (centroid_valid),
    .centroid       (centroid),
    .busy           (doppler_busy)
  );

  assign look_clock_enable = sample_valid | flush | ifft_busy | intensity_busy | writer_busy | doppler_busy;

  // ---------------------------------------------------------------------------
  // Correlator
  // ---------------------------------------------------------------------------

  logic                     credit_available;
  logic                     credit_take;
  logic                     surface_release;
  logic                     surface_release_bank;
  logic                     peak_busy;
  logic [7:0]               window_pixel;
  logic [7:0]               bcast_ref_pixel;
  logic [1:0]               bcast_pass;
  logic [6:0]               bcast_row_mask;
  logic [6:0]               bcast_col_mask;
  logic                     bcast_restart;
  logic                     results_load;
  logic [1:0]               results_pair;
  logic [1:0]               results_pass;
  logic                     results_bank;
  logic                     corr_active;
  logic [103*8-1:0]         window_taps;

  sve_corr_ctrl #(
    .LAG_UNITS (LAG_UNITS)
  ) u_corr_ctrl (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .chip_ready           (look_chip_ready),
    .credit_available     (credit_available),
    .credit_take          (credit_take),
    .look_rd_en           (look_rd_en),
    .look_rd_addr         (look_rd_addr),
    .look_rd_data         (look_rd_data),
    .look_bank_release    (look_bank_release),
    .surface_release      (surface_release),
    .surface_release_bank (surface_release_bank),
    .peak_busy            (peak_busy),
    .window_pixel         (window_pixel),
    .bcast_ref_pixel      (bcast_ref_pixel),
    .bcast_pass           (bcast_pass),
    .bcast_row_mask       (bcast_row_mask),
    .bcast_col_mask       (bcast_col_mask),
    .bcast_restart        (bcast_restart),
    .results_load         (results_load),
    .results_pair         (results_pair),
    .results_pass         (results_pass),
    .results_bank         (results_bank),
    .corr_active          (corr_active)
  );

  sve_corr_window u_corr_window (
    .clk          (corr_clk),
    .window_pixel (window_pixel),
    .window_taps  (window_taps)
  );

  sve_corr_results #(
    .LAG_UNITS (LAG_UNITS)
  ) u_corr_results (
    .clk             (corr_clk),
    .free_clk        (clk_core),
    .clock_enable    (corr_clock_enable),
    .scan_en         (scan_en),
    .rst_n           (core_rst_n),
    .window_taps     (window_taps),
    .bcast_ref_pixel (bcast_ref_pixel),
    .bcast_pass      (bcast_pass),
    .bcast_row_mask  (bcast_row_mask),
    .bcast_col_mask  (bcast_col_mask),
    .bcast_restart   (bcast_restart),
    .results_load    (results_load),
    .results_pair    (results_pair),
    .results_pass    (results_pass),
    .results_bank    (results_bank),
    .surf_wr_en      (surf_wr_en),
    .surf_wr_addr    (surf_wr_addr),
    .surf_wr_data    (surf_wr_data)
  );

  assign corr_clock_enable = corr_active;

  // ---------------------------------------------------------------------------
  // Estimator
  // ---------------------------------------------------------------------------

  logic               surface_valid;
  logic        [1:0]  surface_pair;
  logic signed [11:0] surface_azimuth;
  logic signed [11:0] surface_range;
  logic        [15:0] surface_contrast;

  sve_peak_search u_peak (
    .clk                  (corr_clk),
    .rst_n                (core_rst_n),
    .sum_valid            (surf_wr_en),
    .sum_addr             (surf_wr_addr),
    .sum_value            (surf_wr_data[25:0]),
    .surf_rd_en           (surf_rd_en),
    .surf_rd_addr         (surf_rd_addr),
    .surf_rd_data         (surf_rd_data),
    .result_valid         (surface_valid),
    .result_pair          (surface_pair),
    .result_azimuth       (surface_azimuth),
    .result_range         (surface_range),
    .result_contrast      (surface_contrast),
    .surface_release      (surface_release),
    .surface_release_bank (surface_release_bank),
    .peak_busy            (peak_busy)
  );

  logic               record_valid;
  logic        [79:0] record_data;
  logic        [15:0] status_chip_id;
  logic signed [11:0] status_range0;
  logic signed [11:0] status_range1;
  logic signed [11:0] status_range2;
  logic               lsq_busy;

  sve_lsq_fit u_lsq (
    .clk              (est_clk),
    .rst_n            (core_rst_n),
    .surface_valid    (surface_valid),
    .surface_pair     (surface_pair),
    .surface_azimuth  (surface_azimuth),
    .surface_range    (surface_range),
    .surface_contrast (surface_contrast),
    .head_chip_id     (ctx_chip_id),
    .head_scale_along (ctx_along_scale),
    .head_scale_cross (ctx_cross_scale),
    .head_centroid    (ctx_centroid),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .ctx_pop          (ctx_pop),
    .status_chip_id   (status_chip_id),
    .status_range0    (status_range0),
    .status_range1    (status_range1),
    .status_range2    (status_range2),
    .busy             (lsq_busy)
  );

  assign est_clock_enable = surface_valid | lsq_busy;

  logic record_taken;

  sve_record_out u_record_out (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_data         (rec_data),
    .credit_take      (credit_take),
    .credit_available (credit_available),
    .record_taken     (record_taken)
  );

  // ---------------------------------------------------------------------------
  // Control and status
  // ---------------------------------------------------------------------------

  logic        ctrl_enable;
  logic        apb_running;
  logic        clear_request;
  logic        snapshot_acknowledge;
  logic        core_running;
  logic        clear_acknowledge;
  logic        snapshot_request;
  logic [15:0] snapshot_chips;
  logic [15:0] snapshot_records;
  logic [15:0] snapshot_framing;
  logic [15:0] snapshot_last_id;
  logic [11:0] snapshot_range0;
  logic [11:0] snapshot_range1;
  logic [11:0] snapshot_range2;
  logic        snapshot_busy;

  sve_status_core u_status_core (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .chip_committed       (chip_committed),
    .framing_error        (framing_error),
    .record_taken         (record_taken),
    .busy                 (corr_active),
    .last_chip_id         (status_chip_id),
    .last_range0          (status_range0),
    .last_range1          (status_range1),
    .last_range2          (status_range2),
    .enable               (engine_enable),
    .ctrl_enable          (ctrl_enable),
    .apb_running          (apb_running),
    .clear_request        (clear_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .core_running         (core_running),
    .clear_acknowledge    (clear_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_chips       (snapshot_chips),
    .snapshot_records     (snapshot_records),
    .snapshot_framing     (snapshot_framing),
    .snapshot_last_id     (snapshot_last_id),
    .snapshot_range0      (snapshot_range0),
    .snapshot_range1      (snapshot_range1),
    .snapshot_range2      (snapshot_range2),
    .snapshot_busy        (snapshot_busy)
  );

  sve_apb_regs u_apb (
    .pclk                 (pclk),
    .presetn              (apb_rst_n),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .ctrl_enable          (ctrl_enable),
    .apb_running          (apb_running),
    .clear_request        (clear_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .core_running         (core_running),
    .clear_acknowledge    (clear_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_chips       (snapshot_chips),
    .snapshot_records     (snapshot_records),
    .snapshot_framing     (snapshot_framing),
    .snapshot_last_id     (snapshot_last_id),
    .snapshot_range0      (snapshot_range0),
    .snapshot_range1      (snapshot_range1),
    .snapshot_range2      (snapshot_range2),
    .snapshot_busy        (snapshot_busy)
  );

endmodule
