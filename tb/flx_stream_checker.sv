module flx_stream_checker #(
  parameter int BEATS = 1024
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  input  logic        tuser,
  input  logic        tready,
  output int          errors,
  output int          beats
);

  logic        stalled;
  logic [63:0] held_data;
  logic        held_last;
  logic        held_user;
  int          beat_index;
  int          reset_cycles;
  int          since_reset;
  logic        was_reset;

  initial begin
    errors = 0;
    beats = 0;
    stalled = 1'b0;
    held_data = '0;
    held_last = 1'b0;
    held_user = 1'b0;
    beat_index = 0;
    reset_cycles = 0;
    since_reset = 0;
    was_reset = 1'b0;
  end

  function automatic void report(input string text);
    errors++;
    $display("BENCH FAIL: %0.3f ns stream: %s", $realtime, text);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 1;
      since_reset <= 0;
      was_reset <= enable;
      stalled <= 1'b0;
      beat_index <= 0;

      // the port may still hold a beat for the first four edges of the reset
      if (enable && reset_cycles >= 4 && tvalid === 1'b1) begin
        report("axis_tvalid high while out_rst_n is low");
      end
    end else begin
      reset_cycles <= 0;
      if (since_reset < 7) begin
        since_reset <= since_reset + 1;
      end
      if (enable) begin
        if ($isunknown(tvalid)) begin
          report("axis_tvalid unknown");
        end

        // the core side's handshake runs first, through edge 7 after the release
        if (was_reset && since_reset < 7 && tvalid !== 1'b0) begin
          report($sformatf("axis_tvalid high on edge %0d after out_rst_n rose", since_reset + 1));
        end

        // held beat
        if (stalled) begin
          if (tvalid !== 1'b1) begin
            report("axis_tvalid dropped before axis_tready");
          end else if (tdata !== held_data || tlast !== held_last || tuser !== held_user) begin
            report($sformatf("beat changed while stalled: %h/%b/%b to %h/%b/%b",
                             held_data, held_last, held_user, tdata, tlast, tuser));
          end
        end

        // frame framing
        if (tvalid === 1'b1) begin
          if (tuser !== (beat_index == 0)) begin
            report($sformatf("axis_tuser %b at beat %0d", tuser, beat_index));
          end
          if (tlast !== (beat_index == BEATS - 1)) begin
            report($sformatf("axis_tlast %b at beat %0d", tlast, beat_index));
          end
        end

        stalled <= (tvalid === 1'b1) && (tready !== 1'b1);
        held_data <= tdata;
        held_last <= tlast;
        held_user <= tuser;
        if (tvalid === 1'b1 && tready === 1'b1) begin
          beats <= beats + 1;
          if (tlast === 1'b1 || beat_index == BEATS - 1) begin
            beat_index <= 0;
          end else begin
            beat_index <= beat_index + 1;
          end
        end
      end
    end
  end

endmodule
