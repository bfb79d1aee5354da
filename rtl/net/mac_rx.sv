// Receive filter, ARP decode and register datagrams

module mac_rx
  import net_pkg::*;
(
    input  logic         rgmii_rxc,
    input  logic         rst,

    input  logic [47:0]  device_mac,
    input  logic [31:0]  device_ip,
    input  logic         config_valid,

    input  logic         byte_valid,
    input  logic [7:0]   byte_data,
    input  logic         frame_end,
    input  logic         frame_good,

    output logic         request_valid,
    input  logic         request_ready,
    output logic [32:0]  request_data,

    output logic         arp_valid,
    input  logic         arp_ready,
    output arp_request_t arp_request
);

  localparam int HEAD_BYTES  = 42;
  localparam int STORE_BYTES = REQUEST_BYTES_MAX;
  localparam int RING_LOG2   = 9;
  localparam int FRAME_WORDS = 4 + STORE_BYTES / 4;

  // Second bytes of the IPv4 header words, offsets 15 to 33
  localparam logic [HEAD_BYTES-1:0] SUM_BYTES = 42'h2_AAAA_8000;

  logic [HEAD_BYTES-1:0] at_offset;
  logic [23:0]           window;
  logic [7:0]            in_byte;
  logic [31:0]           current;
  logic [19:0]           ip_sum;

  // Track the byte offset as one bit per header byte
  // Each bit stands for one comparison of a byte counter, so the header
  // strobes below come straight from a register. Bytes past the header
  // leave every bit clear.
  always_ff @(posedge rgmii_rxc)
    if (rst || frame_end)
      at_offset <= HEAD_BYTES'(1);
    else if (byte_valid)
      at_offset <= at_offset << 1;

  // Keep the last three bytes, so every field ending at the current byte can
  // be checked or stored as it arrives
  assign current = {window, byte_data};

  always_ff @(posedge rgmii_rxc)
    if (byte_valid)
      window <= {window[15:0], in_byte};

  // Sum the IPv4 header words as they arrive
  always_ff @(posedge rgmii_rxc)
    if (rst || frame_end)
      ip_sum <= '0;
    else if (byte_valid && (at_offset & SUM_BYTES) != '0)
      ip_sum <= ip_sum + {4'd0, current[15:0]};

  // Check the headers field by field
  // A frame starts good and each check that fails clears its flag. Every
  // comparison is registered first and applied in the cycle after its byte,
  // which keeps the wide compares off the flag logic. The device address is
  // compared once for the IPv4 destination and once for the ARP target.
  // While the device IPv4 address is zero no ARP request is answered, so an
  // image without an address never claims 0.0.0.0.
  logic        mac_device_high;
  logic        mac_broadcast_high;
  logic        destination_ok;
  logic        ip_frame;
  logic        arp_frame;
  logic        ip_good;
  logic        arp_good;
  logic [16:0] udp_room;
  logic        checked;
  logic        header_done;
  logic        address_match;
  logic        address_unset;
  logic        version_match;
  logic        protocol_match;
  logic        fragment_clear;
  logic        port_match;
  logic        length_fits;
  logic        word_0001;
  logic        word_0800;
  logic        word_0604;
  logic [16:0] ip_sum_once;
  logic        ip_sum_ok;

  always_ff @(posedge rgmii_rxc) begin
    checked        <= byte_valid;
    header_done    <= byte_valid && at_offset[HEAD_BYTES-1];
    address_match  <= current == device_ip;
    address_unset  <= device_ip == '0;
    version_match  <= byte_data == 8'h45;
    protocol_match <= byte_data == 8'd17;
    fragment_clear <= current[13:0] == '0;
    port_match     <= current[15:0] == REGISTER_PORT;
    length_fits    <= window[15:3] != '0 && !udp_room[16] && window[15:0] <= udp_room[15:0];
    word_0001      <= current[15:0] == 16'h0001;
    word_0800      <= current[15:0] == 16'h0800;
    word_0604      <= current[15:0] == 16'h0604;
  end

  always_ff @(posedge rgmii_rxc)
    if (byte_valid) begin
      if (at_offset[3]) begin
        mac_device_high    <= current == device_mac[47:16];
        mac_broadcast_high <= current == '1;
      end
      if (at_offset[5])
        destination_ok <= config_valid && ((mac_device_high && current[15:0] == device_mac[15:0])
                                           || (mac_broadcast_high && current[15:0] == '1));
      if (at_offset[13]) begin
        ip_frame  <= current[15:0] == 16'h0800;
        arp_frame <= current[15:0] == 16'h0806;
      end
      if (at_offset[17])
        udp_room <= {1'b0, current[15:0]} - 17'd20;
    end

  // The offsets below are one past the byte each comparison was made on, and
  // two past the UDP length, which is compared from the window
  always_ff @(posedge rgmii_rxc)
    if (rst || frame_end) begin
      ip_good  <= 1'b1;
      arp_good <= 1'b1;
    end else if (checked) begin
      // IPv4 with IHL 5, no fragments, UDP to the device and the register port
      if ((at_offset[15] && !version_match) || (at_offset[22] && !fragment_clear)
          || (at_offset[24] && !protocol_match) || (at_offset[34] && !address_match)
          || (at_offset[38] && !port_match) || (at_offset[41] && !length_fits))
        ip_good <= 1'b0;

      // ARP request for the device address, once it has one
      if ((at_offset[16] && !word_0001) || (at_offset[18] && !word_0800) || (at_offset[20] && !word_0604)
          || (at_offset[22] && !word_0001) || (header_done && (!address_match || address_unset)))
        arp_good <= 1'b0;
    end

  // Fold the checksum in two register stages
  // The last header byte arrives more than 20 cycles before frame_end, so
  // the extra stage costs nothing.
  always_ff @(posedge rgmii_rxc) begin
    ip_sum_once <= {1'b0, ip_sum[15:0]} + {13'd0, ip_sum[19:16]};
    ip_sum_ok   <= ip_sum_once[15:0] + {15'd0, ip_sum_once[16]} == 16'hFFFF;
  end

  // Hold the sender of an ARP request until the frame is known to be good
  arp_request_t arp_sender;

  always_ff @(posedge rgmii_rxc)
    if (byte_valid) begin
      if (at_offset[25])
        arp_sender.mac[47:16] <= current;
      if (at_offset[27])
        arp_sender.mac[15:0] <= current[15:0];
      if (at_offset[31])
        arp_sender.ip <= current;
    end

  // Ring of received datagrams
  // A datagram is written ahead of the commit pointer and committed only
  // after a good FCS, so a bad or cut frame never reaches clk_ctl.
  logic [RING_LOG2:0]   commit_pointer;
  logic [RING_LOG2:0]   read_pointer;
  logic [RING_LOG2:0]   frame_base;
  logic [RING_LOG2:0]   frame_top;
  logic                 room;
  logic                 write_enable;
  logic [RING_LOG2-1:0] write_address;
  logic [32:0]          write_data;
  logic                 fetch;
  logic                 holding;
  logic                 move;
  logic [32:0]          ring_data;

  net_ram #(
      .WIDTH     (33),
      .DEPTH_LOG2(RING_LOG2)
  ) ring (
      .clk    (rgmii_rxc),
      .wr_en  (write_enable),
      .wr_addr(write_address),
      .wr_data(write_data),
      .rd_en  (fetch),
      .rd_addr(read_pointer[RING_LOG2-1:0]),
      .rd_data(ring_data)
  );

  // Write descriptor and payload words
  // The descriptor words are written as their last byte arrives, in the
  // order 0, 2, 1, 3, and frame_address steps between them. Payload words
  // are collected in the window, and a last word that is not full is
  // completed with zero bytes while the FCS arrives.
  logic                 in_payload;
  logic                 flushing;
  logic                 payload_done;
  logic [15:0]          payload_length;
  logic [9:0]           store_left;
  logic [1:0]           byte_phase;
  logic                 final_byte;
  logic                 payload_step;
  logic                 word_full;
  logic                 header_write;
  logic [15:0]          sender_mac_low;
  logic [RING_LOG2-1:0] frame_address;
  logic [RING_LOG2-1:0] address_step;

  assign in_byte      = flushing ? 8'd0 : byte_data;
  assign payload_step = byte_valid && (flushing || (in_payload && !payload_done));
  assign word_full    = byte_phase == 2'd3;
  assign header_write = at_offset[9] || at_offset[29] || at_offset[35] || at_offset[40];

  always_comb
    if (at_offset[0])
      address_step = '0;
    else if (at_offset[9] || at_offset[35])
      address_step = RING_LOG2'(2);
    else if (at_offset[29])
      address_step = '1;
    else
      address_step = RING_LOG2'(1);

  always_ff @(posedge rgmii_rxc)
    if (byte_valid && at_offset[0])
      frame_address <= commit_pointer[RING_LOG2-1:0];
    else if ((byte_valid && header_write) || (payload_step && word_full))
      frame_address <= frame_address + address_step;

  always_ff @(posedge rgmii_rxc)
    if (byte_valid && at_offset[11])
      sender_mac_low <= current[15:0];

  always_ff @(posedge rgmii_rxc) begin
    write_enable  <= 1'b0;
    write_address <= frame_address;
    write_data    <= '0;

    if (byte_valid && room) begin
      if (payload_step) begin
        if (word_full) begin
          write_enable <= 1'b1;
          write_data   <= {final_byte || flushing, window, in_byte};
        end
      end else if (header_write) begin
        write_enable <= 1'b1;
        if (at_offset[35])
          write_data <= {1'b0, sender_mac_low, current[15:0]};
        else if (at_offset[40])
          write_data <= {payload_length == '0, payload_length, 16'd0};
        else
          write_data <= {1'b0, current};
      end
    end
  end

  // Count payload bytes down, at most 520 of them are stored
  always_ff @(posedge rgmii_rxc)
    if (byte_valid && at_offset[39])
      payload_length <= current[15:0] - 16'd8;

  always_ff @(posedge rgmii_rxc)
    if (rst || frame_end) begin
      in_payload   <= 1'b0;
      flushing     <= 1'b0;
      payload_done <= 1'b0;
    end else if (byte_valid && at_offset[41]) begin
      in_payload   <= 1'b1;
      payload_done <= payload_length == '0;
      store_left   <= payload_length > 16'(STORE_BYTES) ? 10'(STORE_BYTES) : payload_length[9:0];
      final_byte   <= payload_length == 16'd1;
      byte_phase   <= '0;
    end else if (payload_step) begin
      store_left <= store_left - 10'd1;
      final_byte <= store_left == 10'd2;
      byte_phase <= byte_phase + 2'd1;
      if (final_byte && !word_full)
        flushing <= 1'b1;
      if ((final_byte || flushing) && word_full) begin
        flushing     <= 1'b0;
        payload_done <= 1'b1;
      end
    end

  // Commit or drop at the end of the frame
  logic accept;

  // Register the end of the frame's words, settled long before frame_end
  always_ff @(posedge rgmii_rxc)
    frame_top <= {frame_base[RING_LOG2] ^ (frame_address < frame_base[RING_LOG2-1:0]), frame_address};

  assign accept = frame_good && room && destination_ok && ip_frame && ip_good && ip_sum_ok && payload_done;

  always_ff @(posedge rgmii_rxc)
    if (rst) begin
      commit_pointer <= '0;
      frame_base     <= '0;
      room           <= 1'b0;
    end else begin
      if (byte_valid && at_offset[0]) begin
        frame_base <= commit_pointer;
        room       <= commit_pointer - read_pointer <= (RING_LOG2+1)'(2**RING_LOG2 - FRAME_WORDS);
      end
      if (frame_end && accept)
        commit_pointer <= frame_top;
    end

  // Copy committed words to clk_ctl through a two-word buffer
  // The EBR output is slow from its clock, so it only feeds registers here.
  // Reads and moves depend on registered counts only, which keeps the
  // FIFO's ready off the EBR enable.
  logic [1:0][32:0]   request_word;
  logic               request_write;
  logic               request_read;
  logic [1:0]         request_count;
  logic               request_take;
  logic               pending;
  logic [RING_LOG2:0] read_pointer_plus;

  assign request_valid = request_count != '0 && !rst;
  assign request_data  = request_word[request_read];
  assign request_take  = request_count != '0 && request_ready;
  assign move          = holding && request_count != 2'd2;
  assign fetch         = !rst && pending && 2'(holding) + request_count != 2'd3;

  // Compare the pointers a cycle ahead to keep the compare off the EBR enable
  // All four outcomes of a read and a commit are compared in parallel.
  always_ff @(posedge rgmii_rxc)
    if (rst)
      pending <= 1'b0;
    else if (frame_end && accept)
      pending <= fetch ? read_pointer_plus != frame_top : read_pointer != frame_top;
    else
      pending <= fetch ? read_pointer_plus != commit_pointer : read_pointer != commit_pointer;

  always_ff @(posedge rgmii_rxc)
    if (rst) begin
      read_pointer      <= '0;
      read_pointer_plus <= (RING_LOG2+1)'(1);
      holding           <= 1'b0;
      request_write     <= 1'b0;
      request_read      <= 1'b0;
      request_count     <= '0;
    end else begin
      if (fetch) begin
        read_pointer      <= read_pointer_plus;
        read_pointer_plus <= read_pointer_plus + 1'd1;
        holding           <= 1'b1;
      end else if (move)
        holding <= 1'b0;

      if (move) begin
        request_word[request_write] <= ring_data;
        request_write               <= !request_write;
      end
      if (request_take)
        request_read <= !request_read;
      request_count <= request_count + 2'(move) - 2'(request_take);
    end

  // Offer an ARP reply
  always_ff @(posedge rgmii_rxc)
    if (rst)
      arp_valid <= 1'b0;
    else if (arp_valid && arp_ready)
      arp_valid <= 1'b0;
    else if (frame_end && frame_good && destination_ok && arp_frame && arp_good && !arp_valid) begin
      arp_valid   <= 1'b1;
      arp_request <= arp_sender;
    end

endmodule
