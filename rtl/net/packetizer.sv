// Packet builder and transmit scheduler

module packetizer
  import net_pkg::*;
(
    input  logic         clk_pool,
    input  logic         rst_pool,

    input  net_config_t  config_ctl,
    input  logic         config_take,
    input  logic         config_valid,
    input  logic         net_enable,

    input  logic [2:0]   source_reset,
    input  logic [2:0]   packet_valid,
    input  logic [4:0]   packet_records [3],
    input  logic [15:0]  packet_bytes [3],
    output logic [2:0]   packet_pop,
    output logic [2:0]   word_select,
    output logic [2:0]   word_read,
    input  logic [31:0]  word_data [3],

    input  logic         raw_ready,
    input  logic [47:0]  raw_index,
    input  logic [31:0]  raw_seconds,
    input  logic [31:0]  raw_ticks,
    input  logic [7:0]   raw_flags,
    output logic         raw_read,
    output logic [10:0]  raw_address,
    input  logic [31:0]  raw_data,
    output logic         raw_done,

    input  logic         arp_valid,
    output logic         arp_ready,
    input  arp_request_t arp_request,

    output logic         tx_valid,
    input  logic         tx_ready,
    output logic [7:0]   tx_data,
    output logic         tx_last,
    output logic         tx_error,

    output logic         response_sent
);

  localparam int UDP_HEADER_BYTES = 66;
  localparam int RAW_HEADER_BYTES = 78;
  localparam int ARP_BYTES        = 42;
  localparam int CRC_START        = 42;
  localparam int RAW_PARTS        = 8;
  localparam int RAW_WORDS        = 256;
  localparam int RAW_RECORD_BYTES = 1036;

  localparam logic [2:0] KIND_MEASUREMENT = 3'd0;
  localparam logic [2:0] KIND_TELEMETRY   = 3'd1;
  localparam logic [2:0] KIND_SINGLE      = 3'd2;
  localparam logic [2:0] KIND_RAW         = 3'd3;
  localparam logic [2:0] KIND_ARP         = 3'd4;

  typedef enum logic [2:0] {
    P_IDLE,
    P_DESCRIPTOR,
    P_FRAME,
    P_TRAILER,
    P_ABORT,
    P_FINISH
  } packet_state_e;

  packet_state_e state;
  logic [2:0]    kind;
  logic          is_link;
  logic          is_raw;
  logic          is_arp;
  logic [2:0]    last_served;
  logic [4:0]    records;
  logic [15:0]   payload_bytes;
  logic [3:0]    step;
  logic          response;
  logic          sending;
  logic          advance;
  logic          framing;
  logic          load_byte;
  logic          abort;
  logic          clearing;
  logic [3:0]    clear_address;
  logic [10:0]   next_position;
  logic [9:0]    words_left;
  logic [7:0]    raw_word;
  logic [2:0]    raw_part;

  // Choose the next packet
  // Measurement packets and the single-record link (register responses,
  // status and acquisition records) take turns ahead of everything else, so
  // each waits at most for the frame on the wire and one packet of the other.
  // Telemetry, snapshot parts and ARP replies take turns after them.
  logic       pending [5];
  logic [2:0] candidate;
  logic       candidate_found;
  logic [2:0] index;
  logic       single_turn;

  always_comb begin
    pending[KIND_MEASUREMENT] = 1'b0;
    pending[KIND_TELEMETRY]   = packet_valid[1];
    pending[KIND_SINGLE]      = 1'b0;
    pending[KIND_RAW]         = raw_ready;
    pending[KIND_ARP]         = arp_valid;

    candidate       = KIND_MEASUREMENT;
    candidate_found = 1'b0;
    index           = last_served;
    if (packet_valid[0] && !(packet_valid[2] && single_turn)) begin
      candidate       = KIND_MEASUREMENT;
      candidate_found = 1'b1;
    end else if (packet_valid[2]) begin
      candidate       = KIND_SINGLE;
      candidate_found = 1'b1;
    end else
      for (int step_index = 4; step_index >= 1; step_index--) begin
        index = 3'((int'(last_served) - 1 + step_index) % 4 + 1);
        if (pending[index]) begin
          candidate       = index;
          candidate_found = 1'b1;
        end
      end
  end

  // Register the choice, made only from a whole idle cycle
  // The sources' valid flags come from their queue compares, so the choice
  // waits a cycle in a register. A choice made in the cycle of a release
  // could still see the released packet, so it is never used.
  logic [2:0] chosen;
  logic       chosen_found;

  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      chosen_found <= 1'b0;
    end else begin
      chosen       <= candidate;
      chosen_found <= candidate_found && state == P_IDLE && !clearing;
    end

  // Words from the sources
  // A record link or the snapshot register clears its word while it is not
  // selected, so the sources are combined with an OR.
  logic [31:0] raw_word_data;
  logic        raw_returned;
  logic [31:0] fetched_word;

  always_ff @(posedge clk_pool)
    raw_returned <= raw_read;

  always_ff @(posedge clk_pool)
    if (!is_raw)
      raw_word_data <= '0;
    else if (raw_returned)
      raw_word_data <= raw_data;

  assign fetched_word = word_data[0] | word_data[1] | word_data[2] | raw_word_data;

  // First record's descriptor
  // Word k of the descriptor is read at step k + 1 and arrives at step k + 3.
  // The fields read as zero unless a record link supplied them, so each one
  // shares its header position with the field it replaces.
  logic [7:0]  packet_type;
  logic [7:0]  slot;
  logic [7:0]  flags;
  logic [31:0] seconds;
  logic [31:0] ticks;
  logic [7:0]  header_type;
  logic [2:0]  type_index;
  logic        type_counted;
  logic        descriptor_read;
  logic        descriptor_done;

  assign header_type     = packet_type | (is_raw ? TYPE_RAW : 8'd0);
  assign type_counted    = type_index < 3'd6;
  assign descriptor_read = is_link && (step < 4'd4 || (response && step < 4'd7));

  // Flag the last descriptor step one cycle ahead, because it enables every
  // byte position register through load_byte. The response flag is settled
  // by the steps that it decides.
  always_ff @(posedge clk_pool)
    descriptor_done <= state == P_DESCRIPTOR
                       && (!is_link ? step == 4'd3 : response ? step == 4'd9 : step == 4'd6);

  always_ff @(posedge clk_pool)
    if (state == P_IDLE) begin
      packet_type <= '0;
      slot        <= '0;
      flags       <= '0;
      seconds     <= '0;
      ticks       <= '0;
    end else if (state == P_DESCRIPTOR && is_link)
      case (step)
        4'd3: begin
          packet_type <= fetched_word[31:24];
          slot        <= fetched_word[23:16];
          flags       <= fetched_word[15:8];
        end
        4'd5:    seconds <= fetched_word;
        4'd6:    ticks <= fetched_word;
        default: ;
      endcase

  // Register the counter index of the type, which settles at descriptor
  // step 3, long before the header or the count steps use it
  always_ff @(posedge clk_pool)
    type_index <= header_type[2:0] - 3'd1;

  // A register response sent with bit 6 of its descriptor set releases a
  // pending clk_ctl reset
  logic releases_reset;

  always_ff @(posedge clk_pool)
    if (state == P_IDLE) begin
      response       <= 1'b0;
      releases_reset <= 1'b0;
    end else if (state == P_DESCRIPTOR && is_link && step == 4'd3) begin
      response       <= fetched_word[31:24] == TYPE_RESPONSE;
      releases_reset <= fetched_word[31:24] == TYPE_RESPONSE && fetched_word[6];
    end

  // Settings, held while a packet is built
  // They are taken from the clk_ctl registers only on config_take edges,
  // half a ctl cycle after any change. A register response overwrites the
  // host address with the return address of its descriptor, words 4 to 6,
  // which arrive at steps 7 to 9.
  logic [47:0] device_mac;
  logic [31:0] device_ip;
  logic [47:0] destination_mac;
  logic [31:0] destination_ip;
  logic [15:0] destination_port;
  logic [15:0] board_id;

  // The enable comes through net_enable, taken on the same edges
  /* verilator lint_off UNUSEDSIGNAL */
  wire unused_enable = config_ctl.net_enable;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk_pool)
    if (state == P_IDLE && config_take) begin
      device_mac <= config_ctl.device_mac;
      device_ip  <= config_ctl.device_ip;
      board_id   <= config_ctl.board_id;
    end

  always_ff @(posedge clk_pool)
    if (state == P_IDLE && config_take) begin
      destination_mac  <= config_ctl.host_mac;
      destination_ip   <= config_ctl.host_ip;
      destination_port <= config_ctl.host_port;
    end else if (state == P_DESCRIPTOR && response)
      case (step)
        4'd7:    destination_mac[47:16] <= fetched_word;
        4'd8:    {destination_mac[15:0], destination_port} <= fetched_word;
        4'd9:    destination_ip <= fetched_word;
        default: ;
      endcase

  // Lengths from one adder, one per descriptor step
  logic [15:0] length_offset;
  logic [15:0] length_sum;
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic [10:0] frame_last;

  always_comb
    case (step[1:0])
      2'd1:    length_offset = 16'd60;
      2'd2:    length_offset = 16'd40;
      default: length_offset = is_arp ? 16'(ARP_BYTES - 1) : 16'(UDP_HEADER_BYTES - 1);
    endcase

  assign length_sum = payload_bytes + length_offset;

  always_ff @(posedge clk_pool)
    if (state == P_DESCRIPTOR)
      case (step)
        4'd1:    ip_length <= length_sum;
        4'd2:    udp_length <= length_sum;
        4'd3:    frame_last <= length_sum[10:0];
        default: ;
      endcase

  // Header words, one load ahead
  // The multiplexer is split in three parts, each registered one byte before
  // its word is loaded, so only their OR sits in front of data_byte. Word k
  // is selected at position 2k - 1 and loaded at 2k. Word 0 is selected by
  // position 0 throughout the descriptor, and the load of byte 0 leaves a
  // cycle for word 1. The parts are loaded every cycle, which relies on the
  // transmitter taking every byte after the first without a stall.
  logic [15:0] header_word;
  logic [15:0] address_next;
  logic [15:0] network_next;
  logic [15:0] record_next;
  logic [15:0] address_word;
  logic [15:0] network_word;
  logic [15:0] record_word;
  logic [15:0] counter_word;
  logic [15:0] counter_held;
  logic [77:0] udp_position;
  logic [41:0] arp_position;
  logic [15:0] ip_checksum;
  // Words 20 and 33 are zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0] u;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [20:0] a;

  assign u[0] = udp_position[0];
  assign a[0] = arp_position[0];

  for (genvar word = 1; word < 39; word++) begin : gen_udp_select
    assign u[word] = udp_position[2*word-1];
  end

  for (genvar word = 1; word < 21; word++) begin : gen_arp_select
    assign a[word] = arp_position[2*word-1];
  end

  // Select the Ethernet addresses and the ARP words
  always_comb begin
    address_next = '0;

    if (u[0])                  address_next |= destination_mac[47:32];
    if (u[1])                  address_next |= destination_mac[31:16];
    if (u[2])                  address_next |= destination_mac[15:0];
    if (a[0] || a[16])         address_next |= arp_request.mac[47:32];
    if (a[1] || a[17])         address_next |= arp_request.mac[31:16];
    if (a[2] || a[18])         address_next |= arp_request.mac[15:0];
    if (u[3] || a[3] || a[11]) address_next |= device_mac[47:32];
    if (u[4] || a[4] || a[12]) address_next |= device_mac[31:16];
    if (u[5] || a[5] || a[13]) address_next |= device_mac[15:0];
    if (u[6] || a[8])          address_next |= 16'h0800;

    if (a[6])                  address_next |= 16'h0806;
    if (a[7])                  address_next |= 16'h0001;
    if (a[9])                  address_next |= 16'h0604;
    if (a[10])                 address_next |= 16'h0002;
  end

  // Select the IPv4 and UDP words
  always_comb begin
    network_next = '0;

    if (u[7])                  network_next |= 16'h4500;
    if (u[8])                  network_next |= ip_length;
    if (u[9])                  network_next |= counter_held;
    if (u[10])                 network_next |= 16'h4000;
    if (u[11])                 network_next |= 16'h4011;
    if (u[12])                 network_next |= ~ip_checksum;
    if (u[13] || a[14])        network_next |= device_ip[31:16];
    if (u[14] || a[15])        network_next |= device_ip[15:0];
    if (u[15])                 network_next |= destination_ip[31:16];
    if (u[16])                 network_next |= destination_ip[15:0];
    if (a[19])                 network_next |= arp_request.ip[31:16];
    if (a[20])                 network_next |= arp_request.ip[15:0];

    if (u[17])                 network_next |= REGISTER_PORT;
    if (u[18])                 network_next |= destination_port;
    if (u[19])                 network_next |= udp_length;
  end

  // Select the packet header and the raw snapshot record
  always_comb begin
    record_next = '0;

    if (u[21])                 record_next |= 16'hC0A5;
    if (u[22])                 record_next |= {8'd1, header_type};
    if (u[23])                 record_next |= board_id;
    if (u[24])                 record_next |= {slot, flags} | (is_raw ? {8'hFF, raw_flags} : 16'd0);
    if (u[25] || u[26])        record_next |= counter_held;
    if (u[27])                 record_next |= seconds[31:16] | (is_raw ? raw_seconds[31:16] : 16'd0);
    if (u[28])                 record_next |= seconds[15:0] | (is_raw ? raw_seconds[15:0] : 16'd0);
    if (u[29])                 record_next |= ticks[31:16] | (is_raw ? raw_ticks[31:16] : 16'd0);
    if (u[30])                 record_next |= ticks[15:0] | (is_raw ? raw_ticks[15:0] : 16'd0);
    if (u[31])                 record_next |= {11'd0, records};
    if (u[32])                 record_next |= payload_bytes;

    if (u[34])                 record_next |= raw_index[47:32];
    if (u[35])                 record_next |= raw_index[31:16];
    if (u[36])                 record_next |= raw_index[15:0];
    if (u[37])                 record_next |= {13'd0, raw_part};
    if (u[38])                 record_next |= 16'd256;
  end

  always_ff @(posedge clk_pool) begin
    address_word <= address_next;
    network_word <= network_next;
    record_word  <= record_next;
  end

  assign header_word = address_word | network_word | record_word;

  // Packet counters
  // The sequence number of each packet type and the IPv4 identification are
  // 16-bit words of a distributed RAM, read by the header as they are sent.
  // After the packet, one read-modify-write step each adds one to the low
  // sequence word, the identification and, on a carry, the high sequence
  // word. The RAM is cleared after a clk_pool reset before the first packet
  // is chosen. Types without a counter read words 12, 13 or 15, which stay
  // zero.
  localparam logic [3:0] IDENTIFICATION = 4'b1110;

  logic [15:0] counter_memory [16];
  logic [3:0]  counter_read;
  logic [3:0]  counter_write_address;
  logic        counter_write;
  logic [15:0] counter_next;
  logic [1:0]  count_step;
  logic [2:0]  count_type;
  logic        count_carry;
  logic        count_packet;

  assign count_packet = state == P_FINISH && sending && !is_arp && type_counted;

  // Select the word to read one cycle ahead, so the RAM address comes from a
  // flop. The identification is read until the sequence number of the
  // header, and the low sequence word from then on until the count steps.
  // The header and the checksum take the word from counter_held, one cycle
  // later, so each sequence word is selected two bytes ahead of its header
  // word.
  always_ff @(posedge clk_pool)
    if (count_packet)
      counter_read <= IDENTIFICATION;
    else if (count_step == 2'd1)
      counter_read <= {count_type, 1'b1};
    else if (count_step != 2'd0 || state == P_IDLE)
      counter_read <= IDENTIFICATION;
    else if (load_byte && udp_position[47])
      counter_read <= {type_index, 1'b1};
    else if (load_byte && udp_position[49])
      counter_read <= {type_index, type_index == 3'd7};

  assign counter_word = counter_memory[counter_read];

  always_ff @(posedge clk_pool)
    counter_held <= counter_word;

  assign counter_write = clearing || count_step != 2'd0;
  assign counter_write_address = clearing ? clear_address
                                 : count_step == 2'd2 ? IDENTIFICATION : {count_type, count_step == 2'd3};

  always_ff @(posedge clk_pool)
    if (counter_write)
      counter_memory[counter_write_address] <= counter_next;

  always_ff @(posedge clk_pool)
    if (rst_pool || clearing)
      counter_next <= '0;
    else
      counter_next <= counter_word + 16'd1;

  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      clearing      <= 1'b1;
      clear_address <= '0;
      count_step    <= '0;
    end else begin
      if (clearing) begin
        clear_address <= clear_address + 4'd1;
        if (clear_address == 4'd15)
          clearing <= 1'b0;
      end
      case (count_step)
        2'd0:
          if (count_packet) begin
            count_step  <= 2'd1;
            count_type  <= type_index;
            count_carry <= counter_word == '1;
          end
        2'd1:    count_step <= 2'd2;
        2'd2:    count_step <= count_carry ? 2'd3 : 2'd0;
        default: count_step <= 2'd0;
      endcase
    end

  // IPv4 header checksum
  // The constant words 0x4500, 0x4000 and 0x4011 start the sum at 0xC511.
  // The other six words are added with an end-around carry in the first
  // cycles of the frame, and two empty steps fold the last carry. The words
  // come from a multiplexer of their own and are registered before they are
  // added.
  logic [16:0] pass_sum;
  logic [15:0] pass_next;
  logic [15:0] pass_word;
  logic [15:0] pass_total;
  logic [7:0]  pass_position;
  logic        pass_carry;
  logic        pass_add;
  logic        pass_last;

  always_comb begin
    pass_next = '0;
    if (pass_position[0]) pass_next |= ip_length;
    if (pass_position[1]) pass_next |= counter_held;
    if (pass_position[2]) pass_next |= device_ip[31:16];
    if (pass_position[3]) pass_next |= device_ip[15:0];
    if (pass_position[4]) pass_next |= destination_ip[31:16];
    if (pass_position[5]) pass_next |= destination_ip[15:0];
  end

  assign pass_sum = 17'(pass_total) + 17'(pass_word) + 17'(pass_carry);

  always_ff @(posedge clk_pool)
    if (state == P_IDLE) begin
      pass_position <= 8'd1;
      pass_add      <= 1'b0;
      pass_total    <= 16'hC511;
      pass_carry    <= 1'b0;
    end else if (state == P_FRAME) begin
      pass_position <= pass_position << 1;
      pass_word     <= pass_next;
      pass_add      <= pass_position != '0;
      pass_last     <= pass_position[7];
      if (pass_add) begin
        pass_total <= pass_sum[15:0];
        pass_carry <= pass_sum[16];
      end
    end

  always_ff @(posedge clk_pool)
    if (pass_add && pass_last)
      ip_checksum <= pass_sum[15:0];

  // Frame bytes
  // next_position is the byte to be loaded into data_byte. Header words are
  // loaded at even positions and their low byte waits in header_low.
  logic [7:0]  data_byte;
  logic [7:0]  header_low;
  logic [7:0]  payload_byte;
  logic [7:0]  crc_byte;
  logic [2:0]  trailer_index;
  logic        in_header;
  logic        header_last;
  logic        at_end;
  logic        crc_on;
  logic        crc_enable;
  logic        reads_on;
  logic        read_now;

  assign header_last  = is_raw ? udp_position[RAW_HEADER_BYTES-1] : udp_position[UDP_HEADER_BYTES-1];
  assign load_byte    = (state == P_DESCRIPTOR && descriptor_done) || (framing && advance && !at_end);

  // The payload starts at an even offset within its first word
  always_comb
    case (next_position[1:0])
      2'd2:    payload_byte = fetched_word[31:24];
      2'd3:    payload_byte = fetched_word[23:16];
      2'd0:    payload_byte = fetched_word[15:8];
      default: payload_byte = fetched_word[7:0];
    endcase

  always_ff @(posedge clk_pool)
    if (load_byte) begin
      if (!in_header)
        data_byte <= payload_byte;
      else if (next_position[0])
        data_byte <= header_low;
      else begin
        data_byte  <= header_word[15:8];
        header_low <= header_word[7:0];
      end
    end

  // Read each payload word three cycles before its first byte is loaded
  // The words then arrive in order with no buffer, because every byte after
  // the first is taken without a stall.
  assign read_now = framing && advance && reads_on && next_position[1:0] == 2'd3
                    && words_left != '0;

  always_ff @(posedge clk_pool) begin
    for (int link = 0; link < 3; link++)
      word_read[link] <= kind == 3'(link) && !rst_pool
                         && ((state == P_DESCRIPTOR && descriptor_read) || read_now);
    raw_read <= is_raw && read_now && !rst_pool;
  end

  assign raw_address = {raw_part, raw_word};

  always_ff @(posedge clk_pool)
    if (state == P_IDLE) begin
      at_end        <= 1'b0;
      udp_position  <= '0;
      arp_position  <= '0;
      next_position <= '0;
      in_header     <= 1'b1;
      crc_on        <= 1'b0;
      reads_on      <= 1'b0;
      trailer_index <= '0;
      raw_word      <= '0;
    end else if (state == P_DESCRIPTOR && step == '0) begin
      udp_position <= {77'd0, !is_arp};
      arp_position <= {41'd0, is_arp};
      words_left   <= is_link ? packet_bytes[kind[1:0]][11:2] : is_raw ? 10'(RAW_WORDS) : '0;
    end else begin
      if (load_byte) begin
        at_end        <= next_position == frame_last;
        udp_position  <= udp_position << 1;
        arp_position  <= arp_position << 1;
        next_position <= next_position + 11'd1;
        if (header_last)
          in_header <= 1'b0;
        if (udp_position[CRC_START])
          crc_on <= 1'b1;
        if (is_raw ? udp_position[RAW_HEADER_BYTES-4] : udp_position[UDP_HEADER_BYTES-4])
          reads_on <= 1'b1;
      end
      if (read_now)
        words_left <= words_left - 10'd1;
      if (raw_read)
        raw_word <= raw_word + 8'd1;
      if (state == P_TRAILER && advance)
        trailer_index <= trailer_index + 3'd1;
    end

  assign crc_enable = framing && advance && crc_on;

  crc64_xz packet_crc (
      .clk     (clk_pool),
      .clear   (state == P_IDLE),
      .enable  (crc_enable),
      .data    (data_byte),
      .shift   (state == P_TRAILER && advance),
      .index   (trailer_index),
      .crc_byte(crc_byte)
  );

  assign advance  = (framing || state == P_TRAILER) && (sending ? tx_ready : 1'b1);
  assign tx_data  = framing ? data_byte : crc_byte;
  assign tx_valid = (state == P_FRAME || state == P_TRAILER || state == P_ABORT) && sending && !rst_pool;
  assign tx_last  = (state == P_FRAME && is_arp && at_end) || (state == P_TRAILER && trailer_index == 3'd7)
                    || state == P_ABORT;
  assign tx_error = state == P_ABORT;

  // Give up a packet whose record link is reset under it
  // Its storage has been cleared, so a frame already on the wire is ended at
  // once with TX_ER and the receiver drops it.
  assign abort = is_link && source_reset[kind[1:0]]
                 && state != P_IDLE && state != P_FINISH && state != P_ABORT;

  // Packet sequencer
  // framing repeats state == P_FRAME in a flop of its own, because it selects
  // the transmit byte ahead of the transmitter's FCS logic. arp_finishing
  // repeats state == P_FINISH && is_arp, because it enables the 80-bit word
  // register of the ARP crossing. An ARP frame is never aborted, and
  // P_FINISH lasts one cycle.
  logic arp_finishing;

  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      state         <= P_IDLE;
      framing       <= 1'b0;
      arp_finishing <= 1'b0;
      kind          <= KIND_MEASUREMENT;
      is_link       <= 1'b1;
      is_raw        <= 1'b0;
      is_arp        <= 1'b0;
      word_select   <= '0;
      last_served   <= KIND_ARP;
      single_turn   <= 1'b0;
      raw_part      <= '0;
      sending       <= 1'b0;
      step          <= '0;
    end else begin
      arp_finishing <= state == P_FRAME && advance && at_end && is_arp;

      case (state)
        P_IDLE:
          if (chosen_found) begin
            kind        <= chosen;
            is_link     <= chosen <= KIND_SINGLE;
            is_raw      <= chosen == KIND_RAW;
            is_arp      <= chosen == KIND_ARP;
            word_select <= chosen <= KIND_SINGLE ? 3'b001 << chosen[1:0] : 3'b000;
            state       <= P_DESCRIPTOR;
            step        <= '0;
            if (chosen == KIND_MEASUREMENT)
              single_turn <= 1'b1;
            else if (chosen == KIND_SINGLE)
              single_turn <= 1'b0;
            else
              last_served <= chosen;
          end

        // Read the first record's descriptor, then present the first byte
        P_DESCRIPTOR: begin
          step <= step + 4'd1;
          if (step == '0) begin
            records       <= is_link ? packet_records[kind[1:0]] : 5'd1;
            payload_bytes <= is_link ? packet_bytes[kind[1:0]] : is_raw ? 16'(RAW_RECORD_BYTES) : '0;
          end
          if (descriptor_done) begin
            state   <= P_FRAME;
            framing <= 1'b1;
            sending <= config_valid && (is_arp || response || net_enable);
          end
        end

        P_FRAME:
          if (advance && at_end) begin
            state   <= is_arp ? P_FINISH : P_TRAILER;
            framing <= 1'b0;
          end

        P_TRAILER:
          if (advance && trailer_index == 3'd7)
            state <= P_FINISH;

        P_ABORT:
          if (tx_ready)
            state <= P_IDLE;

        // Release the source and count the packet
        default: begin
          state <= P_IDLE;
          if (is_raw)
            raw_part <= raw_part + 3'd1;
        end
      endcase

      // Give up the packet, leaving the other registers to be loaded again
      if (abort) begin
        state   <= sending && (state == P_FRAME || state == P_TRAILER) ? P_ABORT : P_IDLE;
        framing <= 1'b0;
      end
    end

  // Handshakes back to the sources
  always_comb begin
    packet_pop = '0;
    if (state == P_FINISH && is_link)
      packet_pop[kind[1:0]] = 1'b1;
  end

  assign arp_ready     = arp_finishing;
  assign raw_done      = state == P_FINISH && is_raw && raw_part == 3'(RAW_PARTS - 1);
  assign response_sent = state == P_FINISH && kind == KIND_SINGLE && releases_reset;

  // synthesis translate_off
  always @(posedge clk_pool)
    if (!rst_pool) begin
      if (state == P_FINISH && words_left != '0)
        $error("packetizer: %0d payload words left unread at %0t", words_left, $time);
      if (state == P_FRAME && sending && next_position > 11'd1 && !tx_ready)
        $error("packetizer: transmitter stalled inside a frame at %0t", $time);
      if (framing != (state == P_FRAME))
        $error("packetizer: framing flag %b in state %s at %0t", framing, state.name(), $time);
      if (arp_finishing != (state == P_FINISH && is_arp))
        $error("packetizer: ARP finish flag %b in state %s at %0t", arp_finishing, state.name(), $time);
    end
  // synthesis translate_on

endmodule
