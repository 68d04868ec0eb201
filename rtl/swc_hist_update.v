// Fail histogram update of one slice
module swc_hist_update (
    input  wire        clk,
    input  wire        rst_n_sync,
    input  wire        flush,
    input  wire        vec_valid,
    input  wire [7:0]  vec_set,
    input  wire [7:0]  fail,
    output wire [7:0]  fail_q,
    output wire        busy,
    input  wire        acc_valid,
    input  wire        acc_write,
    input  wire        acc_half,
    input  wire [7:0]  acc_set,
    input  wire [31:0] acc_wdata,
    output wire        acc_ready,
    output wire [31:0] acc_rdata,
    output wire        rd_men,
    output wire        rd_ren,
    output wire [7:0]  rd_addr,
    input  wire [31:0] rd_data0,
    input  wire [31:0] rd_data1,
    output wire [1:0]  wr_men,
    output wire [1:0]  wr_wen,
    output wire [7:0]  wr_addr,
    output wire [31:0] wr_data0,
    output wire [31:0] wr_data1,
    output wire [31:0] wr_bm
);

    localparam [1:0] SOURCE_SRAM   = 2'd0;
    localparam [1:0] SOURCE_WRITE  = 2'd1;
    localparam [1:0] SOURCE_OLDER  = 2'd2;
    localparam [1:0] SOURCE_OLDEST = 2'd3;

    // Vector stages: lookup (edge S), fetch (S+1), update (S+2), write (S+3),
    // then the two written words kept for forwarding (S+4, S+5)
    reg        lookup_valid;
    reg        fetch_valid;
    reg [7:0]  fetch_set;
    reg        update_valid;
    reg [7:0]  update_set;
    reg [1:0]  source;
    reg [7:0]  fail_reg;
    reg [63:0] stored_word;
    reg        write_valid;
    reg [7:0]  write_addr;
    reg [1:0]  write_enable;
    reg [63:0] write_count;
    reg        older_valid;
    reg [7:0]  older_set;
    reg [63:0] older_count;
    reg [63:0] oldest_count;

    // SRAM read port registers, shared with the access port
    reg        read_enable;
    reg [7:0]  read_addr;

    // Access port stages
    reg        access_lookup;
    reg        access_fetch;
    reg        access_store;
    reg        access_ready;
    reg        access_half;

    wire       vector_busy;
    wire       access_active;
    wire       access_start;
    wire       access_read_start;
    wire       access_write_start;
    wire       hit_update;
    wire       hit_write;
    wire       hit_older;
    reg  [1:0] next_source;
    reg [63:0] base_word;
    wire [63:0] next_count;

    assign vector_busy = lookup_valid | fetch_valid | update_valid | write_valid;
    assign access_active = access_lookup | access_fetch | access_store | access_ready;

    // Start an access only with no vector in flight or arriving, so that the
    // two never meet on the shared read and write registers
    assign access_start = acc_valid & ~access_active & ~vec_valid & ~vector_busy;
    assign access_read_start = access_start & ~acc_write;
    assign access_write_start = access_start & acc_write;

    // Read address into the SRAM at edge S
    // The memory enables take the reset through their data input, so that a
    // reset turns an access off at a clock edge.
    always @(posedge clk) begin
        if (!rst_n_sync) begin
            read_enable <= 1'b0;
        end else begin
            read_enable <= (vec_valid & ~flush) | access_read_start;
        end
    end

    always @(posedge clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            lookup_valid <= 1'b0;
        end else begin
            lookup_valid <= vec_valid & ~flush;
        end
    end

    always @(posedge clk) begin
        if (access_start) begin
            read_addr <= acc_set;
        end else begin
            read_addr <= vec_set;
        end
    end

    // Follow the SRAM read at edge S+1
    always @(posedge clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            fetch_valid <= 1'b0;
        end else begin
            fetch_valid <= lookup_valid & ~flush;
        end
    end

    always @(posedge clk) begin
        fetch_set <= read_addr;
    end

    // Compare the set with the three vectors ahead of it, a cycle early
    assign hit_update = update_valid & (update_set == fetch_set);
    assign hit_write = write_valid & (write_addr == fetch_set);
    assign hit_older = older_valid & (older_set == fetch_set);

    always @* begin
        if (hit_update) begin
            next_source = SOURCE_WRITE;
        end else if (hit_write) begin
            next_source = SOURCE_OLDER;
        end else if (hit_older) begin
            next_source = SOURCE_OLDEST;
        end else begin
            next_source = SOURCE_SRAM;
        end
    end

    // Register read data, fail bits and count source at edge S+2
    always @(posedge clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            update_valid <= 1'b0;
            fail_reg <= 8'd0;
        end else begin
            update_valid <= fetch_valid & ~flush;
            fail_reg <= fail & {8{fetch_valid & ~flush}};
        end
    end

    always @(posedge clk) begin
        update_set <= fetch_set;
        source <= next_source;
        stored_word <= {rd_data1, rd_data0};
    end

    // Take the count from the youngest earlier write of the same set. The
    // write of distance 3 lands on the edge that read this word, where the
    // SRAM data is undefined, so its forward is required as well.
    always @* begin
        case (source)
            SOURCE_WRITE:  base_word = write_count;
            SOURCE_OLDER:  base_word = older_count;
            SOURCE_OLDEST: base_word = oldest_count;
            default:       base_word = stored_word;
        endcase
    end

    // Add the fail bits, saturating at 255
    genvar pin;
    generate
        for (pin = 0; pin < 8; pin = pin + 1) begin : pin_count
            wire [7:0] count;
            wire       saturated;
            assign count = base_word[8*pin +: 8];
            assign saturated = &count;
            assign next_count[8*pin +: 8] = count + {7'd0, fail_reg[pin] & ~saturated};
        end
    endgenerate

    // Register the new counts at edge S+3, written at S+4
    always @(posedge clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= update_valid & ~flush;
        end
    end

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            write_enable <= 2'b00;
        end else if (access_write_start) begin
            write_enable <= {acc_half, ~acc_half};
        end else begin
            write_enable <= {2{update_valid & ~flush}};
        end
    end

    always @(posedge clk) begin
        if (access_write_start) begin
            write_addr <= acc_set;
            write_count <= {acc_wdata, acc_wdata};
        end else begin
            write_addr <= update_set;
            write_count <= next_count;
        end
    end

    // Keep the two words written last for forwarding. The distance 3 match
    // is taken from older_set a cycle early, so oldest needs no set.
    always @(posedge clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            older_valid <= 1'b0;
        end else begin
            older_valid <= write_valid;
        end
    end

    always @(posedge clk) begin
        older_set <= write_addr;
        older_count <= write_count;
        oldest_count <= older_count;
    end

    // Track the access: read data is registered two edges after the address,
    // a write is done one edge after its registers
    always @(posedge clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            access_lookup <= 1'b0;
            access_fetch <= 1'b0;
            access_store <= 1'b0;
            access_ready <= 1'b0;
            access_half <= 1'b0;
        end else begin
            access_lookup <= access_read_start;
            access_fetch <= access_lookup;
            access_store <= access_write_start;
            access_ready <= access_fetch | access_store;
            if (access_start) begin
                access_half <= acc_half;
            end
        end
    end

    // Outputs
    assign fail_q = fail_reg;
    assign busy = vector_busy;
    assign acc_ready = access_ready;
    assign acc_rdata = access_half ? stored_word[63:32] : stored_word[31:0];
    assign rd_men = read_enable;
    assign rd_ren = read_enable;
    assign rd_addr = read_addr;
    assign wr_men = write_enable;
    assign wr_wen = write_enable;
    assign wr_addr = write_addr;
    assign wr_data0 = write_count[31:0];
    assign wr_data1 = write_count[63:32];
    assign wr_bm = 32'hFFFF_FFFF;

endmodule
