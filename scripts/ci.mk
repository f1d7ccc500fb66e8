# Continuous integration

.PHONY: ci

ci:
	bash $(CURDIR)/scripts/ci.sh
