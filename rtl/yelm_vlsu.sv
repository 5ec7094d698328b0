// Yelm-VLSU top level: vector load/store and data memory cluster of one DSP core

module yelm_vlsu #(
  parameter int PTR_DEPTH = 24
) (
  input  logic         clk_core,
  input  logic         clk_dma,
  input  logic         core_rst_n,
  input  logic         dma_rst_n,

  input  logic         core_ld0_valid,
  input  logic [4:0]   core_ld0_ptr,
  input  logic [2:0]   core_ld0_mode,
  input  logic [11:0]  core_ld0_imm,
  input  logic         core_ld0_pred,
  input  logic         core_ld1_valid,
  input  logic [4:0]   core_ld1_ptr,
  input  logic [2:0]   core_ld1_mode,
  input  logic [11:0]  core_ld1_imm,
  input  logic         core_ld1_pred,
  input  logic         core_st_valid,
  input  logic [4:0]   core_st_ptr,
  input  logic [2:0]   core_st_mode,
  input  logic [11:0]  core_st_imm,
  input  logic         core_st_pred,
  input  logic         core_cf_valid,
  input  logic [4:0]   core_cf_ptr,
  input  logic [2:0]   core_cf_mode,
  input  logic [11:0]  core_cf_imm,
  input  logic         core_cf_pred,
  input  logic [511:0] core_st_data,

  output logic         core_ld0_rvalid,
  output logic [511:0] core_ld0_rdata,
  output logic         core_ld1_rvalid,
  output logic [511:0] core_ld1_rdata,
  output logic         core_cf_rvalid,
  output logic [511:0] core_cf_rdata,
  output logic [3:0]   core_fault,
  output logic         core_stall,

  input  logic         dma_wr_valid,
  output logic         dma_wr_ready,
  input  logic [9:0]   dma_wr_addr,
  input  logic         dma_wr_cfg,
  input  logic [511:0] dma_wr_data,
  output logic         dma_wr_done,
  input  logic         dma_rd_valid,
  output logic         dma_rd_ready,
  input  logic [9:0]   dma_rd_addr,
  output logic         dma_rsp_valid,
  input  logic         dma_rsp_ready,
  output logic [511:0] dma_rsp_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Core reset
  logic core_rst_first_n;
  logic core_logic_rst_n;

  // IN stage
  logic [3:0]             in_valid;
  logic [3:0]             in_active;
  logic [3:0]             in_writer;
  logic [3:0]             in_early_fault;
  logic [4*PTR_DEPTH-1:0] in_select;
  logic [11:0]            in_mode;
  logic [47:0]            in_imm;
  logic                   in_capture;
  logic                   in_consume;
  logic                   st_hold_load;

  // MA stage requests
  logic [11:0] ma_bank_ce;
  logic [11:0] ma_bank_we;
  logic [95:0] ma_bank_row;
  logic [11:0] ma_bank_wdma;
  logic [2:0]  ma_st_rot;
  logic [1:0]  ma_ld_valid;
  logic [11:0] ma_ld_offset;
  logic        ma_cf_valid;
  logic [3:0]  ma_fault;
  logic        ma_dma_grant;
  logic        ma_dma_write;

  // Bank data, read registers valid in RT
  logic [1023:0] st_bank_data;
  logic [511:0]  dma_bank_wdata;
  logic [1535:0] bank_rdata;

  // Load results
  logic         ld0_rt_valid;
  logic [511:0] ld0_rt_data;
  logic         ld1_rt_valid;
  logic [511:0] ld1_rt_data;

  // DMA requests and configuration
  logic         dma_req_valid;
  logic         dma_req_write;
  logic [11:0]  dma_req_banks;
  logic [7:0]   dma_req_row;
  logic         cfg_pending;
  logic [9:0]   cfg_addr;
  logic [71:0]  cfg_data;
  logic         cfg_apply;
  logic         coef_page;
  logic         dma_read_first;

  // Crossing between the bridge and vlsu_dma
  logic         wr_head_valid;
  logic         wr_head_tag;
  logic [9:0]   wr_head_addr;
  logic         wr_head_cfg;
  logic [511:0] wr_head_data;
  logic         rd_head_valid;
  logic         rd_head_tag;
  logic [9:0]   rd_head_addr;
  logic         dma_in_reset;
  logic         wr_ret_valid;
  logic         wr_ret_tag;
  logic         rd_ret_valid;
  logic         rd_ret_tag;
  logic [511:0] rd_ret_data;
  logic         core_in_reset;

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

  vlsu_reset_pipe #(
    .STAGES (2)
  ) u_core_reset (
    .clk         (clk_core),
    .rst_n_in    (core_rst_n),
    .rst_first_n (core_rst_first_n),
    .rst_n       (core_logic_rst_n)
  );

  // Request path
  vlsu_ingress #(
    .PTR_DEPTH (PTR_DEPTH)
  ) u_ingress (
    .clk_core       (clk_core),
    .rst_n          (core_logic_rst_n),
    .core_ld0_valid (core_ld0_valid),
    .core_ld0_ptr   (core_ld0_ptr),
    .core_ld0_mode  (core_ld0_mode),
    .core_ld0_imm   (core_ld0_imm),
    .core_ld0_pred  (core_ld0_pred),
    .core_ld1_valid (core_ld1_valid),
    .core_ld1_ptr   (core_ld1_ptr),
    .core_ld1_mode  (core_ld1_mode),
    .core_ld1_imm   (core_ld1_imm),
    .core_ld1_pred  (core_ld1_pred),
    .core_st_valid  (core_st_valid),
    .core_st_ptr    (core_st_ptr),
    .core_st_mode   (core_st_mode),
    .core_st_imm    (core_st_imm),
    .core_st_pred   (core_st_pred),
    .core_cf_valid  (core_cf_valid),
    .core_cf_ptr    (core_cf_ptr),
    .core_cf_mode   (core_cf_mode),
    .core_cf_imm    (core_cf_imm),
    .core_cf_pred   (core_cf_pred),
    .in_capture     (in_capture),
    .in_consume     (in_consume),
    .in_valid       (in_valid),
    .in_active      (in_active),
    .in_writer      (in_writer),
    .in_early_fault (in_early_fault),
    .in_select      (in_select),
    .in_mode        (in_mode),
    .in_imm         (in_imm)
  );

  vlsu_issue #(
    .PTR_DEPTH (PTR_DEPTH)
  ) u_issue (
    .clk_core       (clk_core),
    .rst_n          (core_logic_rst_n),
    .rst_first_n    (core_rst_first_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_active      (in_active),
    .in_writer      (in_writer),
    .in_early_fault (in_early_fault),
    .in_select      (in_select),
    .in_mode        (in_mode),
    .in_imm         (in_imm),
    .in_capture     (in_capture),
    .in_consume     (in_consume),
    .st_hold_load   (st_hold_load),
    .core_stall     (core_stall),
    .dma_req_valid  (dma_req_valid),
    .dma_req_write  (dma_req_write),
    .dma_req_banks  (dma_req_banks),
    .dma_req_row    (dma_req_row),
    .cfg_pending    (cfg_pending),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_apply      (cfg_apply),
    .coef_page      (coef_page),
    .ma_bank_ce     (ma_bank_ce),
    .ma_bank_we     (ma_bank_we),
    .ma_bank_row    (ma_bank_row),
    .ma_bank_wdma   (ma_bank_wdma),
    .ma_st_rot      (ma_st_rot),
    .ma_ld_valid    (ma_ld_valid),
    .ma_ld_offset   (ma_ld_offset),
    .ma_cf_valid    (ma_cf_valid),
    .ma_fault       (ma_fault),
    .ma_dma_grant   (ma_dma_grant),
    .ma_dma_write   (ma_dma_write)
  );

  vlsu_config u_config (
    .clk_core       (clk_core),
    .rst_n          (core_logic_rst_n),
    .cfg_apply      (cfg_apply),
    .cfg_addr       (cfg_addr),
    .cfg_bit        (cfg_data[0]),
    .coef_page      (coef_page),
    .dma_read_first (dma_read_first)
  );

  // Store data
  vlsu_store_align u_store_align (
    .clk_core      (clk_core),
    .scan_en       (scan_en),
    .in_capture    (in_capture),
    .st_hold_load  (st_hold_load),
    .core_st_valid (core_st_valid),
    .core_st_data  (core_st_data),
    .ma_st_rot     (ma_st_rot),
    .st_bank_data  (st_bank_data)
  );

  // Banks
  // Index 0 to 7 are the sample banks, 8 to 11 the coefficient banks. DMA word i goes to the
  // bank at position i of its group of four. Coefficient banks are written by DMA only.
  for (genvar bank = 0; bank < 12; bank++) begin : g_bank
    logic [127:0] dma_word;
    logic [127:0] st_word;
    logic         from_dma;

    assign dma_word = dma_bank_wdata[128*(bank%4) +: 128];

    if (bank < 8) begin : g_sample
      assign st_word = st_bank_data[128*bank +: 128];
      assign from_dma = ma_bank_wdma[bank];
    end else begin : g_coef
      assign st_word = '0;
      assign from_dma = 1'b1;
    end

    vlsu_bank u_bank (
      .clk_core (clk_core),
      .rst_n    (core_logic_rst_n),
      .scan_en  (scan_en),
      .ma_ce    (ma_bank_ce[bank]),
      .ma_we    (ma_bank_we[bank]),
      .ma_row   (ma_bank_row[8*bank +: 8]),
      .ma_wdma  (from_dma),
      .st_data  (st_word),
      .dma_data (dma_word),
      .rt_data  (bank_rdata[128*bank +: 128])
    );
  end

  // Load data
  vlsu_load_rotate u_ld0_rotate (
    .clk_core   (clk_core),
    .rst_n      (core_logic_rst_n),
    .ma_valid   (ma_ld_valid[0]),
    .ma_offset  (ma_ld_offset[5:0]),
    .bank_rdata (bank_rdata[1023:0]),
    .rt_valid   (ld0_rt_valid),
    .rt_data    (ld0_rt_data)
  );

  vlsu_load_rotate u_ld1_rotate (
    .clk_core   (clk_core),
    .rst_n      (core_logic_rst_n),
    .ma_valid   (ma_ld_valid[1]),
    .ma_offset  (ma_ld_offset[11:6]),
    .bank_rdata (bank_rdata[1023:0]),
    .rt_valid   (ld1_rt_valid),
    .rt_data    (ld1_rt_data)
  );

  vlsu_egress u_egress (
    .clk_core        (clk_core),
    .rst_n           (core_logic_rst_n),
    .scan_en         (scan_en),
    .ld0_rt_valid    (ld0_rt_valid),
    .ld0_rt_data     (ld0_rt_data),
    .ld1_rt_valid    (ld1_rt_valid),
    .ld1_rt_data     (ld1_rt_data),
    .ma_cf_valid     (ma_cf_valid),
    .cf_bank_rdata   (bank_rdata[1535:1024]),
    .ma_fault        (ma_fault),
    .core_ld0_rvalid (core_ld0_rvalid),
    .core_ld0_rdata  (core_ld0_rdata),
    .core_ld1_rvalid (core_ld1_rvalid),
    .core_ld1_rdata  (core_ld1_rdata),
    .core_cf_rvalid  (core_cf_rvalid),
    .core_cf_rdata   (core_cf_rdata),
    .core_fault      (core_fault)
  );

  // DMA
  vlsu_dma_bridge u_dma_bridge (
    .clk_core       (clk_core),
    .rst_n          (core_logic_rst_n),
    .rst_first_n    (core_rst_first_n),
    .scan_en        (scan_en),
    .wr_head_valid  (wr_head_valid),
    .wr_head_tag    (wr_head_tag),
    .wr_head_addr   (wr_head_addr),
    .wr_head_cfg    (wr_head_cfg),
    .wr_head_data   (wr_head_data),
    .rd_head_valid  (rd_head_valid),
    .rd_head_tag    (rd_head_tag),
    .rd_head_addr   (rd_head_addr),
    .dma_in_reset   (dma_in_reset),
    .wr_ret_valid   (wr_ret_valid),
    .wr_ret_tag     (wr_ret_tag),
    .rd_ret_valid   (rd_ret_valid),
    .rd_ret_tag     (rd_ret_tag),
    .rd_ret_data    (rd_ret_data),
    .core_in_reset  (core_in_reset),
    .dma_req_valid  (dma_req_valid),
    .dma_req_write  (dma_req_write),
    .dma_req_banks  (dma_req_banks),
    .dma_req_row    (dma_req_row),
    .ma_dma_grant   (ma_dma_grant),
    .ma_dma_write   (ma_dma_write),
    .cfg_pending    (cfg_pending),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_apply      (cfg_apply),
    .dma_read_first (dma_read_first),
    .bank_wdata     (dma_bank_wdata),
    .bank_rdata     (bank_rdata)
  );

  vlsu_dma u_dma (
    .clk_dma       (clk_dma),
    .dma_rst_n     (dma_rst_n),
    .scan_en       (scan_en),
    .dma_wr_valid  (dma_wr_valid),
    .dma_wr_ready  (dma_wr_ready),
    .dma_wr_addr   (dma_wr_addr),
    .dma_wr_cfg    (dma_wr_cfg),
    .dma_wr_data   (dma_wr_data),
    .dma_wr_done   (dma_wr_done),
    .dma_rd_valid  (dma_rd_valid),
    .dma_rd_ready  (dma_rd_ready),
    .dma_rd_addr   (dma_rd_addr),
    .dma_rsp_valid (dma_rsp_valid),
    .dma_rsp_ready (dma_rsp_ready),
    .dma_rsp_data  (dma_rsp_data),
    .wr_head_valid (wr_head_valid),
    .wr_head_tag   (wr_head_tag),
    .wr_head_addr  (wr_head_addr),
    .wr_head_cfg   (wr_head_cfg),
    .wr_head_data  (wr_head_data),
    .rd_head_valid (rd_head_valid),
    .rd_head_tag   (rd_head_tag),
    .rd_head_addr  (rd_head_addr),
    .dma_in_reset  (dma_in_reset),
    .wr_ret_valid  (wr_ret_valid),
    .wr_ret_tag    (wr_ret_tag),
    .rd_ret_valid  (rd_ret_valid),
    .rd_ret_tag    (rd_ret_tag),
    .rd_ret_data   (rd_ret_data),
    .core_in_reset (core_in_reset)
  );

endmodule
