// Behavioural model of the kit's 256 x 128 SRAM, for the RTL reset runs

// The kit's model ORs each write into the stored word, which starts unknown,
// so every word read back after a write is unknown. Here a write replaces the
// word. Read timing and the unknown output at an edge with ce_in low follow
// the kit's model.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int word = 0; word < 256; word++) mem[word] <= 'x;
        $display("%m: access with we_in %b and addr_in %h at %0t, array made unknown", we_in, addr_in, $time);
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
