// Ping-pong burst buffers, each a pair of 512x64 macros, one per antenna. A buffer is owned by one side
// at a time: the input while it fills, the correlator while it is processed and the drain once it is
// committed. Buffers are used in ring order, so three pointers (fill, start, drain) name the buffer
// that each side takes next, and read data is captured straight from the macro pins. The drain word is
// registered once more after its buffer is selected, so it reaches sample_out a cycle after the capture.
module burst_buffers (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    output logic        fill_available,
    input  logic        fill_write,
    input  logic [8:0]  fill_address,
    input  logic [63:0] fill_data_ant0,
    input  logic [63:0] fill_data_ant1,
    input  logic        fill_complete,
    input  logic        fill_abort,

    output logic        process_ready,
    input  logic        process_start,
    input  logic        proc_enable_ant0,
    input  logic        proc_enable_ant1,
    input  logic        proc_write,
    input  logic [8:0]  proc_address,
    input  logic [63:0] proc_write_data_ant0,
    input  logic [63:0] proc_write_data_ant1,
    output logic [63:0] proc_read_data_ant0,
    output logic [63:0] proc_read_data_ant1,

    input  logic        process_commit,
    output logic        drain_active,
    output logic        drain_pending,
    input  logic        drain_read,
    input  logic [8:0]  drain_address,
    output logic [63:0] drain_data_ant0,
    output logic [63:0] drain_data_ant1,
    input  logic        drain_done
);

    localparam logic [2:0] FREE = 3'd0;
    localparam logic [2:0] FILLING = 3'd1;
    localparam logic [2:0] FULL = 3'd2;
    localparam logic [2:0] PROCESSING = 3'd3;
    localparam logic [2:0] COMMITTED = 3'd4;
    localparam logic [2:0] DRAINING = 3'd5;

    logic [1:0][2:0] buffer_state;
    logic            fill_pointer;
    logic            start_pointer;
    logic            drain_pointer;
    logic [1:0]      process_select;
    logic [1:0]      drain_select;
    logic            processing;

    logic [1:0]       owned_by_fill;
    logic [1:0]       owned_by_process;
    logic [1:0]       owned_by_drain;
    logic [1:0]       macro_enable_ant0;
    logic [1:0]       macro_enable_ant1;
    logic [1:0]       macro_write;
    logic [1:0][8:0]  macro_address;
    logic [1:0][63:0] macro_write_data_ant0;
    logic [1:0][63:0] macro_write_data_ant1;
    logic [1:0][63:0] macro_read_data_ant0;
    logic [1:0][63:0] macro_read_data_ant1;
    logic [1:0][63:0] capture_ant0;
    logic [1:0][63:0] capture_ant1;

    // Ownership
    assign processing = (buffer_state[0] == PROCESSING) | (buffer_state[1] == PROCESSING);
    assign fill_available = (buffer_state[fill_pointer] == FREE) | (buffer_state[fill_pointer] == FILLING);
    assign process_ready = (buffer_state[start_pointer] == FULL) & ~processing;
    assign drain_pending = (buffer_state[0] == COMMITTED) | (buffer_state[0] == DRAINING)
                         | (buffer_state[1] == COMMITTED) | (buffer_state[1] == DRAINING);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_pointer <= 1'b0;
            start_pointer <= 1'b0;
            drain_pointer <= 1'b0;
        end else begin
            if (fill_complete & fill_available) begin
                fill_pointer <= ~fill_pointer;
            end
            if (process_start & process_ready) begin
                start_pointer <= ~start_pointer;
            end
            if (drain_done & drain_active) begin
                drain_pointer <= ~drain_pointer;
            end
        end
    end

    // drain_active is the registered form of a DRAINING buffer under drain_pointer, because it
    // crosses the die to sample_out. It rises with that state and falls with drain_done.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_active <= 1'b0;
        end else if (drain_done & drain_active) begin
            drain_active <= 1'b0;
        end else if (buffer_state[drain_pointer] == COMMITTED) begin
            drain_active <= 1'b1;
        end
    end

    // One-hot read selects
    // Each bit follows its pointer exactly and gates only the read data of its own buffer, so it can
    // be placed next to that buffer's capture registers. Every bit has its own next-state logic, so
    // synthesis keeps it apart from the pointers.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            process_select <= 2'b01;
            drain_select <= 2'b01;
        end else begin
            if (process_start & process_ready) begin
                process_select <= {start_pointer, ~start_pointer};
            end
            if (drain_done & drain_active) begin
                drain_select <= ~drain_select;
            end
        end
    end

    // State of each buffer
    for (genvar b = 0; b < 2; b++) begin : g_state
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                buffer_state[b] <= FREE;
                owned_by_process[b] <= 1'b0;
                owned_by_drain[b] <= 1'b0;
            end else begin
                case (buffer_state[b])
                    FREE: begin
                        if (fill_pointer == 1'(b)) begin
                            if (fill_complete) begin
                                buffer_state[b] <= FULL;
                            end else if (fill_write) begin
                                buffer_state[b] <= FILLING;
                            end
                        end
                    end
                    FILLING: begin
                        if (fill_complete) begin
                            buffer_state[b] <= FULL;
                        end else if (fill_abort) begin
                            buffer_state[b] <= FREE;
                        end
                    end
                    FULL: begin
                        if (process_start & ~processing & (start_pointer == 1'(b))) begin
                            buffer_state[b] <= PROCESSING;
                            owned_by_process[b] <= 1'b1;
                        end
                    end
                    PROCESSING: begin
                        if (process_commit) begin
                            buffer_state[b] <= COMMITTED;
                            owned_by_process[b] <= 1'b0;
                        end
                    end
                    COMMITTED: begin
                        if (drain_pointer == 1'(b)) begin
                            buffer_state[b] <= DRAINING;
                            owned_by_drain[b] <= 1'b1;
                        end
                    end
                    DRAINING: begin
                        if (drain_done) begin
                            buffer_state[b] <= FREE;
                            owned_by_drain[b] <= 1'b0;
                        end
                    end
                    default: begin
                        buffer_state[b] <= FREE;
                        owned_by_process[b] <= 1'b0;
                        owned_by_drain[b] <= 1'b0;
                    end
                endcase
            end
        end

        // Macro port of the owner
        // The process and drain owners are kept as flags beside the state, so the wide port
        // selects start at a register.
        assign owned_by_fill[b] = (fill_pointer == 1'(b)) & ((buffer_state[b] == FREE) | (buffer_state[b] == FILLING));

        assign macro_enable_ant0[b] = owned_by_process[b] ? proc_enable_ant0 : ((owned_by_fill[b] & fill_write) | (owned_by_drain[b] & drain_read));
        assign macro_enable_ant1[b] = owned_by_process[b] ? proc_enable_ant1 : ((owned_by_fill[b] & fill_write) | (owned_by_drain[b] & drain_read));
        assign macro_write[b] = owned_by_process[b] ? proc_write : owned_by_fill[b];
        assign macro_address[b] = owned_by_process[b] ? proc_address : (owned_by_fill[b] ? fill_address : drain_address);
        assign macro_write_data_ant0[b] = owned_by_process[b] ? proc_write_data_ant0 : fill_data_ant0;
        assign macro_write_data_ant1[b] = owned_by_process[b] ? proc_write_data_ant1 : fill_data_ant1;
    end

    // Macros
    sram_512x64 u_buf0_ant0 (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (macro_enable_ant0[0]),
        .write_enable (macro_write[0]),
        .address      (macro_address[0]),
        .write_data   (macro_write_data_ant0[0]),
        .read_data    (macro_read_data_ant0[0])
    );

    sram_512x64 u_buf0_ant1 (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (macro_enable_ant1[0]),
        .write_enable (macro_write[0]),
        .address      (macro_address[0]),
        .write_data   (macro_write_data_ant1[0]),
        .read_data    (macro_read_data_ant1[0])
    );

    sram_512x64 u_buf1_ant0 (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (macro_enable_ant0[1]),
        .write_enable (macro_write[1]),
        .address      (macro_address[1]),
        .write_data   (macro_write_data_ant0[1]),
        .read_data    (macro_read_data_ant0[1])
    );

    sram_512x64 u_buf1_ant1 (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (macro_enable_ant1[1]),
        .write_enable (macro_write[1]),
        .address      (macro_address[1]),
        .write_data   (macro_write_data_ant1[1]),
        .read_data    (macro_read_data_ant1[1])
    );

    // Read capture, straight from the macro pins
    always_ff @(posedge clk) begin
        capture_ant0 <= macro_read_data_ant0;
        capture_ant1 <= macro_read_data_ant1;
    end

    // Captured word of the owner
    assign proc_read_data_ant0 = (capture_ant0[0] & {64{process_select[0]}}) | (capture_ant0[1] & {64{process_select[1]}});
    assign proc_read_data_ant1 = (capture_ant1[0] & {64{process_select[0]}}) | (capture_ant1[1] & {64{process_select[1]}});

    // Drain word, registered after the select for the way east
    always_ff @(posedge clk) begin
        drain_data_ant0 <= (capture_ant0[0] & {64{drain_select[0]}}) | (capture_ant0[1] & {64{drain_select[1]}});
        drain_data_ant1 <= (capture_ant1[0] & {64{drain_select[0]}}) | (capture_ant1[1] & {64{drain_select[1]}});
    end

endmodule
