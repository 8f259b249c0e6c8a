CHECK_THREADS ?= 4

# FOUR-STATE SIMULATION
# $(1): top module, $(2): file list, $(3): threads.
# The sky130 cell models are taken in their functional form, and no model
# keeps its specify block, so netlists start from X with zero delays.
check_sim = poppy sim --top $(1) --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -nospecify --threads $(3) --build-threads $(3) -f $(2)

# ROUTER SESSION
# $(1): script, $(2): log. One line, so a recipe can put settings ahead of it.
check_layout = laypnr -no_init -no_splash -threads $(CHECK_THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
