// Register bank in the clk domain. It performs each access that the AXI4-Lite slave hands over
// and raises the acknowledge with read data and error. The address is decoded on the edge that
// sees the request and register accesses finish on the next one, while coefficient accesses go
// to the correlator and wait for coef_done.
// Settings and estimates sit on their own gated clocks, loaded by a register write and by a
// commit.

module reg_bank #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [9:0]  reg_word_address,
  input  logic [31:0] reg_write_data,
  input  logic [3:0]  reg_byte_enable,
  output logic        reg_acknowledge,
  output logic [31:0] reg_read_data,
  output logic        reg_error,

  output logic [1:0]  ctrl_serving,
  output logic [4:0]  tap_shift,
  output logic [9:0]  window_start,
  output logic [2:0]  cell_enable,
  output logic [5:0]  cell_bank,
  output logic [8:0]  cell_smooth,
  output logic [8:0]  cell_gain,
  output logic [95:0] cell_threshold,
  output logic [2:0]  cell_restart,
  input  logic [2:0]  restart_taken,
  output logic        irq_level,

  input  logic [4:0]  status,
  input  logic        snapshot_active,
  input  logic [2:0]  snapshot_enable,
  input  logic [5:0]  snapshot_bank,

  input  logic        commit,
  input  logic [95:0] est_offset,
  input  logic [47:0] est_angle1,
  input  logic [47:0] est_residual,
  input  logic [47:0] est_turn,
  input  logic [26:0] est_significant1,
  input  logic [26:0] est_significant2,
  input  logic        frame_error,
  input  logic        contended,

  output logic        coef_request,
  output logic        coef_write,
  output logic [8:0]  coef_address,
  output logic [31:0] coef_write_data,
  output logic [3:0]  coef_byte_enable,
  input  logic        coef_done,
  input  logic [31:0] coef_read_data
);

  localparam logic [31:0] IDENT_VALUE = 32'h504F5254;
  localparam logic [9:0]  WINDOW_START_LIMIT = 10'd736;

  // A withdrawn coefficient request can still be finished by the correlator if it had already
  // taken it. We wait this many cycles before the next request, so that a late coef_done is
  // not taken for the next access.
  localparam int DRAIN_CYCLES = 8;

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    ACKNOWLEDGE,
    COEF_WAIT,
    COEF_DRAIN
  } state_t;

  state_t state;
  logic   request_stale;

  // Address decode
  logic       hit_ident;
  logic       hit_hwcfg;
  logic       hit_ctrl;
  logic       hit_window;
  logic       hit_status;
  logic       hit_irq_status;
  logic       hit_irq_enable;
  logic       hit_burst_count;
  logic       hit_drop_count;
  logic       hit_contended_count;
  logic       hit_cell_block;
  logic [1:0] cell_index;
  logic [2:0] cell_register;
  logic       hit_cell;
  logic       hit_coef;
  logic       hit_any;

  assign hit_ident = reg_word_address == 10'h000;
  assign hit_hwcfg = reg_word_address == 10'h001;
  assign hit_ctrl = reg_word_address == 10'h002;
  assign hit_window = reg_word_address == 10'h003;
  assign hit_status = reg_word_address == 10'h004;
  assign hit_irq_status = reg_word_address == 10'h005;
  assign hit_irq_enable = reg_word_address == 10'h006;
  assign hit_burst_count = reg_word_address == 10'h007;
  assign hit_drop_count = reg_word_address == 10'h008;
  assign hit_contended_count = reg_word_address == 10'h009;

  // Cell c at word 0x40 + 8c, six registers each
  assign cell_index = reg_word_address[4:3];
  assign cell_register = reg_word_address[2:0];
  assign hit_cell_block = reg_word_address[9:5] == 5'b00010;
  assign hit_cell = hit_cell_block && (cell_index != 2'd3) && (cell_register < 3'd6);

  assign hit_coef = reg_word_address[9];

  assign hit_any = hit_ident
                 | hit_hwcfg
                 | hit_ctrl
                 | hit_window
                 | hit_status
                 | hit_irq_status
                 | hit_irq_enable
                 | hit_burst_count
                 | hit_drop_count
                 | hit_contended_count
                 | hit_cell
                 | hit_coef;

  // Registered selects
  // The address is decoded on the edge that sees the request, and the access is made on the next
  // one from these registers, so no decode sits in front of the read mux or the write enables.
  logic [2:0]  cell_select;
  logic [5:0]  register_select;
  logic        read_ident;
  logic        read_hwcfg;
  logic        read_ctrl;
  logic        read_window;
  logic        read_status;
  logic        read_irq_status;
  logic        read_irq_enable;
  logic        read_burst_count;
  logic        read_drop_count;
  logic        read_contended_count;
  logic        read_cell;
  logic        select_coef;
  logic        decode_error;
  logic [31:0] access_data;
  logic [31:0] byte_mask;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      cell_select[c] <= cell_index == c[1:0];
    end
    for (int r = 0; r < 6; r++) begin
      register_select[r] <= cell_register == r[2:0];
    end
    read_ident <= hit_ident && !reg_write;
    read_hwcfg <= hit_hwcfg && !reg_write;
    read_ctrl <= hit_ctrl && !reg_write;
    read_window <= hit_window && !reg_write;
    read_status <= hit_status && !reg_write;
    read_irq_status <= hit_irq_status && !reg_write;
    read_irq_enable <= hit_irq_enable && !reg_write;
    read_burst_count <= hit_burst_count && !reg_write;
    read_drop_count <= hit_drop_count && !reg_write;
    read_contended_count <= hit_contended_count && !reg_write;
    read_cell <= hit_cell && !reg_write;
    select_coef <= hit_coef;
    access_data <= reg_write_data;
    byte_mask <= {{8{reg_byte_enable[3]}}, {8{reg_byte_enable[2]}}, {8{reg_byte_enable[1]}}, {8{reg_byte_enable[0]}}};
  end

  // Byte merge
  logic [31:0] ctrl_value;
  logic [31:0] window_value;
  logic [31:0] irq_enable_value;
  logic [31:0] cell_cfg_value;
  logic [31:0] threshold_value;
  logic [31:0] ctrl_merged;
  logic [31:0] window_merged;
  logic [31:0] irq_enable_merged;
  logic [31:0] cell_cfg_merged;
  logic [31:0] threshold_merged;
  logic [9:0]  live_mask;
  logic [9:0]  live_window;

  logic [1:0] irq_enable;
  logic [1:0] irq_status;

  assign ctrl_value = {19'd0, tap_shift, 6'd0, ctrl_serving};
  assign window_value = {22'd0, window_start};
  assign irq_enable_value = {30'd0, irq_enable};

  always_comb begin
    cell_cfg_value = '0;
    threshold_value = '0;
    for (int c = 0; c < 3; c++) begin
      cell_cfg_value |= {32{cell_select[c]}} & {17'd0, cell_gain[3*c +: 3], 1'b0, cell_smooth[3*c +: 3], 2'd0, cell_bank[2*c +: 2], 3'd0, cell_enable[c]};
      threshold_value |= {32{cell_select[c]}} & cell_threshold[32*c +: 32];
    end
  end

  assign ctrl_merged = (ctrl_value & ~byte_mask) | (access_data & byte_mask);
  assign window_merged = (window_value & ~byte_mask) | (access_data & byte_mask);
  assign irq_enable_merged = (irq_enable_value & ~byte_mask) | (access_data & byte_mask);
  assign cell_cfg_merged = (cell_cfg_value & ~byte_mask) | (access_data & byte_mask);
  assign threshold_merged = (threshold_value & ~byte_mask) | (access_data & byte_mask);

  // Access rules
  logic       access_now;
  logic       write_now;
  logic       window_rejected;
  logic [1:0] request_bank;
  logic [1:0] pending_bank;
  logic       request_bank_busy;
  logic       pending_bank_busy;
  logic       coef_rejected;
  logic       access_error;

  assign access_now = (state == IDLE) && reg_request && !request_stale;
  assign write_now = access_now && reg_write;

  // The range check runs on the live ports in the decode cycle, where WINDOW cannot change
  assign live_mask = {{2{reg_byte_enable[1]}}, {8{reg_byte_enable[0]}}};
  assign live_window = (window_start & ~live_mask) | (reg_write_data[9:0] & live_mask);
  assign window_rejected = hit_window && reg_write && (live_window > WINDOW_START_LIMIT);

  always_ff @(posedge clk) begin
    decode_error <= !hit_any || window_rejected;
  end

  assign request_bank = reg_word_address[8:7];
  assign pending_bank = coef_address[8:7];

  always_comb begin
    request_bank_busy = 1'b0;
    pending_bank_busy = 1'b0;
    for (int c = 0; c < 3; c++) begin
      if (snapshot_active && snapshot_enable[c] && (snapshot_bank[2*c +: 2] == request_bank)) begin
        request_bank_busy = 1'b1;
      end
      if (snapshot_active && snapshot_enable[c] && (snapshot_bank[2*c +: 2] == pending_bank)) begin
        pending_bank_busy = 1'b1;
      end
    end
  end

  assign coef_rejected = select_coef && reg_write && request_bank_busy;
  assign access_error = decode_error || coef_rejected;

  // Write strobes
  // Each strobe is registered in the decode cycle and qualified by the request in the access
  // cycle, so that an access withdrawn by a slave reset writes nothing.
  logic       write_ctrl_held;
  logic       write_window_held;
  logic       write_irq_status_held;
  logic       write_irq_enable_held;
  logic [2:0] write_cell_cfg_held;
  logic [2:0] write_threshold_held;
  logic       settings_load_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ctrl_held <= 1'b0;
      write_window_held <= 1'b0;
      write_irq_status_held <= 1'b0;
      write_irq_enable_held <= 1'b0;
      write_cell_cfg_held <= '0;
      write_threshold_held <= '0;
      settings_load_held <= 1'b0;
    end else begin
      write_ctrl_held <= write_now && hit_ctrl;
      write_window_held <= write_now && hit_window && !window_rejected;
      write_irq_status_held <= write_now && hit_irq_status && reg_byte_enable[0];
      write_irq_enable_held <= write_now && hit_irq_enable;
      for (int c = 0; c < 3; c++) begin
        write_cell_cfg_held[c] <= write_now && hit_cell && (cell_index == c[1:0]) && (cell_register == 3'd0);
        write_threshold_held[c] <= write_now && hit_cell && (cell_index == c[1:0]) && (cell_register == 3'd1);
      end
      settings_load_held <= write_now && (hit_ctrl || (hit_window && !window_rejected) || hit_irq_enable ||
                                          (hit_cell && cell_register < 3'd2));
    end
  end

  logic       write_ctrl;
  logic       write_window;
  logic       write_irq_status;
  logic       write_irq_enable;
  logic [2:0] write_cell_cfg;
  logic [2:0] write_threshold;
  logic       settings_load;

  assign write_ctrl = write_ctrl_held && reg_request;
  assign write_window = write_window_held && reg_request;
  assign write_irq_status = write_irq_status_held && reg_request;
  assign write_irq_enable = write_irq_enable_held && reg_request;
  assign write_cell_cfg = write_cell_cfg_held & {3{reg_request}};
  assign write_threshold = write_threshold_held & {3{reg_request}};
  assign settings_load = settings_load_held && reg_request;

  // Settings
  logic settings_clk;
  logic settings_gate_open;

  // Both gates stay open during reset. A gated flop sees its reset only at a clock edge in a
  // two-state simulation that starts with the reset already low.
  assign settings_gate_open = settings_load | !rst_n;

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_gate_open),
    .test_enable (test_mode),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_serving <= 2'd0;
      tap_shift <= 5'd15;
      window_start <= 10'd368;
      irq_enable <= 2'd0;
      cell_enable <= 3'b000;
      cell_bank <= {2'd2, 2'd1, 2'd0};
      cell_smooth <= '0;
      cell_gain <= {3'd2, 3'd2, 3'd2};
      cell_threshold <= '0;
    end else begin
      if (write_ctrl) begin
        ctrl_serving <= ctrl_merged[1:0];
        tap_shift <= ctrl_merged[12:8];
      end
      if (write_window) begin
        window_start <= window_merged[9:0];
      end
      if (write_irq_enable) begin
        irq_enable <= irq_enable_merged[1:0];
      end
      for (int c = 0; c < 3; c++) begin
        if (write_cell_cfg[c]) begin
          cell_enable[c] <= cell_cfg_merged[0];
          cell_bank[2*c +: 2] <= cell_cfg_merged[5:4];
          cell_smooth[3*c +: 3] <= cell_cfg_merged[10:8];
          cell_gain[3*c +: 3] <= cell_cfg_merged[14:12];
        end
        if (write_threshold[c]) begin
          cell_threshold[32*c +: 32] <= threshold_merged;
        end
      end
    end
  end

  // Restart flags
  logic [2:0] restart_set;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      restart_set[c] = write_cell_cfg[c] && ((!cell_enable[c] && cell_cfg_merged[0]) || (cell_bank[2*c +: 2] != cell_cfg_merged[5:4]));
    end
  end

  // A write in the snapshot cycle belongs to the next burst, so setting wins over taking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_restart <= 3'b111;
    end else begin
      cell_restart <= (cell_restart & ~restart_taken) | restart_set;
    end
  end

  // Estimates and burst count
  logic        estimate_clk;
  logic [95:0] offset;
  logic [47:0] angle1;
  logic [47:0] residual;
  logic [47:0] turn;
  logic [26:0] significant1;
  logic [26:0] significant2;
  logic [31:0] burst_count;
  logic        estimate_gate_open;

  assign estimate_gate_open = commit | !rst_n;

  clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (estimate_gate_open),
    .test_enable (test_mode),
    .gated_clk   (estimate_clk)
  );

  // No load enable, because this clock ticks only for a commit, a reset or test mode
  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
      angle1 <= '0;
      residual <= '0;
      turn <= '0;
      significant1 <= '0;
      significant2 <= '0;
      burst_count <= '0;
    end else begin
      offset <= est_offset;
      angle1 <= est_angle1;
      residual <= est_residual;
      turn <= est_turn;
      significant1 <= est_significant1;
      significant2 <= est_significant2;
      burst_count <= burst_count + 32'd1;
    end
  end

  // Interrupt status and counters
  logic [15:0] drop_count;
  logic [15:0] contended_count;
  logic [1:0]  irq_clear;

  assign irq_clear = write_irq_status ? access_data[1:0] : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 2'b00;
      drop_count <= '0;
      contended_count <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {frame_error, commit};
      if (frame_error && (drop_count != 16'hFFFF)) begin
        drop_count <= drop_count + 16'd1;
      end
      if (contended && (contended_count != 16'hFFFF)) begin
        contended_count <= contended_count + 16'd1;
      end
    end
  end

  assign irq_level = |(irq_status & irq_enable);

  // Read data
  // Every select is low for a write or an error, so the mux gives zero then.
  logic [3:0]  lanes_field;
  logic [31:0] cell_offset;
  logic [31:0] cell_angles;
  logic [31:0] cell_turn;
  logic [31:0] cell_significant;
  logic [31:0] cell_read_value;
  logic [31:0] register_read_value;

  assign lanes_field = 4'(LANES);

  always_comb begin
    cell_offset = '0;
    cell_angles = '0;
    cell_turn = '0;
    cell_significant = '0;
    for (int c = 0; c < 3; c++) begin
      cell_offset |= {32{cell_select[c]}} & offset[32*c +: 32];
      cell_angles |= {32{cell_select[c]}} & {residual[16*c +: 16], angle1[16*c +: 16]};
      cell_turn |= {32{cell_select[c]}} & {16'd0, turn[16*c +: 16]};
      cell_significant |= {32{cell_select[c]}} & {7'd0, significant2[9*c +: 9], 7'd0, significant1[9*c +: 9]};
    end
  end

  assign cell_read_value = ({32{register_select[0]}} & cell_cfg_value)
                         | ({32{register_select[1]}} & threshold_value)
                         | ({32{register_select[2]}} & cell_offset)
                         | ({32{register_select[3]}} & cell_angles)
                         | ({32{register_select[4]}} & cell_turn)
                         | ({32{register_select[5]}} & cell_significant);

  assign register_read_value = ({32{read_ident}} & IDENT_VALUE)
                             | ({32{read_hwcfg}} & {24'd0, 4'd3, lanes_field})
                             | ({32{read_ctrl}} & ctrl_value)
                             | ({32{read_window}} & window_value)
                             | ({32{read_status}} & {27'd0, status})
                             | ({32{read_irq_status}} & {30'd0, irq_status})
                             | ({32{read_irq_enable}} & irq_enable_value)
                             | ({32{read_burst_count}} & burst_count)
                             | ({32{read_drop_count}} & {16'd0, drop_count})
                             | ({32{read_contended_count}} & {16'd0, contended_count})
                             | ({32{read_cell}} & cell_read_value);

  // Access sequence
  logic [3:0] drain_count;
  logic       drain_answer;
  logic       drain_done_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request_stale <= 1'b1;
      reg_acknowledge <= 1'b0;
      reg_read_data <= '0;
      reg_error <= 1'b0;
      coef_request <= 1'b0;
      coef_write <= 1'b0;
      coef_address <= '0;
      coef_write_data <= '0;
      coef_byte_enable <= '0;
      drain_count <= '0;
      drain_answer <= 1'b0;
      drain_done_seen <= 1'b0;
    end else begin
      if (!reg_request) begin
        request_stale <= 1'b0;
      end

      case (state)
        IDLE: begin
          // A request still high when we leave reset was raised before it, and the slave
          // missed a short reset. Answer it SLVERR with no effect.
          if (reg_request && request_stale) begin
            reg_acknowledge <= 1'b1;
            reg_read_data <= '0;
            reg_error <= 1'b1;
            state <= ACKNOWLEDGE;
          end else if (access_now) begin
            state <= ACCESS;
          end
        end

        // A request that fell since the decode cycle is dropped without effect
        ACCESS: begin
          if (!reg_request) begin
            state <= IDLE;
          end else if (select_coef && !coef_rejected) begin
            coef_request <= 1'b1;
            coef_write <= reg_write;
            coef_address <= reg_word_address[8:0];
            coef_write_data <= reg_write_data;
            coef_byte_enable <= reg_byte_enable;
            state <= COEF_WAIT;
          end else begin
            reg_acknowledge <= 1'b1;
            reg_read_data <= register_read_value;
            reg_error <= access_error;
            state <= ACKNOWLEDGE;
          end
        end

        ACKNOWLEDGE: begin
          if (!reg_request) begin
            reg_acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        COEF_WAIT: begin
          if (coef_done) begin
            coef_request <= 1'b0;
            if (reg_request) begin
              reg_acknowledge <= 1'b1;
              reg_read_data <= coef_write ? 32'd0 : coef_read_data;
              reg_error <= 1'b0;
              state <= ACKNOWLEDGE;
            end else begin
              state <= IDLE;
            end
          end else if (!reg_request || (coef_write && pending_bank_busy)) begin
            // Withdrawn by a slave reset, or its bank was taken by a new burst
            coef_request <= 1'b0;
            drain_count <= 4'(DRAIN_CYCLES - 1);
            drain_answer <= reg_request;
            drain_done_seen <= 1'b0;
            state <= COEF_DRAIN;
          end
        end

        // The write is answered OKAY only if the correlator finished it after all
        COEF_DRAIN: begin
          if (coef_done) begin
            drain_done_seen <= 1'b1;
          end
          if (!reg_request) begin
            drain_answer <= 1'b0;
          end
          if (drain_count != 4'd0) begin
            drain_count <= drain_count - 4'd1;
          end else if (drain_answer && reg_request) begin
            reg_acknowledge <= 1'b1;
            reg_read_data <= '0;
            reg_error <= !(drain_done_seen || coef_done);
            state <= ACKNOWLEDGE;
          end else begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
