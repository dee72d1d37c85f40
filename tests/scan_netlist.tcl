read_db $::env(SCAN_DIR)/$::env(BLOCK).odb
write_verilog $::env(SCAN_DIR)/$::env(BLOCK).v
