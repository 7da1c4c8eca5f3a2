# Proofs for the top's surviving mutants, outside CI (about ten minutes on four threads)

.PHONY: mutant-proofs

mutant-proofs:
	SYNTH_LIBS="$(LANE_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" tools/mutant_proofs.sh build/proofs
