module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [127:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [127:0] mem [0:255];

  // the kit model ORs a write into the old word, this one replaces it
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int i = 0; i < 256; i++) begin
          mem[i] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        rd_out <= mem[addr_in];
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
