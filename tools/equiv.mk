# $(call equivalence,netlist,synthesis stages,real folder[,register names of spare flops])
# Only exit 0 passes: 1 is a difference, 2 no answer within the budget, 3 to 5 a refused input.
equivalence = python3 tools/equiv_job.py --netlist $(1) --stages $(2) --folder $(3) --design $(DESIGN_JSON) --lanes $(NUM_LANES) --threads 4 --budget 600 $(if $(4),--rename $(4)) && \
	cd $(3) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h "Verdict\|diagnosis\|passed\|EQUIVALENT" run.log | cut -c1-300; \
	echo "equiv: exit $$status"; exit $$status; }
