// Ring word packing

module ring_pack
  import corridor_pkg::*;
(
    input  logic                  clk_pool,
    input  logic                  rst_pool,

    // slot stream from the adc to pool FIFO
    input  logic                  slot_valid,
    output logic                  slot_ready,
    input  slot_sample_t          slot_sample,

    // ring writes, bus A even slots, bus B odd slots
    output logic                  write_a_valid,
    output logic                  write_b_valid,
    output logic [5:0]            write_slot,
    output logic [FRAME_BITS-2:0] write_pair,
    output logic [35:0]           write_word,

    // status
    output logic                  half_dropped
);

  localparam int PAIR_BITS = FRAME_BITS - 1;

  logic                 incoming_valid;
  slot_sample_t         incoming;
  logic [PAIR_BITS-1:0] incoming_pair;

  logic                 entry_valid;
  slot_sample_t         entry;
  logic                 entry_odd;
  logic [PAIR_BITS-1:0] entry_pair;

  (* ram_style = "distributed", no_rw_check *) logic [15:0] even_sample [SLOTS];
  logic [15:0]          even_read;
  logic [15:0]          even_written;
  logic                 even_bypass;
  logic [15:0]          even_word;
  logic [SLOTS-1:0]     even_present;
  logic [PAIR_BITS-1:0] even_pair;

  // entry compared with the state one cycle ahead, and the last update
  logic                 last_even;
  logic                 last_new_pair;
  logic                 last_taken;
  logic                 last_slot;
  logic                 held_pair;
  logic                 last_pair;
  logic                 held_present;
  logic                 same_pair;
  logic                 present;
  logic                 partner;
  logic                 any_present;

  assign slot_ready = !rst_pool;

  // Register the slot stream where it arrives
  always_ff @(posedge clk_pool) begin
    incoming_valid <= slot_valid && slot_ready;
    incoming       <= slot_sample;
    if (rst_pool)
      incoming_valid <= 1'b0;
  end

  assign incoming_pair = incoming.frame[FRAME_BITS-1:1];

  // Register the entry with its comparisons made a cycle ahead
  // The pair and present bit are compared against the state before the
  // previous entry's update, and that update is applied afterwards from
  // last_even, last_new_pair and last_taken, to keep the wide compares and
  // the 64-way select off the update path.
  always_ff @(posedge clk_pool) begin
    entry_valid   <= incoming_valid;
    entry         <= incoming;
    held_pair     <= incoming_pair == even_pair;
    last_pair     <= incoming_pair == entry_pair;
    held_present  <= even_present[incoming.slot];
    last_slot     <= incoming.slot == entry.slot;
    last_even     <= entry_valid && !entry_odd;
    last_new_pair <= !same_pair;
    last_taken    <= entry_valid && entry_odd && partner;
    if (rst_pool)
      entry_valid <= 1'b0;
  end

  assign entry_odd  = entry.frame[0];
  assign entry_pair = entry.frame[FRAME_BITS-1:1];
  assign same_pair  = last_even ? last_pair : held_pair;
  assign partner    = present && same_pair;
  assign any_present = |even_present;

  always_comb
    if (last_even && last_new_pair)
      present = last_slot;
    else if (last_even)
      present = held_present || last_slot;
    else if (last_taken && last_slot)
      present = 1'b0;
    else
      present = held_present;

  // Keep the even frame
  always_ff @(posedge clk_pool)
    if (entry_valid && !entry_odd)
      even_sample[entry.slot] <= entry.iq;

  // Read the partner while the entry is registered
  // A read of the slot being written takes the written word from a bypass,
  // because the RAM's own answer is left undefined then. The RAM stays in
  // distributed cells because block RAM is nearly all taken.
  always_ff @(posedge clk_pool) begin
    even_read    <= even_sample[incoming.slot];
    even_bypass  <= entry_valid && !entry_odd && entry.slot == incoming.slot;
    even_written <= entry.iq;
  end

  assign even_word = even_bypass ? even_written : even_read;

  // Forget every even sample when a new pair starts, so that a sample left
  // over from before a gap is never paired with a later odd frame.
  always_ff @(posedge clk_pool) begin
    if (entry_valid && !entry_odd) begin
      even_pair <= entry_pair;
      if (!same_pair)
        even_present <= SLOTS'(1) << entry.slot;
      else
        even_present[entry.slot] <= 1'b1;
    end else if (entry_valid && entry_odd && partner) begin
      even_present[entry.slot] <= 1'b0;
    end
    if (rst_pool)
      even_present <= '0;
  end

  // Pair the odd frame with its even partner
  always_ff @(posedge clk_pool) begin
    write_a_valid <= entry_valid && entry_odd && partner && !entry.slot[0];
    write_b_valid <= entry_valid && entry_odd && partner && entry.slot[0];
    write_slot    <= entry.slot;
    write_pair    <= entry_pair;
    write_word    <= {entry.frame[19:16], entry.iq, even_word};
    half_dropped  <= entry_valid && (entry_odd ? !partner : !same_pair && any_present);
    if (rst_pool) begin
      write_a_valid <= 1'b0;
      write_b_valid <= 1'b0;
      half_dropped  <= 1'b0;
    end
  end

endmodule
