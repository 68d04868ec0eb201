// AXI4-Lite slave
module swc_axi_lite (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rst_n_sync,

    input  wire [16:0] axi_awaddr,
    input  wire        axi_awvalid,
    output reg         axi_awready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    input  wire        axi_wvalid,
    output reg         axi_wready,
    output reg  [1:0]  axi_bresp,
    output wire        axi_bvalid,
    input  wire        axi_bready,
    input  wire [16:0] axi_araddr,
    input  wire        axi_arvalid,
    output reg         axi_arready,
    output reg  [31:0] axi_rdata,
    output reg  [1:0]  axi_rresp,
    output wire        axi_rvalid,
    input  wire        axi_rready,

    output reg         request_valid,
    output reg         request_write,
    output reg  [16:2] request_address,
    output reg  [31:0] request_wdata,
    output reg  [3:0]  request_wstrb,
    input  wire        bridge_ready,
    input  wire        response_valid,
    input  wire [1:0]  response_code,
    input  wire [31:0] response_rdata
);

    localparam [2:0] STATE_IDLE        = 3'd0;
    localparam [2:0] STATE_OFFER_WRITE = 3'd1;
    localparam [2:0] STATE_OFFER_READ  = 3'd2;
    localparam [2:0] STATE_WAIT_WRITE  = 3'd3;
    localparam [2:0] STATE_WAIT_READ   = 3'd4;
    localparam [2:0] STATE_RESPOND     = 3'd5;

    reg  [2:0] state;
    reg        write_response;
    reg        read_response;

    wire       write_offered;
    wire       write_taken;
    wire       read_taken;
    wire [1:0] unused_address_bits;

    // Take a write only with both channels valid, and before a read
    assign write_offered = axi_awvalid & axi_wvalid;
    assign write_taken = axi_awready & axi_awvalid & axi_wvalid;
    assign read_taken = axi_arready & axi_arvalid;

    // Word address only
    assign unused_address_bits = axi_awaddr[1:0] | axi_araddr[1:0];

    // Sequence one transfer at a time
    // The ready flags feed the request registers, so the whole sequence takes
    // the reset whose assertion is synchronized, and a transfer can still be
    // taken up to the second clock edge of a control reset.
    always @(posedge clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            state <= STATE_IDLE;
            axi_awready <= 1'b0;
            axi_wready <= 1'b0;
            axi_arready <= 1'b0;
            write_response <= 1'b0;
            axi_bresp <= 2'b00;
            read_response <= 1'b0;
            axi_rresp <= 2'b00;
            axi_rdata <= 32'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (bridge_ready & write_offered) begin
                        axi_awready <= 1'b1;
                        axi_wready <= 1'b1;
                        state <= STATE_OFFER_WRITE;
                    end else if (bridge_ready & axi_arvalid) begin
                        axi_arready <= 1'b1;
                        state <= STATE_OFFER_READ;
                    end
                end

                STATE_OFFER_WRITE: begin
                    if (write_taken) begin
                        axi_awready <= 1'b0;
                        axi_wready <= 1'b0;
                        state <= STATE_WAIT_WRITE;
                    end
                end

                STATE_OFFER_READ: begin
                    if (read_taken) begin
                        axi_arready <= 1'b0;
                        state <= STATE_WAIT_READ;
                    end
                end

                STATE_WAIT_WRITE: begin
                    if (response_valid) begin
                        write_response <= 1'b1;
                        axi_bresp <= response_code;
                        state <= STATE_RESPOND;
                    end
                end

                STATE_WAIT_READ: begin
                    if (response_valid) begin
                        read_response <= 1'b1;
                        axi_rresp <= response_code;
                        axi_rdata <= response_rdata;
                        state <= STATE_RESPOND;
                    end
                end

                STATE_RESPOND: begin
                    if (write_response & axi_bready) begin
                        write_response <= 1'b0;
                        state <= STATE_IDLE;
                    end
                    if (read_response & axi_rready) begin
                        read_response <= 1'b0;
                        state <= STATE_IDLE;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Drop the response flags at once on a control reset
    assign axi_bvalid = write_response & rst_n;
    assign axi_rvalid = read_response & rst_n;

    // Capture the transfer for the bridge
    // These registers feed the registers that cross to the core clock, so
    // their reset is the synchronized one.
    always @(posedge clk) begin
        if (!rst_n_sync) begin
            request_valid <= 1'b0;
            request_write <= 1'b0;
            request_address <= 15'd0;
            request_wdata <= 32'd0;
            request_wstrb <= 4'd0;
        end else begin
            request_valid <= write_taken | read_taken;
            if (write_taken) begin
                request_write <= 1'b1;
                request_address <= axi_awaddr[16:2];
                request_wdata <= axi_wdata;
                request_wstrb <= axi_wstrb;
            end else if (read_taken) begin
                request_write <= 1'b0;
                request_address <= axi_araddr[16:2];
            end
        end
    end

endmodule
