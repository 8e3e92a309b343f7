module flx_axil_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        awvalid,
  input  logic        awready,
  input  logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  input  logic        bready,
  input  logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  input  logic        rready,
  output int          errors
);

  logic        b_stalled;
  logic        r_stalled;
  logic [1:0]  held_bresp;
  logic [1:0]  held_rresp;
  logic [31:0] held_rdata;
  int          addresses_open;
  int          data_open;
  int          reads_open;
  int          reset_cycles;
  int          since_reset;
  logic        was_reset;

  initial begin
    errors = 0;
    b_stalled = 1'b0;
    r_stalled = 1'b0;
    held_bresp = '0;
    held_rresp = '0;
    held_rdata = '0;
    addresses_open = 0;
    data_open = 0;
    reads_open = 0;
    reset_cycles = 0;
    since_reset = 0;
    was_reset = 1'b0;
  end

  function automatic void report(input string text);
    errors++;
    $display("BENCH FAIL: %0.3f ns axi4-lite: %s", $realtime, text);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 1;
      since_reset <= 0;
      was_reset <= enable;
      b_stalled <= 1'b0;
      r_stalled <= 1'b0;
      addresses_open <= 0;
      data_open <= 0;
      reads_open <= 0;

      // no transfer is accepted or answered once the reset has passed its synchronizer
      if (enable && reset_cycles >= 3) begin
        if (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0) begin
          report("a ready is high while cfg_rst_n is low");
        end
        if (bvalid !== 1'b0 || rvalid !== 1'b0) begin
          report("a response is valid while cfg_rst_n is low");
        end
      end
    end else begin
      reset_cycles <= 0;
      if (since_reset < 3) begin
        since_reset <= since_reset + 1;
      end

      // the readies rise at edge 3 or 4 after the release
      if (enable && was_reset && since_reset < 3 && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0)) begin
        report($sformatf("a ready is high on edge %0d after cfg_rst_n rose", since_reset + 1));
      end
    end

    if (rst_n && enable) begin
      if ($isunknown({awready, wready, bvalid, arready, rvalid})) begin
        report("unknown handshake output");
      end

      // write response
      if (b_stalled && (bvalid !== 1'b1 || bresp !== held_bresp)) begin
        report("bvalid or bresp changed before bready");
      end
      if (bvalid === 1'b1 && b_stalled == 1'b0 && (addresses_open == 0 || data_open == 0)) begin
        report("bvalid without a complete write");
      end
      b_stalled <= bvalid === 1'b1 && bready !== 1'b1;
      held_bresp <= bresp;
      addresses_open <= addresses_open + int'(awvalid && awready === 1'b1) - int'(bvalid === 1'b1 && bready);
      data_open <= data_open + int'(wvalid && wready === 1'b1) - int'(bvalid === 1'b1 && bready);

      // read data
      if (r_stalled && (rvalid !== 1'b1 || rresp !== held_rresp || rdata !== held_rdata)) begin
        report("rvalid, rdata or rresp changed before rready");
      end
      if (rvalid === 1'b1 && r_stalled == 1'b0 && reads_open == 0) begin
        report("rvalid without a read address");
      end
      r_stalled <= rvalid === 1'b1 && rready !== 1'b1;
      held_rresp <= rresp;
      held_rdata <= rdata;
      reads_open <= reads_open + int'(arvalid && arready === 1'b1) - int'(rvalid === 1'b1 && rready);
    end
  end

endmodule
