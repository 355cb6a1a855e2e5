# ============================================================================
# sim.mk: simulator commands of the scan and reset checks
# ============================================================================

SIM_THREADS ?= 6

# Four states, registers and memories start unknown. Cell and macro models
# carry no time unit and take the benches' own.
SIM_OPTIONS = --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps

# $(call simulate,log,top,arguments): compile and run; exits 1 on $error
simulate = poppy sim --top $(2) $(SIM_OPTIONS) $(3) > $(1) 2>&1

# $(call simulate_beside,log,top,second top,arguments): the same with a
# second top module, such as a monitor, beside the first
simulate_beside = poppy sim --top $(2) --top $(3) $(SIM_OPTIONS) $(4) > $(1) 2>&1
