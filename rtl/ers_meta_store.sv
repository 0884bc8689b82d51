// ---------------------------------------------------------------
// ers_meta_store.sv  Metadata register files and read ports
// ---------------------------------------------------------------

module ers_meta_store
  import ers_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  write_enable,
  input  logic [ENTRY_BITS-1:0] write_entry,
  input  logic [META_BITS-1:0]  write_data,

  input  logic                  replay_read,
  input  logic [ENTRY_BITS-1:0] replay_entry,
  output logic [META_BITS-1:0]  replay_meta,

  input  logic [1:0]            release_read,
  input  logic [ENTRY_BITS-1:0] release_entry [2],
  output logic [META_BITS-1:0]  release_meta  [2]
);

  // ---------------------------------------------------------------
  // Bank requests
  // ---------------------------------------------------------------
  // A bank holds its read data while it is not read, which keeps a replay
  // word at its output while the path stands. The release engine keeps off
  // the replay's banks, and a replay read wins over any release read.
  logic [7:0] replay_hit;
  logic [7:0] release_hit [2];

  for (genvar b = 0; b < 8; b++) begin : g_hit
    assign replay_hit[b]     = replay_read && (replay_entry[2:0] == 3'(b));
    assign release_hit[0][b] = release_read[0] && (release_entry[0][2:0] == 3'(b));
    assign release_hit[1][b] = release_read[1] && (release_entry[1][2:0] == 3'(b));
  end

  // ---------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------
  logic [META_BITS-1:0] bank_data [8];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [6:0] read_row;

    always_comb begin
      if (replay_hit[b]) begin
        read_row = replay_entry[9:3];
      end else if (release_hit[0][b]) begin
        read_row = release_entry[0][9:3];
      end else begin
        read_row = release_entry[1][9:3];
      end
    end

    ers_rf_128x64 u_rf (
      .clk   (clk),
      .ren   (replay_hit[b] || release_hit[0][b] || release_hit[1][b]),
      .raddr (read_row),
      .rdata (bank_data[b]),
      .wen   (write_enable && (write_entry[2:0] == 3'(b))),
      .waddr (write_entry[9:3]),
      .wdata (write_data)
    );
  end

  // ---------------------------------------------------------------
  // Read data select
  // ---------------------------------------------------------------
  logic [2:0] replay_bank_q;
  logic [2:0] release_bank_q [2];

  always_ff @(posedge clk) begin
    if (replay_read) begin
      replay_bank_q <= replay_entry[2:0];
    end
    release_bank_q[0] <= release_entry[0][2:0];
    release_bank_q[1] <= release_entry[1][2:0];
  end

  assign replay_meta     = bank_data[replay_bank_q];
  assign release_meta[0] = bank_data[release_bank_q[0]];
  assign release_meta[1] = bank_data[release_bank_q[1]];

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst) begin
`ifndef SYNTHESIS
      // Checked from the first reset on, since random starts fire them earlier
      static logic reset_seen = 1'b0;

      if ($past(rst))
        reset_seen = 1'b1;

      if (reset_seen) begin
        replay_bank_exclusive: assert ((replay_hit & (release_hit[0] | release_hit[1])) == '0);
        release_banks_distinct: assert ((release_hit[0] & release_hit[1]) == '0);
      end
`endif
    end
  end

endmodule
