// Why the held values of the load 0 and coefficient generators are never read.
// Load 0 ranks first on the sample banks and the coefficient read on the
// coefficient banks, so neither loses a bank or waits in a replay. In a replay
// their pending bits are zero and nothing commits from their held values,
// which may then differ between the copies. Bound into the AG stage of both
// copies and proved with the miter.

module replay_relation #(
  parameter int PTR_DEPTH = 24
) (
  input  logic [3:0]                waiting,
  input  logic [3:0][PTR_DEPTH-1:0] held_select,
  input  logic [3:0]                writer,
  input  logic [4*PTR_DEPTH-1:0]    select
);

  always_comb begin
    assert (!waiting[0]);
    assert (!waiting[3]);
  end

  // One writer per pointer in a bundle, so the generators' commit selects
  // never overlap. Otherwise a replay's commit would also take in the bits of
  // a held count whose own request is not pending.
  for (genvar r = 0; r < 4; r++) begin : g_request
    for (genvar q = r + 1; q < 4; q++) begin : g_other
      always_comb begin
        assert ((held_select[r] & held_select[q]) == '0);
        assert (!writer[r] | !writer[q] | ((select[r*PTR_DEPTH +: PTR_DEPTH] & select[q*PTR_DEPTH +: PTR_DEPTH]) == '0));
      end
    end
  end

endmodule

bind vlsu_issue replay_relation #(
  .PTR_DEPTH (PTR_DEPTH)
) u_replay_relation (
  .waiting     (waiting_q),
  .held_select ({g_agen[3].u_agen.held_commit_select, g_agen[2].u_agen.held_commit_select,
                 g_agen[1].u_agen.held_commit_select, g_agen[0].u_agen.held_commit_select}),
  .writer      (in_writer),
  .select      (in_select)
);
