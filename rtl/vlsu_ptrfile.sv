// Pointer file: PTR_DEPTH entries, four one-hot read ports and four commit ports.
// Every generator reads its entry through an AND-OR of the one-hot select, so
// an index beyond the file reads zero. A commit writes address and count at the
// end of the AG cycle and the next bundle reads the new value without a bypass.
// The configuration fields change only on a configuration write or reset, so
// each entry keeps them behind its own clock gate.

module vlsu_ptrfile #(
  parameter int PTR_DEPTH = 16
) (
  input  logic                          clk_core,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [3:0][PTR_DEPTH-1:0]     read_select,
  output logic [3:0][13:0]              read_addr,
  output logic [3:0][13:0]              read_base,
  output logic [3:0][15:0]              read_last,
  output logic [3:0][11:0]              read_step,
  output logic [3:0][7:0]               read_wrap,
  output logic [3:0][7:0]               read_count,

  input  logic [3:0]                    commit,
  input  logic [3:0][PTR_DEPTH-1:0]     commit_select,
  input  logic [3:0][13:0]              commit_addr,
  input  logic [3:0][7:0]               commit_count,

  input  logic                          cfg_write,
  input  logic [4:0]                    cfg_index,
  input  logic [71:0]                   cfg_data
);

  logic [13:0] addr_q [PTR_DEPTH];
  logic [7:0]  count_q [PTR_DEPTH];
  logic [13:0] base_q [PTR_DEPTH];
  logic [15:0] last_q [PTR_DEPTH];
  logic [11:0] step_q [PTR_DEPTH];
  logic [7:0]  wrap_q [PTR_DEPTH];

  // Configuration fields. The window is kept as its last legal start address
  // (base + length - 32, negative when the window is shorter than a vector),
  // so the check in AG is two compares side by side. Reset gives base 0 and
  // length 0.
  logic [13:0] cfg_addr;
  logic [13:0] cfg_base;
  logic [15:0] cfg_last;
  logic [11:0] cfg_step;
  logic [7:0]  cfg_wrap;

  assign cfg_addr = rst_n ? cfg_data[13:0] : '0;
  assign cfg_base = rst_n ? cfg_data[29:16] : '0;
  assign cfg_last = rst_n ? 16'(cfg_data[29:16]) + 16'(cfg_data[46:32]) - 16'd32 : 16'hffe0;
  assign cfg_step = rst_n ? cfg_data[59:48] : '0;
  assign cfg_wrap = rst_n ? cfg_data[71:64] : '0;

  for (genvar p = 0; p < PTR_DEPTH; p++) begin : g_entry
    logic        cfg_hit;
    logic        commit_hit;
    logic [13:0] commit_addr_sel;
    logic [7:0]  commit_count_sel;
    logic        field_clock;
    logic [13:0] entry_base;
    logic [15:0] entry_last;
    logic [11:0] entry_step;
    logic [7:0]  entry_wrap;

    assign cfg_hit = cfg_write & (cfg_index == 5'(p));

    // Commit select; the writer rule leaves at most one commit per entry
    always_comb begin
      commit_hit = 1'b0;
      commit_addr_sel = '0;
      commit_count_sel = '0;
      for (int i = 0; i < 4; i++) begin
        commit_hit = commit_hit | (commit[i] & commit_select[i][p]);
        commit_addr_sel = commit_addr_sel | (commit_addr[i] & {14{commit_select[i][p]}});
        commit_count_sel = commit_count_sel | (commit_count[i] & {8{commit_select[i][p]}});
      end
    end

    // Address and count: the late commit selects last
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        addr_q[p] <= '0;
        count_q[p] <= '0;
      end else if (commit_hit) begin
        addr_q[p] <= commit_addr_sel;
        count_q[p] <= commit_count_sel;
      end else if (cfg_hit) begin
        addr_q[p] <= cfg_addr;
        count_q[p] <= '0;
      end
    end

    // Window, step and wrap
    vlsu_clock_gate u_field_gate (
      .clk       (clk_core),
      .enable    (cfg_hit | !rst_n),
      .scan_en   (scan_en),
      .clk_gated (field_clock)
    );

    always_ff @(posedge field_clock) begin
      entry_base <= cfg_base;
      entry_last <= cfg_last;
      entry_step <= cfg_step;
      entry_wrap <= cfg_wrap;
    end

    assign base_q[p] = entry_base;
    assign last_q[p] = entry_last;
    assign step_q[p] = entry_step;
    assign wrap_q[p] = entry_wrap;
  end

  // Read ports
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_addr[i] = '0;
      read_base[i] = '0;
      read_last[i] = '0;
      read_step[i] = '0;
      read_wrap[i] = '0;
      read_count[i] = '0;
      for (int p = 0; p < PTR_DEPTH; p++) begin
        read_addr[i] = read_addr[i] | (addr_q[p] & {14{read_select[i][p]}});
        read_base[i] = read_base[i] | (base_q[p] & {14{read_select[i][p]}});
        read_last[i] = read_last[i] | (last_q[p] & {16{read_select[i][p]}});
        read_step[i] = read_step[i] | (step_q[p] & {12{read_select[i][p]}});
        read_wrap[i] = read_wrap[i] | (wrap_q[p] & {8{read_select[i][p]}});
        read_count[i] = read_count[i] | (count_q[p] & {8{read_select[i][p]}});
      end
    end
  end

endmodule
