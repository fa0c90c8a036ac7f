# Eyedropper-LSU build

.PHONY: all
all: bank-place top-place

include tools/tools.mk
include tb/bench.mk
include tools/sim.mk
include model/murphi/model.mk
include flow/lsu_bank.mk
-include flow/lsu_top.mk
