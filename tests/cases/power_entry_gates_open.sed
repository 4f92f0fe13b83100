# power_entry_gates_open.sed : hold the tile clock gate and every entry gate open
/\\u_tile_gate\.u_icg\|g_entry\[[0-9]*\]\.u_entry\.u_gate\.u_icg/,/;/ s/\.ENA([^)]*)/.ENA(1'b1)/
