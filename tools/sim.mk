# $(call simulate,top,file list,include folder,log)
# Four states from an unknown start: no --x-initial, no two-state randomization.
simulate = poppy sim --threads 1 --build-threads 1 --seed 1 -nospecify +incdir+$(3) -f $(2) --top $(1) > $(4) 2>&1

# $(call simulate_bench,top,file list,defines and plusargs,log)
# The testbench as sign-off runs it, with its own defines and plusargs.
simulate_bench = poppy sim --threads 1 --build-threads 4 --seed 1 -nospecify --timescale 1ns/1ps -f $(2) --top $(1) $(3) > $(4) 2>&1
