// Revision 2 logic for spare cells
module swc_rev2_patch (
    input  wire       execute,
    input  wire       execute_write,
    input  wire       target_top,
    input  wire       strobe_error,
    input  wire [2:0] top_index,
    input  wire [1:0] access_state,
    input  wire [1:0] owner,
    input  wire [3:0] slice_running,
    input  wire       hist_running,
    input  wire [3:0] slice_fail,
    input  wire       hist_fail,
    input  wire       wdata_bit4,
    input  wire       rst_n_sync,
    input  wire       bist_fail,
    input  wire       rdata0_old,
    input  wire       rdata1_old,
    input  wire       rdata4_old,
    output wire       bist_fail_next,
    output wire       rdata0_new,
    output wire       rdata1_new,
    output wire       rdata4_new
);

    wire write_error;
    wire bist_done_set;
    wire bist_fail_event;
    wire read_top;
    wire read_id;
    wire read_error;
    wire rdata1_set_n;
    wire rdata4_set_n;
    wire rdata0_old_n;
    wire rdata1_old_n;
    wire rdata4_old_n;

    // Set BIST_FAIL at the edge that sets DONE, clear it by writing 1
    assign write_error = execute & execute_write & target_top & ~strobe_error & (top_index == 3'd4);
    assign bist_done_set = (owner == 2'd3) & ~(|slice_running) & ~hist_running;
    assign bist_fail_event = bist_done_set & ((|slice_fail) | hist_fail);
    assign bist_fail_next = bist_fail_event | (bist_fail & ~(write_error & wdata_bit4));

    // Read the new ID and ERROR bit 4 where revision 1 reads its top registers
    // The read data's synchronous reset comes from revision 1's own multiplexer.
    assign read_top = target_top & ~execute_write & (access_state[0] == access_state[1]);
    assign read_id = read_top & (top_index == 3'd0);
    assign read_error = read_top & (top_index == 3'd4);
    assign rdata1_set_n = ~(read_id & rst_n_sync);
    assign rdata4_set_n = ~(read_error & bist_fail & rst_n_sync);

    // Meet revision 1's late read data in the last gate before each register
    // The old data arrives late, behind the read data's reset, and passes an
    // inverter and one gate beside its register: a NOR gate that clears bit 0
    // and NAND gates that set bits 1 and 4 when the ID or ERROR is read.
    sg13g2_inv_1 rdata0_invert (
        .A (rdata0_old),
        .Y (rdata0_old_n)
    );

    sg13g2_nor2_1 rdata0_merge (
        .A (rdata0_old_n),
        .B (read_id),
        .Y (rdata0_new)
    );

    sg13g2_inv_1 rdata1_invert (
        .A (rdata1_old),
        .Y (rdata1_old_n)
    );

    sg13g2_nand2_1 rdata1_merge (
        .A (rdata1_old_n),
        .B (rdata1_set_n),
        .Y (rdata1_new)
    );

    sg13g2_inv_1 rdata4_invert (
        .A (rdata4_old),
        .Y (rdata4_old_n)
    );

    sg13g2_nand2_1 rdata4_merge (
        .A (rdata4_old_n),
        .B (rdata4_set_n),
        .Y (rdata4_new)
    );

endmodule
