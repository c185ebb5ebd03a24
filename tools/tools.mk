# tool commands for the flow in flow/flow.mk

# cores that one eight-thread job is pinned to; a second job beside it takes CPUS=7-14
CPUS ?= 0-7
THREADS ?= 8
PIN_CPUS = taskset -c $(CPUS)

# synthesis: gatesyn with the script beside this file
SYNTH = $(PIN_CPUS) gatesyn tools/synth.tcl

# place and route: laypnr, which takes OpenROAD's Tcl
PNR = $(PIN_CPUS) laypnr -threads $(THREADS) -no_splash -exit

# pictures: OpenROAD, since the router draws none
VIEW = QT_QPA_PLATFORM=offscreen $(PIN_CPUS) openroad -no_splash -exit

# simulation, and equivalence of a netlist with its RTL (eqcheck, by the script beside this file)
SIM = poppy
SIM_RUN = $(SIM) sim
SIM_FLAGS = --timescale 1ns/1ps
SIM_NETLIST_FLAGS = --timescale 1ns/1ps -nospecify --seed 1
EQUIV = $(PIN_CPUS) tools/equiv.sh

# four-state simulation from a random start state of the top and its partitions
SIM_RANDOM_START = --two-state=random:9 --two-state-module hunza_prf
