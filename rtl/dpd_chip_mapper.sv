// ============================================================
// dpd_chip_mapper.sv  Frame sequencer, four ternary chips a cycle
// ============================================================
module dpd_chip_mapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        modem_start,
  input  logic        modem_valid,
  input  logic [15:0] modem_data,
  input  logic        sec_valid,
  input  logic [3:0]  sec_data,
  input  logic [11:0] cfg_pre_len,
  input  logic [30:0] cfg_pre_code_pos,
  input  logic [30:0] cfg_pre_code_neg,
  input  logic [15:0] cfg_sfd,
  input  logic [11:0] cfg_data_len,
  input  logic [14:0] cfg_seed,
  input  logic [7:0]  cfg_sts_len,
  input  logic        cfg_sts_position,
  output logic        modem_ready,
  output logic        modem_busy,
  output logic        modem_error,
  output logic        sec_ready,
  output logic [7:0]  chips,
  output logic        chip_active,
  output logic        pipeline_empty,
  output logic        event_frame,
  output logic        event_sfd,
  output logic        event_data,
  output logic        event_sts,
  output logic        modem_underrun,
  output logic        sts_underrun
);

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    SFD,
    STS,
    DATA,
    TAIL
  } part_t;

  localparam logic [1:0] CHIP_POSITIVE = 2'b01;
  localparam logic [1:0] CHIP_NEGATIVE = 2'b11;

  // ------------------------------------------------------------
  // Start and drain, ungated
  // ------------------------------------------------------------

  logic       start_strobe;
  logic       accept;
  logic       start_accepted;
  logic       busy_next;
  logic [3:0] drain;
  logic       drained;

  assign accept = start_strobe & ~modem_busy;

  // Drain counts the cycles since modem_busy fell. The shaper may
  // hold a non-zero sample for four of them, and the pipeline counts
  // as empty from the tenth edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_strobe   <= 1'b0;
      drain          <= '0;
      chip_active    <= 1'b1;
      drained        <= 1'b0;
    end else begin
      start_strobe <= modem_start;
      if (accept) begin
        drain <= '0;
      end else if (modem_busy & ~busy_next) begin
        drain <= 4'd1;
      end else if (drain != 4'd0 && drain != 4'd10) begin
        drain <= drain + 4'd1;
      end
      chip_active <= busy_next | modem_busy | (drain != 4'd0 && drain < 4'd4);
      if (accept) begin
        drained <= 1'b0;
      end else if (drain == 4'd10) begin
        drained <= 1'b1;
      end
    end
  end

  // Empty at the coming edge. A start accepted at the tenth edge keeps
  // the pipeline full, and one accepted later finds it already empty.
  assign pipeline_empty = drain == 4'd10 & (drained | ~accept);

  // ------------------------------------------------------------
  // Frame configuration, copied at the start
  // ------------------------------------------------------------

  logic        config_clk;
  logic [30:0] code_positive;
  logic [30:0] code_negative;
  logic [15:0] sfd_code;
  logic [11:0] data_length;
  logic [7:0]  sts_length;
  logic        sts_after_data;

  dpd_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_positive  <= '0;
      code_negative  <= '0;
      sfd_code       <= '0;
      data_length    <= '0;
      sts_length     <= '0;
      sts_after_data <= 1'b0;
    end else begin
      code_positive  <= cfg_pre_code_pos;
      code_negative  <= cfg_pre_code_neg;
      sfd_code       <= cfg_sfd;
      data_length    <= cfg_data_len;
      sts_length     <= cfg_sts_len;
      sts_after_data <= cfg_sts_position;
    end
  end

  // ------------------------------------------------------------
  // Frame state
  // ------------------------------------------------------------

  // The state names the chip cycle that the chip register loads at
  // the next edge. TAIL is the one cycle after the last chip, in
  // which modem_busy is still high.
  part_t       part;
  logic [4:0]  phase;
  logic [2:0]  symbol;
  logic [14:0] remaining;
  logic        part_first;
  logic [14:0] scrambler;

  logic        modem_valid_sample;
  logic [15:0] modem_data_sample;
  logic        modem_ready_sample;
  logic        sec_valid_sample;
  logic [3:0]  sec_data_sample;
  logic        sec_ready_sample;

  logic [15:0] modem_buffer;
  logic        modem_buffer_full;
  logic [15:0] modem_word;
  logic [11:0] modem_left;

  logic [3:0]  sts_buffer [4];
  logic [1:0]  sts_read;
  logic [1:0]  sts_write;
  logic [2:0]  sts_count;
  logic [14:0] sts_left;

  logic        sending;
  logic        modem_take;
  logic        sec_take;

  assign sending    = part inside {PREAMBLE, SFD, STS, DATA};
  assign modem_take = modem_valid_sample & modem_ready_sample;
  assign sec_take   = sec_valid_sample & sec_ready_sample;

  // Words taken in this cycle are used at once when the buffer is
  // empty, so a word that arrives one edge before it is needed is
  // still in time.
  logic        word_start;
  logic        modem_available;
  logic [15:0] modem_incoming;
  logic        modem_missing;
  logic        sts_available;
  logic [3:0]  sts_incoming;
  logic        sts_missing;
  logic        underrun;

  assign word_start      = part == DATA && symbol == 3'd0 && phase == 5'd0;
  assign modem_available = modem_buffer_full | modem_take;
  assign modem_incoming  = modem_buffer_full ? modem_buffer : modem_data_sample;
  assign modem_missing   = word_start & ~modem_available;
  assign sts_available   = sts_count != 3'd0 || sec_take;
  assign sts_incoming    = (sts_count != 3'd0) ? sts_buffer[sts_read] : sec_data_sample;
  assign sts_missing     = part == STS && !sts_available;
  assign underrun        = modem_missing | sts_missing;

  // ------------------------------------------------------------
  // Scrambler, eighteen steps a data symbol
  // ------------------------------------------------------------

  // Sequence bit n is s[14-n] for n < 15, and each step appends
  // bit n-15 xor bit n-14. Step k outputs bit 15+k.
  logic [32:0] sequence_bits;
  logic [17:0] scrambler_out;
  logic [14:0] scrambler_next;

  always_comb begin
    for (int n = 0; n < 15; n++) begin
      sequence_bits[n] = scrambler[14-n];
    end
    for (int n = 15; n < 33; n++) begin
      sequence_bits[n] = sequence_bits[n-15] ^ sequence_bits[n-14];
    end
    for (int i = 0; i < 15; i++) begin
      scrambler_next[i] = sequence_bits[32-i];
    end
  end

  assign scrambler_out = sequence_bits[32:15];

  // ------------------------------------------------------------
  // Chips
  // ------------------------------------------------------------

  logic       code_nonzero;
  logic       code_sign;
  logic [1:0] sfd_value;
  logic [1:0] symbol_bits;
  logic       in_burst;
  logic [7:0] chips_next;

  assign code_nonzero = code_positive[phase] | code_negative[phase];
  assign code_sign    = ~code_positive[phase];
  assign sfd_value    = sfd_code[2*symbol +: 2];
  assign symbol_bits  = word_start ? modem_incoming[1:0] : modem_word[1:0];
  assign in_burst     = phase[4] == symbol_bits[0] && phase[3:2] == scrambler_out[1:0];

  always_comb begin
    chips_next = '0;
    case (part)
      PREAMBLE: begin
        if (code_nonzero) begin
          chips_next[1:0] = {code_sign, 1'b1};
        end
      end
      SFD: begin
        if (code_nonzero && sfd_value[0]) begin
          chips_next[1:0] = {code_sign ^ sfd_value[1], 1'b1};
        end
      end
      STS: begin
        for (int i = 0; i < 4; i++) begin
          chips_next[2*i +: 2] = sts_incoming[i] ? CHIP_NEGATIVE : CHIP_POSITIVE;
        end
      end
      DATA: begin
        if (in_burst) begin
          for (int i = 0; i < 4; i++) begin
            chips_next[2*i +: 2] = {symbol_bits[1] ^ scrambler_out[2 + 4*phase[1:0] + i], 1'b1};
          end
        end
      end
      default: begin
        chips_next = '0;
      end
    endcase
    if (underrun) begin
      chips_next = '0;
    end
  end

  // ------------------------------------------------------------
  // Sequencing
  // ------------------------------------------------------------

  logic  symbol_end;
  logic  part_end;
  part_t part_after;
  part_t part_next;

  always_comb begin
    symbol_end = phase == ((part == DATA) ? 5'd31 : 5'd30);
    case (part)
      PREAMBLE: part_end = symbol_end && remaining == '0;
      SFD:      part_end = symbol_end && symbol == 3'd7;
      STS:      part_end = remaining == '0;
      DATA:     part_end = symbol_end && symbol == 3'd7 && remaining == '0;
      default:  part_end = 1'b0;
    endcase
  end

  always_comb begin
    case (part)
      SFD: begin
        if (sts_length != '0 && !sts_after_data) begin
          part_after = STS;
        end else if (data_length != '0) begin
          part_after = DATA;
        end else if (sts_length != '0) begin
          part_after = STS;
        end else begin
          part_after = TAIL;
        end
      end
      STS: begin
        part_after = (!sts_after_data && data_length != '0) ? DATA : TAIL;
      end
      DATA: begin
        part_after = (sts_length != '0 && sts_after_data) ? STS : TAIL;
      end
      default: begin
        part_after = SFD;
      end
    endcase
  end

  always_comb begin
    if (accept) begin
      part_next = (cfg_pre_len != '0) ? PREAMBLE : SFD;
    end else if (underrun || part == TAIL) begin
      part_next = (part == TAIL) ? IDLE : TAIL;
    end else if (sending && part_end) begin
      part_next = part_after;
    end else begin
      part_next = part;
    end
  end

  assign busy_next = part_next != IDLE;

  // ------------------------------------------------------------
  // Word handshakes
  // ------------------------------------------------------------

  // Ready is registered and valid arrives through its input
  // register, so a raised ready can still bring a word two edges
  // later. Room is counted with that word in flight.
  logic       modem_consume;
  logic [1:0] modem_after;
  logic       sts_consume;
  logic [2:0] sts_after;
  logic       modem_ready_next;
  logic       sec_ready_next;
  logic       sending_next;

  assign modem_consume = word_start & modem_available;
  assign modem_after   = 2'(modem_buffer_full) + 2'(modem_take) - 2'(modem_consume);
  assign sts_consume   = part == STS && sts_available;
  assign sts_after     = sts_count + 3'(sec_take) - 3'(sts_consume);
  assign sending_next  = part_next inside {PREAMBLE, SFD, STS, DATA};

  always_comb begin
    if (accept) begin
      modem_ready_next = cfg_data_len != '0;
      sec_ready_next   = cfg_sts_len != '0;
    end else begin
      modem_ready_next = sending_next
                       && modem_after + 2'(modem_ready) == 2'd0
                       && modem_left > 12'(modem_take) + 12'(modem_ready);
      sec_ready_next   = sending_next
                       && sts_after + 3'(sec_ready) <= 3'd3
                       && sts_left > 15'(sec_take) + 15'(sec_ready);
    end
  end

  // ------------------------------------------------------------
  // Frame registers
  // ------------------------------------------------------------

  logic frame_clk;

  dpd_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (chip_active | accept),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      modem_valid_sample <= 1'b0;
      modem_data_sample  <= '0;
      modem_ready_sample <= 1'b0;
      sec_valid_sample   <= 1'b0;
      sec_data_sample    <= '0;
      sec_ready_sample   <= 1'b0;
      modem_ready        <= 1'b0;
      sec_ready          <= 1'b0;
      modem_busy         <= 1'b1;
      modem_error        <= 1'b1;
      part               <= TAIL;
      phase              <= '0;
      symbol             <= '0;
      remaining          <= '0;
      part_first         <= 1'b0;
      scrambler          <= '0;
      modem_buffer       <= '0;
      modem_buffer_full  <= 1'b0;
      modem_word         <= '0;
      modem_left         <= '0;
      sts_buffer         <= '{default: '0};
      sts_read           <= '0;
      sts_write          <= '0;
      sts_count          <= '0;
      sts_left           <= '0;
      chips              <= '0;
      start_accepted     <= 1'b0;
      event_frame        <= 1'b0;
      event_sfd          <= 1'b0;
      event_data         <= 1'b0;
      event_sts          <= 1'b0;
      modem_underrun     <= 1'b0;
      sts_underrun       <= 1'b0;
    end else begin

      // Port samples
      modem_valid_sample <= modem_valid;
      modem_data_sample  <= modem_data;
      modem_ready_sample <= modem_ready;
      sec_valid_sample   <= sec_valid;
      sec_data_sample    <= sec_data;
      sec_ready_sample   <= sec_ready;

      // Handshake and status
      modem_ready    <= modem_ready_next;
      sec_ready      <= sec_ready_next;
      modem_busy     <= busy_next;
      start_accepted <= accept;
      event_frame    <= start_accepted;
      event_sfd      <= part == SFD && part_first;
      event_data     <= part == DATA && part_first && !underrun;
      event_sts      <= part == STS && part_first && !underrun;
      modem_underrun <= modem_missing;
      sts_underrun   <= sts_missing;
      if (accept) begin
        modem_error <= 1'b0;
      end else if (underrun) begin
        modem_error <= 1'b1;
      end

      // Chip register
      chips <= chips_next;

      // Position in the frame
      part <= part_next;
      if (accept) begin
        phase      <= '0;
        symbol     <= '0;
        remaining  <= 15'(cfg_pre_len - 12'd1);
        part_first <= 1'b1;
        scrambler  <= cfg_seed;
      end else if (sending && part_end) begin
        phase      <= '0;
        symbol     <= '0;
        remaining  <= (part_after == DATA) ? 15'(data_length - 12'd1) : {sts_length - 8'd1, 7'h7f};
        part_first <= 1'b1;
      end else if (sending) begin
        part_first <= 1'b0;
        case (part)
          PREAMBLE: begin
            phase     <= symbol_end ? 5'd0 : phase + 5'd1;
            remaining <= symbol_end ? remaining - 15'd1 : remaining;
          end
          SFD: begin
            phase  <= symbol_end ? 5'd0 : phase + 5'd1;
            symbol <= symbol_end ? symbol + 3'd1 : symbol;
          end
          STS: begin
            remaining <= remaining - 15'd1;
          end
          default: begin
            phase     <= phase + 5'd1;
            symbol    <= symbol_end ? symbol + 3'd1 : symbol;
            remaining <= (symbol_end && symbol == 3'd7) ? remaining - 15'd1 : remaining;
          end
        endcase
      end
      if (part == DATA && symbol_end) begin
        scrambler <= scrambler_next;
      end

      // Modem words
      if (accept) begin
        modem_left <= cfg_data_len;
      end else begin
        modem_left <= modem_left - 12'(modem_take);
      end
      if (accept || underrun || !sending) begin
        modem_buffer_full <= 1'b0;
      end else begin
        modem_buffer_full <= modem_after != 2'd0;
        if (modem_take && (modem_buffer_full || !modem_consume)) begin
          modem_buffer <= modem_data_sample;
        end
        if (modem_consume) begin
          modem_word <= modem_incoming;
        end else if (part == DATA && symbol_end) begin
          modem_word <= modem_word >> 2;
        end
      end

      // STS words
      if (accept) begin
        sts_left <= {cfg_sts_len, 7'd0};
      end else begin
        sts_left <= sts_left - 15'(sec_take);
      end
      if (accept || underrun || !sending) begin
        sts_count <= '0;
        sts_read  <= '0;
        sts_write <= '0;
      end else begin
        sts_count <= sts_after;
        if (sec_take && !(sts_consume && sts_count == 3'd0)) begin
          sts_buffer[sts_write] <= sec_data_sample;
          sts_write             <= sts_write + 2'd1;
        end
        if (sts_consume && sts_count != 3'd0) begin
          sts_read <= sts_read + 2'd1;
        end
      end

    end
  end

endmodule
