# Revision 2 patch: where each port of the patch meets revision 1
# port	kind	object
execute	q	u_regfile.execute
execute_write	q	u_regfile.execute_write
target_top	q	u_regfile.target_top
strobe_error	q	u_regfile.strobe_error
hist_running	q	u_regfile.hist_running
hist_fail	q	u_regfile.hist_fail
top_index[0]	q	u_regfile.top_index[0]
top_index[1]	q	u_regfile.top_index[1]
top_index[2]	q	u_regfile.top_index[2]
access_state[0]	q	u_regfile.access_state[0]
owner[0]	q	u_regfile.owner[0]
access_state[1]	q	u_regfile.access_state[1]
owner[1]	q	u_regfile.owner[1]
slice_running[0]	q	u_regfile.slice_running[0]
slice_fail[0]	q	u_regfile.slice_fail[0]
slice_running[1]	q	u_regfile.slice_running[1]
slice_fail[1]	q	u_regfile.slice_fail[1]
slice_running[2]	q	u_regfile.slice_running[2]
slice_fail[2]	q	u_regfile.slice_fail[2]
slice_running[3]	q	u_regfile.slice_running[3]
slice_fail[3]	q	u_regfile.slice_fail[3]
wdata_bit4	q	u_bridge.held_wdata[4]
rst_n_sync	mux_of	u_core_reset_sync.sync2
rdata0_old	old_d	u_regfile.response_rdata[0]
rdata0_new	new_d	u_regfile.response_rdata[0]
rdata1_old	old_d	u_regfile.response_rdata[1]
rdata1_new	new_d	u_regfile.response_rdata[1]
rdata4_old	old_d	u_regfile.response_rdata[4]
rdata4_new	new_d	u_regfile.response_rdata[4]
bist_fail	spare_q	u_regfile.error[4]
bist_fail_next	spare_d	u_regfile.error[4]
u_regfile.error[4]	spare_reset	u_regfile.error[3]
