# ============================================================================
# simulation.mk : simulator command for the own checks
# ============================================================================

SIM = $(PINNED) poppy sim

# Runs a testbench in four states and returns the simulator's status, which
# fails on $error. Parameters are NAME=VALUE words. A netlist run leaves out
# the cells' timing paths and checks, so the cell models act with no delay.
# $(call simulation,TOP,FILE_LIST,LOG,PARAMETERS,PLUSARGS,NETLIST)
simulation = $(SIM) --threads $(THREADS) --timescale 1ns/1ps $(if $(6),-nospecify) \
    $(foreach parameter,$(4),-G $(parameter)) $(5) -f $(2) --top $(1) > $(3) 2>&1
