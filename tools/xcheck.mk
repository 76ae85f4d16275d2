# Four-state simulator (poppy) for the reset check in tests/xcheck:
#   $(call xcheck_sim,FILE_LIST,TOP,SEED)
# Registers and memories start unknown, which is poppy's default. One thread
# simulates and builds take four, to share the machine.
XCHECK_POPPY ?= poppy
XCHECK_POPPY_THREADS ?= 1
XCHECK_POPPY_BUILD_THREADS ?= 4
xcheck_sim = $(XCHECK_POPPY) sim -f $(1) --top $(2) --seed $(3) \
	--threads $(XCHECK_POPPY_THREADS) --build-threads $(XCHECK_POPPY_BUILD_THREADS)
