module port_checker
  import texel_tb_pkg::*;
(
  input  logic clk,
  input  logic reg_clk,
  input  logic armed,
  input  logic reg_armed,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic req_valid,
  input  logic req_ready,
  input  logic tex_valid,
  input  logic tex_ready,
  input  logic [511:0] tex_data,
  input  logic [63:0] tex_weight,
  input  logic [3:0] tex_lanes,
  input  logic tex_last,
  input  logic l2_req_valid,
  input  logic l2_req_ready,
  input  logic [28:0] l2_req_line,
  input  logic [ID_WIDTH-1:0] l2_req_id,
  input  logic l2_fill_valid,
  input  logic l2_fill_ready,
  input  logic reg_req,
  input  logic reg_ack,
  input  logic reg_write,
  input  logic [31:0] reg_rdata
);

  localparam int SWEEP_CYCLES = 32;
  localparam int FILL_WAIT_LIMIT = 8;

  logic held_tex_valid;
  logic [580:0] held_tex;
  logic held_l2_valid;
  logic [28+ID_WIDTH:0] held_l2;
  logic held_reg_ack;
  logic [31:0] held_reg_rdata;
  logic [32:0] low_phase_reg_outputs;
  int core_reset_edges;
  int sweep_edges;
  int reg_reset_edges;
  bit swept;
  bit fill_port_open;
  int fill_wait;

  initial begin
    held_tex_valid = 1'b0;
    held_tex = '0;
    held_l2_valid = 1'b0;
    held_l2 = '0;
    held_reg_ack = 1'b0;
    held_reg_rdata = '0;
    low_phase_reg_outputs = '0;
    core_reset_edges = 0;
    sweep_edges = SWEEP_CYCLES + 1;
    reg_reset_edges = 0;
    swept = 1'b0;
    fill_port_open = 1'b0;
    fill_wait = 0;
  end

  // core clock ports
  always @(posedge clk) begin
    if (armed) begin
      if ($isunknown({req_ready, tex_valid, tex_lanes, tex_last, l2_req_valid, l2_fill_ready}))
        fail("unknown value on a core control output");
      if (tex_valid && $isunknown({tex_data, tex_weight}))
        fail("unknown texel data while tex_valid is high");
      if (l2_req_valid && $isunknown({l2_req_line, l2_req_id}))
        fail("unknown line or id while l2_req_valid is high");

      // reset timing
      if (!rst_n) begin
        core_reset_edges++;
        sweep_edges = 0;
        swept = core_reset_edges >= 4;
      end else begin
        core_reset_edges = 0;
        if (sweep_edges <= SWEEP_CYCLES)
          sweep_edges++;
      end
      if (core_reset_edges >= 4 && (req_ready || l2_fill_ready))
        fail("req_ready or l2_fill_ready high three edges into a core reset");
      if (core_reset_edges >= 5 && tex_valid)
        fail("tex_valid high four edges into a core reset");
      if (rst_n && swept && sweep_edges <= SWEEP_CYCLES && (req_ready || l2_fill_ready))
        fail($sformatf("ready raised %0d edges after the core reset, before the tag sweep can end",
                       sweep_edges));

      // fill port held off only briefly
      if (!rst_n)
        fill_port_open = 1'b0;
      else if (l2_fill_ready)
        fill_port_open = 1'b1;
      fill_wait = (l2_fill_ready || !fill_port_open || !rst_n) ? 0 : fill_wait + 1;
      if (fill_wait == FILL_WAIT_LIMIT)
        fail($sformatf("l2_fill_ready low for %0d cycles outside a core reset", FILL_WAIT_LIMIT));

      // valid held until transfer
      if (held_tex_valid && rst_n) begin
        if (!tex_valid)
          fail("tex_valid removed before its beat was taken");
        else if ({tex_data, tex_weight, tex_lanes, tex_last} !== held_tex)
          fail("texel beat changed while waiting for tex_ready");
      end
      if (held_l2_valid && (rst_n || reg_rst_n)) begin
        if (!l2_req_valid)
          fail("l2_req_valid removed before L2 took the request");
        else if ({l2_req_line, l2_req_id} !== held_l2)
          fail("l2 request changed while waiting for l2_req_ready");
      end
      held_tex_valid = tex_valid && !tex_ready && rst_n;
      held_tex = {tex_data, tex_weight, tex_lanes, tex_last};
      held_l2_valid = l2_req_valid && !l2_req_ready;
      held_l2 = {l2_req_line, l2_req_id};
    end
  end

  // register port, whose outputs change only at a rising edge
  always @(negedge reg_clk)
    low_phase_reg_outputs = {reg_ack, reg_rdata};

  always @(posedge reg_clk) begin
    if (reg_armed) begin
      if ({reg_ack, reg_rdata} !== low_phase_reg_outputs)
        fail("reg_ack or reg_rdata changed between rising edges of the register clock");
      if ($isunknown({reg_ack, reg_rdata}))
        fail("unknown value on reg_ack or reg_rdata");
      reg_reset_edges = reg_rst_n ? 0 : reg_reset_edges + 1;
      if (reg_reset_edges >= 4 && (reg_ack || reg_rdata != 0))
        fail("reg_ack or reg_rdata not cleared three edges into a register-port reset");
      if (!reg_ack && reg_rdata != 0)
        fail("reg_rdata not zero outside an acknowledge");
      if (reg_ack && reg_write && reg_rdata != 0)
        fail("reg_rdata not zero during a write acknowledge");
      if (reg_ack && !held_reg_ack && !reg_req)
        fail("reg_ack raised without reg_req");
      if (held_reg_ack && !reg_ack && reg_req && reg_rst_n)
        fail("reg_ack lowered while reg_req is still high");
      if (held_reg_ack && reg_ack && reg_rdata != held_reg_rdata)
        fail("reg_rdata changed during an acknowledge");
      held_reg_ack = reg_ack;
      held_reg_rdata = reg_rdata;
    end
  end

endmodule
