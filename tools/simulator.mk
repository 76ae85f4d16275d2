# Four-state simulation with poppy: $(call four_state_sim,TOP,FILE_LIST,SEED)
POPPY ?= poppy
four_state_sim = $(POPPY) sim -f $(2) --top $(1) --seed $(3)
