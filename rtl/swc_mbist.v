// March C- memory BIST
module swc_mbist #(
    parameter DATA_WIDTH = 64,
    parameter MEMORIES = 2
) (
    input  wire                           clk,
    input  wire                           rst_n,
    input  wire                           start,
    output wire                           bist_en,
    output wire                           mem_men,
    output wire                           mem_wen,
    output wire                           mem_ren,
    output wire [7:0]                     mem_addr,
    output wire [DATA_WIDTH-1:0]          mem_din,
    output wire [DATA_WIDTH-1:0]          mem_bm,
    input  wire [MEMORIES*DATA_WIDTH-1:0] mem_dout,
    output wire                           busy,
    output wire                           done,
    output wire                           fail
);

    localparam [2:0] IDLE  = 3'd0;
    localparam [2:0] ENTER = 3'd1;
    localparam [2:0] RUN   = 3'd2;
    localparam [2:0] LEAVE = 3'd3;
    localparam [2:0] DRAIN = 3'd4;

    localparam [2:0] LAST_ELEMENT = 3'd5;

    reg [2:0] state;
    reg [2:0] element;
    reg [7:0] address;
    reg       descending;
    reg       enable_q;
    reg       access_q;
    reg       write_q;
    reg       read_q;
    reg       data_q;
    reg       done_q;
    reg       fail_q;

    // Element order: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
    wire element_writes_only;
    wire element_reads_only;
    wire element_read_value;
    wire last_address;
    wire last_of_address;
    wire last_operation;

    assign element_writes_only = (element == 3'd0);
    assign element_reads_only = (element == LAST_ELEMENT);
    assign element_read_value = (element == 3'd2) || (element == 3'd4);
    assign last_address = descending ? (address == 8'h00) : (address == 8'hff);
    assign last_of_address = write_q | element_reads_only;
    assign last_operation = last_of_address && last_address && (element == LAST_ELEMENT);

    // The address holds where the direction turns, and steps otherwise
    wire [2:0] next_element;
    wire       direction_turns;
    wire [7:0] next_address;

    assign next_element = element + 3'd1;
    assign direction_turns = last_address && ((element == 3'd2) || (element == 3'd4));
    assign next_address = direction_turns ? address : address + {{7{descending}}, 1'b1};

    // Sequence the operations
    // Every register here takes the reset through its data input, so that a
    // reset turns the memories' test port off at a clock edge.
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            element <= 3'd0;
            address <= 8'h00;
            descending <= 1'b0;
            enable_q <= 1'b0;
            access_q <= 1'b0;
            write_q <= 1'b0;
            read_q <= 1'b0;
            data_q <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= ENTER;
                        enable_q <= 1'b1;
                    end
                end
                ENTER: begin
                    state <= RUN;
                    element <= 3'd0;
                    address <= 8'h00;
                    descending <= 1'b0;
                    access_q <= 1'b1;
                    write_q <= 1'b1;
                    read_q <= 1'b0;
                    data_q <= 1'b0;
                end
                RUN: begin
                    if (last_operation) begin
                        state <= LEAVE;
                        access_q <= 1'b0;
                        read_q <= 1'b0;
                    end else if (!last_of_address) begin
                        write_q <= 1'b1;
                        read_q <= 1'b0;
                        data_q <= ~element_read_value;
                    end else if (!last_address) begin
                        address <= next_address;
                        write_q <= element_writes_only;
                        read_q <= ~element_writes_only;
                    end else begin
                        element <= next_element;
                        address <= next_address;
                        descending <= (next_element == 3'd3) || (next_element == 3'd4);
                        write_q <= 1'b0;
                        read_q <= 1'b1;
                    end
                end
                LEAVE: begin
                    state <= DRAIN;
                    enable_q <= 1'b0;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Carry each read to its compare
    reg check_s1;
    reg check_s2;
    reg expected_s1;
    reg expected_s2;

    always @(posedge clk) begin
        if (!rst_n) begin
            check_s1 <= 1'b0;
            check_s2 <= 1'b0;
            expected_s1 <= 1'b0;
            expected_s2 <= 1'b0;
        end else begin
            check_s1 <= access_q & read_q;
            check_s2 <= check_s1;
            expected_s1 <= element_read_value;
            expected_s2 <= expected_s1;
        end
    end

    // Register the read data before the compare, because it arrives late in the cycle
    reg [MEMORIES*DATA_WIDTH-1:0] dout_q;

    always @(posedge clk) begin
        dout_q <= mem_dout;
    end

    wire mismatch;

    assign mismatch = |(dout_q ^ {(MEMORIES*DATA_WIDTH){expected_s2}});

    // Hold the result until the next start
    always @(posedge clk) begin
        if (!rst_n) begin
            done_q <= 1'b0;
            fail_q <= 1'b0;
        end else if (state == IDLE && start) begin
            done_q <= 1'b0;
            fail_q <= 1'b0;
        end else begin
            if (state == DRAIN) begin
                done_q <= 1'b1;
            end
            if (check_s2 && mismatch) begin
                fail_q <= 1'b1;
            end
        end
    end

    assign bist_en = enable_q;
    assign mem_men = access_q;
    assign mem_wen = write_q;
    assign mem_ren = read_q;
    assign mem_addr = address;
    assign mem_din = {DATA_WIDTH{data_q}};
    assign mem_bm = {DATA_WIDTH{1'b1}};
    assign busy = (state != IDLE);
    assign done = done_q;
    assign fail = fail_q;

endmodule
