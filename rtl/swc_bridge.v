// Control to core clock bridge
module swc_bridge (
    input  wire        ctl_clk,
    input  wire        ctl_rst_n_sync,
    input  wire        request_valid,
    input  wire        request_write,
    input  wire [16:2] request_address,
    input  wire [31:0] request_wdata,
    input  wire [3:0]  request_wstrb,
    output wire        bridge_ready,
    output wire        response_valid,
    output wire [1:0]  response_code,
    output wire [31:0] response_rdata,

    input  wire        clk,
    input  wire        rst_n_sync,
    output reg         core_request,
    output wire        core_write,
    output wire [16:2] core_address,
    output wire [31:0] core_wdata,
    output wire [3:0]  core_wstrb,
    input  wire        core_response,
    input  wire [1:0]  core_response_code,
    input  wire [31:0] core_response_rdata
);

    localparam [1:0] RESPONSE_SLVERR = 2'b10;

    // Crossing registers, control side
    reg        pending;
    reg        held_write;
    reg [16:2] held_address;
    reg [31:0] held_wdata;
    reg [3:0]  held_wstrb;

    // Crossing registers, core side
    reg        core_in_reset;
    reg        core_busy;
    reg        core_done;
    reg [1:0]  held_code;
    reg [31:0] held_rdata;

    // Every register here with a reset takes its own domain's synchronized
    // reset, so a reset of one side changes what the other side captures only
    // at a clock edge. A control edge is seen by the core one core cycle later, and a
    // core edge by the control side one or two core cycles later.

    // Hold the request until the core answers or goes into reset
    always @(posedge ctl_clk) begin
        if (!ctl_rst_n_sync) begin
            pending <= 1'b0;
        end else if (request_valid) begin
            pending <= 1'b1;
        end else if (response_valid) begin
            pending <= 1'b0;
        end
    end

    // Keep the request's fields through a control reset, because the core
    // reads them while it executes a request that it took before the reset
    always @(posedge ctl_clk) begin
        if (request_valid) begin
            held_write <= request_write;
            held_address <= request_address;
            held_wdata <= request_wdata;
            held_wstrb <= request_wstrb;
        end
    end

    // Answer with SLVERR while the core is in reset
    assign response_valid = pending & (core_done | core_in_reset);
    assign response_code = core_in_reset ? RESPONSE_SLVERR : held_code;
    assign response_rdata = core_in_reset ? 32'd0 : held_rdata;

    // Take a new transfer only when the core side is idle and out of reset
    assign bridge_ready = ~pending & ~core_busy & ~core_in_reset;

    // Present the request to the register file
    assign core_write = held_write;
    assign core_address = held_address;
    assign core_wdata = held_wdata;
    assign core_wstrb = held_wstrb;

    // Serve one request and hold the answer until the request drops
    // A request abandoned by a control reset is still finished, but not
    // answered.
    always @(posedge clk) begin
        if (!rst_n_sync) begin
            core_in_reset <= 1'b1;
            core_busy <= 1'b0;
            core_done <= 1'b0;
            core_request <= 1'b0;
            held_code <= 2'b00;
            held_rdata <= 32'd0;
        end else begin
            core_in_reset <= 1'b0;
            core_request <= 1'b0;
            if (!core_busy) begin
                if (pending) begin
                    core_busy <= 1'b1;
                    core_request <= 1'b1;
                end
            end else if (!core_done) begin
                if (core_response & pending) begin
                    core_done <= 1'b1;
                    held_code <= core_response_code;
                    held_rdata <= core_response_rdata;
                end else if (core_response) begin
                    core_busy <= 1'b0;
                end
            end else if (!pending) begin
                core_done <= 1'b0;
                core_busy <= 1'b0;
            end
        end
    end

endmodule
