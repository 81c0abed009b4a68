// LZMA symbol decoder

module lzd_symbol_decoder import lzd_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start_valid,
  input  logic [SIZE_W-1:0] start_unpacked,
  input  logic [SIZE_W-1:0] start_packed,
  input  logic [1:0] start_lc,
  input  logic [1:0] start_lp,
  input  logic [2:0] start_pb,
  input  logic start_state_reset,
  input  logic [REACH_W-1:0] start_reach,
  // verilator lint_off SYMRSVDWORD
  input  logic abort,
  // verilator lint_on SYMRSVDWORD
  output logic busy,
  input  logic in_valid,
  input  logic [7:0] in_data,
  output logic in_ready,
  output logic cmd_valid,
  input  logic cmd_ready,
  output logic [1:0] cmd_kind,
  output logic [7:0] cmd_byte,
  output logic [LEN_W-1:0] cmd_len,
  output logic [DIST_W-1:0] cmd_dist,
  input  logic ctx_valid,
  // A literal context takes at most the top three bits of the previous byte.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0] ctx_prev,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0] ctx_match,
  output logic done_valid,
  output logic [3:0] done_code
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_SETUP,
    PHASE_A,
    PHASE_B,
    PHASE_C,
    PHASE_DIRECT,
    PHASE_WAIT,
    PHASE_FINISH
  } phase_t;

  typedef enum logic [3:0] {
    KIND_MATCH,
    KIND_LITERAL,
    KIND_REP,
    KIND_REP_G0,
    KIND_REP_LONG,
    KIND_REP_G1,
    KIND_REP_G2,
    KIND_CHOICE,
    KIND_CHOICE2,
    KIND_LOW,
    KIND_MID,
    KIND_HIGH,
    KIND_SLOT,
    KIND_SPECIAL,
    KIND_ALIGN
  } kind_t;

  typedef enum logic [1:0] {
    GO_NEXT,
    GO_DIRECT,
    GO_WAIT,
    GO_FINISH
  } go_t;

  localparam logic [1:0] CMD_LITERAL = 2'd0;
  localparam logic [1:0] CMD_COPY = 2'd1;
  localparam logic [1:0] CMD_CONTEXT = 2'd2;

  // table layout, in probabilities (eight a row)
  localparam logic [2:0] BLOCK_LENGTH = 3'b110;
  localparam logic [4:0] BLOCK_SLOT = 5'd28;
  localparam logic [4:0] BLOCK_MATCH = 5'd29;
  localparam logic [4:0] BLOCK_REP_LONG = 5'd30;
  localparam logic [12:0] INDEX_REP = 13'd7616;
  localparam logic [12:0] INDEX_REP_G0 = 13'd7628;
  localparam logic [12:0] INDEX_REP_G1 = 13'd7640;
  localparam logic [12:0] INDEX_REP_G2 = 13'd7652;
  localparam logic [12:0] INDEX_ALIGN_FIRST = 13'd7665;
  localparam logic [12:0] SPECIAL_BASE = 13'd7871;

  // state after a literal
  function automatic logic [3:0] literal_next_state(input logic [3:0] value);
    if (value < 4'd4) begin
      return 4'd0;
    end else if (value < 4'd10) begin
      return value - 4'd3;
    end
    return value - 4'd6;
  endfunction

  // offset of a special distance tree, the slot's base distance minus the slot
  function automatic logic [6:0] special_start(input logic [3:0] slot);
    case (slot)
      4'd5: return 7'd1;
      4'd6: return 7'd2;
      4'd7: return 7'd5;
      4'd8: return 7'd8;
      4'd9: return 7'd15;
      4'd10: return 7'd22;
      4'd11: return 7'd37;
      4'd12: return 7'd52;
      4'd13: return 7'd83;
      default: return 7'd0;
    endcase
  endfunction

  function automatic logic [12:0] match_index(input logic [3:0] value, input logic [3:0] pos_state);
    return {BLOCK_MATCH, value, pos_state};
  endfunction

  phase_t phase_q;
  kind_t kind_q;
  logic coder_q;
  logic [7:0] sym_q;
  logic offs_q;
  logic [7:0] match_byte_q;
  logic [2:0] prev_q;
  logic [3:0] state_q;
  logic [13:0] rep0_q;
  logic [13:0] rep1_q;
  logic [13:0] rep2_q;
  logic [13:0] rep3_q;
  logic [SIZE_W-1:0] pos_q;
  logic [SIZE_W-1:0] remaining_q;
  logic [LEN_W-1:0] length_q;
  logic [1:0] length_state_q;
  logic [5:0] slot_q;
  logic [13:0] dist_q;
  logic [4:0] mask_q;
  logic [4:0] count_q;
  logic big_q;
  logic ones_q;
  logic [1:0] lc_q;
  logic [1:0] lp_q;
  logic [2:0] pb_q;
  logic [REACH_W-1:0] reach_q;
  logic [3:0] outstanding_q;
  logic context_done_q;
  logic after_decide_q;
  logic [3:0] status_q;

  // A-stage registers
  logic [LEN_W-1:0] length_low_q;
  logic [SIZE_W-1:0] position_after_q;
  logic [SIZE_W:0] remaining_after_q;
  logic far_low_q;
  logic far_high_q;
  logic emit_possible_q;

  // B-stage registers, one entry for each outcome
  logic [12:0] next_index_q [2];
  go_t next_go_q [2];
  logic [3:0] next_error_q [2];
  // Keep the emit flags packed, so that bit i is outcome i in the RTL and the netlist
  // alike. Assigned whole, an unpacked array of bits is read as one word with outcome 0 on top.
  logic [1:0] next_emit_q;

  // range decoder and table
  logic rc_ready;
  logic rc_start_error;
  logic rc_byte_ok;
  logic rc_bit;
  logic [10:0] rc_new_prob;
  logic rc_overrun;
  logic rc_finished;
  logic rc_direct;
  logic rc_stop;
  logic [10:0] prob;
  logic clear_busy;
  logic read_valid;
  logic [12:0] read_index;

  logic taking_start;
  logic deciding;
  logic [3:0] pb_mask;
  logic [2:0] lp_mask;
  logic [2:0] prev_now;
  logic [1:0] match_now;
  logic context_ready;
  logic [2:0] context_bits;
  logic [2:0] literal_state;
  logic [4:0] literal_block;
  logic [4:0] first_literal_high;
  logic [12:0] first_literal_index;
  logic [3:0] pos_state;
  logic [3:0] literal_state_after;
  logic [3:0] short_rep_state;
  logic [LEN_W-1:0] length_low;
  logic [13:0] distance_low;
  logic [13:0] distance_high;
  logic [14:0] distance_limit;
  logic emit_possible;
  logic advance;
  logic context_needed;
  logic context_step;
  logic setup_done;
  logic wait_done;
  logic length_tree;
  logic length_last;
  logic [12:0] candidate_index [2];
  go_t candidate_go [2];
  logic [3:0] candidate_error [2];
  logic [1:0] candidate_emit;
  go_t go_now;
  logic [3:0] fault_now;
  logic emit_now;
  logic load_decided;
  logic load_context;
  logic [13:0] decided_distance;
  logic [LEN_W-1:0] decided_length;
  logic copy_end;
  logic copy_past;
  logic copy_one_short;
  logic [3:0] rep_state;

  assign taking_start = start_valid && phase_q == PHASE_IDLE && !abort;
  assign deciding = phase_q == PHASE_C;
  assign busy = phase_q != PHASE_IDLE;

  // decode the chunk properties
  assign pb_mask = 4'((5'd1 << pb_q) - 5'd1);
  assign lp_mask = 3'((4'd1 << lp_q) - 4'd1);
  assign pos_state = pos_q[3:0] & pb_mask;
  assign rep_state = state_q < 4'd7 ? 4'd8 : 4'd11;

  // A literal waits until no reply is owed, or takes the last one as it arrives.
  assign context_ready = outstanding_q == 4'd0 || (outstanding_q == 4'd1 && ctx_valid);

  // take context bytes straight from a reply in its own cycle
  assign prev_now = ctx_valid ? ctx_prev[7:5] : prev_q;
  assign match_now = ctx_valid ? ctx_match[7:6] : match_byte_q[7:6];

  // literal coder: 0x300 probabilities for each literal state
  always_comb begin
    case (lc_q)
      2'd0: context_bits = 3'd0;
      2'd1: context_bits = {2'd0, prev_now[2]};
      2'd2: context_bits = {1'd0, prev_now[2:1]};
      default: context_bits = prev_now;
    endcase
    literal_state = ((pos_q[2:0] & lp_mask) << lc_q) | context_bits;
    literal_block = {2'd0, literal_state} + {1'd0, literal_state, 1'b0};
    if (state_q >= 4'd7) begin
      first_literal_high = literal_block + (match_now[1] ? 5'd2 : 5'd1);
    end else begin
      first_literal_high = literal_block;
    end
    first_literal_index = {first_literal_high, 8'd1};
  end

  // A: precompute the symbol's length and distance checks
  assign length_tree = kind_q == KIND_LOW || kind_q == KIND_MID || kind_q == KIND_HIGH;
  assign length_last = (kind_q == KIND_HIGH) ? sym_q[7] : sym_q[2];

  always_comb begin
    case (kind_q)
      KIND_LITERAL, KIND_REP_LONG: length_low = 9'd1;
      KIND_LOW: length_low = 9'd2 + {6'd0, sym_q[1:0], 1'b0};
      KIND_MID: length_low = 9'd10 + {6'd0, sym_q[1:0], 1'b0};
      KIND_HIGH: length_low = 9'd18 + {sym_q[6:0], 1'b0};
      default: length_low = length_q;
    endcase
    case (kind_q)
      KIND_SLOT: begin
        distance_low = {12'd0, sym_q[0], 1'b0};
        distance_high = {12'd0, sym_q[0], 1'b1};
      end
      KIND_SPECIAL, KIND_ALIGN: begin
        distance_low = dist_q;
        distance_high = dist_q | {9'd0, mask_q};
      end
      default: begin
        distance_low = rep0_q;
        distance_high = rep0_q;
      end
    endcase
    case (kind_q)
      KIND_LITERAL: emit_possible = sym_q[7];
      KIND_REP_LONG: emit_possible = 1'b1;
      KIND_LOW, KIND_MID, KIND_HIGH: emit_possible = coder_q && length_last;
      KIND_SLOT: emit_possible = sym_q[5];
      KIND_SPECIAL, KIND_ALIGN: emit_possible = count_q == 5'd1;
      default: emit_possible = 1'b0;
    endcase
  end

  assign distance_limit = {reach_q, pos_q[11:0]};

  always_ff @(posedge clk) begin
    if (phase_q == PHASE_A) begin
      length_low_q <= length_low;
      position_after_q <= pos_q + {4'd0, length_low};
      remaining_after_q <= {1'b0, remaining_q} - {5'd0, length_low};
      far_low_q <= {1'b0, distance_low} >= distance_limit;
      far_high_q <= {1'b0, distance_high} >= distance_limit;
      emit_possible_q <= emit_possible;
    end
  end

  // B: form the next read, phase and fault for both outcomes
  // bytes left after the copy, in two's complement
  assign copy_end = remaining_after_q == '0;
  assign copy_past = remaining_after_q[SIZE_W];
  assign copy_one_short = remaining_after_q == (SIZE_W + 1)'(1);
  assign literal_state_after = literal_next_state(state_q);
  assign short_rep_state = state_q < 4'd7 ? 4'd9 : 4'd11;

  always_comb begin
    for (int outcome = 0; outcome < 2; outcome++) begin
      candidate_index[outcome] = '0;
      candidate_go[outcome] = GO_NEXT;
      candidate_error[outcome] = ERR_NONE;
      candidate_emit[outcome] = 1'b0;
      case (kind_q)
        KIND_MATCH: begin
          if (outcome == 0) begin
            candidate_index[outcome] = first_literal_index;
            candidate_go[outcome] = context_ready ? GO_NEXT : GO_WAIT;
          end else begin
            candidate_index[outcome] = INDEX_REP + {9'd0, state_q};
          end
        end
        KIND_LITERAL: begin
          if (sym_q[7]) begin
            candidate_emit[outcome] = 1'b1;
            candidate_index[outcome] = match_index(literal_state_after, position_after_q[3:0] & pb_mask);
            candidate_go[outcome] = copy_end ? GO_FINISH : GO_NEXT;
          end else if (offs_q && outcome[0] == match_now[1]) begin
            candidate_index[outcome] = {literal_block + (match_now[0] ? 5'd2 : 5'd1), sym_q[6:0], outcome[0]};
          end else begin
            candidate_index[outcome] = {literal_block, sym_q[6:0], outcome[0]};
          end
        end
        KIND_REP: begin
          if (outcome == 0) begin
            candidate_index[outcome] = {BLOCK_LENGTH, 1'b0, 9'd0};
          end else begin
            candidate_index[outcome] = INDEX_REP_G0 + {9'd0, state_q};
          end
        end
        KIND_REP_G0: begin
          if (outcome == 0) begin
            candidate_index[outcome] = {BLOCK_REP_LONG, state_q, pos_state};
          end else begin
            candidate_index[outcome] = INDEX_REP_G1 + {9'd0, state_q};
          end
        end
        KIND_REP_LONG: begin
          if (outcome == 0) begin
            candidate_emit[outcome] = 1'b1;
            candidate_index[outcome] = match_index(short_rep_state, position_after_q[3:0] & pb_mask);
            if (far_low_q) begin
              candidate_error[outcome] = ERR_DISTANCE;
            end
            candidate_go[outcome] = (far_low_q || copy_end) ? GO_FINISH : GO_NEXT;
          end else begin
            candidate_index[outcome] = {BLOCK_LENGTH, 1'b1, 9'd0};
          end
        end
        KIND_REP_G1: begin
          if (outcome == 0) begin
            candidate_index[outcome] = {BLOCK_LENGTH, 1'b1, 9'd0};
          end else begin
            candidate_index[outcome] = INDEX_REP_G2 + {9'd0, state_q};
          end
        end
        KIND_REP_G2: begin
          candidate_index[outcome] = {BLOCK_LENGTH, 1'b1, 9'd0};
        end
        KIND_CHOICE: begin
          if (outcome == 0) begin
            candidate_index[outcome] = {BLOCK_LENGTH, coder_q, 2'b00, pos_state, 3'd1};
          end else begin
            candidate_index[outcome] = {BLOCK_LENGTH, coder_q, 9'd128};
          end
        end
        KIND_CHOICE2: begin
          if (outcome == 0) begin
            candidate_index[outcome] = {BLOCK_LENGTH, coder_q, 2'b01, pos_state, 3'd1};
          end else begin
            candidate_index[outcome] = {BLOCK_LENGTH, coder_q, 9'd257};
          end
        end
        KIND_LOW, KIND_MID, KIND_HIGH: begin
          if (!length_last) begin
            if (kind_q == KIND_HIGH) begin
              candidate_index[outcome] = {BLOCK_LENGTH, coder_q, 1'b1, sym_q[6:0], outcome[0]};
            end else begin
              candidate_index[outcome] = {BLOCK_LENGTH, coder_q, 1'b0, kind_q == KIND_MID, pos_state, sym_q[1:0], outcome[0]};
            end
          end else if (!coder_q) begin
            if (kind_q == KIND_LOW && {sym_q[1:0], outcome[0]} < 3'd3) begin
              candidate_index[outcome] = {BLOCK_SLOT, sym_q[0], outcome[0], 6'd1};
            end else begin
              candidate_index[outcome] = {BLOCK_SLOT, 2'd3, 6'd1};
            end
          end else begin
            // A rep's length ends the symbol, so check where it ends.
            candidate_emit[outcome] = 1'b1;
            candidate_index[outcome] = match_index(state_q, (position_after_q[3:0] + 4'(outcome)) & pb_mask);
            if (far_low_q) begin
              candidate_error[outcome] = ERR_DISTANCE;
            end else if (copy_past || (outcome == 1 && copy_end)) begin
              candidate_error[outcome] = ERR_RC_END;
            end
            if (far_low_q || copy_past || copy_end || (outcome == 1 && copy_one_short)) begin
              candidate_go[outcome] = GO_FINISH;
            end
          end
        end
        KIND_SLOT: begin
          if (!sym_q[5]) begin
            candidate_index[outcome] = {BLOCK_SLOT, length_state_q, sym_q[4:0], outcome[0]};
          end else if (sym_q[4:1] == 4'd0) begin
            candidate_emit[outcome] = 1'b1;
            candidate_index[outcome] = match_index(state_q, position_after_q[3:0] & pb_mask);
            if (outcome == 0 ? far_low_q : far_high_q) begin
              candidate_error[outcome] = ERR_DISTANCE;
            end else if (copy_past) begin
              candidate_error[outcome] = ERR_RC_END;
            end
            if ((outcome == 0 ? far_low_q : far_high_q) || copy_past || copy_end) begin
              candidate_go[outcome] = GO_FINISH;
            end
          end else if (sym_q[4:0] < 5'd7) begin
            candidate_index[outcome] = SPECIAL_BASE + {6'd0, special_start({sym_q[2:0], outcome[0]})} + 13'd1;
          end else begin
            candidate_go[outcome] = GO_DIRECT;
          end
        end
        KIND_SPECIAL, KIND_ALIGN: begin
          if (count_q != 5'd1) begin
            if (kind_q == KIND_ALIGN) begin
              candidate_index[outcome] = {BLOCK_MATCH, 4'b1111, sym_q[2:0], outcome[0]};
            end else begin
              candidate_index[outcome] = SPECIAL_BASE + {6'd0, special_start(slot_q[3:0])} + {8'd0, sym_q[3:0], outcome[0]};
            end
          end else begin
            candidate_emit[outcome] = 1'b1;
            candidate_index[outcome] = match_index(state_q, position_after_q[3:0] & pb_mask);
            if (kind_q == KIND_ALIGN && big_q) begin
              // The end-of-payload marker is a distance of all ones.
              if (slot_q == 6'd63 && ones_q && outcome == 1) begin
                candidate_error[outcome] = ERR_RC_END;
              end else begin
                candidate_error[outcome] = ERR_DISTANCE;
              end
            end else if (outcome == 0 ? far_low_q : far_high_q) begin
              candidate_error[outcome] = ERR_DISTANCE;
            end else if (copy_past) begin
              candidate_error[outcome] = ERR_RC_END;
            end
            if (candidate_error[outcome] != ERR_NONE || copy_end) begin
              candidate_go[outcome] = GO_FINISH;
            end
          end
        end
        default: begin
          candidate_index[outcome] = '0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q == PHASE_B) begin
      next_index_q <= candidate_index;
      next_go_q <= candidate_go;
      next_error_q <= candidate_error;
      next_emit_q <= candidate_emit;
    end
  end

  // Hold B while C could lack a byte, or could emit into a full command register.
  assign advance = rc_byte_ok
                && (!emit_possible_q || ((!cmd_valid || cmd_ready)
                                         && (kind_q == KIND_LITERAL || outstanding_q != 4'd15)));

  // C: select by the decided bit
  assign go_now = rc_bit ? next_go_q[1] : next_go_q[0];
  assign fault_now = rc_bit ? next_error_q[1] : next_error_q[0];
  assign emit_now = rc_bit ? next_emit_q[1] : next_emit_q[0];
  assign load_decided = deciding && emit_now && fault_now == ERR_NONE && !rc_overrun;
  assign decided_distance = rc_bit ? distance_high : distance_low;
  assign decided_length = (length_tree && rc_bit) ? length_low_q + 9'd1 : length_low_q;

  // issue the context command at chunk start
  assign context_needed = reach_q != '0 && (lc_q != 2'd0 || state_q >= 4'd7);
  assign context_step = phase_q == PHASE_SETUP && !context_done_q && !cmd_valid;
  assign load_context = context_step && context_needed;
  assign setup_done = phase_q == PHASE_SETUP && context_done_q && !clear_busy && rc_ready;

  // A literal after a copy waits for the copy's context reply.
  assign wait_done = phase_q == PHASE_WAIT && context_ready && !after_decide_q;

  // issue the table read
  always_comb begin
    read_valid = 1'b0;
    read_index = first_literal_index;
    case (phase_q)
      PHASE_SETUP: begin
        read_valid = setup_done;
        read_index = match_index(state_q, 4'd0);
      end
      PHASE_C: begin
        read_valid = go_now == GO_NEXT;
        read_index = rc_bit ? next_index_q[1] : next_index_q[0];
      end
      PHASE_DIRECT: begin
        read_valid = rc_byte_ok && count_q == 5'd1;
        read_index = INDEX_ALIGN_FIRST;
      end
      PHASE_WAIT: begin
        read_valid = wait_done;
      end
      default: begin
        read_valid = 1'b0;
      end
    endcase
  end

  // sequence the phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= PHASE_IDLE;
      cmd_valid <= 1'b0;
      cmd_kind <= CMD_LITERAL;
      outstanding_q <= 4'd0;
      context_done_q <= 1'b0;
      after_decide_q <= 1'b0;
      status_q <= ERR_NONE;
      done_valid <= 1'b0;
      done_code <= ERR_NONE;
    end else if (abort) begin
      phase_q <= PHASE_IDLE;
      cmd_valid <= 1'b0;
      outstanding_q <= 4'd0;
      context_done_q <= 1'b0;
      after_decide_q <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      done_valid <= 1'b0;
      after_decide_q <= deciding;

      // command register
      if (cmd_valid && cmd_ready) begin
        cmd_valid <= 1'b0;
      end
      if (load_decided) begin
        cmd_valid <= 1'b1;
        cmd_kind <= kind_q == KIND_LITERAL ? CMD_LITERAL : CMD_COPY;
      end
      if (load_context) begin
        cmd_valid <= 1'b1;
        cmd_kind <= CMD_CONTEXT;
      end

      // Drop the replies owed at a start, because the copy unit clears its
      // queue at the same start and never sends them.
      if (taking_start) begin
        outstanding_q <= 4'd0;
      end else begin
        outstanding_q <= outstanding_q
                       + {3'd0, (load_decided && kind_q != KIND_LITERAL) || load_context}
                       - {3'd0, ctx_valid};
      end

      case (phase_q)
        PHASE_IDLE: begin
          if (start_valid) begin
            phase_q <= PHASE_SETUP;
            context_done_q <= 1'b0;
            status_q <= ERR_NONE;
          end
        end
        PHASE_SETUP: begin
          if (context_step) begin
            context_done_q <= 1'b1;
          end
          if (rc_start_error) begin
            status_q <= ERR_RC_START;
            phase_q <= PHASE_FINISH;
          end else if (rc_overrun) begin
            status_q <= ERR_RC_END;
            phase_q <= PHASE_FINISH;
          end else if (setup_done) begin
            phase_q <= PHASE_A;
          end
        end
        PHASE_A: begin
          phase_q <= PHASE_B;
        end
        PHASE_B: begin
          if (advance) begin
            phase_q <= PHASE_C;
          end
        end
        PHASE_C: begin
          if (rc_overrun) begin
            status_q <= ERR_RC_END;
            phase_q <= PHASE_FINISH;
          end else begin
            status_q <= fault_now;
            case (go_now)
              GO_NEXT: phase_q <= PHASE_A;
              GO_DIRECT: phase_q <= PHASE_DIRECT;
              GO_WAIT: phase_q <= PHASE_WAIT;
              default: phase_q <= PHASE_FINISH;
            endcase
          end
        end
        PHASE_DIRECT: begin
          if (rc_byte_ok) begin
            if (rc_overrun) begin
              status_q <= ERR_RC_END;
              phase_q <= PHASE_FINISH;
            end else if (count_q == 5'd1) begin
              phase_q <= PHASE_A;
            end
          end
        end
        PHASE_WAIT: begin
          if (wait_done) begin
            phase_q <= PHASE_A;
          end
        end
        default: begin
          if (!cmd_valid) begin
            done_valid <= 1'b1;
            done_code <= (status_q == ERR_NONE && !rc_finished) ? ERR_RC_END : status_q;
            phase_q <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // update the symbol state
  always_ff @(posedge clk) begin
    if (taking_start) begin
      pos_q <= '0;
      remaining_q <= start_unpacked;
      lc_q <= start_lc;
      lp_q <= start_lp;
      pb_q <= start_pb;
      reach_q <= start_reach;
      if (start_state_reset) begin
        state_q <= 4'd0;
        rep0_q <= 14'd0;
        rep1_q <= 14'd0;
        rep2_q <= 14'd0;
        rep3_q <= 14'd0;
      end
    end

    // take context bytes
    if (ctx_valid) begin
      prev_q <= ctx_prev[7:5];
      match_byte_q <= ctx_match;
    end
    if (context_step && !context_needed) begin
      prev_q <= 3'd0;
      match_byte_q <= 8'd0;
    end

    // start with a match flag
    if (setup_done) begin
      kind_q <= KIND_MATCH;
    end

    // apply the decided bit
    if (deciding) begin
      case (kind_q)
        KIND_MATCH: begin
          if (!rc_bit) begin
            kind_q <= KIND_LITERAL;
            sym_q <= 8'd1;
            offs_q <= state_q >= 4'd7;
          end else begin
            kind_q <= KIND_REP;
          end
        end
        KIND_LITERAL: begin
          sym_q <= {sym_q[6:0], rc_bit};
          offs_q <= offs_q && rc_bit == match_byte_q[7];
          match_byte_q <= {match_byte_q[6:0], 1'b0};
          if (sym_q[7]) begin
            prev_q <= sym_q[6:4];
            state_q <= literal_state_after;
            pos_q <= position_after_q;
            remaining_q <= remaining_after_q[SIZE_W-1:0];
            kind_q <= KIND_MATCH;
            cmd_byte <= {sym_q[6:0], rc_bit};
            cmd_len <= 9'd1;
          end
        end
        KIND_REP: begin
          if (!rc_bit) begin
            state_q <= state_q < 4'd7 ? 4'd7 : 4'd10;
            rep1_q <= rep0_q;
            rep2_q <= rep1_q;
            rep3_q <= rep2_q;
            coder_q <= 1'b0;
            kind_q <= KIND_CHOICE;
          end else begin
            kind_q <= KIND_REP_G0;
          end
        end
        KIND_REP_G0: begin
          kind_q <= rc_bit ? KIND_REP_G1 : KIND_REP_LONG;
        end
        KIND_REP_LONG: begin
          if (!rc_bit) begin
            state_q <= short_rep_state;
            pos_q <= position_after_q;
            remaining_q <= remaining_after_q[SIZE_W-1:0];
            kind_q <= KIND_MATCH;
            cmd_len <= 9'd1;
            cmd_dist <= {1'b0, rep0_q} + 15'd1;
          end else begin
            state_q <= rep_state;
            coder_q <= 1'b1;
            kind_q <= KIND_CHOICE;
          end
        end
        KIND_REP_G1: begin
          if (!rc_bit) begin
            rep0_q <= rep1_q;
            rep1_q <= rep0_q;
            state_q <= rep_state;
            coder_q <= 1'b1;
            kind_q <= KIND_CHOICE;
          end else begin
            kind_q <= KIND_REP_G2;
          end
        end
        KIND_REP_G2: begin
          if (!rc_bit) begin
            rep0_q <= rep2_q;
          end else begin
            rep0_q <= rep3_q;
            rep3_q <= rep2_q;
          end
          rep1_q <= rep0_q;
          rep2_q <= rep1_q;
          state_q <= rep_state;
          coder_q <= 1'b1;
          kind_q <= KIND_CHOICE;
        end
        KIND_CHOICE: begin
          sym_q <= 8'd1;
          kind_q <= rc_bit ? KIND_CHOICE2 : KIND_LOW;
        end
        KIND_CHOICE2: begin
          sym_q <= 8'd1;
          kind_q <= rc_bit ? KIND_HIGH : KIND_MID;
        end
        KIND_LOW, KIND_MID, KIND_HIGH: begin
          sym_q <= {sym_q[6:0], rc_bit};
          if (length_last) begin
            if (!coder_q) begin
              length_q <= decided_length;
              if (kind_q == KIND_LOW && {sym_q[1:0], rc_bit} < 3'd3) begin
                length_state_q <= {sym_q[0], rc_bit};
              end else begin
                length_state_q <= 2'd3;
              end
              sym_q <= 8'd1;
              kind_q <= KIND_SLOT;
            end else begin
              pos_q <= rc_bit ? position_after_q + 13'd1 : position_after_q;
              remaining_q <= rc_bit ? remaining_after_q[SIZE_W-1:0] - 13'd1 : remaining_after_q[SIZE_W-1:0];
              kind_q <= KIND_MATCH;
              cmd_len <= decided_length;
              cmd_dist <= {1'b0, rep0_q} + 15'd1;
            end
          end
        end
        KIND_SLOT: begin
          sym_q <= {sym_q[6:0], rc_bit};
          if (sym_q[5]) begin
            slot_q <= {sym_q[4:0], rc_bit};
            if (sym_q[4:1] == 4'd0) begin
              rep0_q <= decided_distance;
              pos_q <= position_after_q;
              remaining_q <= remaining_after_q[SIZE_W-1:0];
              kind_q <= KIND_MATCH;
              cmd_len <= length_q;
              cmd_dist <= {1'b0, decided_distance} + 15'd1;
            end else if (sym_q[4:0] < 5'd7) begin
              dist_q <= 14'({1'b1, rc_bit}) << (sym_q[4:0] - 5'd1);
              mask_q <= 5'd1;
              count_q <= sym_q[4:0] - 5'd1;
              sym_q <= 8'd1;
              kind_q <= KIND_SPECIAL;
            end else begin
              dist_q <= {12'd0, 1'b1, rc_bit};
              count_q <= sym_q[4:0] - 5'd5;
              big_q <= sym_q[4:0] >= 5'd14;
              ones_q <= 1'b1;
            end
          end
        end
        KIND_SPECIAL, KIND_ALIGN: begin
          sym_q <= {sym_q[6:0], rc_bit};
          dist_q <= decided_distance;
          mask_q <= {mask_q[3:0], 1'b0};
          count_q <= count_q - 5'd1;
          ones_q <= ones_q && rc_bit;
          if (count_q == 5'd1) begin
            rep0_q <= decided_distance;
            pos_q <= position_after_q;
            remaining_q <= remaining_after_q[SIZE_W-1:0];
            kind_q <= KIND_MATCH;
            cmd_len <= length_q;
            cmd_dist <= {1'b0, decided_distance} + 15'd1;
          end
        end
        default: begin
          kind_q <= KIND_MATCH;
        end
      endcase
    end

    // shift in direct bits, then start the align tree
    if (rc_direct) begin
      ones_q <= ones_q && rc_bit;
      count_q <= count_q - 5'd1;
      if (count_q == 5'd1) begin
        dist_q <= {dist_q[8:0], rc_bit, 4'd0};
        mask_q <= 5'd1;
        count_q <= 5'd4;
        sym_q <= 8'd1;
        kind_q <= KIND_ALIGN;
      end else begin
        dist_q <= {dist_q[12:0], rc_bit};
      end
    end

    // load the context command
    if (load_context) begin
      cmd_len <= 9'd0;
      cmd_dist <= {1'b0, rep0_q} + 15'd1;
    end
  end

  // range decoder
  assign rc_direct = phase_q == PHASE_DIRECT && rc_byte_ok;
  assign rc_stop = abort || phase_q == PHASE_FINISH;

  lzd_range_decoder u_range (
    .clk(clk),
    .rst_n(rst_n),
    .start(taking_start),
    .packed_size(start_packed),
    .stop(rc_stop),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .ready(rc_ready),
    .start_error(rc_start_error),
    .byte_ok(rc_byte_ok),
    .prob(prob),
    .multiply(phase_q == PHASE_B),
    .decide(deciding),
    .direct(rc_direct),
    .bit_value(rc_bit),
    .new_prob(rc_new_prob),
    .overrun(rc_overrun),
    .finished(rc_finished)
  );

  // probability table
  lzd_prob_table u_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear_start(taking_start && start_state_reset),
    .abort(abort),
    .clear_busy(clear_busy),
    .read_valid(read_valid),
    .read_index(read_index),
    .prob(prob),
    .update_valid(deciding),
    .update_prob(rc_new_prob)
  );

  // protocol checks
  // Check only once a reset has reached the decoder. Before that, a random
  // start state can hold any phase, and rst_n itself comes from a register.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      reply_expected: assert (!ctx_valid || outstanding_q != 4'd0);
      start_when_idle: assert (!start_valid || !busy);
    end
  end

endmodule
