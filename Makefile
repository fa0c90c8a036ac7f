# Eyedropper-LSU build

.PHONY: all
all: signoff

-include tools/tools.mk
-include tb/bench.mk
-include model/murphi/model.mk
-include flow/lsu_bank.mk
-include flow/lsu_top.mk
