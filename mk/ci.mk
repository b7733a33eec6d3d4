# CONTINUOUS INTEGRATION
# The placed database that the early sign-off and the floorplan check read.
CI_PLACED := build/flow/place.odb

.PHONY: ci ci-signoff early

ci: model-test ci-signoff sram-models sram-models-fault trigger-wrap trigger-wrap-fault place place-check early

ci-signoff:
	signoff run signoff/trc_chip.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci

early: $(CI_PLACED)
	signoff run signoff/trc_chip.toml --early $(CI_PLACED) --out build/signoff/early
