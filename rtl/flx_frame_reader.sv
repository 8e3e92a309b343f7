module flx_frame_reader
  import flx_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [1:0]                        buffer_full,
  input  logic                              drop,
  input  logic                              fifo_full,
  input  logic [1:0][1:0][FRAME_WORD_W-1:0] word_rdata,
  output logic [1:0][1:0]                   word_read,
  output logic [FRAME_ADDR_W-1:0]           read_address,
  output logic                              push,
  output logic [FRAME_WORD_W-1:0]           push_data,
  output logic [1:0]                        released,
  output logic                              busy,
  output logic                              buffer
);

  localparam int WORD_COUNT_W = $clog2(FRAME_WORDS) + 1;

  // words issued so far, so the word in flight is always word - 1
  logic [WORD_COUNT_W-1:0] word;
  logic                    issued;
  logic                    fetched;
  logic                    issue;
  logic                    finish;

  // one read in flight at most, which leaves a free FIFO entry for it
  assign issue = busy && !issued && !fetched && !fifo_full && !drop && !word[WORD_COUNT_W-1];

  // an out reset drops a frame that has started and restarts one that has not
  assign finish = busy && ((drop && word != '0) || (fetched && word[WORD_COUNT_W-1]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy   <= 1'b0;
      buffer <= 1'b0;
    end else if (finish) begin
      busy   <= 1'b0;
      buffer <= !buffer;
    end else if (!busy && buffer_full[buffer]) begin
      busy <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= '0;
    end else begin
      released[0] <= finish && !buffer;
      released[1] <= finish && buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || finish) begin
      word <= '0;
    end else if (issue) begin
      word <= word + 1'b1;
    end
  end

  // read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_read    <= '0;
      read_address <= '0;
      issued       <= 1'b0;
      fetched      <= 1'b0;
    end else begin
      word_read[0]  <= {issue && !buffer && word[0], issue && !buffer && !word[0]};
      word_read[1]  <= {issue && buffer && word[0], issue && buffer && !word[0]};
      read_address  <= word[FRAME_ADDR_W:1];
      issued        <= issue;
      fetched       <= issued && !drop;
    end
  end

  // data of the word in flight, from the macro of its buffer and parity
  logic [1:0][FRAME_WORD_W-1:0] buffer_rdata;

  assign buffer_rdata = buffer ? word_rdata[1] : word_rdata[0];
  assign push = fetched;
  assign push_data = word[0] ? buffer_rdata[0] : buffer_rdata[1];

endmodule
