# CONTINUOUS INTEGRATION
# The checks of every landing, run side by side: the function checks of the
# sign-off command (coverage too, since the RTL freeze), the partition's flow
# through placement with the floorplan check, the early constraint checks of
# both levels, and the checks that need no database of the flow (the
# four-state simulation from an unknown start, the hold repairs' case) with
# the cases that they must refuse.
CI_OUT := build/signoff

# A comma inside a call argument would split it.
CI_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-port ci-group ci-cases

ci:
	@rm -f build/ci.status; mkdir -p build
	@$(MAKE) --no-print-directory -k -j4 ci-function ci-port ci-group ci-cases; \
	  passed=$$(grep -c ' pass$$' build/ci.status || true); failed=$$(grep -c ' fail$$' build/ci.status || true); \
	  cat build/ci.status; echo "ci: $$passed passed, $$failed failed"; test "$$failed" -eq 0 -a "$$passed" -eq 9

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

ci-cases:
	$(call ci_step,four-state,$(MAKE) --no-print-directory four-state)
	$(call ci_step,hold-repair,$(MAKE) --no-print-directory hold-repair-case)
	$(call ci_step,early-cases,$(MAKE) --no-print-directory early-cases)
