# OWN CHECK BENCHES
# A self-checking bench of the project's own, with its own top module, is built two-state like the testbench's
# own build: $(call check_sim_build,FOLDER,TOP,SOURCES) writes FOLDER/verilated/TOP.
check_sim_build = mkdir -p $(1) && poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module $(2) \
  --Mdir $(1)/verilated --build-jobs $(SIM_THREADS) -o $(2) \
  -DFUNCTIONAL --timescale 1ns/1ps $(3) > $(1)/verilate.log 2>&1 \
  || { tail -n 40 $(1)/verilate.log; exit 1; }

# $(call check_sim_run,FOLDER,TOP,PLUSARGS) runs it with the start values of the fixed seed 1. The closing
# lines of the simulator begin with "- ", so a bench's verdict is its last line without them.
check_sim_run = $(1)/verilated/$(2) +verilator+quiet +verilator+seed+1 $(3)
check_sim_verdict = grep -v '^- ' $(1) | tail -n 1
