# $(call simulate,top,file list,include folder,log)
# Four states from an unknown start: no --x-initial, no two-state randomization.
simulate = poppy sim --threads 1 --build-threads 1 --seed 1 -nospecify +incdir+$(3) -f $(2) --top $(1) > $(4) 2>&1
