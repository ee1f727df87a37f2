# four-state simulation of a testbench
# $(1) sources, $(2) top, $(3) log
four_state_sim = poppy sim $(1) --top $(2) --seed 1 --threads $(THREADS) --build-threads $(THREADS) > $(3) 2>&1

# the synthesis reader's rule check of the RTL, with the macro and clock gate models trusted
# $(1) sources, $(2) top, $(3) folder of its lists and log
synthesis_lint = gatesyn lint --top $(2) --rules chip --portable $(addprefix --ours ,$(MODELS)) \
	--gate ICGx1_ASAP7_75t_R --threads $(THREADS) --lists $(3)/lint_ $(1) > $(3)/lint.log 2>&1
