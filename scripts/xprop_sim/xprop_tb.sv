`timescale 1ns/1ps

module xprop_tb;

  localparam int ID_WIDTH = 6;
  localparam int FILL_DELAY = 12;
  localparam int MAX_REQUESTS = 16;

  logic                clk = 1'b0;
  logic                reg_clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                reg_rst_n = 1'b0;
  logic                test_mode = 1'b0;
  logic                scan_en = 1'b0;
  logic [15:0]         scan_in = '0;
  logic [15:0]         scan_out;

  logic                req_valid = 1'b0;
  logic                req_ready;
  logic [127:0]        req_data = '0;

  logic                tex_valid;
  logic                tex_ready = 1'b1;
  logic [511:0]        tex_data;
  logic [63:0]         tex_weight;
  logic [3:0]          tex_lanes;
  logic                tex_last;

  logic                l2_req_valid;
  logic                l2_req_ready = 1'b1;
  logic [28:0]         l2_req_line;
  logic [ID_WIDTH-1:0] l2_req_id;
  logic                l2_fill_valid = 1'b0;
  logic                l2_fill_ready;
  logic [ID_WIDTH-1:0] l2_fill_id = '0;
  logic [511:0]        l2_fill_data = '0;

  logic                reg_req = 1'b0;
  logic                reg_ack;
  logic                reg_write = 1'b0;
  logic [15:0]         reg_addr = '0;
  logic [31:0]         reg_wdata = '0;
  logic [31:0]         reg_rdata;

  texel_cache dut (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .tex_valid     (tex_valid),
    .tex_ready     (tex_ready),
    .tex_data      (tex_data),
    .tex_weight    (tex_weight),
    .tex_lanes     (tex_lanes),
    .tex_last      (tex_last),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_line   (l2_req_line),
    .l2_req_id     (l2_req_id),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_id    (l2_fill_id),
    .l2_fill_data  (l2_fill_data),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata)
  );

  always #0.5 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;

  // control outputs at every rising edge
  logic        checking = 1'b0;
  int unsigned unknown_count = 0;
  int unsigned clk_cycle = 0;
  int unsigned release_cycle = 0;
  int unsigned waited = 0;

  task automatic check_known(input string name, input logic [3:0] value);
    if ($isunknown(value)) begin
      unknown_count = unknown_count + 1;
      if (unknown_count <= 20) begin
        $display("xprop: %s unknown at %.1f ns", name, $realtime);
      end
    end
  endtask

  always @(posedge clk) begin
    clk_cycle = clk_cycle + 1;
    if (checking) begin
      check_known("req_ready", {3'b000, req_ready});
      check_known("tex_valid", {3'b000, tex_valid});
      check_known("tex_lanes", tex_lanes);
      check_known("tex_last", {3'b000, tex_last});
      check_known("l2_req_valid", {3'b000, l2_req_valid});
      check_known("l2_fill_ready", {3'b000, l2_fill_ready});
    end
  end

  always @(posedge reg_clk) begin
    if (checking) begin
      check_known("reg_ack", {3'b000, reg_ack});
    end
  end

  // l2 model
  // every accepted request is answered after FILL_DELAY cycles, in order,
  // with a line whose texels are known values derived from its address
  logic [ID_WIDTH-1:0] pending_id [0:MAX_REQUESTS-1];
  logic [28:0]         pending_line [0:MAX_REQUESTS-1];
  int unsigned         pending_due [0:MAX_REQUESTS-1];
  int unsigned         request_count = 0;
  int unsigned         fill_count = 0;

  always @(posedge clk) begin
    if (l2_req_valid === 1'b1 && l2_req_ready && request_count < MAX_REQUESTS) begin
      pending_id[request_count] <= l2_req_id;
      pending_line[request_count] <= l2_req_line;
      pending_due[request_count] <= clk_cycle + FILL_DELAY;
      request_count <= request_count + 1;
    end
  end

  always @(posedge clk) begin
    if (l2_fill_valid && l2_fill_ready === 1'b1) begin
      fill_count <= fill_count + 1;
    end
  end

  always @(posedge clk) begin
    #0.1;
    l2_fill_valid = 1'b0;
    if (fill_count < request_count && clk_cycle >= pending_due[fill_count]) begin
      l2_fill_valid = 1'b1;
      l2_fill_id = pending_id[fill_count];
      for (int k = 0; k < 16; k++) begin
        l2_fill_data[32*k +: 32] = {pending_line[fill_count][27:0], 4'(k)};
      end
    end
  end

  // sequence
  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic finish_run(input string failure);
    if (failure.len() == 0 && unknown_count == 0) begin
      $display("PASS xprop: no control output unknown at %0d clk edges after reset (%0d L2 requests, %0d fills)",
               clk_cycle - release_cycle, request_count, fill_count);
      $finish;
    end else begin
      if (failure.len() > 0) begin
        $display("FAIL xprop: %s", failure);
      end
      if (unknown_count > 0) begin
        $display("FAIL xprop: %0d unknown control outputs at rising edges after reset", unknown_count);
      end
      $fatal(1, "xprop failed");
    end
  endtask

  task automatic wait_reg_ack(input logic level, input string change);
    waited = 0;
    while (reg_ack !== level) begin
      @(negedge reg_clk);
      waited = waited + 1;
      if (waited > 50) begin
        finish_run($sformatf("reg_ack did not %s within 50 reg_clk cycles", change));
      end
    end
  endtask

  initial begin
    // both resets together, as at power-up
    wait_clk(40);
    #0.3;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    release_cycle = clk_cycle;
    checking = 1'b1;

    // idle until the tag sweep has ended
    waited = 0;
    while (req_ready !== 1'b1) begin
      wait_clk(1);
      waited = waited + 1;
      if (waited > 200) begin
        finish_run("req_ready did not rise within 200 cycles of reset");
      end
    end
    wait_clk(20);

    // one register read
    @(negedge reg_clk);
    reg_addr = 16'h0000;
    reg_write = 1'b0;
    reg_req = 1'b1;
    wait_reg_ack(1'b1, "rise");
    reg_req = 1'b0;
    wait_reg_ack(1'b0, "fall");

    // one sample of four probes, stepping one texel along x
    @(posedge clk);
    #0.1;
    req_data = {4'd3, 12'h000, 12'h100, 21'd5120, 21'd5120, 1'b0, 12'd63, 12'd63, 8'd4, 25'h100};
    req_valid = 1'b1;
    @(posedge clk);
    while (req_ready !== 1'b1) begin
      @(posedge clk);
    end
    #0.1;
    req_valid = 1'b0;
    req_data = '0;

    // beats until the last one
    waited = 0;
    forever begin
      @(posedge clk);
      if (tex_valid === 1'b1 && tex_ready && tex_last === 1'b1) begin
        break;
      end
      waited = waited + 1;
      if (waited > 400) begin
        finish_run("the sample did not finish within 400 cycles");
      end
    end
    wait_clk(20);
    finish_run("");
  end

endmodule
