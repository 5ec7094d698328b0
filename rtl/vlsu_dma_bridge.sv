// Core side of the DMA port.
// The bridge looks at the write and read heads that vlsu_dma holds on clk_dma, presents one of
// them at a time to the bank arbiters (channel priority decides when both are waiting), and
// retires a head by returning its tag: a write after its MA cycle, a read once its data is
// taken from the bank read registers in RT. Configuration packets are copied here and held until the issue unit applies
// them, and unmapped addresses are retired without arbitration.

module vlsu_dma_bridge (
  input  logic          clk_core,
  input  logic          rst_n,
  input  logic          rst_first_n,
  input  logic          scan_en,

  input  logic          wr_head_valid,
  input  logic          wr_head_tag,
  input  logic [9:0]    wr_head_addr,
  input  logic          wr_head_cfg,
  input  logic [511:0]  wr_head_data,
  input  logic          rd_head_valid,
  input  logic          rd_head_tag,
  input  logic [9:0]    rd_head_addr,
  input  logic          dma_in_reset,

  output logic          wr_ret_valid,
  output logic          wr_ret_tag,
  output logic          rd_ret_valid,
  output logic          rd_ret_tag,
  output logic [511:0]  rd_ret_data,
  output logic          core_in_reset,

  output logic          dma_req_valid,
  output logic          dma_req_write,
  output logic [11:0]   dma_req_banks,
  output logic [7:0]    dma_req_row,
  input  logic          ma_dma_grant,
  input  logic          ma_dma_write,

  output logic          cfg_pending,
  output logic [9:0]    cfg_addr,
  output logic [71:0]   cfg_data,
  input  logic          cfg_apply,

  input  logic          dma_read_first,

  output logic [511:0]  bank_wdata,
  input  logic [1535:0] bank_rdata
);

  localparam logic [1:0] UNMAPPED = 2'b11;

  logic         req_tag;
  logic         req_coef;
  logic         req_high;
  logic         granted;
  logic         req_free;

  logic         wr_open;
  logic         wr_unmapped;
  logic         wr_mem;
  logic         wr_skip;
  logic         wr_copy;
  logic         rd_open;
  logic         rd_unmapped;
  logic         rd_mem;
  logic         rd_skip;
  logic         pick_wr;
  logic         pick_rd;

  logic [9:0]   pick_addr;
  logic         pick_tag;
  logic         pick_coef;
  logic         pick_high;

  logic         rd_mr;
  logic         rd_rt;
  logic         rd_tag;
  logic         rd_coef;
  logic         rd_high;

  logic         wr_done;
  logic         rd_done;
  logic         cfg_done;
  logic         cfg_tag;
  logic         cfg_live;
  logic         cfg_clk;
  logic         rd_data_enable;
  logic         rd_data_clk;
  logic [511:0] rd_select;

  // Reset seen by vlsu_dma
  // The last reset stage falls one cycle after the first, so the two registers together give a
  // level with no gap from the first reset edge until the core logic runs again.
  assign core_in_reset = !rst_first_n || !rst_n;

  // Heads waiting for service
  // A head is new while its tag has not been returned. A head already presented, in flight or
  // held as a configuration packet is not taken again. Nothing new is taken during a DMA reset.
  assign wr_open = wr_head_valid
                && !(wr_ret_valid && wr_ret_tag == wr_head_tag)
                && !(dma_req_valid && dma_req_write)
                && !cfg_pending
                && !dma_in_reset;
  assign wr_unmapped = wr_head_addr[9:8] == UNMAPPED;
  assign wr_mem = wr_open && !wr_head_cfg && !wr_unmapped;
  assign wr_skip = wr_open && !wr_head_cfg && wr_unmapped;
  assign wr_copy = wr_open && wr_head_cfg;

  assign rd_open = rd_head_valid
                && !(rd_ret_valid && rd_ret_tag == rd_head_tag)
                && !(dma_req_valid && !dma_req_write)
                && !rd_mr
                && !rd_rt
                && !dma_in_reset;
  assign rd_unmapped = rd_head_addr[9:8] == UNMAPPED;
  assign rd_mem = rd_open && !rd_unmapped;
  assign rd_skip = rd_open && rd_unmapped;

  // Channel choice
  assign granted = ma_dma_grant && dma_req_valid;
  assign req_free = !dma_req_valid || granted;
  assign pick_wr = req_free && wr_mem && !(rd_mem && dma_read_first);
  assign pick_rd = req_free && rd_mem && !(wr_mem && !dma_read_first);

  // Bank decode
  assign pick_addr = pick_rd ? rd_head_addr : wr_head_addr;
  assign pick_tag = pick_rd ? rd_head_tag : wr_head_tag;
  assign pick_coef = pick_addr[9];
  assign pick_high = !pick_addr[9] && pick_addr[0];

  // Request to the arbiters
  // The request stays unchanged until its grant shows in MA. A DMA reset drops it, but a grant
  // already given in AG still completes, which only matters for writes.
  always_ff @(posedge clk_core) begin
    if (!rst_n || dma_in_reset) begin
      dma_req_valid <= 1'b0;
    end else if (req_free) begin
      dma_req_valid <= pick_wr || pick_rd;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      dma_req_write <= 1'b0;
      dma_req_banks <= '0;
      dma_req_row <= '0;
      req_tag <= 1'b0;
      req_coef <= 1'b0;
      req_high <= 1'b0;
    end else if (pick_wr || pick_rd) begin
      dma_req_write <= pick_wr;
      dma_req_banks <= pick_coef ? 12'hF00 : (pick_high ? 12'h0F0 : 12'h00F);
      dma_req_row <= pick_coef ? pick_addr[7:0] : pick_addr[8:1];
      req_tag <= pick_tag;
      req_coef <= pick_coef;
      req_high <= pick_high;
    end
  end

  // Write data
  // The write head does not change before its tag is returned, which is after its MA cycle.
  assign bank_wdata = wr_head_data;

  // Read in MR and RT
  always_ff @(posedge clk_core) begin
    if (!rst_n || dma_in_reset) begin
      rd_mr <= 1'b0;
      rd_rt <= 1'b0;
    end else begin
      rd_mr <= granted && !ma_dma_write;
      rd_rt <= rd_mr;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      rd_tag <= 1'b0;
      rd_coef <= 1'b0;
      rd_high <= 1'b0;
    end else if (granted && !ma_dma_write) begin
      rd_tag <= req_tag;
      rd_coef <= req_coef;
      rd_high <= req_high;
    end
  end

  // Read capture
  assign rd_done = rd_rt && !dma_in_reset;
  assign rd_data_enable = rd_done || rd_skip;

  always_comb begin
    if (rd_skip) begin
      rd_select = '0;
    end else if (rd_coef) begin
      rd_select = bank_rdata[1535:1024];
    end else if (rd_high) begin
      rd_select = bank_rdata[1023:512];
    end else begin
      rd_select = bank_rdata[511:0];
    end
  end

  vlsu_clock_gate u_rd_gate (
    .clk       (clk_core),
    .enable    (rd_data_enable),
    .scan_en   (scan_en),
    .clk_gated (rd_data_clk)
  );

  always_ff @(posedge rd_data_clk) begin
    rd_ret_data <= rd_select;
  end

  // Read retire
  always_ff @(posedge clk_core) begin
    if (!rst_n || dma_in_reset) begin
      rd_ret_valid <= 1'b0;
      rd_ret_tag <= 1'b0;
    end else if (rd_done) begin
      rd_ret_valid <= 1'b1;
      rd_ret_tag <= rd_tag;
    end else if (rd_skip) begin
      rd_ret_valid <= 1'b1;
      rd_ret_tag <= rd_head_tag;
    end
  end

  // Configuration packet
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cfg_pending <= 1'b0;
    end else if (cfg_apply) begin
      cfg_pending <= 1'b0;
    end else if (wr_copy) begin
      cfg_pending <= 1'b1;
    end
  end

  // A packet copied before a DMA reset is still applied, but its tag is not returned.
  always_ff @(posedge clk_core) begin
    if (!rst_n || dma_in_reset) begin
      cfg_live <= 1'b0;
    end else if (wr_copy) begin
      cfg_live <= 1'b1;
    end
  end

  vlsu_clock_gate u_cfg_gate (
    .clk       (clk_core),
    .enable    (wr_copy),
    .scan_en   (scan_en),
    .clk_gated (cfg_clk)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cfg_addr <= '0;
    end else if (wr_copy) begin
      cfg_addr <= wr_head_addr;
    end
  end

  always_ff @(posedge cfg_clk) begin
    cfg_data <= wr_head_data[71:0];
    cfg_tag <= wr_head_tag;
  end

  // Write retire
  assign wr_done = granted && ma_dma_write && !dma_in_reset;
  assign cfg_done = cfg_apply && cfg_live && !dma_in_reset;

  always_ff @(posedge clk_core) begin
    if (!rst_n || dma_in_reset) begin
      wr_ret_valid <= 1'b0;
      wr_ret_tag <= 1'b0;
    end else if (wr_done) begin
      wr_ret_valid <= 1'b1;
      wr_ret_tag <= req_tag;
    end else if (cfg_done) begin
      wr_ret_valid <= 1'b1;
      wr_ret_tag <= cfg_tag;
    end else if (wr_skip) begin
      wr_ret_valid <= 1'b1;
      wr_ret_tag <= wr_head_tag;
    end
  end

endmodule
