// Register request bridge

module reg_bridge
  import corridor_pkg::*;
  import net_pkg::*;
(
    input  logic         clk_ctl,
    input  logic         rst_ctl,
    input  logic         link_rst,

    input  logic         request_valid,
    output logic         request_ready,
    input  logic [32:0]  request_data,

    output logic         reg_valid,
    input  logic         reg_ready,
    output reg_request_t reg_request,
    input  logic         reg_done,
    input  logic [31:0]  reg_read_data,

    input  logic [31:0]  time_seconds,
    input  logic [31:0]  time_ticks,
    input  logic [7:0]   time_flags,
    input  logic         reset_pending,
    input  logic         response_link_rst,
    output logic         response_lost,

    output logic         response_valid,
    input  logic         response_ready,
    output logic [31:0]  response_data,
    output logic         response_last
);

  localparam int OPERATIONS_MAX = 64;

  localparam logic [15:0] STATUS_EXECUTED = 16'd0;
  localparam logic [15:0] STATUS_MALFORMED = 16'd1;
  localparam logic [15:0] STATUS_SESSION_WRITE = 16'd2;
  localparam logic [15:0] STATUS_RETRY = 16'd3;

  typedef enum logic [3:0] {
    B_RECEIVE,
    B_DECIDE,
    B_FETCH_OPERATION,
    B_FETCH_DATA,
    B_ISSUE,
    B_WAIT,
    B_NEXT,
    B_STORE,
    B_SEND_DESCRIPTOR,
    B_SEND_BODY
  } bridge_state_e;

  bridge_state_e state;

  // Response buffer, two halves of 256 words
  // One half holds the stored response while the other takes the next
  // request, so a request that is refused leaves the stored one intact.
  // Request word w is written at w - 4 of its half, so the sequence number
  // lands on response word 0 and the return address on words 252 to 254,
  // where the response descriptor reads it. The length word goes to word 0
  // and is overwritten by the sequence number, which leaves a zero there
  // for a datagram without payload. Word 1 takes the operation count and
  // status just before the response is sent, a retry's too.
  logic       ram_write;
  logic [8:0] ram_write_address;
  logic [31:0] ram_write_data;
  logic       ram_read;
  logic [8:0] ram_read_address;
  logic [31:0] ram_read_data;

  net_ram #(
      .WIDTH     (32),
      .DEPTH_LOG2(9)
  ) buffer (
      .clk    (clk_ctl),
      .wr_en  (ram_write),
      .wr_addr(ram_write_address),
      .wr_data(ram_write_data),
      .rd_en  (ram_read),
      .rd_addr(ram_read_address),
      .rd_data(ram_read_data)
  );

  // Stored response
  logic        stored_valid;
  logic        stored_half;
  logic [31:0] stored_sequence;
  logic [6:0]  stored_count;

  // Request being handled
  logic [8:0]  word_index;
  logic [15:0] request_length;
  logic [31:0] sequence_number;
  logic [6:0]  operation_count;
  logic        has_write;
  logic        bad_operation;
  logic        work_half;
  logic [6:0]  operation_slot;
  logic [15:0] status;
  logic [6:0]  response_count;
  logic        send_half;
  logic        request_half;
  logic        store;
  logic        operation_read;
  logic [31:0] send_seconds;
  logic [31:0] send_ticks;
  logic [2:0]  descriptor_index;
  logic [23:0] operation_word;
  logic [7:0]  body_index;
  logic        body_fetched;
  logic        body_active;
  logic        body_fetch;
  logic        body_move;
  logic        body_take;
  logic        ram_holding;
  logic        ram_last;
  logic        body_started;
  logic [1:0][31:0] body_word;
  logic [1:0]  body_last;
  logic        body_write;
  logic        body_read;
  logic [1:0]  body_count;
  logic        length_bad;
  logic        sequence_zero;
  logic        sequence_match;
  logic        malformed;
  logic        retry;
  logic        receiving;
  logic        in_receive;
  logic        link_rst_seen;
  logic [31:0] word;
  logic        word_last;
  logic        held_valid;
  logic [32:0] held_data;

  assign work_half = !stored_half;
  assign {word_last, word} = held_data;

  // Hold requests back while a ctl reset waits
  // A request behind the one that asked for the reset stays in the request
  // FIFO and is dropped whole by the reset, so no request is executed
  // without its response.
  assign receiving = in_receive && !link_rst && !rst_ctl && !reset_pending;

  // Clear a partial datagram one cycle into a link reset
  // The request FIFO is reset with the same inputs and holds no word in the
  // first cycles of a reset or after it, so the registered copy loses
  // nothing and keeps the reset net off the word enables.
  always_ff @(posedge clk_ctl)
    link_rst_seen <= link_rst;
  assign request_ready = receiving;

  // Register each request word before it is used
  // The request FIFO reads straight out of its EBR, which leaves too little
  // of the cycle for the checks below. A word taken as the bridge stops
  // receiving waits here for the next datagram.
  always_ff @(posedge clk_ctl)
    if (rst_ctl || link_rst_seen)
      held_valid <= 1'b0;
    else if (request_valid && receiving) begin
      held_valid <= 1'b1;
      held_data  <= request_data;
    end else if (receiving)
      held_valid <= 1'b0;

  assign malformed = length_bad || word_index < 9'd6 || bad_operation;
  assign retry     = !sequence_zero && stored_valid && sequence_match;

  // Copy each request word into the work half
  always_comb begin
    ram_write         = 1'b0;
    ram_write_address = {work_half, word_index[7:0] - 8'd4};
    ram_write_data    = word;
    if (word_index == 9'd3)
      ram_write_address = {work_half, 8'd0};
    if (state == B_STORE) begin
      ram_write         = 1'b1;
      ram_write_address = {send_half, 8'd1};
      ram_write_data    = {9'd0, response_count, status};
    end
    if (held_valid && receiving && word_index < 9'd134)
      ram_write = 1'b1;
    if (state == B_WAIT && reg_done && operation_read) begin
      ram_write         = 1'b1;
      ram_write_address = {work_half, operation_slot, 1'b1};
      ram_write_data    = reg_read_data;
    end
  end

  // Read operations for execution and words for the response
  // The EBR output is slow, so response words pass a two-word buffer and are
  // read ahead from the second descriptor word on. Reads and moves depend on
  // registered counts only, which keeps response_ready off the EBR.
  assign body_active = state == B_SEND_BODY || (state == B_SEND_DESCRIPTOR && descriptor_index != '0);
  assign body_take   = state == B_SEND_BODY && response_valid && response_ready;
  assign body_move   = ram_holding && body_count != 2'd2;
  assign body_fetch  = body_active && !body_fetched
                       && 2'(ram_holding) + body_count != 2'd3;

  assign ram_read = state == B_FETCH_OPERATION || state == B_FETCH_DATA || body_fetch;

  always_comb
    case (state)
      B_FETCH_DATA:                   ram_read_address = {work_half, operation_slot, 1'b1};
      B_SEND_DESCRIPTOR, B_SEND_BODY:
        ram_read_address = {body_index[7:2] == '1 ? request_half : send_half, body_index};
      default:                        ram_read_address = {work_half, operation_slot, 1'b0};
    endcase

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      state           <= B_RECEIVE;
      in_receive      <= 1'b1;
      stored_valid    <= 1'b0;
      stored_half     <= 1'b0;
      word_index      <= '0;
      has_write       <= 1'b0;
      bad_operation   <= 1'b0;
      reg_valid       <= 1'b0;
    end else begin
      case (state)
        // Take a whole datagram, abandoning it if the link is reset
        B_RECEIVE:
          if (link_rst_seen) begin
            word_index    <= '0;
            has_write     <= 1'b0;
            bad_operation <= 1'b0;
          end else if (held_valid && receiving) begin
            if (word_index != '1)
              word_index <= word_index + 9'd1;
            // Check the sequence number and length as their words arrive
            case (word_index)
              9'd0, 9'd1, 9'd2: ;
              9'd3: request_length <= word[31:16];
              9'd4: begin
                sequence_number <= word;
                sequence_zero   <= word == '0;
                sequence_match  <= word == stored_sequence;
              end
              9'd5: begin
                operation_count <= word[22:16];
                length_bad      <= request_length != 16'd8 + {word[28:16], 3'd0}
                                   || word[31:16] == '0 || word[31:16] > 16'(OPERATIONS_MAX);
              end
              default:
                if (!word_index[0]) begin
                  if (word[31:24] == 8'd1)
                    has_write <= 1'b1;
                  if (word[31:24] > 8'd1)
                    bad_operation <= 1'b1;
                end
            endcase
            if (word_index < 9'd4) begin
              sequence_number <= '0;
              sequence_zero   <= 1'b1;
            end
            if (word_last) begin
              state      <= B_DECIDE;
              in_receive <= 1'b0;
            end
          end

        // Apply the sequence-number rules
        B_DECIDE: begin
          operation_slot <= 7'd1;
          store          <= 1'b0;
          response_count <= operation_count;
          send_half      <= work_half;
          request_half   <= work_half;
          if (retry) begin
            status         <= STATUS_RETRY;
            response_count <= stored_count;
            send_half      <= stored_half;
            state          <= B_STORE;
          end else if (malformed) begin
            status         <= STATUS_MALFORMED;
            response_count <= '0;
            state          <= B_STORE;
          end else if (sequence_number == '0) begin
            stored_valid <= 1'b0;
            if (has_write) begin
              status <= STATUS_SESSION_WRITE;
              state  <= B_STORE;
            end else begin
              status <= STATUS_EXECUTED;
              state  <= B_FETCH_OPERATION;
            end
          end else begin
            status <= STATUS_EXECUTED;
            store  <= 1'b1;
            state  <= B_FETCH_OPERATION;
          end
        end

        // Execute one operation at a time
        B_FETCH_OPERATION:
          state <= B_FETCH_DATA;

        B_FETCH_DATA: begin
          operation_word <= {ram_read_data[31:24], ram_read_data[15:0]};
          state          <= B_ISSUE;
        end

        B_ISSUE: begin
          operation_read      <= operation_word[23:16] == 8'd0;
          reg_request.write   <= operation_word[23:16] == 8'd1;
          reg_request.address <= operation_word[15:0];
          reg_request.data    <= ram_read_data;
          reg_valid           <= 1'b1;
          state               <= B_WAIT;
        end

        B_WAIT: begin
          if (reg_valid && reg_ready)
            reg_valid <= 1'b0;
          if (reg_done)
            state <= B_NEXT;
        end

        B_NEXT:
          if (operation_slot == response_count)
            state <= B_STORE;
          else begin
            operation_slot <= operation_slot + 7'd1;
            state          <= B_FETCH_OPERATION;
          end

        // Keep the response if executed
        B_STORE: begin
          state <= B_SEND_DESCRIPTOR;
          if (store) begin
            stored_valid    <= 1'b1;
            stored_half     <= work_half;
            stored_sequence <= sequence_number;
            stored_count    <= response_count;
          end
        end

        // Send the record descriptor, then the payload from the buffer
        // Clear the request flags here, off the response handshake
        B_SEND_DESCRIPTOR: begin
          word_index    <= '0;
          has_write     <= 1'b0;
          bad_operation <= 1'b0;
          if (descriptor_index == '0) begin
            body_index   <= 8'd252;
            body_fetched <= 1'b0;
          end
          if (response_valid && response_ready) begin
            descriptor_index <= descriptor_index + 3'd1;
            if (descriptor_index == 3'd3)
              state <= B_SEND_BODY;
          end
        end

        default: begin
          if (response_valid && response_ready && response_last) begin
            state      <= B_RECEIVE;
            in_receive <= 1'b1;
          end
        end
      endcase

      if (body_fetch) begin
        body_index <= body_index == 8'd254 ? 8'd0 : body_index + 8'd1;
        if (body_index == {response_count, 1'b1})
          body_fetched <= 1'b1;
      end

      if (state != B_SEND_DESCRIPTOR) begin
        descriptor_index <= '0;
        send_seconds     <= time_seconds;
        send_ticks       <= time_ticks;
      end
    end

  // Move response words from the EBR output into the buffer
  always_ff @(posedge clk_ctl)
    if (rst_ctl || !body_active) begin
      ram_holding  <= 1'b0;
      body_started <= 1'b0;
      body_write   <= 1'b0;
      body_read    <= 1'b0;
      body_count   <= '0;
    end else begin
      body_started <= state == B_SEND_BODY;

      if (body_fetch) begin
        ram_holding <= 1'b1;
        ram_last    <= body_index == {response_count, 1'b1};
      end else if (body_move)
        ram_holding <= 1'b0;

      if (body_move) begin
        body_word[body_write]   <= ram_read_data;
        body_last[body_write]   <= ram_last;
        body_write              <= !body_write;
      end
      if (body_take)
        body_read <= !body_read;
      body_count <= body_count + 2'(body_move) - 2'(body_take);
    end

  // Response record
  // Each descriptor word is loaded into a register as the word before it is
  // taken, so the record stream starts from flops. Bit 6 of the first word
  // marks a response sent while a clk_ctl reset waits, which releases it.
  logic [15:0] response_length;
  logic [31:0] descriptor_out;

  assign response_length = 16'd8 + {6'd0, response_count, 3'd0};

  always_ff @(posedge clk_ctl)
    if (state != B_SEND_DESCRIPTOR)
      descriptor_out <= {TYPE_RESPONSE, 8'hFF, time_flags, 1'b1, reset_pending, 6'd0};
    else if (response_ready)
      case (descriptor_index)
        3'd0:    descriptor_out <= {response_length, 16'd0};
        3'd1:    descriptor_out <= send_seconds;
        default: descriptor_out <= send_ticks;
      endcase

  always_comb begin
    response_valid = 1'b0;
    response_data  = body_word[body_read];
    response_last  = 1'b0;
    if (state == B_SEND_DESCRIPTOR) begin
      response_valid = 1'b1;
      response_data  = descriptor_out;
    end else if (state == B_SEND_BODY) begin
      response_valid = body_started && body_count != '0;
      response_last  = response_valid && body_last[body_read];
    end
  end

  // Release a waiting ctl reset whose marked response is lost
  // A clk_pool reset drops the response with every packet in the link, and
  // no later request is taken that could send another marked response. The
  // response is lost only once its first word has been taken, because until
  // then the link takes nothing and the whole response is sent after it.
  logic marked_taken;

  always_ff @(posedge clk_ctl)
    if (rst_ctl)
      marked_taken <= 1'b0;
    else if (state == B_SEND_DESCRIPTOR && descriptor_index == '0 && descriptor_out[6] && response_ready)
      marked_taken <= 1'b1;

  assign response_lost = marked_taken && response_link_rst && !rst_ctl;

  // synthesis translate_off
  always @(posedge clk_ctl)
    if (!rst_ctl && in_receive != (state == B_RECEIVE))
      $error("reg_bridge: receive flag disagrees with the state at %0t", $time);
  // synthesis translate_on

endmodule
