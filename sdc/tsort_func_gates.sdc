# ============================================================================
# tsort_func_gates.sdc : block top, functional mode, port reset gates
# ============================================================================
# Sign-off and flat timing read this file after tsort_func.sdc. Synthesis
# and layout do not, so that they keep the reset gates' paths fast as well,
# nor does the hand-off SDC, which is read against the block's timing model
# where these cells do not exist.

# ----------------------------------------------------------------------------
# Lane handshake gates
# ----------------------------------------------------------------------------
# The synchronized core reset reaches enq_ready and deq_valid through their
# reset gates, and only its fall, which is asynchronous, passes them: when it
# rises at a clk edge the ready registers and the output stages are still
# cleared by the registered fan-out, so the gates stay closed (proved by
# make formal-port-gate). Its rise is no setup path to these ports.
set_false_path -setup -from [get_cells {u_reset.u_core_sync.stage2*}] -to [get_ports {enq_ready[*] deq_valid[*]}]
