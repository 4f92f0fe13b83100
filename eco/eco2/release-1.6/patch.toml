# ============================================================================
# patch.toml : ECO 2 on the base top, in spare cells
# ============================================================================
# Functions are over registers, q('NAME') for a register's output, and
# ports, p('NAME'). A pin takes the net of the layout that carries its
# function nearest the spare, or port('NAME') the port's own net,
# cell('NAME') the output of a cell above, or clock('NAME') the clock net of
# a register. A cell is the nearest free spare
# of its role to what it is placed near.

# Every spare comes from the control region's groups, in the register
# block's and port's own rows. Spares of the spine beside the memories, which
# its crowded rows took the first cells to, made the router move neighbours
# onto M6 and M7 (run release-1.4, first ECO build).
region = "control"

[functions]
core_alive = "(p('test_mode') & p('rst_n')) | (~p('test_mode') & q('u_reset.u_core_sync.stage2'))"
accept     = "q('u_regs.armed') & core_alive & q('u_regs.u_req_sync.stage2') & ~q('u_regs.ack')"
write      = "q('u_ahb.write_q')"
bit18      = "q('u_ahb.wdata_bit18_q')"
status     = "~q('u_ahb.word_q[5]') & q('u_ahb.word_q[4]')"
read_clear = "accept & ~write & status & ~q('u_ahb.word_q[3]')"
a5         = "p('ahb_haddr[5]')"
a6         = "p('ahb_haddr[6]')"
a7         = "p('ahb_haddr[7]')"
writable   = "~a7 & ~a6 & ~a5 & ~p('ahb_haddr[4]') & (p('ahb_haddr[3]') | p('ahb_haddr[2]'))"
mapped     = "~p('ahb_haddr[11]') & ~p('ahb_haddr[10]') & ~p('ahb_haddr[9]') & ~p('ahb_haddr[8]') & ((~a7 & ~a6 & ~a5 & (~p('ahb_haddr[4]') | (~p('ahb_haddr[3]') & ~p('ahb_haddr[2]')))) | (a7 ^ a6) | (a7 & a6 & ~a5))"
word_size  = "~p('ahb_hsize[2]') & p('ahb_hsize[1]') & ~p('ahb_hsize[0]')"
address_error = "~mapped | ~word_size | p('ahb_haddr[1]') | p('ahb_haddr[0]') | (p('ahb_hwrite') & ~writable)"

# ----------------------------------------------------------------------------
# Bit 18 of a write's data, held with wdata_q
# ----------------------------------------------------------------------------
# The port's wire runs straight to the flop, where the other bits pass a port
# buffer: two BUFx2 hold the bit until the flop's hold time has passed
[[cell]]
name   = "bit18_hold_0"
role   = "buf"
master = "BUFx2_ASAP7_75t_R"
near   = "u_ahb.wdata_q[0]"
pins   = { A = "port('ahb_hwdata[18]')" }

[[cell]]
name   = "bit18_hold_1"
role   = "buf"
master = "BUFx2_ASAP7_75t_R"
near   = "u_ahb.wdata_q[0]"
pins   = { A = "cell('bit18_hold_0')" }

# On wdata_q's gated clock, as the patched RTL's synthesis has it
[[cell]]
name = "bit18_flop"
role = "ff"
rtl  = "u_ahb.wdata_bit18_q"
near = "u_ahb.wdata_q[0]"
pins = { D = "cell('bit18_hold_1')", CLK = "clock('u_ahb.wdata_q[0]')" }

# ----------------------------------------------------------------------------
# Clear of the eight groups: a write with bit 18 in place of a read
# ----------------------------------------------------------------------------
# The base's clear is one gate of the accepted read, the TILE_STATUS bank and
# ~word_q[3], whose net runs to the eight lanes' decodes partly on M6. Its
# input of the accepted read takes the accepted write with bit 18 instead,
# so that the clear's net and its wires stay as they are, and the accepted
# read's net keeps its driver and its other loads.
[[rewire]]
function = "read_clear"
input    = "accept & ~write"
by       = "write18"

[[cell]]
name = "bit18_high"
role = "inv"
near = "write18"
pins = { A = "~bit18" }

[[cell]]
name = "accepted_write"
role = "and"
near = "write18"
pins = { A = "accept", B = "write" }

[[cell]]
name = "write18"
role = "and"
near = "write18"
pins = { A = "cell('accepted_write')", B = "bit18" }

# ----------------------------------------------------------------------------
# Writable: the TILE_STATUS words 16 to 23 too
# ----------------------------------------------------------------------------
# The address error takes a write as an error only outside the writable
# words and the TILE_STATUS words (haddr[7:5] = 010). Its gate's input of
# ~writable takes the new term. On release 1.6's base nothing else read the
# net of ~writable, so its inverter is left in place with an open output.
# haddr[5] and [7] are taken from their ports, whose wires reach only the
# port buffers, since a port's buffered wires can run on M6 and M7 (those of
# [7] on release 1.6's base, of both on release 1.5's); a spare buffer of
# each stands between the port and the logic, as every port has one.
[[rewire]]
function = "address_error"
input    = "~writable"
by       = "not_writable"

[[cell]]
name   = "a5_buffer"
role   = "buf"
master = "BUFx2_ASAP7_75t_R"
near   = "not_writable"
pins   = { A = "port('ahb_haddr[5]')" }

[[cell]]
name   = "a7_buffer"
role   = "buf"
master = "BUFx2_ASAP7_75t_R"
near   = "not_writable"
pins   = { A = "port('ahb_haddr[7]')" }

[[cell]]
name = "a5_a7_low"
role = "nor"
near = "not_writable"
pins = { A = "cell('a5_buffer')", B = "cell('a7_buffer')" }

# ~writable of the patch is a5 | a7 | (~a6 & ~a7 & (a4 | ~(a3 | a2))). The
# base's only net of writable lies behind its net of ~writable, so the low
# words that stay refused are built from the address nets and the decoder's
# net of ~a6 & ~a7.
[[cell]]
name = "a2_a3_low"
role = "nor"
near = "not_writable"
pins = { A = "p('ahb_haddr[2]')", B = "p('ahb_haddr[3]')" }

[[cell]]
name = "low_open"
role = "oai21"
near = "not_writable"
pins = { A1 = "p('ahb_haddr[4]')", A2 = "cell('a2_a3_low')", B = "~a6 & ~a7" }

[[cell]]
name = "not_writable"
role = "nand"
near = "not_writable"
pins = { A = "cell('a5_a7_low')", B = "cell('low_open')" }
