source flow/lsu_top/setup.tcl
read_db $results/$::env(REPAIR_LAST).odb

# the router's patches go with extraction, so the layout is written first; the parasitics of the final
# layout come from flow/extract.tcl, and flow/lsu_top/report.tcl times them
write_def $results/final.def
write_verilog $results/final.v
write_db $results/final.odb
