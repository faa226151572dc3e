# CONTINUOUS INTEGRATION
# The checks of every landing, run side by side: the function checks of the
# sign-off command (coverage too, since the RTL freeze), the partition's flow
# through placement with the floorplan check, and the early constraint checks
# of both levels.
CI_OUT := build/signoff

# A comma inside a call argument would split it.
CI_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-port ci-group

ci:
	@rm -f build/ci.status; mkdir -p build
	@$(MAKE) --no-print-directory -k -j3 ci-function ci-port ci-group; \
	  passed=$$(grep -c ' pass$$' build/ci.status || true); failed=$$(grep -c ' fail$$' build/ci.status || true); \
	  cat build/ci.status; echo "ci: $$passed passed, $$failed failed"; test "$$failed" -eq 0 -a "$$passed" -eq 6

define ci_step
	@if $(2) > build/ci.$(1).log 2>&1; then echo "$(1) pass" >> build/ci.status; \
	  else echo "$(1) fail" >> build/ci.status; tail -40 build/ci.$(1).log; fi
endef

ci-function:
	$(call ci_step,lock,signoff lock)
	$(call ci_step,function,signoff run signoff/ipp_group.toml --only $(CI_CHECKS) -j 6 --out $(CI_OUT)/ci-function)

ci-port:
	$(call ci_step,place-port,$(MAKE) --no-print-directory place-port check-port check-cases)
	$(call ci_step,early-port,signoff run signoff/ipp_port.toml --early build/ipp_port/placed.odb --out $(CI_OUT)/ci-early-port)

ci-group:
	$(call ci_step,synth-group,$(MAKE) --no-print-directory synth-group)
	$(call ci_step,early-group,signoff run signoff/ipp_group.toml --early build/ipp_group/synth.v --out $(CI_OUT)/ci-early-group)
