// the ports of texel_cache around one fault, a tex_valid register without a
// reset, which stays unknown after both resets
module texel_cache #(
  parameter int PIN_ENTRIES = 64,
  parameter int ID_WIDTH = $clog2(PIN_ENTRIES)
) (
  input  logic                clk,
  input  logic                reg_clk,
  input  logic                rst_n,
  input  logic                reg_rst_n,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out,
  input  logic                req_valid,
  output logic                req_ready,
  input  logic [127:0]        req_data,
  output logic                tex_valid,
  input  logic                tex_ready,
  output logic [511:0]        tex_data,
  output logic [63:0]         tex_weight,
  output logic [3:0]          tex_lanes,
  output logic                tex_last,
  output logic                l2_req_valid,
  input  logic                l2_req_ready,
  output logic [28:0]         l2_req_line,
  output logic [ID_WIDTH-1:0] l2_req_id,
  input  logic                l2_fill_valid,
  output logic                l2_fill_ready,
  input  logic [ID_WIDTH-1:0] l2_fill_id,
  input  logic [511:0]        l2_fill_data,
  input  logic                reg_req,
  output logic                reg_ack,
  input  logic                reg_write,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic [31:0]         reg_rdata
);

  logic core_reset;

  always_ff @(posedge clk) begin
    core_reset <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    tex_valid <= tex_valid | (req_valid & req_ready);
  end

  always_ff @(posedge reg_clk) begin
    reg_ack <= reg_rst_n & reg_req;
  end

  assign scan_out = '0;
  assign tex_data = '0;
  assign tex_weight = '0;
  assign tex_lanes = '0;
  assign tex_last = 1'b0;
  assign l2_req_valid = 1'b0;
  assign l2_req_line = '0;
  assign l2_req_id = '0;
  assign l2_fill_ready = ~core_reset;
  assign reg_rdata = '0;

endmodule
