# A routed database's extraction, in a session that writes no database:
# extract_parasitics drops the router's patches from the database it reads,
# and the ECO stages that time on this SPEF save their databases with the
# patches in place. A first threshold-swap ECO that extracted in its own
# session left no patch on any wire, and sign-off found 827 to 3,209 corner
# spacing markers on each of M2 to M4
# (top-vt-1).
source flow/common/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
set corners {slow}
source flow/common/load.tcl
# EXTRACT_FROM names the database: routed, or the top's eco.
set from $::env(EXTRACT_FROM)
read_db $::env(OUT_DIR)/$from.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUT_DIR)/$from.spef.tmp
