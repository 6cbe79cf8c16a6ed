// Bound into mtf_tb, so the bench itself is unchanged. Prints the sampled ports
// whenever one of them changes, at the bench's own sampling point: settle_ns after
// the falling edge of clk.
module port_probe (
  input logic clk,
  input logic s_axis_tvalid,
  input logic s_axis_tready,
  input logic [63:0] m_axis_tdata,
  input logic m_axis_tvalid,
  input logic m_axis_tlast,
  input logic m_axis_tready,
  input logic s_axil_awready,
  input logic s_axil_wready,
  input logic [1:0] s_axil_bresp,
  input logic s_axil_bvalid,
  input logic s_axil_arready,
  input logic [31:0] s_axil_rdata,
  input logic [1:0] s_axil_rresp,
  input logic s_axil_rvalid,
  input logic s_axil_rready,
  input logic irq,
  input logic [7:0] scan_out
);

  logic [127:0] sample;
  logic [127:0] last_sample = '0;
  longint edges = 0;
  logic first = 1'b1;

  always @(negedge clk) begin
    edges++;
    #(mtf_tb.settle_ns);
    sample = {s_axis_tvalid, s_axis_tready, m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tready,
              s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_arready, s_axil_rdata,
              s_axil_rresp, s_axil_rvalid, s_axil_rready, irq, scan_out, 8'd0};
    if (first || sample !== last_sample)
      $display("PORTS %0d %b %b %h %b %b %b %b %b %h %b %b %h %h %b %b %b %h", edges, s_axis_tvalid, s_axis_tready,
               m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tready, s_axil_awready, s_axil_wready,
               s_axil_bresp, s_axil_bvalid, s_axil_arready, s_axil_rdata, s_axil_rresp, s_axil_rvalid,
               s_axil_rready, irq, scan_out);
    last_sample = sample;
    first = 1'b0;
  end

  final
    $display("PORTS END %0d", edges);

endmodule

bind mtf_tb port_probe u_port_probe (.*);
