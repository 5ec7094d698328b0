// AG stage: the pointer loop, from the pointer read to the commit of the update.
// Each request of the bundle in AG asks for its banks, the twelve arbiters rank
// them, and a request is granted only when it wins every bank it needs. Requests
// that lose are held and replayed in the next cycle with core_stall high, and the
// grant alone chooses which generator writes its precomputed update back.
// Configuration writes to the pointer file wait for a cycle with AG and IN empty.

module vlsu_issue #(
  parameter int PTR_DEPTH = 16
) (
  input  logic                     clk_core,
  input  logic                     rst_n,
  input  logic                     rst_first_n,
  input  logic                     scan_en,

  input  logic [3:0]               in_valid,
  input  logic [3:0]               in_active,
  input  logic [3:0]               in_writer,
  input  logic [3:0]               in_early_fault,
  input  logic [4*PTR_DEPTH-1:0]   in_select,
  input  logic [11:0]              in_mode,
  input  logic [47:0]              in_imm,
  output logic                     in_capture,
  output logic                     in_consume,
  output logic                     st_hold_load,
  output logic                     core_stall,

  input  logic                     dma_req_valid,
  input  logic                     dma_req_write,
  input  logic [11:0]              dma_req_banks,
  input  logic [7:0]               dma_req_row,

  input  logic                     cfg_pending,
  input  logic [9:0]               cfg_addr,
  input  logic [71:0]              cfg_data,
  output logic                     cfg_apply,
  input  logic                     coef_page,

  output logic [11:0]              ma_bank_ce,
  output logic [11:0]              ma_bank_we,
  output logic [95:0]              ma_bank_row,
  output logic [11:0]              ma_bank_wdma,
  output logic [2:0]               ma_st_rot,
  output logic [1:0]               ma_ld_valid,
  output logic [11:0]              ma_ld_offset,
  output logic                     ma_cf_valid,
  output logic [3:0]               ma_fault,
  output logic                     ma_dma_grant,
  output logic                     ma_dma_write
);

  localparam int LD0 = 0;
  localparam int LD1 = 1;
  localparam int ST = 2;
  localparam int CF = 3;

  logic       replay_q;
  logic [3:0] waiting_q;
  logic       stall_q;
  logic       first;
  logic [3:0] pending;

  // Bundle in AG: from IN, or the held requests of a replay
  assign first = !replay_q;
  assign pending = replay_q ? waiting_q : in_active;

  // Pointer file
  logic [3:0][PTR_DEPTH-1:0] read_select;
  logic [3:0][13:0]          entry_addr;
  logic [3:0][13:0]          entry_base;
  logic [3:0][15:0]          entry_last;
  logic [3:0][11:0]          entry_step;
  logic [3:0][7:0]           entry_wrap;
  logic [3:0][7:0]           entry_count;
  logic [3:0]                commit;
  logic [3:0][PTR_DEPTH-1:0] commit_select;
  logic [3:0][13:0]          next_addr;
  logic [3:0][7:0]           next_count;
  logic                      cfg_pointer_write;

  assign read_select = in_select;

  vlsu_ptrfile #(
    .PTR_DEPTH (PTR_DEPTH)
  ) u_ptrfile (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_select   (read_select),
    .read_addr     (entry_addr),
    .read_base     (entry_base),
    .read_last     (entry_last),
    .read_step     (entry_step),
    .read_wrap     (entry_wrap),
    .read_count    (entry_count),
    .commit        (commit),
    .commit_select (commit_select),
    .commit_addr   (next_addr),
    .commit_count  (next_count),
    .cfg_write     (cfg_pointer_write),
    .cfg_index     (cfg_addr[4:0]),
    .cfg_data      (cfg_data)
  );

  // Address generators
  logic [3:0][13:0]     address;
  logic [3:0][7:0]      bank_need;
  logic [3:0][7:0]      row;
  logic [3:0][7:0]      row_next;
  logic [3:0][7:0]      wrapped;
  logic [3:0]           fault;

  for (genvar r = 0; r < 4; r++) begin : g_agen
    vlsu_agen #(
      .PTR_DEPTH (PTR_DEPTH),
      .KIND      (r == CF ? 2 : (r == ST ? 1 : 0))
    ) u_agen (
      .clk_core      (clk_core),
      .first         (first),
      .entry_addr    (entry_addr[r]),
      .entry_base    (entry_base[r]),
      .entry_last    (entry_last[r]),
      .entry_step    (entry_step[r]),
      .entry_wrap    (entry_wrap[r]),
      .entry_count   (entry_count[r]),
      .mode          (in_mode[3*r +: 3]),
      .imm           (in_imm[12*r +: 12]),
      .early_fault   (in_early_fault[r]),
      .writer        (in_writer[r]),
      .select        (read_select[r]),
      .address       (address[r]),
      .bank_need     (bank_need[r]),
      .row           (row[r]),
      .row_next      (row_next[r]),
      .wrapped       (wrapped[r]),
      .next_addr     (next_addr[r]),
      .next_count    (next_count[r]),
      .fault         (fault[r]),
      .commit_select (commit_select[r])
    );
  end

  // Bank needs
  logic [7:0]  need_ld0;
  logic [7:0]  need_ld1;
  logic [7:0]  need_st;
  logic [3:0]  need_cf;
  logic        dma_live;
  logic [11:0] need_dma;
  logic [7:0]  same_row;

  assign need_ld0 = bank_need[LD0] & {8{pending[LD0]}};
  assign need_ld1 = bank_need[LD1] & {8{pending[LD1]}};
  assign need_st = bank_need[ST] & {8{pending[ST]}};
  assign need_cf = bank_need[CF][3:0] & {4{pending[CF]}};
  assign dma_live = dma_req_valid & !ma_dma_grant;
  assign need_dma = dma_req_banks & {12{dma_live}};

  // Shared reads: the rows of one bank differ by the wrap bits alone
  logic rows_equal;
  logic rows_ld0_behind;
  logic rows_ld1_behind;

  assign rows_equal = row[LD0] == row[LD1];
  assign rows_ld0_behind = row_next[LD0] == row[LD1];
  assign rows_ld1_behind = row[LD0] == row_next[LD1];

  for (genvar b = 0; b < 8; b++) begin : g_same_row
    always_comb begin
      if (wrapped[LD0][b] == wrapped[LD1][b]) begin
        same_row[b] = rows_equal;
      end else if (wrapped[LD0][b]) begin
        same_row[b] = rows_ld0_behind;
      end else begin
        same_row[b] = rows_ld1_behind;
      end
    end
  end

  // Arbiter request inputs
  logic [7:0]  request_ld0;
  logic [7:0]  request_ld1;
  logic [7:0]  request_st;
  logic [3:0]  request_cf;
  logic [11:0] request_dma;

  assign request_ld0 = need_ld0;
  assign request_ld1 = need_ld1;
  assign request_st = need_st;
  assign request_cf = need_cf;
  assign request_dma = need_dma;

  // Bank arbiters
  logic [7:0]  win_ld0;
  logic [7:0]  win_ld1;
  logic [7:0]  win_st;
  logic [3:0]  win_cf;
  logic [11:0] win_dma;

  for (genvar b = 0; b < 8; b++) begin : g_sample_arbiter
    vlsu_bank_arbiter u_arbiter (
      .req_ld0  (request_ld0[b]),
      .req_ld1  (request_ld1[b]),
      .req_st   (request_st[b]),
      .req_dma  (request_dma[b]),
      .same_row (same_row[b]),
      .win_ld0  (win_ld0[b]),
      .win_ld1  (win_ld1[b]),
      .win_st   (win_st[b]),
      .win_dma  (win_dma[b])
    );
  end

  for (genvar c = 0; c < 4; c++) begin : g_coef_arbiter
    vlsu_bank_arbiter u_arbiter (
      .req_ld0  (request_cf[c]),
      .req_ld1  (1'b0),
      .req_st   (1'b0),
      .req_dma  (request_dma[8+c]),
      .same_row (1'b0),
      .win_ld0  (win_cf[c]),
      .win_ld1  (),
      .win_st   (),
      .win_dma  (win_dma[8+c])
    );
  end

  // All-or-nothing grant
  logic [3:0] won;
  logic [3:0] granted;
  logic [3:0] served;
  logic [3:0] waiting_next;
  logic       dma_granted;

  assign won[LD0] = &(~need_ld0 | win_ld0);
  assign won[LD1] = &(~need_ld1 | win_ld1);
  assign won[ST] = &(~need_st | win_st);
  assign won[CF] = &(~need_cf | win_cf);
  assign granted = pending & won;
  assign served = granted & ~fault;
  assign waiting_next = pending & ~won;
  assign dma_granted = dma_live & (&(~need_dma | win_dma));

  // Commit of the post-update
  assign commit = granted;

  // Configuration write
  assign cfg_apply = rst_n & cfg_pending & !replay_q & !(|in_valid);
  assign cfg_pointer_write = cfg_apply & (cfg_addr[9:5] == 5'd0);

  // Replay and stall
  // The first reset register also sets the stall, so a one-cycle reset pulse
  // leaves no gap before the pipelined reset reaches this register.
  always_ff @(posedge clk_core) begin
    if (!rst_n || !rst_first_n) begin
      replay_q <= 1'b0;
      waiting_q <= '0;
      stall_q <= 1'b1;
    end else begin
      replay_q <= |waiting_next;
      waiting_q <= waiting_next;
      stall_q <= (|waiting_next) | (cfg_pending & !cfg_apply);
    end
  end

  assign core_stall = stall_q | !rst_first_n;
  assign in_capture = !core_stall;
  assign in_consume = !replay_q;
  assign st_hold_load = !replay_q & in_active[ST];

  // Bank controls for MA
  logic [11:0] bank_ce;
  logic [11:0] bank_we;
  logic [11:0] bank_wdma;
  logic [11:0] dma_bank;
  logic [11:0][7:0] bank_row_sel;
  logic [7:0]  coef_row;

  assign dma_bank = need_dma & {12{dma_granted}};
  assign coef_row = {address[CF][12] ^ coef_page, address[CF][11:5]};

  for (genvar b = 0; b < 8; b++) begin : g_sample_control
    assign bank_ce[b] = (served[LD0] & need_ld0[b]) | (served[LD1] & need_ld1[b]) | (served[ST] & need_st[b]) | dma_bank[b];
    assign bank_we[b] = (served[ST] & need_st[b]) | (dma_bank[b] & dma_req_write);
    assign bank_wdma[b] = dma_bank[b] & dma_req_write;

    always_comb begin
      if (need_ld0[b]) begin
        bank_row_sel[b] = wrapped[LD0][b] ? row_next[LD0] : row[LD0];
      end else if (need_ld1[b]) begin
        bank_row_sel[b] = wrapped[LD1][b] ? row_next[LD1] : row[LD1];
      end else if (need_st[b]) begin
        bank_row_sel[b] = wrapped[ST][b] ? row_next[ST] : row[ST];
      end else begin
        bank_row_sel[b] = dma_req_row;
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_coef_control
    assign bank_ce[8+c] = (served[CF] & need_cf[c]) | dma_bank[8+c];
    assign bank_we[8+c] = dma_bank[8+c] & dma_req_write;
    assign bank_wdma[8+c] = dma_bank[8+c] & dma_req_write;
    assign bank_row_sel[8+c] = need_cf[c] ? coef_row : dma_req_row;
  end

  // MA registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ma_bank_ce <= '0;
      ma_bank_we <= '0;
      ma_bank_wdma <= '0;
      ma_ld_valid <= '0;
      ma_cf_valid <= 1'b0;
      ma_fault <= '0;
      ma_dma_grant <= 1'b0;
      ma_dma_write <= 1'b0;
    end else begin
      ma_bank_ce <= bank_ce;
      ma_bank_we <= bank_we;
      ma_bank_wdma <= bank_wdma;
      ma_ld_valid <= served[LD1:LD0];
      ma_cf_valid <= served[CF];
      ma_fault <= granted & fault;
      ma_dma_grant <= dma_granted;
      ma_dma_write <= dma_granted & dma_req_write;
    end
  end

  always_ff @(posedge clk_core) begin
    ma_bank_row <= bank_row_sel;
    ma_st_rot <= address[ST][5:3];
    ma_ld_offset <= {address[LD1][5:0], address[LD0][5:0]};
  end

endmodule
