# SIGN-OFF TARGETS
# Included by the top Makefile. Each run gets its own output folder, since a
# run empties its folder first.

SIGNOFF_OUT = build/signoff

.PHONY: ci ci-early-lane ci-early-top signoff-function signoff signoff-release

ci:
	scripts/ci.sh

ci-early-lane: ci-flow
	signoff run signoff/smu_lane.toml --early build/smu_lane/3_2_scan_stitch.def --out $(SIGNOFF_OUT)/ci_lane_early

ci-early-top:
	$(LEVEL_ENV) $(MAKE) LEVEL=smu_top synth
	signoff run signoff/smu_top.toml --early build/smu_top/1_synth.v --out $(SIGNOFF_OUT)/ci_top_early

signoff-function:
	signoff run signoff/smu_lane.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/lane_function
	signoff run signoff/smu_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/top_function

# Both levels from a clean checkout to GDS, each level's sign-off and the
# project's own checks.
signoff:
	scripts/signoff.sh

# The same with each level's run under --release.
signoff-release:
	scripts/signoff.sh --release
