// Address generator of one request port (KIND 0 load, 1 store, 2 coefficient read).
// In a bundle's first AG cycle it takes the pointer entry from the file, and it
// computes the banks and rows the access needs, the post-update value and the
// fault flags side by side, so arbitration never waits for the adder or the
// window compare. Those results are held for a replay, which works from them.
// Rows are given as the row of the first word and the next row, with a mask of
// the banks that lie past bank 7 and so take the next row.

module vlsu_agen #(
  parameter int PTR_DEPTH = 16,
  parameter int KIND = 0
) (
  input  logic                  clk_core,
  input  logic                  first,

  input  logic [13:0]           entry_addr,
  input  logic [13:0]           entry_base,
  input  logic [15:0]           entry_last,
  input  logic [11:0]           entry_step,
  input  logic [7:0]            entry_wrap,
  input  logic [7:0]            entry_count,
  input  logic [2:0]            mode,
  input  logic [11:0]           imm,
  input  logic                  early_fault,
  input  logic                  writer,
  input  logic [PTR_DEPTH-1:0]  select,

  output logic [13:0]           address,
  output logic [7:0]            bank_need,
  output logic [7:0]            row,
  output logic [7:0]            row_next,
  output logic [7:0]            wrapped,
  output logic [13:0]           next_addr,
  output logic [7:0]            next_count,
  output logic                  fault,
  output logic [PTR_DEPTH-1:0]  commit_select
);

  localparam int LOAD = 0;
  localparam int STORE = 1;

  logic [13:0]          new_addr;
  logic [7:0]           new_count;
  logic                 new_fault;
  logic [13:0]          kept_addr;
  logic [7:0]           kept_count;
  logic [13:0]          held_address;
  logic [13:0]          held_next_addr;
  logic [7:0]           held_next_count;
  logic                 held_fault;
  logic [PTR_DEPTH-1:0] held_commit_select;

  // Post-update value: both sums start at the pointer read
  logic        at_wrap;
  logic        counting;
  logic [13:0] sum_imm;
  logic [13:0] sum_step;

  assign at_wrap = entry_count == entry_wrap;
  assign counting = (mode == 3'd3) | (mode == 3'd4);
  assign sum_imm = entry_addr + 14'(signed'(imm));
  assign sum_step = entry_addr + 14'(signed'(entry_step));

  always_comb begin
    case (mode)
      3'd1: new_addr = sum_imm;
      3'd2: new_addr = sum_step;
      3'd3: new_addr = at_wrap ? entry_base : sum_step;
      3'd4: new_addr = at_wrap ? sum_imm : sum_step;
      default: new_addr = entry_addr;
    endcase
  end

  always_comb begin
    if (!counting) begin
      new_count = entry_count;
    end else if (at_wrap) begin
      new_count = '0;
    end else begin
      new_count = entry_count + 8'd1;
    end
  end

  // Window, end of memory and alignment
  logic in_window;
  logic past_memory;
  logic misaligned;

  assign in_window = (entry_addr >= entry_base) & !entry_last[15] & (15'(entry_addr) <= entry_last[14:0]);

  if (KIND == LOAD) begin : g_load_check
    assign past_memory = entry_addr > 14'd16352;
    assign misaligned = 1'b0;
  end else if (KIND == STORE) begin : g_store_check
    assign past_memory = entry_addr > 14'd16352;
    assign misaligned = entry_addr[2:0] != 3'd0;
  end else begin : g_coef_check
    assign past_memory = entry_addr > 14'd8160;
    assign misaligned = entry_addr[4:0] != 5'd0;
  end

  assign new_fault = early_fault | !in_window | past_memory | misaligned;

  // A faulting writer writes its old value back, so the grant alone enables the commit
  assign kept_addr = new_fault ? entry_addr : new_addr;
  assign kept_count = new_fault ? entry_count : new_count;

  // Replay hold
  always_ff @(posedge clk_core) begin
    if (first) begin
      held_address <= entry_addr;
      held_next_addr <= kept_addr;
      held_next_count <= kept_count;
      held_fault <= new_fault;
      held_commit_select <= select & {PTR_DEPTH{writer}};
    end
  end

  assign address = first ? entry_addr : held_address;
  assign next_addr = first ? kept_addr : held_next_addr;
  assign next_count = first ? kept_count : held_next_count;
  assign fault = first ? new_fault : held_fault;
  assign commit_select = first ? (select & {PTR_DEPTH{writer}}) : held_commit_select;

  // Bank decode
  if (KIND == LOAD || KIND == STORE) begin : g_sample_banks
    logic [2:0] first_bank;
    logic       five_words;

    assign first_bank = address[5:3];
    assign row = address[13:6];
    assign row_next = row + 8'd1;
    assign wrapped = ~(8'hff << first_bank);
    assign five_words = (KIND == LOAD) && (address[2:0] != 3'd0);

    for (genvar b = 0; b < 8; b++) begin : g_bank
      logic [2:0] distance;

      assign distance = 3'(b) - first_bank;
      assign bank_need[b] = (distance < 3'd4) | ((distance == 3'd4) & five_words);
    end
  end else begin : g_coef_banks
    assign bank_need = 8'h0f;
    assign row = address[12:5];
    assign row_next = row;
    assign wrapped = '0;
  end

endmodule
