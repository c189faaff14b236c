# simulator commands of the project's own checks (scripts/checks.mk)
OWN_NETLIST_SIM = poppy sim --threads 4 -nospecify
OWN_RTL_SIM = poppy sim --threads 4 --seed 1

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../scripts/checks.mk)
