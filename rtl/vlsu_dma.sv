// DMA channel unit on clk_dma.
// Each channel queues its accepted requests in a head register and one skid entry, and the head
// register is what the core-side bridge sees. A head stays in place until the bridge hands back its
// tag on the retire lines, so a core reset only makes the bridge see the same head again. Read data
// retired by the bridge goes into a two-entry response buffer, and a read is only presented while
// that buffer has room. Reads and writes of one address are kept in the order they were accepted.

module vlsu_dma (
  input  logic         clk_dma,
  input  logic         dma_rst_n,
  input  logic         scan_en,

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

  output logic         wr_head_valid,
  output logic         wr_head_tag,
  output logic [9:0]   wr_head_addr,
  output logic         wr_head_cfg,
  output logic [511:0] wr_head_data,
  output logic         rd_head_valid,
  output logic         rd_head_tag,
  output logic [9:0]   rd_head_addr,
  output logic         dma_in_reset,

  input  logic         wr_ret_valid,
  input  logic         wr_ret_tag,
  input  logic         rd_ret_valid,
  input  logic         rd_ret_tag,
  input  logic [511:0] rd_ret_data,
  input  logic         core_in_reset
);

  // Reset entry and fan-out
  logic rst_first_n;
  logic rst_n;

  vlsu_reset_pipe #(
    .STAGES (1)
  ) u_reset_pipe (
    .clk         (clk_dma),
    .rst_n_in    (dma_rst_n),
    .rst_first_n (rst_first_n),
    .rst_n       (rst_n)
  );

  // Control state is reset while either register is low. The first register alone would let a
  // one-cycle reset pulse end before the stage below had cleared the state, and a ready register
  // could then show through for a cycle. The bridge sees the same term.
  logic ctrl_rst_n;

  assign ctrl_rst_n = rst_first_n && rst_n;
  assign dma_in_reset = !ctrl_rst_n;

  // Write queue control
  logic         wr_ready_reg;
  logic         wr_done_reg;
  logic         wr_head_full;
  logic         wr_skid_valid;
  logic [9:0]   wr_skid_addr;
  logic         wr_skid_cfg;
  logic [511:0] wr_skid_data;
  logic         wr_accept;
  logic         wr_pop;
  logic         wr_head_load;
  logic         wr_skid_load;
  logic         wr_head_full_next;
  logic         wr_skid_valid_next;
  logic [9:0]   wr_head_addr_next;
  logic         wr_head_cfg_next;
  logic [9:0]   wr_skid_addr_next;
  logic         wr_skid_cfg_next;

  // Port and head outputs drop with the first reset register
  assign dma_wr_ready = wr_ready_reg && rst_first_n;
  assign dma_wr_done = wr_done_reg && rst_first_n;

  assign wr_accept = dma_wr_valid && dma_wr_ready;
  assign wr_pop = wr_head_full && wr_ret_valid && (wr_ret_tag == wr_head_tag);

  assign wr_head_load = (wr_pop || !wr_head_full) && (wr_skid_valid || wr_accept);
  assign wr_skid_load = wr_head_full && !wr_pop && wr_accept;
  assign wr_head_full_next = (wr_head_full && !wr_pop) || wr_skid_valid || wr_accept;
  assign wr_skid_valid_next = (wr_skid_valid && !wr_pop) || wr_skid_load;

  always_ff @(posedge clk_dma) begin
    if (!ctrl_rst_n) begin
      wr_head_full <= 1'b0;
      wr_skid_valid <= 1'b0;
      wr_head_tag <= 1'b0;
      wr_ready_reg <= 1'b0;
      wr_done_reg <= 1'b0;
    end else begin
      wr_head_full <= wr_head_full_next;
      wr_skid_valid <= wr_skid_valid_next;
      wr_head_tag <= wr_head_tag ^ wr_pop;
      wr_ready_reg <= !wr_skid_valid_next && !core_in_reset;
      wr_done_reg <= wr_pop;
    end
  end

  // Write head payload
  logic wr_head_clk;

  vlsu_clock_gate u_wr_head_gate (
    .clk       (clk_dma),
    .enable    (wr_head_load),
    .scan_en   (scan_en),
    .clk_gated (wr_head_clk)
  );

  always_ff @(posedge wr_head_clk) begin
    if (wr_skid_valid) begin
      wr_head_addr <= wr_skid_addr;
      wr_head_cfg <= wr_skid_cfg;
      wr_head_data <= wr_skid_data;
    end else begin
      wr_head_addr <= dma_wr_addr;
      wr_head_cfg <= dma_wr_cfg;
      wr_head_data <= dma_wr_data;
    end
  end

  // Write skid payload
  logic wr_skid_clk;

  vlsu_clock_gate u_wr_skid_gate (
    .clk       (clk_dma),
    .enable    (wr_skid_load),
    .scan_en   (scan_en),
    .clk_gated (wr_skid_clk)
  );

  always_ff @(posedge wr_skid_clk) begin
    wr_skid_addr <= dma_wr_addr;
    wr_skid_cfg <= dma_wr_cfg;
    wr_skid_data <= dma_wr_data;
  end

  // Write queue after this edge
  always_comb begin
    wr_head_addr_next = wr_head_addr;
    wr_head_cfg_next = wr_head_cfg;
    if (wr_head_load && wr_skid_valid) begin
      wr_head_addr_next = wr_skid_addr;
      wr_head_cfg_next = wr_skid_cfg;
    end else if (wr_head_load) begin
      wr_head_addr_next = dma_wr_addr;
      wr_head_cfg_next = dma_wr_cfg;
    end
  end

  assign wr_skid_addr_next = wr_skid_load ? dma_wr_addr : wr_skid_addr;
  assign wr_skid_cfg_next = wr_skid_load ? dma_wr_cfg : wr_skid_cfg;

  // Read queue control
  logic         rd_ready_reg;
  logic         rd_present;
  logic         rd_head_full;
  logic         rd_skid_valid;
  logic [9:0]   rd_skid_addr;
  logic         rd_accept;
  logic         rd_pop;
  logic         rd_head_load;
  logic         rd_skid_load;
  logic         rd_head_full_next;
  logic         rd_skid_valid_next;
  logic [9:0]   rd_head_addr_next;
  logic         rd_present_next;
  logic         rsp_skid_valid_next;

  assign dma_rd_ready = rd_ready_reg && rst_first_n;
  assign rd_head_valid = rd_present && rst_first_n;

  assign rd_accept = dma_rd_valid && dma_rd_ready;
  assign rd_pop = rd_present && rd_ret_valid && (rd_ret_tag == rd_head_tag);

  assign rd_head_load = (rd_pop || !rd_head_full) && (rd_skid_valid || rd_accept);
  assign rd_skid_load = rd_head_full && !rd_pop && rd_accept;
  assign rd_head_full_next = (rd_head_full && !rd_pop) || rd_skid_valid || rd_accept;
  assign rd_skid_valid_next = (rd_skid_valid && !rd_pop) || rd_skid_load;

  always_comb begin
    rd_head_addr_next = rd_head_addr;
    if (rd_head_load && rd_skid_valid) begin
      rd_head_addr_next = rd_skid_addr;
    end else if (rd_head_load) begin
      rd_head_addr_next = dma_rd_addr;
    end
  end

  // Order between the channels
  // Each queued request counts the requests of the other channel that must retire before it, up to
  // the last one with its address, and it waits until that count is zero. A write counts the reads
  // left after this edge's retire. A read counts the write queue as it stands after this edge, so
  // a write accepted on the same edge counts as the earlier one and the read returns its data.
  // Configuration packets are never waited for and never wait.
  logic [1:0] wr_accept_wait;
  logic [1:0] wr_head_wait;
  logic [1:0] wr_skid_wait;
  logic [1:0] wr_head_wait_next;
  logic [1:0] wr_skid_wait_next;
  logic [1:0] rd_accept_wait;
  logic [1:0] rd_head_wait;
  logic [1:0] rd_skid_wait;
  logic [1:0] rd_head_wait_next;
  logic [1:0] rd_skid_wait_next;
  logic       wr_after_rd_head;
  logic       wr_after_rd_skid;
  logic       rd_after_wr_head;
  logic       rd_after_wr_skid;

  function automatic logic [1:0] count_down(input logic [1:0] count, input logic retired);
    return (retired && count != 2'd0) ? count - 2'd1 : count;
  endfunction

  assign wr_after_rd_head = rd_head_full && !rd_pop && (rd_head_addr == dma_wr_addr) && !dma_wr_cfg;
  assign wr_after_rd_skid = rd_skid_valid && (rd_skid_addr == dma_wr_addr) && !dma_wr_cfg;

  always_comb begin
    if (wr_after_rd_skid) begin
      wr_accept_wait = rd_pop ? 2'd1 : 2'd2;
    end else if (wr_after_rd_head) begin
      wr_accept_wait = 2'd1;
    end else begin
      wr_accept_wait = 2'd0;
    end
  end

  assign rd_after_wr_head = wr_head_full_next && !wr_head_cfg_next && (wr_head_addr_next == dma_rd_addr);
  assign rd_after_wr_skid = wr_skid_valid_next && !wr_skid_cfg_next && (wr_skid_addr_next == dma_rd_addr);

  always_comb begin
    if (rd_after_wr_skid) begin
      rd_accept_wait = 2'd2;
    end else if (rd_after_wr_head) begin
      rd_accept_wait = 2'd1;
    end else begin
      rd_accept_wait = 2'd0;
    end
  end

  always_comb begin
    if (wr_head_load && wr_skid_valid) begin
      wr_head_wait_next = count_down(wr_skid_wait, rd_pop);
    end else if (wr_head_load) begin
      wr_head_wait_next = wr_accept_wait;
    end else begin
      wr_head_wait_next = count_down(wr_head_wait, rd_pop);
    end
  end

  assign wr_skid_wait_next = wr_skid_load ? wr_accept_wait : count_down(wr_skid_wait, rd_pop);

  always_comb begin
    if (rd_head_load && rd_skid_valid) begin
      rd_head_wait_next = count_down(rd_skid_wait, wr_pop);
    end else if (rd_head_load) begin
      rd_head_wait_next = rd_accept_wait;
    end else begin
      rd_head_wait_next = count_down(rd_head_wait, wr_pop);
    end
  end

  assign rd_skid_wait_next = rd_skid_load ? rd_accept_wait : count_down(rd_skid_wait, wr_pop);

  always_ff @(posedge clk_dma) begin
    if (!ctrl_rst_n) begin
      wr_head_wait <= 2'd0;
      wr_skid_wait <= 2'd0;
      rd_head_wait <= 2'd0;
      rd_skid_wait <= 2'd0;
    end else begin
      wr_head_wait <= wr_head_wait_next;
      wr_skid_wait <= wr_skid_wait_next;
      rd_head_wait <= rd_head_wait_next;
      rd_skid_wait <= rd_skid_wait_next;
    end
  end

  // A write head is shown to the bridge once no earlier read of its address is left.
  assign wr_head_valid = wr_head_full && (wr_head_wait == 2'd0) && rst_first_n;

  // A presented read stays presented until it is retired, because the bridge may already hold it.
  assign rd_present_next = rd_head_full_next && ((rd_present && !rd_pop) || (!rsp_skid_valid_next && rd_head_wait_next == 2'd0));

  always_ff @(posedge clk_dma) begin
    if (!ctrl_rst_n) begin
      rd_head_full <= 1'b0;
      rd_skid_valid <= 1'b0;
      rd_present <= 1'b0;
      rd_head_tag <= 1'b0;
      rd_ready_reg <= 1'b0;
    end else begin
      rd_head_full <= rd_head_full_next;
      rd_skid_valid <= rd_skid_valid_next;
      rd_present <= rd_present_next;
      rd_head_tag <= rd_head_tag ^ rd_pop;
      rd_ready_reg <= !rd_skid_valid_next && !core_in_reset;
    end
  end

  // Read queue addresses
  always_ff @(posedge clk_dma) begin
    rd_head_addr <= rd_head_addr_next;
    if (rd_skid_load) begin
      rd_skid_addr <= dma_rd_addr;
    end
  end

  // Response buffer control
  logic         rsp_head_valid;
  logic         rsp_skid_valid;
  logic [511:0] rsp_skid_data;
  logic         rsp_pop;
  logic         rsp_head_load;
  logic         rsp_skid_load;
  logic         rsp_head_valid_next;

  assign dma_rsp_valid = rsp_head_valid && rst_first_n;
  assign rsp_pop = dma_rsp_valid && dma_rsp_ready;

  // A retired read always finds room, because it was only presented while the skid entry was free
  // and nothing else fills the buffer.
  assign rsp_head_load = (rsp_pop || !rsp_head_valid) && (rsp_skid_valid || rd_pop);
  assign rsp_skid_load = rsp_head_valid && !rsp_pop && rd_pop;
  assign rsp_head_valid_next = (rsp_head_valid && !rsp_pop) || rsp_skid_valid || rd_pop;
  assign rsp_skid_valid_next = (rsp_skid_valid && !rsp_pop) || rsp_skid_load;

  always_ff @(posedge clk_dma) begin
    if (!ctrl_rst_n) begin
      rsp_head_valid <= 1'b0;
      rsp_skid_valid <= 1'b0;
    end else begin
      rsp_head_valid <= rsp_head_valid_next;
      rsp_skid_valid <= rsp_skid_valid_next;
    end
  end

  // Response head data
  logic rsp_head_clk;

  vlsu_clock_gate u_rsp_head_gate (
    .clk       (clk_dma),
    .enable    (rsp_head_load),
    .scan_en   (scan_en),
    .clk_gated (rsp_head_clk)
  );

  always_ff @(posedge rsp_head_clk) begin
    if (rsp_skid_valid) begin
      dma_rsp_data <= rsp_skid_data;
    end else begin
      dma_rsp_data <= rd_ret_data;
    end
  end

  // Response skid data
  logic rsp_skid_clk;

  vlsu_clock_gate u_rsp_skid_gate (
    .clk       (clk_dma),
    .enable    (rsp_skid_load),
    .scan_en   (scan_en),
    .clk_gated (rsp_skid_clk)
  );

  always_ff @(posedge rsp_skid_clk) begin
    rsp_skid_data <= rd_ret_data;
  end

endmodule
