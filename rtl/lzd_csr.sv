// Control and status registers

module lzd_csr
  import lzd_pkg::*;
(
  // core domain
  input  logic clk,
  input  logic rst_n,
  input  logic core_in_reset,
  input  logic bytes_in_valid,
  input  logic [4:0] bytes_in_count,
  input  logic bytes_out_valid,
  input  logic [4:0] bytes_out_count,
  input  logic stream_done,
  input  logic stream_error,
  input  logic error_valid,
  input  logic [3:0] error_source,
  input  logic [3:0] error_code,
  input  logic busy,
  input  logic [LANES-1:0] lane_busy,
  output logic enable,

  // control domain
  input  logic ctl_clk,
  input  logic ctl_rst_n,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  // Address bits 1:0 and the data bits of no field are ignored, as the interface says.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] s_axil_awaddr,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  output logic [1:0] s_axil_bresp,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Reads wait this many control cycles after a write, until the core's
  // registers and their copies show the write's effect.
  localparam logic [1:0] WRITE_SETTLE = 2'd2;

  // ===========================================================================
  // control domain

  // address and data holding registers
  logic aw_held_q;
  logic [2:0] aw_index_q;
  logic aw_outside_q;
  logic w_held_q;
  logic w_enable_q;
  logic w_clear_q;
  logic w_valid_bit_q;
  logic w_low_strobe_q;
  logic w_high_strobe_q;
  logic ar_held_q;
  logic [2:0] ar_index_q;
  logic ar_outside_q;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic write_fire;
  logic read_fire;

  typedef enum logic [1:0] {
    W_IDLE,
    W_SETTLE,
    W_RESPOND
  } write_state_t;

  write_state_t write_state_q;
  logic [1:0] settle_q;
  logic b_valid_q;
  logic r_valid_q;

  assign aw_take = s_axil_awvalid && s_axil_awready;
  assign w_take = s_axil_wvalid && s_axil_wready;
  assign ar_take = s_axil_arvalid && s_axil_arready;

  // A write that is complete is taken ahead of a read held with it.
  assign write_fire = write_state_q == W_IDLE && aw_held_q && w_held_q;
  assign read_fire = ar_held_q && !write_fire && write_state_q != W_SETTLE && (!r_valid_q || s_axil_rready);

  logic aw_ready_q;
  logic w_ready_q;
  logic ar_ready_q;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      ar_held_q <= 1'b0;
      aw_ready_q <= 1'b1;
      w_ready_q <= 1'b1;
      ar_ready_q <= 1'b1;
    end else begin
      aw_held_q <= (aw_held_q || aw_take) && !write_fire;
      w_held_q <= (w_held_q || w_take) && !write_fire;
      ar_held_q <= (ar_held_q || ar_take) && !read_fire;
      aw_ready_q <= !((aw_held_q || aw_take) && !write_fire);
      w_ready_q <= !((w_held_q || w_take) && !write_fire);
      ar_ready_q <= !((ar_held_q || ar_take) && !read_fire);
    end
  end

  // Gate the readies and responses with the synchronized reset, so that they
  // follow it in its own cycle rather than one cycle later.

  assign s_axil_awready = aw_ready_q && ctl_rst_n;
  assign s_axil_wready = w_ready_q && ctl_rst_n;
  assign s_axil_arready = ar_ready_q && ctl_rst_n;
  assign s_axil_bvalid = b_valid_q && ctl_rst_n;
  assign s_axil_rvalid = r_valid_q && ctl_rst_n;

  always_ff @(posedge ctl_clk) begin
    if (aw_take) begin
      aw_index_q <= s_axil_awaddr[4:2];
      aw_outside_q <= s_axil_awaddr[7:5] != 3'd0;
    end
    if (w_take) begin
      w_enable_q <= s_axil_wdata[0];
      w_clear_q <= s_axil_wdata[1];
      w_valid_bit_q <= s_axil_wdata[31];
      w_low_strobe_q <= s_axil_wstrb[0];
      w_high_strobe_q <= s_axil_wstrb[3];
    end
    if (ar_take) begin
      ar_index_q <= s_axil_araddr[4:2];
      ar_outside_q <= s_axil_araddr[7:5] != 3'd0;
    end
  end

  // CONTROL and the write pulses into the core
  logic enable_q;
  logic clear_counters_pulse;
  logic clear_error_pulse;
  logic write_control;
  logic write_error;

  assign write_control = !aw_outside_q && aw_index_q == REG_CONTROL[4:2];
  assign write_error = !aw_outside_q && aw_index_q == REG_ERROR[4:2];

  // Each pulse lasts one control cycle, so that the core sees exactly one rising edge.
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      enable_q <= 1'b1;
      clear_counters_pulse <= 1'b0;
      clear_error_pulse <= 1'b0;
      write_state_q <= W_IDLE;
      settle_q <= '0;
      b_valid_q <= 1'b0;
    end else begin
      clear_counters_pulse <= 1'b0;
      clear_error_pulse <= 1'b0;
      unique case (write_state_q)
        W_IDLE: begin
          if (write_fire) begin
            if (write_control && w_low_strobe_q) begin
              enable_q <= w_enable_q;
              clear_counters_pulse <= w_clear_q;
            end
            if (write_error && w_high_strobe_q) begin
              clear_error_pulse <= w_valid_bit_q;
            end
            settle_q <= WRITE_SETTLE;
            write_state_q <= W_SETTLE;
          end
        end
        W_SETTLE: begin
          settle_q <= settle_q - 2'd1;
          if (settle_q == 2'd1) begin
            b_valid_q <= 1'b1;
            write_state_q <= W_RESPOND;
          end
        end
        W_RESPOND: begin
          if (s_axil_bready) begin
            b_valid_q <= 1'b0;
            write_state_q <= W_IDLE;
          end
        end
        default: write_state_q <= W_IDLE;
      endcase
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      s_axil_bresp <= RESP_OKAY;
    end else if (write_fire) begin
      s_axil_bresp <= aw_outside_q ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // ===========================================================================
  // core domain

  logic [31:0] streams_q;
  logic [31:0] errors_q;
  logic [31:0] bytes_in_q;
  logic [31:0] bytes_out_q;
  logic error_valid_q;
  logic [3:0] error_source_q;
  logic [3:0] error_code_q;

  // Copy ENABLE into the core in every cycle, also in a core reset, so that
  // the parser never starts a packet on a value older than CONTROL.
  always_ff @(posedge clk) begin
    enable <= enable_q;
  end

  // detect the rising edge of each pulse from the control domain
  logic clear_counters_seen_q;
  logic clear_counters_last_q;
  logic clear_error_seen_q;
  logic clear_error_last_q;
  logic clear_counters;
  logic clear_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_counters_seen_q <= 1'b0;
      clear_counters_last_q <= 1'b0;
      clear_error_seen_q <= 1'b0;
      clear_error_last_q <= 1'b0;
    end else begin
      clear_counters_seen_q <= clear_counters_pulse;
      clear_counters_last_q <= clear_counters_seen_q;
      clear_error_seen_q <= clear_error_pulse;
      clear_error_last_q <= clear_error_seen_q;
    end
  end

  assign clear_counters = clear_counters_seen_q && !clear_counters_last_q;
  assign clear_error = clear_error_seen_q && !clear_error_last_q;

  // counters, cleared without the event of the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n || clear_counters) begin
      streams_q <= '0;
      errors_q <= '0;
      bytes_in_q <= '0;
      bytes_out_q <= '0;
    end else begin
      streams_q <= streams_q + {31'd0, stream_done};
      errors_q <= errors_q + {31'd0, stream_error};
      if (bytes_in_valid) begin
        bytes_in_q <= bytes_in_q + {27'd0, bytes_in_count};
      end
      if (bytes_out_valid) begin
        bytes_out_q <= bytes_out_q + {27'd0, bytes_out_count};
      end
    end
  end

  // ERROR clears on a write to ERROR.VALID and on a CONTROL.CLEAR
  logic clear_error_any;
  assign clear_error_any = clear_error || clear_counters;

  // first error since the last clear, and a new error wins over a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid_q <= 1'b0;
      error_source_q <= '0;
      error_code_q <= '0;
    end else if (error_valid && (!error_valid_q || clear_error_any)) begin
      error_valid_q <= 1'b1;
      error_source_q <= error_source;
      error_code_q <= error_code;
    end else if (clear_error_any) begin
      error_valid_q <= 1'b0;
      error_source_q <= '0;
      error_code_q <= '0;
    end
  end

  // Copy every value that the control domain reads on the clk edges between
  // control edges, so that each copy holds for two cycles. The phase is taken
  // from a register of the control domain, because a phase counted from the
  // core reset's release can fall either way and then reads a value five
  // cycles old.
  logic control_phase_q;
  logic control_phase_seen_q;
  logic copy_now;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      control_phase_q <= 1'b0;
    end else begin
      control_phase_q <= !control_phase_q;
    end
  end

  always_ff @(posedge clk) begin
    control_phase_seen_q <= control_phase_q;
  end

  assign copy_now = control_phase_q != control_phase_seen_q;

  logic [31:0] streams_copy_q;
  logic [31:0] errors_copy_q;
  logic [31:0] bytes_in_copy_q;
  logic [31:0] bytes_out_copy_q;
  logic [8:0] error_copy_q;
  logic busy_copy_q;
  logic [LANES-1:0] lane_busy_copy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streams_copy_q <= '0;
      errors_copy_q <= '0;
      bytes_in_copy_q <= '0;
      bytes_out_copy_q <= '0;
      error_copy_q <= '0;
      busy_copy_q <= 1'b0;
      lane_busy_copy_q <= '0;
    end else begin
      if (copy_now) begin
        streams_copy_q <= streams_q;
        errors_copy_q <= errors_q;
        bytes_in_copy_q <= bytes_in_q;
        bytes_out_copy_q <= bytes_out_q;
        error_copy_q <= {error_valid_q, error_source_q, error_code_q};
        busy_copy_q <= busy;
        lane_busy_copy_q <= lane_busy;
      end
    end
  end

  // ===========================================================================
  // read data, in the control domain

  logic [31:0] read_value;
  logic read_known;

  always_comb begin
    read_value = '0;
    read_known = !ar_outside_q;
    unique case (ar_index_q)
      REG_ID[4:2]: read_value = ID_VALUE;
      REG_CONTROL[4:2]: read_value = {31'd0, enable_q};
      REG_STATUS[4:2]: begin
        read_value[0] = busy_copy_q && !core_in_reset;
        read_value[1] = core_in_reset;
        read_value[8 +: LANES] = core_in_reset ? '0 : lane_busy_copy_q;
      end
      REG_ERROR[4:2]: begin
        if (!core_in_reset) begin
          read_value = {error_copy_q[8], 19'd0, error_copy_q[7:4], 4'd0, error_copy_q[3:0]};
        end
      end
      REG_STREAMS[4:2]: read_value = core_in_reset ? '0 : streams_copy_q;
      REG_ERRORS[4:2]: read_value = core_in_reset ? '0 : errors_copy_q;
      REG_BYTES_IN[4:2]: read_value = core_in_reset ? '0 : bytes_in_copy_q;
      default: read_value = core_in_reset ? '0 : bytes_out_copy_q;
    endcase
    if (!read_known) begin
      read_value = '0;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      r_valid_q <= 1'b0;
      s_axil_rresp <= RESP_OKAY;
    end else if (read_fire) begin
      r_valid_q <= 1'b1;
      s_axil_rresp <= read_known ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axil_rready) begin
      r_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (read_fire) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
