// Strobe-window compare core
module swc_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ctl_clk,
    input  wire         ctl_rst_n,

    input  wire [511:0] tg_sample,
    output wire [255:0] tg_code,

    input  wire         ps_valid,
    input  wire [7:0]   ps_set,
    input  wire [63:0]  ps_expect,
    input  wire [31:0]  ps_mask,
    output wire [31:0]  ps_fail,

    input  wire [16:0]  axi_awaddr,
    input  wire [2:0]   axi_awprot,
    input  wire         axi_awvalid,
    output wire         axi_awready,
    input  wire [31:0]  axi_wdata,
    input  wire [3:0]   axi_wstrb,
    input  wire         axi_wvalid,
    output wire         axi_wready,
    output wire [1:0]   axi_bresp,
    output wire         axi_bvalid,
    input  wire         axi_bready,
    input  wire [16:0]  axi_araddr,
    input  wire [2:0]   axi_arprot,
    input  wire         axi_arvalid,
    output wire         axi_arready,
    output wire [31:0]  axi_rdata,
    output wire [1:0]   axi_rresp,
    output wire         axi_rvalid,
    input  wire         axi_rready,

    output wire         pwr_req,
    input  wire         pwr_good,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [10:0]  scan_in,
    output wire [10:0]  scan_out
);

    // Resets and power good
    wire         core_rst_n;
    wire         core_rst_n_sync;
    wire         control_rst_n;
    wire         control_rst_n_sync;
    wire         pwr_good_sync;

    // Control port to register file
    wire         request_valid;
    wire         request_write;
    wire [16:2]  request_address;
    wire [31:0]  request_wdata;
    wire [3:0]   request_wstrb;
    wire         bridge_ready;
    wire         response_valid;
    wire [1:0]   response_code;
    wire [31:0]  response_rdata;
    wire         core_request;
    wire         core_write;
    wire [16:2]  core_address;
    wire [31:0]  core_wdata;
    wire [3:0]   core_wstrb;
    wire         core_response;
    wire [1:0]   core_response_code;
    wire [31:0]  core_response_rdata;
    wire [5:0]   unused_protection;
    wire [3:0]   unused_top_scan;

    // Power sequencer
    wire         power_on_request;
    wire         power_off_request;
    wire [15:0]  power_timeout;
    wire [1:0]   power_state;
    wire         slices_on;
    wire         flush;
    wire         up_timeout_event;
    wire         down_timeout_event;
    wire         power_lost_event;
    wire         sequencer_pwr_req;
    wire [3:0]   slice_clock_enable;
    wire [3:0]   sequencer_slice_rst_n;
    wire         isolate_next;

    // Isolation, one register per slice at each clamp group
    reg  [3:0]   isolate_south;
    reg  [3:0]   isolate_north;
    wire [3:0]   clamp_south;
    wire [3:0]   clamp_north;

    // Slice clocks and resets
    wire [3:0]   slice_clk;
    wire [3:0]   slice_rst_n;

    // Vector stream
    wire         accept;
    wire [3:0]   vec_valid;
    wire [31:0]  vec_set;
    wire [63:0]  vec_expect;
    wire [31:0]  vec_mask;
    wire         hist_valid;
    wire [7:0]   hist_set;
    wire [31:0]  fail_q;
    wire         pipe_busy;
    wire [3:0]   hist_busy;
    wire         stream_busy;

    // Slice outputs before and after the clamps
    wire [255:0] slice_tg_code;
    wire [31:0]  slice_fail;
    wire [3:0]   slice_reg_ready;
    wire [63:0]  slice_reg_rdata;
    wire [3:0]   slice_bist_done;
    wire [3:0]   slice_bist_fail;
    wire [7:0]   slice_scan_out;
    wire [31:0]  fail;
    wire [3:0]   reg_ready;
    wire [63:0]  reg_rdata;
    wire [3:0]   bist_done;
    wire [3:0]   bist_fail;

    // Slice register bus and memory test
    wire [3:0]   reg_valid;
    wire [3:0]   reg_write;
    wire [47:0]  reg_addr;
    wire [63:0]  reg_wdata;
    wire [3:0]   slice_bist_start;

    // Histogram access
    wire [3:0]   hist_access_valid;
    wire         hist_access_write;
    wire         hist_access_half;
    wire [7:0]   hist_access_set;
    wire [31:0]  hist_access_wdata;
    wire [3:0]   hist_access_ready;
    wire [127:0] hist_access_rdata;

    // Histogram memories, memory 2s+h is u_hist{s}_{h}
    wire [3:0]   hist_rd_men;
    wire [3:0]   hist_rd_ren;
    wire [31:0]  hist_rd_addr;
    wire [255:0] hist_rd_data;
    wire [7:0]   hist_wr_men;
    wire [7:0]   hist_wr_wen;
    wire [31:0]  hist_wr_addr;
    wire [255:0] hist_wr_data;
    wire [127:0] hist_wr_bm;

    // Histogram memory test
    wire         hist_bist_start;
    wire         hist_bist_done;
    wire         hist_bist_fail;
    wire         hist_bist_busy;
    wire         mbist_en;
    wire         mbist_men;
    wire         mbist_wen;
    wire         mbist_ren;
    wire [7:0]   mbist_addr;
    wire [31:0]  mbist_din;
    wire [31:0]  mbist_bm;
    wire         mbist_rd_men;
    wire         mbist_wr_men;

    // Synchronize the resets
    // Every core register but the isolation registers takes the copy whose
    // assertion is synchronized, so that a core reset reaches a memory's
    // control pins and the control side only after a clock edge. The
    // isolation registers take the reset at once.
    swc_reset_sync u_core_reset_sync (
        .clk            (clk),
        .rst_n_in       (rst_n),
        .test_mode      (test_mode),
        .rst_n_out      (core_rst_n),
        .rst_n_sync_out (core_rst_n_sync)
    );

    swc_reset_sync u_control_reset_sync (
        .clk            (ctl_clk),
        .rst_n_in       (ctl_rst_n),
        .test_mode      (test_mode),
        .rst_n_out      (control_rst_n),
        .rst_n_sync_out (control_rst_n_sync)
    );

    // Synchronize power good
    swc_sync #(
        .RESET_VALUE (1'b0)
    ) u_pwr_good_sync (
        .clk   (clk),
        .rst_n (core_rst_n_sync),
        .d     (pwr_good),
        .q     (pwr_good_sync)
    );

    // Control port
    assign unused_protection = {axi_awprot, axi_arprot};

    swc_axi_lite u_axi_lite (
        .clk             (ctl_clk),
        .rst_n           (control_rst_n),
        .rst_n_sync      (control_rst_n_sync),
        .axi_awaddr      (axi_awaddr),
        .axi_awvalid     (axi_awvalid),
        .axi_awready     (axi_awready),
        .axi_wdata       (axi_wdata),
        .axi_wstrb       (axi_wstrb),
        .axi_wvalid      (axi_wvalid),
        .axi_wready      (axi_wready),
        .axi_bresp       (axi_bresp),
        .axi_bvalid      (axi_bvalid),
        .axi_bready      (axi_bready),
        .axi_araddr      (axi_araddr),
        .axi_arvalid     (axi_arvalid),
        .axi_arready     (axi_arready),
        .axi_rdata       (axi_rdata),
        .axi_rresp       (axi_rresp),
        .axi_rvalid      (axi_rvalid),
        .axi_rready      (axi_rready),
        .request_valid   (request_valid),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .request_wstrb   (request_wstrb),
        .bridge_ready    (bridge_ready),
        .response_valid  (response_valid),
        .response_code   (response_code),
        .response_rdata  (response_rdata)
    );

    swc_bridge u_bridge (
        .ctl_clk             (ctl_clk),
        .ctl_rst_n_sync      (control_rst_n_sync),
        .request_valid       (request_valid),
        .request_write       (request_write),
        .request_address     (request_address),
        .request_wdata       (request_wdata),
        .request_wstrb       (request_wstrb),
        .bridge_ready        (bridge_ready),
        .response_valid      (response_valid),
        .response_code       (response_code),
        .response_rdata      (response_rdata),
        .clk                 (clk),
        .rst_n_sync          (core_rst_n_sync),
        .core_request        (core_request),
        .core_write          (core_write),
        .core_address        (core_address),
        .core_wdata          (core_wdata),
        .core_wstrb          (core_wstrb),
        .core_response       (core_response),
        .core_response_code  (core_response_code),
        .core_response_rdata (core_response_rdata)
    );

    // Registers, ownership, slice bus and memory test control
    assign stream_busy = pipe_busy | (|hist_busy);

    swc_regfile u_regfile (
        .clk                (clk),
        .rst_n              (core_rst_n_sync),
        .rst_n_sync         (core_rst_n_sync),
        .request            (core_request),
        .request_write      (core_write),
        .request_address    (core_address),
        .request_wdata      (core_wdata),
        .request_wstrb      (core_wstrb),
        .response           (core_response),
        .response_code      (core_response_code),
        .response_rdata     (core_response_rdata),
        .power_on_request   (power_on_request),
        .power_off_request  (power_off_request),
        .power_timeout      (power_timeout),
        .power_state        (power_state),
        .slices_on          (slices_on),
        .up_timeout_event   (up_timeout_event),
        .down_timeout_event (down_timeout_event),
        .power_lost_event   (power_lost_event),
        .accept             (accept),
        .stream_busy        (stream_busy),
        .hist_access_valid  (hist_access_valid),
        .hist_access_write  (hist_access_write),
        .hist_access_half   (hist_access_half),
        .hist_access_set    (hist_access_set),
        .hist_access_wdata  (hist_access_wdata),
        .hist_access_ready  (hist_access_ready),
        .hist_access_rdata  (hist_access_rdata),
        .slice_reg_valid    (reg_valid),
        .slice_reg_write    (reg_write),
        .slice_reg_addr     (reg_addr),
        .slice_reg_wdata    (reg_wdata),
        .slice_reg_ready    (reg_ready),
        .slice_reg_rdata    (reg_rdata),
        .slice_bist_start   (slice_bist_start),
        .slice_bist_done    (bist_done),
        .slice_bist_fail    (bist_fail),
        .hist_bist_start    (hist_bist_start),
        .hist_bist_done     (hist_bist_done),
        .hist_bist_fail     (hist_bist_fail)
    );

    // Power sequencer
    swc_power_seq u_power_seq (
        .clk                (clk),
        .rst_n_sync         (core_rst_n_sync),
        .power_on_request   (power_on_request),
        .power_off_request  (power_off_request),
        .power_timeout      (power_timeout),
        .pwr_good_sync      (pwr_good_sync),
        .pwr_req            (sequencer_pwr_req),
        .slice_clock_enable (slice_clock_enable),
        .slice_rst_n        (sequencer_slice_rst_n),
        .isolate_next       (isolate_next),
        .power_state        (power_state),
        .slices_on          (slices_on),
        .flush              (flush),
        .up_timeout_event   (up_timeout_event),
        .down_timeout_event (down_timeout_event),
        .power_lost_event   (power_lost_event)
    );

    // Isolation registers
    // They clamp at once on a core reset and are loaded from the sequencer a
    // cycle ahead, so that isolation never crosses the die within a cycle.
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            isolate_south <= 4'b1111;
            isolate_north <= 4'b1111;
        end else begin
            isolate_south <= {4{isolate_next}};
            isolate_north <= {4{isolate_next}};
        end
    end

    // Hold isolation off, the slices out of the sequencer's reset and the
    // power request high in test mode, so that shifting never clamps a chain
    assign clamp_south = isolate_south & {4{~test_mode}};
    assign clamp_north = isolate_north & {4{~test_mode}};
    assign slice_rst_n = test_mode ? {4{rst_n}} : sequencer_slice_rst_n;
    assign pwr_req = sequencer_pwr_req | test_mode;

    // Vector pipeline
    swc_vector_pipe u_vector_pipe (
        .clk        (clk),
        .rst_n      (core_rst_n_sync),
        .accept     (accept),
        .flush      (flush),
        .ps_valid   (ps_valid),
        .ps_set     (ps_set),
        .ps_expect  (ps_expect),
        .ps_mask    (ps_mask),
        .vec_valid  (vec_valid),
        .vec_set    (vec_set),
        .vec_expect (vec_expect),
        .vec_mask   (vec_mask),
        .hist_valid (hist_valid),
        .hist_set   (hist_set),
        .fail_q     (fail_q),
        .ps_fail    (ps_fail),
        .busy       (pipe_busy)
    );

    // Histogram memory test, reads on port A and writes on port B
    assign mbist_rd_men = mbist_men & mbist_ren;
    assign mbist_wr_men = mbist_men & mbist_wen;

    swc_mbist #(
        .DATA_WIDTH (32),
        .MEMORIES   (8)
    ) u_mbist (
        .clk      (clk),
        .rst_n    (core_rst_n_sync),
        .start    (hist_bist_start),
        .bist_en  (mbist_en),
        .mem_men  (mbist_men),
        .mem_wen  (mbist_wen),
        .mem_ren  (mbist_ren),
        .mem_addr (mbist_addr),
        .mem_din  (mbist_din),
        .mem_bm   (mbist_bm),
        .mem_dout (hist_rd_data),
        .busy     (hist_bist_busy),
        .done     (hist_bist_done),
        .fail     (hist_bist_fail)
    );

    // Scan chains of the top, stitched in the layout
    assign scan_out[10:8] = 3'b000;
    assign unused_top_scan = {scan_in[10:8], hist_bist_busy};

    // Slice 0
    swc_clock_gate u_slice_clock_gate0 (
        .clk         (clk),
        .enable      (slice_clock_enable[0]),
        .test_enable (test_mode),
        .gated_clk   (slice_clk[0])
    );

    swc_slice u_slice0 (
        .clk        (slice_clk[0]),
        .rst_n      (slice_rst_n[0]),
        .tg_sample  (tg_sample[127:0]),
        .tg_code    (slice_tg_code[63:0]),
        .vec_valid  (vec_valid[0]),
        .vec_set    (vec_set[7:0]),
        .vec_expect (vec_expect[15:0]),
        .vec_mask   (vec_mask[7:0]),
        .fail       (slice_fail[7:0]),
        .reg_valid  (reg_valid[0]),
        .reg_write  (reg_write[0]),
        .reg_addr   (reg_addr[11:0]),
        .reg_wdata  (reg_wdata[15:0]),
        .reg_ready  (slice_reg_ready[0]),
        .reg_rdata  (slice_reg_rdata[15:0]),
        .bist_start (slice_bist_start[0]),
        .bist_done  (slice_bist_done[0]),
        .bist_fail  (slice_bist_fail[0]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[1:0]),
        .scan_out   (slice_scan_out[1:0])
    );

    swc_clamp #(
        .WIDTH (64),
        .VALUE (1'b0)
    ) u_clamp_code0 (
        .data_in  (slice_tg_code[63:0]),
        .isolate  (clamp_south[0]),
        .data_out (tg_code[63:0])
    );

    swc_clamp #(
        .WIDTH (8),
        .VALUE (1'b0)
    ) u_clamp_fail0 (
        .data_in  (slice_fail[7:0]),
        .isolate  (clamp_north[0]),
        .data_out (fail[7:0])
    );

    swc_clamp #(
        .WIDTH (1),
        .VALUE (1'b0)
    ) u_clamp_reg_ready0 (
        .data_in  (slice_reg_ready[0]),
        .isolate  (clamp_north[0]),
        .data_out (reg_ready[0])
    );

    swc_clamp #(
        .WIDTH (16),
        .VALUE (1'b0)
    ) u_clamp_reg_rdata0 (
        .data_in  (slice_reg_rdata[15:0]),
        .isolate  (clamp_north[0]),
        .data_out (reg_rdata[15:0])
    );

    swc_clamp #(
        .WIDTH (1),
        .VALUE (1'b0)
    ) u_clamp_bist_done0 (
        .data_in  (slice_bist_done[0]),
        .isolate  (clamp_north[0]),
        .data_out (bist_done[0])
    );

    swc_clamp #(
        .WIDTH (1),
        .VALUE (1'b1)
    ) u_clamp_bist_fail0 (
        .data_in  (slice_bist_fail[0]),
        .isolate  (clamp_north[0]),
        .data_out (bist_fail[0])
    );

    swc_clamp #(
        .WIDTH (2),
        .VALUE (1'b0)
    ) u_clamp_scan0 (
        .data_in  (slice_scan_out[1:0]),
        .isolate  (clamp_north[0]),
        .data_out (scan_out[1:0])
    );

    swc_hist_update u_hist_update0 (
        .clk       (clk),
        .rst_n_sync (core_rst_n_sync),
        .flush     (flush),
        .vec_valid (hist_valid),
        .vec_set   (hist_set),
        .fail      (fail[7:0]),
        .fail_q    (fail_q[7:0]),
        .busy      (hist_busy[0]),
        .acc_valid (hist_access_valid[0]),
        .acc_write (hist_access_write),
        .acc_half  (hist_access_half),
        .acc_set   (hist_access_set),
        .acc_wdata (hist_access_wdata),
        .acc_ready (hist_access_ready[0]),
        .acc_rdata (hist_access_rdata[31:0]),
        .rd_men    (hist_rd_men[0]),
        .rd_ren    (hist_rd_ren[0]),
        .rd_addr   (hist_rd_addr[7:0]),
        .rd_data0  (hist_rd_data[31:0]),
        .rd_data1  (hist_rd_data[63:32]),
        .wr_men    (hist_wr_men[1:0]),
        .wr_wen    (hist_wr_wen[1:0]),
        .wr_addr   (hist_wr_addr[7:0]),
        .wr_data0  (hist_wr_data[31:0]),
        .wr_data1  (hist_wr_data[63:32]),
        .wr_bm     (hist_wr_bm[31:0])
    );

    // Slice 1
    swc_clock_gate u_slice_clock_gate1 (
        .clk         (clk),
        .enable      (slice_clock_enable[1]),
        .test_enable (test_mode),
        .gated_clk   (slice_clk[1])
    );

    swc_slice u_slice1 (
        .clk        (slice_clk[1]),
        .rst_n      (slice_rst_n[1]),
        .tg_sample  (tg_sample[255:128]),
        .tg_code    (slice_tg_code[127:64]),
        .vec_valid  (vec_valid[1]),
        .vec_set    (vec_set[15:8]),
        .vec_expect (vec_expect[31:16]),
        .vec_mask   (vec_mask[15:8]),
        .fail       (slice_fail[15:8]),
        .reg_valid  (reg_valid[1]),
        .reg_write  (reg_write[1]),
        .reg_addr   (reg_addr[23:12]),
        .reg_wdata  (reg_wdata[31:16]),
        .reg_ready  (slice_reg_ready[1]),
        .reg_rdata  (slice_reg_rdata[31:16]),
        .bist_start (slice_bist_start[1]),
        .bist_done  (slice_bist_done[1]),
        .bist_fail  (slice_bist_fail[1]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[3:2]),
        .scan_out   (slice_scan_out[3:2])
    );

    swc_clamp #(
        .WIDTH (64),
        .VALUE (1'b0)
    ) u_clamp_code1 (
        .data_in  (slice_tg_code[127:64]),
        .isolate  (clamp_south[1]),
        .data_out (tg_code[127:64])
    );

    swc_clamp #(
        .WIDTH (8),
        .VALUE (1'b0)
    ) u_clamp_fail1 (
        .data_in  (slice_fail[15:8]),
        .isolate  (clamp_north[1]),
        .data_out (fail[15:8])
    );

    swc_clamp #(
        .WIDTH (1),
        .VALUE (1'b0)
    ) u_clamp_reg_ready1 (
        .data_in  (slice_reg_ready[1]),
        .isolate  (clamp_north[1]),
        .data_out (reg_ready[1])
    );

    swc_clamp #(
        .WIDTH (16),
        .VALUE (1'b0)
    ) u_clamp_reg_rdata1 (
        .data_in  (slice_reg_rdata[31:16]),
        .isolate  (clamp_north[1]),
        .data_out (reg_rdata[31:16])
    );

    swc_clamp #(
        .WIDTH (1),
        .VALUE (1'b0)
    ) u_clamp_bist_done1 (
        .data_in  (slice_bist_done[1]),
        .isolate  (clamp_north[1]),
        .data_out (bist_done[1])
    );

    swc_clamp #(
        .WIDTH (1),
        .VALUE (1'b1)
    ) u_clamp_bist_fail1 (
        .data_in  (slice_bist_fail[1]),
        .isolate  (clamp_north[1]),
        .data_out (bist_fail[1])
    );

    swc_clamp #(
        .WIDTH (2),
        .VALUE (1'b0)
    ) u_clamp_scan1 (
        .data_in  (slice_scan_out[3:2]),
        .isolate  (clamp_north[1]),
        .data_out (scan_out[3:2])
    );

    swc_hist_update u_hist_update1 (
        .clk       (clk),
        .rst_n_sync (core_rst_n_sync),
        .flush     (flush),
        .vec_valid (hist_valid),
        .vec_set   (hist_set),
        .fail      (fail[15:8]),
        .fail_q    (fail_q[15:8]),
        .busy      (hist_busy[1]),
        .acc_valid (hist_access_valid[1]),
        .acc_write (hist_access_write),
        .acc_half  (hist_access_half),
        .acc_set   (hist_access_set),
        .acc_wdata (hist_access_wdata),
        .acc_ready (hist_access_ready[1]),
        .acc_rdata (hist_access_rdata[63:32]),
        .rd_men    (hist_rd_men[1]),
        .rd_ren    (hist_rd_ren[1]),
        .rd_addr   (hist_rd_addr[15:8]),
        .rd_data0  (hist_rd_data[95:64]),
        .rd_data1  (hist_rd_data[127:96]),
        .wr_men    (hist_wr_men[3:2]),
        .wr_wen    (hist_wr_wen[3:2]),
        .wr_addr   (hist_wr_addr[15:8]),
        .wr_data0  (hist_wr_data[95:64]),
        .wr_data1  (hist_wr_data[127:96]),
        .wr_bm     (hist_wr_bm[63:32])
    );

    // Slice 2
    swc_clock_gate u_slice_clock_gate2 (
        .clk         (clk),
        .enable      (slice_clock_enable[2]),
        .test_enable (test_mode),
        .gated_clk   (slice_clk[2])
    );

    swc_slice u_slice2 (
        .clk        (slice_clk[2]),
        .rst_n      (slice_rst_n[2]),
        .tg_sample  (tg_sample[383:256]),
        .tg_code    (slice_tg_code[191:128]),
        .vec_valid  (vec_valid[2]),
        .vec_set    (vec_set[23:16]),
        .vec_expect (vec_expect[47:32]),
        .vec_mask   (vec_mask[23:16]),
        .fail       (slice_fail[23:16]),
        .reg_valid  (reg_valid[2]),
        .reg_write  (reg_write[2]),
        .reg_addr   (reg_addr[35:24]),
        .reg_wdata  (reg_wdata[47:32]),
        .reg_ready  (slice_reg_ready[2]),
        .reg_rdata  (slice_reg_rdata[47:32]),
        .bist_start (slice_bist_start[2]),
        .bist_done  (slice_bist_done[2]),
        .bist_fail  (slice_bist_fail[2]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[5:4]),
        .scan_out   (slice_scan_out[5:4])
    );

    swc_clamp #(
        .WIDTH (64),
        .VALUE (1'b0)
    ) u_clamp_code2 (
        .data_in  (slice_tg_code[191:128]),
        .isolate  (clamp_south[2]),
        .data_out (tg_code[191:128])
    );

    swc_clamp #(
        .WIDTH (8),
        .VALUE (1'b0)
    ) u_clamp_fail2 (
        .data_in  (slice_fail[23:16]),
        .isolate  (clamp_north[2]),
        .data_out (fail[23:16])
    );

    swc_clamp #(
        .WIDTH (1),
        .VALUE (1'b0)
    ) u_clamp_reg_ready2 (
        .data_in  (slice_reg_ready[2]),
        .isolate  (clamp_north[2]),
        .data_out (reg_ready[2])
    );

    swc_clamp #(
        .WIDTH (16),
        .VALUE (1'b0)
    ) u_clamp_reg_rdata2 (
        .data_in  (slice_reg_rdata[47:32]),
        .isolate  (clamp_north[2]),
        .data_out (reg_rdata[47:32])
    );

    swc_clamp #(
        .WIDTH (1),
        .VALUE (1'b0)
    ) u_clamp_bist_done2 (
        .data_in  (slice_bist_done[2]),
        .isolate  (clamp_north[2]),
        .data_out (bist_done[2])
    );

    swc_clamp #(
        .WIDTH (1),
        .VALUE (1'b1)
    ) u_clamp_bist_fail2 (
        .data_in  (slice_bist_fail[2]),
        .isolate  (clamp_north[2]),
        .data_out (bist_fail[2])
    );

    swc_clamp #(
        .WIDTH (2),
        .VALUE (1'b0)
    ) u_clamp_scan2 (
        .data_in  (slice_scan_out[5:4]),
        .isolate  (clamp_north[2]),
        .data_out (scan_out[5:4])
    );

    swc_hist_update u_hist_update2 (
        .clk       (clk),
        .rst_n_sync (core_rst_n_sync),
        .flush     (flush),
        .vec_valid (hist_valid),
        .vec_set   (hist_set),
        .fail      (fail[23:16]),
        .fail_q    (fail_q[23:16]),
        .busy      (hist_busy[2]),
        .acc_valid (hist_access_valid[2]),
        .acc_write (hist_access_write),
        .acc_half  (hist_access_half),
        .acc_set   (hist_access_set),
        .acc_wdata (hist_access_wdata),
        .acc_ready (hist_access_ready[2]),
        .acc_rdata (hist_access_rdata[95:64]),
        .rd_men    (hist_rd_men[2]),
        .rd_ren    (hist_rd_ren[2]),
        .rd_addr   (hist_rd_addr[23:16]),
        .rd_data0  (hist_rd_data[159:128]),
        .rd_data1  (hist_rd_data[191:160]),
        .wr_men    (hist_wr_men[5:4]),
        .wr_wen    (hist_wr_wen[5:4]),
        .wr_addr   (hist_wr_addr[23:16]),
        .wr_data0  (hist_wr_data[159:128]),
        .wr_data1  (hist_wr_data[191:160]),
        .wr_bm     (hist_wr_bm[95:64])
    );

    // Slice 3
    swc_clock_gate u_slice_clock_gate3 (
        .clk         (clk),
        .enable      (slice_clock_enable[3]),
        .test_enable (test_mode),
        .gated_clk   (slice_clk[3])
    );

    swc_slice u_slice3 (
        .clk        (slice_clk[3]),
        .rst_n      (slice_rst_n[3]),
        .tg_sample  (tg_sample[511:384]),
        .tg_code    (slice_tg_code[255:192]),
        .vec_valid  (vec_valid[3]),
        .vec_set    (vec_set[31:24]),
        .vec_expect (vec_expect[63:48]),
        .vec_mask   (vec_mask[31:24]),
        .fail       (slice_fail[31:24]),
        .reg_valid  (reg_valid[3]),
        .reg_write  (reg_write[3]),
        .reg_addr   (reg_addr[47:36]),
        .reg_wdata  (reg_wdata[63:48]),
        .reg_ready  (slice_reg_ready[3]),
        .reg_rdata  (slice_reg_rdata[63:48]),
        .bist_start (slice_bist_start[3]),
        .bist_done  (slice_bist_done[3]),
        .bist_fail  (slice_bist_fail[3]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[7:6]),
        .scan_out   (slice_scan_out[7:6])
    );

    swc_clamp #(
        .WIDTH (64),
        .VALUE (1'b0)
    ) u_clamp_code3 (
        .data_in  (slice_tg_code[255:192]),
        .isolate  (clamp_south[3]),
        .data_out (tg_code[255:192])
    );

    swc_clamp #(
        .WIDTH (8),
        .VALUE (1'b0)
    ) u_clamp_fail3 (
        .data_in  (slice_fail[31:24]),
        .isolate  (clamp_north[3]),
        .data_out (fail[31:24])
    );

    swc_clamp #(
        .WIDTH (1),
        .VALUE (1'b0)
    ) u_clamp_reg_ready3 (
        .data_in  (slice_reg_ready[3]),
        .isolate  (clamp_north[3]),
        .data_out (reg_ready[3])
    );

    swc_clamp #(
        .WIDTH (16),
        .VALUE (1'b0)
    ) u_clamp_reg_rdata3 (
        .data_in  (slice_reg_rdata[63:48]),
        .isolate  (clamp_north[3]),
        .data_out (reg_rdata[63:48])
    );

    swc_clamp #(
        .WIDTH (1),
        .VALUE (1'b0)
    ) u_clamp_bist_done3 (
        .data_in  (slice_bist_done[3]),
        .isolate  (clamp_north[3]),
        .data_out (bist_done[3])
    );

    swc_clamp #(
        .WIDTH (1),
        .VALUE (1'b1)
    ) u_clamp_bist_fail3 (
        .data_in  (slice_bist_fail[3]),
        .isolate  (clamp_north[3]),
        .data_out (bist_fail[3])
    );

    swc_clamp #(
        .WIDTH (2),
        .VALUE (1'b0)
    ) u_clamp_scan3 (
        .data_in  (slice_scan_out[7:6]),
        .isolate  (clamp_north[3]),
        .data_out (scan_out[7:6])
    );

    swc_hist_update u_hist_update3 (
        .clk       (clk),
        .rst_n_sync (core_rst_n_sync),
        .flush     (flush),
        .vec_valid (hist_valid),
        .vec_set   (hist_set),
        .fail      (fail[31:24]),
        .fail_q    (fail_q[31:24]),
        .busy      (hist_busy[3]),
        .acc_valid (hist_access_valid[3]),
        .acc_write (hist_access_write),
        .acc_half  (hist_access_half),
        .acc_set   (hist_access_set),
        .acc_wdata (hist_access_wdata),
        .acc_ready (hist_access_ready[3]),
        .acc_rdata (hist_access_rdata[127:96]),
        .rd_men    (hist_rd_men[3]),
        .rd_ren    (hist_rd_ren[3]),
        .rd_addr   (hist_rd_addr[31:24]),
        .rd_data0  (hist_rd_data[223:192]),
        .rd_data1  (hist_rd_data[255:224]),
        .wr_men    (hist_wr_men[7:6]),
        .wr_wen    (hist_wr_wen[7:6]),
        .wr_addr   (hist_wr_addr[31:24]),
        .wr_data0  (hist_wr_data[223:192]),
        .wr_data1  (hist_wr_data[255:224]),
        .wr_bm     (hist_wr_bm[127:96])
    );

    // Histogram memories

    swc_sram_tp256x32 u_hist0_0 (
        .clk          (clk),
        .rd_men       (hist_rd_men[0]),
        .rd_ren       (hist_rd_ren[0]),
        .rd_addr      (hist_rd_addr[7:0]),
        .rd_data      (hist_rd_data[31:0]),
        .wr_men       (hist_wr_men[0]),
        .wr_wen       (hist_wr_wen[0]),
        .wr_addr      (hist_wr_addr[7:0]),
        .wr_data      (hist_wr_data[31:0]),
        .wr_bm        (hist_wr_bm[31:0]),
        .bist_en      (mbist_en),
        .bist_rd_men  (mbist_rd_men),
        .bist_rd_ren  (mbist_ren),
        .bist_rd_addr (mbist_addr),
        .bist_wr_men  (mbist_wr_men),
        .bist_wr_wen  (mbist_wen),
        .bist_wr_addr (mbist_addr),
        .bist_wr_data (mbist_din),
        .bist_wr_bm   (mbist_bm)
    );

    swc_sram_tp256x32 u_hist0_1 (
        .clk          (clk),
        .rd_men       (hist_rd_men[0]),
        .rd_ren       (hist_rd_ren[0]),
        .rd_addr      (hist_rd_addr[7:0]),
        .rd_data      (hist_rd_data[63:32]),
        .wr_men       (hist_wr_men[1]),
        .wr_wen       (hist_wr_wen[1]),
        .wr_addr      (hist_wr_addr[7:0]),
        .wr_data      (hist_wr_data[63:32]),
        .wr_bm        (hist_wr_bm[31:0]),
        .bist_en      (mbist_en),
        .bist_rd_men  (mbist_rd_men),
        .bist_rd_ren  (mbist_ren),
        .bist_rd_addr (mbist_addr),
        .bist_wr_men  (mbist_wr_men),
        .bist_wr_wen  (mbist_wen),
        .bist_wr_addr (mbist_addr),
        .bist_wr_data (mbist_din),
        .bist_wr_bm   (mbist_bm)
    );

    swc_sram_tp256x32 u_hist1_0 (
        .clk          (clk),
        .rd_men       (hist_rd_men[1]),
        .rd_ren       (hist_rd_ren[1]),
        .rd_addr      (hist_rd_addr[15:8]),
        .rd_data      (hist_rd_data[95:64]),
        .wr_men       (hist_wr_men[2]),
        .wr_wen       (hist_wr_wen[2]),
        .wr_addr      (hist_wr_addr[15:8]),
        .wr_data      (hist_wr_data[95:64]),
        .wr_bm        (hist_wr_bm[63:32]),
        .bist_en      (mbist_en),
        .bist_rd_men  (mbist_rd_men),
        .bist_rd_ren  (mbist_ren),
        .bist_rd_addr (mbist_addr),
        .bist_wr_men  (mbist_wr_men),
        .bist_wr_wen  (mbist_wen),
        .bist_wr_addr (mbist_addr),
        .bist_wr_data (mbist_din),
        .bist_wr_bm   (mbist_bm)
    );

    swc_sram_tp256x32 u_hist1_1 (
        .clk          (clk),
        .rd_men       (hist_rd_men[1]),
        .rd_ren       (hist_rd_ren[1]),
        .rd_addr      (hist_rd_addr[15:8]),
        .rd_data      (hist_rd_data[127:96]),
        .wr_men       (hist_wr_men[3]),
        .wr_wen       (hist_wr_wen[3]),
        .wr_addr      (hist_wr_addr[15:8]),
        .wr_data      (hist_wr_data[127:96]),
        .wr_bm        (hist_wr_bm[63:32]),
        .bist_en      (mbist_en),
        .bist_rd_men  (mbist_rd_men),
        .bist_rd_ren  (mbist_ren),
        .bist_rd_addr (mbist_addr),
        .bist_wr_men  (mbist_wr_men),
        .bist_wr_wen  (mbist_wen),
        .bist_wr_addr (mbist_addr),
        .bist_wr_data (mbist_din),
        .bist_wr_bm   (mbist_bm)
    );

    swc_sram_tp256x32 u_hist2_0 (
        .clk          (clk),
        .rd_men       (hist_rd_men[2]),
        .rd_ren       (hist_rd_ren[2]),
        .rd_addr      (hist_rd_addr[23:16]),
        .rd_data      (hist_rd_data[159:128]),
        .wr_men       (hist_wr_men[4]),
        .wr_wen       (hist_wr_wen[4]),
        .wr_addr      (hist_wr_addr[23:16]),
        .wr_data      (hist_wr_data[159:128]),
        .wr_bm        (hist_wr_bm[95:64]),
        .bist_en      (mbist_en),
        .bist_rd_men  (mbist_rd_men),
        .bist_rd_ren  (mbist_ren),
        .bist_rd_addr (mbist_addr),
        .bist_wr_men  (mbist_wr_men),
        .bist_wr_wen  (mbist_wen),
        .bist_wr_addr (mbist_addr),
        .bist_wr_data (mbist_din),
        .bist_wr_bm   (mbist_bm)
    );

    swc_sram_tp256x32 u_hist2_1 (
        .clk          (clk),
        .rd_men       (hist_rd_men[2]),
        .rd_ren       (hist_rd_ren[2]),
        .rd_addr      (hist_rd_addr[23:16]),
        .rd_data      (hist_rd_data[191:160]),
        .wr_men       (hist_wr_men[5]),
        .wr_wen       (hist_wr_wen[5]),
        .wr_addr      (hist_wr_addr[23:16]),
        .wr_data      (hist_wr_data[191:160]),
        .wr_bm        (hist_wr_bm[95:64]),
        .bist_en      (mbist_en),
        .bist_rd_men  (mbist_rd_men),
        .bist_rd_ren  (mbist_ren),
        .bist_rd_addr (mbist_addr),
        .bist_wr_men  (mbist_wr_men),
        .bist_wr_wen  (mbist_wen),
        .bist_wr_addr (mbist_addr),
        .bist_wr_data (mbist_din),
        .bist_wr_bm   (mbist_bm)
    );

    swc_sram_tp256x32 u_hist3_0 (
        .clk          (clk),
        .rd_men       (hist_rd_men[3]),
        .rd_ren       (hist_rd_ren[3]),
        .rd_addr      (hist_rd_addr[31:24]),
        .rd_data      (hist_rd_data[223:192]),
        .wr_men       (hist_wr_men[6]),
        .wr_wen       (hist_wr_wen[6]),
        .wr_addr      (hist_wr_addr[31:24]),
        .wr_data      (hist_wr_data[223:192]),
        .wr_bm        (hist_wr_bm[127:96]),
        .bist_en      (mbist_en),
        .bist_rd_men  (mbist_rd_men),
        .bist_rd_ren  (mbist_ren),
        .bist_rd_addr (mbist_addr),
        .bist_wr_men  (mbist_wr_men),
        .bist_wr_wen  (mbist_wen),
        .bist_wr_addr (mbist_addr),
        .bist_wr_data (mbist_din),
        .bist_wr_bm   (mbist_bm)
    );

    swc_sram_tp256x32 u_hist3_1 (
        .clk          (clk),
        .rd_men       (hist_rd_men[3]),
        .rd_ren       (hist_rd_ren[3]),
        .rd_addr      (hist_rd_addr[31:24]),
        .rd_data      (hist_rd_data[255:224]),
        .wr_men       (hist_wr_men[7]),
        .wr_wen       (hist_wr_wen[7]),
        .wr_addr      (hist_wr_addr[31:24]),
        .wr_data      (hist_wr_data[255:224]),
        .wr_bm        (hist_wr_bm[127:96]),
        .bist_en      (mbist_en),
        .bist_rd_men  (mbist_rd_men),
        .bist_rd_ren  (mbist_ren),
        .bist_rd_addr (mbist_addr),
        .bist_wr_men  (mbist_wr_men),
        .bist_wr_wen  (mbist_wen),
        .bist_wr_addr (mbist_addr),
        .bist_wr_data (mbist_din),
        .bist_wr_bm   (mbist_bm)
    );

endmodule
