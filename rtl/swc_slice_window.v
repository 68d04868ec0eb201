// Window memory port
module swc_slice_window (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         vector_valid,
    input  wire [7:0]   vector_set,
    input  wire         access_request,
    input  wire         access_write,
    input  wire [7:0]   access_set,
    input  wire [2:0]   access_pin,
    input  wire [15:0]  access_data,
    output wire         access_grant,
    output wire         access_read_done,
    output wire [1:0]   memory_enable,
    output wire         memory_write,
    output wire         memory_read,
    output wire [7:0]   memory_address,
    output wire [63:0]  memory_data,
    output wire [63:0]  memory_mask,
    input  wire [127:0] memory_read_data,
    output wire [127:0] window_data
);

    // Vector reads take every cycle they need, so a bus access waits for a free one
    assign access_grant = access_request & ~vector_valid;

    // Stage S-3: requests registered into the memory inputs
    reg [1:0]  enable_q;
    reg        write_q;
    reg        read_q;
    reg [7:0]  address_q;
    reg [15:0] data_q;
    reg [3:0]  lane_q;

    // The memory controls take the reset through their data input, so that a
    // reset turns an access off at a clock edge.
    always @(posedge clk) begin
        if (!rst_n) begin
            enable_q <= 2'b00;
            write_q <= 1'b0;
            read_q <= 1'b0;
        end else if (vector_valid) begin
            enable_q <= 2'b11;
            write_q <= 1'b0;
            read_q <= 1'b1;
        end else if (access_request) begin
            enable_q <= access_pin[2] ? 2'b10 : 2'b01;
            write_q <= access_write;
            read_q <= ~access_write;
        end else begin
            enable_q <= 2'b00;
            write_q <= 1'b0;
            read_q <= 1'b0;
        end
    end

    // The data and lane matter only for a bus write
    always @(posedge clk) begin
        address_q <= vector_valid ? vector_set : access_set;
        data_q <= access_data;
        lane_q <= 4'b0001 << access_pin[1:0];
    end

    // Stage S-2: the memory reads
    reg memory_busy_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_busy_q <= 1'b0;
        end else begin
            memory_busy_q <= read_q & (|enable_q);
        end
    end

    // Stage S-1: read data registered beside the memories
    wire       capture_clk;
    reg [127:0] window_q;

    // Keep the gate open while the slice reset is held, so that the registers
    // behind it see clock edges during reset even when the reset came without
    // a falling edge (a slice that starts in reset after power-up).
    swc_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (memory_busy_q | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        window_q <= memory_read_data;
    end

    // Track a bus read to its data
    reg access_read_issued;
    reg access_read_memory;
    reg access_read_captured;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_read_issued <= 1'b0;
            access_read_memory <= 1'b0;
            access_read_captured <= 1'b0;
        end else begin
            access_read_issued <= access_grant & ~access_write;
            access_read_memory <= access_read_issued;
            access_read_captured <= access_read_memory;
        end
    end

    genvar lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            assign memory_data[16*lane +: 16] = data_q;
            assign memory_mask[16*lane +: 16] = {16{lane_q[lane]}};
        end
    endgenerate

    assign access_read_done = access_read_captured;
    assign memory_enable = enable_q;
    assign memory_write = write_q;
    assign memory_read = read_q;
    assign memory_address = address_q;
    assign window_data = window_q;

endmodule
