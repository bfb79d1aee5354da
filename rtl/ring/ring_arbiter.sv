// Ring request arbiter

module ring_arbiter
  import corridor_pkg::*;
#(
    parameter int SOURCES = 5
) (
    input  logic                        clk_pool,
    input  logic                        rst_pool,

    // requesters, acquisition groups first, then the tracking sequencer
    input  logic                        fetch_abort,
    input  logic          [SOURCES-1:0] source_valid,
    output logic          [SOURCES-1:0] source_ready,
    input  ring_request_t [SOURCES-1:0] source_request,

    // ring controllers, bus A even slots, bus B odd slots
    output logic                        ring_a_valid,
    input  logic                        ring_a_ready,
    output ring_request_t               ring_a_request,
    input  logic                        ring_a_done_valid,
    input  ring_done_t                  ring_a_done,

    output logic                        ring_b_valid,
    input  logic                        ring_b_ready,
    output ring_request_t               ring_b_request,
    input  logic                        ring_b_done_valid,
    input  ring_done_t                  ring_b_done,

    // results by destination
    output logic          [7:0]         done_valid,
    output ring_done_t    [7:0]         done
);

  localparam int SOURCE_BITS = $clog2(SOURCES);

  logic          [SOURCES-1:0]          held_valid;
  ring_request_t [SOURCES-1:0]          held_request;
  logic          [1:0]                  out_valid;
  logic          [1:0]                  out_ready;
  ring_request_t [1:0]                  out_request;
  logic          [SOURCE_BITS-1:0]      turn;
  ring_request_t                        offered;
  logic          [1:0]                  offered_valid;
  logic          [1:0]                  take;

  assign ring_a_valid   = out_valid[0];
  assign ring_a_request = out_request[0];
  assign ring_b_valid   = out_valid[1];
  assign ring_b_request = out_request[1];
  assign out_ready      = {ring_b_ready, ring_a_ready};

  // Land every request in a register of its own
  // The requesters sit across the die, so source_ready comes from a flip-flop
  // and a requester can offer again one cycle after its request was taken.
  assign source_ready = ~held_valid & {SOURCES{!rst_pool && !fetch_abort}};

  always_ff @(posedge clk_pool)
    for (int i = 0; i < SOURCES; i++)
      if (source_valid[i] && source_ready[i])
        held_request[i] <= source_request[i];

  // Offer both buses the held request whose turn it is. The turn moves on
  // every cycle, so every held request is served within SOURCES cycles of a
  // free bus, and a request never meets both buses since slot[0] picks one.
  always_comb begin
    offered = held_request[0];
    for (int i = 0; i < SOURCES; i++)
      if (turn == SOURCE_BITS'(i))
        offered = held_request[i];
  end

  always_comb
    for (int bus = 0; bus < 2; bus++) begin
      offered_valid[bus] = 1'b0;
      for (int i = 0; i < SOURCES; i++)
        if (turn == SOURCE_BITS'(i))
          offered_valid[bus] = held_valid[i] && held_request[i].slot[0] == bus[0];
      take[bus] = offered_valid[bus] && (!out_valid[bus] || out_ready[bus]);
    end

  always_ff @(posedge clk_pool) begin
    turn <= turn == SOURCE_BITS'(SOURCES - 1) ? '0 : turn + 1'b1;
    for (int i = 0; i < SOURCES; i++)
      if (source_valid[i] && source_ready[i])
        held_valid[i] <= 1'b1;
      else if ((take[0] || take[1]) && turn == SOURCE_BITS'(i))
        held_valid[i] <= 1'b0;
    for (int bus = 0; bus < 2; bus++) begin
      if (take[bus]) begin
        out_valid[bus]   <= 1'b1;
        out_request[bus] <= offered;
      end else if (out_ready[bus]) begin
        out_valid[bus] <= 1'b0;
      end
    end
    if (rst_pool || fetch_abort) begin
      held_valid <= '0;
      out_valid  <= '0;
    end
    if (rst_pool)
      turn <= '0;
  end

  // Return each result to its destination. A destination has at most one
  // request outstanding, so the two buses never report to the same one in
  // one cycle.
  always_ff @(posedge clk_pool) begin
    for (int d = 0; d < 8; d++) begin
      done_valid[d] <= (ring_a_done_valid && ring_a_done.dest == 3'(d))
                    || (ring_b_done_valid && ring_b_done.dest == 3'(d));
      done[d]       <= ring_a_done_valid && ring_a_done.dest == 3'(d) ? ring_a_done : ring_b_done;
    end
    if (rst_pool || fetch_abort)
      done_valid <= '0;
  end

endmodule
