// ---------------------------------------------------------------------------
// ers_mac_model.sv  Port MAC ready patterns
// ---------------------------------------------------------------------------

module ers_mac_model (
  input  logic core_clk,
  output logic mac_flit_ready
);

  import ers_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  ready_pattern_t pattern = READY_ALWAYS;
  int             low_percent = 30;
  int             stall_max   = 40;
  bit             script;

  int phase;
  int stall_left;

  initial mac_flit_ready = 1'b1;

  always @(posedge core_clk) begin
    phase = (phase == 2) ? 0 : phase + 1;
    case (pattern)
      READY_ALWAYS:       mac_flit_ready <= 1'b1;
      READY_TWO_OF_THREE: mac_flit_ready <= (phase != 2);
      READY_RANDOM:       mac_flit_ready <= ($urandom_range(99) >= low_percent);
      READY_STALLS: begin
        if (stall_left > 0) begin
          stall_left      = stall_left - 1;
          mac_flit_ready <= 1'b0;
        end else begin
          if ($urandom_range(99) < 2)
            stall_left = $urandom_range(stall_max, 1);
          mac_flit_ready <= ($urandom_range(99) >= 10);
        end
      end
      READY_SCRIPT:       mac_flit_ready <= script;
      default:            mac_flit_ready <= 1'b0;
    endcase
  end

endmodule
