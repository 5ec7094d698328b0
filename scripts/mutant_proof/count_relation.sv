// How a pointer file whose count of one entry may take another value at a core
// reset relates to the original. Bound into the AG stage of both copies; the
// masked values are compared between them and must be equal in every cycle.
// COUNT_ENTRY names the entry (20 unless defined).

module count_relation #(
  parameter int PTR_DEPTH = 24,
  parameter int ENTRY = 20
) (
  input  logic [7:0]                count,
  input  logic                      unconfigured,
  input  logic [3:0][7:0]           held_count,
  input  logic [3:0][PTR_DEPTH-1:0] held_select,
  input  logic [3:0]                valid,
  input  logic [3:0]                writer,
  input  logic [4*PTR_DEPTH-1:0]    select,
  output logic [7:0]                masked_count,
  output logic [3:0][7:0]           masked_held_count
);

  localparam logic [PTR_DEPTH-1:0] ENTRY_SELECT = PTR_DEPTH'(1) << ENTRY;

  // The count may differ only while the entry has its reset window, in which
  // every access faults and writes the count back unchanged
  assign masked_count = unconfigured ? '0 : count;

  for (genvar r = 0; r < 4; r++) begin : g_request
    logic [PTR_DEPTH-1:0] request_select;

    assign request_select = select[r*PTR_DEPTH +: PTR_DEPTH];

    // A held count may differ when its replay commits nowhere, or only into
    // the unconfigured entry
    assign masked_held_count[r] = (held_select[r] == '0) | ((held_select[r] == ENTRY_SELECT) & unconfigured) ?
                                  '0 : held_count[r];

    // A writer is a valid request on one pointer, so its commit never meets a
    // configuration write and never reaches two entries
    always_comb begin
      assert (!writer[r] | valid[r]);
      assert (!writer[r] | ((request_select & (request_select - 1'b1)) == '0));
    end
  end

endmodule

`ifndef COUNT_ENTRY
`define COUNT_ENTRY 20
`endif

bind vlsu_issue count_relation #(
  .PTR_DEPTH (PTR_DEPTH),
  .ENTRY     (`COUNT_ENTRY)
) u_count_relation (
  .count             (u_ptrfile.count_q[`COUNT_ENTRY]),
  .unconfigured      (u_ptrfile.g_entry[`COUNT_ENTRY].entry_last[15]),
  .held_count        ({g_agen[3].u_agen.held_next_count, g_agen[2].u_agen.held_next_count,
                       g_agen[1].u_agen.held_next_count, g_agen[0].u_agen.held_next_count}),
  .held_select       ({g_agen[3].u_agen.held_commit_select, g_agen[2].u_agen.held_commit_select,
                       g_agen[1].u_agen.held_commit_select, g_agen[0].u_agen.held_commit_select}),
  .valid             (in_valid),
  .writer            (in_writer),
  .select            (in_select),
  .masked_count      (),
  .masked_held_count ()
);
