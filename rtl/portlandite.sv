// Portlandite-CE midamble channel and frequency-offset estimator, top level
module portlandite #(
    parameter int LANES = 3
) (
    input  logic        clk,
    input  logic        axil_clk,
    input  logic        rst_n,
    input  logic        axil_rst_n,

    input  logic        smp_valid,
    output logic        smp_ready,
    input  logic [47:0] smp_data,
    input  logic        smp_last,

    output logic        drt_valid,
    input  logic        drt_ready,
    output logic [47:0] drt_data,
    output logic        drt_last,
    output logic [1:0]  drt_tag,

    input  logic        treq_valid,
    output logic        treq_ready,
    input  logic [1:0]  treq_cell,
    input  logic        treq_antenna,
    input  logic [4:0]  treq_group,
    input  logic [2:0]  treq_segment,

    output logic        tap_valid,
    input  logic        tap_ready,
    output logic [31:0] tap_data,
    output logic        tap_last,
    output logic [1:0]  tap_tag,

    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    output logic [1:0]  s_axil_bresp,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    input  logic [11:0] s_axil_araddr,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        irq,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Resets
    logic core_rst_n;
    logic axil_domain_rst_n;
    logic core_reset_active;

    reset_sync u_reset_core (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_rst_n)
    );

    reset_sync u_reset_axil (
        .clk         (axil_clk),
        .reset_in_n  (axil_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (axil_domain_rst_n)
    );

    assign core_reset_active = ~core_rst_n;

    // Scan chains are stitched by the flow, so scan_in is unread here
    assign scan_out = 8'd0;

    // Register access
    logic        reg_request;
    logic        reg_write;
    logic [9:0]  reg_word_address;
    logic [31:0] reg_write_data;
    logic [3:0]  reg_byte_enable;
    logic        reg_acknowledge;
    logic [31:0] reg_read_data;
    logic        reg_error;
    logic        irq_level;

    axil_slave u_axil_slave (
        .clk               (axil_clk),
        .rst_n             (axil_domain_rst_n),
        .s_axil_awvalid    (s_axil_awvalid),
        .s_axil_awready    (s_axil_awready),
        .s_axil_awaddr     (s_axil_awaddr),
        .s_axil_wvalid     (s_axil_wvalid),
        .s_axil_wready     (s_axil_wready),
        .s_axil_wdata      (s_axil_wdata),
        .s_axil_wstrb      (s_axil_wstrb),
        .s_axil_bvalid     (s_axil_bvalid),
        .s_axil_bready     (s_axil_bready),
        .s_axil_bresp      (s_axil_bresp),
        .s_axil_arvalid    (s_axil_arvalid),
        .s_axil_arready    (s_axil_arready),
        .s_axil_araddr     (s_axil_araddr),
        .s_axil_rvalid     (s_axil_rvalid),
        .s_axil_rready     (s_axil_rready),
        .s_axil_rdata      (s_axil_rdata),
        .s_axil_rresp      (s_axil_rresp),
        .irq               (irq),
        .core_reset_active (core_reset_active),
        .irq_level         (irq_level),
        .reg_request       (reg_request),
        .reg_write         (reg_write),
        .reg_word_address  (reg_word_address),
        .reg_write_data    (reg_write_data),
        .reg_byte_enable   (reg_byte_enable),
        .reg_acknowledge   (reg_acknowledge),
        .reg_read_data     (reg_read_data),
        .reg_error         (reg_error)
    );

    // Settings and estimates
    logic [1:0]  ctrl_serving;
    logic [4:0]  tap_shift;
    logic [9:0]  window_start;
    logic [2:0]  cell_enable;
    logic [5:0]  cell_bank;
    logic [8:0]  cell_smooth;
    logic [8:0]  cell_gain;
    logic [95:0] cell_threshold;
    logic [2:0]  cell_restart;
    logic [2:0]  restart_taken;
    logic [4:0]  status;
    logic        snapshot_active;
    logic [2:0]  snapshot_enable;
    logic [5:0]  snapshot_bank;
    logic [9:0]  snapshot_window_start;
    logic [4:0]  snapshot_tap_shift;
    logic [8:0]  snapshot_gain;
    logic [95:0] snapshot_threshold;
    logic        commit;
    logic [2:0]  commit_valid;
    logic [8:0]  commit_smooth;
    logic [1:0]  commit_tag;
    logic [95:0] estimate_offset;
    logic [47:0] estimate_angle1;
    logic [47:0] estimate_residual;
    logic [47:0] estimate_turn;
    logic [26:0] estimate_significant1;
    logic [26:0] estimate_significant2;
    logic        frame_error;
    logic        contended;

    logic        coef_request;
    logic        coef_write;
    logic [8:0]  coef_address;
    logic [31:0] coef_write_data;
    logic [3:0]  coef_byte_enable;
    logic        coef_done;
    logic [31:0] coef_read_data;

    reg_bank #(
        .LANES (LANES)
    ) u_reg_bank (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .reg_request      (reg_request),
        .reg_write        (reg_write),
        .reg_word_address (reg_word_address),
        .reg_write_data   (reg_write_data),
        .reg_byte_enable  (reg_byte_enable),
        .reg_acknowledge  (reg_acknowledge),
        .reg_read_data    (reg_read_data),
        .reg_error        (reg_error),
        .ctrl_serving     (ctrl_serving),
        .tap_shift        (tap_shift),
        .window_start     (window_start),
        .cell_enable      (cell_enable),
        .cell_bank        (cell_bank),
        .cell_smooth      (cell_smooth),
        .cell_gain        (cell_gain),
        .cell_threshold   (cell_threshold),
        .cell_restart     (cell_restart),
        .restart_taken    (restart_taken),
        .irq_level        (irq_level),
        .status           (status),
        .snapshot_active  (snapshot_active),
        .snapshot_enable  (snapshot_enable),
        .snapshot_bank    (snapshot_bank),
        .commit           (commit),
        .est_offset       (estimate_offset),
        .est_angle1       (estimate_angle1),
        .est_residual     (estimate_residual),
        .est_turn         (estimate_turn),
        .est_significant1 (estimate_significant1),
        .est_significant2 (estimate_significant2),
        .frame_error      (frame_error),
        .contended        (contended),
        .coef_request     (coef_request),
        .coef_write       (coef_write),
        .coef_address     (coef_address),
        .coef_write_data  (coef_write_data),
        .coef_byte_enable (coef_byte_enable),
        .coef_done        (coef_done),
        .coef_read_data   (coef_read_data)
    );

    // Sample input and burst buffers
    logic        fill_available;
    logic        fill_write;
    logic [8:0]  fill_address;
    logic [63:0] fill_data_ant0;
    logic [63:0] fill_data_ant1;
    logic        fill_complete;
    logic        fill_abort;

    logic        process_ready;
    logic        process_start;
    logic        proc_enable_ant0;
    logic        proc_enable_ant1;
    logic        proc_write;
    logic [8:0]  proc_address;
    logic [63:0] proc_write_data_ant0;
    logic [63:0] proc_write_data_ant1;
    logic [63:0] proc_read_data_ant0;
    logic [63:0] proc_read_data_ant1;

    logic        drain_active;
    logic        drain_pending;
    logic        drain_read;
    logic [8:0]  drain_address;
    logic [63:0] drain_data_ant0;
    logic [63:0] drain_data_ant1;
    logic        drain_done;
    logic        drain_busy;

    sample_in u_sample_in (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .smp_valid      (smp_valid),
        .smp_ready      (smp_ready),
        .smp_data       (smp_data),
        .smp_last       (smp_last),
        .fill_available (fill_available),
        .buffer_freed   (drain_done),
        .fill_write     (fill_write),
        .fill_address   (fill_address),
        .fill_data_ant0 (fill_data_ant0),
        .fill_data_ant1 (fill_data_ant1),
        .fill_complete  (fill_complete),
        .fill_abort     (fill_abort),
        .frame_error    (frame_error)
    );

    burst_buffers u_burst_buffers (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .fill_available       (fill_available),
        .fill_write           (fill_write),
        .fill_address         (fill_address),
        .fill_data_ant0       (fill_data_ant0),
        .fill_data_ant1       (fill_data_ant1),
        .fill_complete        (fill_complete),
        .fill_abort           (fill_abort),
        .process_ready        (process_ready),
        .process_start        (process_start),
        .proc_enable_ant0     (proc_enable_ant0),
        .proc_enable_ant1     (proc_enable_ant1),
        .proc_write           (proc_write),
        .proc_address         (proc_address),
        .proc_write_data_ant0 (proc_write_data_ant0),
        .proc_write_data_ant1 (proc_write_data_ant1),
        .proc_read_data_ant0  (proc_read_data_ant0),
        .proc_read_data_ant1  (proc_read_data_ant1),
        .process_commit       (commit),
        .drain_active         (drain_active),
        .drain_pending        (drain_pending),
        .drain_read           (drain_read),
        .drain_address        (drain_address),
        .drain_data_ant0      (drain_data_ant0),
        .drain_data_ant1      (drain_data_ant1),
        .drain_done           (drain_done)
    );

    // Burst schedule
    logic        pass_start;
    logic        pass_two;
    logic        pass_done;
    logic        derot_start;
    logic [31:0] derot_offset;
    logic        derot_done;
    logic [2:0]  track_restart_set;
    logic [2:0]  turn_enable;
    logic        freq_done;
    logic [5:0]  pass_two_mode;
    logic        history_idle;
    logic        turn_fill_start;
    logic        turn_fill_done;
    logic        next_fill_start;
    logic [95:0] next_ramp;
    logic [9:0]  next_window_centre;
    logic        next_fill_done;

    sequencer u_sequencer (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .ctrl_serving          (ctrl_serving),
        .tap_shift             (tap_shift),
        .window_start          (window_start),
        .cell_enable           (cell_enable),
        .cell_bank             (cell_bank),
        .cell_smooth           (cell_smooth),
        .cell_gain             (cell_gain),
        .cell_threshold        (cell_threshold),
        .cell_restart          (cell_restart),
        .restart_taken         (restart_taken),
        .snapshot_active       (snapshot_active),
        .snapshot_enable       (snapshot_enable),
        .snapshot_bank         (snapshot_bank),
        .snapshot_window_start (snapshot_window_start),
        .snapshot_tap_shift    (snapshot_tap_shift),
        .snapshot_gain         (snapshot_gain),
        .snapshot_threshold    (snapshot_threshold),
        .buffer_draining       (drain_pending),
        .output_draining       (drain_busy),
        .status                (status),
        .process_ready         (process_ready),
        .process_start         (process_start),
        .pass_start            (pass_start),
        .pass_two              (pass_two),
        .pass_done             (pass_done),
        .derot_start           (derot_start),
        .derot_offset          (derot_offset),
        .derot_done            (derot_done),
        .track_restart_set     (track_restart_set),
        .turn_enable           (turn_enable),
        .offset                (estimate_offset),
        .freq_done             (freq_done),
        .pass_two_mode         (pass_two_mode),
        .history_idle          (history_idle),
        .turn_fill_start       (turn_fill_start),
        .turn_fill_done        (turn_fill_done),
        .next_fill_start       (next_fill_start),
        .next_ramp             (next_ramp),
        .next_window_centre    (next_window_centre),
        .next_fill_done        (next_fill_done),
        .commit                (commit),
        .commit_valid          (commit_valid),
        .commit_smooth         (commit_smooth),
        .commit_tag            (commit_tag)
    );

    // Correlator and its tap records
    logic        record_valid;
    logic        record_ready;
    logic [1:0]  record_cell;
    logic        record_antenna;
    logic [6:0]  record_index;
    logic        record_cell_last;
    logic [31:0] record_half1;
    logic [31:0] record_half2;
    logic [31:0] record_value;

    correlator #(
        .LANES (LANES)
    ) u_correlator (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .test_mode            (test_mode),
        .scan_en              (scan_en),
        .pass_start           (pass_start),
        .pass_two             (pass_two),
        .cell_enable          (snapshot_enable),
        .cell_bank            (snapshot_bank),
        .window_start         (snapshot_window_start),
        .tap_shift            (snapshot_tap_shift),
        .pass_done            (pass_done),
        .derot_start          (derot_start),
        .derot_offset         (derot_offset),
        .derot_done           (derot_done),
        .proc_enable_ant0     (proc_enable_ant0),
        .proc_enable_ant1     (proc_enable_ant1),
        .proc_write           (proc_write),
        .proc_address         (proc_address),
        .proc_write_data_ant0 (proc_write_data_ant0),
        .proc_write_data_ant1 (proc_write_data_ant1),
        .proc_read_data_ant0  (proc_read_data_ant0),
        .proc_read_data_ant1  (proc_read_data_ant1),
        .coef_request         (coef_request),
        .coef_write           (coef_write),
        .coef_address         (coef_address),
        .coef_write_data      (coef_write_data),
        .coef_byte_enable     (coef_byte_enable),
        .coef_done            (coef_done),
        .coef_read_data       (coef_read_data),
        .tap_valid            (record_valid),
        .tap_ready            (record_ready),
        .tap_cell             (record_cell),
        .tap_antenna          (record_antenna),
        .tap_index            (record_index),
        .tap_cell_last        (record_cell_last),
        .tap_half1            (record_half1),
        .tap_half2            (record_half2),
        .tap_value            (record_value)
    );

    // Tap history, frequency estimator and tap extrapolator
    logic        estimate_valid;
    logic        estimate_ready;
    logic [1:0]  estimate_cell;
    logic        estimate_antenna;
    logic [6:0]  estimate_index;
    logic        estimate_cell_last;
    logic [31:0] estimate_half1;
    logic [31:0] estimate_half2;
    logic [31:0] estimate_value;
    logic [31:0] estimate_smoothed;

    logic        history_read_request;
    logic        history_read_antenna;
    logic [8:0]  history_read_address;
    logic        history_read_grant;
    logic [63:0] history_read_data_ant0;
    logic [63:0] history_read_data_ant1;
    logic [17:0] rewrite_pointer;
    logic [5:0]  rewrite_cells;
    logic        rotate_valid;
    logic [1:0]  rotate_cell;
    logic [31:0] rotate_value;
    logic [31:0] rotate_result;

    tap_history u_tap_history (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .tap_valid       (record_valid),
        .tap_ready       (record_ready),
        .tap_cell        (record_cell),
        .tap_antenna     (record_antenna),
        .tap_index       (record_index),
        .tap_cell_last   (record_cell_last),
        .tap_half1       (record_half1),
        .tap_half2       (record_half2),
        .tap_value       (record_value),
        .pass_two        (pass_two),
        .pass_two_mode   (pass_two_mode),
        .turn_enable     (turn_enable),
        .cell_enable     (snapshot_enable),
        .commit          (commit),
        .commit_smooth   (commit_smooth),
        .est_valid       (estimate_valid),
        .est_ready       (estimate_ready),
        .est_cell        (estimate_cell),
        .est_antenna     (estimate_antenna),
        .est_index       (estimate_index),
        .est_cell_last   (estimate_cell_last),
        .est_half1       (estimate_half1),
        .est_half2       (estimate_half2),
        .est_value       (estimate_value),
        .est_smoothed    (estimate_smoothed),
        .history_idle    (history_idle),
        .read_request    (history_read_request),
        .read_antenna    (history_read_antenna),
        .read_address    (history_read_address),
        .read_grant      (history_read_grant),
        .read_data_ant0  (history_read_data_ant0),
        .read_data_ant1  (history_read_data_ant1),
        .rewrite_pointer (rewrite_pointer),
        .rewrite_cells   (rewrite_cells),
        .rotate_valid    (rotate_valid),
        .rotate_cell     (rotate_cell),
        .rotate_value    (rotate_value),
        .rotate_result   (rotate_result)
    );

    freq_estimator u_freq_estimator (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .test_mode         (test_mode),
        .est_valid         (estimate_valid),
        .est_ready         (estimate_ready),
        .est_cell          (estimate_cell),
        .est_antenna       (estimate_antenna),
        .est_index         (estimate_index),
        .est_cell_last     (estimate_cell_last),
        .est_half1         (estimate_half1),
        .est_half2         (estimate_half2),
        .est_value         (estimate_value),
        .est_smoothed      (estimate_smoothed),
        .pass_start        (pass_start),
        .pass_two          (pass_two),
        .cell_enable       (snapshot_enable),
        .cell_threshold    (snapshot_threshold),
        .cell_gain         (snapshot_gain),
        .track_restart_set (track_restart_set),
        .turn_enable       (turn_enable),
        .offset            (estimate_offset),
        .angle1            (estimate_angle1),
        .residual          (estimate_residual),
        .turn              (estimate_turn),
        .significant1      (estimate_significant1),
        .significant2      (estimate_significant2),
        .freq_done         (freq_done)
    );

    tap_extrapolator u_tap_extrapolator (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .test_mode          (test_mode),
        .treq_valid         (treq_valid),
        .treq_ready         (treq_ready),
        .treq_cell          (treq_cell),
        .treq_antenna       (treq_antenna),
        .treq_group         (treq_group),
        .treq_segment       (treq_segment),
        .tap_valid          (tap_valid),
        .tap_ready          (tap_ready),
        .tap_data           (tap_data),
        .tap_last           (tap_last),
        .tap_tag            (tap_tag),
        .read_request       (history_read_request),
        .read_antenna       (history_read_antenna),
        .read_address       (history_read_address),
        .read_grant         (history_read_grant),
        .read_data_ant0     (history_read_data_ant0),
        .read_data_ant1     (history_read_data_ant1),
        .rewrite_pointer    (rewrite_pointer),
        .rewrite_cells      (rewrite_cells),
        .rotate_valid       (rotate_valid),
        .rotate_cell        (rotate_cell),
        .rotate_value       (rotate_value),
        .rotate_result      (rotate_result),
        .turn_fill_start    (turn_fill_start),
        .turn               (estimate_turn),
        .turn_fill_done     (turn_fill_done),
        .next_fill_start    (next_fill_start),
        .next_ramp          (next_ramp),
        .next_window_centre (next_window_centre),
        .next_fill_done     (next_fill_done),
        .commit             (commit),
        .commit_valid       (commit_valid),
        .commit_smooth      (commit_smooth),
        .commit_tag         (commit_tag),
        .contended          (contended)
    );

    // Derotated output
    sample_out u_sample_out (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .drain_active    (drain_active),
        .drain_read      (drain_read),
        .drain_address   (drain_address),
        .drain_data_ant0 (drain_data_ant0),
        .drain_data_ant1 (drain_data_ant1),
        .drain_done      (drain_done),
        .drain_busy      (drain_busy),
        .drt_valid       (drt_valid),
        .drt_ready       (drt_ready),
        .drt_data        (drt_data),
        .drt_last        (drt_last),
        .drt_tag         (drt_tag)
    );

endmodule
