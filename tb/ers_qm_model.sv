// ---------------------------------------------------------------------------
// ers_qm_model.sv  Queue manager model on the west port
// ---------------------------------------------------------------------------

module ers_qm_model #(
  parameter int MAX_QUEUES = 24
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  output logic [2*MAX_QUEUES-1:0] qm_hoq_count,
  input  logic                    qm_deq_valid,
  input  logic [4:0]              qm_deq_queue,
  output logic                    qm_flit_valid,
  input  logic                    qm_flit_ready,
  output logic [511:0]            qm_flit_data,
  output logic [63:0]             qm_flit_desc
);

  import ers_ref_pkg::*;
  import ers_tb_pkg::*;

  localparam int ENDLESS = -1;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  int num_queues  = 0;
  int answer_min  = 1;
  int answer_max  = 1;
  int packet_max  = 4;
  int stale_offer = 0;
  int backlog [MAX_QUEUES];

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [511:0] data;
    desc_t        desc;
    int unsigned  grant_cycle;
    int unsigned  due;
    bit           shown;
  } answer_t;

  answer_t     pending [$];
  int          packet_left [MAX_QUEUES];
  logic [23:0] packet_info [MAX_QUEUES];
  int unsigned grants;
  int unsigned accepted;
  int unsigned last_accept;
  int          stale_left;
  bit          offering_stale;
  int          max_outstanding;

  initial begin
    for (int q = 0; q < MAX_QUEUES; q++) begin
      backlog[q]     = 0;
      packet_left[q] = 0;
      packet_info[q] = '0;
    end
    qm_hoq_count  = '0;
    qm_flit_valid = 1'b0;
    qm_flit_data  = '0;
    qm_flit_desc  = '0;
  end

  function automatic logic [511:0] random_flit();
    logic [511:0] data;
    for (int word = 0; word < 16; word++)
      data[32*word +: 32] = $urandom;
    return data;
  endfunction

  function automatic answer_t make_answer(int queue);
    answer_t answer;
    int      delay;
    if (packet_left[queue] == 0) begin
      packet_left[queue] = 1 + $urandom_range(packet_max - 1);
      packet_info[queue] = 24'($urandom);
      answer.desc.sop    = 1'b1;
    end else
      answer.desc.sop = 1'b0;
    packet_left[queue]   = packet_left[queue] - 1;
    answer.desc.eop      = (packet_left[queue] == 0);
    answer.desc.info     = packet_info[queue];
    answer.desc.reserved = {6'($urandom), 32'($urandom)};
    answer.data          = random_flit();
    delay                = $urandom_range(answer_max, answer_min);
    answer.grant_cycle   = cycle - 1;
    answer.due           = answer.grant_cycle + delay;
    answer.shown         = 0;
    return answer;
  endfunction

  function automatic int outstanding();
    return pending.size();
  endfunction

  // ---------------------------------------------------------------------------
  // Port behaviour
  // ---------------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending.delete();
      grants         = 0;
      accepted       = 0;
      last_accept    = 0;
      offering_stale = 0;
      stale_left     = stale_offer;
      for (int q = 0; q < MAX_QUEUES; q++)
        packet_left[q] = 0;
      qm_hoq_count  <= '0;
      qm_flit_valid <= 1'b0;
      qm_flit_data  <= random_flit();
    end else begin

      // Transfer
      if (qm_flit_valid && qm_flit_ready) begin
        if (offering_stale)
          fail("west port took a flit that no grant asked for");
        else if (pending.size() == 0)
          fail("west port took a flit with no grant outstanding");
        else begin
          void'(pending.pop_front());
          accepted    = accepted + 1;
          last_accept = cycle;
        end
      end

      // Grant
      if (qm_deq_valid) begin
        int queue;
        queue = qm_deq_queue;
        if (queue >= num_queues)
          fail($sformatf("grant to queue %0d of %0d", queue, num_queues));
        else if (backlog[queue] == 0)
          fail($sformatf("grant to queue %0d, which holds no unclaimed flit", queue));
        else begin
          if (backlog[queue] != ENDLESS)
            backlog[queue] = backlog[queue] - 1;
          pending.push_back(make_answer(queue));
          grants = grants + 1;
          if (pending.size() > CREDITS)
            fail($sformatf("%0d grants outstanding, the limit is %0d", pending.size(), CREDITS));
          if (pending.size() > max_outstanding)
            max_outstanding = pending.size();
        end
      end

      // Counts, registered at the edge that samples the grant
      for (int q = 0; q < MAX_QUEUES; q++) begin
        if (backlog[q] == ENDLESS || backlog[q] >= 3)
          qm_hoq_count[2*q +: 2] <= 2'd3;
        else
          qm_hoq_count[2*q +: 2] <= 2'(backlog[q]);
      end

      // Offer
      offering_stale = 0;
      if (pending.size() != 0 && pending[0].due <= cycle) begin
        if (!pending[0].shown && cycle - pending[0].grant_cycle > ANSWER_LIMIT
            && cycle != last_accept)
          fail($sformatf("queue manager answered a grant after %0d cycles",
                         cycle - pending[0].grant_cycle));
        pending[0].shown = 1;
        qm_flit_valid <= 1'b1;
        qm_flit_data  <= pending[0].data;
        qm_flit_desc  <= pending[0].desc;
      end else if (stale_left > 0 && pending.size() == 0) begin
        stale_left     = stale_left - 1;
        offering_stale = 1;
        qm_flit_valid <= 1'b1;
        qm_flit_data  <= random_flit();
        qm_flit_desc  <= {$urandom, $urandom};
      end else begin
        qm_flit_valid <= 1'b0;
        qm_flit_data  <= random_flit();
        qm_flit_desc  <= {$urandom, $urandom};
      end
    end
  end

endmodule
