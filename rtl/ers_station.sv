// ---------------------------------------------------------------
// ers_station.sv  Clock-gated bus register
// ---------------------------------------------------------------

module ers_station #(
  parameter int WIDTH = 576
)
(
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  ers_clock_gate u_cg_station (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
