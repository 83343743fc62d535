# CURRENT DENSITY
# Sign-off's IR check writes the supply currents of each level, so these read its latest whole run.
# Both levels are judged before the target fails.
.PHONY: current-density current-density-test
current-density:
	status=0; \
	  scripts/check_current_density vcat_slice build/signoff/vcat_slice/ir || status=1; \
	  scripts/check_current_density vcat_sink build/signoff/vcat_sink/ir || status=1; \
	  exit $$status

current-density-test:
	scripts/check_current_density_test
