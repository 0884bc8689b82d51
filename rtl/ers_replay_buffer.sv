// ---------------------------------------------------------------
// ers_replay_buffer.sv  Replay SRAMs, channel registers and bank mux
// ---------------------------------------------------------------

module ers_replay_buffer
  import ers_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  write_load,
  input  logic [ENTRY_BITS-1:0] write_entry,
  input  logic [FLIT_BITS-1:0]  write_data,

  input  logic                  advance,
  input  logic                  read_valid,
  input  logic [ENTRY_BITS-1:0] read_entry,
  output logic [FLIT_BITS-1:0]  read_data
);

  localparam int SLICE_BITS = FLIT_BITS / 4;

  for (genvar s = 0; s < 4; s++) begin : g_slice

    // ---------------------------------------------------------------
    // Read address in the channels
    // ---------------------------------------------------------------
    // Each slice group keeps its own copy, so no control wire runs between
    // groups. The output copy names the row that the SRAM outputs show.
    logic       address_valid_q;
    logic [1:0] address_bank_q;
    logic [7:0] address_row_q;
    logic       output_valid_q;
    logic [1:0] output_bank_q;
    logic [7:0] output_row_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        address_valid_q <= 1'b0;
        output_valid_q  <= 1'b0;
      end else if (advance) begin
        address_valid_q <= read_valid;
        output_valid_q  <= address_valid_q;
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        address_bank_q <= read_entry[1:0];
        address_row_q  <= read_entry[9:2];
        output_bank_q  <= address_bank_q;
        output_row_q   <= address_row_q;
      end
    end

    // ---------------------------------------------------------------
    // Write registers, one set per channel
    // ---------------------------------------------------------------
    logic                  write_valid_q [2];
    logic                  write_upper_q [2];
    logic [7:0]            write_row_q   [2];
    logic [SLICE_BITS-1:0] write_data_q  [2];

    for (genvar c = 0; c < 2; c++) begin : g_channel
      logic load;

      assign load = write_load && (write_entry[1] == 1'(c));

      ers_station #(
        .WIDTH (SLICE_BITS)
      ) u_write (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (load),
        .d       (write_data[s*SLICE_BITS +: SLICE_BITS]),
        .q       (write_data_q[c])
      );

      always_ff @(posedge clk) begin
        if (rst) begin
          write_valid_q[c] <= 1'b0;
        end else begin
          write_valid_q[c] <= load;
        end
      end

      always_ff @(posedge clk) begin
        if (load) begin
          write_upper_q[c] <= write_entry[0];
          write_row_q[c]   <= write_entry[9:2];
        end
      end
    end

    // ---------------------------------------------------------------
    // Banks
    // ---------------------------------------------------------------
    // While the path stands the SRAM reads the row that its output already
    // shows, because the macro model drives unknown data on a cycle without
    // ce. The path is frozen for new flits during a replay, so no write can
    // meet that read.
    logic [SLICE_BITS-1:0] bank_data [4];

    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic       write_here;
      logic       read_here;
      logic [7:0] read_row;

      assign write_here = write_valid_q[b / 2] && (write_upper_q[b / 2] == 1'(b % 2));
      assign read_here  = advance ? (address_valid_q && address_bank_q == 2'(b))
                                  : (output_valid_q && output_bank_q == 2'(b));
      assign read_row   = advance ? address_row_q : output_row_q;

      ers_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (write_here || read_here),
        .we    (write_here),
        .addr  (write_here ? write_row_q[b / 2] : read_row),
        .wdata (write_data_q[b / 2]),
        .rdata (bank_data[b])
      );

      always_ff @(posedge clk) begin
        if (!rst) begin
`ifndef SYNTHESIS
          // Checked from the first reset on, since random starts fire them earlier
          static logic reset_seen = 1'b0;

          if ($past(rst))
            reset_seen = 1'b1;

          if (reset_seen) begin
            bank_read_or_write: assert (!(write_here && read_here));
          end
`endif
        end
      end
    end

    // ---------------------------------------------------------------
    // Bank mux and read register
    // ---------------------------------------------------------------
    // The first channel's two-way result crosses to the second channel, which
    // completes the mux, so only 128 read wires leave each group.
    logic [SLICE_BITS-1:0] first_pair;
    logic [SLICE_BITS-1:0] second_pair;

    assign first_pair  = output_bank_q[0] ? bank_data[1] : bank_data[0];
    assign second_pair = output_bank_q[0] ? bank_data[3] : bank_data[2];

    ers_station #(
      .WIDTH (SLICE_BITS)
    ) u_read (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (advance && output_valid_q),
      .d       (output_bank_q[1] ? second_pair : first_pair),
      .q       (read_data[s*SLICE_BITS +: SLICE_BITS])
    );

  end

endmodule
