module flx_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import flx_pkg::*;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic evt_clk_n = 1'b0;
  logic evt_clk_s = 1'b0;
  logic out_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic evt_n_rst_n = 1'b0;
  logic evt_s_rst_n = 1'b0;
  logic out_rst_n = 1'b0;

  logic                   frame_start = 1'b0;
  logic                   frame_end = 1'b0;
  logic                   evt_valid [4];
  logic [ADDR_W-1:0]      evt_addr [4];
  logic [TIME_W-1:0]      evt_time [4];
  logic [63:0]            axis_tdata;
  logic                   axis_tvalid;
  logic                   axis_tlast;
  logic                   axis_tuser;
  logic                   axis_tready = 1'b1;
  logic [11:0]            axil_awaddr = '0;
  logic                   axil_awvalid = 1'b0;
  logic                   axil_awready;
  logic [31:0]            axil_wdata = '0;
  logic [3:0]             axil_wstrb = '0;
  logic                   axil_wvalid = 1'b0;
  logic                   axil_wready;
  logic [1:0]             axil_bresp;
  logic                   axil_bvalid;
  logic                   axil_bready = 1'b1;
  logic [11:0]            axil_araddr = '0;
  logic                   axil_arvalid = 1'b0;
  logic                   axil_arready;
  logic [31:0]            axil_rdata;
  logic [1:0]             axil_rresp;
  logic                   axil_rvalid;
  logic                   axil_rready = 1'b1;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  initial begin
    for (int q = 0; q < 4; q++) begin
      evt_valid[q] = 1'b0;
      evt_addr[q] = '0;
      evt_time[q] = '0;
    end
  end

  flx_top dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .evt_clk_n     (evt_clk_n),
    .evt_clk_s     (evt_clk_s),
    .out_clk       (out_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .evt_n_rst_n   (evt_n_rst_n),
    .evt_s_rst_n   (evt_s_rst_n),
    .out_rst_n     (out_rst_n),
    .frame_start   (frame_start),
    .frame_end     (frame_end),
    .q0_evt_valid  (evt_valid[0]),
    .q0_evt_addr   (evt_addr[0]),
    .q0_evt_time   (evt_time[0]),
    .q1_evt_valid  (evt_valid[1]),
    .q1_evt_addr   (evt_addr[1]),
    .q1_evt_time   (evt_time[1]),
    .q2_evt_valid  (evt_valid[2]),
    .q2_evt_addr   (evt_addr[2]),
    .q2_evt_time   (evt_time[2]),
    .q3_evt_valid  (evt_valid[3]),
    .q3_evt_addr   (evt_addr[3]),
    .q3_evt_time   (evt_time[3]),
    .axis_tdata    (axis_tdata),
    .axis_tvalid   (axis_tvalid),
    .axis_tlast    (axis_tlast),
    .axis_tuser    (axis_tuser),
    .axis_tready   (axis_tready),
    .axil_awaddr   (axil_awaddr),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_bresp    (axil_bresp),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_araddr   (axil_araddr),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks, cfg_clk edge-aligned at half rate
  initial begin
    #0.001;
    forever begin
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #0.471;
      core_clk = 1'b0;
      #0.470;
    end
  end

  initial begin
    #0.317;
    forever begin
      evt_clk_n = ~evt_clk_n;
      #1.25;
    end
  end

  initial begin
    #1.093;
    forever begin
      evt_clk_s = ~evt_clk_s;
      #1.25;
    end
  end

  initial begin
    #0.651;
    forever begin
      out_clk = ~out_clk;
      #1.25;
    end
  end

  // unknown control outputs, checked on every edge of their own clock once armed
  int  errors = 0;
  bit  core_armed = 1'b0;
  bit  cfg_armed = 1'b0;
  bit  out_armed = 1'b0;
  string phase = "power-up";

  function automatic void report(input string name);
    errors++;
    if (errors <= 20) begin
      $display("XCHECK FAIL: %0.3f ns, %s: %s unknown", $realtime, phase, name);
    end
  endfunction

  always @(posedge cfg_clk) begin
    if (cfg_armed) begin
      if ($isunknown(axil_awready)) report("axil_awready");
      if ($isunknown(axil_wready)) report("axil_wready");
      if ($isunknown(axil_bvalid)) report("axil_bvalid");
      if ($isunknown(axil_arready)) report("axil_arready");
      if ($isunknown(axil_rvalid)) report("axil_rvalid");
      if (axil_bvalid === 1'b1 && $isunknown(axil_bresp)) report("axil_bresp");
      if (axil_rvalid === 1'b1 && $isunknown(axil_rresp)) report("axil_rresp");
    end
  end

  always @(posedge out_clk) begin
    if (out_armed) begin
      if ($isunknown(axis_tvalid)) report("axis_tvalid");
      if ($isunknown(axis_tuser)) report("axis_tuser");
      if ($isunknown(axis_tlast)) report("axis_tlast");
      if (axis_tvalid === 1'b1 && $isunknown(axis_tdata)) report("axis_tdata of a beat");
    end
  end

  always @(posedge core_clk) begin
    if (core_armed && $isunknown(scan_out)) begin
      report("scan_out");
    end
  end

  // a reset of the ports in mask, 15 core cycles long, the longest minimum of the five
  task automatic reset_ports(input int mask);
    @(posedge core_clk);
    #0.05;
    if (mask & 1) core_rst_n = 1'b0;
    if (mask & 2) cfg_rst_n = 1'b0;
    if (mask & 4) evt_n_rst_n = 1'b0;
    if (mask & 8) evt_s_rst_n = 1'b0;
    if (mask & 16) out_rst_n = 1'b0;
    #14.12;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    evt_n_rst_n = 1'b1;
    evt_s_rst_n = 1'b1;
    out_rst_n = 1'b1;
  endtask

  // settle time after a release: synchronizers, the 32-cycle gate hold and the stream handshake
  task automatic settle();
    repeat (60) @(posedge core_clk);
  endtask

  task automatic read_register(input logic [11:0] addr);
    @(posedge cfg_clk);
    #0.05;
    axil_araddr = addr;
    axil_arvalid = 1'b1;
    do @(posedge cfg_clk); while (axil_arready !== 1'b1);
    #0.05;
    axil_arvalid = 1'b0;
    do @(posedge cfg_clk); while (axil_rvalid !== 1'b1);
    if ($isunknown(axil_rdata)) begin
      report($sformatf("axil_rdata of register %h", addr));
    end
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    @(posedge cfg_clk);
    #0.05;
    axil_awaddr = addr;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    fork
      begin
        do @(posedge cfg_clk); while (axil_awready !== 1'b1);
        #0.05;
        axil_awvalid = 1'b0;
      end
      begin
        do @(posedge cfg_clk); while (axil_wready !== 1'b1);
        #0.05;
        axil_wvalid = 1'b0;
      end
    join
    do @(posedge cfg_clk); while (axil_bvalid !== 1'b1);
  endtask

  task automatic strobe(input bit start);
    @(posedge core_clk);
    #0.05;
    if (start) frame_start = 1'b1;
    else frame_end = 1'b1;
    @(posedge core_clk);
    #0.05;
    frame_start = 1'b0;
    frame_end = 1'b0;
  endtask

  // a short frame of events on every quadrant
  task automatic short_frame();
    strobe(1'b1);
    repeat (8) @(posedge core_clk);
    for (int i = 0; i < 24; i++) begin
      @(posedge evt_clk_n);
      #0.05;
      for (int q = 0; q < 4; q++) begin
        evt_valid[q] = 1'b1;
        evt_addr[q] = 10'((i * 37 + q) % 8);
        evt_time[q] = 16'(i * 11);
      end
    end
    @(posedge evt_clk_n);
    #0.05;
    for (int q = 0; q < 4; q++) begin
      evt_valid[q] = 1'b0;
    end
    repeat (4) @(posedge core_clk);
    strobe(1'b0);
  endtask

  task automatic check_after(input string name, input int mask);
    phase = name;
    reset_ports(mask);
    settle();
    core_armed = 1'b1;
    cfg_armed = 1'b1;
    out_armed = 1'b1;
    read_register(12'h010);
    read_register(12'h018);
    read_register(12'h100);
  endtask

  initial begin
    // every port from an unknown state at the minimum length, then each domain alone
    check_after("reset of every domain", 31);
    write_register(12'h00C, 32'd3);
    short_frame();
    repeat (700) @(posedge core_clk);
    check_after("core reset", 1);
    check_after("cfg reset", 2);
    check_after("evt_n reset", 4);
    check_after("evt_s reset", 8);
    check_after("out reset", 16);

    // the stream after a frame, then a core reset in the middle of it
    short_frame();
    repeat (700) @(posedge core_clk);
    repeat (40) @(posedge out_clk);
    check_after("core reset during the stream", 1);
    check_after("out reset during the stream", 16);
    repeat (200) @(posedge out_clk);

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown control outputs", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
