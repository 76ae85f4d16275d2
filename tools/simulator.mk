# Four-state simulation with poppy: $(call four_state_sim,TOP,FILE_LIST,SEED)
POPPY ?= poppy
four_state_sim = $(POPPY) sim -f $(2) --top $(1) --seed $(3)

# Options for a run from a random start state: $(1) seed, $(2) module whose state is randomized
four_state_random_start = --two-state=random:$(1) --two-state-module $(2)
