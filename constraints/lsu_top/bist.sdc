# the BIST run uses the functional clocks and case analysis
source constraints/lsu_top/func.sdc
