source flow/common.tcl

# The trunk audit reads routed wires from a DEF, and the ECO stage saves only its database.
set dir [setting FLOW_DIR]
read_db $dir/10_eco.odb
write_def $dir/10_eco.def
