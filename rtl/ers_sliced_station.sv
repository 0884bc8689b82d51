// ---------------------------------------------------------------
// ers_sliced_station.sv  Clock-gated bus register, one gate a group
// ---------------------------------------------------------------
// A wide station split into groups of GROUP_BITS bits, the last group taking
// the rest. Each group is a station of its own, with its own clock gate on
// the shared enable, so that each gate stands with its own group's flops.
// With one gate for a station that the placer spreads along the die, the
// tree below that gate reached every flop from one point: the clock-tree log
// of the 1.0 layout read 128.5 um of average sink wire at the middle station
// and 163.2 um at the east-end station, against 34 um at the port columns.

module ers_sliced_station #(
  parameter int WIDTH      = 560,
  parameter int GROUP_BITS = 128
)
(
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int GROUPS = (WIDTH + GROUP_BITS - 1) / GROUP_BITS;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW  = g * GROUP_BITS;
    localparam int BITS = (WIDTH - LOW < GROUP_BITS) ? WIDTH - LOW : GROUP_BITS;

    ers_station #(
      .WIDTH (BITS)
    ) u_station (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (enable),
      .d       (d[LOW +: BITS]),
      .q       (q[LOW +: BITS])
    );
  end

endmodule
