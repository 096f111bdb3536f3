# Release 1.1: the STATUS change as a functional ECO on the routed 1.0 top
# The stage is written in the commits that follow; until then it stops.

.PHONY: eco
eco:
	@echo "eco: the ECO stage is not written yet"; exit 1
