// ---------------------------------------------------------------
// timer_patch.v  Release 1.2 patch on the 1.1 netlist
// ---------------------------------------------------------------

// The replay timer, its registers and the changed next states, written over
// the signals of the 1.1 netlist. Inputs ending in _qn are the QN pins of
// 1.1 registers, inputs ending in _d the nets at their D pins before the
// patch, and each output replaces such a net. Registers carry the names
// that the release 1.2 RTL gives them.

module timer_patch (
  input  logic        core_clk,
  input  logic        core_rst_qn,

  input  logic [15:0] acked_qn,
  input  logic [15:0] sent_qn,
  input  logic        valid_qn,
  input  logic        word_valid_qn,
  input  logic        word_nack_qn,
  input  logic        freeze_qn,

  input  logic        reg_req_qn,
  input  logic        reg_write_qn,
  input  logic        reg_size_ok_qn,
  input  logic [11:0] reg_addr_qn,
  input  logic [15:0] reg_wdata_qn,

  input  logic        word_valid_d,
  input  logic        word_nack_d,
  input  logic [15:0] word_seq_d,
  input  logic        nack_event_d,
  input  logic        reg_error_d,
  input  logic [31:0] reg_rdata_d,

  output logic        word_valid_next,
  output logic        word_nack_next,
  output logic [15:0] word_seq_next,
  output logic        nack_event_next,
  output logic        reg_error_next,
  output logic [31:0] reg_rdata_next
);

  localparam logic [31:0] ID_VALUE = 32'h4552_0218;

  logic core_rst;

  assign core_rst = ~core_rst_qn;

  // ---------------------------------------------------------------
  // Register bus decode
  // ---------------------------------------------------------------
  logic [11:0] addr;
  logic [15:0] wdata;
  logic        request;
  logic        write;
  logic        word_ok;
  logic [3:0]  word_index;
  logic        link_page;
  logic        new_word;
  logic        id_word;
  logic        timeout_write;

  assign addr          = ~reg_addr_qn;
  assign wdata         = ~reg_wdata_qn;
  assign request       = ~reg_req_qn;
  assign write         = ~reg_write_qn;
  assign word_ok       = ~reg_size_ok_qn && (addr[1:0] == 2'b00);
  assign word_index    = addr[5:2];
  assign link_page     = (addr[11:6] == 6'd0);
  assign new_word      = link_page && (word_index == 4'd9 || word_index == 4'd10);
  assign id_word       = link_page && (word_index == 4'd0);
  assign timeout_write = request && write && word_ok && link_page && (word_index == 4'd9);

  // ---------------------------------------------------------------
  // REPLAY_TIMEOUT and TIMEOUTS
  // ---------------------------------------------------------------
  logic [15:0] cfg_replay_timeout;
  logic        cfg_replay_timeout_load;
  logic        \u_regs.timeout_event ;
  logic [31:0] \u_regs.timeouts ;
  logic        \u_ack.word_timeout ;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_replay_timeout     <= 16'd0;
      cfg_replay_timeout_load<= 1'b0;
    end else begin
      cfg_replay_timeout_load<= timeout_write;
      if (timeout_write)
        cfg_replay_timeout<= wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      \u_regs.timeout_event <= 1'b0;
      \u_regs.timeouts      <= 32'd0;
    end else begin
      \u_regs.timeout_event <= \u_ack.word_timeout ;
      if (\u_regs.timeout_event )
        \u_regs.timeouts <= \u_regs.timeouts + 32'd1;
    end
  end

  // ---------------------------------------------------------------
  // Timer
  // ---------------------------------------------------------------
  logic [15:0] \u_replay_timer.count_q ;
  logic        idle;
  logic        replaying;
  logic        clear;
  logic        at_limit;
  logic        expire;
  logic        expire_taken;

  assign idle         = (sent_qn == acked_qn);
  assign replaying    = ~freeze_qn || (~word_valid_qn && ~word_nack_qn);
  assign clear        = ~word_valid_qn || idle || replaying || cfg_replay_timeout_load ||
                        (cfg_replay_timeout == 16'd0);
  assign at_limit     = (\u_replay_timer.count_q == cfg_replay_timeout - 16'd1);
  assign expire       = !clear && at_limit && valid_qn;
  assign expire_taken = expire && !core_rst;

  always_ff @(posedge core_clk) begin
    if (core_rst || clear || expire)
      \u_replay_timer.count_q <= 16'd0;
    else if (!at_limit)
      \u_replay_timer.count_q <= \u_replay_timer.count_q + 16'd1;
  end

  always_ff @(posedge core_clk)
    \u_ack.word_timeout <= expire_taken;

  // ---------------------------------------------------------------
  // Changed next states
  // ---------------------------------------------------------------
  logic        read_new;
  logic [31:0] read_value;

  assign word_valid_next = word_valid_d || expire_taken;
  assign word_nack_next  = word_nack_d || expire_taken;
  assign word_seq_next   = expire_taken ? ~acked_qn : word_seq_d;
  assign nack_event_next = nack_event_d && !\u_ack.word_timeout ;

  assign read_new        = request && (new_word || id_word);
  assign reg_error_next  = (request && new_word) ? (!core_rst && !word_ok) : reg_error_d;

  always_comb begin
    if (id_word)
      read_value = ID_VALUE;
    else if (word_index == 4'd9)
      read_value = {16'd0, cfg_replay_timeout};
    else
      read_value = \u_regs.timeouts ;
  end

  assign reg_rdata_next = read_new ? ((!core_rst && word_ok && !write) ? read_value : 32'd0)
                                   : reg_rdata_d;

endmodule
