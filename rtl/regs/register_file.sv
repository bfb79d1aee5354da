// Register file

module register_file
  import corridor_pkg::*;
  import loop_pkg::*;
  import register_pkg::*;
  import net_pkg::*;
#(
    parameter logic [31:0] VERSION         = 32'h0000_0001,
    parameter int          EXTERNAL_CYCLES = 1023
) (
    input  logic            clk_ctl,
    input  logic            rst_ctl,

    // Register bus from the bridge
    // One access at a time. An access is taken when reg_valid and reg_ready
    // are both high, and reg_done is high for one cycle when it has finished,
    // with the read value in reg_read_data (zero for a write).
    input  logic            reg_valid,
    output logic            reg_ready,
    input  reg_request_t    reg_request,
    output logic            reg_done,
    output logic [31:0]     reg_read_data,

    // reads answered by other units (gains, power, track state, ADC serial port)
    output logic            external_valid,
    output logic [15:0]     external_address,
    input  logic            external_done,
    input  logic [31:0]     external_data,

    // global
    output net_config_t     net_config,
    output logic            measurements_enable,
    output logic            telemetry_enable,
    output logic            pool_reset_request,
    output logic            adc_reset_request,
    output logic            ctl_reset_request,
    output logic            ctl_reset_pending,
    output logic            rx_reset_request,
    input  logic            response_sent,
    input  logic [10:0]     status_flags,
    output logic            status_request,

    // PHY management
    output logic            mdio_command_valid,
    input  logic            mdio_command_ready,
    output mdio_command_t   mdio_command,
    input  logic            mdio_read_valid,
    input  logic [15:0]     mdio_read_data,
    output logic            phy_reset_request,
    input  logic            phy_reset_n,

    // time base
    output logic [6:0]      pps_tap,
    output logic            pps_tap_write,
    output logic [31:0]     second_set,
    output logic            second_set_write,
    input  time_anchor_t    time_anchor,
    input  logic [15:0]     pps_phase,
    input  logic [31:0]     oscillator_trim,

    // capture and raw mode
    output logic [6:0]      adc_tap [13],
    output logic            adc_tap_write,
    output logic [3:0]      adc_tap_index,
    output logic [1:0]      snapshot_trigger,
    input  logic [31:0]     snapshot_status,
    output logic            adc_spi_write,
    output logic [31:0]     adc_spi_data,
    output logic            deskew_request,
    input  logic [31:0]     deskew_status,
    input  logic [31:0]     deskew_pair [13],

    // channelizer
    output logic            calibrate,
    input  logic [31:0]     calibrate_status,
    output logic            gain_write,
    output logic [5:0]      gain_slot,
    output logic [15:0]     gain_value,

    // acquisition and loops
    output logic [15:0]     detect_threshold,
    input  logic [3:0]      acquisition_busy,
    output loop_config_t    loop_config,

    // track commands to the scheduler
    output logic            command_valid,
    input  logic            command_ready,
    output track_command_t  command
);

  typedef enum logic [2:0] {
    R_IDLE,
    R_LOCAL,
    R_STAGED,
    R_EXTERNAL,
    R_GATHER,
    R_COMMAND
  } register_step_e;

  localparam logic [31:0] IDENTIFIER = 32'h4352_5831;

  register_step_e step;
  reg_request_t   access;
  logic [9:0]     wait_count;
  logic [3:0]     gather_count;

  logic [15:0] board_id;
  logic [2:0]  control;
  logic [47:0] device_mac;
  logic [31:0] device_ip;
  logic [47:0] host_mac;
  logic [31:0] host_ip;
  logic [15:0] host_port;
  logic [14:0] measurement_rate;
  logic [5:0]  k_phase, k_freq, k_fll, k_code;
  logic [31:0] aid;
  logic [31:0] lock_threshold;
  logic [15:0] cn0_threshold;
  logic [15:0] mdio_value;
  logic        mdio_refused;

  // Address decode
  logic [15:0] address;
  logic        track_space;
  logic [3:0]  track_offset;
  logic        staged;
  logic        external;

  assign address      = access.address;
  assign track_space  = address[15:10] == 6'b000100;
  assign track_offset = address[3:0];
  assign staged       = track_space && track_offset <= 4'd7;
  assign external     = (track_space && (track_offset == 4'd8 || track_offset == 4'd9))
                     || address == 16'h0212
                     || (address >= 16'h0440 && address <= 16'h04FF);

  // Staged track registers
  logic        staged_write;
  logic [8:0]  staged_write_address;
  logic [8:0]  staged_read_address;
  logic [31:0] staged_read_data;

  // Leave a read of the register being written undefined
  // The read and write of one address meet only in a staged write, which
  // answers zero and never uses the word read.
  simple_dual_port_ram #(
      .WIDTH      (32),
      .DEPTH_LOG2 (9),
      .NO_RW_CHECK(1'b1)
  ) staged_ram (
      .wr_clk (clk_ctl),
      .wr_en  (staged_write),
      .wr_addr(staged_write_address),
      .wr_data(access.data),
      .rd_clk (clk_ctl),
      .rd_en  (1'b1),
      .rd_addr(staged_read_address),
      .rd_data(staged_read_data)
  );

  assign staged_write         = step == R_STAGED && access.write && wait_count == '0;
  assign staged_write_address = {address[9:4], address[2:0]};
  assign staged_read_address  = step == R_GATHER ? {address[9:4], gather_count[2:0]}
                                                 : {address[9:4], address[2:0]};

  typedef enum logic [5:0] {
    READ_ZERO,
    READ_IDENTIFIER,
    READ_VERSION,
    READ_BOARD_ID,
    READ_CONTROL,
    READ_STATUS_FLAGS,
    READ_MEASUREMENT_RATE,
    READ_DEVICE_MAC_HIGH,
    READ_DEVICE_MAC_LOW,
    READ_DEVICE_IP,
    READ_HOST_MAC_HIGH,
    READ_HOST_MAC_LOW,
    READ_HOST_IP,
    READ_HOST_PORT,
    READ_PPS_TAP,
    READ_PPS_PHASE,
    READ_ANCHOR_INDEX_LOW,
    READ_ANCHOR_INDEX_HIGH,
    READ_ANCHOR_SECOND,
    READ_SECOND_SET,
    READ_OSCILLATOR_TRIM,
    READ_SNAPSHOT_STATUS,
    READ_CALIBRATE_STATUS,
    READ_DETECT_THRESHOLD,
    READ_ACQUISITION_BUSY,
    READ_K_PHASE,
    READ_K_FREQ,
    READ_K_FLL,
    READ_K_CODE,
    READ_AID,
    READ_LOCK_THRESHOLD,
    READ_CN0_THRESHOLD,
    READ_ADC_TAP,
    READ_DESKEW_STATUS,
    READ_DESKEW_PAIR,
    READ_MDIO_STATUS
  } read_source_e;

  // Decode the register read when the access is taken
  // The read value is then picked by a six-bit code, which is far smaller
  // than a multiplexer on the sixteen-bit address.
  read_source_e read_source;
  read_source_e request_source;

  always_comb begin
    request_source = READ_ZERO;
    case (reg_request.address)
      16'h0000: request_source = READ_IDENTIFIER;
      16'h0001: request_source = READ_VERSION;
      16'h0002: request_source = READ_BOARD_ID;
      16'h0003: request_source = READ_CONTROL;
      16'h0005: request_source = READ_STATUS_FLAGS;
      16'h0007: request_source = READ_MEASUREMENT_RATE;
      16'h0008: request_source = READ_DEVICE_MAC_HIGH;
      16'h0009: request_source = READ_DEVICE_MAC_LOW;
      16'h000A: request_source = READ_DEVICE_IP;
      16'h000B: request_source = READ_HOST_MAC_HIGH;
      16'h000C: request_source = READ_HOST_MAC_LOW;
      16'h000D: request_source = READ_HOST_IP;
      16'h000E: request_source = READ_HOST_PORT;
      16'h0011: request_source = READ_MDIO_STATUS;
      16'h0100: request_source = READ_PPS_TAP;
      16'h0101: request_source = READ_PPS_PHASE;
      16'h0102: request_source = READ_ANCHOR_INDEX_LOW;
      16'h0103: request_source = READ_ANCHOR_INDEX_HIGH;
      16'h0104: request_source = READ_ANCHOR_SECOND;
      16'h0105: request_source = READ_SECOND_SET;
      16'h0106: request_source = READ_OSCILLATOR_TRIM;
      16'h0211: request_source = READ_SNAPSHOT_STATUS;
      16'h0214: request_source = READ_DESKEW_STATUS;
      16'h0401: request_source = READ_CALIBRATE_STATUS;
      16'h0800: request_source = READ_DETECT_THRESHOLD;
      16'h0801: request_source = READ_ACQUISITION_BUSY;
      16'h0810: request_source = READ_K_PHASE;
      16'h0811: request_source = READ_K_FREQ;
      16'h0812: request_source = READ_K_FLL;
      16'h0813: request_source = READ_K_CODE;
      16'h0814: request_source = READ_AID;
      16'h0815: request_source = READ_LOCK_THRESHOLD;
      16'h0816: request_source = READ_CN0_THRESHOLD;
      default:
        if (reg_request.address >= 16'h0200 && reg_request.address <= 16'h020C)
          request_source = READ_ADC_TAP;
        else if (reg_request.address >= 16'h0220 && reg_request.address <= 16'h022C)
          request_source = READ_DESKEW_PAIR;
    endcase
  end

  // Read value of a register held here
  logic [31:0] local_value;
  logic        mdio_busy;

  assign mdio_busy = mdio_command_valid || !mdio_command_ready;

  always_comb
    case (read_source)
      READ_IDENTIFIER:        local_value = IDENTIFIER;
      READ_VERSION:           local_value = VERSION;
      READ_BOARD_ID:          local_value = {16'd0, board_id};
      READ_CONTROL:           local_value = {29'd0, control};
      READ_STATUS_FLAGS:      local_value = {21'd0, status_flags};
      READ_MEASUREMENT_RATE:  local_value = {17'd0, measurement_rate};
      READ_DEVICE_MAC_HIGH:   local_value = {16'd0, device_mac[47:32]};
      READ_DEVICE_MAC_LOW:    local_value = device_mac[31:0];
      READ_DEVICE_IP:         local_value = device_ip;
      READ_HOST_MAC_HIGH:     local_value = {16'd0, host_mac[47:32]};
      READ_HOST_MAC_LOW:      local_value = host_mac[31:0];
      READ_HOST_IP:           local_value = host_ip;
      READ_HOST_PORT:         local_value = {16'd0, host_port};
      READ_PPS_TAP:           local_value = {25'd0, pps_tap};
      READ_PPS_PHASE:         local_value = {16'd0, pps_phase};
      READ_ANCHOR_INDEX_LOW:  local_value = time_anchor.index[31:0];
      READ_ANCHOR_INDEX_HIGH: local_value = {16'd0, time_anchor.index[47:32]};
      READ_ANCHOR_SECOND:     local_value = time_anchor.second;
      READ_SECOND_SET:        local_value = second_set;
      READ_OSCILLATOR_TRIM:   local_value = oscillator_trim;
      READ_SNAPSHOT_STATUS:   local_value = snapshot_status;
      READ_CALIBRATE_STATUS:  local_value = calibrate_status;
      READ_DETECT_THRESHOLD:  local_value = {16'd0, detect_threshold};
      READ_ACQUISITION_BUSY:  local_value = {28'd0, acquisition_busy};
      READ_K_PHASE:           local_value = {26'd0, k_phase};
      READ_K_FREQ:            local_value = {26'd0, k_freq};
      READ_K_FLL:             local_value = {26'd0, k_fll};
      READ_K_CODE:            local_value = {26'd0, k_code};
      READ_AID:               local_value = aid;
      READ_LOCK_THRESHOLD:    local_value = lock_threshold;
      READ_CN0_THRESHOLD:     local_value = {16'd0, cn0_threshold};
      READ_ADC_TAP:           local_value = {25'd0, adc_tap[address[3:0]]};
      READ_DESKEW_STATUS:     local_value = deskew_status;
      READ_DESKEW_PAIR:       local_value = deskew_pair[address[3:0]];
      READ_MDIO_STATUS:       local_value = {mdio_busy, !phy_reset_n, mdio_refused, 13'd0, mdio_value};
      default:                local_value = '0;
    endcase

  // Access sequencer
  assign reg_ready        = !rst_ctl && step == R_IDLE;
  assign external_address = address;

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      step           <= R_IDLE;
      reg_done       <= 1'b0;
      external_valid <= 1'b0;
      command_valid  <= 1'b0;
      wait_count     <= '0;
      gather_count   <= '0;
    end else begin
      reg_done <= 1'b0;
      case (step)
        R_IDLE:
          if (reg_valid) begin
            access      <= reg_request;
            read_source <= request_source;
            wait_count <= '0;
            step       <= R_LOCAL;
          end

        R_LOCAL:
          if (staged) begin
            step <= R_STAGED;
          end else if (track_space && track_offset == 4'd15 && access.write) begin
            gather_count <= '0;
            step         <= R_GATHER;
          end else if (external && !access.write) begin
            external_valid <= 1'b1;
            step           <= R_EXTERNAL;
          end else begin
            reg_done      <= 1'b1;
            reg_read_data <= access.write ? 32'd0 : local_value;
            step          <= R_IDLE;
          end

        // Staged words need one cycle for the read
        R_STAGED: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 10'd1) begin
            reg_done      <= 1'b1;
            reg_read_data <= access.write ? 32'd0 : staged_read_data;
            step          <= R_IDLE;
          end
        end

        // Give up on a silent unit so that the bridge never hangs
        R_EXTERNAL: begin
          external_valid <= 1'b0;
          wait_count     <= wait_count + 1'b1;
          if (external_done || wait_count == 10'(EXTERNAL_CYCLES)) begin
            reg_done      <= 1'b1;
            reg_read_data <= external_done ? external_data : 32'd0;
            step          <= R_IDLE;
          end
        end

        // Read the eight staged words of the track
        R_GATHER: begin
          gather_count <= gather_count + 1'b1;
          case (gather_count)
            4'd1: {command.code, command.slot} <= {staged_read_data[13:8], staged_read_data[5:0]};
            4'd2: command.carrier              <= staged_read_data;
            4'd3: command.carrier_rate         <= staged_read_data;
            4'd4: command.code_rate            <= staged_read_data;
            4'd5: command.block_frame[31:0]    <= staged_read_data;
            4'd6: command.block_frame[41:32]   <= staged_read_data[9:0];
            4'd7: {command.bin_last, command.bin_first} <= staged_read_data[15:0];
            4'd8: {command.group_last, command.group_first} <= {staged_read_data[14:8], staged_read_data[6:0]};
            default: ;
          endcase
          if (gather_count == 4'd8) begin
            command.track   <= address[9:4];
            command.command <= track_command_e'(access.data[1:0]);
            if (access.data[31:2] == '0 && access.data[1:0] != 2'd0) begin
              command_valid <= 1'b1;
              step          <= R_COMMAND;
            end else begin
              reg_done <= 1'b1;
              step     <= R_IDLE;
            end
          end
        end

        // Hold the access until the scheduler has queued the command
        R_COMMAND:
          if (command_ready) begin
            command_valid <= 1'b0;
            reg_done      <= 1'b1;
            reg_read_data <= '0;
            step          <= R_IDLE;
          end

        default: step <= R_IDLE;
      endcase
    end

  // Register writes
  logic local_write;

  // Start the two requests at their reset value, because the network and
  // ADC control registers that sample them take no reset and would
  // otherwise keep an unknown from the first clock edge
  initial begin
    phy_reset_request = 1'b0;
    deskew_request    = 1'b0;
  end

  assign local_write = step == R_LOCAL && access.write;

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      board_id           <= '0;
      control            <= '0;
      device_mac         <= '0;
      device_ip          <= '0;
      host_mac           <= '0;
      host_ip            <= '0;
      host_port          <= '0;
      measurement_rate   <= 15'd1;
      pps_tap            <= '0;
      second_set         <= '0;
      for (int pair = 0; pair < 13; pair++)
        adc_tap[pair] <= '0;
      detect_threshold   <= 16'd1787;
      k_phase            <= 6'd11;
      k_freq             <= 6'd10;
      k_fll              <= 6'd15;
      k_code             <= 6'd0;
      aid                <= 32'd1_997_000;
      lock_threshold     <= 32'd751_619_277;
      cn0_threshold      <= 16'd7680;
      pool_reset_request <= 1'b0;
      adc_reset_request  <= 1'b0;
      ctl_reset_request  <= 1'b0;
      ctl_reset_pending  <= 1'b0;
      rx_reset_request   <= 1'b0;
      phy_reset_request  <= 1'b0;
      mdio_command_valid <= 1'b0;
      mdio_refused       <= 1'b0;
      mdio_value         <= '0;
      status_request     <= 1'b0;
      pps_tap_write      <= 1'b0;
      second_set_write   <= 1'b0;
      adc_tap_write      <= 1'b0;
      snapshot_trigger   <= '0;
      adc_spi_write      <= 1'b0;
      deskew_request     <= 1'b0;
      calibrate          <= 1'b0;
      gain_write         <= 1'b0;
    end else begin
      pool_reset_request <= 1'b0;
      adc_reset_request  <= 1'b0;
      rx_reset_request   <= 1'b0;
      phy_reset_request  <= 1'b0;
      status_request     <= 1'b0;
      pps_tap_write      <= 1'b0;
      second_set_write   <= 1'b0;
      adc_tap_write      <= 1'b0;
      snapshot_trigger   <= '0;
      adc_spi_write      <= 1'b0;
      deskew_request     <= 1'b0;
      calibrate          <= 1'b0;
      gain_write         <= 1'b0;

      // A ctl reset waits for a response sent while it was pending
      // The bridge marks every response built while the reset waits, so an
      // earlier response still in the packet queue does not release it.
      if (ctl_reset_pending && response_sent)
        ctl_reset_request <= 1'b1;

      // Hold an MDIO command until the master takes it
      if (mdio_command_valid && mdio_command_ready)
        mdio_command_valid <= 1'b0;
      if (mdio_read_valid)
        mdio_value <= mdio_read_data;

      if (local_write)
        case (address)
          16'h0002: board_id <= access.data[15:0];
          16'h0003: control  <= access.data[2:0];
          16'h0004: begin
            pool_reset_request <= access.data[0];
            adc_reset_request  <= access.data[1];
            rx_reset_request   <= access.data[3];
            if (access.data[2])
              ctl_reset_pending <= 1'b1;
          end
          16'h0006: status_request          <= 1'b1;
          16'h0007: measurement_rate        <= access.data[14:0];
          16'h0008: device_mac[47:32]       <= access.data[15:0];
          16'h0009: device_mac[31:0]        <= access.data;
          16'h000A: device_ip               <= access.data;
          16'h000B: host_mac[47:32]         <= access.data[15:0];
          16'h000C: host_mac[31:0]          <= access.data;
          16'h000D: host_ip                 <= access.data;
          16'h000E: host_port               <= access.data[15:0];
          16'h0010:
            if (mdio_busy)
              mdio_refused <= 1'b1;
            else begin
              mdio_refused       <= 1'b0;
              mdio_command_valid <= 1'b1;
              mdio_command       <= '{write: access.data[26], phy: access.data[25:21],
                                      address: access.data[20:16], data: access.data[15:0]};
            end
          16'h0012: phy_reset_request       <= 1'b1;
          16'h0100: begin
            pps_tap       <= access.data[6:0];
            pps_tap_write <= 1'b1;
          end
          16'h0105: begin
            second_set       <= access.data;
            second_set_write <= 1'b1;
          end
          16'h0210: snapshot_trigger <= access.data[1:0];
          16'h0212: begin
            adc_spi_data  <= access.data;
            adc_spi_write <= 1'b1;
          end
          16'h0213: deskew_request   <= 1'b1;
          16'h0400: calibrate        <= 1'b1;
          16'h0800: detect_threshold <= access.data[15:0];
          16'h0810: k_phase          <= access.data[5:0];
          16'h0811: k_freq           <= access.data[5:0];
          16'h0812: k_fll            <= access.data[5:0];
          16'h0813: k_code           <= access.data[5:0];
          16'h0814: aid              <= access.data;
          16'h0815: lock_threshold   <= access.data;
          16'h0816: cn0_threshold    <= access.data[15:0];
          default: begin
            if (address >= 16'h0200 && address <= 16'h020C) begin
              adc_tap[address[3:0]] <= access.data[6:0];
              adc_tap_write         <= 1'b1;
              adc_tap_index         <= address[3:0];
            end
            if (address >= 16'h0440 && address <= 16'h047F) begin
              gain_write <= 1'b1;
              gain_slot  <= address[5:0];
              gain_value <= access.data[15:0];
            end
          end
        endcase
    end

  // Configuration outputs
  assign net_config.device_mac = device_mac;
  assign net_config.device_ip  = device_ip;
  assign net_config.host_mac   = host_mac;
  assign net_config.host_ip    = host_ip;
  assign net_config.host_port  = host_port;
  assign net_config.board_id   = board_id;
  assign net_config.net_enable = control[0];
  assign measurements_enable   = control[1];
  assign telemetry_enable      = control[2];

  assign loop_config.k_phase             = k_phase;
  assign loop_config.k_freq              = k_freq;
  assign loop_config.k_fll               = k_fll;
  assign loop_config.k_code              = k_code;
  assign loop_config.aid                 = aid;
  assign loop_config.lock_threshold      = lock_threshold;
  assign loop_config.cn0_threshold       = cn0_threshold;
  assign loop_config.measurement_rate    = measurement_rate;
  assign loop_config.measurements_enable = control[1];
  assign loop_config.telemetry_enable    = control[2];

  logic unused;
  assign unused = ^{time_anchor.previous_index, time_anchor.previous_second, time_anchor.flags};

endmodule
